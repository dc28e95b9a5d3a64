Release 1.3 testbench: the flush tag
====================================

At 1.3 a FLUSH carries a 4-bit tag in bits 3:0, and the block takes only the FLUSH_DONE that echoes the tag of
its latest accepted FLUSH. The backend rule that no READ is accepted while a FLUSH_DONE is owed is withdrawn. The
bench change is ``eco/tb.patch``, applied by make to a copy of the 1.2 bench, and ``eco/bench.mk`` runs it. The
1.2 bench in ``tb/`` is unchanged.

What the patched bench models
-----------------------------

* The tag of every FLUSH on ``be_*`` is predicted and checked at its transfer, with bits 61:4 zero. The model
  follows both reset synchronizers on ``clk`` and clears the tag at every edge at which both are low. A FLUSH
  transferred at the edge at which a core reset takes effect advances it, and a withdrawn FLUSH does not.
* The backend echoes each FLUSH's tag in ``fill_data`` bits 3:0 of its FLUSH_DONE and fills bits 61:4 with a
  pattern. It accepts READs while a FLUSH_DONE is owed, in every run, and it answers FLUSH_DONEs out of order
  where a case says so. A FLUSH_DONE sent after more than 15 later FLUSHes fails the run as a bench fault.
* The model takes the first FLUSH_DONE from edge A whose tag equals the tag of the latest FLUSH, and drops and
  counts every other. FILL_DROPS, STALE and the edges of ``lk_ready`` are checked against it as at 1.2. A READ_DONE
  of a READ from before a core reset that reaches the block after the FLUSH_DONE it took is an error when it
  matches a new READ in id, address and sectors ("old fill accepted"), and counts in STALE otherwise.
* ``+flush_tag=none`` makes the model predict the 1.2 block (no tag, the first FLUSH_DONE from edge A is taken),
  and ``+flush_case=NAME`` runs one case of ``flush_reset`` alone.

``flush_reset`` now runs five cases with each seed:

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
both_resets    Both resets together for four ``clk`` cycles with no FLUSH_DONE owed: after F, before A with the
               FLUSH withdrawn, in the sweep of a core reset, and at the edge at which the FLUSH is transferred,
               where the clear wins and the backend is reset with the block. The next FLUSH carries tag 1.
wrap           The FLUSH_DONE of one FLUSH is held while 15 later FLUSHes are accepted and answered. It then comes
               last, at edge A of the 15th later FLUSH, or between its A and F, and is dropped and counted. Traffic
               and all counters follow, to show that the block is not stuck.
=============  ===================================================================================================

The third reset on the 1.2 block
--------------------------------

``make eco-third-reset-base`` builds the patched bench against the 1.2 RTL in ``rtl/`` and runs
``+test=flush_reset:1 +flush_case=third_reset +flush_tag=none``. The backend keeps every rule except the withdrawn
one. The run fails as expected, and the target passes on that failure::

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

The target's own check was seen to fail once on a bad input. Pointed at the patched RTL with the 1.3 model
(``make eco-third-reset-base ECO_BASE_RTL=build/eco/src/rtl ECO_BASE_PLUSARGS=``, built without optimization to
save time), the case passes and the target fails::

    FAIL: no old completion was accepted as a fill with build/eco/src/rtl, see build/eco/base_build_eco_src_rtl/third_reset.log
    make: *** [eco/bench.mk:50: eco-third-reset-base] Error 1

The 1.3 runs
------------

``make eco-bench`` (the twelve runs) against ``make bench`` on the 1.2 sources, one after the other on the same
machine, while other jobs shared it:

==========================================  ==========  ==========
Run                                         1.2 (s)     1.3 (s)
==========================================  ==========  ==========
latency                                     0.1         0.2
workload                                    0.2         0.2
mixed:1                                     0.5         0.5
mixed:2                                     0.6         0.5
review,flush_reset:1                        2.6         6.2
full,waiter_edges,write_queue_depth         2.9         2.7
backpressure,queue_full,flush_reset:2       2.8         4.8
review2,flush_reset:3                       2.7         4.6
reset_core,flush_reset:4                    2.4         4.7
reset_ring,volume_disable                   1.4         1.4
reset_both,reset_release,ring_trip          9.3         9.8
ring                                        1.0         1.0
total                                       26.5        36.6
==========================================  ==========  ==========

All twelve pass (``12 passed, 0 failed``), with the same figures as at 1.2: hit latency 11, 1.000 lookups per cycle,
0.898 and 0.907 in the mixed runs. Each ``flush_reset`` run now takes about 101 us of simulated time and 2 s more
than at 1.2, most of it in the 15 core resets of each wrap round, so its watchdog is raised to 150,000 cycles for
that scenario. The other scenarios and their checks are as at 1.2, and none was shortened.

Sign-off run
------------

``signoff run signoff/bct_top_eco.toml --only bench,coverage,mutants --out build/signoff/eco_function -v -j 2``,
on the sources that ``make eco-sources`` patched with this change::

    PASS  coverage     6 of 6 items passed, 442 s
            pass lines: 100 % (at least 90), 992 of 992 covered
            pass branches: 100 % (at least 90), 495 of 495 covered
    PASS  bench        16 of 16 items passed, 450 s
    PASS  mutants      2 of 2 items passed, 1641 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    SIGNOFF PARTIAL bct_top_eco (not signed off): 3 passed

The run's simulation time (``rtl_simulation_s``) is 30.1 s for the twelve runs, the hit latency 11 cycles and the
workload 1.000 lookups per cycle. Coverage stays at 100% of lines and branches, as at 1.2, and now counts the tag
register, its clear and the tag compare.

No mutant of either draw falls in the new logic. The four survivors are the ones of the 1.2 top, at the lines of
the patched files:

=======  =======  ===========================================================  ===================================
Mutant   Draw     Change                                                       Why it can be equivalent
=======  =======  ===========================================================  ===================================
5        all      ``flush_sent`` set by any accepted message, not only a       After a core reset the FLUSH is the
                  FLUSH (``bct_egress.v`` line 266)                            first message that can be accepted,
                                                                               and ``flush_sent`` is cleared only
                                                                               by the reset.
9        all      ``high_empty`` of bank 0's fill queue stuck at 1 after a     No fill queue ever holds an entry.
                  pop without a push (``bct_ingress_queue.v`` line 98)         The tag only chooses which
                                                                               FLUSH_DONE sets
                                                                               ``flush_done_seen``, not when fills
                                                                               are routed after it.
97       control  ``empty`` of bank 2's fill queue stuck at 1                  As for 9.
                  (``bct_ingress_queue.v`` line 124)
99       control  ``fifo_read`` without ``!flush_pending``                     The backend FIFO is empty while the
                  (``bct_egress.v`` line 212)                                  FLUSH is pending.
=======  =======  ===========================================================  ===================================

At 1.2 these four were proved equivalent at the top's ports by ``make formal`` and ``make formal-fill-queue`` on the
1.2 RTL (*Strathspey-BCT verification*, sections Fill queues never hold an entry and Formal proofs of surviving
mutants). Those proofs have not been run on the patched RTL. The ECO changed both files that they rest on
(``bct_egress.v`` and ``bct_ingress.v``), so they are needed again.

Because the draw missed the tag logic, six faults were put by hand into copies of the patched RTL and run with
``flush_reset:1`` (build without optimization):

==================================================  =============================================================
Fault                                               First error
==================================================  =============================================================
no tag compare (``fill_tag_match`` tied to 1)       stale round, variant 1: ``lk_ready is high before FLUSH_DONE
                                                    was taken``
``tag_reset_n`` from ``&&`` of the two resets       ``FLUSH carries tag 1, expected 2``
``tag_reset_n`` tied to 1                           both_resets: ``FLUSH carries tag 4, expected 1``
no advance at the edge of a core reset              stale round, variant 5: ``FLUSH carries tag 12, expected 13``
FLUSH offered with ``flush_tag`` itself             ``FLUSH carries tag 0, expected 1``
clear and advance in the other priority             none, the run passes
==================================================  =============================================================

The last fault differs only at an edge at which both resets take effect and a FLUSH is transferred. Both
synchronizer outputs stay low for the following edges, because both resets must overlap for four ``clk`` cycles,
so the tag is cleared one edge later and the ports cannot tell. The both_resets case transfers a FLUSH at exactly
that edge.

What was not run or is open
---------------------------

* The proofs of survivors 5, 9, 97 and 99 were not run on the patched RTL.
* The backend answers out of order only in the cases that say so (stale variant 4, third_reset, ring_owed variant 4,
  wrap). Elsewhere it answers in order, and outside ``flush_reset`` no more than one FLUSH_DONE is owed at a time.
* The tag model follows the two synchronizers exactly. Should ``ring_rst_n`` change at the same instant as a rising
  edge of ``clk``, the simulators may order the two differently, and the bench then prints a NOTE. No run printed
  one.
* The same runs in the four-state simulator (``make bench-sim`` for the patched sources) were not run.
* ``eco-bench`` and ``eco-third-reset-base`` started at the same moment failed once in the copy step, with
  ``mv: cannot stat 'build/eco/src/sources.stamp.next'``, because both ran the content stamp of the patched
  sources. Run one after the other, both work.
