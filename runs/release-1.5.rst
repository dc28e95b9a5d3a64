Release 1.5: MSHR stall flag in metal
=====================================

Release 1.5 adds bit 8 of MSHR_BUSY, the MSHR stall flag, to each bank as a metal-only change of the routed 1.4 bank
on its spare cells (specification, section MSHR stall flag), and runs the flow's DRC deck on the whole die to its
end. This record holds the release run, the metal-only stage's report and the DRC runs.

Release run
-----------

``make signoff`` ran in a clean clone of commit ``bac6f46`` into an empty build folder, started at 19:04 and ended at
20:10 (1 h 06 min), with the layout stages at 8 threads and the downstream steps at 4. The five bases took four
minutes and the metal-only stage, the 1.5 bank's views and the 1.5 top's GDS two more; the sign-off runs of the bank
and the top took 14 and 24 minutes. Its summary:

.. code-block:: text

   === summary
     pass metal-bases-identical
     pass signoff-run-bank-metal
     pass signoff-run-top-metal
     pass metal-unchanged
     pass metal-held
     pass metal-held-bad
     pass metal-equiv-final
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
   17 passed, 1 failed

The one failure is the own-check step, on the top's utilization alone (50.43% without spares against 51%, 50.63% with
them), as at 1.4. The sign-off runs' verdicts:

.. code-block:: text

   SIGNOFF PASS bct_bank_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bct_top_metal (not signed off): 28 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, faults

The step ``signoff-run-top-metal`` counts as passed because an OPEN verdict exits 0. The top's two open checks are
the pending rows of ``signoff/pending``: the requirement asks for a ``[frozen]`` table that starts from the 1.4 top,
and the 1.5 top is that layout unchanged, which sign-off refuses ("frozen.start is the final layout itself"). The
goals check then has no frozen figures to judge; its four other items pass. ``metal-unchanged`` stands in:

.. code-block:: text

   same build/bct_top_metal/6_final.def 8a320975bd6e
   same build/bct_top_metal/6_final.v ce762bbc5b8c
   same build/bct_top_metal/6_final.spef 76cd5c7fe779
   same build/bct_bank_metal/views/bct_bank.lef c3b46dfb9c85
   pass metal-unchanged

``signoff run --release`` in the same clone:

.. code-block:: text

   SIGNOFF PASS bct_bank_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL bct_top_metal (not signed off): 28 passed; failed: frozen, goals; not applicable: lock, antenna, rebuilt, faults

The release bar admits no open item, so the top's pending rows count as failures there: ``--release`` passes on the
1.5 bank and fails on the 1.5 top on its frozen check and the goals that read its figures, as in the release run.

The lock check is not applicable in a clone that has no locked limits beside it; it passed in the working build.

Bases
-----

``metal-bases-identical`` compares the rebuilt DEFs with ``eco/bases.sha256``:

.. code-block:: text

   same bct_bank/6_final.def 8151aa584417
   same bct_top/6_final.def d49290d96e7a
   same bct_top_eco/6_final.def 443c1bbe36a9
   same bct_bank_spare/6_final.def 577e1adc4402
   same bct_top_spare/6_final.def 8a320975bd6e
   pass bases-identical

Nothing of the release writes these folders after their rebuild. The 1.5 bank, its views and its sign-off run are in
``bct_bank_metal``, ``bct_bank_metal/views`` and ``signoff/bct_bank_metal``, and the 1.5 top in ``bct_top_metal``.
Every downstream step's log in ``build/metal/logs`` (named after the release 1.4 targets that it runs again) begins
with the line that names these folders:

.. code-block:: text

   1.5 bank build/bct_bank_metal, its views build/bct_bank_metal/views and sign-off run build/signoff/bct_bank_metal; 1.5 top build/bct_top_metal and sign-off run build/signoff/bct_top_metal; sources build/stall/src

Downstream steps
----------------

================================  ==========================================================================
Step                              Result in the release run
================================  ==========================================================================
flat timing                       func SS setup +33.5 ps, hold +31.0 ps; FF hold +10.8 ps; shift SS setup
                                  +1157.9 ps
budgets                           9,936 pin checks in the four positions pass; worst margins +28.6 ps setup
                                  (``u_bank0/fill_data[45]``), +23.2 ps hold at SS, +27.0 ps at FF
own checks                        8 of 9: utilization of the top fails as at 1.4; scan (chain 3 with 1,248
                                  flops, shifted and compared), reset, hit latency 11 in every bank, pin
                                  orders, IR sum 1.31% and 1.34%, clock tree and skew between the levels
                                  (bank pins within 16.2 ps), spares with the change list pass
views and check-views-sdc         views of both levels from the 1.5 layouts; 12 sessions, every port group
                                  within 1 ps of sign-off
model-vs-flat                     21,672 arcs, none looser than flat by more than 5 ps
MSHR stall on final netlists      passes with the 1.5 bank's netlist, fails on the flag with the 1.4 one (10
                                  reads)
================================  ==========================================================================

The mutant draws of both sign-off runs leave the survivors of release 1.4 (bank 18, 28 and 107, top 5, 9, 97 and 99).
``make stall-formal`` proves each again on the 1.5 sources (27 setups, each ending as expected; ``bank18`` took
574 s of its 600 s limit on the loaded machine, and an earlier run under heavier load timed out on it once, after
which it was proved alone in 512 s), and ``make stall-formal-fill-queue`` proves the fill queues of the 1.5 top never hold an
entry (top 9 and 97).

Metal-only stage
----------------

The stage (``eco/metal.mk``) starts from the routed 1.4 bank, DEF ``577e1adc4402``. Its steps, each a make target:

#. ``metal-edit``: the change list ``eco/mshr_stall.changes`` applied to the 1.4 netlist and DEF
   (``scripts/metal_eco.py``). The patched DEF keeps every component and wire but those of the 19 changed nets.
#. ``metal-equiv-edited``: the edited netlist against the 1.5 RTL, with ``scan_en`` at 0, before any routing. The
   routing step waits for this proof. It passed in 18 s.
#. ``metal-route``: a scratch session from the patched DEF turns each of the other 29,118 nets into a special net
   whose wires are special wires (574,035 shapes), so that the router keeps them, and routes the 19 changed nets on
   M2 to M5 (528 um). The router's passes on them went from 8 violations to 0 in six passes. Its closing count in
   that session, 30,600, is of the held nets' shapes, which it checks there as separate special boxes (minimum
   area, corner and end-of-line spacing) and which are unchanged. Only the changed nets' wiring leaves the session: ``scripts/metal_splice.py``
   puts it into the patched DEF, after checking that each net has the same pins and uses only vias that the DEF
   defines.
#. ``metal-final``: the spliced DEF is the final DEF. The database is read from it again (with the supply pins listed
   last, as the flow's database holds them, so that the abstract lists its pins in the 1.4 order), and the session
   writes the database, netlist and SPEF, checks the layout with the router's own rule check (0 violations, as on
   the 1.4 bank) and times the new paths. ``metal-gds`` writes the GDS.

The working build and the release run, at 8 threads each, gave the same DEF, ``ea4efd8de8ba``, and GDS,
``dc49b55e2d4d``. The whole stage takes under a minute.

The changed nets first routed up to M6, as the bank's own flow does (DEF ``e5dda9eeb402``). The flow's deck then
found 36 markers of V5.M6.AUX.2 and 2 of M4.S.5 that the 1.4 bank lacks (section Whole-die DRC). V5.M6.AUX.2 fails
every V5 on a horizontal M6, because its check takes M6 as vertical, so the stage now routes the changed nets up to
M5 only (``METAL_ROUTE_LAYERS``); the long run of the flag goes west on M4.

Change list
~~~~~~~~~~~

The spares used, each pin's former net and its new one, as the edit step prints them:

.. code-block:: text

   spare_c4_12 D:  spare_c4_lo -> mshr_stall_next       spare_c4_12 QN: open -> mshr_stall_n
   spare_c4_12 SI: spare_c4_lo -> _02319_               spare_c4_12 SE: spare_c4_lo -> net145
   spare_c4_0 A:   spare_c4_lo -> mshr_stall_n          spare_c4_0 Y:   open -> mshr_stall
   spare_c4_7 A1:  spare_c4_lo -> _15315_               spare_c4_7 A2:  spare_c4_lo -> _04813_
   spare_c4_7 A3:  spare_c4_lo -> net4973               spare_c4_7 B1/B2: spare_c4_lo -> mshr_stall
   spare_c4_7 Y:   open -> mshr_stall_any               spare_c4_4 A:   spare_c4_lo -> mshr_stall_any
   spare_c4_4 B:   spare_c4_lo -> net1836               spare_c4_4 Y:   open -> mshr_stall_next
   spare_c4_10 A:  spare_c4_lo -> mshr_stall_n          spare_c4_10 Y:  open -> mshr_stall_west_n
   spare_w0_2 A:   spare_w0_lo -> _06449_               spare_w0_2 B:   spare_w0_lo -> _06427_
   spare_w0_2 Y:   open -> mshr_stall_read_n            spare_w0_3 A:   spare_w0_lo -> mshr_stall_read_n
   spare_w0_3 B:   spare_w0_lo -> mshr_stall_west_n     spare_w0_3 Y:   open -> mshr_stall_read
   spare_w0_5 A:   spare_w0_lo -> _06521_               spare_w0_5 B:   spare_w0_lo -> mshr_stall_read
   spare_w0_5 Y:   open -> mshr_stall_answer
   u_config.cfg_out_data[8]$_DFFE_PP_ D:  _06521_ -> mshr_stall_answer
   u_write_queue.set[7][7]$_DFFE_PP_ SI:  _02319_ -> mshr_stall_n
   spares used 8: spare_c4_0 spare_c4_10 spare_c4_12 spare_c4_4 spare_c4_7 spare_w0_2 spare_w0_3 spare_w0_5
   base cells with a changed pin 2
   new nets 8, changed nets 19

The 19 nets are the 8 new ones, the 9 design nets that gain or lose a pin (``_02319_``, ``_04813_``, ``_06427_``,
``_06449_``, ``_06521_``, ``_15315_``, ``net145``, ``net1836``, ``net4973``) and the tie nets of the two groups.
A routing without the buffer ``spare_c4_10`` gave 433 ps of slew at SS on the flop's output, 136 um long,
against the limit of 320 ps; with the buffer the layout has no slew or capacitance violation.

Figures
~~~~~~~

Before is the 1.4 bank's sign-off run, after the 1.5 bank's in the release run. The wire grows by 387 um (0.16%),
528 um of new wiring on the changed nets less what they had.

======================  ==============  ==============
Figure                  1.4 bank        1.5 bank
======================  ==============  ==============
setup slack (SS)        +37.5 ps        +38.5 ps
hold slack (FF)         +11.1 ps        +11.1 ps
wire length             240,172 um      240,559 um
power (SS workload)     54.392 mW       54.393 mW
cells added, removed,   (base)          0, 0, 0, 0
resized, moved
nets rerouted           (base)          19 (bound 19)
base layers             (base)          0 changes
======================  ==============  ==============

The new paths, from the stage's timing on its own extraction (``reports/new_paths.txt``):

=====================================================  ===============  =============
Endpoint                                               Setup at SS      Hold at FF
=====================================================  ===============  =============
``spare_c4_12/D`` (flag, from the MSHR count)          +635.6 ps        +53.4 ps
``spare_c4_12/SI`` (scan, from ``set[6][7]``)          +945.3 ps        +24.9 ps
``u_write_queue.set[7][7]$_DFFE_PP_/SI`` (from flag)   +942.7 ps        +25.9 ps
``u_config.cfg_out_data[8]$_DFFE_PP_/D`` (answer)      +337.4 ps        +95.6 ps
=====================================================  ===============  =============

``metal-held`` compares the 1.5 DEF with the 1.4 one line by line: every line outside the NETS section is the
same, and 29,118 of the 29,137 nets are the same byte for byte; the 19 others are exactly the listed ones. A copy with
one held wire lengthened by 36 nm fails it (``metal-held-bad``).

Equivalence
~~~~~~~~~~~

* Edited netlist against the 1.5 RTL: equivalent (exit 0), before routing.
* Final netlist against the 1.5 RTL: equivalent (exit 0).
* Final netlist against the 1.4 bank's final netlist, registers paired by name: the first run fails, and the runs
  that list the points (``scripts/equiv_register_points.py``) name exactly these, after which the third run proves
  every other register equal:

  .. code-block:: text

     register points: run 1 differs at spare_c4_12
     register points: run 2 differs at u_config.cfg_out_data[8]$_DFFE_PP_
     register points: 2 listed, the rest proved equal in run 3
     pass equivalence points: exactly the 2 expected registers differ

  ``spare_c4_12`` is the new register, and ``cfg_out_data[8]`` is the one answer bit that the flag feeds. A list
  with one point left out and one with a point added both fail the check (``metal-equiv-points-bad``).

Scan
~~~~

Chain 3 holds the flag at its 393rd place, between ``u_write_queue.set[6][7]`` and ``u_write_queue.set[7][7]``. The
scan check's chain list of the 1.5 bank gives it 1,248 flops where the 1.4 bank had 1,247, and its parity turns from
inverting to not inverting, one inversion more. The bank has 29 spare scan flops left, tied and exempt.

Spares left
~~~~~~~~~~~

The spare check of the own-check step, with the change list given (``CHECK_BANK_SPARES_USED``), takes the eight
used spares out of the tie rule and the bound and prints what each group has left. Every group but ``c4`` and ``w0``
keeps its 14 gates and flops:

.. code-block:: text

   used: 8 spares of eco/mshr_stall.changes: spare_c4_0 spare_c4_10 spare_c4_12 spare_c4_4 spare_c4_7 spare_w0_2 spare_w0_3 spare_w0_5
   group c4: left 9 (AO22x1 1 BUFx4 1 INVx1 1 NAND2x2 1 NOR2x2 1 OAI21x1 1 OR2x2 1 SDFHx1 1 XOR2x2 1); used spare_c4_0 spare_c4_10 spare_c4_12 spare_c4_4 spare_c4_7
   group w0: left 11 (AND2x2 1 AO22x1 1 AO32x1 1 BUFx4 2 INVx1 2 OAI21x1 1 SDFHx1 2 XOR2x2 1); used spare_w0_2 spare_w0_3 spare_w0_5
   kind NAND2x2_ASAP7_75t_R: 14 spares left, worst 66.61 um from input2603 (BUFx4_ASAP7_75t_R at 0.30 62.23) to spare_c1_2, bound 80 um
   kind AND2x2_ASAP7_75t_R: 14 spares left, worst 55.73 um from _23906_ (AO21x1_ASAP7_75t_R at 145.26 62.23) to spare_c5_4, bound 80 um
   kind AO32x1_ASAP7_75t_R: 14 spares left, worst 54.86 um from _24046_ (AO21x1_ASAP7_75t_R at 145.58 62.23) to spare_c3_7, bound 80 um
   kind AO22x1_ASAP7_75t_R: 15 spares, worst 38.99 um from output2687 (BUFx4_ASAP7_75t_R at 0.30 0.14) to spare_m1_6, bound 45 um
   PASS spares: 11 kinds within 45 um of all 28325 design cells (8 used kinds within 80 um), 15 groups as planned, unused spares tied off

The used kinds reach up to 66.6 um (NAND2x2, NOR2x2 and OR2x2 at the bank's west edge, whose nearest unused ones are
now in ``c1``), within the 80 um that the specification gives a used kind (section Spares in use); the kinds that no
change used keep 39.9 um at most, as at 1.4. ``make metal-spares-bad`` sees the check fail without the change list
(a used spare is no longer tied) and with the used kinds held to 45 um.

Whole-die DRC
-------------

The flow's deck ran to its end on the whole die of the 1.4 bank, the 1.5 bank (GDS ``dc49b55e2d4d``, the release
run's) and the 1.4 top, in tiles of 40 um with a 2 um halo and six runs of one thread at a time, with ACTIVE.LUP.1,
GATE.AUX.2 and ACTIVE.AUX.3 on the whole die: 1,360 s, 1,439 s and 1,703 s (run record *Whole-die DRC, release 1.5*,
which gives every run's command, threads, time and memory). Tiled markers equal flat runs on three windows of each
level, one with a marker joined across a tile edge, and on the whole die of both 1.4 levels (55,568 and 170,936
markers). Every marker is classed: the kit's own layouts by master (11,170 in a bank, 17,171 in the top) and the
others by rule, each with a count, a place and its cause.

* **1.4 stage markers.** The whole-die comparison of each 1.4 level with its base finds the 225 and 220 markers of the
  changed windows of release 1.4, marker for marker: 210 and 182 are the spare masters' own layouts, and 15 and 38
  are M4.S.5, M5.S.5 and V5.M6.AUX.2 on the stages' wires, each named with its cause. None is fixed.
* **1.5 bank against 1.4 bank.** 4 markers are new and 8 gone. The new ones are two places of M4.S.5, line ends on
  adjacent M4 tracks that run side by side for 1 nm, at (149.644, 21.048) on ``_15315_`` and (150.400, 18.504) on
  ``_04813_``, both nets that the stage routed again. The router knows no such rule, and its check of the layout is
  empty. The first routing, up to M6, had given 38 new markers (36 of them V5.M6.AUX.2, which every V5 on a
  horizontal M6 breaks); routing up to M5 removed those 36. The two M4.S.5 places are not fixed, and ``make
  drc-die-metal`` fails on them. A later routing in a working folder with M4's global-route capacity taken away
  still used 260 um of M4, so that way would not have kept the nets off the layer (run record *Whole-die DRC,
  release 1.5*).
* **1.5 top.** Drawn with its banks from their abstract, its die is byte-identical to the 1.4 top's, so the 1.4 top's
  run stands for it.

Sign-off's own DRC check, which samples windows of the die, passes on both 1.5 levels.
