Timing model against flat timing
================================

At release 1.1 ``make model-vs-flat`` failed with 3,606 arcs more than 5 ps looser than flat timing, at SS and FF
and in the functional mode only. Two causes stood behind them.

Clock to output without the derates
-----------------------------------

The timing model writer sets the constraints' derates aside while it measures delays. We wrote the SS view twice in
one session, once with the SDC's derates and once with all of them set to 1. The setup, hold, pulse width and period
tables differ between the two (up to 111 ps on the setup tables), and the clock-to-output and insertion delay tables
are the same to the last digit. The bank's view, written the same way, shows the same split. The views therefore
carried their checks with the derates and their clock-to-output without them, and the 10% derate of the volume
table and FIFO macros was missing from the clock-to-output as well.

The top's view session now measures every point of the clock-to-output tables again after the view is written, with
the derates in force, at the table's clock slew and output load, and writes the tables back. With the derates at 1
the same measurement gives the writer's own tables to within 2.8 ps (typically 0.7 ps lower on the late arcs and
0.3 ps higher on the early ones). The rewrite changes the clock-to-output by up to 54.4 ps at SS. The insertion
delay tables are left as written, because we did not find the set of sinks that the writer takes for the earliest
one, and the library comment says that they carry no derate.

The bank's views are left as written. Only the top's sessions read them, and those derate the bank's delay arcs with
the top's own 5%, so a bank view with the derate in its clock-to-output would be derated twice in the top's flow,
sign-off and budgets.

Resets
------

The views checked recovery of each reset at its synchronizer with the clock's insertion delay, while the SDC
bounded the path from the pin to one period without the latency. The interface counts the first transfer after a
release from the first rising edge with the pin high, which holds only when the release meets recovery and removal
at the synchronizer. The specification now states that requirement (section Resets), and both modes' SDC give the
resets input delays on their own clocks. With 0 ps outside as at the data ports, a first run of the flat session
showed removal failing by 82.8 ps at SS (``rst_n``), so the earliest release is 100 ps outside.

Sign-off's slack check on the release 1.1 top layout with these constraints (``signoff run signoff/bct_top.toml
--only slack``, commit ``2d5eff8``) passed, 48 of 48 items::

    figures: period_ns=1.111 setup_slack_ns=0.009614 hold_slack_ns=0.010349

The worst setup and hold paths are those of release 1.1. The reset checks:

==========  ========  ============  ============  ============
Reset       Check     SS            TT            FF
==========  ========  ============  ============  ============
rst_n       recovery  +432.2        +456.5        +469.0
rst_n       removal   +12.8         +40.2         +56.5
ring_rst_n  recovery  +5,944.7      +5,949.8      +5,954.1
ring_rst_n  removal   +63.3         +69.8         +75.7
==========  ========  ============  ============  ============

The shift mode gives the same removal slacks and recovery slacks of at least 5,881 ps.

Earliest release at 0 ps
------------------------

A whole sign-off run of the top with 100 ps as the earliest release failed its ``sdc`` check: no ``[[timing.port]]``
entry gave the resets a budget in the functional mode, and in the shift mode the minimum of every port must be at
most 0 ps. The earliest release is therefore 0 ps in both modes, as at the data ports, and the sign-off configuration
gives ``rst_n`` 560 ps and ``ring_rst_n`` 4.0 ns in the functional mode. The top was built again with these
constraints (DEF ``d49290d96e7a``). The hold repair after the tree now delays the path from each pin to its
synchronizer, and ``signoff run signoff/bct_top.toml --only slack,sdc,constrained,exceptions`` passed all four
checks. Its reset checks, from the hold and setup reports:

==========  ========  ============  ============  ============
Reset       Check     SS            TT            FF
==========  ========  ============  ============  ============
rst_n       recovery  +240.3        +324.4        +372.9
rst_n       removal   +82.8         +53.1         +39.0
ring_rst_n  recovery  +5,851.5      +5,886.5      +5,907.1
ring_rst_n  removal   +42.6         +25.7         +16.4
==========  ========  ============  ============  ============

Before and after
----------------

Worst difference of each arc over all port groups, model less flat timing in ps (negative is looser), from ``make
model-vs-flat`` at release 1.1 and at commit ``a1c4e18``, on the release 1.1 layouts:

======================  =============  ==========  ======================================
Arc                     1.1 SS/FF      Now SS/FF   Now, worst of all six runs
======================  =============  ==========  ======================================
setup                   -2.9/-3.0      -2.9/-3.0   -3.0 (``scan_in[19]``, FF)
hold                    +0.0/+0.0      +0.0/+0.0   +0.0
clock to output, late   -42.3/-22.3    -1.0/-0.5   -1.0 (``hit_data[6]``, SS)
clock to output, early  -41.0/-21.5    -0.1/-0.0   -0.2 (``scan_out[6]``, TT)
resets                  -396.2/-197.8  -0.0/-0.0   -0.0
arcs beyond 5 ps        3,606          0           0 of 21,648
======================  =============  ==========  ======================================

The 1.1 run compared the functional views at SS and FF only. The run now also takes TT and the shift mode, whose
views are new. ``make model-vs-flat-fault`` still fails on its edited arc, and two probes (a port group with no port,
an edited shift view) fail as they should (integration notes, section Timing model against flat timing).

Not checked
-----------

* The insertion delay arcs of the top's views carry no derate and are not compared.
* The top layout was not rebuilt. The SDC change alters the stamp of the top's synthesis, so the next build runs
  the top again, and the removal margin of ``rst_n`` (12.8 ps at SS) must be seen in that build's sign-off.
* ``make views`` was not run, because it brings the layouts up to date first. The views were written by their own
  make targets with the layout files marked old, and ``SHA256SUMS`` was not written again.
* ``make check-views-sdc`` was run against the slack check above, not against a whole sign-off run, because the
  release 1.1 run times the old reset constraints.
