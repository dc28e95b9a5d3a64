Top clock tree at release 1.2
=============================

Release 1.0 passed the top's own clock-tree check. At release 1.1 (top DEF ``4c2e0daebeed``) it failed: the banks'
latest registers sat 36.4 to 49.8 ps before the top's latest clock pin, against the bound of 33 ps. The latest pins
were the volume table SRAMs. This record gives the cause, the fix in the tree build script and the figures before and
after. The bank was not rebuilt (DEF ``8151aa584417``, views as at release 1.1), and the top was built again from its
clock-tree stage with its pinned 8 threads.

Cause
-----

The tree stage takes the SRAM clock pins off before the tree is built, and afterwards hung each SRAM on a copy of the
nearest leaf buffer, placed where that leaf stands. The copy took the leaf's size, which the tree builder had chosen
for a cluster of five to nine registers. At release 1.1 the nearest leaves of three volume tables were BUFx4 and the
fourth BUFx8. On an earlier top layout of the same script (DEF ``53674cd16d0a``, left in the build folder) they
were BUFx8 and BUFx12f, so the size that a table got followed from where the placer had put the leaves. Each copy then drove the table's 25 fF clock pin over 13 to 24 um
of wire from the rows. A session on the 1.1 layout (SS, extracted, without derates) gave::

    sram_clock_buffer_1 BUFx4_ASAP7_75t_R at 10.962 217.62 A=446.2 Y=527.8 slewY=118.1
    u_ingress.g_table[0].u_volume_ram.u_macro/clk 539.0 slew 91.1
    clkbuf_leaf_180_clk: leaf registers 495.1..495.3 mean 495.2

The copy's input arrived with the leaf's, but the copy itself took about 80 ps, against 45 to 50 ps for the leaf.
The tables came 20.8 to 44.4 ps after the registers of their own leaves, and the FIFO, whose BUFx12f copy drove its
two clock pins over 30 um, 35.7 ps after. The wire to the pin, the load and the driver's size all lay in the copy;
the leaf that was picked and the tree above it were not at fault.

Fix
---

``flow/bct_top/cts.tcl`` (commit ``9c2e11f``) gives each SRAM one buffer beside its clock pin, outside the macro on
the pin's side, fed from the net of the nearest leaf buffer. The script times each size from BUFx4 to BUFx16f on
placement estimates and keeps the one whose arrival at the clock pin lies nearest the mean arrival at the leaf's
registers. Only when no size on the leaf's own net comes within 10 ps is the net one level up tried as well. The
FIFO needed that: on the leaf's net its two pins came 25 ps late even behind a BUFx16f. The tree stage now logs::

    cts: u_egress.u_fifo_ram.u_macro on BUFx6f_ASAP7_75t_R from clknet_5_4_0_clk, beside leaf clkbuf_leaf_26_clk
    cts: u_ingress.g_table\[0\].u_volume_ram.u_macro on BUFx12f_ASAP7_75t_R from clknet_9_3__f_clk, beside leaf clkbuf_leaf_180_clk

On the routed layout every SRAM is within 7 ps of its leaf's registers (tables -2.9 to +0.1 ps, FIFO -6.9 ps). The
placement estimates put the FIFO 6 ps early and the extraction 7 ps early. Two builds from the same commit gave the
same DEF, ``44ab22e877d7``.

The specification now states the bound and its derivation (section Skew between the levels): the setup uncertainty,
33 ps, which the port budgets leave to neither side of a crossing. ``scripts/checks.mk`` takes it from there. The
SRAM clock pins are held to the same bound, because no path needs them later. The path that the late FIFO clock had
helped is the backend ready into the FIFO's read enable, the worst top path of release 1.1 at +9.6 ps in sign-off.
With the FIFO clocked with its registers it keeps +65.8 ps in a session of the top at SS with the SDC and the
extracted layout (+10.7 ps in the same session on the 1.1 layout), and sign-off's worst setup is +51.7 ps on another
path. The gain is the repair's: once the late clock no longer covered it, the tree stage's repair shortened the path
from the pin to the read enable from 424 to 318 ps.

``make clock-groups`` (commit ``67e55f1``) reports the insertion delay of each group of sinks and fails on a group
that has no clock pin. ``make own-checks-bad`` now names a group of the bank's tag SRAM, which the top lacks. That
case and the clock-tree check's own case were run alone with the same recipe lines, not the whole target, and both
were caught::

    caught clock_tree: FAIL clock tree: the view's insertion delay is -415.4 ps off the layout's (at most 33 ps)
    caught clock_groups: FAIL clock groups: no clock pins in absent

Results
-------

Latest rising arrivals at SS without derates, in ps, from ``make clock-groups`` on the 1.1 layout and on the new one.
The banks' registers are each bank's clock pin plus the view's ``min_clock_tree_path`` and ``max_clock_tree_path`` at
that pin's slew.

==========================  ===============  ===============
Sink group                  Release 1.1      Commit 9c2e11f
==========================  ===============  ===============
bank clock pins (4)         170.3 to 187.5   170.8 to 187.5
bank registers, by views    448.0 to 502.6   448.5 to 502.5
top flops (7,807)           455.7 to 507.1   452.4 to 507.8
volume table SRAMs (4)      513.2 to 539.0   488.8 to 500.3
FIFO SRAM                   520.0            466.1
==========================  ===============  ===============

``make check-clock-tree`` on the new layout::

    register latency: 7812 clock pins, 452.4 to 507.8 ps, mean 481.1 ps
    pass u_bank0: pin 170.8 ps at a slew of 21.3 ps, with the view's insertion 489.7 ps, -18.1 ps off the top's registers
    pass u_bank1: pin 187.5 ps at a slew of 10.7 ps, with the view's insertion 502.5 ps, -5.3 ps off the top's registers
    pass skew between the 4 block pins: 16.7 ps
    PASS clock tree: every block pin within 33 ps

====================================  ========================  ========================
Figure                                Release 1.1               Commit 9c2e11f
====================================  ========================  ========================
clock-tree check, banks off the top   -49.8 to -36.4 ps (FAIL)  -18.1 to -5.3 ps (pass)
bank clock pin spread                 17.2 ps                   16.7 ps
top setup, sign-off                   +9.6 ps                   +51.7 ps
top hold, sign-off (FF)               +10.3 ps                  +10.0 ps
flat setup, SS                        +7.0 ps                   +37.2 ps
flat hold, SS / FF                    +28.6 / +10.9 ps          +27.5 / +10.4 ps
budgets, worst setup margin           +17.0 ps                  +9.5 ps (u_bank0/fill_data[3])
budgets, worst hold margin            +20.7 ps                  +19.7 ps
hold buffers added in the tree stage  938                       686
top cells (final)                     21,752                    21,274
top utilization                       50.37%                    49.92%
====================================  ========================  ========================

The sign-off figures of the new layout come from ``signoff run signoff/bct_top.toml --only slack,electrical,clocks``
(slack, electrical and clocks pass; clock skew 46.8 ps, port skew 24.5 ps, clock slew 24.2 ps); those of release 1.1
from its record. Flat timing is ``make top-flat-timing`` and the budgets ``make budgets``, both of which pass.

Costs. The budgets' worst setup margin fell from +17.0 to +9.5 ps, at ``u_bank0/fill_data[3]``. Its path starts and
ends on clocks that did not move (506.5 and 507.0 ps at the launching register); the repair after the tree sized
its mux cells otherwise, and the OA331 there now drives 11.3 fF with a 178 ps edge, against 9.4 fF and 149 ps. The
top lost 478 cells, mostly hold buffers, so its utilization, already under its target, fell by 0.45 points. Hold at
FF lost 0.3 ps.

Not run
-------

* A whole sign-off run of either level, ``signoff run --release``, and the sign-off checks other than slack,
  electrical and clocks on the new layout (DRC, LVS, IR, gate-level simulation among them). The router reported
  no violations.
* ``make views``, ``make model-vs-flat`` and ``make boundary-report``: the top's hand-off views in the build folder
  are still those of release 1.1.
* ``make own-checks`` as a whole, because its IR sum reads whole sign-off runs. Of its checks on the new layout,
  ``check-clock-tree``, ``check-slvt`` (top 1.71%), ``pin-orders`` and ``check-scan`` (20 chains) pass, and
  ``check-utilization`` fails at 49.92%, as it failed at 50.37% before.
* Sign-off's clock figures were not taken on the 1.1 layout in this clone, so the clock and port skew have no
  before figure here.
