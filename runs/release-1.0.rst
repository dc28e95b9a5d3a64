Release 1.0
===========

The release was built from a clean clone of commit ``b395098`` into an empty build folder, with ``make signoff``, and
then judged with ``signoff run --release`` on each level in the same clone. The commits after ``b395098`` change
documents only (this record, the README, the notes and the runs table).

Clean build and sign-off
------------------------

``make signoff`` rebuilt both levels from the RTL. The DEFs came out byte for byte as in the working build: bank
``05d0c8ba0d64``, top ``bf0f882a0a37``. Its summary::

    === summary
      pass signoff-run-bank
      pass signoff-run-top
      pass top-flat-timing
      FAIL budgets
      FAIL own-checks
      pass views
    4 passed, 2 failed

Both levels give SIGNOFF PASS, and flat timing passes (setup +38.1 ps, hold +31.2 ps at SS and +11.2 ps at FF). Two
steps fail, and both stay open:

* ``budgets``: 695 of 9,936 pin checks over the bank's budget, worst setup margin -217.2 ps at
  ``u_bank0/miss_valid`` and worst hold margin -55.7 ps at ``u_bank0/hit_data[60]`` (*Strathspey-BCT integration
  notes*, section Partition budgets in place).
* ``own-checks``: 6 passed, 2 failed. The top's utilization is 50.19% against 51 to 55% (run record *Top closure on
  the signed bank*), and the clock-tree check found ``u_bank0``'s latest register 33.9 ps before the top's latest,
  against 33 ps. That check read the view's insertion at a 0 ps clock edge; corrected after this run to read it at
  the pin's slew (10.4 ps), it passes on the same layouts with 30.2 ps, and ``make own-checks`` in the working
  checkout then gives 7 passed, 1 failed (utilization).

The lock check is not applicable in the clone, which has no locked limits beside it to compare with; it passed in
the working checkout's runs (2 of 2).

Release runs
------------

Bank, ``signoff run signoff/bct_bank.toml --release``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 24 s
    PASS  macros       11 of 11 items passed, 39 s
    PASS  crossings    2 of 2 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 60 s
    PASS  design       14 of 14 items passed, 65 s
    PASS  parasitics   3 of 3 items passed, 80 s
    PASS  electrical   13 of 13 items passed, 80 s
    PASS  slack        36 of 36 items passed, 80 s
    PASS  corners      11 of 11 items passed, 81 s
    PASS  rtl          6 of 6 items passed, 88 s
    PASS  lvs          7 of 7 items passed, 113 s
    PASS  routing      5 of 5 items passed, 122 s
    PASS  coverage     5 of 5 items passed, 126 s
    PASS  bench        15 of 15 items passed, 136 s
    PASS  gatesim      24 of 24 items passed, 287 s
    PASS  drc          3 of 3 items passed, 290 s
    PASS  exceptions   3 of 3 items passed, 310 s
    PASS  constrained  19 of 19 items passed, 310 s
    PASS  clocks       10 of 10 items passed, 310 s
    PASS  sdc          20 of 20 items passed, 310 s
    PASS  power        3 of 3 items passed, 339 s
    PASS  mutants      2 of 2 items passed, 369 s
    PASS  ir           2 of 2 items passed, 375 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS bct_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/bct_top.toml --release``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 16 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  crossings    8 of 8 items passed, 63 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  macros       15 of 15 items passed, 86 s
    PASS  parasitics   3 of 3 items passed, 103 s
    PASS  electrical   13 of 13 items passed, 104 s
    PASS  bench        16 of 16 items passed, 106 s
    PASS  corners      11 of 11 items passed, 107 s
    PASS  slack        42 of 42 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  rtl          6 of 6 items passed, 128 s
    PASS  coverage     6 of 6 items passed, 129 s
    PASS  routing      5 of 5 items passed, 206 s
    PASS  constrained  19 of 19 items passed, 230 s
    PASS  clocks       16 of 16 items passed, 231 s
    PASS  exceptions   3 of 3 items passed, 231 s
    PASS  gatesim      24 of 24 items passed, 231 s
    PASS  sdc          21 of 21 items passed, 232 s
    PASS  power        4 of 4 items passed, 278 s
    PASS  lvs          7 of 7 items passed, 284 s
    PASS  ir           2 of 2 items passed, 327 s
    PASS  mutants      2 of 2 items passed, 598 s
    PASS  drc          3 of 3 items passed, 605 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS bct_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The deck ran on 42 of the bank's 210 windows and 177 of the top's 884; the other windows were not checked. The record
check compared every figure with runs/signoff.csv (24 and 25 figures).

Hit latency
-----------

==============  ======================================  ======================================
Bank            RTL (``make bench``, run ``latency``)    top's final netlist (sign-off gatesim,
                                                        four start states)
==============  ======================================  ======================================
``u_bank0``     10 cycles                               10 cycles
``u_bank1``     10 cycles                               10 cycles
``u_bank2``     10 cycles                               10 cycles
``u_bank3``     10 cycles                               10 cycles
==============  ======================================  ======================================

The limit is 11 cycles.

CI
--

``bash .ci/run`` in another clean clone of ``650e8fd`` (the sources of ``b395098`` with document changes), with an
empty HOME, passed: 13 passed, 0 failed, in about 27 minutes.
