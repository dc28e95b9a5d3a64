Strathspey-BCT release notes
============================

Release 1.7
-----------

Release 1.7 mends three faults of the 1.6 RTL and the derate that flat timing gave the banks' memories, in one layout
round. Both levels are laid out again from the RTL in the second floorplan, with their spares, and signed off at both
levels (run record *Release 1.7*). The die, the ports, pins, pin order and outlines of both levels are those of release
1.6, which sign-off's frozen check compares with the release 1.6 layouts, built by the make of commit ``50486ff``.
``make signoff`` from a clean clone ended with SIGNOFF PASS on both levels under the release bars and all 12 steps
passed, at commit ``1b06b7d`` after a first call at ``42bf338`` whose top record was stale. The tag ``v1.7`` marks the
commit of this release's records.

What changed
~~~~~~~~~~~~

* **Salt change (interface, Registers).** After an accepted VOLUME write that changes the salt, lookups are held at
  the west port register, with ``lk_ready`` low, until every write lookup that read the table before it has had its
  descriptor accepted on ``hit_*``. A READ of a block that the new salt moves to another bank is then accepted on
  ``be_*`` only after the earlier write descriptors, so the cached copy holds the written data. The ring response
  is not held.
* **Victim window (specification, Pseudo-LRU and victims).** A mark is seen by the victim choice of lookups that
  enter the bank five or more cycles after the marking lookup, and the ways allocated by the four lookups ahead
  count as filling. A read miss two to four cycles behind a write-allocate of its set no longer takes the way just
  allocated. A HIT, a read allocation and a write-allocate mark their way, and no other lookup changes the tree. The
  RETRY for a set with no way to take still needs nine MSHR entries (specification, Retry).
* **LOOKUPS.** Each lookup is counted once, as it leaves the west port register.
* **Flat timing.** The banks' memories carry the 10% derate of the specification's section Clocking in flat timing
  and in the comparison of the top's views with it (``constraints/bct_top.flat.sdc``).
* **Documents.** The interface note states the OK response's data, that a VOLUME write ignores bits 31:12, the
  ``ring_clk`` edge count after core ready, when an MSHR stage sees a READ_DONE and a FILL_ANSWER, and busy answers
  for stations 1 to 15 while the core is not ready.
* **Sources.** The 1.3 and 1.5 patches are applied to the tree's sources. The ECO, spare and metal-only stages and
  the sign-offs of releases 1.3 to 1.6 run at commit ``5d5195a`` (tag ``v1.6``).
* **Hand-off.** The bank's LEF abstract is byte for byte that of release 1.6. Its Liberty views and netlist, and the
  top's views, are made from the new layouts. The port budgets are unchanged.

Known limits
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Limit
     - Figure
     - Run
   * - Salt hold
     - after an accepted salt change every lookup waits until the earlier write descriptors are accepted, so a DMA
       engine that holds ``hit_ready`` low also holds the lookups of other volumes
     - interface, section Registers
   * - Spare scan flops
     - the top's own chains have 5 free places after the salt hold's nine flops, so at most five of the 14 spare scan
       flops can join a chain
     - own scan check, specification section Spare cells
   * - Whole-die DRC
     - the flow's deck was not run on the 1.7 layouts; sign-off's sampled DRC passes at both levels
     - run record *Release 1.7*
   * - Proofs of the surviving mutants
     - 29 of 31 setups ended as expected on a loaded machine; ``bank_queue_reach6`` and ``bank107`` timed out at
       600 s. The proofs of top 5 and 99 feed the ingress a free write acceptance
     - ``make formal``, run record *Release 1.7*
   * - Carried
     - top utilization 0.15 points over its lower bound, spare flops on ``clk`` leaves, about 42 ps of unshared clock
       derate carried by the budgets, the views' insertion-delay arcs without derate, hit latency at its bound, cells
       13.6% over the estimate (135,125 placed with the spares)
     - earlier releases' records

Release 1.6
-----------

Release 1.6 is a derivative: a new layout of the 1.5.1 function with a wider bank, so that both levels meet the
statement of work's 53% +- 2 utilization. The bank grows from 291.33 um to 292.41 um (513 gcells) into the west strip,
and the die, the top's ports, pins and pin order stay as they were at RTL freeze (specification, section Second
floorplan). Both levels are laid out again from the 1.2 RTL with the 1.3 and 1.5 patches under the 1.5 constraints,
with their spares. Release 1.5.1 stays the design whose outlines are those of RTL freeze, and it still builds:
``make signoff`` rebuilds the 1.5.1 layouts as the frozen starts, then lays out and signs off both fp2 levels (run
record *Release 1.6*), and ``make signoff-1.5.1``, ``make signoff-1.4`` and ``make signoff-1.3`` run the earlier
sign-offs. Release 1.6 is built from the sources of commit ``04773c5``, at which the release run
ended with SIGNOFF PASS on both fp2 levels under the release bars and all 11 steps passed. The tag ``v1.6`` marks
``50486ff``, the commit of this release's records; the commit after it only names it here. CI passed at ``406977e`` (21 steps, from a clean clone with an empty home folder) and was not run again
at the tag; the commits after it change the sign-off targets of ``make signoff``, the metal-only stage's proof
switch, records and documents, none of which CI runs.

Outlines and utilization
~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ==========================  ==========================  =========================
Level                  Outline                     1.5.1                       1.6
=====================  ==========================  ==========================  =========================
bank                   292.41 x 62.37 um           54.57% (54.75% with         54.33% (54.51% with
                       (was 291.33 x 62.37 um)     spares)                     spares)
top                    332.046 x 255.42 um,        50.43% (50.63%), under      51.06% (51.26%)
                       unchanged                   its band
=====================  ==========================  ==========================  =========================

Changes of the hand-off
~~~~~~~~~~~~~~~~~~~~~~~

* **Bank abstract.** The LEF is 292.41 um wide in place of 291.33 um. Its 149 east pins move 1.08 um east with the
  edge, and the first VDD and VSS shapes on the south edge move 0.54 um with the centred supply grid. The 267 other
  pins keep their places, and the ports and pin order are unchanged (sign-off's frozen check of the fp2 bank).
* **Bank placement in the top.** Each bank's west edge lies at x = 23.37 um (was 24.192 um), so the west strip is
  23.37 um and the east strip 16.266 um wide. Both pin edges of every bank lie on the router's gcell lines, and no
  bank pin lies in a gcell that a bank edge cuts (``make check-bank-gcells`` passes and is now an own check).
* **Views.** The bank's Liberty views at SS, TT and FF and its netlist are made from the new layout, and the top's
  views from the new top. The port budgets are unchanged: one set closes in all four positions, so no report showed
  a need to derive them again.
* **Unchanged.** The die, the top's ports, pins and pin order (sign-off's frozen check of the fp2 top against the
  1.5.1 top), the RTL, the constraints and the function.

Known limits
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Limit
     - Figure
     - Run
   * - Top utilization margin
     - 51.06% without the spares, 0.06 points over the lower bound; a top that grows less in repair can miss it. The
       wider widths that utilization alone favours (294.12 um) were not laid out again at the 80% placement density
     - ``make fp2-own-checks``, specification section Second floorplan
   * - Setup margins
     - the bank's setup slack falls from +38.5 ps to +16.8 ps on ``lk_valid`` to ``u_input.stage_data[63]``, whose
       fanout runs through six buffers to a register 121 um from the pin in the wider bank; the flat
       timing of the top keeps +0.6 ps on ``hit_ready`` to ``u_egress.hit_data[37]`` (sign-off +12.9 ps on the same
       path, which runs through eight hold buffers)
     - sign-off runs, ``make fp2-flat-timing``
   * - Proof of the 1.5.1 start
     - the metal-only stage's proof of the edited 1.5.1 netlist ended INCONCLUSIVE in the release run and in every
       try after it on the same machine, on inputs that the working build proved in 30 s; ``make signoff`` builds the
       1.5.1 bank as a frozen start without it and checks the DEF byte for byte, and ``make signoff-1.5.1`` keeps it
     - release run, run record *Release 1.6*
   * - Proofs of the surviving mutants
     - the survivors are those of release 1.5 on byte-identical sources; of the 27 setups of ``make stall-formal``
       run again, 26 ended as expected and ``bank18`` timed out at 600 s twice, so its proof stands from release
       1.5's run
     - ``make stall-formal``
   * - DRC markers
     - the whole-die DRC classes every marker of both fp2 levels with a cause; seven rules of the bank and M4.S.5 of
       the top rise against 1.5.1, each with its cause, and none is fixed; the top is compared with the 1.4 top's
       recorded run, whose drawn die the 1.5.1 top shares
     - ``make fp2-drc-compare``, run record *Release 1.6*
   * - Carried
     - spare flops on ``clk`` leaves, about 42 ps of unshared clock derate carried by the budgets, the views'
       insertion-delay arcs without derate, hit latency at its bound, cells 13.8% over the estimate (135,447 placed
       with the spares)
     - earlier releases' records

Release 1.5.1
-------------

Release 1.5.1 signs off the 1.5 top against the start of its last change and removes the markers that the
metal-only stage added to the bank. It changes no RTL and no function: the MSHR stall flag, the spares it uses and
the 19 nets of its change list are those of release 1.5. ``make signoff`` rebuilds the five bases and checks their
DEFs byte for byte, rebuilds the 1.5 bank in a folder of its own (``make metal-1.5``, DEF ``ea4efd8de8ba``), then
makes and signs off the 1.5.1 layouts (run record *Release 1.5.1*). ``make signoff-1.4`` and ``make signoff-1.3``
still run the earlier sign-offs. Release 1.5.1 is built from the sources of commit ``b215867``. The tag ``v1.5.1`` marks ``97359b7``,
whose CI passes (20 steps, from a clean clone with an empty home folder); the commits after it change documents and
records only. ``signoff run --release`` passes on both 1.5.1 levels.

What changed
~~~~~~~~~~~~

* **Frozen check of the top.** The release 1.5 requirement gave the unchanged top a frozen start equal to its final
  layout, which sign-off refuses; that fault lay in the requirement, not in the tool (design review, FP-1). The
  1.5.1 top's frozen check starts from the routed 1.3 ECO top with the 1.4 top's keep list and exceptions, and each
  figure is bounded at exactly the 1.4 top's measured value: 179 cells added, 0 removed, 0 moved, 0 resized and 55
  nets routed again. ``make metal-unchanged`` stays in the release run and fails it on any byte of the top's DEF,
  netlist and SPEF, or of the bank's LEF, that differs from 1.4. The three pending rows of release 1.5 are gone.
* **Line ends of the metal-only stage.** The router knows no minimum parallel run between line ends on adjacent
  tracks (M4.S.5), and the 1.5 routing left two such places (specification, section Metal-only ECOs). The stage now
  routes the changed nets with M4 kept clear at three boxes (``eco/mshr_stall.blockages``) and then extends every
  line end that can be mended along its track (``scripts/metal_line_ends.py``), failing on any place left; none was
  left to extend. The 1.5.1 bank's DEF is ``95ddb4ac36de``; every other net is the 1.4 bank's byte for byte, the
  router's check gives 0 violations, cells added, removed, moved and resized stay at 0 with 19 nets routed again, and
  the LEF abstract is byte-identical to 1.4's.
* **DRC.** The whole-die DRC of the 1.5.1 bank has no marker that the 1.4 bank lacks (55,560 markers, 0 new, 8 gone).
* **DRC threads.** Every KLayout DRC run takes one slot a thread from a pool of six that every process on the
  machine shares (``DRC_MACHINE_SLOTS``), so runs started by different make invocations stay within the limit.
* **Reviews.** Rows FP-1 and FP-4 in the design review, each with its covering run.

Known limits
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Limit
     - Figure
     - Run
   * - Top utilization
     - 50.43% without the spares and 50.63% with them, against 51 to 55%; listed in ``signoff/pending`` under
       ``own-check-top-utilization``; release 1.6 takes it up
     - ``make metal-own-checks``
   * - DRC markers of the 1.4 stages
     - 225 in the bank and 220 in the top that the bases lack, named with their causes, none fixed
     - ``make drc-die-stage``
   * - Prediction of the flag
     - as at 1.5: the bench predicts bit 8 exactly in the ``mshr_stall`` run; elsewhere either value may be allowed
     - verification notes, release 1.5 checks
   * - Equivalence under load
     - the release run's proof of the 1.5.1 bank's netlist against the 1.5 RTL ended INCONCLUSIVE after 799 s on a
       machine at a load of 20, on inputs byte for byte those that release 1.5 proved in 21 s; run again in the
       same clone it proved them in 25 s. The release run counts the step as failed
     - release run, ``make metal-equiv-final``
   * - Carried
     - spare flops on ``clk`` leaves, bank gcells cut by the banks' edges, about 42 ps of unshared clock derate
       carried by the budgets, the views' insertion-delay arcs without derate, hit latency at its bound, cells 14.3%
       over the estimate
     - earlier releases' records

Release 1.5
-----------

Release 1.5 adds the MSHR stall flag, bit 8 of MSHR_BUSY in each bank, as a metal-only change of the routed 1.4 bank on
eight of its spare cells, and runs the flow's DRC deck on the whole die to its end. No cell of either level is added,
removed, moved or resized, and every shape below V1, fill included, stays. The 1.2 RTL, the 1.3 patches and every
earlier release's targets are unchanged: ``make signoff`` rebuilds the five bases (the 1.2 bank and top, the 1.3 ECO
top, the 1.4 bank and top) and checks their DEFs byte for byte, then makes and signs off the 1.5 layouts (``eco/``;
run record *Release 1.5*). ``make signoff-1.4`` and ``make signoff-1.3`` still run the earlier sign-offs. Release 1.5 is built from the sources of commit ``bac6f46``; the commits after it change
documents, the whole-die DRC's scripts and records (which ``make signoff`` does not run), the sign-off records of the
released layout and the CI steps; none of them is a design source or an input of a layout stage. The tag ``v1.5``
marks ``9b6d88e``, whose CI passes (20 steps, run from a clean clone with an empty home folder); the commit after it
only names it here.

What changed
~~~~~~~~~~~~

* **MSHR stall flag.** MSHR_BUSY bit 8 is set at the edge after a cycle in which the bank had no MSHR entry free for
  admission, counting reservations, and is cleared by the core reset only; a ring reset keeps it. Bits 4:0 keep their
  meaning, the other bits read 0, and a write still gives error code 1 and changes nothing (interface, section MSHR
  stall). The flag is set from the bank's MSHR count and reset register alone, one edge late, so no gate follows a
  long path.
* **Spares used.** Five of group ``c4`` beside the MSHR count (``spare_c4_12``, the flag register, ``spare_c4_0``,
  ``spare_c4_7``, ``spare_c4_4`` and the buffer ``spare_c4_10``) and three of group ``w0`` beside the configuration
  station (``spare_w0_2``, ``spare_w0_3``, ``spare_w0_5``); 19 nets change, 8 of them new. The flag register joins
  scan chain 3 at its 393rd place, which grows to 1,248 flops. The bank has 202 of its 210 spare gates and flops
  left, 14 in each group but ``c4`` (9) and ``w0`` (11), with 29 spare scan flops, and every group keeps its two tie
  cells (specification, section MSHR stall flag).
* **Metal-only stage.** ``eco/metal.mk`` applies the change list to the 1.4 netlist and DEF, proves the edited netlist
  equal to the 1.5 RTL, routes the changed nets with every other net held as special wiring, splices their wiring
  into the patched DEF and reads the database from it again. The 1.5 bank's DEF is ``ea4efd8de8ba``, its LEF abstract
  is byte-identical to 1.4 and its Liberty views are new. The 1.5 top is the routed 1.4 top, unchanged, holding the
  1.5 bank.
* **Spare bound once spares are used.** The bound holds for the unused spares; a kind used in a group has a bound of
  80 um in the bank (specification, section Spares in use). The spare check prints the spares left in each group.
* **Whole-die DRC.** The flow's deck ran to its end on the whole die of the 1.4 bank, the 1.5 bank and the 1.4
  top, in tiles of 40 um with a 2 um halo and the far-reaching rules on the whole die, in about 25 minutes a level.
  Every marker is classed, the kit's own by master and the others by rule with a cause, and the 1.4 stages' 225 and
  220 markers are named with their causes, which closes SC-4 for release 1.4 (run record *Whole-die DRC, release
  1.5*). The metal-only stage routes up to M5, which removed the 36 V5.M6.AUX.2 markers of its first routing; two
  places of M4.S.5 remain (below).
* **Reviews.** The requirement's review, rows MC-1 to MC-5, each with its covering run in the design review.

Known limits
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Limit
     - Figure
     - Run
   * - Sign-off of the 1.5 top
     - SIGNOFF OPEN (28 checks pass) and ``--release`` fails: the requirement's ``[frozen]`` table starts from the 1.4
       top, which the 1.5 top equals, and sign-off refuses a start equal to the final layout; the frozen check and
       its figures are pending rows with a ``tool:`` reason, and ``make metal-unchanged`` stands in (DEF, netlist
       and SPEF byte for byte the 1.4 top's)
     - release run, ``signoff/pending``
   * - DRC of the 1.5 bank against the 1.4 bank
     - 4 new markers at two places of M4.S.5 (line ends on adjacent M4 tracks side by side for 1 nm) on nets that
       the stage routed again; the router knows no such rule; not fixed
     - ``make drc-die-metal``
   * - DRC markers of the 1.4 stages
     - 225 in the bank and 220 in the top that the bases lack, named with their causes, none fixed
     - ``make drc-die-stage``
   * - Top utilization
     - 50.43% without the spares and 50.63% with them, against 51 to 55%
     - ``make metal-own-checks``
   * - Prediction of the flag
     - the bench predicts bit 8 exactly in the ``mshr_stall`` run; in 264 of the 399 reads of the other runs a bank
       may have stalled on reservations alone, and either value is allowed there
     - verification notes, release 1.5 checks
   * - Spares near the used groups
     - a used kind reaches up to 66.6 um (bound 80 um for a used kind); two neighbouring groups used for one kind
       would need a new bound in the specification
     - ``check-spares``
   * - Limits carried from 1.4
     - spare flops on ``clk`` leaves instead of tied clocks, the chain room not counted by the spare check, the
       gcells cut by the banks' edges, the unshared clock path (about 42 ps of derate), the views' insertion delay
       arcs without derate, the cell count, the hit latency at its bound
     - release 1.4

Release 1.4
-----------

Release 1.4 puts spare cells into the signed layouts of both levels, so that a later change can be made in metal
alone, and runs the flow's DRC deck on the whole die. It changes no RTL and no function. The 1.2 and 1.3 sources,
scripts and sign-off configurations are unchanged; ``make signoff`` rebuilds the bases first (the bank and top of
release 1.2 and the ECO top of release 1.3) and checks their DEFs byte for byte against the released ones, then makes
and signs off the 1.4 layouts (``spare/``; run record *Release 1.4*). ``make signoff-1.3`` still runs the release 1.3
sign-off. Release 1.4 is built from the sources of commit ``817c9f5``; the commits after it, up to the commit that the tag
``v1.4`` marks, change documents, the whole-die DRC's scripts, which ``make signoff`` does not run, and the order in
which the touched-net list breaks a tie; none of them is a design source or an input of a layout stage. The tag
``v1.4`` marks ``46456b0``, whose CI passes (18 steps, run from a clean clone with an empty home folder).

The project's main branch carries no tags. The releases are marked by these commits:

=======  ===========  ===============
Tag      Commit       Sources built
=======  ===========  ===============
v1.0     ``ea0e627``  ``b395098``
v1.1     ``412abe0``  ``f8ed91c``
v1.2     ``b4552b8``  ``a8ba85a``
v1.3     ``a662a03``  ``2244ff8``
v1.4     ``46456b0``  ``817c9f5``
v1.5     ``9b6d88e``  ``bac6f46``
=======  ===========  ===============

What changed
~~~~~~~~~~~~

* **Spare cells.** Every group holds two ``INVx1``, one each of ``NAND2x2``, ``NOR2x2``, ``AND2x2``, ``OR2x2``,
  ``AO22x1``, ``AO32x1``, ``OAI21x1`` and ``XOR2x2``, two ``BUFx4``, scan flops (``SDFHx1``) and its own
  ``TIEHIx1`` and ``TIELOx1``, all of the regular threshold voltage; the top's groups also hold one
  ``DFFASRHQNx1``, the flop of its reset synchronizers (specification, section Spare cells).

  =====  ======  =====  ==========  =========================================================  ==========  =====
  Level  Groups  Cells  Scan flops  Places                                                     Area        Bound
  =====  ======  =====  ==========  =========================================================  ==========  =====
  bank   15      240    30          seven columns between the tag macros, the input and        31.49 um2   45 um
                                    output stages, six in the rows below the macros
  top    11      179    14          west strip (4), east strip (4), north channel (3)          24.35 um2   60 um
  =====  ======  =====  ==========  =========================================================  ==========  =====

  The top has exactly the 14 free places of its chains as spare scan flops: 11 beside chain 18 (west strip, channel
  and the northern east strip) and 3 beside chain 19 (southern east strip). Inputs are tied to the group's tie cells,
  outputs are open, and the spare flops hang on the ``clk`` leaf of their nearest scan flop, because sign-off's
  constrained check refuses a register clock pin without a clock.
* **Spare stage.** ``spare/stage.tcl`` works on the routed database: it takes the fill out, places each group in the
  room that the fill left with every base cell locked, ties the inputs, hangs the flops on their leaves, routes the
  new nets, runs a repair round on extracted wires with every base cell and spare held (it added no cell at either
  level), fills again and writes the database, DEF, netlist, SPEF and then the GDS. No base cell moved. The router
  touched the wires of 38 nets of the bank and 33 of the top, the ``clk`` leaves that gained a spare flop and
  neighbours of the new pins (``touched_nets.txt`` of each level). The bank's LEF abstract is byte-identical to release 1.2.
* **What a metal-only ECO may use.** Any spare within the bound, joined by wires and vias from V1 up; a used spare
  scan flop joins a chain in metal (SI from a chain flop, its output to that flop's former successor, SE on
  ``scan_en``). Every cell and its place, fill included, stay. It cannot add registers beyond the chains' room (14 at
  the top), a port or pin, a cell of a kind that is not spared, or a timing fix by sizing.
* **Own checks.** The spare distance check (``check-spares``) measures from every design cell to the nearest spare
  of each kind and checks each group's cells and ties; it fails on a layout with one group taken out. The utilization
  check prints the figures without and with the spares; spares count toward the upper bound at both levels, and
  the top's lower bound is judged without them. The scan check exempts a spare scan flop only while its D, SI and SE
  are tied and its clock is on a ``clk`` leaf, and fails on a used spare left off a chain.
* **DRC with the flow's deck.** ``make drc-die`` runs the flow's KLayout deck on the whole GDS of both 1.4 levels
  and their bases, the top with its banks drawn from their abstract, and compares the markers by rule and place;
  ``make drc-die-windows`` does the same on every window that the spare stages changed, in minutes; ``make
  drc-die-masters`` shows the markers that each spare master carries alone. Sign-off's own DRC check judged its
  sampled windows and passes (run record *Release 1.4*, section Whole-die DRC).
* **Reviews.** The requirement's review, rows SC-1 to SC-5, each with its covering run in the design review.

Known limits
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Limit
     - Figure
     - Run
   * - Top utilization
     - 50.43% without the spares and 50.63% with them, against 51 to 55%; the lower bound is judged without them
     - ``make spare-own-checks``
   * - Size of a metal-only fix
     - a group takes up to twelve gates and two registers (one or two at the top); a fix of the size of release 1.3
       (ten registers, thirteen gates) needs four groups or more and is at the limit of a metal-only ECO
     - specification, section Spare cells
   * - DRC with the flow's deck
     - on the changed windows, 225 markers in the 1.4 bank and 220 in the 1.4 top that the bases lack, none fixed:
       210 and 182 are the kit's own layouts of the spare masters, 15 and 38 are router patterns of rules M4.S.5,
       M5.S.5 and V5.M6.AUX.2 that the bases break throughout; the whole-die runs had not ended at the release
     - ``make drc-die-windows``, ``make drc-die``
   * - Spare flops on the clock tree
     - the spare flops load their leaves now (branches of up to 22.4 um); the requirement asked for tied clocks,
       which sign-off refuses
     - spare stage log
   * - Chain room
     - the spare check does not count a group's scan flops against its chain's room; the specification's counts are
       checked by hand against the scan check's chain lengths
     - scan own check
   * - Limits carried from 1.3
     - the gcells cut by the banks' edges, the unshared clock path (about 42 ps of derate), the views' insertion
       delay arcs without derate, the cell count, the hit latency at its bound, the lookup rate with misses, and
       the setup margin of the ECO top, all as in release 1.3
     - release 1.3


Release 1.3
-----------

Release 1.3 gives FLUSH_DONE a tag that names its FLUSH, so that the backend may accept READs while a FLUSH_DONE is
owed (design review row R3-1). The change is a functional ECO of the routed top of release 1.2, with the bank
untouched. The 1.2 sources stay in the tree and ``make`` still builds the 1.2 top byte for byte; the 1.3 top is made
from patches in ``eco/`` applied to a copy, and from the routed 1.2 database by the stages in ``eco/eco.mk`` (run
record *ECO of release 1.3*). Release 1.3 is built from the sources of commit ``2244ff8``; the commits after it, up to
the commit that the tag ``v1.3`` marks, change documents, repair the CI's equivalence job of the placed bank (an edit
made for 1.3 had left it without its synthesis stages, and the proof ended without an answer) and add the patched
bench's four-state runs to CI. None of them changes a design source or an input of ``make signoff``. The tag first
marked ``80e4e26``, on which that CI step failed; it now marks ``a662a03``, whose CI passes (18 steps, run from a
clean clone with an empty home folder). ``make signoff`` from a clean checkout rebuilt the
bank (DEF ``8151aa584417``) and the 1.2 top (DEF ``d49290d96e7a``) byte for byte and made the ECO top (DEF
``443c1bbe36a9``), and gave SIGNOFF PASS on the bank, the 1.2 top and the ECO top; ``signoff run --release`` passes on
the bank and the ECO top (run record *Release 1.3*).

The project's main branch carries no tags. The releases are marked by these commits:

=======  ===========  ===============
Tag      Commit       Sources built
=======  ===========  ===============
v1.0     ``ea0e627``  ``b395098``
v1.1     ``412abe0``  ``f8ed91c``
v1.2     ``b4552b8``  ``a8ba85a``
v1.3     ``a662a03``  ``2244ff8``
=======  ===========  ===============

What changed
~~~~~~~~~~~~

* **Flush tag.** A FLUSH carries a 4-bit tag in ``be_data`` bits 3:0, the tag of the latest FLUSH that the backend
  accepted plus one, and a FLUSH_DONE must echo it in ``fill_data`` bits 3:0. From its FLUSH's edge A on, the block
  takes the first FLUSH_DONE with the tag of its latest accepted FLUSH and drops and counts every other one in
  FILL_DROPS. The tag advances only at an accepted FLUSH. The ports and their widths are unchanged
  (specification, section Flush tag; interface, sections Backend message and Fill completion).
* **Rules for the backend.** Withdrawn: no READ may be accepted while a FLUSH_DONE is owed. New: each FLUSH_DONE
  echoes its FLUSH's tag; FLUSH_DONEs may come in any order, but the backend accepts at most 15 later FLUSHes up to
  and including the edge at which it transfers an earlier FLUSH's FLUSH_DONE; and no FLUSH_DONE may be owed across
  both resets together, that is, across any overlap of ``rst_n`` and ``ring_rst_n`` (integration notes, section
  Neighbours).
* **Resets.** Each reset alone, at any time and one right after the other, keeps the tag. The tag restarts only when
  both resets are low together: ``ring_rst_n`` has a second two-flop synchronizer, on ``clk``, and the tag is cleared
  after both synchronizers have been in reset at four ``clk`` edges in a row. The power-up reset, and the reset after
  scan shift, must hold both pins low together for at least 8 ``clk`` cycles. The ECO's constraints bound the ring
  reset's path to that synchronizer (``set_max_delay 4100`` from the pin to ``clk``) and leave removal there unchecked.
* **ECO.** The patched RTL is synthesized, given the base's scan structure, and taken into the routed 1.2 database by
  the router's netlist update; the new cells are placed beside their logic with no base cell moved, the new registers
  hang on the leaves of their nearest registers, the eight new scan flops join chain 19 (1,989 to 1,997 flops), the
  nets between the strips get buffers at the north channel, and only the changed nets are routed. The change list
  (``eco/changes.txt``, generated) gives 175 cells added, 4 removed, none changed or moved, and 215 nets connected
  differently; sign-off's ``[frozen]`` check counts 412 nets routed again. The equivalence checker proves the ECO
  netlist equal to the patched RTL, and the same check against the 1.2 RTL fails with its 47 unproved points all in
  the flush logic.
* **Verification.** The patched bench's backend accepts READs while a FLUSH_DONE is owed, answers out of order and
  echoes the tag. ``flush_reset`` gains the cases ``stale``, ``third_reset``, ``ring_owed``, ``both_resets``,
  ``wrap`` and ``in_turn``. The third-reset case of row R3-1 fails on the 1.2 RTL (``make eco-third-reset-base``: 26
  old completions accepted as fills) and passes on 1.3. The protocol model with the rule dropped finds that fault in
  the 1.2 model and none in the 1.3 model (``make model-mshr-protocol-norule``, ``make eco-model``). Coverage stays
  at 100% of lines and branches; mutants 28 of 30 and 18 of 20, and the four survivors, the mutations of 1.2, are
  proved equivalent again on the patched RTL (``make eco-formal``, ``make eco-formal-fill-queue``).
* **Reviews.** The requirement's review (rows EC-1 to EC-5) and a review of the changed specification (rows SR-1 to
  SR-5), with LF-7 found while the specification was written; each has its covering run in the design review.

Known limits
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Limit
     - Figure
     - Run
   * - FLUSH_DONE in release 1.2
     - the 1.2 block cannot tell FLUSH_DONEs apart; with the withdrawn rule broken it accepts old completions as
       fills (26 in the third-reset case); release 1.2 keeps the rule
     - ``make eco-third-reset-base``
   * - Resets together
     - any overlap of ``rst_n`` and ``ring_rst_n`` counts as both resets together, so no FLUSH_DONE may be owed
       across it; an overlap under 8 ``clk`` cycles may clear the tag or keep it
     - ``flush_reset`` ``both_resets``, ``in_turn``
   * - Three edges against four
     - a clear after three edges also passes the bench; the margin of the fourth edge rests on the specification's
       argument and on the ring reset's bound in the constraints
     - verification notes
   * - Setup slack of the ECO top
     - +22.9 ps at SS, against +81.5 ps at 1.2; the new path from the tag in the east strip to FILL_DROPS in the west
       strip runs through the north channel
     - ECO sign-off
   * - Top utilization
     - 50.43% after the ECO, 50.19% at 1.2, against 51 to 55%
     - ``make eco-own-checks``
   * - Spare cells
     - the layout has none; a metal-only ECO of a later change would need spares that it lacks
     - run record *ECO of release 1.3*
   * - Four-state runs of the patched bench
     - run after the clean sign-off (``make eco-bench-sim``): all twelve pass, and a copy whose tag is never cleared
       fails (``make eco-bench-sim-bad``); not part of ``make signoff``
     - verification notes
   * - Limits carried from 1.2
     - the gcells cut by the banks' edges, the unshared clock path (about 42 ps of derate), the views' insertion
       delay arcs without derate, the cell count (+13.2% in the 1.2 build), the hit latency at its bound, the
       lookup rate with misses, and the sampled DRC, all as in release 1.2. Bank mutant 28, which had neither a test
       nor a proof at the release, was proved equivalent afterwards on the same RTL (verification notes, section
       Formal proofs of surviving mutants)
     - release 1.2

Release 1.2
-----------

Release 1.2 is built from the sources of commit ``a8ba85a``; the commits after it, up to the commit that the tag
``v1.2`` marks, change documents only. ``make signoff`` from a clean checkout gives SIGNOFF PASS at both levels, the
partition budgets and flat timing pass, and ``signoff run --release`` passes on each level (run record *Release
1.2*). The bank layout is DEF ``8151aa584417``, as at release 1.1, and the top's ``d49290d96e7a``. The RTL is that of
release 1.1.

The project's main branch carries no tags. The releases are marked by these commits:

=======  ===========  ===============
Tag      Commit       Sources built
=======  ===========  ===============
v1.0     ``ea0e627``  ``b395098``
v1.1     ``412abe0``  ``f8ed91c``
v1.2     ``b4552b8``  ``a8ba85a``
=======  ===========  ===============

What changed
~~~~~~~~~~~~

* **Top's Liberty views.** The view writer measures every clock-to-output table again in its own one-corner session
  with the constraints' derates (the 5% OCV and the 10% on the typical-only SRAMs), because the timer's model writer
  leaves all derates out while it measures those arcs. The shift mode has views of its own. ``make model-vs-flat``
  compares both modes at SS, TT and FF and passes: none of 21,648 arcs is more than 5 ps looser than flat timing,
  against 3,606 at release 1.1 (integration notes, section Timing model against flat timing).
* **Resets.** The specification (section Resets) states the requirement: the release of each reset is timed like a
  port of its own clock, with recovery and removal at its synchronizer, 560 ps (``rst_n``) and 4.0 ns
  (``ring_rst_n``) outside at the latest and 0 ps at the earliest. The SDC, the sign-off configuration and the views
  state the same requirement. The hold repair after the tree now delays the path from each pin to its synchronizer
  to meet removal.
* **Top clock tree.** Each SRAM clock pin gets a buffer of its own beside the pin, fed from the nearest leaf's net
  (or the net one level up) and sized so that the pin arrives with that leaf's registers. The volume table SRAMs
  arrived 21 to 44 ps after their leaves' registers at release 1.1. The top's clock-tree check passes again, against
  a bound that the specification now derives (section Skew between the levels). ``make clock-groups`` reports the
  insertion delay of each group of sinks.
* **Bench.** ``waiter_edges`` and ``write_queue_depth`` (in the ``full`` run) reach the edges of the waiter store's
  free-entry search and the sixth entry of the tag write queue, and kill top 91 and 103 and bank 0 and 3.
  ``ring_trip`` (in the ``reset_both,reset_release`` run) applies each reset kind at its minimum length in every
  ``clk`` cycle of a configuration frame's trip, from a random start state, and closes review row R5-8. The twelve
  runs carry twenty-two scenarios in 26.2 s at RTL.
* **Proofs.** ``make formal`` and ``make formal-fill-queue`` prove that top mutants 5, 9, 97 and 99 and bank mutants
  18 and 107 change nothing at the ports, each setup also refuted on a fault (verification notes, section Coverage
  and mutants).

Known limits
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Limit
     - Figure
     - Run
   * - Top utilization
     - 50.19% against 51 to 55%: the frozen bank shape, the four banks stacked and the 1.3:1 outline fix the strips,
       and nothing was added to reach a size; the new tree needs fewer hold buffers than that of release 1.1
     - ``make own-checks``
   * - Gcells cut by the banks' edges
     - all 1,664 bank pins lie in a gcell that a bank edge cuts; the router's gcell of 0.57 um is fixed by the track
       pitches and the frozen bank width is 511 gcells and 0.06 um
     - ``make check-bank-gcells``
   * - Unshared clock path
     - the top's tree branches to the banks' clock pins near its root; about 42 ps of derate at SS falls on every
       crossing, carried by the budgets (negative minimum delays on the bank outputs)
     - ``make boundary-report``
   * - Insertion delay arcs of the top's views
     - written without the derates, and not compared with flat timing
     - integration notes, Hand-off views
   * - Mutants
     - sign-off counts top 28 of 30 and 18 of 20, bank 28 of 30 and 19 of 20. Of the survivors, top 5, 9, 97 and 99
       and bank 18 and 107 are proved equivalent at the ports; bank 28 (a write RETRY that needs nine MSHR entries)
       has neither a test nor a proof, and a proof with one set of the tag macros kept was undecided at 600 s. Top 99 is proved by an invariant of the RTL, not by a miter, which did not
       finish in 600 s
     - sign-off mutants, ``make formal``
   * - Resets in a frame's trip
     - ``ring_trip`` places each reset at one phase of each ``clk`` cycle and writes only VOLUME frames; reads,
       counter frames and other stations are not swept
     - ``ring_trip``
   * - Cell count against the estimate
     - 134,701 placed cells against about 119,000 (+13.2%): 28,325 in each bank and 21,401 in the top
     - runs/rtl-freeze.rst
   * - Hit latency
     - 11 cycles, equal to the bound; no stage can be added on the hit path
     - ``latency``
   * - Lookup rate with misses
     - 0.898 and 0.907 lookups per cycle with 10% misses (no limit applies); one bank alone 0.694 lookups per cycle
     - ``mixed``, ``queue_full``
   * - DRC
     - the deck samples part of each level's windows
     - release runs
   * - FLUSH_DONE
     - names no FLUSH; the backend must accept no READ while one is owed (review row R3-1)
     - ``flush_reset``

Release 1.1
-----------

Release 1.1 is built from the sources of commit ``f8ed91c``; the commits after it, up to the tag ``v1.1``, change
documents only. ``make signoff`` from a clean checkout gives SIGNOFF PASS at both levels and passes the partition
budgets in all four positions, and ``signoff run --release`` passes on each level (run record *Release 1.1*). The
bank layout is DEF ``8151aa584417`` and the top's ``4c2e0daebeed``. Release 1.0 stays buildable from the tag
``v1.0``.

What changed
~~~~~~~~~~~~

* **Bank port budgets by port group.** The bank is signed off on one set of budgets that closes in all four
  positions: ``make budgets`` passes all 9,936 pin checks, with worst margins of +17.0 ps (setup) and +20.7 ps (hold),
  against 695 failures in release 1.0. The split and its arithmetic are in the specification, section Bank port
  budgets, and the causes, fixes and before-and-after figures in the run record *Partition budgets at their causes*.
* **RTL of the top.** The egress queues have no bypass, so every bank output goes straight into a top register; the
  hit latency is now 11 cycles in every bank, the bound. The configuration chain enters a hop register beside
  ``u_bank3``. The ingress queues drive the banks through a one-hot select and a registered empty flag, kept once for
  each half of the bus. The bank's RTL is unchanged.
* **Top floorplan and placement.** The scan ports of the bank chains are on the west edge beside their banks; the
  drivers of each bank's lookup and fill pins are placed in a band by its west edge.
* **Budget check.** It gives the timer's reconvergence credit for the top's shared clock path at bank inputs, as it
  already did at outputs. ``make boundary-report`` reports every crossing's worst paths, distances, clock branch and
  derate cost, and the skew at the bank outputs.
* **Hand-off views.** The SDC views are plain SDC, one file a level, mode and corner, with the clock references
  resolved, and a timing session of the views alone matches sign-off's worst slack of every port group to 0.000 ps
  (``make check-views-sdc``). The view SPEF is the sign-off run's own extraction. ``make model-vs-flat`` compares the
  top's Liberty arcs with flat timing and lists every looser arc. The bank's views name the pins whose arcs pass
  through an SRAM (none).
* **Bench.** A run carries several scenarios in sequence, so the sign-off's twelve runs cover all nineteen scenarios,
  including the third review's six and a new ``queue_full`` probe of the credit loops; ``latency`` demands 11 cycles.
  A unit bench checks the ingress queue against a reference model (``make queue-unit``, in CI).
* **Reviews.** The egress change and the later top changes were reviewed before they were built (rows R4-1 to R4-7
  and R5-1 to R5-8).

Known limits
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Limit
     - Figure
     - Run
   * - Own checks
     - the top's utilization is 50.37% against 51 to 55%: the frozen bank shape, the four banks stacked and the
       1.3:1 outline fix the strips, and nothing was added to reach a size. The top's clock-tree check fails: the
       banks' registers arrive 36 to 50 ps before the top's latest clock pins (the volume table SRAMs' clock copies,
       at 529 to 539 ps against 456 to 510 ps for the flops), against 33 ps
     - ``make own-checks``
   * - Gcells cut by the banks' edges
     - all 1,664 bank pins lie in a gcell that a bank edge cuts; the router's gcell of 0.57 um is fixed by the track
       pitches and the frozen bank width is 511 gcells and 0.06 um, so no position clears both edges
     - ``make check-bank-gcells``
   * - Unshared clock path
     - the top's tree branches to the banks' clock pins at or near its root; 41.8 to 42.6 ps of derate at SS, carried
       by the budgets (negative minimum delays on the bank outputs)
     - ``make boundary-report``
   * - Top's timing model
     - 3,606 arcs looser than flat timing by more than 5 ps: clock to output written without the 5% derate (up to
       42.3 ps at SS), and the resets' recovery arcs (up to 396 ps), which leave out the SDC's bound on the reset pins
     - ``make model-vs-flat``
   * - Cell count against the estimate
     - 135,052 placed cells against about 119,000 (+13.5%)
     - runs/rtl-freeze.rst
   * - Hit latency
     - 11 cycles, equal to the bound; no stage can be added on the hit path
     - ``latency``
   * - Lookup rate with misses
     - 0.898 and 0.907 lookups per cycle with 10% misses (no limit applies); one bank alone 0.694 lookups per cycle
     - ``mixed``, ``queue_full``
   * - Mutants
     - top 28 of 30 and 16 of 20, bank 26 of 30 and 19 of 20; the top's two new survivors are in a fill queue, which
       no run of the top testbench fills (the queue's unit bench kills both)
     - sign-off mutants
   * - DRC
     - the deck samples part of each level's windows
     - release runs
   * - FLUSH_DONE
     - names no FLUSH; the backend must accept no READ while one is owed (review row R3-1)
     - ``flush_reset``
   * - Ring reset with a frame in flight
     - not run in each cycle of a frame's trip round the chain (review row R5-8)
     - ``reset_ring``

Release 1.0
-----------

Release 1.0 is built from the sources of commit ``b395098``; the commits after it, up to the tag ``v1.0``, change
documents only. It holds the RTL frozen at ``16c4bb0``, the bank layout that passed sign-off at that commit (DEF
``05d0c8ba0d64``), and the top routed on that bank (DEF ``bf0f882a0a37``). ``make signoff`` from a clean checkout
gives SIGNOFF PASS at both levels, and ``signoff run --release`` passes on each level (run record *Release 1.0*).
The partition budgets and two of the own checks fail, as listed below.

Contents
~~~~~~~~

* RTL of ``bct_top`` and ``bct_bank`` with ``MSHR_ENTRIES`` = 8, SRAM models and the clock gate wrapper.
* The self-checking testbench with eighteen runs, and the two Murphi models of the MSHR protocol and the bank
  pipeline.
* Constraints by mode (``func``, ``shift``) for both levels.
* The flow of both levels from synthesis to the assembled GDS, with scan, floorplan, power grid, clock tree, routing
  and the repair of the routed layout on extracted wires.
* The hand-off views built by ``make views``: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both
  levels (*Strathspey-BCT integration notes*, section Hand-off views).
* Flat timing of both levels (``make top-flat-timing``), the IR sum of both levels (``make check-ir-sum``), pin
  orders (doc/pins) and the partition budget check (``make budgets``).

Known limits
~~~~~~~~~~~~

================================  ==================================================  ==================================
Limit                             Figure                                              Run
================================  ==================================================  ==================================
Lookup rate with misses           0.903 and 0.909 lookups per cycle with 10% misses   ``make bench``, mixed seeds 1, 2
                                  (no limit applies, review row LF-6)
Cell count against the estimate   130,168 placed cells against about 119,000 (+9.4%)  runs/top-closure.rst
Top utilization                   50.19%, under the 53% +- 2 target (own check        ``make own-checks``
                                  fails)
Partition budgets                 the top uses up to 217 ps more than the bank's      ``make budgets``
                                  outside budget (``miss_valid``), and leaves hold
                                  up to 56 ps short (``hit_data``)
DRC                               the deck samples 177 of the top's 884 windows       release runs
                                  and 42 of the bank's 210
FLUSH_DONE                        names no FLUSH; the backend must accept no READ     ``flush_reset`` and its probe
                                  while one is owed (review row R3-1)
Liberty views                     estimates where paths touch the typical-only SRAM   sign-off slack notes
                                  models; the top's timing model leaves out the
                                  exceptions between ``clk`` and ``ring_clk``
Sign-off's bench                  twelve of the eighteen runs (its limit); the six    doc/verification.rst
                                  runs of the third review are outside its coverage,
                                  mutants and gate-level runs
================================  ==================================================  ==================================
