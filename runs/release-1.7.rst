Release 1.7: three RTL faults and the memories' derate in flat timing
====================================================================

Release 1.7 mends three faults of the 1.6 RTL and the derate that flat timing gave the banks' memories, in one layout
round: both levels are laid out again from RTL in the second floorplan and signed off at both levels. The faults are a
salt change that moves a block to another bank while its write descriptor waits (the cache served stale data), a
read miss two to four cycles behind a write-allocate of the same set that took the way just allocated, and LOOKUPS
counting a lookup again in each cycle that a VOLUME access held it. This record holds the sources, the tests on the
RTL before and after the mends, the derate, the layouts and the release run.

Sources
-------

Up to release 1.6 the tree held the 1.2 sources, and make applied the 1.3 flush-tag patches and the 1.5 stall patch
from ``eco/`` to a copy. Commit ``3aeaa66`` applies them to ``rtl/``, ``tb/``, ``constraints/``, the protocol model
and the four-state reset bench, so the tree holds the released design's sources and the mends go into them. The copy
that the layout and the hand-off steps read (``build/stall/src``) is now a plain copy of the tree. Before any mend the
working build laid both fp2 levels out from the tree and got the four released 1.6 DEFs byte for byte
(``cdc97b7acf17``, ``27d1e971bed3``, ``cd7f857979db``, ``d8142ad1f088``), so the applied patches are exactly the
sources of release 1.6.

The patches, the ECO, spare and metal-only stages and the earlier releases' sign-offs stay in the tree but are out
of ``make signoff`` and CI. They read the 1.2 sources and run at commit ``5d5195a`` (tag ``v1.6``). The release 1.6
layouts are still built, by the make of commit ``50486ff`` in a folder of their own (``make fp2-start``), because they
are the frozen starts of both levels.

Mends
-----

* **Salt change.** After an accepted VOLUME write that changes the salt, the ingress station holds lookups at the
  west port register until every write lookup that read the table before it has had its descriptor accepted on
  ``hit_*``. A 7-bit count of writes in flight rises as a write leaves the west port register and falls one cycle
  after the egress sees a descriptor with the write opcode accepted. It reaches at most 66 (specification, section
  on the ingress station). The ring response is not held. The rule is in the interface note, section Registers.
* **Victim window.** The victim choice leaves out the ways allocated by the four lookups ahead (t+7 to t+10), whose
  marks its tree cannot yet show. The lookup at t+8 is the tag write that the compare stage already lays over the read
  word, and the sets of t+9 and t+10 are compared a cycle early, so the victim path gains one gate (specification,
  sections Pseudo-LRU and victims and Retry). The RETRY for a set with no way to take still needs nine MSHR entries,
  which the bank's proofs of the site show (``bank28_room``, ``bank28_full_set``).
* **LOOKUPS.** The station counts a lookup as it leaves the west port register, once however long a VOLUME access
  held it there.
* **Derate.** ``constraints/bct_top.flat.sdc`` derates the banks' memories by 10%, as the top's own constraints do
  for the top's memories. Flat timing and the comparison of the top's views with it read it after the top's
  constraints and stop when a memory of the partition is missing from it (``make top-flat-timing-bad`` runs a copy
  without the waiter memory, which must stop with that line).

Tests before and after
----------------------

The bench's scenarios ``salt_change``, ``victim_window`` and ``lookups_count`` were written from the problem and the
documents, and each failed on the RTL before the mends for its own fault only (run record *Release 1.7 testbench:
three RTL faults*). On the mended RTL all twelve runs pass in both sign-off runs below (bench and gate-level runs).
The ``ring_trip`` case of the bench allows a lookup that a salt change holds until the third edge after the last
write descriptor, which is the interface's rule.

Flat timing with the derate
---------------------------

On the release 1.6 layouts the derate moves the tag read from 228.9 ps to 239.8 ps late at SS, and the worst path
launched by any bank memory from +266.5 ps to +255.6 ps (setup, SS) and from +201.6 ps to +190.7 ps (hold, FF), in a
timing session of the same netlists and parasitics with and without ``bct_top.flat.sdc``. No worst path of a class
starts at a memory, so flat timing's figures stay as they were (setup +0.6 ps, hold +5.2 ps at FF). Flat timing now
reports the worst memory path for each check.

Layouts
-------

Both levels were laid out from the mended tree at six threads, bank and top, with their spares. The working build and
the release run gave the same DEFs byte for byte:

==========================  ==================
Layout                      DEF
==========================  ==================
fp2 bank                    ``d4769480b021``
fp2 bank with spares        ``f81c42672461``
fp2 top                     ``094bab2e388a``
fp2 top with spares         ``5e4af79eb75f``
==========================  ==================

The release 1.6 starts, built by the make of ``50486ff`` in the release run, were the released DEFs byte for byte
(``fp2-start-identical``).

Release run
-----------

``make signoff`` ran in a clean clone of commit ``42bf338`` into an empty build folder, from 21:42. It built the
release 1.6 starts beside the new layouts, checked both sets of DEFs byte for byte and signed off the bank (SIGNOFF
PASS, 29 checks, with ``--release``). The top's sign-off passed every check but one:

.. code-block:: text

   FAIL  record       29 of 31 items passed, 0 s
           fail excepted_endpoints: 435, recorded as 443 (within 0.02)
           fail setup_slack_ns: 0.047995, recorded as 0.012881 (within 0.0222)

The record held the 1.6 top's figures, and the mended top has 35 ps more setup slack and eight fewer endpoints under
the exceptions. The top's sign-off with ``--record`` on its slack and exceptions checks wrote the new figures
(commit ``1b06b7d``). The first call's own-check step then stopped on a shell error in the copy of the four-state
reset bench (``/bin/bash: -c: line 1: syntax error near unexpected token `;'``), mended in commit ``1b7dd2b``, and
the call was stopped by hand in the next step. ``make signoff FP2_CHECK_THREADS=4`` ran again at ``1b06b7d`` in the
same clone and build folder from 22:31 to 23:33, rebuilt nothing (the stages redo on a change of their inputs'
content), ran both sign-off runs again and every hand-off step:

.. code-block:: text

   === summary
     pass fp2-start-identical
     pass fp2-identical
     pass signoff-run-bank-fp2
     pass signoff-run-top-fp2
     pass fp2-flat-timing
     pass fp2-flat-timing-bad
     pass fp2-budgets
     pass fp2-own-checks
     pass fp2-views
     pass fp2-check-views-sdc
     pass fp2-model-vs-flat
     pass fp2-stall-gates
   12 passed, 0 failed

   SIGNOFF PASS bct_bank_fp2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS bct_top_fp2: 30 passed; not applicable: lock, antenna, rebuilt, faults

Both sign-off runs carry the release bars. The hand-off steps ran at four threads a session instead of two.

Figures
-------

=====================================  ===================  ===================  ======================================
Figure                                 1.6                  1.7                  Source
=====================================  ===================  ===================  ======================================
bank setup / hold slack                +16.8 / +11.8 ps     +15.5 / +12.0 ps     bank sign-off
top setup / hold slack                 +12.9 / +9.5 ps      +48.0 / +11.7 ps     top sign-off
flat timing setup / hold SS / hold FF  +0.6 / +28.5 /       +25.5 / +31.3 /      ``make fp2-flat-timing``
                                       +5.2 ps              +6.8 ps
worst path from a bank memory          not reported         setup +264.7 ps,     flat timing report
                                                            hold +183.1 ps (FF)
utilization bank, top (no spares)      54.33%, 51.06%       54.39%, 51.15%       own checks
cells placed, bank and top with        28,602, 21,039       28,499, 21,129       sign-off placement
spares
bank synthesis cells                   23,212               23,249               sign-off size
top's own scan chains 16 to 19         not recorded         2,000 / 2,000 /      own scan check
                                                            1,997 / 1,998
model against flat, worst margin       -4.5 ps              -4.3 ps (21,672      ``make fp2-model-vs-flat``
                                                            arcs)
budgets                                9,936 pass           9,936 pass           ``make fp2-budgets``
IR drop summed, VDD / VSS              1.31% / 1.34%        1.31% / 1.34%        own checks
mutants caught, bank all / control     28 of 30, 19 of 20   27 of 30, 19 of 20   sign-off mutants
mutants caught, top all / control      28 of 30, 18 of 20   28 of 30, 18 of 20   sign-off mutants
=====================================  ===================  ===================  ======================================

The top's setup slack rose because its worst path at 1.6, ``hit_ready`` to ``u_egress.hit_data[37]`` through eight
hold buffers, was placed anew. The bank's worst path is again on the input side. The bank's LEF abstract is byte for
byte that of release 1.6. The top's four own chains hold nine more flops (the salt hold's count, its flag and the
egress's write acceptance), which leaves 5 free places for the top's 14 spare scan flops (specification, section
Spare cells). The bank's chains hold 1,252 flops each.

Mutants
-------

Sign-off's draw changes with the RTL. On the 1.7 bank it left four survivors: 18 and 107 are those of every release
since 1.1, and 29 is the write RETRY of a set with no way to take, which release 1.1's draw numbered 28 and whose
proofs stand (``bank28_room``, ``bank28_full_set`` and the site proofs). Survivor 25 was new: the filling bit of the
MSHR stage's previous tag write inverted in the compare stage. A case of ``victim_window`` (a WRITE to the valid
block of the tree's way two cycles before a read miss of its set) fails on that mutant alone and passes on the RTL
(run record *Release 1.7 testbench: three RTL faults*), and sign-off's bench and mutant checks on the bank at
``dd908fa`` then caught it, leaving 18, 29 and 107 (28 of 30, 19 of 20). The release run's figures above are from
before that case. The top's survivors are those of release 1.6 (5, 9, 97 and 99).

``make formal`` on the 1.7 sources, on a machine loaded with the sign-off runs and two bench builds, ended 29 of the
31 setups as expected. ``bank_queue_reach6`` (expected FAIL) and ``bank107`` (expected PASS) timed out at their
600 s limit, where the bank's run before the top's mend ended all 27 of its setups as expected. ``make
formal-fill-queue`` passed (proof, PDR, reach and the late fault), which proves top 9 and 97 on the 1.7 top. The
environment of top 5 and top 99 left the ingress's new write acceptance unconnected. It now feeds it a free value,
so that the salt hold may end at any edge, which takes in every behaviour of the real acceptance. Top 5 and top
99's site lemma are proved with it (14.7 s and 3.2 s), and both faults are refuted. With the egress's own acceptance
connected instead, the site lemma timed out at 600 s.

CI steps run by hand
--------------------

On the 1.7 sources the CI step ``fp2-bank-check`` failed on the placed bank: the trace of chain 3 stopped after 445
flops at ``u_tag_pipe.compare_valid``, whose scan output the placement's repair had given a ``CKINVDCx16``, a clock
inverter that the trace did not follow. The final layout's own scan check, which reads the routed netlist, passed with
four chains of 1,252 flops. The trace now follows clock inverters, and the placed bank passes (commit after
``6b73752``). ``make bench-sim`` (12 of 12 in 18 s), ``make bench-sim-bad``, ``make fp2-bank-check``, ``make
bank-check`` and ``make top-check`` passed by hand on the final sources.

Not run
-------

* The whole-die DRC of the flow's deck on the 1.7 layouts was not run, so no marker is classed against release 1.6.
  Sign-off's sampled DRC passes at both levels (42 and 177 windows).
* The release run's sign-off runs ran before the case that kills bank mutant 25; that case's sign-off run was the
  bench and mutant checks alone on the working build (same DEFs).
* No CI run passed at the release commits (README, Status).
