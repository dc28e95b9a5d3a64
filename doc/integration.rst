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
``bct_top.v``                                  routed gate netlist without fill, decap and tap      ``make top-final``
                                               cells, the banks as instances of ``bct_bank``, for
                                               flat timing
``bct_top.spef``                               parasitics of the top's own nets, for flat timing    ``make top-final``
``bct_top.func.sdc``, ``bct_top.shift.sdc``    constraints of the two modes, with the port budgets  the repository
``bct_bank.gds``                               routed bank, as merged into ``bct_top.gds``          ``make bank-gds``
``bct_bank.lef``                               abstract of the bank: outline, M4 signal pins,       ``make bank-views``
                                               power pins and blockages
``bct_bank_SS.lib``, ``_TT.lib``, ``_FF.lib``  timing model of the bank at each corner              ``make bank-views``
``bct_bank.v``                                 routed gate netlist of the bank, for flat timing     ``make bank-views``
``bct_bank_SS.spef``, ``_TT``, ``_FF``         parasitics of the bank, for flat timing              ``make bank-views``
``bct_bank.func.sdc``, ``bct_bank.shift.sdc``  constraints of the bank alone in the two modes       the repository
=============================================  ===================================================  ===================

Each Liberty view is written in a session that has only its own corner loaded, because with several corners loaded
every view takes the slow corner's clock-to-output. It is written from the functional SDC without its
``set_driving_cell`` lines, because a driving cell on the clock port would be counted into every arc. The chip gives
the real drivers.

The SRAM models have a typical view only and carry a 10% derate at every corner, so every arc through an SRAM, at
either level, is an estimate. The top's Liberty views say so in their library comment. The bank's views carry no such
comment.

The timing model leaves out the exceptions of the SDC that name an end point. These are the bounds of the ring
interface's crossing between ``clk`` and ``ring_clk``, on paths inside the interface, so we expect no arc at the pins
to change. Without them the model may be tighter than the design, and this has not been checked against flat timing.

The kit has one set of extraction rules, so the top has one SPEF for every corner and the bank's three SPEF files hold
the same extraction. The SDC files take the clock arrival for their port budgets from ``at_mean_arrival``, a procedure
of the sign-off command's SDC helper, which a chip-level tool must load as well.

The top's views come from the layout of the top closure (DEF ``bf0f882a0a37``), which passed the whole sign-off run
(run record *Top closure on the signed bank*).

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
==============================================  ============  ================  ===================

The minimum delay outside is 0 ps for all ports.

Partition budgets in place
--------------------------

The bank is signed off alone, with 647 ps outside on every port and a minimum outside delay of 0 ps (*Strathspey-BCT
specification*, section Bank port budgets). ``make budgets`` checks that the top keeps to these budgets at each of
the four positions. It times the top's final netlist and parasitics against the bank's Liberty view of each corner,
setup at SS and hold at SS and FF, in both modes. The shift mode has 6,000 ps outside on every bank port.

Each figure is counted as the bank's constraints count the budget, from the clock arrival at the bank register
nearest the mean arrival of all its registers. A session of the bank alone, on its own constraints, gives that
reference. For an input the figure is the top's latest (setup) or earliest (hold) arrival at the pin after the
reference. For an output it is the outside delay that the top uses up to its required time at the pin (setup), or the
outside minimum delay that the top leaves (hold). A setup figure must not exceed the budget, and a hold figure must not
be negative. Each port's budget is read from the timer's own copy of the bank's constraints, and the bank's output
times are read as sign-off reads them (from the late arrival at the reference register for setup, the early one for
hold).

We count conservatively at the boundary:

* The bank's times move into the top's frame by the top's clock arrival at the bank's ``clk`` pin, early where the
  bank captures and late where it launches. The clock path that the two levels share gets no reconvergence credit,
  because the bank's own analysis gives none at its input ports. Flat timing gives that credit back.
* The bank's constraints time its outputs into 2 fF and its inputs behind a BUFx2. The check sweeps the bank's slack
  over load and input edge and charges the top for the load and edge that it really puts on each pin (up to 23.7 fF
  and 132 ps).
* The bank's reference is measured with an ideal edge at its clock pin. The slew of the top's clock at the pin adds a
  few ps inside the bank, which the check does not count.

Each cell gives the worst figure of the group and, in parentheses, its margin to the budget, both in ps. The report
beside the run lists every pin. ``make budgets BUDGET_TIGHTEN_PS=N`` takes N ps off every budget and leaves this
table alone. On the layout of the table it passes at N = -218 and fails at N = -217, on ``u_bank0/miss_valid``
alone, so the check is seen to judge each pin.

The top does not keep to the bank's budget. The worst setup figure is 217 ps over at ``miss_valid`` and the worst
hold figure 56 ps short at ``hit_data``, in every position. Flat timing of both levels passes, because the bank's
own paths to and from its pins are far shorter than its 431 ps inside share. The top's side of the east ports runs
through the queues, the pair merges and the FIFO's write port (620 to 760 ps, 7 to 18 cells, up to 6 hold buffers).
The 5% derate on about 500 ps of clock path that the two levels do not share takes another 52 to 57 ps at SS and
27 to 29 ps at FF, always from the outside share, and the specification's first estimate had neither term.

A split by port group was derived from these figures (outside from 712 to 887 ps, and minimum output delays down to
-70 ps), and it met both the bank's own timing and this check on three top layouts, with margins of 4 to 6 ps. With
it the bank was rebuilt (its own flow met setup with 21.7 ps and hold with 5.7 ps), and the top was resynthesized on
the new views. That top's global route then overflowed (GRT-0116) on two gcell edges of one net into
``u_bank3/lk_data[81]``, whose driver the placement had put 42 um north of the pin. A second try, with the global
router's rounds raised from its early end to 100, ended the same way. The pin lies in a gcell that the bank's west
edge cuts (24.192 um lies inside the gcell from 23.94 to 24.51 um), so that gcell has no free horizontal track, and
the route reached it along the column of such gcells. The split was therefore set aside and the signed bank's constraints stand.
The check fails on them, and the partition budgets are open.

.. budgets begin

Written by ``make budgets`` at commit ``b395098``, from the files (first 12 digits of their SHA-256):
``bct_top/6_final.def`` bf0f882a0a37, ``bct_top/6_final.spef`` 66ff30409f7c, ``bct_bank/6_final.def`` 05d0c8ba0d64,
``views/bct_bank_SS.lib`` a390d7c71775.

=============  ====  ==============  ========  ================  ================  ================  ================
Group          Edge  Check           Budget    u_bank0           u_bank1           u_bank2           u_bank3
=============  ====  ==============  ========  ================  ================  ================  ================
reset          west  func setup SS   647 max   549.9 (+97.1)     451.6 (+195.4)    366.0 (+281.0)    513.0 (+134.0)
lookup         west  func setup SS   647 max   635.5 (+11.5)     614.6 (+32.4)     722.6 (-75.6)     661.5 (-14.5)
fill           west  func setup SS   647 max   627.9 (+19.1)     687.7 (-40.7)     628.1 (+18.9)     601.9 (+45.1)
configuration  west  func setup SS   647 max   346.3 (+300.7)    357.3 (+289.7)    358.3 (+288.7)    766.1 (-119.1)
scan           west  func setup SS   647 max   706.6 (-59.6)     689.4 (-42.4)     756.4 (-109.4)    767.5 (-120.5)
descriptor     east  func setup SS   647 max   687.2 (-40.2)     704.2 (-57.2)     732.4 (-85.4)     758.2 (-111.2)
backend        east  func setup SS   647 max   864.2 (-217.2)    818.2 (-171.2)    819.5 (-172.5)    839.3 (-192.3)
credits        east  func setup SS   647 max   311.6 (+335.4)    251.1 (+395.9)    341.1 (+305.9)    389.3 (+257.7)
done           east  func setup SS   647 max   464.3 (+182.7)    392.2 (+254.8)    283.1 (+363.9)    196.7 (+450.3)
reset          west  func hold SS    0 min     403.8 (+403.8)    322.2 (+322.2)    247.8 (+247.8)    371.9 (+371.9)
lookup         west  func hold SS    0 min     69.0 (+69.0)      -39.2 (-39.2)     -27.4 (-27.4)     -19.5 (-19.5)
fill           west  func hold SS    0 min     67.0 (+67.0)      22.0 (+22.0)      3.4 (+3.4)        -21.6 (-21.6)
configuration  west  func hold SS    0 min     70.9 (+70.9)      54.2 (+54.2)      73.4 (+73.4)      5.0 (+5.0)
scan           west  func hold SS    0 min     2.4 (+2.4)        40.0 (+40.0)      100.3 (+100.3)    119.2 (+119.2)
descriptor     east  func hold SS    0 min     -55.7 (-55.7)     -33.2 (-33.2)     -34.9 (-34.9)     -43.8 (-43.8)
backend        east  func hold SS    0 min     75.4 (+75.4)      9.6 (+9.6)        -41.7 (-41.7)     -31.4 (-31.4)
credits        east  func hold SS    0 min     79.6 (+79.6)      108.2 (+108.2)    78.7 (+78.7)      75.6 (+75.6)
done           east  func hold SS    0 min     238.4 (+238.4)    167.9 (+167.9)    114.0 (+114.0)    60.8 (+60.8)
reset          west  func hold FF    0 min     234.5 (+234.5)    188.2 (+188.2)    142.1 (+142.1)    221.0 (+221.0)
lookup         west  func hold FF    0 min     22.4 (+22.4)      -20.7 (-20.7)     -7.1 (-7.1)       -7.4 (-7.4)
fill           west  func hold FF    0 min     38.3 (+38.3)      14.2 (+14.2)      3.2 (+3.2)        -8.7 (-8.7)
configuration  west  func hold FF    0 min     30.3 (+30.3)      16.3 (+16.3)      28.6 (+28.6)      9.5 (+9.5)
scan           west  func hold FF    0 min     -6.2 (-6.2)       24.9 (+24.9)      46.4 (+46.4)      60.8 (+60.8)
descriptor     east  func hold FF    0 min     -31.1 (-31.1)     -19.6 (-19.6)     -14.4 (-14.4)     -27.1 (-27.1)
backend        east  func hold FF    0 min     33.9 (+33.9)      6.6 (+6.6)        -20.2 (-20.2)     -13.9 (-13.9)
credits        east  func hold FF    0 min     40.5 (+40.5)      55.8 (+55.8)      33.3 (+33.3)      30.7 (+30.7)
done           east  func hold FF    0 min     130.0 (+130.0)    78.7 (+78.7)      47.4 (+47.4)      26.0 (+26.0)
reset          west  shift setup SS  6000 max  549.9 (+5450.1)   451.6 (+5548.4)   366.0 (+5634.0)   513.0 (+5487.0)
lookup         west  shift setup SS  6000 max  635.5 (+5364.5)   614.6 (+5385.4)   722.6 (+5277.4)   661.5 (+5338.5)
fill           west  shift setup SS  6000 max  627.9 (+5372.1)   687.7 (+5312.3)   628.1 (+5371.9)   601.9 (+5398.1)
configuration  west  shift setup SS  6000 max  346.3 (+5653.7)   357.3 (+5642.7)   358.3 (+5641.7)   766.1 (+5233.9)
scan           west  shift setup SS  6000 max  4262.6 (+1737.4)  4245.4 (+1754.6)  4312.4 (+1687.6)  4323.5 (+1676.5)
descriptor     east  shift setup SS  6000 max  687.2 (+5312.8)   704.2 (+5295.8)   732.4 (+5267.6)   758.2 (+5241.8)
backend        east  shift setup SS  6000 max  864.2 (+5135.8)   818.2 (+5181.8)   819.5 (+5180.5)   839.3 (+5160.7)
credits        east  shift setup SS  6000 max  311.6 (+5688.4)   251.1 (+5748.9)   341.1 (+5658.9)   389.3 (+5610.7)
done           east  shift setup SS  6000 max  464.3 (+5535.7)   392.2 (+5607.8)   283.1 (+5716.9)   196.7 (+5803.3)
reset          west  shift hold SS   0 min     403.8 (+403.8)    322.2 (+322.2)    247.8 (+247.8)    371.9 (+371.9)
lookup         west  shift hold SS   0 min     69.0 (+69.0)      -39.2 (-39.2)     -27.4 (-27.4)     -19.5 (-19.5)
fill           west  shift hold SS   0 min     67.0 (+67.0)      22.0 (+22.0)      3.4 (+3.4)        -21.6 (-21.6)
configuration  west  shift hold SS   0 min     70.9 (+70.9)      54.2 (+54.2)      73.4 (+73.4)      5.0 (+5.0)
scan           west  shift hold SS   0 min     2.4 (+2.4)        40.0 (+40.0)      100.3 (+100.3)    119.2 (+119.2)
descriptor     east  shift hold SS   0 min     -55.7 (-55.7)     -33.2 (-33.2)     -34.9 (-34.9)     -43.8 (-43.8)
backend        east  shift hold SS   0 min     75.4 (+75.4)      9.6 (+9.6)        -41.7 (-41.7)     -31.4 (-31.4)
credits        east  shift hold SS   0 min     79.6 (+79.6)      108.2 (+108.2)    78.7 (+78.7)      75.6 (+75.6)
done           east  shift hold SS   0 min     238.4 (+238.4)    167.9 (+167.9)    114.0 (+114.0)    60.8 (+60.8)
reset          west  shift hold FF   0 min     234.5 (+234.5)    188.2 (+188.2)    142.1 (+142.1)    221.0 (+221.0)
lookup         west  shift hold FF   0 min     22.4 (+22.4)      -20.7 (-20.7)     -7.1 (-7.1)       -7.4 (-7.4)
fill           west  shift hold FF   0 min     38.3 (+38.3)      14.2 (+14.2)      3.2 (+3.2)        -8.7 (-8.7)
configuration  west  shift hold FF   0 min     30.3 (+30.3)      16.3 (+16.3)      28.6 (+28.6)      9.5 (+9.5)
scan           west  shift hold FF   0 min     -6.2 (-6.2)       24.9 (+24.9)      46.4 (+46.4)      60.8 (+60.8)
descriptor     east  shift hold FF   0 min     -31.1 (-31.1)     -19.6 (-19.6)     -14.4 (-14.4)     -27.1 (-27.1)
backend        east  shift hold FF   0 min     33.9 (+33.9)      6.6 (+6.6)        -20.2 (-20.2)     -13.9 (-13.9)
credits        east  shift hold FF   0 min     40.5 (+40.5)      55.8 (+55.8)      33.3 (+33.3)      30.7 (+30.7)
done           east  shift hold FF   0 min     130.0 (+130.0)    78.7 (+78.7)      47.4 (+47.4)      26.0 (+26.0)
=============  ====  ==============  ========  ================  ================  ================  ================

Result: FAIL, 695 of 9936 pin checks over budget and 0 problems; worst setup margin -217.2 ps at
``u_bank0/miss_valid`` (func SS); worst hold margin -55.7 ps at ``u_bank0/hit_data[60]`` (func SS).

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
``make top-flat-timing`` in the run of ``make signoff`` from a clean checkout at commit ``b395098``, on the layouts
that passed sign-off (top DEF ``bf0f882a0a37``, bank DEF ``05d0c8ba0d64``). All four sessions passed.

=============  =========  ==============  =============  =============  ===============  ==============
Class          Endpoints  func setup SS   func hold SS   func hold FF   shift setup SS   shift hold FF
=============  =========  ==============  =============  =============  ===============  ==============
inside a bank  42,828     +38.1           +38.3          +12.4          +8,927.1         +12.4
bank to bank   153        +560.0          +182.2         +71.1          +9,449.0         +71.1
top to bank    1,659      +145.4          +91.9          +38.1          +5,504.9         +38.1
bank to top    3,879      +61.7           +107.7         +55.5          +5,469.7         +55.5
top only       12,790     +58.4           +31.2          +11.2          +1,181.0         +11.2
=============  =========  ==============  =============  =============  ===============  ==============

The worst setup path is inside a bank, and the worst hold path at FF is a top-only path. The budget check fails on
the same layout while flat timing passes (section Partition budgets in place).

The static IR drop of each rail is the bank's drop, from its sign-off run and fed at its own M6 pins, plus the top's
drop with every bank drawing its own power through the top's grid. The top's sign-off run takes each bank's power
from the bank's own run once that run has judged the GDS that the top placed, which the runs of the top closure do:
the top drew 240.9 mW, of which each bank 54.28 mW (the power that the workload gives ``u_bank0`` in the bank's
run). ``make check-ir-sum`` reads both sign-off runs and judges each rail's sum against 3%, stating how each part
was formed.

====  ==================  ==================================  =========  =====
Rail  Bank (sign-off)     Top with the banks' current          Sum        Limit
====  ==================  ==================================  =========  =====
VDD   0.549%              0.762%                              1.311%     3%
VSS   0.553%              0.785%                              1.339%     3%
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
west         ``lk_valid``, ``lk_ready``, ``lk_data[79:0]``, spread over the north half of the edge beside
             ``u_bank0`` and ``u_bank1``, then ``fill_valid``, ``fill_ready``, ``fill_data[63:0]`` over the
             south half beside ``u_bank2`` and ``u_bank3``
east         ``hit_valid``, ``hit_ready``, ``hit_data[79:0]`` over the north half, then ``be_valid``,
             ``be_ready``, ``be_data[63:0]`` over the south half
===========  ==========================================================================================

=========  ==========================================================================================
Edge       Pins, west to east
=========  ==========================================================================================
north      ``clk``, ``rst_n``, ``scan_en``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
           ``ring_in_data[55:0]``, ``ring_out_valid``, ``ring_out_data[55:0]``, ``scan_in[19:0]``,
           ``scan_out[19:0]``, over the west strip and the first 20 um of the north channel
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
* The backend answers each FLUSH with exactly one FLUSH_DONE, in order, after which it sends no READ_DONE for a READ
  accepted before the FLUSH.
* From accepting a FLUSH until it has sent that FLUSH's FLUSH_DONE, the backend accepts no READ (it holds
  ``be_ready`` low while a READ is offered). No fill answer can wait in that window, so this never holds one back.
* The DMA engines write the sectors of each WRITE, and of each BYPASS write, to the remote volume as well.
* Request tags in flight are distinct.
* A valid, once raised, stays high with its data unchanged until the transfer.

Clocks and resets
-----------------

``clk`` runs at 900 MHz (1.111 ns) and ``ring_clk`` at 100 MHz, with no relation between them. In the ``shift`` mode
both run at 10 ns from the tester. Both pins are on the north edge. The clock trees are inside the macro, and its clock
insertion delay comes with the Liberty views.

``rst_n`` and ``ring_rst_n`` are low active and may be asserted asynchronously. Each is released through a
synchronizer inside the macro. Each must stay low for the minimum time that the interface note gives, in cycles of a
running clock, so both clocks must run during reset. Either reset can be given alone or both together. Each must be
released by a register on its own clock. Counted from the first rising edge with the pin high, ring frames are passed
from edge 2 and taken from edge 3, and ``fill_*`` is taken from ``clk`` edge 260 (*Strathspey-BCT interface*,
section Resets, gives every port).

After ``rst_n`` the macro sweeps its tables for 256 cycles and then sends a FLUSH on ``be_*``. ``lk_ready`` stays low
until the backend has answered with FLUSH_DONE, so the front end sees the block ready a little over 256 ``clk``
cycles after the reset is released, plus the time the backend takes to answer the FLUSH. Ring requests for stations 1
to 6 are answered busy until then. Station 0 (STATUS and BUSY_COUNT) is answered at any time.

Scan
----

The macro has full scan, with 20 chains of at most 2,000 flops each. ``scan_in[4b+3:4b]`` and ``scan_out[4b+3:4b]``
pass through bank b, and bits 19 to 16 are the top's chains. ``scan_en`` is 1 in shift and must be 0 in function,
and it is also the test enable of the clock gates. Shift runs at 100 MHz on both clocks. Each bank has four chains of
1,246 or 1,247 flops. The top's own chains 16 to 19 have 2,000, 2,000, 1,917 and 1,918 flops; chain 16 ends on 177
flops of the ring interface's own clock trees, with a lockup latch where it passes to them and one at its end, and chain 18 inverts (the own scan check flushes
all 20). The order within each chain is not delivered, because it is redrawn by the clock-tree stage of each build.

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
