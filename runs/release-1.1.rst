Release 1.1
===========

The release was built from a clean clone of commit ``f8ed91c`` into an empty build folder, with ``make signoff``,
and then judged with ``signoff run --release`` on each level in the same clone. The commits after ``f8ed91c`` change
documents only (this record, the README, the notes and the runs table).

Clean build and sign-off
------------------------

``make signoff`` rebuilt both levels from the RTL. The DEFs came out byte for byte as in the working build: bank
``8151aa584417``, top ``4c2e0daebeed``. Its summary::

    === summary
      pass signoff-run-bank
      pass signoff-run-top
      pass top-flat-timing
      pass budgets
      FAIL own-checks
      pass views
    5 passed, 1 failed

Both levels give SIGNOFF PASS (bank 28 checks, top 29), flat timing passes (setup +7.0 ps, hold +28.6 ps at SS and
+10.9 ps at FF), and the partition budgets pass::

    PASS budgets: 9936 pin checks in 4 positions within budget

with the worst setup margin +17.0 ps at ``u_bank0/fill_data[25]`` and the worst hold margin +20.7 ps at
``u_bank3/cfg_out_data[40]``. One step fails, and stays open:

* ``own-checks``: 6 passed, 2 failed. The top's utilization is 50.37% against 51 to 55%. The top's clock-tree check
  finds the banks' registers 36.4 to 49.8 ps before the top's latest clock pin, against 33 ps; the latest pins are the
  clock pins of the volume table SRAMs (529 to 539 ps), whose clock copies arrive after the flops (456 to 510 ps).

The lock check is not applicable in the clone, which has no locked limits beside it to compare with; it passed in
the working checkout's runs.

Release runs
------------

Bank, ``signoff run signoff/bct_bank.toml --release``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 16 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  macros       11 of 11 items passed, 26 s
    PASS  design       14 of 14 items passed, 29 s
    PASS  crossings    2 of 2 items passed, 49 s
    PASS  parasitics   3 of 3 items passed, 74 s
    PASS  electrical   13 of 13 items passed, 74 s
    PASS  slack        36 of 36 items passed, 74 s
    PASS  corners      11 of 11 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  rtl          6 of 6 items passed, 80 s
    PASS  lvs          7 of 7 items passed, 100 s
    PASS  routing      5 of 5 items passed, 137 s
    PASS  bench        15 of 15 items passed, 160 s
    PASS  coverage     5 of 5 items passed, 190 s
    PASS  drc          3 of 3 items passed, 268 s
    PASS  exceptions   3 of 3 items passed, 286 s
    PASS  constrained  19 of 19 items passed, 287 s
    PASS  clocks       10 of 10 items passed, 287 s
    PASS  sdc          20 of 20 items passed, 287 s
    PASS  gatesim      24 of 24 items passed, 316 s
    PASS  power        3 of 3 items passed, 326 s
    PASS  ir           2 of 2 items passed, 358 s
    PASS  mutants      2 of 2 items passed, 395 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS bct_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/bct_top.toml --release``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 9 s
    PASS  grid         7 of 7 items passed, 13 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  crossings    8 of 8 items passed, 44 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  parasitics   3 of 3 items passed, 108 s
    PASS  electrical   13 of 13 items passed, 152 s
    PASS  slack        42 of 42 items passed, 152 s
    PASS  bench        16 of 16 items passed, 154 s
    PASS  corners      11 of 11 items passed, 157 s
    PASS  macros       15 of 15 items passed, 163 s
    PASS  rtl          6 of 6 items passed, 188 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  coverage     6 of 6 items passed, 199 s
    PASS  routing      5 of 5 items passed, 202 s
    PASS  lvs          7 of 7 items passed, 229 s
    PASS  constrained  19 of 19 items passed, 232 s
    PASS  clocks       16 of 16 items passed, 232 s
    PASS  exceptions   3 of 3 items passed, 232 s
    PASS  sdc          21 of 21 items passed, 232 s
    PASS  power        4 of 4 items passed, 352 s
    PASS  gatesim      24 of 24 items passed, 370 s
    PASS  ir           2 of 2 items passed, 384 s
    PASS  drc          3 of 3 items passed, 611 s
    PASS  mutants      2 of 2 items passed, 746 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS bct_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both release runs pass. The DRC deck ran on 42 of the bank's 210 windows and on 177 of the top's 884, as sampled by
the sign-off command; the windows not drawn were not checked.
