Release 1.2
===========

The release was built from a clean clone of commit ``a8ba85a`` into an empty build folder, with ``make signoff``,
and then judged with ``signoff run --release`` on each level in the same clone. The commits after ``a8ba85a`` change
documents only (this record, the README, the notes, the runs table and the layout pictures).

Before the clean build, both levels were run once with ``signoff run --record`` in the working build on the same
sources (both SIGNOFF PASS), because the reset constraints of this release remove six exceptions and the record must
hold the new figures. ``runs/signoff.csv`` at ``a8ba85a`` is that record.

Clean build and sign-off
------------------------

``make signoff`` rebuilt both levels from the RTL. The DEFs came out byte for byte as in the working build: bank
``8151aa584417`` (as at release 1.1), top ``d49290d96e7a``. Its summary::

    === summary
      pass signoff-run-bank
      pass signoff-run-top
      pass top-flat-timing
      pass budgets
      FAIL own-checks
      pass views
      pass check-views-sdc
      pass model-vs-flat
    7 passed, 1 failed

Both levels give SIGNOFF PASS (bank 28 checks, top 29; the lock check is not applicable in the clone, which has no
locked limits beside it, and passed in the working checkout's runs; its line names a folder outside the repository
and is left out of the excerpts below). The sign-off figures:

=============================  ===============  ===============
Figure                         Bank             Top
=============================  ===============  ===============
setup slack, SS                +36.7 ps         +81.5 ps
hold slack, worst corner       +11.1 ps         +10.7 ps
lines, branches                100%, 100%       100%, 100%
mutants, all draw              28 of 30         28 of 30
mutants, control draw          19 of 20         18 of 20
=============================  ===============  ===============

The mutant survivors are bank 18, 28 and 107 and top 5, 9, 97 and 99. All but bank 28 are proved equivalent at the
ports by ``make formal`` and ``make formal-fill-queue`` (verification notes, section Coverage and mutants).

The later steps::

    PASS flat timing func SS: setup 42.0 ps, hold 31.0 ps
    PASS flat timing func FF: setup not judged, hold 11.0 ps
    PASS flat timing shift SS: setup 1155.8 ps, hold 31.0 ps
    PASS flat timing shift FF: setup not judged, hold 11.0 ps
    PASS budgets: 9936 pin checks in 4 positions within budget
    PASS clock tree: every block pin within 33 ps
    FAIL utilization: 50.19% (51 to 55)
    PASS model vs flat: 21648 arcs, 10170 misses within 5 ps; see build/handoff/model_vs_flat/report.txt

The budgets' worst margins are +29.1 ps for setup (``u_bank0/fill_data[45]``) and +23.6 ps for hold at FF
(``u_bank0/scan_out[0]``). The views' SDC matches sign-off in all twelve sessions (``check-views-sdc``).

The clock-tree check on the release layout puts the banks' latest registers 13.1 ps (``u_bank0``), 0.1 ps, 2.5 ps and
0.1 ps before the top's latest clock pin, and the four bank clock pins within 17.1 ps. ``make clock-groups`` on the
same layout, latest rising arrivals at SS without derates, in ps:

=========================  ======  ========  ========
Sink group                 Pins    Min       Max
=========================  ======  ========  ========
bank clock pins            4       174.5     191.6
bank registers, by views   4       452.4     506.6
top flops                  7,807   449.2     506.7
volume table SRAMs         4       379.2     489.0
FIFO SRAM                  1       463.0     463.0
=========================  ======  ========  ========

One volume table SRAM (``g_table[2]``) is clocked at 379 ps: the registers of the leaf beside it arrive early (mean
407 ps), and the script sizes its buffer to them. Sign-off's setup and hold at that SRAM pass.

One step fails and stays open:

* ``own-checks``: 7 passed, 1 failed. The top's utilization is 50.19% against 51 to 55%: the frozen bank shape, the
  four banks stacked and the 1.3:1 outline fix the strips, and the new tree needs fewer hold buffers than that of
  release 1.1 (50.37%).

Release runs
------------

Bank, ``signoff run signoff/bct_bank.toml --release``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  macros       11 of 11 items passed, 36 s
    PASS  crossings    2 of 2 items passed, 47 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  parasitics   3 of 3 items passed, 75 s
    PASS  electrical   13 of 13 items passed, 75 s
    PASS  corners      11 of 11 items passed, 76 s
    PASS  slack        36 of 36 items passed, 76 s
    PASS  lvs          7 of 7 items passed, 100 s
    PASS  rtl          6 of 6 items passed, 124 s
    PASS  routing      5 of 5 items passed, 230 s
    PASS  coverage     5 of 5 items passed, 282 s
    PASS  drc          3 of 3 items passed, 299 s
    PASS  bench        15 of 15 items passed, 300 s
    PASS  exceptions   3 of 3 items passed, 349 s
    PASS  constrained  19 of 19 items passed, 350 s
    PASS  clocks       10 of 10 items passed, 350 s
    PASS  sdc          20 of 20 items passed, 350 s
    PASS  power        3 of 3 items passed, 352 s
    PASS  ir           2 of 2 items passed, 394 s
    PASS  gatesim      24 of 24 items passed, 406 s
    PASS  mutants      2 of 2 items passed, 474 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS bct_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/bct_top.toml --release``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 10 s
    PASS  grid         7 of 7 items passed, 15 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  crossings    8 of 8 items passed, 51 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  parasitics   3 of 3 items passed, 88 s
    PASS  electrical   13 of 13 items passed, 90 s
    PASS  slack        48 of 48 items passed, 91 s
    PASS  macros       15 of 15 items passed, 110 s
    PASS  corners      11 of 11 items passed, 144 s
    PASS  bench        16 of 16 items passed, 173 s
    PASS  rtl          6 of 6 items passed, 192 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  coverage     6 of 6 items passed, 194 s
    PASS  routing      5 of 5 items passed, 202 s
    PASS  constrained  19 of 19 items passed, 215 s
    PASS  clocks       16 of 16 items passed, 215 s
    PASS  exceptions   3 of 3 items passed, 215 s
    PASS  sdc          21 of 21 items passed, 215 s
    PASS  lvs          7 of 7 items passed, 247 s
    PASS  power        4 of 4 items passed, 340 s
    PASS  ir           2 of 2 items passed, 408 s
    PASS  gatesim      24 of 24 items passed, 485 s
    PASS  drc          3 of 3 items passed, 691 s
    PASS  mutants      2 of 2 items passed, 845 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS bct_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Other runs, and what was not run
--------------------------------

* CI (``bash .ci/run`` with an empty home folder) passed on fresh clones of ``a8ba85a`` and of ``885350f``, after the
  release documents: 15 passed, 0 failed each time.
* ``make formal`` and ``make formal-fill-queue`` were not run in the clean clone. Their figures come from clean
  checkouts of the commits that added them (verification notes, section Coverage and mutants).
* The sign-off DRC deck samples part of each level's windows, as at release 1.1.
