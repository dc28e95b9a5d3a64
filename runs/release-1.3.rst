Release 1.3
===========

The release was built from a clean clone of commit ``2e5ab39`` into an empty build folder, with ``make signoff``.
While the 1.2 steps ran, the clone was brought to commit ``2244ff8``, which adds the ECO's rows to
``runs/signoff.csv`` and changes no other file; the ECO's sign-off step read that record. ``signoff run --release``
was run on the bank in the working checkout and on the ECO top in the working build of the ECO, on the same sources
and the same layouts (DEFs below). The commits after ``2244ff8`` change documents and the tools' notes, repair the CI's equivalence job of the
placed bank and add the patched bench's four-state runs (``make eco-bench-sim``); none of them is a design source or
an input of ``make signoff``.

Before the clean build the ECO top was run once with ``signoff run --record`` (SIGNOFF PASS, 29 checks), because the
record had no figures of it.

Clean build and sign-off
------------------------

``make signoff`` rebuilt the bank and the 1.2 top from the RTL, byte for byte as in the working build (bank
``8151aa584417``, top ``d49290d96e7a``), then made the ECO top from the routed 1.2 top (``443c1bbe36a9``, as in the
working build). Its summary::

    === summary
      pass signoff-run-bank
      pass signoff-run-top
      pass top-flat-timing
      pass budgets
      FAIL own-checks
      pass views
      pass check-views-sdc
      pass model-vs-flat
      pass eco-gds
      pass signoff-run-eco
      pass eco-flat-timing
      pass eco-budgets
      FAIL eco-own-checks
      pass eco-views
      pass eco-check-views-sdc
      pass eco-model-vs-flat
    14 passed, 2 failed

All three levels give SIGNOFF PASS: bank 28 checks, 1.2 top 29, ECO top 30. The lock check is not
applicable in the clone, which has no locked limits beside it; its line names a folder outside the repository and is
left out here. The only failing steps are the two own-check steps, each on the top's utilization (50.19% at 1.2,
50.43% after the ECO, against 51 to 55%).

=============================  ===============  ===============  ===============
Figure                         Bank             Top 1.2          Top 1.3 (ECO)
=============================  ===============  ===============  ===============
setup slack, SS                +36.7 ps         +81.5 ps         +22.9 ps
hold slack, worst corner       +11.1 ps         +10.7 ps         +10.9 ps
lines, branches                100%, 100%       100%, 100%       100%, 100%
mutants, all draw              28 of 30         28 of 30         28 of 30
mutants, control draw          19 of 20         18 of 20         18 of 20
placed cells (top's own)       28,325           21,401           21,572
wire length                                     257,594 um       265,977 um
=============================  ===============  ===============  ===============

The ECO's frozen check: ``cells_added=175 cells_removed=4 cells_resized=0 cells_moved=0 nets_rerouted=412``, all
within the ECO's own bounds (250, 10, 0 and 600). The ECO's survivors are top 5, 9, 97 and 99, the mutations of
1.2, proved equivalent on the patched RTL (``make eco-formal``, ``make eco-formal-fill-queue``).

The later steps of the 1.2 top::

    PASS flat timing func SS: setup 42.0 ps, hold 31.0 ps
    PASS flat timing func FF: setup not judged, hold 11.0 ps
    PASS flat timing shift SS: setup 1155.8 ps, hold 31.0 ps
    PASS flat timing shift FF: setup not judged, hold 11.0 ps
    PASS budgets: 9936 pin checks in 4 positions within budget
    FAIL utilization: 50.19% (51 to 55)
    PASS model vs flat: 21648 arcs, 10170 misses within 5 ps; see build/handoff/model_vs_flat/report.txt

And of the ECO top::

    SIGNOFF PASS bct_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS flat timing func SS: setup 33.8 ps, hold 31.0 ps
    PASS flat timing func FF: setup not judged, hold 10.8 ps
    PASS flat timing shift SS: setup 1156.6 ps, hold 31.0 ps
    PASS flat timing shift FF: setup not judged, hold 10.8 ps
    PASS budgets: 9936 pin checks in 4 positions within budget
    FAIL utilization: 50.43% (51 to 55)
    PASS hit latency: worst bank 11 cycles, at most 11
    pass skew between the 4 block pins: 16.2 ps
    PASS model vs flat: 21672 arcs, 10216 misses within 5 ps; see build/eco/handoff/model_vs_flat/report.txt

The budgets' worst margins on the ECO layout are +28.4 ps for setup (``u_bank0/fill_data[45]``) and +27.1 ps for
hold at FF (``u_bank0/scan_out[0]``). The banks' latest registers lie 13.4, 1.3, 3.7 and 1.3 ps before the top's
latest clock pin. The views' SDC matches sign-off in all twelve sessions. The hit latency is read from the sign-off's
simulation of the ECO's final netlist. The own scan check (20 chains, chain 19 at 1,997 flops) and the four-state
reset check pass.

Release runs
------------

::

    SIGNOFF PASS bct_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bct_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The bank's release run was made in the working checkout, where the lock check passes; the ECO's in the ECO's
working build (DEF ``443c1bbe36a9``), where the lock is not applicable. In the ECO's run the hit latency is 11 cycles
in every bank and the throughput 1.000 lookups per cycle on the final netlist, and the DRC deck ran on 177 of the
die's 884 windows (sampled).

Not run or not met
------------------

* The top's utilization (own check) fails at 1.2 and at 1.3, as before.
* The four-state runs of the patched bench were not run; the four-state reset check ran.
* They were run later, at ``a662a03``: ``make eco-bench-sim`` passed all twelve runs in the four-state simulator.
* The DRC deck samples its windows at every level.
