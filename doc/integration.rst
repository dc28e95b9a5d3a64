Strathspey-BCT integration notes
================================

Strathspey-BCT is delivered as one hard macro, ``bct_top``, with the four tag banks placed inside it. It sits between
the NVMe front end and the fabric completion queue on its west edge and the DMA engines on its east edge, and joins
the configuration ring on its north edge. Its outline is a rectangle 1.3 wide to 1 tall. The latest top floorplan,
derived from the routed bank, gives 332.046 by 255.42 um (*Strathspey-BCT specification*, section Outlines as built).
That outline is not final until the top has been routed and signed off, and it is fixed at RTL freeze. The macro
routes up to M7 and leaves the layers above it to the chip.

Ports, fields, registers and the rules for the neighbours are in the *Strathspey-BCT interface* note. These notes give
what the chip team needs to place and connect the macro.

Hand-off views
--------------

``make views`` gathers the views of both levels in ``build/views``, with a ``SHA256SUMS`` file over them. It depends
on each level's final layout through that layout's own make target, so it first brings the layouts up to date. The
top's LEF abstract and Liberty views are written there from the top's final database, and the other files are copied
from the two levels' builds and from the constraints. None of these files is kept in the repository.

=============================================  ===================================================  ===================
File                                           Use                                                  Made by
=============================================  ===================================================  ===================
``bct_top.gds``                                assembled layout for the chip's GDS merge, with the  ``make top-gds``
                                               four banks merged in and the SRAMs left as empty
                                               cells
``bct_top.lef``                                abstract for the chip's floorplan and routing:       ``make views``
                                               outline, signal pins on M5 (north) and M6 (west and
                                               east), ``VDD`` and ``VSS`` on M7, M1 to M7 blocked
``bct_top_SS.lib``, ``_TT.lib``, ``_FF.lib``   timing model of the macro at each corner, clock      ``make views``
                                               insertion delay included, for the chip's synthesis
                                               and timing
``bct_top_shift_SS.lib`` and the rest          timing model of the macro in the shift mode          ``make views``
``bct_top.v``                                  routed gate netlist without fill, decap and tap      ``make top-final``
                                               cells, the banks as instances of ``bct_bank``, for
                                               flat timing
``bct_top_SS.spef``, ``_TT``, ``_FF``          parasitics of the top's own nets, for flat timing,   the sign-off run
                                               the sign-off run's extraction
``bct_top.func.SS.sdc`` and the rest           plain constraints of each mode and corner, with the  ``make views``
                                               port budgets (below)
``bct_bank.gds``                               routed bank, as merged into ``bct_top.gds``          ``make bank-gds``
``bct_bank.lef``                               abstract of the bank: outline, M4 signal pins,       ``make bank-views``
                                               power pins and blockages
``bct_bank_SS.lib``, ``_TT.lib``, ``_FF.lib``  timing model of the bank at each corner              ``make bank-views``
``bct_bank.v``                                 routed gate netlist of the bank, for flat timing     ``make bank-views``
``bct_bank_SS.spef``, ``_TT``, ``_FF``         parasitics of the bank, for flat timing, the         the sign-off run
                                               sign-off run's extraction
``bct_bank.func.SS.sdc`` and the rest          plain constraints of the bank alone in each mode     ``make views``
                                               and corner
=============================================  ===================================================  ===================

Each Liberty view is written in a session that has only its own corner loaded, because with several corners loaded
every view takes the slow corner's clock-to-output. It is written from the SDC of its mode without its
``set_driving_cell`` lines, because a driving cell on the clock port would be counted into every arc. The chip gives
the real drivers.

The timing model writer sets the SDC's derates aside while it measures delays, so it writes the setup, hold, pulse
width and period arcs with the derates and the clock-to-output and insertion delay arcs without them. The top's view
session therefore measures every point of the clock-to-output tables again after the view is written, in the same
session with the derates in force, at the table's clock slew and output load, and writes the tables back
(``flow/lib/view_tables.tcl``, ``scripts/view_tables.py``). Every timing arc of the top's views then carries the
derates of the constraints, 5% early and late and 10% on the volume table and FIFO macros, and the chip must time
the macro with a derate of 1 on its arcs. The insertion delay arcs (``min_clock_tree_path``,
``max_clock_tree_path``) stay as written, without the derate, and the library comment says so.

The bank's views are written by the same writer and have the same gap. They are left as written, because they are
read only by the top's own sessions (the flow, sign-off, the budgets and the top's views), which apply the top's
derate to every cell delay, the bank's clock-to-output included, and to no check. A bank view whose clock-to-output
carried the derate would be derated twice there. The bank's views are not meant for the chip's timing.

The kit has one set of extraction rules, so the three SPEF files of a level hold the same extraction.

The views of release 1.1 come from the layouts of its sign-off runs (*Release 1.1*, in the runs).

Plain SDC
~~~~~~~~~

The constraints in ``constraints/`` take the clock reference of their port budgets from ``at_mean_arrival``, a
procedure of the sign-off command's SDC helper. A chip-level timer does not have it, so the hand-off SDC files are
written as plain SDC by ``scripts/write_plain_sdc.tcl``, one file for each level, mode and corner
(``bct_bank.func.SS.sdc``, ``bct_top.shift.FF.sdc`` and so on, twelve in all). The flow itself keeps reading
``constraints/``.

Each file comes from an OpenROAD session that holds one corner only, as the sign-off run resolves the reference
register of each corner in a session of its own. The session reads the level's final DEF, the cell and macro Liberty of
that corner as ``flow/lib/kit.tcl`` reads them, for the top the bank's LEF and Liberty view of that corner, and the
view SPEF of that corner. The script then goes through the constraints command by command:

* comments and blank lines are kept, the helper's ``source`` line and the Tcl variables are left out;
* every variable and every call of the helper is replaced by its value, with numbers as they stand and objects as
  ``get_ports``, ``get_pins``, ``get_clocks`` or ``get_lib_cells`` of their full names, each query read back and
  compared with the objects it stands for;
* the plain command is read in the same session, so that a later call of the helper sees the plain constraints;
* the helper marks the clocks propagated when it measures the tree, and the file gets a ``set_propagated_clock`` at
  that place.

The written file starts with one line that names the script, the constraints, the DEF, the SPEF and the corner, then
``set_units -time ps -capacitance fF``, and holds only SDC commands and queries. The script fails on any variable,
expansion or helper call that is left, on a command that is not SDC, and on a name that does not read back. The
router's own shell runs another branch of the helper, which chose a different register on the same inputs in our
earlier sessions, so the script runs in OpenROAD only.

Parasitics
~~~~~~~~~~

The view SPEF of each level and corner (``bct_bank_SS.spef`` to ``bct_top_FF.spef``) is a copy of the sign-off run's
own extraction, from ``parasitics/<corner>.spef`` of the run in ``build/signoff/<level>``. The kit has one set of
extraction rules, so the three files of a level are the same. The views rule depends on those files. It stops with a
``FAIL views`` line when one is missing, and when the run's report does not list the level's final DEF, as it stands,
among its inputs. The views never fall back on the router's extraction.

The Liberty views are not written from these files:

* the bank's Liberty views are written in the bank's view session from the router's extraction of that session
  (``build/bct_bank/views/bct_bank_<corner>.spef``, ``c7547121dd7c`` for this layout);
* the top's Liberty views are written from the final stage's extraction (``build/bct_top/6_final.spef``,
  ``19812df72617``).

Shift mode and the clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the shift mode our session counted 3194 of the bank's 4986 registers as sinks of the tree, where the sign-off
run counted all of them. The 1792 registers left out are the ``u_plru.g_set[*].tree[*]`` flops, which are clocked
through the clock gates ``u_plru.g_set[*].u_gate.u_cell`` (``ICGx1_ASAP7_75t_R``). The order of ``read_spef``, case
analysis and ``set_propagated_clock`` is the same in both sessions and is not the cause.

The cause is the kit's sequential Liberty. Each ``ICGx*`` cell has a plain CLK to GCLK arc and, beside it, a fall arc
with ``when : "(ENA) + (!ENA * SE)"``. The shift mode holds ``scan_en``, and so every gate's SE, at 1, which makes
that condition true. The timer then disables the plain arc of the same pins, so only the falling clock edge passes
the gate. ``report_arrival`` at ``u_plru.g_set[3].tree[1]$_SDFF_PP0_/CLK`` shows ``(clk v)`` arrivals only, and
the helper, which counts rising-edge registers, leaves these flops out. The sign-off run reads its own copy of the
sequential Liberty in which that one ``when`` line of each clock gate's fall arc is blank.

The writer and the check now read the kit through ``build/views/work/kit``, in which the sequential Liberty has that
condition taken out of the fall arcs (ten lines a file, pulse-width and power conditions kept) and every other file
is a link to the kit. The edited files equal the sign-off run's copies, blank lines aside. On the current bank layout
at SS:

=================  =====  ==============  ========  ==================================================
Liberty            Mode   Sinks of clk    Mean, ps  Reference pin
=================  =====  ==============  ========  ==================================================
kit as shipped     func   4986            306.826   ``u_input.stage_data[42]$_DFFE_PP_/CLK``
kit as shipped     shift  3194            306.172   ``u_tag_pipe.compare_words[129]$_DFFE_PP_/CLK``
condition removed  shift  4986            306.826   ``u_input.stage_data[42]$_DFFE_PP_/CLK``
sign-off run       shift  4986            306.826   ``u_input.stage_data[42]$_DFFE_PP_/CLK``
=================  =====  ==============  ========  ==================================================

The top has clock gates of its own and shows the same. With the kit as shipped its shift file takes
``u_ingress.g_bank[1].u_lookup_queue.g_bypass.low_select[1]$_DFF_P_/CLK`` for ``clk`` at SS, and the sign-off run
takes ``u_egress.g_bank[3].u_hit_queue.g_entry[5].data[1]$_DFF_P_/CLK``, as the file now does.

Reference registers
~~~~~~~~~~~~~~~~~~~

Every reference register of the twelve files equals the sign-off run's of the same mode and corner. The two modes of a
level give the same registers.

=========  ======  ====================================================================================
Level      Corner  Reference pins
=========  ======  ====================================================================================
bct_bank   SS      ``clk``: ``u_input.stage_data[42]$_DFFE_PP_/CLK``
bct_bank   TT      ``clk``: ``u_mshr.head[1][1]$_DFFE_PP_/CLK``
bct_bank   FF      ``clk``: ``u_tag_pipe.compare_words[53]$_DFFE_PP_/CLK``
bct_top    SS      ``clk``: ``u_egress.g_bank[3].u_hit_queue.g_entry[5].data[1]$_DFF_P_/CLK``,
                   ``ring_clk``: ``u_ring_if.u_ring_side.busy_count[14]$_DFF_P_/CLK``
bct_top    TT      ``clk``: ``u_ingress.g_bank[0].u_fill_queue.g_entry[2].data[41]$_DFF_P_/CLK``,
                   ``ring_clk``: ``u_ring_if.u_ring_side.request$_DFFE_PP_/CLK``
bct_top    FF      ``clk``: ``u_egress.g_bank[3].u_hit_queue.g_entry[2].data[21]$_DFF_P_/CLK``,
                   ``ring_clk``: ``u_ring_if.u_ring_side.response_data[23]$_DFFE_PP_/CLK``
=========  ======  ====================================================================================

Check against the sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views-sdc`` runs ``scripts/check_plain_sdc.tcl`` in OpenSTA on the views alone, once for each level,
mode and corner: Liberty of the cells and macros (through ``build/views/work/kit``), the view netlist, the view SPEF
and plain SDC of that corner, and for the top the bank's view Liberty. No file of the sign-off command is read, and
the check fails if the helper is loaded or if any object named in the SDC is missing. The check fails when a clock's
reference register differs from the one that the sign-off run chose. It takes one path to every endpoint, setup and
hold, as the sign-off run's timing facts list them, and gives each path to the port group of its startpoint and of its
endpoint. A port group is a section of the level's constraints, named by its heading, split into inputs and outputs.

The tolerance is 1 ps. A group fails when it differs by more than 1 ps, when it is found in one source only or in
neither, or when it is timed although the constraints untime it (the hold of the top's resets).

The figures below come from ``make check-views-sdc`` on the current layouts, bank DEF ``8151aa584417`` and top DEF
``4c2e0daebeed``, against the sign-off runs in ``build/signoff/bct_bank`` and ``build/signoff/bct_top`` of those
layouts (bank SPEF ``ea248069b442``, top SPEF ``88e48ef94758``; view netlists ``a96d9198d4e7`` and
``2fc1bbb82c94``). The figures were first taken against runs of the same layouts that failed only their ``record``
and ``levels`` checks, and were taken again against the recorded runs (both SIGNOFF PASS, row 24 of the runs table),
with the same result.

==========  =====  ===========================  =========================  =============
Level       Mode   Figures a corner (untimed)   Worst difference, ps       Result
==========  =====  ===========================  =========================  =============
bct_bank    func   26                           0.000 at SS, TT and FF     pass
bct_bank    shift  26                           0.000 at SS, TT and FF     pass
bct_top     func   26 (1)                       0.000 at SS, TT and FF     pass
bct_top     shift  10 (1)                       0.000 at SS, TT and FF     pass
==========  =====  ===========================  =========================  =============

Every figure of the views-only session equals the sign-off run's to the femtosecond, so each table gives one worst
slack in ps for both.

``bct_bank``, func mode

==============================  =====  ========  ========  ========  ========  ========  ========
Port group                      Ports  Setup SS  Hold SS   Setup TT  Hold TT   Setup FF  Hold FF
==============================  =====  ========  ========  ========  ========  ========  ========
reset inputs                    1      204.1     77.7      281.1     48.8      319.3     30.7
lookup port inputs              91     36.7      22.2      130.0     24.6      171.7     20.9
lookup port outputs             1      59.5      223.8     180.2     120.1     251.1     64.8
fill completion port inputs     61     70.5      59.1      162.5     45.9      205.8     28.5
fill completion port outputs    1      61.3      225.7     178.6     123.1     247.7     67.8
configuration chain inputs      51     54.8      70.5      177.9     44.0      239.5     25.4
configuration chain outputs     51     59.6      185.6     184.3     85.4      256.0     31.5
scan chains inputs              4      97.4      107.6     213.5     64.6      272.2     30.7
scan chains outputs             4      184.1     144.8     263.4     77.3      302.2     41.5
descriptor port outputs         79     43.6      171.7     162.0     85.5      229.5     37.3
descriptor port inputs          1      143.0     127.4     248.9     76.3      296.6     45.4
backend port outputs            62     51.5      186.9     173.5     93.3      242.2     43.3
backend port inputs             7      39.1      128.1     175.8     78.3      244.8     45.9
==============================  =====  ========  ========  ========  ========  ========  ========

``bct_bank``, shift mode

==============================  =====  ========  ========  ========  ========  ========  ========
Port group                      Ports  Setup SS  Hold SS   Setup TT  Hold TT   Setup FF  Hold FF
==============================  =====  ========  ========  ========  ========  ========  ========
reset inputs                    1      3740.1    77.7      3817.1    48.8      3855.3    30.7
lookup port inputs              91     3630.7    22.2      3724.0    24.6      3765.7    20.9
lookup port outputs             1      3595.5    223.8     3716.2    120.1     3787.1    64.8
fill completion port inputs     61     3654.5    59.1      3746.5    45.9      3789.8    28.5
fill completion port outputs    1      3597.3    225.7     3714.6    123.1     3783.7    67.8
configuration chain inputs      51     3590.8    70.5      3713.9    44.0      3775.5    25.4
configuration chain outputs     51     3595.6    185.6     3720.3    85.4      3792.0    31.5
scan chains inputs              4      3633.4    107.6     3749.5    64.6      3808.2    30.7
scan chains outputs             4      3720.1    144.8     3799.4    77.3      3838.2    41.5
descriptor port outputs         79     3597.6    171.7     3716.0    85.5      3783.5    37.3
descriptor port inputs          1      3679.0    127.4     3784.9    76.3      3832.6    45.4
backend port outputs            62     3587.5    186.9     3709.5    93.3      3778.2    43.3
backend port inputs             7      3575.1    128.1     3711.8    78.3      3780.8    45.9
==============================  =====  ========  ========  ========  ========  ========  ========

``bct_top``, func mode

==============================  =====  ========  ========  ========  ========  ========  ========
Port group                      Ports  Setup SS  Hold SS   Setup TT  Hold TT   Setup FF  Hold FF
==============================  =====  ========  ========  ========  ========  ========  ========
lookup port inputs              81     334.5     73.5      443.2     48.5      498.9     33.5
lookup port outputs             1      375.1     233.9     465.9     158.4     518.5     115.8
fill completion port inputs     65     273.5     77.4      380.6     49.9      435.2     35.8
fill completion port outputs    1      337.5     224.4     426.0     144.8     475.7     100.0
descriptor port outputs         81     277.0     118.4     367.5     77.8      422.7     54.2
descriptor port inputs          1      35.1      69.5      204.1     42.6      295.0     27.3
backend port outputs            65     268.2     123.9     342.5     89.9      385.4     69.2
backend port inputs             1      9.6       99.4      165.3     61.6      238.1     35.9
scan ports inputs               20     212.6     76.4      352.9     56.9      422.9     41.7
scan ports outputs              20     281.2     215.3     392.7     145.1     451.7     98.9
ring ports inputs               57     3812.3    33.7      4539.1    18.3      4940.4    11.0
ring ports outputs              57     5708.8    118.4     5801.0    75.9      5851.0    51.4
resets inputs                   2      1100.8    untimed   1105.3    untimed   1107.0    untimed
==============================  =====  ========  ========  ========  ========  ========  ========

``bct_top``, shift mode

===========================  =====  ========  ========  ========  ========  ========  ========
Port group                   Ports  Setup SS  Hold SS   Setup TT  Hold TT   Setup FF  Hold FF
===========================  =====  ========  ========  ========  ========  ========  ========
ports on clk inputs          168    5424.1    69.5      5593.1    42.6      5684.0    27.3
ports on clk outputs         168    1261.1    118.4     1181.1    77.8      1136.7    54.2
ports on ring_clk inputs     57     3812.3    33.7      4539.1    18.3      4940.4    11.0
ports on ring_clk outputs    57     5708.8    118.4     5801.0    75.9      5851.0    51.4
resets inputs                2      9989.8    untimed   9994.3    untimed   9996.0    untimed
===========================  =====  ========  ========  ========  ========  ========  ========

A check on a bad input
~~~~~~~~~~~~~~~~~~~~~~

On a copy of ``bct_bank.func.SS.sdc`` with the line for ``lk_ready`` changed from ``-max 647`` to ``-max 650``, the
check fails on that group alone::

    lookup port outputs                1 setup      56.478     59.478    -3.000  FAIL differs
    FAIL plain sdc check bct_bank func SS: 1 of the references and groups' figures fail

On a copy with the reference register ``u_input.stage_data[42]`` replaced by ``u_input.stage_data[41]``, whose mean
arrival is 0.03 ps earlier, every group stays within the tolerance and the reference fails::

    reference clk: u_input.stage_data[41]$_DFFE_PP_/CLK at 306.795 ps; sign-off u_input.stage_data[42]$_DFFE_PP_/CLK at 306.825 ps  FAIL differs

The views rules fail in the same way on their own bad inputs. A sign-off folder without the SPEF stops with
``FAIL views: .../bct_top/parasitics/SS.spef is missing``. A sign-off report of an earlier top layout (DEF
``bf0f882a0a37``) stops with ``FAIL views: no finished sign-off run ... of build/bct_top/6_final.def as it stands``.
A sequential Liberty whose clock gates lack the conditional arc stops the kit folder with ``FAIL views: ... has clock
gates but no arc on the condition that is removed``.

Open points
~~~~~~~~~~~

* A chip-level timer that reads the kit's Liberty as shipped, with OpenSTA as installed here, loses the rising clock
  at every gated register in the shift mode (1792 in each bank, and the top's own). The plain SDC fixes the reference
  register, so the port groups are not moved. With the kit as shipped the bank's shift check at SS still passes. The
  paths inside the blocks are moved, and this check does not compare them. The chip team must read the clock gates'
  Liberty as described above, or use a timer that keeps the plain arc.
* The Liberty views are written from the router's extraction, while the SPEF views are the sign-off run's. In our
  earlier comparison on the release 1.0 views (bank, func, SS, with the sign-off run's own SDC) the two extractions
  moved the port groups by up to 9.7 ps. This check does not compare the Liberty views.
* The shift mode's hold exception ``-to`` the D pins of the ``clk`` registers includes the lockup latch
  ``scan_lockup_16_0/D`` (and the ``ring_clk`` one ``scan_lockup_16_1/D``). The constraint's own comment says that
  the lockup latches keep every check. The plain SDC and the sign-off run both hold the exception as written.
* The groups are the constraints' sections. The bank's credit and done ports belong to the descriptor and backend
  sections and are not groups of their own.

Timing model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model-vs-flat`` compares the top's Liberty views of both modes with flat timing of both levels, arc by arc,
at SS, TT and FF, in six sessions. The flat side loads the routed netlists and parasitics as ``make
top-flat-timing`` does and reads the SDC of the mode without its drivers and port delays, so that every exception
of the SDC stays in force. Both then read ``constraints/bct_top.flat.sdc``, which gives the banks' memories the 10%
derate of the top's own, because they are loaded here with their typical-only views. The shift mode reads the kit through the same folder as its view session. Each port then
gets no delay outside against the clock of the arc, every input (the clock pins included) a fixed slew and every
output a fixed load. Each flat figure is formed as the model defines its arc:

* setup (recovery at the resets) of an input: data arrival at the register, less the capture clock's latency, plus
  the setup time
* hold (removal at the resets) of an input: the capture clock's latency, less the data arrival, plus the hold time
* clock to output: data arrival at the pin after the launch edge, for the late and the early path

A path under an exception (``set_max_delay`` and the like) is given the arc that leaves it the same slack under the
clock's own check, with the clock's uncertainty. The model's tables are read at the same slew and load, between their
points. We take two points, 20 ps with 4 fF (the load of the SDC) and 80 ps with 20 fF. The port groups are the
sections of ``bct_top.func.sdc`` in both modes: lookup, fill completion, descriptor, backend, scan, ring and resets.

Not compared:

* ``clk``, ``ring_clk`` and ``scan_en`` (held by case analysis);
* the clock pins' own arcs: insertion delay (written without the derate, see `Hand-off views`_), minimum pulse
  width and minimum period;
* output transitions and pin capacitances;
* the tables away from the two points;
* the bank's views on their own. The model reads them where flat timing reads the bank's netlist, so their
  difference falls inside the tolerance.

Each view is paired with the flat session of the mode and corner that the target names. The script checks the
library name of each view against them, but the flat figures carry only their corner.

An arc is a miss when it is looser than flat timing: a setup or hold requirement or a late clock to output below the
flat figure, or an early clock to output above it. The target fails on any miss over 5 ps, on a flat path with no
arc in the model and on a group in which no arc is matched. 5 ps is about 0.5% of the ``clk`` period. It lies above
the largest difference that we see (3.2 ps at ``scan_in[19]``, whose path enters a bank, which the model reads as the
bank's own view), and far below the 33 ps setup uncertainty.

The figures below come from ``make model-vs-flat`` at commit ``a8ba85a``, the sources of release 1.2, on the top
DEF ``d49290d96e7a`` and the bank DEF ``8151aa584417``, with the views that ``make views`` wrote at that commit
(first 12 digits of the SHA-256): ``bct_top_SS.lib`` ``34d978d08196``, ``_TT`` ``310f68c2eb07``, ``_FF``
``9897f66e2276``, ``bct_top_shift_SS.lib`` ``4ea70cfcb2b7``, ``_TT`` ``5d8b311f1503`` and ``_FF``
``3693d13802c4``. For each group, arc, mode and corner the table gives the worst
difference in ps over the group's arcs and both points. The difference is the model less flat timing, and for the
early clock to output flat timing less the model, so a negative difference is looser than flat timing.

===============  ===================  ========  ========  ========  ========  ========  ========
Group            Arc                  func SS   func TT   func FF   shift SS  shift TT  shift FF
===============  ===================  ========  ========  ========  ========  ========  ========
Lookup           setup                -0.1      -0.1      -0.2      -0.1      -0.1      -0.2
Lookup           hold                 +0.0      +0.0      -0.0      +0.0      +0.0      -0.0
Lookup           clock to output max  -1.0      -0.3      -0.2      -1.0      -0.3      -0.2
Lookup           clock to output min  +0.2      +0.1      +0.0      +0.2      +0.1      +0.0
Fill completion  setup                -0.1      -0.1      -0.1      -0.1      -0.1      -0.1
Fill completion  hold                 +0.0      +0.0      +0.0      +0.0      +0.0      +0.0
Fill completion  clock to output max  -0.9      -0.3      -0.4      -0.9      -0.3      -0.4
Fill completion  clock to output min  +0.1      +0.0      +0.0      +0.1      +0.0      +0.0
Descriptor       setup                -0.1      -0.1      -0.1      -0.1      -0.1      -0.1
Descriptor       hold                 +0.0      +0.0      +0.0      +0.0      +0.0      +0.0
Descriptor       clock to output max  -0.9      -0.3      -0.5      -0.9      -0.3      -0.5
Descriptor       clock to output min  +0.1      +0.0      +0.0      +0.1      +0.0      +0.0
Backend          setup                -0.1      -0.1      -0.1      -0.1      -0.1      -0.1
Backend          hold                 +0.0      +0.0      +0.0      +0.0      +0.0      +0.0
Backend          clock to output max  -0.9      -0.3      -0.5      -0.9      -0.3      -0.5
Backend          clock to output min  +0.1      +0.0      +0.0      +0.1      +0.0      +0.0
Scan             setup                -3.2      -3.2      -3.2      -3.2      -3.2      -3.2
Scan             hold                 +0.0      +0.0      +0.0      +0.0      +0.0      +0.0
Scan             clock to output max  -1.0      -0.4      -0.3      -1.0      -0.4      -0.3
Scan             clock to output min  -0.2      -0.2      -0.0      -0.2      -0.2      -0.0
Ring             setup                -0.1      -0.1      -0.1      -0.1      -0.1      -0.1
Ring             hold                 +0.0      +0.0      +0.0      +0.0      +0.0      +0.0
Ring             clock to output max  -0.3      -0.2      -0.1      -0.3      -0.2      -0.1
Ring             clock to output min  -0.0      -0.0      -0.0      -0.0      -0.0      -0.0
Resets           setup                -0.0      -0.0      -0.0      -0.0      -0.0      -0.0
Resets           hold                 +0.0      +0.0      +0.0      +0.0      +0.0      +0.0
===============  ===================  ========  ========  ========  ========  ========  ========

Result: PASS. Of 21,648 arcs (both points), 10,170 are looser than flat timing, none by more than 5 ps and 24 by more
than 1 ps, all of them setup arcs of ``scan_in[19]`` (up to 3.2 ps). Every flat path has an arc, every model arc has
a flat path and every group is matched. The report
beside the run (``build/handoff/model_vs_flat/report.txt``) lists every arc.

* The clock to output arcs agree with flat timing to 1.0 ps, the late ones a little short. At release 1.1 they were
  up to 42.3 ps looser at SS and 22.3 ps at FF, because the views carried them without the derates (see `Hand-off
  views`_). With the derates set to 1 in the view session, the measurement that rewrites them gives the writer's
  own tables to within 2.8 ps, so what remains here is the reading of the tables between their points and the
  bank's view.
* The reset arcs agree to 0.1 ps. At release 1.1 the views checked recovery at the synchronizer while the SDC bounded
  the path from the pin to one period without the clock latency, 396.2 ps (``rst_n``) and 60.2 ps (``ring_rst_n``)
  apart at SS and 197.8 ps and 18.9 ps at FF. Both now state recovery and removal at the synchronizers against the
  port budgets of the specification, section Resets.
* The setup and hold arcs of all data ports agree with flat timing to 3.2 ps (3.0 ps at release 1.1). The bounds of the
  crossing between ``clk`` and ``ring_clk``, which the model leaves out, change no arc at the pins. Apart from
  ``scan_out[16]`` (below), no port is reached from or reaches a register of the other clock.
* The worst differences of the shift mode equal those of the functional mode in every group, which we expect,
  because no compared arc depends on the period.
* ``scan_out[16]`` has one arc only, from the falling edge of ``ring_clk``, because chain 16 ends on a lockup latch of
  that tree. We compare it with flat timing against ``ring_clk``, where it agrees to 0.1 ps. The functional SDC gives
  ``scan_out`` a ``clk`` budget, under which this path is a crossing bounded by 1111 ps, and the chip must time it as
  one.

``make model-vs-flat-fault`` sets one setup table of ``lk_data[5]`` in a copy of the functional SS view to -500 ps
and compares again. At the same commit it failed and named that arc, 306.6 ps looser than flat timing::

    MISS func SS lookup port setup: lk_data[5] rise from clk rise (slew 20 ps, load 4 fF) model -500.0 flat -193.4
    looser by 306.6 ps (u_ingress.west_lookup[5]$_DFFE_PP_/D)

Two probes were run at commit ``a1c4e18``, on the release 1.1 layouts. A copy of the SDC with one more section, whose port does
not exist, failed with ``no arc matched in the groups spare port at func SS`` and the five other runs. A copy of the
shift SS view with the same edit of ``lk_data[5]`` failed and named ``MISS shift SS lookup port setup: lk_data[5]``,
298.1 ps looser. The views are written by ``make views``, whose ``SHA256SUMS`` now also covers the shift views; for
this run they were written by their own make targets with the layouts marked old, so that no layout was rebuilt.

Estimates in the bank's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM models have a typical view only, so an arc whose worst path passes through an SRAM is an estimate. The
top's views say so for all their arcs in the library comment. The bank's views now name the pins with such an arc in
theirs. The view's session traces each port's worst late and early path, and for the clock pin the worst path
between registers, which sets the minimum period, and marks a pin where an instance of ``fakeram_256x64`` or
``fakeram7_64x28`` lies on the path. At SS, TT and FF no pin is marked, because every port of the bank is registered
and the worst register path passes through no SRAM. Each view's comment reads:

    Estimates: arcs through the SRAMs, which rest on their typical-only views with a 10% derate. Pins with such an
    arc: none.

The release 1.1 views are ``bct_bank_SS.lib`` ``8c0a9f650321``, ``bct_bank_TT.lib`` ``41f3e2a7e6eb`` and
``bct_bank_FF.lib`` ``907badc12b5d``, written from the bank of release 1.1 (DEF ``8151aa584417``), and ``make
bank-estimates`` passed on them at all three corners with no pin marked.

``make bank-estimates`` checks the written views. It writes each view again in a session of its own, then once more
with every timing arc of the two SRAMs disabled, and an arc changes between the two exactly when its worst path
passes through an SRAM. The pins whose arcs change must be the marked ones. It passed at all three corners with no
pin. At TT the insertion delay arc of ``clk`` changes, which we take to mean that an SRAM clock pin, no sink once
its arcs are disabled, is the latest sink of the tree there. Such arcs end at the SRAM and pass through none of its
arcs, so they are listed and not judged.
``make bank-estimates-fault`` failed on a copy of the SS view that marks ``lk_ready``, and with the output buffer
cell ``BUFx2_ASAP7_75t_R`` disabled in place of the SRAMs (289 pins with an arc through it and no mark).

The marking follows one worst path at the view's own slews, while the check sees a change anywhere in the tables. In
a probe with ``BUFx2_ASAP7_75t_R`` in place of the SRAMs, the marking found 284 pins and the check 289. The other five
(the minimum period of ``clk``, ``fill_data[56]``, ``fill_valid``, ``lk_data[4]`` and ``lk_valid``) have paths
without the buffer that are nearly as slow at other points of their tables. With the SRAMs both find none, but a
later layout with a near tie through an SRAM would fail the check until the marking follows the tables. The top's
views keep their general comment, and which of their arcs pass through an SRAM has not been checked.

Port budgets
------------

Each data port is registered just inside the macro. The budget is the share of the ``clk`` period that belongs to
the neighbour, outside the macro, and the ready of each port is timed with the budget of its port.

==============================================  ============  ================  ===================
Ports                                           Clock         Direction         Outside budget
==============================================  ============  ================  ===================
``lk_valid``, ``lk_data``, ``lk_ready``         ``clk``       in (ready out)    420 ps
``fill_valid``, ``fill_data``, ``fill_ready``   ``clk``       in (ready out)    480 ps
``hit_valid``, ``hit_data``, ``hit_ready``      ``clk``       out (ready in)    500 ps
``be_valid``, ``be_data``, ``be_ready``         ``clk``       out (ready in)    560 ps
``ring_in_*``, ``ring_out_*``                   ``ring_clk``  in and out        4.0 ns
``scan_in``, ``scan_out``                       ``clk``       in and out        444 ps (40% of the period)
``rst_n``                                       ``clk``       in (release)      560 ps
``ring_rst_n``                                  ``ring_clk``  in (release)      4.0 ns
==============================================  ============  ================  ===================

The minimum delay outside is 0 ps for every port, the releases of both resets included, whose recovery and removal
are checked at their synchronizers (*Strathspey-BCT specification*, section Resets). In the shift mode every
port, the resets included, has 4.0 ns outside. In release 1.3 the release of ``ring_rst_n`` also reaches
``u_tag_reset_sync``, its second synchronizer, on ``clk``. That path is asynchronous to ``clk``. The functional mode
bounds it with ``set_max_delay 4100 -from [get_ports ring_rst_n] -to [get_clocks clk]`` with the clock latencies
kept, so the timing views give the same arc as flat timing. Counted from the arrival of ``ring_clk`` at its registers
to that of ``clk`` at the synchronizer, about 370 ps later at the slow corner, this leaves 100 ps plus that
difference inside after the 4.0 ns outside. The shift mode adds
``set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]``, so removal there is checked in neither
mode.

Partition budgets in place
--------------------------

The bank is signed off alone on one set of port budgets, split by port group (*Strathspey-BCT specification*,
section Bank port budgets). ``make budgets`` checks that the top keeps to them at each of the four positions. It
times the top's final netlist and parasitics against the bank's Liberty view of each corner, setup at SS and hold at
SS and FF, in both modes. The shift mode has 6,000 ps outside on every bank port and the functional minimums.

Each figure is counted as the bank's constraints count the budget, from the clock arrival at the bank register
nearest the mean arrival of all its registers. A session of the bank alone, on its own constraints, gives that
reference. For an input the figure is the top's latest (setup) or earliest (hold) arrival at the pin after the
reference. For an output it is the outside delay that the top uses up to its required time at the pin (setup), or the
outside minimum delay that the top leaves (hold). A setup figure must not exceed the budget, and a hold figure must not
be below it. Each port's budget is read from the timer's own copy of the bank's constraints, and the bank's output
times are read as sign-off reads them (from the late arrival at the reference register for setup, the early one for
hold).

The boundary is counted as follows:

* The bank's times move into the top's frame by the top's clock arrival at the bank's ``clk`` pin, early where the
  bank captures and late where it launches. The top's clock path from its root to the branch towards the bank is one
  physical path, derated late on one side of the crossing and early on the other, so each figure gets the
  reconvergence credit that the top's timer gives for it. The credit is read from the worst path of the pin, timed
  with credit in the top session: into an input that path ends at the view's check against the ``clk`` pin, and out
  of an output it starts at the ``clk`` pin. The bank's own analysis starts at its ``clk`` pin and never sees the
  top's clock path. A pin whose credited path is not found fails the check. On the release 1.0 layouts the outputs
  already had this credit and the inputs had none. Five credits were compared with ``report_checks`` of the same
  paths in a flat session of both levels and were equal to 0.01 ps. The scan inputs get no credit, because they come
  from the top's ``scan_in`` ports, whose input delay counts from a reference register.
* The bank's constraints time its outputs into 2 fF and its inputs behind a BUFx2. The check sweeps the bank's slack
  over load and input edge and charges the top for the load and edge that it really puts on each pin.
* The bank's reference is measured with an ideal edge at its clock pin. The slew of the top's clock at the pin adds a
  few ps inside the bank, which the check does not count.

The table below is the check on the layouts named in its first line, with the top's clock tree of release 1.2 (run
record *Top clock tree at release 1.2*). Every one of the 9,936 pin checks passes. The worst margins are +9.5 ps
(setup) and +19.7 ps (hold), against +17.0 ps and +20.7 ps on the release 1.1 layouts. ``make
budgets BUDGET_TIGHTEN_PS=N`` takes N ps off every budget and leaves this table alone, so that the check can be seen
to judge each pin.

What was changed
~~~~~~~~~~~~~~~~

Release 1.0 failed 695 of the 9,936 pin checks, by up to 217 ps of setup (``u_bank0/miss_valid``) and 56 ps of hold
(``u_bank0/hit_data[60]``). ``make boundary-report`` gives, for each bank and port group, the worst paths with their
cells and places, the farthest top register, the clock branch with its derate cost and the skew from the bank's
launch registers, and it found these causes:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Group, 1.0 figure
     - Cause in the worst path
     - Fix
   * - backend setup -217 ps, descriptor setup -111 ps
     - ``hit_*`` and ``miss_*`` ran through the egress queues' bypass, the pair merges and the FIFO's write port in one cycle (620 to 760 ps, 7 to 18 cells)
     - egress queues without bypass
   * - configuration exit -119 ps
     - the egress station's register stood 207 um north of ``u_bank3``'s ``cfg_out`` pins
     - hop register beside ``u_bank3``
   * - scan exit -120 ps
     - ``u_bank3``'s chains ran 240 to 260 um to the north edge
     - bank chain ports beside their banks
   * - lookup setup -76 ps
     - the queue's read pointer and count fanned out through a decode to the 90-bit mux (9 to 10 cells), from a driver up to 98 um from the pin
     - one-hot and duplicated selects, drivers in a band by the bank
   * - descriptor and backend hold -56 ps, lookup and fill hold -39 ps
     - a top register takes the bank output with only wire, and is clocked about 40 ps after the bank's launch at the early side (derate on unshared clock)
     - negative minimum delays on the bank outputs

Before and after, the worst figure of each group over the four positions against the budget of its release, in ps
(``make budgets`` on the release 1.0 layouts with the reconvergence credit, and on the release 1.1 layouts):

.. list-table::
   :header-rows: 1
   :widths: 20 25 30 25

   * - Group
     - setup SS, 1.0
     - setup SS, 1.1
     - hold SS, 1.0
   * - reset
     - 542.2 of 647
     - 444.9 of 647
     - 275.8 above 0
   * - lookup
     - 694.6 of 647
     - 623.6 of 705 (inputs)
     - -39.2 below 0
   * - fill
     - 680.0 of 647
     - 678.0 of 695 (inputs)
     - -21.5 below 0
   * - configuration
     - 766.1 of 647
     - 409.1 of 647
     - 5.0 above 0
   * - scan
     - 767.5 of 647
     - 580.3 of 647
     - 2.5 above 0
   * - descriptor
     - 758.2 of 647
     - 577.4 of 665
     - -55.7 below 0
   * - backend
     - 864.2 of 647
     - 551.4 of 647
     - -41.7 below 0

In release 1.1, and on the layouts of the table below, every hold figure is within its group's minimum.

Further figures of the boundary report, release 1.0 against release 1.1:

* The cell that drives a bank's lookup or fill pin stands at most 44 um from it on the final layout (``u_bank3``
  ``fill_data``), against up to 98 um on the release 1.0 final layout (``u_bank0`` ``fill_data``), Manhattan from
  the cell's centre to the pin. The registers behind those drivers stand up to 198 um away, as the shared stage
  registers did before. The farthest top register on the chain exits fell
  from 216 to 23 um (configuration) and from 224 to 35 um (scan). The egress queue entries were not guided (see
  below), and the farthest register behind ``hit_valid`` is 309 um from its pin, against 221 um.
* The derate cost of the unshared clock path, the greatest over a bank's groups at SS setup, is 41.8, 42.6, 42.1
  and 42.2 ps for ``u_bank0`` to ``u_bank3``, against 45.5, 45.6, 47.5 and 47.5 ps. At FF hold it is 23.1 to 24.3 ps,
  against 25.4 to 25.9 ps. The branch to each bank's ``clk`` pin still leaves the tree at or near its root.
* The skew from the bank's launch registers to the top registers that take the descriptor and backend outputs, at
  the hold side at SS, runs from -98.7 to -42.1 ps at its least and 64 to 89 ps at its greatest, against -93.5 to
  -74.9 ps and 68 to 115 ps.

Tried and set aside
~~~~~~~~~~~~~~~~~~~

* *Clocking the top's capture registers with the bank's launch.* Each bank's twelve egress clock gates were given a
  buffer of their own, driven from the tree net that brought the entries earliest. Their latest arrival fell from
  558 to 634 ps to 514 to 540 ps, not to the bank's launch, because a gate and its own net take about 160 ps. The
  entries then launched early into the merges and the east port register, and the tree stage added 2,661 hold
  buffers, mostly on the merge logic and ``hit_data``. The hold allowance is carried by the budgets instead.
* *A late branch for each bank's clock pin.* The bank pins were moved from the tree builder's own branch to the net
  of the register tree that carries the bank's west registers and comes nearest their arrival. The derate cost of
  the lookup group fell from 35 to 32 ps at ``u_bank0``, others did not change or grew, and ``u_bank3``'s lookup
  figures grew by about 90 ps in both setup and hold, because its west registers sit on two subtrees. The tree
  builder gives no control of where the branches form.
* *Port registers in regions.* The placer keeps every other cell out of a region. Bands that held the queue entries
  beside the banks on either strip cost 100 to 800 ps of setup, as the egress or ingress they displaced spread into
  the north channel. Only the pin drivers, which are small cells and fit in the bank's halo, are guided.

Gcells cut by the banks' edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget split of release 1.0 was set aside because global routing overflowed at ``u_bank3/lk_data[81]``, whose
gcell is cut by the bank's west edge. The router forms its gcells 0.57 um square from the die's lower left corner: 15
times the middle of the mean track pitches of M2, M3 and M4, each rounded down to an even number of nm. No command
or variable sets the size or the origin; a grid written into the database beforehand is overwritten, and
``global_route -grid_origin`` only moves the guides it writes. The bank is 291.33 um wide, 511 gcells and 0.06 um,
so its west and east edges cannot both lie on gcell lines within the frozen outline.

``make check-bank-gcells`` (``scripts/check_bank_gcells.tcl``) lists the gcell of every bank pin from the grid that
the router saved, or formed by the router's rule, and fails on any pin in a gcell that a bank edge cuts. On the 1.0
layout and on the 1.1 layout all 1,664 bank pins lie in cut gcells (west strip 24.192 um). With the west strip at
25.65 um the 1,068 west pins passed and the 596 east pins failed, and global routing then overflowed in the cut
gcells at the east edges (x = 316.35 to 316.92 um), so the strips stay as frozen. The 1.1 layouts route without
overflow. The check stays open and is not among the own checks, because no placement within the frozen bank width
can pass it.

.. budgets begin

Written by ``make budgets`` at commit ``a8ba85a``, from the files (first 12 digits of their SHA-256):
``bct_top/6_final.def`` d49290d96e7a, ``bct_top/6_final.spef`` 2ef04d93fbb2, ``bct_bank/6_final.def`` 8151aa584417,
``views/bct_bank_SS.lib`` 8c0a9f650321.

=============  ====  ==============  ==============  ================  ================  ================  ================
Group          Edge  Check           Budget          u_bank0           u_bank1           u_bank2           u_bank3
=============  ====  ==============  ==============  ================  ================  ================  ================
reset          west  func setup SS   647 max         535.1 (+111.9)    407.9 (+239.1)    342.4 (+304.6)    348.1 (+298.9)
lookup         west  func setup SS   647 to 705 max  544.9 (+160.1)    520.3 (+184.7)    571.4 (+133.6)    651.2 (+53.8)
fill           west  func setup SS   647 to 695 max  665.9 (+29.1)     599.6 (+95.4)     515.1 (+179.9)    577.9 (+117.1)
configuration  west  func setup SS   647 max         375.2 (+271.8)    398.5 (+248.5)    408.9 (+238.1)    397.3 (+249.7)
scan           west  func setup SS   647 max         560.7 (+86.3)     588.2 (+58.8)     584.5 (+62.5)     580.4 (+66.6)
descriptor     east  func setup SS   665 max         435.0 (+230.0)    496.1 (+168.9)    546.1 (+118.9)    554.9 (+110.1)
backend        east  func setup SS   647 max         558.7 (+88.3)     470.6 (+176.4)    427.8 (+219.2)    358.9 (+288.1)
credits        east  func setup SS   647 max         301.6 (+345.4)    226.6 (+420.4)    282.8 (+364.2)    383.7 (+263.3)
done           east  func setup SS   647 max         428.8 (+218.2)    408.5 (+238.5)    319.3 (+327.7)    313.7 (+333.3)
reset          west  func hold SS    0 min           434.9 (+434.9)    345.0 (+345.0)    276.8 (+276.8)    280.7 (+280.7)
lookup         west  func hold SS    -80 to 0 min    -39.9 (+40.1)     -9.0 (+71.0)      -14.0 (+66.0)     -30.2 (+49.8)
fill           west  func hold SS    -80 to 0 min    -27.0 (+53.0)     -26.8 (+53.2)     -5.4 (+74.6)      -32.5 (+47.5)
configuration  west  func hold SS    -95 to 0 min    88.5 (+88.5)      77.7 (+172.7)     84.9 (+179.9)     -53.0 (+42.0)
scan           west  func hold SS    -40 to -30 min  -11.1 (+28.9)     -2.7 (+37.3)      -5.8 (+34.2)      -3.2 (+36.8)
descriptor     east  func hold SS    -95 min         -58.6 (+36.4)     -53.6 (+41.4)     -55.0 (+40.0)     -20.6 (+74.4)
backend        east  func hold SS    -95 min         42.9 (+137.9)     -11.3 (+83.7)     -44.9 (+50.1)     -50.0 (+45.0)
credits        east  func hold SS    0 min           87.8 (+87.8)      139.1 (+139.1)    123.6 (+123.6)    85.1 (+85.1)
done           east  func hold SS    0 min           286.8 (+286.8)    209.5 (+209.5)    114.0 (+114.0)    88.7 (+88.7)
reset          west  func hold FF    0 min           256.8 (+256.8)    202.1 (+202.1)    157.4 (+157.4)    162.1 (+162.1)
lookup         west  func hold FF    -80 to 0 min    -24.7 (+55.3)     63.5 (+63.5)      69.5 (+69.5)      57.4 (+57.4)
fill           west  func hold FF    -80 to 0 min    -18.1 (+61.9)     -11.6 (+68.4)     44.7 (+44.7)      55.9 (+55.9)
configuration  west  func hold FF    -95 to 0 min    41.4 (+41.4)      27.4 (+122.4)     33.8 (+128.8)     -21.5 (+73.5)
scan           west  func hold FF    -40 to -30 min  -16.4 (+23.6)     4.6 (+34.6)       1.1 (+31.1)       -1.3 (+28.7)
descriptor     east  func hold FF    -95 min         -40.2 (+54.8)     -34.0 (+61.0)     -35.6 (+59.4)     -20.4 (+74.6)
backend        east  func hold FF    -95 min         22.3 (+117.3)     -6.0 (+89.0)      -28.8 (+66.2)     -30.1 (+64.9)
credits        east  func hold FF    0 min           45.6 (+45.6)      64.7 (+64.7)      58.8 (+58.8)      38.6 (+38.6)
done           east  func hold FF    0 min           155.4 (+155.4)    110.1 (+110.1)    54.2 (+54.2)      39.7 (+39.7)
reset          west  shift setup SS  6000 max        535.1 (+5464.9)   407.9 (+5592.1)   342.4 (+5657.6)   348.1 (+5651.9)
lookup         west  shift setup SS  6000 max        544.9 (+5455.1)   520.3 (+5479.7)   571.4 (+5428.6)   651.2 (+5348.8)
fill           west  shift setup SS  6000 max        665.9 (+5334.1)   599.6 (+5400.4)   515.1 (+5484.9)   577.9 (+5422.1)
configuration  west  shift setup SS  6000 max        375.2 (+5624.8)   398.5 (+5601.5)   408.9 (+5591.1)   397.3 (+5602.7)
scan           west  shift setup SS  6000 max        4116.7 (+1883.3)  4144.2 (+1855.8)  4140.5 (+1859.5)  4136.4 (+1863.6)
descriptor     east  shift setup SS  6000 max        435.0 (+5565.0)   496.1 (+5503.9)   546.1 (+5453.9)   554.9 (+5445.1)
backend        east  shift setup SS  6000 max        558.7 (+5441.3)   470.6 (+5529.4)   427.8 (+5572.2)   358.9 (+5641.1)
credits        east  shift setup SS  6000 max        301.6 (+5698.4)   226.6 (+5773.4)   282.8 (+5717.2)   383.7 (+5616.3)
done           east  shift setup SS  6000 max        428.8 (+5571.2)   408.5 (+5591.5)   319.3 (+5680.7)   313.7 (+5686.3)
reset          west  shift hold SS   0 min           434.9 (+434.9)    345.0 (+345.0)    276.8 (+276.8)    280.7 (+280.7)
lookup         west  shift hold SS   -80 to 0 min    -39.9 (+40.1)     -9.0 (+71.0)      -14.0 (+66.0)     -30.2 (+49.8)
fill           west  shift hold SS   -80 to 0 min    -27.0 (+53.0)     -26.8 (+53.2)     -5.4 (+74.6)      -32.5 (+47.5)
configuration  west  shift hold SS   -95 to 0 min    88.5 (+88.5)      77.7 (+172.7)     84.9 (+179.9)     -53.0 (+42.0)
scan           west  shift hold SS   -40 to -30 min  -11.1 (+28.9)     -2.7 (+37.3)      -5.8 (+34.2)      -3.2 (+36.8)
descriptor     east  shift hold SS   -95 min         -58.6 (+36.4)     -53.6 (+41.4)     -55.0 (+40.0)     -20.6 (+74.4)
backend        east  shift hold SS   -95 min         42.9 (+137.9)     -11.3 (+83.7)     -44.9 (+50.1)     -50.0 (+45.0)
credits        east  shift hold SS   0 min           87.8 (+87.8)      139.1 (+139.1)    123.6 (+123.6)    85.1 (+85.1)
done           east  shift hold SS   0 min           286.8 (+286.8)    209.5 (+209.5)    114.0 (+114.0)    88.7 (+88.7)
reset          west  shift hold FF   0 min           256.8 (+256.8)    202.1 (+202.1)    157.4 (+157.4)    162.1 (+162.1)
lookup         west  shift hold FF   -80 to 0 min    -24.7 (+55.3)     63.5 (+63.5)      69.5 (+69.5)      57.4 (+57.4)
fill           west  shift hold FF   -80 to 0 min    -18.1 (+61.9)     -11.6 (+68.4)     44.7 (+44.7)      55.9 (+55.9)
configuration  west  shift hold FF   -95 to 0 min    41.4 (+41.4)      27.4 (+122.4)     33.8 (+128.8)     -21.5 (+73.5)
scan           west  shift hold FF   -40 to -30 min  -16.4 (+23.6)     4.6 (+34.6)       1.1 (+31.1)       -1.3 (+28.7)
descriptor     east  shift hold FF   -95 min         -40.2 (+54.8)     -34.0 (+61.0)     -35.6 (+59.4)     -20.4 (+74.6)
backend        east  shift hold FF   -95 min         22.3 (+117.3)     -6.0 (+89.0)      -28.8 (+66.2)     -30.1 (+64.9)
credits        east  shift hold FF   0 min           45.6 (+45.6)      64.7 (+64.7)      58.8 (+58.8)      38.6 (+38.6)
done           east  shift hold FF   0 min           155.4 (+155.4)    110.1 (+110.1)    54.2 (+54.2)      39.7 (+39.7)
=============  ====  ==============  ==============  ================  ================  ================  ================

The figures above include the reconvergence credit of each pin's worst path. The least and the most credit of
each group, in ps, over both modes and both checks of a corner:

=============  ======  ===========  ===========  ============  ============
Group          Corner  u_bank0      u_bank1      u_bank2       u_bank3
=============  ======  ===========  ===========  ============  ============
reset          SS      8.1          20.3         13.7          13.7
lookup         SS      8.1          20.3         13.7          13.7
fill           SS      8.1          20.3         13.7          13.7
configuration  SS      8.1          8.1 to 13.7  13.7 to 21.5  13.7 to 21.5
scan           SS      0.0 to 14.4  0.0 to 8.1   0.0 to 8.1    0.0 to 8.1
descriptor     SS      14.4         8.1          8.1           8.1
backend        SS      14.4         8.1          8.1           8.1
credits        SS      14.4         8.1          8.1           8.1
done           SS      14.4         8.1          8.1           8.1
reset          FF      3.7          11.1         7.0           7.0
lookup         FF      3.7          11.1         7.0           7.0
fill           FF      3.7          11.1         7.0           7.0
configuration  FF      3.7          3.7 to 7.0   7.0 to 11.9   7.0 to 11.9
scan           FF      0.0 to 3.7   0.0 to 11.1  0.0 to 7.0    0.0 to 7.0
descriptor     FF      7.2          3.7          3.7           3.7
backend        FF      7.2          3.7          3.7           3.7
credits        FF      7.2          3.7          3.7           3.7
done           FF      7.2          3.7          3.7           3.7
=============  ======  ===========  ===========  ============  ============

Result: PASS; worst setup margin +29.1 ps at ``u_bank0/fill_data[45]`` (func SS); worst hold margin +23.6 ps at
``u_bank0/scan_out[0]`` (func FF).

.. budgets end

Flat timing and IR
------------------

Flat timing reads the routed netlists and parasitics of both levels, with the bank once for each position
(``make top-flat-timing``, one session for each mode and corner: setup at SS, hold at SS and FF). It fails on any
negative slack. Each report also lists the paths by class: inside a bank, bank to bank (the configuration chain,
which passes from one bank to the next through the top's wires), top to bank, bank to top and top only. Each class is
searched on its own, from its startpoints to its endpoints, so that its worst path shows even where a path of another
class is worse at the same endpoint. A class counts the endpoints that its paths reach, one path each, and a run
fails if an endpoint falls into no class.

The table gives the worst slack in ps of each class, and the endpoints of the func setup session. It comes from
``make top-flat-timing`` in the run of ``make signoff`` from a clean checkout at commit ``f8ed91c``, on the layouts
that passed sign-off (top DEF ``4c2e0daebeed``, bank DEF ``8151aa584417``). All four sessions passed.

=============  =========  ==============  =============  =============  ===============  ==============
Class          Endpoints  func setup SS   func hold SS   func hold FF   shift setup SS   shift hold FF
=============  =========  ==============  =============  =============  ===============  ==============
inside a bank  42,828     +42.0           +35.3          +12.3          +8,931.0         +12.3
bank to bank   153        +315.3          +363.6         +155.4         +9,204.3         +155.4
top to bank    1,659      +150.5          +160.6         +63.3          +5,552.1         +63.3
bank to top    3,651      +167.6          +165.0         +69.0          +5,581.0         +69.0
top only       13,036     +7.0            +28.6          +10.9          +1,170.8         +10.9
=============  =========  ==============  =============  =============  ===============  ==============

The worst setup path and the worst hold path at FF are top-only paths; the worst setup path is the backend port's
ready into the FIFO's read enable, under the top's own port budget. Every class that crosses a bank boundary keeps
more than 60 ps.

The static IR drop of each rail is the bank's drop, from its sign-off run and fed at its own M6 pins, plus the top's
drop with every bank drawing its own power through the top's grid. The top's sign-off run takes each bank's power
from the bank's own run once that run has judged the GDS that the top placed, which the runs of the top closure do:
in the release 1.1 runs the top drew 241.4 mW, of which each bank 54.35 mW (the power that the workload gives
``u_bank0`` in the bank's run). ``make check-ir-sum`` reads both sign-off runs and judges each rail's sum against 3%, stating how each part
was formed.

====  ==================  ==================================  =========  =====
Rail  Bank (sign-off)     Top with the banks' current          Sum        Limit
====  ==================  ==================================  =========  =====
VDD   0.549%              0.762%                              1.311%     3%
VSS   0.553%              0.786%                              1.339%     3%
====  ==================  ==================================  =========  =====

The top's worst point is at the backend FIFO. The sum adds the worst points of the two levels, which lie apart, so it
is an upper bound. Each bank's own share of the workload is not measured: all four are taken to draw the power of
``u_bank0``. ``make flat-ir`` forms the same sum by analysing the top's grid again in the router with each bank as a
current source at its pins; it served while the top's run had no bank power, and gave 1.311% and 1.335% on the
older top layout R16.

Pin orders
----------

Within a bus the most significant bit is to the north, or to the west on the north edge. The west and east pins of
the top are on M6 and its north pins on M5. The bank's pins are all on M4.

===========  ==========================================================================================
Edge         Pins, north to south
===========  ==========================================================================================
west         in each bank's slice, from the north: first the scan ports of that bank's four chains
             (``scan_in[4b+3:4b]``, then ``scan_out[4b+3:4b]`` for ``u_bank`` b) in the top 6 um, from the
             chip's test network, then the data ports: ``lk_valid``, ``lk_ready``, ``lk_data[79:0]`` over the
             slices of ``u_bank0`` and ``u_bank1``, and ``fill_valid``, ``fill_ready``, ``fill_data[63:0]``
             over those of ``u_bank2`` and ``u_bank3``
east         ``hit_valid``, ``hit_ready``, ``hit_data[79:0]`` over the north half, then ``be_valid``,
             ``be_ready``, ``be_data[63:0]`` over the south half
===========  ==========================================================================================

=========  ==========================================================================================
Edge       Pins, west to east
=========  ==========================================================================================
north      ``clk``, ``rst_n``, ``scan_en``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
           ``ring_in_data[55:0]``, ``ring_out_valid``, ``ring_out_data[55:0]``, ``scan_in[19:16]``,
           ``scan_out[19:16]``, over the west strip and the first 20 um of the north channel, with the old
           places of the bank chains' scan ports left empty
=========  ==========================================================================================

The pin orders are written from the layouts into ``doc/pins/`` (``make pin-orders-doc``), one file for each edge and
level:

=============================  ============================================================================
File                           Content
=============================  ============================================================================
``bct_top.west.txt``           lookup and fill pins of the top, north to south
``bct_top.east.txt``           descriptor and backend pins of the top, north to south
``bct_bank.west.txt``          configuration, clock, reset, scan, lookup and fill pins of the bank
``bct_bank.east.txt``          descriptor, backend, credit and ``miss_done`` pins of the bank
=============================  ============================================================================

Each line gives the edge, the layer, the position in the order, the pin and the x and y of its centre in
micrometres, from the macro's origin. The first line names the script and the layout by its DEF and the first 12 hex
digits of the DEF's SHA-256, which is how a sign-off run records the layout that it judged. The files in the
repository come from the signed bank (``05d0c8ba0d64``) and from the top routed on it (``bf0f882a0a37``), both of
which passed their whole sign-off runs. The north pins of the top have no file yet.

A neighbour reads the files to place its own facing pins in the same order and at the same y, offset by where the chip
places the macro, on the same layer or one next to it. Each bus then crosses the gap between the blocks straight and
in order, and no two buses cross. A macro placed mirrored about the x axis reverses the order from north to south.
The bank's files give the points on each bank's edges that the top's wires reach.

Neighbours
----------

The block relies on the neighbours for the rules below, which are given in full in the interface note, section Rules
for the neighbours. The testbench models them, and a neighbour that breaks one can corrupt data.

* The DMA engines carry out the descriptors on ``hit_*`` and the fill answers on ``be_*`` that name one slot in the
  order in which the ports accepted them.
* The backend holds a buffer for every READ that can be outstanding, four times ``MSHR_ENTRIES`` (32 at the 8 entries
  of this design), and does not hold ``be_ready`` low while it waits for a fill answer or for ``fill_ready``.
* The backend fetches, for each READ, remote data that includes every write whose descriptor was accepted on
  ``hit_*`` before the READ was accepted.
* The backend answers each FLUSH that it accepts with exactly one FLUSH_DONE, which copies the FLUSH's tag from
  ``be_data`` bits 3:0 into ``fill_data`` bits 3:0, and sends no other FLUSH_DONE. After it, the backend sends no
  READ_DONE for a READ accepted before that FLUSH. It may answer the FLUSHes that it owes in any order.
* After accepting a FLUSH, the backend accepts at most 15 later FLUSHes up to and including the edge at which it
  transfers that FLUSH's FLUSH_DONE. A FLUSH accepted at that very edge counts. The bound counts FLUSHes, not
  FLUSH_DONEs owed at once.
* No FLUSH_DONE is owed across both resets together, so the backend is reset with them. Any overlap of the two
  pins, however short, counts as both together. Each reset alone keeps the flush tag at any time, also when the other
  follows right after its release.
* The DMA engines write the sectors of each WRITE, and of each BYPASS write, to the remote volume as well.
* Request tags in flight are distinct.
* A valid, once raised, stays high with its data unchanged until the transfer.

Release 1.3 withdraws the rule of release 1.2 that the backend accepts no READ while it owes a FLUSH_DONE. A backend
may keep it, and must keep it to work with the 1.2 base, which ignores the tag. A backend that answers with bits 3:0
of FLUSH_DONE at 0, as a 1.2 backend may, does not work with release 1.3. The first FLUSH after power-up carries tag
1, so the block drops that FLUSH_DONE and ``lk_ready`` stays low.

Clocks and resets
-----------------

``clk`` runs at 900 MHz (1.111 ns) and ``ring_clk`` at 100 MHz, with no relation between them. In the ``shift`` mode
both run at 10 ns from the tester. Both pins are on the north edge. The clock trees are inside the macro, and its clock
insertion delay comes with the Liberty views.

``rst_n`` and ``ring_rst_n`` are low active and may be asserted asynchronously. Each is released through a
synchronizer inside the macro. Each must stay low for the minimum time that the interface note gives, in cycles of a
running clock, so both clocks must run during reset. Either reset can be given alone or both together. Each must be
released by a register on its own clock. Both together are the power-up reset. Both pins must then be low together
for at least 8 ``clk`` cycles, and the backend must be reset with them, because they restart the flush tag and no
FLUSH_DONE may be owed across them. Give both together in this way at power-up and after scan shift. Any overlap of
the two pins, however short, is both resets together, so ``ring_rst_n`` must not be asserted while ``rst_n`` is low
unless no FLUSH_DONE is owed, that is, unless the backend is reset with them. The same holds for ``rst_n`` asserted
while ``ring_rst_n`` is low. A ring reset given alone, with ``rst_n`` high, keeps the flush tag at any time. Counted
from the first rising edge with the pin high, ring frames are passed from edge 2 and taken from edge 3, and
``fill_*`` is taken from ``clk`` edge 260 (*Strathspey-BCT interface*, section Resets, gives every port).

After ``rst_n`` the macro sweeps its tables for 256 cycles and then sends a FLUSH on ``be_*``. ``lk_ready`` stays low
until the backend has answered with FLUSH_DONE, so the front end sees the block ready a little over 256 ``clk``
cycles after the reset is released, plus the time the backend takes to answer the FLUSH. Ring requests for stations 1
to 6 are answered busy until then. Station 0 (STATUS and BUSY_COUNT) is answered at any time.

Scan
----

The macro has full scan, with 20 chains of at most 2,000 flops each. ``scan_in[4b+3:4b]`` and ``scan_out[4b+3:4b]``
pass through bank b and sit on the west edge beside it, and bits 19 to 16 are the top's chains, whose ports are on the
north edge. ``scan_en`` is 1 in shift and must be 0 in function, and it is also the test enable of the clock gates.
Shift runs at 100 MHz on both clocks. Each bank has four chains of 1,246 or 1,247 flops. The top's own chains 16 to 19
have 2,000, 2,000, 1,989 and 1,989 flops, 7,978 of the 8,000 places. Chain 16 ends on 133 flops of the ring
interface's own clock trees, and chain 18 passes between the two trees several times, with a lockup latch at every
change of tree (12 in all); chains 18 and 19 invert (the own scan check flushes all 20). The order within each chain
is not delivered, because it is redrawn by the clock-tree stage of each build.

Release 1.3 adds eight flops to the top's chains, the four of the flush tag and the four that form its clear. They
fit in the 22 free places of the counts above (11 on each of chains 18 and 19), so no chain passes 2,000. The release
1.3 ECO run record gives the chain of each and any flop moved between chains. The new flops hold shifted data after
scan shift, so both resets must be given together, with both pins low for at least 8 ``clk`` cycles, before
functional use.

Power
-----

The supply pins are ``VDD`` and ``VSS``, as straps on M7 across the whole macro. The chip grid connects to them from
M8 and above.

Static IR drop inside the macro is at most 3% of the supply on each rail, 1% inside the banks and 2% in the top's
grid. It is measured from the macro's M7 pins, so the drop in the chip's grid down to those pins is outside this
budget. The macro power used for the analysis is 105 mW in SRAMs (3 mW for each of the 32 tag macros and 1 mW for each
of the 9 others). In the bank sign-off run the bank's static drop was 0.55% on each rail, at 54.3 mW for one bank from
the workload's activity (an estimate, because the SRAM power rests on the stated macro figures). The top's sign-off run, with each
bank drawing its own 54.3 mW through the top's grid and 240.9 mW in all, gave 0.76% (VDD) and 0.79% (VSS), so the
sum of both levels is 1.31% and 1.34% (``make check-ir-sum``).
