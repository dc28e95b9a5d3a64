ECO of release 1.3: the flush tag on the routed top
===================================================

Release 1.3 adds the flush tag to the top (*Strathspey-BCT specification*, section Flush tag) as a functional ECO of
the routed top of release 1.2 (DEF ``d49290d96e7a``, on the bank ``8151aa584417``). The 1.2 RTL, bench, scripts and
sign-off configurations stay as they are, and ``make`` still builds the base. The change is a patch of the top's RTL
(``eco/rtl.patch``), of its constraints (``eco/constraints.patch``) and of the bench (``eco/tb.patch``), applied to a
copy under ``build/eco/src``. The ECO has its own sign-off configuration, ``signoff/bct_top_eco.toml``, with the
top's limits, a ``[frozen]`` table and its own bounds on its size. The stages are in ``eco/eco.mk``:

==============  ===========================================================================================
Stage           What it does
==============  ===========================================================================================
eco-synth       Synthesizes the patched RTL with the top's own settings. Sign-off compares the ECO's netlist
                with this one.
eco-target      Gives that netlist the base's scan structure (``scripts/eco_target_netlist.py``): every
                register keeps the base's cell, scan enable and scan input, the lockup latches and the top's
                scan outputs are carried over, and the eight new scan flops join the chain with room that
                passes nearest to ``u_egress.flush_sent``.
eco-update      Reads the routed base, takes the fill out, and has the router take the target netlist into
                the database: cells that still serve stay, new cells come, dead gates go. It places the new
                cells, hangs the new registers on the leaf of the nearest register, buffers the nets that
                cross between the strips at the north channel, sizes and buffers the new logic on its global
                routes with every base cell and net held, and routes the changed nets.
eco-repair      The top's own repair stage on extracted wires.
eco-final       The top's own final stage: fill, netlist, parasitics.
eco-gds         The top's own GDS stream.
eco-changes     The change list against the base's final netlist (``scripts/eco_change_list.py``), which must
                equal the committed ``eco/changes.txt``.
==============  ===========================================================================================

From the routed base the stages take about a minute on 8 threads.

The change in the netlist
-------------------------

The router's netlist update paired every register, block and port of the target with the base. Of 33,669 inputs of
registers, blocks and output ports, 41 get another signal. Ten registers come (four tag flops, four history flops,
two synchronizer flops), none changes its cell, and four AO32 gates of the old flush logic are swept as dead.

The change list (``eco/changes.txt``, generated) gives, against the base's final netlist:

========================================  ==========
Item                                      Count
========================================  ==========
cells added                               175
cells removed                             4
cells changed (other master)              0
nets connected differently                215
fill cells, not counted                   30,763 in the base, 30,760 after
========================================  ==========

The 175 added cells are the 50 cells of the new logic, 15 buffers at the channel, and the buffers and inverters of
the two repairs. Sign-off's ``[frozen]`` check counts the same: ``cells_added=175 cells_removed=4 cells_resized=0
cells_moved=0 nets_rerouted=412``.

Placement
---------

No cell of the base moves. Each legalization locks every base cell and restores its own placement status afterwards.
A first version set every base cell back to PLACED, which turned the fixed taps and the banks into movable cells, and
the repair's legalizer then moved 925 taps by about a micron and one gate by 0.054 um. Sign-off's placement freeze
did not flag the taps.

Each new cell starts at the median place of the cells it connects to, which keeps it on the side of the banks where
most of its logic is. The tag is compared in the ingress, in the west strip, and kept in the egress, in the east
strip, so four nets of the tag cross the die. No top wire crosses a bank, and at first the global router took those
nets straight over the banks, where the top has no horizontal capacity:

.. code-block:: text

   [INFO GRT-0752] Incremental routing of 98 nets left an overflow of 4092. Rerouting them with the nets around the
   congestion, in up to 50 passes.
   eco: overflow 2044.0 edges 2044 setup -3810.7

Each crossing net of the ECO now gets a buffer at the north end of the far strip, beside the channel, so that the
channel is no longer a detour. The global routes then had no overflow and the detailed route ended with 0
violations.

The new registers first hung on the leaf whose buffer was nearest. That put ``u_egress.flush_tag[3]``, a register on
the ``be_ready`` port path, 138 ps ahead of the mean arrival, which sign-off's port skew check failed (at most 55.6
ps). Each new register now takes the leaf of the nearest base register.

Timing
------

The long path of the change runs from the tag in the east strip through the channel to FILL_DROPS in the west strip.
The first routed layout missed it by 813 ps with unsized cells, and the repair on extracted wires alone reached
-517 ps. With the new logic sized and buffered on its global routes before detailed routing, with every base cell and
net held, the layout met setup after routing.

==========================================  ===============  ===============
Figure (sign-off, SS and FF)                Base (1.2)       ECO
==========================================  ===============  ===============
setup slack, func SS                        +81.5 ps         +22.9 ps
hold slack, worst corner                    +10.7 ps         +10.9 ps
flat setup / hold (SS, FF)                  +42.0 / +11.0    +33.8 / +10.8
placed cells                                21,401           21,572
cell area                                   4,343.4 um2      4,372.7 um2
wire length                                 257,594 um       265,977 um (+3.3%)
vias                                        269,876          273,739
power (TT)                                  241.40 mW        241.43 mW
==========================================  ===============  ===============

The first sign-off of the ECO layout also failed removal in shift at ``u_tag_reset_sync`` (-0.352 ns at SS), whose
release from ``ring_rst_n`` is asynchronous to ``clk``. The shift constraints now leave removal there unchecked, as
the functional ones do (design review row SR-4).

Scan
----

The eight new scan flops join chain 19 ahead of ``u_egress.g_bank[3].u_hit_queue.g_entry[3].data[26]``, 25 um from
``u_egress.flush_sent``. Chain 19 grows from 1,989 to 1,997 flops, within the specification's limit of 2,000, so no
new limit was needed. No flop moves between chains. Chains 16 and 17 were full, and chain 18 keeps its 1,989.

Equivalence
-----------

The equivalence checker proves the ECO netlist equal to the patched RTL with ``scan_en`` at 0 (``make eco-equiv``,
19 s). With the base's synthesis stages alone as hints it ended without an answer (exit 2) after 667 s; with the
patched RTL's stages added it proved the netlist. Against the 1.2 RTL the same job fails (exit 1), and the search of
the points left unproved (``make eco-equiv-base``) finds 47, all in the flush logic:

.. code-block:: text

   PASS all 47 unproved points lie in the flush logic

They are the tag, the history and the synchronizer (new), bits 3:0 of ``be_data``, ``flush_done_seen`` and the 32
bits of FILL_DROPS.

What was not done on the routed database
----------------------------------------

Everything was done as an ECO. The repair of the new logic before detailed routing is the placer's and sizer's
ordinary repair, limited to the new cells and nets. The layout has no spare cells, so this ECO needs new cells in
every layer, and a metal-only ECO of a later change would need spares that this layout lacks.
