Runs
====

One row a run that reached a stage worth recording. Timing is at the slow corner (SS, 0.63 V, 100 C) with OCV and
uncertainty; hold is the worse of SS and FF; "ideal" means before the clock tree. Records of runs that decided
something are beside this file.

=====  =====  ============================================  ========  ======  =======  ==========  =====  =====================  ===============  =======================
Run    Level  Stage (commit)                                WNS ps    TNS ps  Hold ps  Overflow    DRC    Cells                  Area um2         Record
=====  =====  ============================================  ========  ======  =======  ==========  =====  =====================  ===============  =======================
1      bank   synthesis, 3 sizes (db04daa)                  -113 est  n/a     n/a      n/a         n/a    22.9k                  8,818            sizing.rst
2      bank   placement, ideal (8049bc8)                    +35.5     0       n/a      n/a         n/a    31.2k                  4,561            bank-first-pass.rst
3      bank   route, 16 entries (8049bc8)                   +15.5     0       n/a      0           0      32.4k                  4,730            bank-first-pass.rst
4      top    placement, ideal (4445ae6)                    -93.7     -1,688  +35.1    GRT failed  n/a    20.8k                  4,235            top-first-placement.rst
5      top    global route, 3.78 um channel                 n/a       n/a     n/a      2% of die   n/a    20.2k                  n/a              top-route.rst
6      top    final, 4.59 um channel (R2)                   +56.6     0       +8.4     0           0      24.4k                  n/a              top-route.rst
7      bank   sign-off, whole run 2 (1090f49)               +2        0       +12      0           0      27.2k                  4,020            bank-signoff.rst
8      bank   sign-off PASS (16c4bb0)                       +23.6     0       +12.0    0           0      27.2k                  4,011            bank-signoff.rst
9      top    sign-off, 27 of 29 (R16, 6a1c613)             +52.8     0       +8.7     0           0      26.9k                  4,825            top-route.rst
10     both   flat timing, R16 on bank 1090f49              +28.0     0       +9.2     n/a         n/a    n/a                    n/a              top-route.rst
11     top    route on bank 16c4bb0 (9ae2a3a)               n/a       n/a     n/a      0           1      n/a                    n/a              top-route.rst
12     top    final, scan reorder (456f2bb)                 +26.9     0       -24.5    0           0      21.1k                  4,372            top-closure.rst
13     top    final, repair on extraction (456f2bb)         +75.2     0       +10.5    0           0      21.3k                  4,432            top-closure.rst
14     top    final, reorder fixed (b1564a8)                +60.4     0       +11.3    0           0      21.4k                  4,343            top-closure.rst
15     bank   sign-off PASS again (6e6400c)                 +23.6     0       +12.0    0           0      27.2k                  4,011            top-closure.rst
16     top    sign-off, 28 + gatesim (6e6400c)              +75.4     0       +11.0    0           0      21.4k                  4,343            top-closure.rst
17     both   flat timing, run 14 on bank 16c4bb0           +38.1     0       +11.2    n/a         n/a    n/a                    n/a              top-closure.rst
18     both   make signoff, clean (b395098), PASS           +75.4     0       +11.0    0           0      21.4k                  4,343            release-1.0.rst
19     both   signoff --release, both PASS                  +75.4     0       +11.0    0           0      21.4k                  4,343            release-1.0.rst
20     top    egress without bypass (7b63db5)               +25.7     0       +10.7    0           0      21.9k                  4,484            partition-budgets.rst
21     top    + hop, scan ports, drivers (c14ae6f)          +92.6     0       +10.9    0           0      21.6k                  n/a              partition-budgets.rst
22     bank   budget split, round 2 (02ce2d2)               +22.5     0       +12.3    0           0      28.3k                  4,109            partition-budgets.rst
23     top    one-hot selects, on bank 22 (02ce2d2)         +10.2     0       +10.9    0           0      21.8k                  4,365            partition-budgets.rst
24     both   signoff --record, both PASS (a6e7c68)         +9.6      0       +10.3    0           0      21.8k                  4,365            partition-budgets.rst
25     both   make signoff, clean (f8ed91c), PASS           +9.6      0       +10.3    0           0      21.8k                  4,365            release-1.1.rst
26     both   signoff --release, both PASS                  +9.6      0       +10.3    0           0      21.8k                  4,365            release-1.1.rst
27     top    SRAM clock buffers at the pins (9c2e11f)      +51.7     0       +10.0    n/a         0      21.3k                  4,417            clock-tree-1.2.rst
28     top    slack check, reset budgets (2d5eff8)          +9.6      0       +10.3    n/a         n/a    21.8k                  4,365            timing-model.rst
29     both   signoff --record, both PASS (a8ba85a)         +81.5     0       +10.7    0           0      21.4k                  4,343            release-1.2.rst
30     both   make signoff, clean (a8ba85a), PASS           +81.5     0       +10.7    0           0      21.4k                  4,343            release-1.2.rst
31     both   signoff --release, both PASS                  +81.5     0       +10.7    0           0      21.4k                  4,343            release-1.2.rst
32     top    ECO, first route (flush tag)                  -813      n/a     n/a      0           0      21.4k                  n/a              eco-1.3.rst
33     top    ECO, final (443c1bbe36a9)                     +22.9     0       +10.9    0           0      21.6k                  4,373            eco-1.3.rst
34     all    make signoff, clean (2244ff8), PASS x3        +22.9     0       +10.9    0           0      21.6k                  4,373            release-1.3.rst
35     both   signoff --release, bank and ECO top PASS      +22.9     0       +10.9    0           0      21.6k                  4,373            release-1.3.rst
36     bank   spare stage (577e1adc4402)                    +37.5     0       +11.1    n/a         0      28.6k                  4,141            release-1.4.rst
37     top    spare stage (8a320975bd6e)                    +22.4     0       +10.9    n/a         0      21.8k                  4,397            release-1.4.rst
38     both   signoff --record, 1.4 bank and top PASS       +22.4     0       +10.9    n/a         0      21.8k                  4,397            release-1.4.rst
39     all    make signoff, clean (817c9f5), 1.4 PASS x2    +22.4     0       +10.9    n/a         0      21.8k                  4,397            release-1.4.rst
40     both   signoff --release, 1.4 bank and top PASS      +22.4     0       +10.9    n/a         0      21.8k                  4,397            release-1.4.rst
41     bank   metal-only stage up to M6 (e5dda9eeb402)      +37.5     0       +11.1    n/a         0      28.6k                  4,141            release-1.5.rst
42     bank   metal-only stage up to M5 (ea4efd8de8ba)      +38.5     0       +11.1    n/a         0      28.6k                  4,141            release-1.5.rst
43     both   signoff --record, 1.5 bank PASS, top OPEN     +22.4     0       +10.9    n/a         0      21.8k                  4,397            release-1.5.rst
44     all    make signoff, clean (bac6f46), 1.5 bank PASS  +22.4     0       +10.9    n/a         0      21.8k                  4,397            release-1.5.rst
45     both   signoff --release, bank PASS, top FAIL        +22.4     0       +10.9    n/a         0      21.8k                  4,397            release-1.5.rst
46     bank   metal-only stage 1.5.1 (95ddb4ac36de)         +38.5     0       +11.1    n/a         0      28.6k                  4,141            release-1.5.1.rst
47     all    make signoff, clean (b215867), 1.5.1 PASS     +22.4     0       +10.9    n/a         0      21.8k                  4,397            release-1.5.1.rst
48     both   signoff --release, 1.5.1 bank, top PASS       +22.4     0       +10.9    n/a         0      21.8k                  4,397            release-1.5.1.rst
49     bank   fp2 layout with spares (27d1e971bed3)         +16.8     0       +11.8    0           0      28.6k                  4,134            release-1.6.rst
50     top    fp2 layout with spares (d8142ad1f088)         +12.9     0       +9.5     0           0      21.0k                  4,335            release-1.6.rst
51     all    make signoff, clean (04773c5), 1.6 PASS x2    +12.9     0       +9.5     0           0      21.0k                  4,335            release-1.6.rst
52     top    first call, record stale (42bf338), FAIL      +48.0     0       +11.7    0           0      21.1k                  4,347            release-1.7.rst
53     bank   1.7 layout with spares (f81c42672461)         +15.5     0       +12.0    0           0      28.5k                  4,144            release-1.7.rst
54     all    make signoff, clean (1b06b7d), 1.7 PASS x2    +48.0     0       +11.7    0           0      21.1k                  4,347            release-1.7.rst
=====  =====  ============================================  ========  ======  =======  ==========  =====  =====================  ===============  =======================

Cells count placed standard cells without taps and fill; area is their area. Macros (5,706 um2 in a bank, 1,639 um2
in the top) come on top. DRC is the router's count; the kit's deck ran clean in the sign-off runs 7 to 9 and 15 to 19. Rows 18 and 19 give the top's figures; the bank's are those of row 15. Row 27 was timed by sign-off's slack, electrical and clocks checks alone, on the bank of row 25, and row 28 by the slack check alone on the layout of release 1.1 with the reset budgets. Rows 32 to 35 give the ECO top's figures (release 1.3); row 32 was timed by the router on extracted wires before any repair, and rows 34 and 35 also signed off the bank and, in row 34, the 1.2 top with the figures of rows 29 to 31. Rows 36 to 40
are release 1.4: each spare stage's figures are sign-off's on its layout, and rows 38 to 40 give the 1.4 top's,
with the 1.4 bank's those of row 36. Their DRC column is the router's count; the flow's deck on the changed windows
found markers that the bases lack (release-1.4.rst). Rows 41
to 45 are release 1.5: rows 41 and 42 give the 1.5 bank's own figures, the first routed before the flow's deck showed
the markers of V5 on M6 and the second as released, and rows 43 to 45 the 1.5 top's (the 1.4 top's layout), with the
bank's those of row 42. The 1.5 top is signed off OPEN: its frozen check is pending, because sign-off refuses a start
equal to the final layout (release-1.5.rst). Row 41 was signed off by the working build's sign-off run; its
layout is not released. Rows 46 to 48 are release 1.5.1: row 46 gives the 1.5.1 bank's own figures, rows 47 and 48
the 1.5.1 top's (the 1.4 top's layout), both levels signed off PASS. Rows 49 to 51 are release 1.6, the second floorplan: rows 49 and 50 give
each fp2 level's own figures from the working build's sign-off runs (the top's with ``--record``), and row 51 the
fp2 top's in the release run, whose sign-off runs carry the release bars, with the bank's those of row 49. Rows 52 to 54
are release 1.7: row 52 is the top's sign-off in the release run's first call, which failed its record check alone
because the top's figures had moved, row 53 the 1.7 bank's own figures (the same in both calls), and row 54 the 1.7
top's in the continued call, with the bank's those of row 53.
