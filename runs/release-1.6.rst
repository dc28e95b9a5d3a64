Release 1.6: the second floorplan
=================================

Release 1.6 is a derivative. It lays the function of release 1.5.1 out again from RTL, with the bank widened from
291.33 um to 292.41 um so that both levels meet 53% +- 2 utilization, and the die, the top's ports, pins and pin
order kept as at RTL freeze (specification, section Second floorplan). Release 1.5.1 stays the design whose outlines
are those of RTL freeze. This record holds the release run, the floorplan arithmetic against the measured figures,
the strips' fill and the channel crossings, the sign-off of both levels and the whole-die DRC comparison.

Release run
-----------

``make signoff`` ran in a clean clone of commit ``bbcb53f`` into an empty build folder, started at 06:07. It rebuilt
the five bases and the 1.5.1 layouts, and stopped at 06:34 inside the 1.5.1 bank's metal-only stage, whose proof of
the edited netlist against the 1.5 RTL ended INCONCLUSIVE:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, ...
   equivalence of build/bct_bank_metal/edited.v: exit 2 after 930.80 s, 896376 kB

The working build had proved the same inputs (job file and every input file byte for byte) in 30 s at 04:00. Three
more calls of ``make signoff`` in the same clone ran the proof again and were stopped by hand after about 400, 150
and 90 s, undecided; in the last two the search had already noted that no port showed the registers' differences,
the state in which the first call ended. A copy of the working build's inputs, and copies at 1 and 4 threads and with
the reset named, stayed undecided for 60 to 240 s and were stopped too. The machine ran the fp2 DRC and a CI run
beside it (load 9 to 20). The proof's outcome on these inputs is therefore not repeatable, as release 1.5.1's run had
already seen.

The frozen starts need the 1.5.1 bank's layout, not the proof, which is a check of release 1.5.1. Commit
``04773c5`` makes ``make signoff`` build the starts with ``METAL_EDIT_PROOF`` empty, so that the stage routes
without waiting for the proof, and keeps the proof in ``make signoff-1.5.1``. The release run went on at 06:54 with
``make signoff`` at ``04773c5`` in the same clone and build folder, which rebuilt nothing that was built (the stages
redo on a change of their inputs' content) and checked every start's DEF against the released one:

.. code-block:: text

   === summary
     pass metal-bases-identical
     pass fp2-identical
     pass signoff-run-bank-fp2
     pass signoff-run-top-fp2
     pass fp2-flat-timing
     pass fp2-budgets
     pass fp2-own-checks
     pass fp2-views
     pass fp2-check-views-sdc
     pass fp2-model-vs-flat
     pass fp2-stall-gates
   11 passed, 0 failed
   make signoff exit 0 Sat Dec 26 09:06:08 UTC 2026

The continued call ran from 06:54 to 09:06 (2 h 12 min): the fp2 layouts, then the bank's sign-off run (about 33
minutes), the top's (about 32 minutes) and the hand-off steps (about 56 minutes, two threads a session). The first
call's 27 minutes built the bases and the 1.5.1 layouts up to the proof.

The five bases were byte-identical (``8151aa584417``, ``d49290d96e7a``, ``443c1bbe36a9``, ``577e1adc4402``,
``8a320975bd6e``), and so were the frozen starts, the 1.5.1 bank (``95ddb4ac36de``) and top (``8a320975bd6e``),
and the four fp2 layouts (``fp2-identical``).

CI (``.ci/run``) from a clean clone with an empty home folder: 21 passed, 0 failed at ``406977e``, the first commit
with the CI step of the fp2 bank (``fp2-bank-check``), in 2 h 13 min beside the working build's sign-off runs. A
second CI run at ``04773c5`` was stopped in its first step, to leave the machine to the release run. The commits after
``406977e`` change the sign-off targets of ``make signoff``, the metal-only stage's proof switch (whose default keeps
the stage as it was), records and documents, none of which CI runs.

Layouts
-------

Both levels were built from the 1.2 RTL with the 1.3 and 1.5 patches (the MSHR stall flag is logic here, not
spares) under the 1.5 constraints, through synthesis, floorplan, placement, scan, clock tree, routing and repair, at
six threads, with every stage's database saved. The spares then went in at the stage that the specification's
section Spare cells names, after routing, as at release 1.4. Three builds gave the same DEFs byte for byte: the
working build of the first floorplan runs, the working build of this record on a new machine, and the release run.

==========================  ==================  ==================
Layout                      DEF                 GDS
==========================  ==================  ==================
fp2 bank                    ``cdc97b7acf17``
fp2 bank with spares        ``27d1e971bed3``    ``6fdc344bfa1c``
fp2 top                     ``cd7f857979db``
fp2 top with spares         ``d8142ad1f088``    ``b101a9c16eb7``
==========================  ==================  ==================

The frozen starts, the 1.5.1 bank (``95ddb4ac36de``) and top (``8a320975bd6e``), and the five bases were rebuilt from
the tree in the same run and checked byte for byte (``metal-bases-identical``, ``fp2-identical``).

.. figure:: ../doc/images/bct_top_fp2.png

   The fp2 top with its spares in red, DEF ``d8142ad1f088`` (``make fp2-layout-images``).

Floorplan arithmetic against the measured figures
-------------------------------------------------

The width was derived from the fp2 build's own areas (specification, section Second floorplan). The final layouts
give these areas (``make fp2-checks``, own utilization check):

=====================  ==================================  ==============  ===========  ===========
Level                  Cells (with taps) and macros        Spares          Area left    Utilization
=====================  ==================================  ==============  ===========  ===========
fp2 bank               4,203.4 + 5,705.7 = 9,909.1 um2     31.5 um2        18,237.6     54.33%
                                                                                        (54.51%)
fp2 top                4,417.0 + 1,638.6 = 6,055.6 um2     24.3 um2        11,860.7     51.06%
                                                                                        (51.26%)
=====================  ==================================  ==============  ===========  ===========

The bank's final figure is the one that the arithmetic predicted (54.33%), because the width was taken from this
build's final bank. The top was predicted at 50.61% after its clock tree with a placement at 72%; placed at 80% and
repaired, it ends at 51.06%, 0.45 points higher. With the final areas, every gcell-legal width in the locked range
keeps both levels inside their bands:

===============  ===============  ===============
W (gcells)       bank (spares)    top (spares)
===============  ===============  ===============
292.41 (513)     54.33% (54.51%)  51.06% (51.26%)
292.98 (514)     54.23% (54.40%)  51.68% (51.88%)
293.55 (515)     54.12% (54.29%)  52.31% (52.52%)
294.12 (516)     54.02% (54.19%)  52.96% (53.17%)
294.69 (517)     53.91% (54.08%)  53.63% (53.84%)
===============  ===============  ===============

By utilization alone 294.12 um would be nearest 53% at the top, but the strips' routing ruled out every split wider
than 292.41 um at the first floorplan's placement density of 72%, and the wider splits were not laid out again at 80%
(specification, section Second floorplan). No exception of the requirement is needed: no own check misses.

Strips and channel
------------------

The strips' row fill, measured as the top closure measured the east strip's 63% (``make fp2-strips``):

===================  ===================  ===================
Top                  West strip           East strip
===================  ===================  ===================
1.5.1                49.3% (62.0% rows)   52.5% (64.4% rows)
fp2, final           51.0% (64.9% rows)   51.9% (63.6% rows)
===================  ===================  ===================

The nets that cross the north channel, of 267 tracks (``make fp2-channel``):

===========  ===========  ===========  ===========  ===========  ===========  ===========
x (um)       30           60           100          150          250          310
===========  ===========  ===========  ===========  ===========  ===========  ===========
1.5.1 top    135          99           30           23           36           48
fp2 top      213          174          116          30           17           30
===========  ===========  ===========  ===========  ===========  ===========  ===========

The fp2 top carries 58% more nets at the channel's west end, because the ingress and the ring interface now sit
under the north pins in a strip 0.82 um narrower and reach east to the banks along the channel. It routes without
overflow at global route and with no violation after the first detailed-route call. Neither strip ends fuller than
the east strip's 63% by the top closure's measure.

Sign-off
--------

Both sign-off runs of the release run carry the release bars (``--release``), so each gives its level's verdict and
the release's at once:

.. code-block:: text

   signoff run signoff/bct_bank_fp2.toml --release --out build/signoff/bct_bank_fp2
   SIGNOFF PASS bct_bank_fp2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff run signoff/bct_top_fp2.toml --release --out build/signoff/bct_top_fp2
   SIGNOFF PASS bct_top_fp2: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check is not applicable in a clone that has no locked limits beside it. In the working build the same
layouts gave SIGNOFF PASS with the lock check passed (bank 30 checks; the top's run with ``--record``, 30 checks,
which wrote its 29 figures into ``runs/signoff.csv``).

The frozen checks start from the 1.5.1 layouts that the release run rebuilt. Each kept item is unchanged, and the
cell figures, which have no bound here, show that both levels were laid out again:

=================  ===================  ===================
Figure             fp2 bank             fp2 top
=================  ===================  ===================
ports              0 changes            0 changes
pins                                    0 changes
pin order          0 changes            0 changes
outline                                 0 changes
cells added        2,423                1,385
cells removed      2,386                2,097
cells resized      16,925               8,139
cells moved        26,168               19,621
nets rerouted      30,009               23,244
=================  ===================  ===================

Slack against release 1.5.1 (sign-off runs, worst over corners):

=============  ===========  ===========  ===========  ===========
Level          setup 1.5.1  setup fp2    hold 1.5.1   hold fp2
=============  ===========  ===========  ===========  ===========
bank           +38.5 ps     +16.8 ps     +11.1 ps     +11.8 ps
top            +22.4 ps     +12.9 ps      +10.9 ps     +9.5 ps
=============  ===========  ===========  ===========  ===========

The bank loses 21.7 ps of setup. Its worst path at SS, TT and FF is the one named in the specification's section
Bank floorplan, ``lk_valid`` to ``u_input.stage_data[63]``: ``lk_valid`` feeds the admission counters and the input
stage's enables directly. In the fp2 bank the path runs from the west pin through two gates (OAI21, OA21), six
buffers, the AO32 of the data mux and a hold buffer to a register at (121.1, 14.9) um, 121 um from the pin, so the
cause is the fanout's spread along the wider bank. We did not compare it stage by stage with the 1.5.1 bank's path in
this release. The path meets its input budget, and taking the counters from a registered admit stays open as before. The top loses 9.5 ps, within the 10 ps that would need a cause. Its worst path is
``hit_ready`` to ``u_egress.hit_data[37]``, which runs through eight hold buffers that the repair put on the input
for hold at FF; flat timing gives the same endpoint +0.6 ps (hand-off steps below).

Hand-off steps
--------------

The hand-off steps of the release run, on the fp2 layouts with their spares:

================================  ==========================================================================
Step                              Result
================================  ==========================================================================
flat timing                       func SS setup +0.6 ps, hold +28.5 ps; FF hold +5.2 ps; shift SS setup
                                  +1,115.0 ps
budgets                           9,936 pin checks in the four positions pass, with the budgets of 1.5.1
own checks                        10 of 10: utilization (bank 54.33%, 54.51% with spares; top 51.06%,
                                  51.26%), SLVT (2.78%, 3.58%), scan (4 and 20 chains, shift run), reset,
                                  hit latency 11 in every bank, pin orders (bank west 267, east 149; top
                                  west 180, east 148, north 127), IR sum (1.31% VDD, 1.34% VSS), clock tree
                                  (bank pins within 4.6 ps, banks 5.9 to 10.5 ps before the top's latest
                                  registers), spares (none used; bank within 45 um, top within 60 um), bank
                                  pins' gcells (none of 1,664 pins in a cut gcell)
views and check-views-sdc         views of both levels from the fp2 layouts, one corner a session; 12
                                  sessions, every group within 1 ps of sign-off
model-vs-flat                     21,672 arcs, none looser than flat by more than 5 ps (worst 4.5 ps,
                                  ``scan_in[19]`` setup at FF)
MSHR stall on final netlists      passes with the fp2 bank's final netlist in each bank position
mutants (sign-off draw)           bank 28 of 30, 19 of 20; top 28 of 30, 18 of 20; the survivors are those of
                                  release 1.5 (bank 18, 28, 107; top 5, 9, 97, 99)
================================  ==========================================================================

Flat timing's worst setup path is the top's sign-off worst, ``hit_ready`` to ``u_egress.hit_data[37]``, at +0.6 ps
against sign-off's +12.9 ps. It is met, and it is the thinnest margin of the release. Sign-off's bench and gate-level
runs give hit latency 11 in every bank and 1.000 lookups a cycle at both levels, and coverage passes at both.

Whole-die DRC
-------------

We ran the flow's KLayout deck on the whole die of the fp2 bank and top with their spares and of the 1.5.1 bank,
in tiles of 40 um with a 2 um halo and the far-reaching rules on the whole die, as at 1.5. Every run held one thread,
at most four at a time from the machine's pool (``DRC_MACHINE_SLOTS=4``, ``DRC_DIE_JOBS=4`` on every command
line), and ``free -g`` showed 31 to 44 GB available before each start. Every marker of both fp2 levels is classed
as at 1.5, the library's by master and the others by rule with its cause, from ``scripts/drc_die_causes_fp2.toml``.
That file keeps the release 1.5 causes and gives each rule a place in each fp2 level, read on the shapes there
(the 1.4 places of seven bank rules hold no marker in the wider bank). ``make fp2-drc-compare`` sets each level's
counts beside the 1.5.1 level's and fails on a rise outside the library class that has no cause of its own. The
scripts and causes are at commit ``5ca271a``.

.. code-block:: text

   stitch: build/fp2/drc_die/bank/die.lyrdb, 57105 markers of 14 rules, 40 joined from pieces at tile edges
   stitch: build/fp2/drc_die/top/die.lyrdb, 170299 markers of 19 rules, 318 joined from pieces at tile edges
   stitch: build/fp2/drc_die_base/bank/die.lyrdb, 55560 markers of 14 rules, 45 joined from pieces at tile edges
   PASS drc-die-classes bct_bank: 11174 library markers in 11 masters, 45931 others of 9 rules
   PASS drc-die-classes bct_top: 17171 library markers in 12 masters, 153128 others of 13 rules
   PASS drc-die-rule-counts bct_bank: 57105 markers of 14 rules (55560 of 14 in 1.5.1), 7 rules rise outside the library class
   PASS fp2-drc-compare (bank)

=====================  ========================  ========================  ========================
Run                    fp2 bank                  fp2 top                   1.5.1 bank
=====================  ========================  ========================  ========================
GDS (SHA-256)          ``6fdc344bfa1c``          ``b101a9c16eb7``          ``4bcaff23d560``
run folder             ``fp2/drc_die/runs/``     ``fp2/drc_die/runs/``     ``fp2/drc_die_base/runs/``
                       ``bbb4b0038845fd49``      ``658c5b91d7d10d32``      ``43a7c621b3e0ce54``
ACTIVE.LUP.1           5,141 s, 4.2 GB           1,977 s, 6.9 GB           5,077 s, 4.2 GB
all runs               14,209 s                  10,387 s                  14,428 s
=====================  ========================  ========================  ========================

The run folders lie under the build (``/var/cache/bct-b16``). The two bank latch-up runs first stopped at the
tile time-out of 3,600 s, in the deck's ``not_interacting`` of that rule, on a machine shared with sign-off runs (at
1.5 they took about 1,400 s). They ran again with ``DRC_DIE_TILE_TIMEOUT=7200``, keeping the finished tiles,
and ended with no marker. The fp2 bank's run record shows both calls.

Bank
~~~~

==============  ======  ======  ================  ==================================================================
Rule            1.5.1   fp2     Class             Cause of the rise
==============  ======  ======  ================  ==================================================================
GATE.S.1        66      99      other             nine rows hold a gate short of both neighbours, against six, at 11
                                                  markers each: five FILLERxp5 beside taller gates and four short
                                                  first gates of OA332x1 or AO332x1
LIG.LISD.S.7    696     696     library (ties)
LIG.S.4-5       5,016   5,017   library (SDFH)
M1.S.2          5,019   5,022   library (SDFH)
M4.AUX.3        2,066   2,066   other
M4.S.3          29      45      other             more signal wires of the new route end beside a grid pad (29 markers
                                                  on the grid pads' tips, 16 on the facing wire tips)
M4.S.4          17      25      other             the same line ends as M4.S.3
M4.S.5          1,582   1,798   other             the route ends more wires on M4 at via pads: 34,771 M4 segments
                                                  against 33,448, signal VIA34 41,997 against 40,554
M4.W.2          9       9       library (memory)
M5.S.5          354     426     other             29.5 mm of M5 in 15,465 segments against 27.1 mm in 14,309, and
                                                  9,448 VIA56 against 8,527
V0.S.1          430     430     library
V2.M3.AUX.2     7,780   7,780   other
V4.M5.AUX.2     21,445  21,720  other             the grid's V4 cuts: 10,856 two-cut stacks and 8 single VIA45
                                                  against 10,691 and 63, so 330 cuts more and 55 fewer
V5.M6.AUX.2     11,051  11,972  other             every marker beyond the grid's 2,524 cuts is a signal VIA56, and the
                                                  fp2 route places 9,448 of them against 8,527
all             55,560  57,105  
==============  ======  ======  ================  ==================================================================

The causes of the rules themselves are those of release 1.5 (run record *Whole-die DRC, release 1.5*, section
Markers by class). GATE.S.1 now names every short gate: the fp2 bank shows the first gate of OA332x1 stopping at
273.5 nm beside 275 nm gates, as well as FILLERxp5 at 275 nm beside 275.5 nm gates. The via and wire figures come
from the two banks' final DEFs. The V4 and V5 rises equal the added cuts exactly. The four line-end rules rise
because the fp2 bank was routed again from RTL, and the added width (1.08 um) accounts for none of it.

Top
~~~

The 1.5.1 top's drawn die is byte for byte the 1.4 top's (run record *Whole-die DRC, release 1.5*, section The 1.5
top: the banks are drawn from their LEF abstract, which release 1.5.1 keeps byte-identical), so its counts are those
of the 1.4 top's whole-die run in that record. A run of the 1.5.1 top itself was started
(``fp2/drc_die_base/runs/45b1fc1f1ac37b26``, GDS ``26d91708c0ca``) and stopped before its end, with 17 of its 63
tiles done, and was not started again for lack of time.

=============  =======  =======  ========================  ======================================================
Rule           1.5.1    fp2      Class                     Cause of the rise
=============  =======  =======  ========================  ======================================================
GATE.S.1       44       11       other
LIG.LISD.S.7   688      688      library (ties)
LIG.S.4-5      8,000    8,000    library (SDFH)
LIG.SDT.S.8    17       17       library (DFFASR)
M1.S.2         8,002    8,002    library (SDFH)
M4.AUX.3       3,924    3,924    library 148, other 3,776
M4.S.3         143      84       other
M4.S.4         65       44       other
M4.S.5         2,380    2,488    other                     the fp2 route puts more wire on M4 (42.4 mm in 43,038
                                                           segments against 37.7 mm in 40,965, and 54,310 signal
                                                           VIA34 against 51,103), so more line ends meet on
                                                           adjacent tracks
M4.W.2         9        9        library 5, other 4
M5.S.5         630      596      other
M5.W.2         4        4        other
M6.W.2         4        4        other
V0.S.1         277      277      library
V1.S.4         34       34       library (DFFASR)
V2.M3.AUX.2    13,802   13,802   other
V4.M5.AUX.2    31,420   31,420   other
V5.M6.AUX.2    17,213   17,087   other
V6.M7.AUX.2    84,280   83,808   other
all            170,936  170,299
=============  =======  =======  ========================  ======================================================

The library rows of the 1.5.1 column are the 1.4 top's markers by master summed per rule (17,171 in all), and they
equal the fp2 top's rule by rule. Only M4.S.5 rises outside the library class, and its cause is
in ``scripts/drc_die_causes_fp2.toml``. Every fp2 top marker is classed with a cause, and each rule that fires
outside the library class holds a marker at its place in the top.

Bad input
~~~~~~~~~

``make fp2-drc-compare-bad`` copies the fp2 bank's run with one more marker of the first rule outside the library
class that does not rise, and the comparison must fail on that rise alone:

.. code-block:: text

   raise: M4.AUX.3 in bct_bank from 2066 to 2067 outside the library class (2066 in the earlier release), 1 copies at (35.5108, 20.3988)
     FAIL M4.AUX.3 rises from 2066 to 2067 outside the library class and scripts/drc_die_causes_fp2.toml names no cause of the rise
   PASS fp2-drc-compare-bad

Not run or not met
~~~~~~~~~~~~~~~~~~

* The 1.5.1 top's whole-die run stopped before its end, so ``make fp2-drc-compare`` on both levels was not run; the top's
  comparison above is made by hand against the 1.4 top's recorded counts. Its first call was stopped by hand after three tiles, to leave the pool to the fp2 runs, and
  it was started again later, keeping those tiles. ``make fp2-drc-compare FP2_DRC_LEVELS=bank`` passed.
* The two bank latch-up runs timed out once at 3,600 s and passed with a limit of 7,200 s. The 1.5.1 bank's first
  call was stopped by hand after that time-out, so its record shows only the second call.
* The rise causes rest on counts of markers and of the DEFs' vias and wire segments, and each cause was read on the
  shapes at one place per rule and level, not at every marker. The 1.5.1 bank's GATE.S.1 places were not read one
  by one; six places of 11 markers follow from the count.
* None of the markers is fixed.

What was not run
----------------

* The metal-only stage's proof of the edited 1.5.1 netlist, inside the build of the frozen starts, as described
  under Release run. ``make signoff-1.5.1`` keeps it, and was not run for this release.
* The proofs of the surviving mutants: the 27 setups of ``make stall-formal`` ran in the working build, by hand in
  seven groups side by side, after a first call of the target under a load of about 25 had been stopped on three
  time-outs. 26 ended as expected (``bank107`` proved in 512 s, its fault refuted in 230 s). ``bank18`` timed out at
  its 600 s limit, in the groups and again alone beside the release run's view checks, so its proof stands from
  release 1.5's run (run record *Release 1.5*), on the same sources. ``make stall-formal-fill-queue`` was not run
  again.
* ``make fp2-drc-compare`` was run on the bank only; the top's comparison above is by hand, against the 1.4 top's
  recorded counts, because the 1.5.1 top's own whole-die run stopped before its end.
* The earlier releases' sign-off runs (``make signoff-1.5.1``, ``signoff-1.4``, ``signoff-1.3``) were not run again.
  Their layouts were rebuilt byte for byte by the release run's starts.
* The wider splits that utilization alone would favour were not laid out again at 80% placement density.
