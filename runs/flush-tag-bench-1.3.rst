Release 1.3 testbench: the flush tag
====================================

At 1.3 a FLUSH carries a 4-bit tag in bits 3:0, and the block takes only the FLUSH_DONE that echoes the tag of
its latest accepted FLUSH. The backend rule that no READ is accepted while a FLUSH_DONE is owed is withdrawn. The
bench change is ``eco/tb.patch``, applied by make to a copy of the 1.2 bench, and ``eco/bench.mk`` runs it. The
1.2 bench in ``tb/`` is unchanged.

What the patched bench models
-----------------------------

* The tag of every FLUSH on ``be_*`` is predicted and checked at its transfer, with bits 61:4 zero. The model
  follows both reset synchronizers on ``clk`` and a four-bit history of whether both are low, as the specification
  states them, and clears the tag at the edge after four such edges in a row. A FLUSH transferred at the edge at
  which a core reset takes effect advances the tag, and a withdrawn FLUSH does not.
* The backend echoes each FLUSH's tag in ``fill_data`` bits 3:0 of its FLUSH_DONE and fills bits 61:4 with a
  pattern. It accepts READs while a FLUSH_DONE is owed, in every run, and it answers FLUSH_DONEs out of order
  where a case says so. A FLUSH_DONE transferred after more than 15 later FLUSHes, counting one accepted at the edge
  of the transfer, fails the run as a bench fault.
* Any overlap of ``rst_n`` and ``ring_rst_n`` at the pins is both resets together, and the backend is reset with
  them. While both pins are low it forgets every FLUSH_DONE that it owes, the one offered on ``fill_*`` included.
  It still sends the completions of the old READs ahead of the next FLUSH's FLUSH_DONE.
* The model takes the first FLUSH_DONE from edge A whose tag equals the tag of the latest FLUSH, and drops and
  counts every other. FILL_DROPS, STALE and the edges of ``lk_ready`` are checked against it as at 1.2. A READ_DONE
  of a READ from before a core reset that reaches the block after the FLUSH_DONE it took is an error when it
  matches a new READ in id, address and sectors ("old fill accepted"), and counts in STALE otherwise.
* Every run starts with both resets low together for 8 ``clk`` cycles, the minimum of the power-up reset, where
  the 1.2 bench held ``rst_n`` for 4.
* ``+flush_tag=none`` makes the model predict the 1.2 block (no tag, the first FLUSH_DONE from edge A is taken),
  ``+flush_case=NAME`` runs one case of ``flush_reset`` alone, and ``+flush_bound_fault`` makes the backend break
  the bound once (see below).

``flush_reset`` runs six cases with each seed:

=============  ===================================================================================================
Case           What it checks
=============  ===================================================================================================
stale          Eight rounds. READs are outstanding at a core reset, and one to three FLUSHes are each cut by the
               next core reset before their FLUSH_DONE. The stale FLUSH_DONEs then come before edge A of the last
               FLUSH, the oldest at A and the others between A and F, between A and F, or after F (out of order).
               In two more variants the first FLUSH is withdrawn, and the next must carry its tag, or it is
               transferred at the edge at which the next core reset takes effect, which uses a tag. Every stale
               FLUSH_DONE is dropped, the last FLUSH's own is taken, and the old blocks are read again.
third_reset    The sequence of the design review's row R3-1, as run by the 1.2 probe: the second FLUSH is answered some
               edges after its edge A, the cut FLUSH's FLUSH_DONE is held while READs are accepted, a third core
               reset follows, and the held FLUSH_DONE comes after the third FLUSH ahead of the completions of those
               READs. At 1.3 it is dropped, the completions are dropped before F, and the third FLUSH's own
               FLUSH_DONE is taken.
ring_owed      ``ring_rst_n`` alone while a FLUSH_DONE is owed: between A and F, across F, before A while a cut
               FLUSH's FLUSH_DONE is owed, between A and F with that FLUSH_DONE sent after the ring reset, and
               after F with it still owed. The tag is kept, the owed FLUSH_DONE is taken and the stale one dropped.
both_resets    Both resets together for 8 ``clk`` cycles: after F, before A with the FLUSH withdrawn, in the sweep
               of a core reset, and at the edge at which the FLUSH is transferred, where the clear wins and the
               backend forgets that FLUSH's FLUSH_DONE. Two variants give a ring reset of 4 ``ring_clk`` cycles
               inside a core reset (*Strathspey-BCT design review*, SR-2), one with nothing owed and one with the
               FLUSH_DONE of the FLUSH that the core reset cut still owed, which the backend forgets. The next
               FLUSH carries tag 1 in every variant.
in_turn        A core reset and a ring reset one after the other with no overlap at the pins (design review,
               LF-7): the ring reset at the instant of the core reset's release or 0.05 to 0.35 ``clk`` cycles
               after it, and the core reset at the instant of the ring reset's release or at the next falling edge
               of ``clk``. The FLUSH cut by the core reset has its FLUSH_DONE held across both resets. The next
               FLUSH must carry the tag after it, and the held FLUSH_DONE, sent between its A and F, is dropped.
wrap           The FLUSH_DONE of one FLUSH is held while 15 later FLUSHes are accepted and answered. It then comes
               last, at edge A of the 15th later FLUSH, or between its A and F. In two more variants a 16th later
               FLUSH follows, which carries the held FLUSH_DONE's own tag (design review, SR-1). Its FLUSH waits
               with ``be_ready`` low, and the held FLUSH_DONE is transferred 1 edge, or 2 to 4 edges, before the
               FLUSH is accepted, which is the latest that the inclusive bound allows. It is dropped and counted
               in every variant, and traffic and all counters follow.
=============  ===================================================================================================

Cause of the reset_both failure
-------------------------------

With the revised RTL the sign-off run ``+test=reset_both,reset_release,ring_trip`` failed with the bench of commit
``922a371``, built against the current patched RTL::

    BENCH ERROR at 3650191 cycle 3285: FLUSH carries tag 3, expected 1
    BENCH ERROR at 3679077 cycle 3311: lk_ready is high before FLUSH_DONE was taken

The scenario ``reset_both`` starts ``core_reset_pulse`` and ``ring_reset_pulse`` together after a ``ring_clk``
edge. The core pulse falls at the next falling edge of ``clk``, within 1.1 ns, and lasts 4 ``clk`` cycles. The ring
pulse falls at the next falling edge of ``ring_clk``, 5 ns after the start. The pins overlap for less than a ``clk``
cycle or not at all, so the two synchronizer outputs are low together at fewer than four edges and the block keeps
the tag. The model cleared it at any single edge with both outputs low, which was the rule of the first RTL. The
scenario is unchanged, and the model now keeps the history.

A copy of the bench that prints every overlap of the pins and every FLUSH_DONE that the backend forgets was run on
the twelve runs (not committed). The 1.2 scenarios give overlaps (95 in ``reset_both,reset_release,ring_trip``),
but none with a FLUSH_DONE owed. The backend forgets a FLUSH_DONE only in variants 3 and 5 of ``both_resets``,
twice in each ``flush_reset`` seed.

The third reset on the 1.2 block
--------------------------------

``make eco-third-reset-base`` builds the patched bench against the 1.2 RTL in ``rtl/`` and runs
``+test=flush_reset:1 +flush_case=third_reset +flush_tag=none``. The backend keeps every rule except the withdrawn
one. The run fails as expected, and the target passes on that failure. On commit ``2e1af86`` (31 min 16 s, nearly
all of it the build) it gave the same lines as with the first RTL::

    NOTE cycle 3270: 26 READs outstanding, 1 FLUSH_DONE owed
    NOTE cycle 3538: FLUSH_DONE of FLUSH 2 taken 2 edges after FLUSH 4
    NOTE cycle 4908: 26 owed completions name the id, block and sectors of a new READ
    BENCH ERROR at 5454455 cycle 4909: old fill accepted: READ_DONE of volume 5 block 0x146e709 id 0x0, from a READ
      accepted before the core reset, reaches the block after the FLUSH_DONE it took and matches the new READ of
      that id accepted at cycle 4043
    ...
    BENCH ERROR at 5566666 cycle 5010: third reset round: the FLUSH_DONE taken answers FLUSH 2, the latest FLUSH is 4
    BENCH FAIL test=flush_reset seed=1: 27 errors
    pass: rtl accepts 26 old completions as fills, see build/eco/base_rtl/third_reset.log

All 26 completions of the READs outstanding at the third reset matched a new READ and were accepted as fills. The
transfers of id 0 (volume 5, block 0x146e709, bank 0, entry 0), from a run with ``+trace``, count FLUSHes from the
start of the run:

=====  ==========================================================================================
Cycle  Transfer
=====  ==========================================================================================
1185   READ 0x005000a3738480ff, before the first reset
1584   FLUSH 2, after the first reset
1602   its READ_DONE, answered late and dropped
1866   FLUSH 3, after the second reset
1891   FLUSH_DONE of FLUSH 3, taken. The backend holds the FLUSH_DONE of FLUSH 2.
2405   READ 0x005000a3738480ff again, while FLUSH 2's FLUSH_DONE is owed
3535   FLUSH 4, after the third reset
3537   FLUSH_DONE of FLUSH 2, taken for FLUSH 4
4043   READ 0x005000a3738480ff a third time
4909   READ_DONE 0x005000a3738480ff of the READ at cycle 2405, accepted as a fill
4917   FILL_ANSWER 0x40000000000c00ff for id 0, slot 0x18
4924   RELEASED for slot 0x18
4935   FLUSH_DONE of FLUSH 4, dropped
=====  ==========================================================================================

The 1.2 block cannot tell FLUSH_DONEs apart, so on ``fill_*`` this is the sequence of the 1.2 probe
(``+flush_rule=relaxed``, *Strathspey-BCT verification*, section Probe of a third reset) in its variant 2, where the
FLUSH_DONE comes some edges after the second FLUSH. The probe called that one the first FLUSH's and held the
second's. At 1.3 the backend cannot answer a FLUSH at its own edge A, so the probe's variant 1, with the FLUSH_DONE
at exactly that edge, can only send the first FLUSH's. The 1.3 block drops it and waits for the second FLUSH's,
and no READ can then be sent while a FLUSH_DONE is owed. That edge is covered by the stale case, variant 1. The
1.3 bench keeps no ``+flush_rule`` switch, because its backend accepts READs while a FLUSH_DONE is owed in every
run.

The failing run stays as a listed limit of the 1.2 block. On the patched RTL the same case passes: the held
FLUSH_DONE is dropped, the completions of the READs from before the third reset are dropped before F, and the third
FLUSH's own FLUSH_DONE is taken.

The target's own check was seen to fail on a bad input, again on commit ``2e1af86``. Pointed at the patched RTL
with the 1.3 model (``make eco-third-reset-base ECO_BASE_RTL=build/eco/src/rtl ECO_BASE_PLUSARGS=``, built without
optimization to save time), the case passes and the target fails::

    FAIL: no old completion was accepted as a fill with build/eco/src/rtl, see build/eco/base_build_eco_src_rtl/third_reset.log
    make: *** [eco/bench.mk:50: eco-third-reset-base] Error 1

The 1.3 runs
------------

``make eco-bench BENCH_THREADS=1`` on commit ``2e1af86``, with the build (27 min 55 s, nearly all of it in the
compiler) and the twelve runs one after the other, while other jobs shared the machine. The 1.2 column and the
previous 1.3 column (commit ``922a371``, first RTL) are from the earlier record:

==========================================  ==========  ==============  ==============
Run                                         1.2 (s)     1.3 first (s)   1.3 now (s)
==========================================  ==========  ==============  ==============
latency                                     0.1         0.2             0.1
workload                                    0.2         0.2             0.2
mixed:1                                     0.5         0.5             0.5
mixed:2                                     0.6         0.5             0.5
review,flush_reset:1                        2.6         6.2             5.7
full,waiter_edges,write_queue_depth         2.9         2.7             2.6
backpressure,queue_full,flush_reset:2       2.8         4.8             5.8
review2,flush_reset:3                       2.7         4.6             5.6
reset_core,flush_reset:4                    2.4         4.7             5.5
reset_ring,volume_disable                   1.4         1.4             1.3
reset_both,reset_release,ring_trip          9.3         9.8             8.6
ring                                        1.0         1.0             0.9
total                                       26.5        36.6            37.3
==========================================  ==========  ==============  ==============

All twelve pass (``12 passed, 0 failed``), with the same figures as at 1.2: hit latency 11, 1.000 lookups per cycle,
0.898 and 0.907 in the mixed runs. Each ``flush_reset`` seed now runs the SR-1 and SR-2 variants and the case
``in_turn`` as well, about 30 us more of simulated time, and within the watchdog of 150,000 cycles. The other
scenarios and their checks are as at 1.2, and none was shortened. The first rows of the 1.3 column are
``FIGURE hit_latency_cycles 11``, ``FIGURE lookups_per_cycle 1.000`` and
``FIGURE mixed_lookups_per_cycle 0.898`` (``0.907`` for seed 2).

Sign-off run
------------

``signoff run signoff/bct_top_eco.toml --only bench,coverage,mutants --out build/signoff/eco_function -v -j 3`` on
commit ``2e1af86``, on the sources that ``make eco-sources`` patched with this change (18 min 27 s)::

    PASS  bench        16 of 16 items passed, 252 s
    PASS  coverage     6 of 6 items passed, 348 s
            pass lines: 100 % (at least 90), 994 of 994 covered
            pass branches: 100 % (at least 90), 495 of 495 covered
    PASS  mutants      2 of 2 items passed, 1106 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    SIGNOFF PARTIAL bct_top_eco (not signed off): 3 passed

The run's simulation time (``rtl_simulation_s``) is 37.0 s for the twelve runs, the hit latency 11 cycles and the
workload 1.000 lookups per cycle. Coverage stays at 100% of lines and branches. It now counts 994 lines, two more
than with the first RTL, for the history of both resets.

The draw is the same as with the first RTL, and no mutant falls in the flush tag, its clear or the history. The four
survivors are the same mutations as the survivors top 5, 9, 97 and 99 of release 1.2, at the lines of the patched
files. The ECO shifts ``bct_egress.v`` by one line (265 and 211 at 1.2) and does not change
``bct_ingress_queue.v``. The mutation text, from the run's ``mutants/mutants.csv``:

=======  =======  ==================================================================================================
Mutant   Draw     Change
=======  =======  ==================================================================================================
5        all      ``bct_egress.v:266: 'be_data[63:62] == 2'b10' stuck at 1, in the logic of u_egress.flush_sent``
9        all      ``bct_ingress_queue.v:98: the value after 'end else if (pop && !push) begin' stuck at 1, in the
                  logic of u_ingress.g_bank[0].u_fill_queue.g_bypass.high_empty``
97       control  ``bct_ingress_queue.v:124: u_ingress.g_bank[2].u_fill_queue.empty stuck at 1``
99       control  ``bct_egress.v:212: '!flush_pending' stuck at 1 in '!flush_pending && (fifo_count != 7'd0)', in
                  the logic of u_egress.fifo_read``
=======  =======  ==================================================================================================

At 1.2 these four were proved equivalent at the top's ports by ``make formal`` and ``make formal-fill-queue`` on the
1.2 RTL (*Strathspey-BCT verification*, sections Fill queues never hold an entry and Formal proofs of surviving
mutants), so no test was written for them. The reasons carry over to the patched RTL. After a core reset the FLUSH
is still the first message that the egress can offer, because ``lk_ready`` stays low until the FLUSH_DONE is taken.
The tag compare only narrows which FLUSH_DONE sets ``flush_done_seen``, and not when fills are routed after it, and
the backend FIFO is still empty while the FLUSH is pending. The proofs themselves have not been run on the patched
RTL, whose ``bct_egress.v`` and ``bct_ingress.v`` they rest on.

Checks seen to fail
-------------------

Each fault below was put into a copy of the patched RTL, or into the backend by a switch, and run with
``+test=flush_reset:1`` on a bench built without optimization (``+max_errors=5``, or 50 in the first two rows):

==================================================  =============================================================
Fault                                               First error
==================================================  =============================================================
``+flush_bound_fault``: the held FLUSH_DONE at      "FLUSH_DONE of FLUSH 34 transferred with 16 later FLUSHes
edge A of the 16th later FLUSH (run with            accepted up to and including its edge, more than 15 (bench
``+flush_case=wrap``)                               fault)", then "wrap variant 3: the FLUSH_DONE taken answers
                                                    FLUSH 34, the latest FLUSH is 50", as in SR-1
the clear after one edge with both synchronizers    in_turn variant 0: ``FLUSH carries tag 1, expected 4``
low (``tag_reset_n = !both_reset_history[0]``, as   (run with ``+flush_case=in_turn``)
the first RTL)
the clear after two edges                           in_turn variant 0: ``FLUSH carries tag 1, expected 4``
the clear after three edges                         none, the run passes
the history takes in the ring synchronizer alone    ring_owed variant 0: ``lk_ready is not high at the third edge
                                                    after the FLUSH_DONE that was taken``
``tag_reset_n`` tied to 1                           both_resets variant 0: ``FLUSH carries tag 4, expected 1``
no tag compare (``fill_tag_match`` tied to 1)       stale round, variant 1: ``lk_ready is high before FLUSH_DONE
                                                    was taken``
==================================================  =============================================================

A clear after three edges passes because the RTL simulation has no delays. Two resets in turn then give at most
two edges with both synchronizers low, and the third edge of the specification's count needs a release of
``ring_rst_n`` that misses recovery at ``u_tag_reset_sync``, which only the layout's timing can show. The margin of
the fourth edge therefore rests on the specification's argument and the ECO's constraints, not on this bench.

What was not run or is open
---------------------------

* The proofs of survivors 5, 9, 97 and 99 were not run on the patched RTL when this record was written. They were
  run later and pass (``make eco-formal``, ``make eco-formal-fill-queue``; verification notes, section on the
  release 1.3 mutants).
* The bench cannot tell a clear after three edges from one after four (see Checks seen to fail).
* The model predicts the tag exactly for every overlap, so an overlap shorter than 8 ``clk`` cycles is checked
  against the one outcome that the RTL gives in simulation, not against the specification's "cleared or kept".
  The cases that state an outcome (``both_resets``, ``in_turn``) use 8 cycles or more, or no overlap.
* The backend answers out of order only in the cases that say so (stale variant 4, third_reset, ring_owed variant 4,
  in_turn, wrap). Elsewhere it answers in order, and outside ``flush_reset`` no more than one FLUSH_DONE is owed at a
  time.
* The tag model follows the two synchronizers exactly. Should ``ring_rst_n`` change at the same instant as a rising
  edge of ``clk``, the simulators may order the two differently, and the bench then prints a NOTE. No run printed
  one.
* The same runs in the four-state simulator were not run when this record was written. They were run after the
  release's clean sign-off; see Four-state runs below.
* The design review's row LF-7 names the case ``ring_owed`` for a core reset right after a ring reset's release.
  The bench runs it, and the other order, in the case ``in_turn``.

Four-state runs
---------------

``make eco-bench-sim`` runs the twelve sign-off runs in the four-state simulator on the patched RTL and bench, from
the simulator's unknown start. Its output, at the commit that adds the target:

.. code-block:: text

   pass latency
   pass workload
   pass mixed:1
   pass mixed:2
   pass review,flush_reset:1
   pass full,waiter_edges,write_queue_depth
   pass backpressure,queue_full,flush_reset:2
   pass review2,flush_reset:3
   pass reset_core,flush_reset:4
   pass reset_ring,volume_disable
   pass reset_both,reset_release,ring_trip
   pass ring
   12 passed, 0 failed

The whole set took 13 s. Hit latency is 11 in every bank and ``workload`` gives 1.000 lookups per cycle, as in the
two-state runs; the mixed runs give 0.901 and 0.908 (0.898 and 0.907 in the two-state runs), the same pair that the
four-state simulator gave at 1.2. The cause of the small difference between the simulators was not looked into. The bench fails a run on an unknown control output after the core reset and on an unknown
``be_data`` while ``be_valid`` is high, which covers the tag bits of every FLUSH. ``make eco-bench-sim-bad`` runs
``latency`` on a copy of the patched RTL whose flush tag no reset clears; the target passes only when that run fails
with ``be_data is unknown while be_valid is high``, which it did at cycle 268. The runs are not part of
``make signoff`` and were not run from a random start state.
