Whole-die DRC, release 1.5
==========================

The flow's KLayout deck for ASAP7 (``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``, read where it is installed,
SHA-256 ``dc78ccd8b2b3``) ran to its end on the whole GDS of the 1.4 bank, the 1.5 bank and the 1.4 top, in KLayout
0.30.8. The 1.5 bank's GDS was written twice while we worked, at 17:24 and at 18:47; both were run, and the figures
below are those of the second unless said otherwise. The top is drawn with its banks from their LEF abstract, as at 1.4, since each bank layout has a run of its
own. The kit's memories are drawn from their LEF pins and obstructions as metal, so that they are black boxes whose
pins and whose spacing to wires are checked, as sign-off treats them. The 1.5 top needs no run of its own: drawn the
same way, its die is byte-identical to the 1.4 top's (section The 1.5 top).

We cut each die into tiles that run side by side, and run the rules that reach further than a tile's halo on the
whole die. The stitched markers equal those of the flat whole-die runs of 1.4 in every rule and place, on both
levels, and the bank now ends in 23 minutes where its flat run took 4.6 hours.

Tiles
-----

* The die's box is split into equal tiles of at most 40 um: 8 x 2 tiles of 36.42 x 31.21 um on a bank, 9 x 7 of
  36.89 x 36.50 um on the top. Each tile is read with a halo of 2 um and runs flat in one KLayout session with one
  thread. The deck's own ``threads(8)`` is capped at 1 and its ``deep`` is left out, as at 1.4.
* The halo is the longest reach of the rules that run in tiles: M8.W.5 and M9.W.5 shrink by 1 um twice, so a marker
  depends on metal up to 2 um away. Every other rule that runs in tiles reaches 1 um at most (M8.S.8 and M9.S.8).
  The runner fails a tile whose deck asks for a single operation beyond the halo, and every tile's log reports
  1.0 um as its longest.
* ACTIVE.LUP.1 sizes by 30 um and merges its regions across the die, so it runs on the whole die, in a run of its own.
  GATE.AUX.2 sizes every gate by 1 mm and ACTIVE.AUX.3 looks for notches up to 1 mm, so they run on the whole die
  too, in a second run. The tiles leave these three rules out.
* Markers are cut to the tile that found them. A polygon or an edge whose pieces meet along a tile edge is joined
  into one marker before anything is counted or compared, and takes the whole shape that a tile saw clear of its
  window. An edge pair belongs to the tile that holds the centre of its box, so a pair that two tiles see counts once.
* A level's runs go at most six at a time (``DRC_DIE_JOBS``), and the memory of each run is capped: 4 GB of address space for a tile,
  16 GB for a whole-die run (8 GB in the bank runs, which the top's latch-up run outgrew, below).

Runs
----

We ran each level with ``make BUILD=/var/cache/bct-b14 DRC_DIE_DIR=<build>/drc_die`` and the target below, on the
GDS files of the release build (``/var/cache/bct-b14``), read only. Every run's command line, time and memory are in the ``.run`` file beside its report (for
example ``klayout -b -rd deck=... -rd in_gds=.../die.gds -rd threads=1 -rd window=(-2,-2.023;38.41625,33.185)
-rd halo=2.0 -rd skip=ACTIVE.LUP.1,GATE.AUX.2,ACTIVE.AUX.3 -r scripts/drc_die_run.drc`` for the bank's first tile,
and ``-rd only=ACTIVE.LUP.1`` with no window for its latch-up run).

=====================  ====================  ====================  ======================
Figure                 1.4 bank              1.4 top               1.5 bank
=====================  ====================  ====================  ======================
GDS (SHA-256)          ``2a61b8555ff2``      ``e7dca384d70f``      ``dc49b55e2d4d``
die as run (SHA-256)   ``e9a454a93b70``      ``b6789f9d99ba``      ``3f1cce0faddb``
target                 ``bank.stitched``     ``top.stitched``      ``bank_metal.stitched``
runs at a time         6                     5, then 1             6
started                17:25                 17:44                 19:36
start to end           1,360 s               983 s + 720 s         1,439 s
tiles                  16, 158 to 512 s      63, 4 to 291 s        16, 143 to 631 s
ACTIVE.LUP.1           1,360 s, 4,196 MiB    720 s, 7,125 MiB      1,439 s, 4,197 MiB
GATE.AUX.2, AUX.3      58 s                  50 s                  87 s
sum of all runs        6,552 s               4,618 s               7,073 s
largest tile           1,167 MiB             963 MiB               1,205 MiB
markers                55,568 of 14 rules    170,936 of 19 rules   55,564 of 14 rules
=====================  ====================  ====================  ======================

The first 1.5 bank GDS (``f16217ff73c4``, die ``82864dfba706``) ran from 17:58 for 1,569 s, four at a time, and gave
55,599 markers.

The top took two calls. In the first (five at a time), its latch-up run stopped after 321 s on the 8 GB cap that a
whole-die run then had (``std::bad_alloc`` in ``not_interacting``), while its tiles and its second whole-die run
ended. The second call kept those and ran ACTIVE.LUP.1 alone under 16 GB; it peaked at 7.1 GB. The top's run record
shows the second call only.

Tiled against flat
------------------

``make drc-die-tiles`` compares each level's stitched markers with flat runs of the deck on three windows of 12 um,
each read with 10 um around it: one on the corner of four tiles near the die's centre, one on the first marker that
the stitch joined from two tiles, and one on the middle of a tile edge. Within a window, polygons and edges are
compared as shapes and edge pairs by place, and each rule's count must agree. With ``DRC_DIE_FLAT_DIR`` it also
compares the whole die with an earlier flat run made from the same die file. The release build holds such runs of
both 1.4 levels (the bank's took 16,580 s and the top's 9,423 s, flat, each capped at 4 threads, started 09:01 and
09:31; they ended after the release 1.4 record was written).

==========  ====================================  ===========  ============  ===========
Level       Window                                Markers      Joined in it  Result
==========  ====================================  ===========  ============  ===========
1.4 bank    tile corner (139.7, 25.2)             604          0             alike
1.4 bank    joined LIG.S.4-5 marker (103.2, 7.9)  790          3             alike
1.4 bank    tile edge (248.9, 40.8)               333          1             alike
1.4 bank    whole die, against the flat run       55,568       45            alike
1.4 top     tile corner (141.6, 103.5)            192          14            alike
1.4 top     joined M4.W.2 marker (-1.8, 25.2)     535          16            alike
1.4 top     tile edge (289.2, 231.2)              115          3             alike
1.4 top     whole die, against the flat run       170,936      330           alike
1.5 bank    tile corner (139.7, 25.2)             604          0             alike
1.5 bank    joined LIG.S.4-5 marker (103.2, 7.9)  790          3             alike
1.5 bank    tile edge (248.9, 40.8)               333          1             alike
==========  ====================================  ===========  ============  ===========

The windows are given by their lower left corner. The whole-die comparisons take in every rule, the latch-up run's
included; the window comparisons take the rules that run in tiles. The 1.5 bank has no flat whole-die run. The
first 1.5 bank GDS passed the same three windows too (612, 790 and 333 markers).

A first form of the stitch joined the cut pieces themselves. Counts agreed, but the joined LIG.S.4-5 and M1.S.2
markers, whose edges slant, differed from the flat ones by 11 and 3 nm2 over the bank, because the cut point of a
slanted edge falls on the database grid. The stitch now keeps the whole shape wherever a tile saw it clear of its
window, and the differences are gone.

The bad input (``make drc-die-tiles-bad``) stitches the 1.4 bank with the joining left out and checks it on the
same windows. It fails, as it must, on window 2 alone: 130 LIG.S.4-5 markers against the flat run's 128, and 127
M1.S.2 against 126.

Markers by class
----------------

A marker is the library's when it lies in a placed kit cell whose master, placed alone, carries a marker of the same
rule at the same place, every side within 5 nm. ``make drc-die-masters`` places each of the 243 row cells that the
dies use, and every spare master, alone 4 um apart and runs the deck on them, ACTIVE.LUP.1 left out because a cell
alone has no tap. The memories' own markers come from their abstracts alone. Every other marker is listed by rule
with its count, one place and its cause (``scripts/drc_die_causes.toml``), and ``make drc-die-levels`` fails on a
rule without a cause. Each cause was read from the deck's rule and checked on the shapes at a place of it on each
level where it fires.

Library markers, by master (1.5 bank as 1.4 bank):

===========================  ==============  ========  ========
Master                       Rule            1.4 bank  1.4 top
===========================  ==============  ========  ========
SDFHx1 (R, L, SL)            LIG.S.4-5       5,013     7,998
SDFHx1 (R, L, SL)            M1.S.2          5,013     7,998
SDFHx2, SDFHx3               LIG.S.4-5       3         2
SDFHx2, SDFHx3               M1.S.2          6         4
TIEHIx1, TIELOx1 (R, L)      LIG.LISD.S.7    696       688
TIEHIx1, TIELOx1 (R, L)      V0.S.1          174       172
ICGx1_R                      V0.S.1          256       88
DFFASRHQNx1 (R, L)           V0.S.1          0         17
DFFASRHQNx1 (R, L)           LIG.SDT.S.8     0         17
DFFASRHQNx1 (R, L)           V1.S.4          0         34
fakeram_256x64, 64x28        M4.W.2          9         0
fakeram7_256x32              M4.W.2          0         4
fakeregfile_64x64            M4.W.2          0         1
fakeregfile_64x64            M4.AUX.3        0         148
all                                          11,170    17,171
===========================  ==============  ========  ========

Other markers, by rule. The place is the first marker of the rule in the die, in um.

==============  ========  ========  ========  ===============================  ======================================
Rule            1.4 bank  1.5 bank  1.4 top   One place (1.4 bank, or top)     Cause
==============  ========  ========  ========  ===============================  ======================================
GATE.S.1        66        66        44        (96.427, 18.880)                 A FILLERxp5 draws its gate 0.5 nm
                                                                               shorter than its neighbours, and the
                                                                               projection check sees their gates
                                                                               88 nm apart over that gap
M4.AUX.3        2,066     2,066     3,776     (35.295, 20.399)                 a wire on an M4 pin of a black box
                                                                               merges with its M4 obstruction and
                                                                               bends there
M4.S.3          29        29        143       (2.801, 13.170)                  a wire end less than 40 nm, tip to
                                                                               tip, from a power via stack's M4 pad,
                                                                               which lies between the M4 tracks
M4.S.4          17        17        65        (89.344, 17.538)                 the same line ends, by the notch form
M4.S.5          1,584     1,586     2,380     (0.532, 13.608)                  wire ends on adjacent M4 tracks that
                                                                               overlap by less than 44 nm
M5.S.5          356       354       630       (0.648, 31.732)                  the same on M5
M4.W.2          0         0         4         top (24.192, -0.023)             the M4 obstruction of a bank's
                                                                               abstract, one shape over the bank
M5.W.2          0         0         4         top (24.192, -0.023)             the same on M5
M6.W.2          0         0         4         top (24.192, -0.023)             the same on M6
V2.M3.AUX.2     7,780     7,780     13,802    (2.691, -0.009)                  the power grid's 18 nm V2 in 34 nm
                                                                               M3 pads
V4.M5.AUX.2     21,445    21,445    31,420    (2.659, -0.012)                  the power grid's 24 nm V4 under
                                                                               120 nm M5 straps
V5.M6.AUX.2     11,055    11,051    17,213    (0.048, 15.552)                  the rule looks for a V5 flush with
                                                                               vertical M6 edges, and the platform
                                                                               runs M6 horizontally
V6.M7.AUX.2     0         0         84,280    top (1.750, 1.367)               the top grid's 32 nm V6 arrays under
                                                                               544 nm M7 straps
all             44,398    44,394    153,765
==============  ========  ========  ========  ===============================  ======================================

The router's own check, with the platform's LEF rules, finds none of the wiring markers (its count is 0 at both 1.4
levels, and its final report of the 1.5 bank is empty). ACTIVE.LUP.1 gives no marker on any level.

The 1.4 stage markers
---------------------

This list closes SC-4 for release 1.4. The changed-window comparison of release 1.4 found 225 markers in the 1.4 bank
and 220 in the 1.4 top that their bases lack. The flat whole-die runs of the two levels and their bases, compared by
rule and place (``make drc-die-stage DRC_DIE_STAGE_DIR=/var/cache/bct-b14/drc_die``), give the same markers on the
whole die: 225 new and 18 gone in the bank, 220 new and 8 gone in the top. We ran the changed-window comparison again
(``make drc-die-windows``, five at a time, 683 s on the bank and 369 s on the top). It judged the same 6,661 and
14,710 base markers and found the same 225 and 220 new ones, and the two lists match marker for marker (rule, place
within 5 nm, class and master). ``make drc-die-stage`` names each with its class and cause (``bank.stage.txt`` and
``top.stage.txt`` in the build):

=======================  ==============  ========  =======
Class and cause          Rule            Bank      Top
=======================  ==============  ========  =======
library, SDFHx1_R        LIG.S.4-5       30        14
library, SDFHx1_R        M1.S.2          30        14
library, TIEHIx1_R       LIG.LISD.S.7    60        44
library, TIEHIx1_R       V0.S.1          15        11
library, TIELOx1_R       LIG.LISD.S.7    60        44
library, TIELOx1_R       V0.S.1          15        11
library, DFFASRHQNx1_R   LIG.SDT.S.8     0         11
library, DFFASRHQNx1_R   V0.S.1          0         11
library, DFFASRHQNx1_R   V1.S.4          0         22
router, parallel run     M4.S.5          2         26
router, parallel run     M5.S.5          0         2
V5 on horizontal M6      V5.M6.AUX.2     13        10
all                                      225       220
=======================  ==============  ========  =======

The library markers are the spare masters' own layouts, each exactly as the master carries it alone. The others lie
on the spare stages' wires: the M4.S.5 and M5.S.5 markers come in pairs, the two edges of one short parallel run
between wire ends on adjacent tracks, so the bank has one such place, (79.480, 7.032), and the top thirteen, at
(16.549, 32.856), (16.568, 32.904), (17.773, 93.000), (321.832, 107.544), (322.336, 106.248), (322.873, 102.024),
(322.933, 100.008), (323.017, 102.072), (323.089, 95.160), (327.052, 161.352), (327.608, 106.344),
(329.221, 106.104) and (330.148, 94.152), with the M5 pair at (326.808, 172.837). The V5.M6.AUX.2 markers are the
stage's new V5 cuts, bank at (30.528, 18.048), (45.024, 18.048), (45.744, 18.048), (68.544, 15.936), (76.704, 15.936),
(76.704, 17.216), (77.712, 17.216), (81.120, 15.552), (81.216, 15.552), (82.752, 17.216), (83.280, 17.216),
(275.520, 11.008) and (287.664, 11.008); top at (14.928, 92.992), (17.472, 92.992), (318.768, 172.800),
(323.136, 106.880), (324.336, 95.232), (324.480, 106.880), (325.296, 106.432), (326.592, 106.432),
(326.832, 172.800) and (330.192, 94.336). None of the 445 is fixed.

1.5 bank against 1.4 bank
-------------------------

``make drc-die-metal`` compares the 1.5 bank's markers with the 1.4 bank's by rule and place on the whole die, every
side within 5 nm. It fails on the GDS of 18:47: the 1.5 bank has 4 markers that the 1.4 bank lacks, and 8 of the 1.4
bank's are gone (2 M4.S.5, 2 M5.S.5 and 4 V5.M6.AUX.2, between (44.6, 16.9) and (61.5, 17.0)). The 4 new markers are
two pairs of M4.S.5 edges, so two places where line ends on adjacent M4 tracks run side by side for 1 nm, each at a
via pad on a net that the metal-only stage routed again (``changed_nets.txt`` of the 1.5 bank):

=============  =====================  ====================================================================
Rule           Place (um)             Wires
=============  =====================  ====================================================================
M4.S.5         (149.644, 21.048)      a wire of ``_15315_`` ends at x 149.645 on the track below one that
                                      starts at 149.644
M4.S.5         (150.400, 18.504)      a wire of ``_04813_`` ends at x 150.401 on the track below one that
                                      starts at 150.400
=============  =====================  ====================================================================

The router's own check of the 1.5 bank (``reports/final_drc.rpt``) is empty, as it knows no such rule. The platform's
M4 rules (a spacing table by width, end-of-line and corner spacing) set no least parallel run between line ends on
adjacent tracks. These markers are the metal-only stage's to fix. What was tried: the stage first routed its nets up
to M6, which gave the 38 markers of the GDS of 17:24 below, and now routes them up to M5, which removed the 36 of
V5.M6.AUX.2 and left these two M4.S.5 places. After the release, a routing of the changed nets in a working folder with M4's global-route
capacity taken away (``set_global_routing_layer_adjustment M4 1.0``) still put 260 um of them on M4, since the
router's pin access and its own passes use the layer, so it would not have kept them off M4; it was not checked with
the deck and is not part of the release. Moving the two line ends by hand was not tried: each try needs the stage, a
whole-die run of about 25 minutes and a new release run of about an hour, which did not fit this release.

The GDS of 17:24 had 38 markers that the 1.4 bank lacks, all on the same rerouted nets: 2 M4.S.5 (one place,
(154.405, 19.320), 28 nm of parallel run on ``_15315_``) and 36 V5.M6.AUX.2, the stage's new V5 cuts on horizontal
M6, each at a VIA56 of a rerouted net (14 on ``_04813_``, 6 on ``mshr_stall_west_n``, 6 on ``net4973``, 5 on
``_15315_``, 3 on ``_06427_`` and 2 on ``net1836``). No V5 on a horizontal M6 can meet V5.M6.AUX.2, since the deck
looks for vertical M6 edges flush with the cut. The GDS of 18:47 has none of these 38.

The 1.5 top
-----------

The 1.5 top is the routed 1.4 top DEF unchanged (``8a320975bd6e``) holding the 1.5 bank, whose LEF abstract is
byte-identical to the 1.4 bank's (``c3b46dfb9c85``). ``make drc-die-top-metal`` draws the 1.5 top's GDS
(``4de076aa6837``, written at 18:49, and before it ``b12041b6489a`` of 17:25) with its banks from that abstract and its memories from their LEF, as the 1.4 top's run did, and
holds the die to the 1.4 top's: for both GDS files the two dies are byte-identical (``b6789f9d99ba``), so the 1.4 top's markers are the
1.5 top's. Its bad input (``make drc-die-top-metal-bad``) holds the 1.3 top against the 1.4 top and fails on 21
layers that differ.

Each level against its base
---------------------------

``make drc-die`` and ``make drc-die-bad`` keep their meaning and now read tiled runs. The bases ran in tiles beside
the levels (1.2 bank ``03ec7d672d01``: 1,412 s, five at a time, from 18:52; 1.3 top ``765518b689ba``: 988 s, five
at a time, from 19:17). ``make drc-die-bank`` and ``make drc-die-top`` give the same result as the flat whole-die
runs: 225 new, 55,334 kept and 18 gone in the bank, 220 new, 118,399 kept and 8 gone in the top, every kept rule
with a cause.

The comparison's bad input did not fail as it should at first. Its M3 rectangle, 18 nm wide and 10 nm from a wire,
gives no marker at all, flat or tiled: the deck's M3.S.1 drops every gap whose region touches a short edge, and the
rectangle's ends are short edges. The rectangle is now 10 nm wide and 100 nm clear of other metal. On the bank base
with it (run of 1,363 s, six at a time, from 20:02) the comparison finds one new marker, M3.W.1 at the rectangle,
and nothing else, and the pin check fails on the bare pin alone, so ``make drc-die-bad`` passes.

Not run or not met
------------------

* From 19:36 to 20:00 the 1.5 bank's run (six at a time) and the bank base's bad copy (five at a time) ran together,
  up to 11 runs of one thread: a class target, started by hand, began the 1.5 bank's run anew because its GDS had
  changed, beside a run already going. That broke the limit of six threads for those 24 minutes, and memory was not measured then; at
  about 1.2 GB a tile and 4.2 GB a latch-up run, it may have passed 18 GB. Every other run kept to six threads.
* The 1.5 bank has 4 markers that the 1.4 bank lacks, two M4.S.5 places (section 1.5 bank against 1.4 bank);
  ``make drc-die-metal`` fails on them, and none is fixed. The routing up to M5 removed the V5.M6.AUX.2 markers of
  the first 1.5 layout; no other fix was tried.
* The 445 markers that the 1.4 stages added are named with their causes, and none is fixed.
* The causes are given per rule and were checked at one place of each rule on each level, not at every marker.
* The window checks compare the rules that run in tiles. The whole-die rules (ACTIVE.LUP.1, GATE.AUX.2, ACTIVE.AUX.3)
  are compared only in the whole-die comparisons with the 1.4 flat runs; on the 1.5 bank they ran on the whole die
  and were not compared with another run.
* The masters alone cannot show ACTIVE.LUP.1, which is therefore never the library's; it gives no marker anyway.
* The masters' own check (no marker between two masters) has no bad input.
* The deck's grid section (``OFFGRID = false`` in the deck) does not run, by the deck's own setting.
* The top's run record shows only the second of its two calls; the first is described under Runs.
