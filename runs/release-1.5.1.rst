Release 1.5.1: the 1.5 top signed off, and the metal-only stage without new markers
=================================================================================

Release 1.5.1 changes no RTL and no function. It signs off the 1.5 top against the start of its last change, the
routed 1.3 ECO top, and mends the two M4.S.5 places that the metal-only stage of release 1.5 left in the bank. This
record holds the release run, the fix with its before and after, and the whole-die DRC comparison.

Release run
-----------

``make signoff`` ran in a clean clone of commit ``b215867`` into an empty build folder, started at 00:07 and ended
at 01:43 (1 h 36 min), with the layout stages at 8 threads, the sign-off runs at the command's own thread count and
the downstream steps at 4, on a machine that was running the second floorplan's layouts beside it (load up to 20 on
15 cores). Its summary:

.. code-block:: text

   === summary
     pass metal-bases-identical
     pass metal-1.5
     pass signoff-run-bank-metal
     pass signoff-run-top-metal
     pass metal-unchanged
     pass metal-held
     pass metal-held-bad
     pass metal-line-ends
     pass metal-line-ends-bad
     FAIL metal-equiv-final
     pass metal-equiv-base
     pass metal-equiv-points-bad
     pass metal-flat-timing
     pass metal-budgets
     FAIL metal-own-checks
     pass metal-spares-bad
     pass metal-views
     pass metal-check-views-sdc
     pass metal-model-vs-flat
     pass stall-gates
     pass stall-gates-base
   19 passed, 2 failed

The own-check step fails on the top's utilization alone (50.43% without spares against 51%, 50.63% with them), as
at 1.4 and 1.5; it stands in ``signoff/pending`` under ``own-check-top-utilization``.

``metal-equiv-final`` ended INCONCLUSIVE (exit 2) after 799 s, with no relation found between the registers. Its
inputs, the job file and all 55 input files, are byte for byte those that release 1.5's run proved EQUIVALENT in 21
s (the final netlist ``3dbf27114a8b`` is the 1.5 bank's, since the fix moves wires only). Run again in the same clone
at 01:51, with the machine at a load of 7, it proved the netlist equal to the 1.5 RTL in 25 s:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free ...
   equivalence of build/bct_bank_metal/6_final.v: exit 0 after 24.75 s, 764948 kB

So the release run itself counts this step as failed, and the proof stands from the run after it. The equivalence
search does not end the same way on the same inputs under a heavy load; that is a weakness of the step, recorded
here and in the release notes, and the target was not changed to retry.

The sign-off runs' verdicts:

.. code-block:: text

   SIGNOFF PASS bct_bank_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS bct_top_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults

``signoff run --release`` in the same clone, after the release run, each level into a folder of its own:

.. code-block:: text

   SIGNOFF PASS bct_bank_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS bct_top_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults

CI (``.ci/run``) from a clean clone of ``97359b7``, this record's first commit, with an empty home folder: 20
passed, 0 failed, in 62 minutes on the loaded machine.

The lock check is not applicable in a clone that has no locked limits beside it; it passed in the working build,
where the 1.5.1 bank gave SIGNOFF PASS with 30 checks.

The top's frozen check starts from the routed 1.3 ECO top, and its figures equal their bounds:

=================  ==========  =============
Figure             1.4 top     1.5.1 top
=================  ==========  =============
cells added        179         179 (bound 179)
cells removed      0           0 (bound 0)
cells moved        0           0 (bound 0)
cells resized      0           0 (bound 0)
nets rerouted      55          55 (bound 55)
=================  ==========  =============

``metal-unchanged`` beside it:

.. code-block:: text

   same build/bct_top_metal/6_final.def 8a320975bd6e
   same build/bct_top_metal/6_final.v ce762bbc5b8c
   same build/bct_top_metal/6_final.spef 76cd5c7fe779
   same build/bct_bank_metal/views/bct_bank.lef c3b46dfb9c85
   pass metal-unchanged

The five bases were byte-identical (``8151aa584417``, ``d49290d96e7a``, ``443c1bbe36a9``, ``577e1adc4402``,
``8a320975bd6e``), and ``metal-1.5`` rebuilt the 1.5 bank with DEF ``ea4efd8de8ba``.

================================  ==========================================================================
Step                              Result in the release run
================================  ==========================================================================
flat timing                       func SS setup +33.5 ps, hold +31.0 ps; FF hold +10.8 ps; shift SS setup
                                  +1157.9 ps
budgets                           9,936 pin checks in the four positions pass; worst margins +28.6 ps setup
                                  (``u_bank0/fill_data[45]``), +23.2 ps hold at SS, +27.0 ps at FF
own checks                        8 of 9: utilization of the top fails; scan (4 and 20 chains), reset, hit
                                  latency 11 in every bank, pin orders, IR sum 1.31% and 1.34%, clock tree
                                  (bank pins within 16.2 ps), spares with the change list (202 of 210 left,
                                  used kinds within 66.6 um) pass
views and check-views-sdc         views of both levels from the 1.5.1 layouts; 12 sessions, every group within
                                  1 ps of sign-off
model-vs-flat                     21,672 arcs, none looser than flat by more than 5 ps
MSHR stall on final netlists      passes with the 1.5.1 bank's netlist (55 reads), fails on the flag with the
                                  1.4 one (10 reads)
mutants (sign-off draw)           bank 28 of 30, 19 of 20; top 28 of 30, 18 of 20; the survivors are those of
                                  release 1.4 (bank 18, 28, 107; top 5, 9, 97, 99)
================================  ==========================================================================

Sign-off's bench gives hit latency 11 in every bank and 1.000 lookups a cycle at both levels.


Line ends of the metal-only stage
---------------------------------

The 1.5 bank had two places where a line end of a rerouted net ran beside a line end of a held net on the adjacent
M4 track for 1 nm, which the deck's M4.S.5 fails (a parallel run of at least 44 nm). At both, the rerouted net comes
down from M5 by a VIA45, whose M4 pad (46 nm wide) must stay where it is, and the router's patch beside it reaches
the held wire's end:

==========  ==========  ====================================  =========================================
Place       Net         Rerouted bar on M4                    Held bar on the adjacent track
==========  ==========  ====================================  =========================================
1           ``_15315_``  149.644 to 151.907 at y 21.084       149.029 to 149.645 at y 21.036
2           ``_04813_``  150.400 to 154.037 at y 18.540       148.993 to 150.401 at y 18.492
==========  ==========  ====================================  =========================================

A line end on an adjacent track must either run beside the other wire for 44 nm or stay 40 nm from its end
(M4.S.3), and two wires on one track must stay 40 nm apart (M4.S.2). Place 1 can be mended by extending
``_15315_`` 43 nm west along its track. At place 2 the track is not free: a held wire ends 77 nm west of
``_04813_``, so an extension to a 44 nm run leaves 34 nm to it, and the via's pad forbids a shorter bar. That place
needs the net routed again.

Each fix was judged by the deck on every 10 um square that the changed wiring crosses, in the new bank and in the
1.4 bank, with the markers compared by rule and place (``scripts/drc_die_windows.py`` with a tile pitch, 35 windows,
5 to 30 minutes on the loaded machine):

====  ==================================================  ==================================================
Fix   What                                                The deck on the windows
====  ==================================================  ==================================================
A     ``_15315_`` extended 43 nm along its track on the   place 1 gone with no other marker; place 2 stays
      1.5 routing (``scripts/metal_line_ends.py``)        (2 new M4.S.5 edges)
B     the changed nets routed again with M4 kept clear    both places gone; a new place at (150.505, 22.440),
      at both places                                      where ``_04813_`` now comes down at (150.444,
                                                          22.428) and its bar ends 1 nm past a held wire's
                                                          start on the track above (2 new M4.S.5 edges)
C     B with a third box over the new place, then every   no marker that the 1.4 bank lacks
      line end extended that can be (none was left)
====  ==================================================  ==================================================

The new place of fix B cannot be extended either: a held wire starts 59 nm east on the same track. Fix C is the
stage of release 1.5.1: ``eco/mshr_stall.blockages`` holds the three boxes, the routing session keeps M4 clear
there for the changed nets only, and ``scripts/metal_line_ends.py`` then extends every end that it can and fails
the stage on any place it cannot mend. On the 1.5.1 routing it found none. The script's own check fails on the 1.5
bank on exactly its two places (``make metal-line-ends-bad``):

.. code-block:: text

   UNFIXED M4 _04813_ bar (150.400 to 154.037) at 18.540: parallel run with (148.993 to 150.401) at 18.492: no extension of up to 1000 nm clears it
   extended M4 _15315_ bar (149.644 to 151.907) at 21.084: parallel run with (149.029 to 149.645) at 21.036: its start by 43 nm
   1 extended, 1 unfixed
   pass metal-line-ends-bad: the 1.5 bank fails on its two places

The 1.5 bank is built again in a folder of its own by ``make metal-1.5``, without the fix, and its DEF is the
released ``ea4efd8de8ba``.

Before and after
~~~~~~~~~~~~~~~~

Before is the 1.5 bank (release 1.5's run), after the 1.5.1 bank (this release run). The working build and the
release run gave the same DEF, ``95ddb4ac36de``, and GDS, ``4bcaff23d560``.

============================  ==============  ==============
Figure                        1.5 bank        1.5.1 bank
============================  ==============  ==============
new markers against 1.4       4 (2 places)    0
setup slack (SS)              +38.5 ps        +38.5 ps
hold slack (FF)               +11.1 ps        +11.1 ps
wire length (sign-off)        240,559 um      240,560 um
cells added, removed,         0, 0, 0, 0      0, 0, 0, 0
resized, moved
nets rerouted                 19 (bound 19)   19 (bound 19)
router's check                0 violations    0 violations
LEF abstract                  ``c3b46dfb9c85`` ``c3b46dfb9c85``
============================  ==============  ==============

The new paths of the change keep their slack (the stage's own timing at SS and FF):

==========================================  ============  ===========
Endpoint                                    setup (SS)    hold (FF)
==========================================  ============  ===========
``spare_c4_12/D``                           +635.6 ps     +53.4 ps
``spare_c4_12/SI``                          +945.3 ps     +24.9 ps
``u_write_queue.set[7][7]/SI``              +942.7 ps     +25.9 ps
``u_config.cfg_out_data[8]/D``              +337.4 ps     +95.6 ps
==========================================  ============  ===========

Equivalence holds as at 1.5: ``metal-equiv-base`` finds exactly ``spare_c4_12`` and
``u_config.cfg_out_data[8]$_DFFE_PP_`` differing from the 1.4 netlist, and ``metal-equiv-final`` proves the final
netlist equal to the 1.5 RTL (in its second run, above). Every line of the DEF outside the 19 nets is the 1.4 bank's
(``metal-held``: 29,118 nets byte for byte).


Whole-die DRC
-------------

``make drc-die-metal`` ran the flow's deck on the whole die of the 1.4 bank and of the 1.5.1 bank, in tiles of 40 um
with a 2 um halo and the far-reaching rules on the whole die, six one-thread runs at a time from the machine's pool
(1,906 s and 1,832 s), and compared them by rule and place:

.. code-block:: text

   stitch: build/drc_die/bank_metal/die.lyrdb, 55560 markers of 14 rules, 45 joined from pieces at tile edges
   PASS drc-die bct_bank: 0 new, 55551 kept (0 without a cause), 8 gone

======================  ======  ======  ======  ======
Rule                    1.4     new     gone    kept
======================  ======  ======  ======  ======
M4.S.5                  1,584   0       2       1,582
M5.S.5                  356     0       2       354
V5.M6.AUX.2             11,055  0       4       11,051
other 10 rules          42,564  0       0       42,564
======================  ======  ======  ======  ======

The table leaves out the 9 markers of M4.W.2 that the bank's LEF abstract shows on its own, set aside in both. The
eight markers gone are those that the changed nets' former wiring in the 1.4 bank had, between (44.6, 16.9) and
(61.5, 17.0), as at 1.5. The 1.5 bank had 55,564 markers, 4 of them new (the two places). The run was made in the
working build from the same DEF and GDS as the release run (DEF ``95ddb4ac36de``). The window judge of fix C,
``make drc-windows-metal``, on the same layout:

.. code-block:: text

   windows: 0 cells and the wiring of 19 nets differ; 35 windows
   gone M4.S.5 in window 012 at (44.581, 16.872)
   (and 8 more markers gone, none new)

DRC threads
-----------

Every KLayout DRC run now takes one slot a thread from a pool shared by every process on the machine
(``DRC_MACHINE_SLOTS``, six), so the whole-die runs of two levels and the window runs of the stage, started by
three make invocations in this release's working build, ran at most six at a time. ``make drc-die-slots`` shows the
cap and its bad input (a pool a run) fails it (verification notes, Threads of the whole-die DRC).

What was not run
----------------

* The DRC of the 1.4 stages' 225 and 220 markers is as recorded at 1.5; none is fixed.
