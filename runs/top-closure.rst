Top closure on the signed bank
==============================

The top's rebuild on the signed bank (commit ``9ae2a3a``) ended detailed routing with one short at the east end of
the north channel, and extraction refused the layout. This record follows the top from there to sign-off on that
bank. The bank's layout is unchanged: its DEF (``05d0c8ba0d64``) is the one of its sign-off run at ``16c4bb0``.

North channel
-------------

We counted the routed nets that cross the channel (y from 250.29 to 255.42 um) at cuts along it, by group, with
``scripts/channel_crossings.py`` on the routed DEF. A net counts once at a cut if a horizontal segment of it spans
the cut. Nets behind repeaters are traced to the first driver that is not a buffer, so a repeated net is
classified by its source and loads. The channel has 267 horizontal tracks (M2, M4, M6).

Before, routed database of the rebuild at ``9ae2a3a`` (x is measured from the west die edge; the channel spans
x = 25.7 to 317.0 um on that floorplan):

=============================  ======  ======  ======  ======  ======  ======  ======  ======  ======
Group                          30      60      100     150     200     250     290     310     316
=============================  ======  ======  ======  ======  ======  ======  ======  ======  ======
clock tree                     3       3       3       5       15      23      36      41      39
configuration chain            2       1       1       1       0       0       0       0       0
reset, flush and ready         12      11      6       6       6       6       6       6       6
scan chain                     36      1       1       1       1       1       1       1       1
scan enable                    3       3       3       5       5       8       8       7       8
ring interface, other          15      0       0       0       0       0       0       0       0
other (egress, hold, repair)   4       6       6       14      47      106     147     154     152
total                          75      25      20      32      74      144     198     209     206
share of 267 tracks            28%     9%      7%      12%     28%     54%     74%     78%     77%
of which behind repeaters      60      23      18      26      52      116     133     138     135
=============================  ======  ======  ======  ======  ======  ======  ======  ======  ======

The configuration chain barely crosses the channel: the placer had already put the egress's chain station (the
backend counters) in the west strip, beside ``u_bank3``'s chain output and the ring interface, so only its two
counting pulses come from the east. The demand at the east end was the egress itself. Its cells, and the hold
buffers on their scan and data inputs, had spread west along the channel as far as x = 125 um (about 200 um2 of
cells in the channel), and their local nets ran along it. The east strip held 2,202 um2 of cells in about 3,500 um2
of rows (63%), of which 366 um2 were hold buffers.

Two changes took the demand down. Both are justified by the table above and the cell counts below, and both went
into one run:

* The scan chains are reordered after the clock tree (``scripts/scan_reorder.tcl``, sourced in the clock-tree
  stage). A shift path from QN to SI has no logic, so skew between two neighbours becomes hold repair. Before, 1,437
  of 7,830 neighbours shared a clock leaf, and 2,056 of the SI pins of the egress and ingress had hold buffers in
  front of them. Each run between two lockup latches now keeps its first flop, its end and its latch, and is put in
  order leaf by leaf: 7,288 neighbours share a leaf.
* The frozen outline is given as numbers in the floorplan script, and 1.512 um moved from the west strip to the east
  strip (24.192 and 16.524 um). The west strip had its rows about 48% full.

After, routed database of the run at ``b1564a8`` (channel from x = 24.2 to 315.5 um):

=============================  ======  ======  ======  ======  ======  ======  ======  ======  ======
Group                          30      60      100     150     200     250     290     310     314
=============================  ======  ======  ======  ======  ======  ======  ======  ======  ======
clock tree                     5       3       2       1       1       1       2       2       3
configuration chain            1       1       1       0       0       0       0       0       0
reset, flush and ready         7       7       7       6       6       6       8       8       8
scan chain                     36      1       1       1       1       1       1       1       1
scan enable                    3       3       3       1       1       1       2       2       2
ring interface, other          13      0       0       0       0       0       0       0       0
other                          5       6       6       6       6       6       9       9       9
total                          70      21      20      15      15      15      22      22      23
share of 267 tracks            26%     8%      7%      6%      6%      6%      8%      8%      9%
of which behind repeaters      52      19      19      15      14      14      18      19      20
=============================  ======  ======  ======  ======  ======  ======  ======  ======  ======

The worst cut is now at the west end, where the top's scan chains and the ring interface leave the north pins, at
26% of the tracks. Detailed routing ends with no violation in its first call (``figure route_violations 0``); the
route stage still allows two more calls, which were not needed. No RTL change was made.

Cell growth
-----------

The top's own cells, by stage, from the stage reports (taps and fill not counted):

=====================  ===========================================  ===========================================
Stage                  Before (rebuild at ``9ae2a3a``)               After (run at ``b1564a8``)
=====================  ===========================================  ===========================================
synthesis              16,233                                       16,233
floorplan              16,224                                       16,224
placement              19,219: port buffers 442, ties 147 and       18,835: port buffers 441, ties 147 and
                       their buffers 143, design repair 212,        their buffers 142, design repair 71,
                       timing repair in placement about 2,050       timing repair in placement about 1,810
clock tree             22,816: tree 724, hold 3,050, setup          20,296: tree 640, hold 982, setup
                       +144 and -417                                +136 and -269
global route repair    26,394: hold 3,560, setup +80 and -62         21,348: hold 1,052
ECO                    26,883 (R16, older bank): -388 +62 +21        21,412: hold 61, design 3
=====================  ===========================================  ===========================================

Hold repair was most of the growth: 6,610 buffers before, 2,095 after. Before the reorder, two thirds of the hold
buffers stood on SI pins. The 2,095 left are on the D pins of the egress (433 endpoints behind them), the ingress
(149) and the ring interface (30), on SI pins (401) and on gates. The egress's D pins capture the banks' outputs,
and the top's clock tree clocks those registers later than the banks' own registers; see *Partition budgets*
below.

Two other sources were tried and kept:

* Placement's timing repair (about 1,810 buffers). With ``-keep_resize_below_overflow 0`` on the timing-driven
  placement, placement kept none of them, placement setup fell to -512 ps, and the clock-tree repair put back 633
  buffers and more hold repair, ending at 21,537 cells against 21,412. The buffers are needed.
* Port buffers (441). Sign-off's electrical check asks for one at each port. An earlier ECO stage had removed one,
  which that check caught (``lk_data[65]``); the ECO now keeps them.

Whole design against the statement of work's estimate of 119,000 placed cells:

===================  ==============  ==============
Level                Before          After
===================  ==============  ==============
bct_bank, each       27,189          27,189
bct_top, own         26,883          21,412
whole, 4 banks       135,639         130,168
against 119,000      +14.0%          +9.4%
===================  ==============  ==============

Utilization
-----------

The top's utilization fell with its cells: 53.46% on R16, 50.19% now, against 53% plus or minus 2 points (own check,
cells, taps and macros over the core less the banks). The outline is frozen by the die area goal of the limits, and
it was sized for a growth of 20% from the scan netlist, which the hold buffers of the old chain order had filled.
With the buffers gone the top is 2.8 points under its target, and the own utilization check fails for the top. We
did not add cells to meet it.

Repair on extracted wires
-------------------------

Two builds of the same inputs had given +47.9 and +50.6 ps. The ECO stage of those builds repaired on wires
estimated from the placement, inside an incremental global route, and read the extraction only for its reports;
its own report read hold +5.3 ps where the final stage and sign-off read -24.5 and -31.2 ps (``be_ready`` to
``u_egress.be_valid``). The cause of the old difference between builds was not isolated, because that stage is
gone.

The ECO stage now extracts, writes the SPEF and reads it for each corner before it repairs. The repair itself is a
hook of the router (tools/), which in each round repairs on the extracted wires, routes the changed nets,
extracts again and keeps the round only if it gained. Its figures now equal those of the final stage and sign-off's
within a few picoseconds (below). The final stage reads its SPEF for each corner as well.

Three builds of the top from the same netlist and bank views gave byte-identical DEFs after placement, routing and
the final stage (``3_place.def`` ``63683e18``, ``5_route.def`` ``ec95943a``, ``6_final.def`` ``e6c25f01``): two at
8 threads and one at 4 threads, at commit ``456f2bb``.

What failed on the way
----------------------

* The first reorder moved the input of a shared repair buffer to a run's new last flop, and with it the logic that
  the buffer also fed. Sign-off's equivalence check found 124 registers of the egress's hit path that differed from
  synthesis, and the workload failed on the final netlist. Equivalence runs on the DEFs of each stage placed the
  fault in the clock-tree stage. Only the lockup latch's D pin, or the scan output's own port buffer, moves now.
* The first reorder also moved each lockup latch's clock to the new last flop's leaf, which put 70.7 ps of slew on
  ``scan_lockup_16_0/CLK`` (limit 60). The latches keep their clock nets now.
* The first layout of the new floorplan ended with hold -31.2 ps at sign-off (``be_ready`` to
  ``u_egress.be_valid``), and one port without its buffer; both came from the old ECO stage (above).

Whole sign-off runs
-------------------

Both levels were run whole, one after the other, with ``--record`` (the bank's figures did not move; the top's
went into runs/signoff.csv). The bank gave SIGNOFF PASS with 28 checks in 440 s, on its DEF of ``16c4bb0``.
The top passed 28 checks in 710 s and failed gatesim only on its pending row, whose case (the bank's input
assertion) had gone at the RTL freeze; with the row removed, gatesim passed alone (24 of 24). The levels check
passed, so the pending list is empty.

==================================  ==================  ==================================
Figure (top)                        R16, older bank     Top closure
==================================  ==================  ==================================
setup slack at SS                   +52.8 ps            +75.4 ps
hold slack (worst of SS, TT, FF)    +8.7 ps             +11.0 ps
cells (own, placed)                 26,883              21,412
cell area                           4,720.7 um2         4,343.2 um2
wire length                         291,478 um          269,891 um
power (the banks' included)         23.7 mW (without)   240.9 mW
IR drop, worst rail                 0.78% (without      0.79%
                                    the banks' power)
DRC windows run by the deck         177 of 884          177 of 884
==================================  ==================  ==================================

Some sign-off lines of the top run::

    PASS  slack        42 of 42 items passed, 127 s
    PASS  clocks       16 of 16 items passed, 278 s
    PASS  ir           2 of 2 items passed, 386 s
    PASS  mutants      2 of 2 items passed, 698 s
    PASS  drc          3 of 3 items passed, 708 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0.075364 hold_slack_ns=0.010997 ... power_mw=240.87

Flat timing of these layouts (``make top-flat-timing``, in the clean-checkout run of the release record) passes in
both modes: setup +38.1 ps at SS (inside a bank), hold +31.2 ps at SS and +11.2 ps at FF. The IR sum
(``make check-ir-sum``) is 1.311% on VDD and 1.339% on VSS, of which the bank's own run gives 0.549% and 0.553%.

Own checks on these layouts: utilization fails for the top (50.19%, above), and the rest pass
(SLVT, scan shift of all 20 chains, reset X, hit latency, pin orders, IR sum). Two own checks needed repair on the
way: the scan shift bench had strobed the scan outputs in the time step of the falling clock and read chain 16,
which ends on a lockup latch, one cycle late; and the clock-tree check named a views SDC that no longer existed,
read only scalar insertion arcs and estimated the routed top's clock wires from placement. It then failed the top by
0.9 ps (``u_bank0`` 33.9 ps against 33), because it read the view's insertion at a 0 ps clock edge; at the 10.4 ps
that the top's tree gives the pin, the view's table gives 3.6 ps more, and the top passes with 30.2 ps. With a bound
of 25 ps it fails, so the top's branch of the check judges.
