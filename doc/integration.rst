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

The top's views come from a layout that has not yet passed a whole sign-off run, so they serve early integration
only.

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
repository come from the signed bank (``05d0c8ba0d64``) and from the top rebuilt on it (``5b41be88cbce``), which has
not yet passed a whole sign-off run. The north pins of the top have no file yet.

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
* The backend answers each FLUSH with FLUSH_DONE, after which it sends no READ_DONE for a READ accepted before the
  FLUSH.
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
running clock, so both clocks must run during reset. Either reset can be given alone or both together. Ring frames
that enter in the first two ``ring_clk`` cycles after ``ring_rst_n`` rises may be lost.

After ``rst_n`` the macro sweeps its tables for 256 cycles and then sends a FLUSH on ``be_*``. ``lk_ready`` stays low
until the backend has answered with FLUSH_DONE, so the front end sees the block ready a little over 256 ``clk``
cycles after the reset is released, plus the time the backend takes to answer the FLUSH. Ring requests for stations 1
to 6 are answered busy until then. Station 0 (STATUS and BUSY_COUNT) is answered at any time.

Scan
----

The macro has full scan, with 20 chains of at most 2,000 flops each. ``scan_in[4b+3:4b]`` and ``scan_out[4b+3:4b]``
pass through bank b, and bits 19 to 16 are the top's chains. ``scan_en`` is 1 in shift and must be 0 in function,
and it is also the test enable of the clock gates. Shift runs at 100 MHz on both clocks. Each bank has four chains of
about 1,240 flops. The top's chain lengths and order are not yet delivered.

Power
-----

The supply pins are ``VDD`` and ``VSS``, as straps on M7 across the whole macro. The chip grid connects to them from
M8 and above.

Static IR drop inside the macro is at most 3% of the supply on each rail, 1% inside the banks and 2% in the top's
grid. It is measured from the macro's M7 pins, so the drop in the chip's grid down to those pins is outside this
budget. The macro power used for the analysis is 105 mW in SRAMs (3 mW for each of the 32 tag macros and 1 mW for each
of the 9 others). In the bank sign-off run the bank's static drop was 0.55% on each rail, at 54.3 mW for one bank from
the workload's activity (an estimate, because the SRAM power rests on the stated macro figures). The top's figures
are not yet delivered.
