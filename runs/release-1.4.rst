Release 1.4: spare cells
========================

Release 1.4 puts spare cells into the routed 1.2 bank and the routed 1.3 ECO top (specification, section Spare
cells) and runs the flow's DRC deck on the whole die. This record holds the release run, both spare stages' reports
and the DRC run.

Release run
-----------

``make signoff`` ran in a clean clone of commit ``817c9f5`` into an empty build folder, started at 09:02 and ended
at 10:25 (1 h 23 min), with the spare stages at 8 threads and the downstream steps at 4. The bases and both spare stages took
five minutes; the two sign-off runs took 10 and 27 minutes. Its summary:

.. code-block:: text

   === summary
     pass bases-identical
     pass signoff-run-bank-spare
     pass signoff-run-top-spare
     pass spare-flat-timing
     pass spare-budgets
     FAIL spare-own-checks
     pass spare-views
     pass spare-check-views-sdc
     pass spare-model-vs-flat
   8 passed, 1 failed

The one failure is the own-check step, on the top's utilization alone (below). ``signoff run --release`` then passed
on both 1.4 levels in the same clone:

.. code-block:: text

   SIGNOFF PASS bct_bank_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS bct_top_spare: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check is not applicable in a clone that has no locked limits beside it; it passed in the working build.

Bases
-----

``bases-identical`` compares the rebuilt DEFs with ``spare/bases.sha256``:

.. code-block:: text

   same bct_bank/6_final.def 8151aa584417
   same bct_top/6_final.def d49290d96e7a
   same bct_top_eco/6_final.def 443c1bbe36a9
   pass bases-identical

Nothing of the release writes these folders after their rebuild. The 1.4 bank, its views and its sign-off run are in
``bct_bank_spare``, ``bct_bank_spare/views`` and ``signoff/bct_bank_spare``, and the 1.4 top in ``bct_top_spare``.
Every downstream step's log in ``build/spare/logs`` begins with the line that names these folders, and the logs of
its sessions name each file that they read.

Spare stages
------------

Each stage (``spare/stage.tcl``) starts from the routed database of its base, takes the fill out, places the groups
with every base cell locked, ties the inputs, hangs the spare flops on the ``clk`` leaf of their nearest scan flop,
routes, runs a repair round on extracted wires with every base cell and spare held, fills again and writes the
database, DEF, netlist and SPEF. The figures are the stage's own (``figures.txt``), timed in its session on its own
extraction; sign-off's figures follow in the next table.

==============================================  =====================  =====================
Figure                                          Bank                   Top
==============================================  =====================  =====================
base                                            1.2 bank               1.3 ECO top
fill cells taken out                            46,267                 27,121
spare cells placed (groups)                     240 (15)               179 (11)
farthest spare from its group's place           3.34 um                7.49 um
spare flops on ``clk`` leaves                   30                     25
longest distance to the leaf's flop             22.4 um                21.8 um
router violations after routing                 0                      0
cells added by the repair round                 0                      0
base cells moved                                0                      0
spare area, share of the design cells' area     31.49 um2, 0.766%      24.35 um2, 0.557%
wire before, after (um)                         240,272, 240,479       266,306, 266,552
setup in the stage's session, before, after     +3.9, +4.0 ps          +33.8, +33.5 ps
hold in the stage's session, before, after      +12.3, +12.2 ps        +10.8, +10.8 ps
final DEF                                       ``577e1adc4402``       ``8a320975bd6e``
==============================================  =====================  =====================

The router touched the wires of 38 nets of the bank and 33 of the top besides the new tie nets (30 and 22), listed in
``touched_nets.txt`` of each level (``spare/touched_nets.py`` compares each net's routing with the base's). Of
these, 15 in the bank and 13 at the top are the ``clk`` leaves that the spare flops now hang on, which gained the
branch to the new clock pins. Every other one has a changed segment within 1.3 um of a new cell (7.5 um for one net
of the top, ``net1420``), where the router moved the net's wire aside to reach a new pin. The two spare flops of a
group share a leaf in most groups, so fewer leaves than spare flops changed.

Sign-off of the 1.4 levels
--------------------------

===============================  =======================  =======================
Figure                           Bank                     Top
===============================  =======================  =======================
verdict                          SIGNOFF PASS, 29 checks  SIGNOFF PASS, 30 checks
frozen items, spares excepted    unchanged                unchanged
cells added, removed, resized    240, 0, 0                179, 0, 0
cells moved                      0                        0
nets routed again                53                       55
setup slack, base to 1.4         +36.7 to +37.5 ps        +22.9 to +22.4 ps
hold slack, base to 1.4          +11.1 to +11.1 ps        +10.9 to +10.9 ps
wire length, base to 1.4         239,965 to 240,172 um    265,977 to 266,223 um
cell area, base to 1.4           4,109.1 to 4,140.6 um2   4,372.8 to 4,397.1 um2
equivalence (synthesis and RTL)  4,986 registers proved   7,992 registers proved
DRC (sampled windows)            pass                     pass
===============================  =======================  =======================

The frozen items are ports, pins, pin order, outline, placement, clock tree and logic; both levels pass each of them
with the spares as the only exceptions, and every output (194 and 205) is proved as well. The base figures are those
of the bank's and the ECO top's records in ``runs/signoff.csv``. The bank's netlist is
compared with the 1.2 synthesis of the unchanged bank RTL, the top's with the synthesis of the patched 1.3 RTL, both
with ``scan_en`` at 0. The LEF abstract of the 1.4 bank is byte-identical to the 1.2 bank's (``c3b46dfb9c85``), so the
top's routed 1.3 database holds against it unchanged; the 1.4 bank's Liberty views differ from the 1.2 ones by the
new wires' parasitics.

Downstream steps on the 1.4 layouts
-----------------------------------

Each step reads the 1.4 bank's files and the 1.4 top's (section Bases).

=====================================  ==========================================================================
Step                                   Result
=====================================  ==========================================================================
``spare-flat-timing``                  PASS: func setup +33.5 ps, hold +31.0 ps at SS and +10.8 ps at FF; shift
                                       setup +1,157.9 ps (release 1.3: +33.8, +31.0, +10.8)
``spare-budgets``                      PASS: all 9,936 pin checks in the four positions; worst margins +28.5 ps
                                       setup (``u_bank0/fill_data[45]``), +23.2 ps hold (``u_bank0/scan_out[0]``)
``spare-own-checks``                   8 of 9 pass; the top's utilization fails (below)
``spare-views``                        the hand-off views of both levels from the 1.4 layouts
``spare-check-views-sdc``              PASS: 12 sessions, every port group within 1 ps of sign-off
``spare-model-vs-flat``                PASS: 21,672 arcs, none looser than flat timing by more than 5 ps
=====================================  ==========================================================================


Own checks:

* Utilization: bank 54.57% without its spares and 54.75% with them, within 51 to 55%; top 50.43% without and
  50.63% with, under the lower bound, which is judged without spares. This is the release's one failing step.
* Spare distance: every design cell of the bank within 39.91 um of a spare of each of its 11 kinds (bound 45 um,
  worst for ``SDFHx1`` from ``output2687`` at the bank's south-west corner), and of the top within 50.30 um of each
  of its 12 kinds (bound 60 um, worst for ``DFFASRHQNx1`` from ``input2011`` at the west edge). Every group as
  planned, inputs tied, flop clocks on the ``clk`` tree, outputs open.
* Scan: the bank's four chains of 1,246 or 1,247 flops and the top's twenty chains shift, with the 30 spare scan
  flops of each bank and the 14 of the top tied off and exempt (the top's 11 spare ``DFFASRHQNx1`` are outside the
  chain rule). The chain lengths are those of release 1.3.
* Clock tree: the bank's view within 0.1 ps of its layout; the banks' latest registers 1.3 to 13.4 ps before the
  top's latest clock pin and the four bank pins within 16.2 ps, against 33 ps, as at release 1.3.
* Hit latency 11 cycles in every bank on the top's final netlist (sign-off's gatesim of the 1.4 top), and 1.000
  lookups per cycle in its workload run. SLVT 6.31% and 3.02%, pin orders and the IR sum (1.311% VDD, 1.339% VSS)
  pass. The four-state reset check passes too, but it reads the RTL, which this release does not change, so it is
  not counted as a run on the spares.

Whole-die DRC
-------------

Sign-off's DRC check judged its sampled windows on both 1.4 levels (42 of the bank's 210 windows of 10 um, 177 of
the top's 884) and found no marker of a rule that stock blocks keep. The flow's own deck
(``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``, read where it is installed) ran three ways beside it, all in the
working build on GDS files that are byte-identical to the release run's (SHA-256 ``03ec7d672d01``,
``765518b689ba``, ``2a61b8555ff2`` and ``e7dca384d70f`` for the 1.2 bank, the 1.3 top, the 1.4 bank and the 1.4 top).
The kit's macros are drawn from their LEF pins and obstructions, as black boxes.

**Whole die** (``make drc-die``). The deck runs flat, with its thread count capped at 4, because in its own deep mode
a run on the bank held 25 GB and had not passed the first latch-up rule after 45 minutes. Flat, one run uses about
one core. The top's first run, with the banks' layouts in it, was estimated at ten hours and was stopped; the top's
runs now draw each bank from its LEF abstract, since the bank has its own whole-die run. The four runs started at
09:00 (1.4 bank) and 09:31 (the others):

===========  ==============================  =========================================
Run          GDS                             Deck line reached at 11:02 (of 561)
===========  ==============================  =========================================
1.2 bank     ``bct_bank/6_final.gds``        264 (started 09:31)
1.4 bank     ``bct_bank_spare/6_final.gds``  281 (started 09:00)
1.3 top      ``bct_top_eco/6_final.gds``     322 (started 09:31)
1.4 top      ``bct_top_spare/6_final.gds``   322 (started 09:31)
===========  ==============================  =========================================

The front-end rules, which end near line 294, took most of the time so far (single statements up to 15 minutes on
the bank). None of the runs had ended when this record was written, so the whole-die comparison (``make drc-die``)
has no result, and the base markers of the whole die are not listed with their causes.

**Changed windows** (``make drc-die-windows``). The deck ran on every window where a 1.4 layout differs from its base,
in both layouts: every cell that differs in master, place or orientation (the spares and the fill around them) and
every changed segment of the 53 and 55 nets whose wiring differs, joined within 4 um, with a halo of 3 um. Markers are
judged within 2 um of a changed place, away from the cut at each window's edge, and compared by rule and place to
5 nm. Six windows ran at a time, each in one KLayout session.

================================  ====================  ====================
Figure                            Bank                  Top
================================  ====================  ====================
windows                           13                    11
run time                          1,063 s               696 s
base markers judged               6,661                 14,710
markers that the base lacks       225                   220
of them inside spare cells        210                   182
of them on routed wires           15                    38
base markers gone                 18                    8
================================  ====================  ====================

The check fails on both levels. The markers inside spare cells are the kit's own cell layouts: ``make
drc-die-masters`` places each spare master alone and finds exactly these per cell, ``TIEHIx1`` and ``TIELOx1`` four
LIG.LISD.S.7 and one V0.S.1 each, ``SDFHx1`` one LIG.S.4-5 and one M1.S.2, and ``DFFASRHQNx1`` one LIG.SDT.S.8, one
V0.S.1 and two V1.S.4. The design's own instances of these masters carry the same markers throughout the bases (the
judged regions of the bases hold 731 LIG.S.4-5 and 731 M1.S.2 in the bank and 1,232 and 1,255 in the top). The
markers on routed wires are of three rules that the router does not know: M4.S.5 and M5.S.5 (two wires on adjacent
tracks that run side by side for under 44 nm) and V5.M6.AUX.2 (a V5 narrower than its M6). The bank has 2 new
M4.S.5 and 13 new V5.M6.AUX.2, and lost 8 and 10 of the base's; the top has 26 new M4.S.5, 2 M5.S.5 and 10
V5.M6.AUX.2, and lost 4 and 4. The bases carry these rules everywhere (in the judged regions alone, 137 M4.S.5 and
934 V5.M6.AUX.2 in the bank, 384 and 2,292 in the top).

The requirement is that a marker the base lacks is fixed in the spare stage. None of these is fixed: the first kind
cannot be without a change to the kit's cells, and the second would need a router that keeps the deck's rules.

**Spare masters alone** (``make drc-die-masters``): 14 masters, 18 markers, all listed above, and two ACTIVE.LUP.1
between the masters, which have no tap when placed alone.

Not run or not met
------------------

* The top's utilization (own check) fails, 50.43% without its spares.
* The spare flops' clocks are on ``clk`` leaves, not tied, because sign-off's constrained check fails on a register
  clock pin without a clock (a first layout with tied clocks failed it on all 30 bank spares, in both modes). The
  scan check's exemption follows.
* The spare distance check does not count spare scan flops against their chain's room.
* DRC: the changed-window check finds 225 markers in the 1.4 bank and 220 in the 1.4 top that the bases lack; none is
  fixed (section Whole-die DRC). The whole-die comparison has not run to its end, and the base markers of the whole
  die are not listed with causes.
