Flush tag in the protocol model
===============================

Release 1.3 withdraws the backend rule that no READ is accepted while a FLUSH_DONE is owed, and lets the block tell
FLUSH_DONEs apart by a tag that each FLUSH_DONE echoes from its FLUSH (*Strathspey-BCT design review*, R3-1). We
checked both halves in the MSHR protocol model. Every run below used rumur 2025.02.02, C compiled with
``-O2 -mcx16`` and, unless the table gives a longer time, the 300 s limit of ``make model``, on 24 December 2026.
A target run on one thread gives the shortest trace, the same on every run.

Release 1.2 model without the rule
----------------------------------

The checked-in model can now owe several FLUSH_DONEs. ``MAX_RESETS`` bounds the core resets and
``BACKEND_HOLDS_READS`` switches the backend's READ rule. A FLUSH_DONE is taken only from the edge that accepts the
FLUSH, and a new check stops on a READ_DONE of a READ from before a core reset that is accepted as a fill. With one
reset and the rule, as checked in, none of this can act, and ``make model`` gives the 1.2 result unchanged.

``make model-mshr-protocol-norule`` allows three resets with the rule off, and two blocks. It stops on
"completion of a READ from before a core reset accepted as a fill" after 305,406 states in 16 s, with a trace of
20 rules. The backend keeps every other rule in it.

#. Core reset 1. FLUSH A is accepted and FLUSH_DONE A is sent.
#. Core reset 2 comes before FLUSH_DONE A is transferred. FLUSH B is accepted, and FLUSH_DONE A arrives after B's
   edge A, so it is taken for B.
#. A read of block X misses in entry 1. Its READ is accepted while FLUSH_DONE B is owed, which the withdrawn rule
   forbade. The backend sends FLUSH_DONE B and then the READ_DONE, both on their way.
#. Core reset 3. FLUSH C is accepted, and FLUSH_DONE B is taken for it.
#. A read of X misses in entry 1 again and sends its READ.
#. The old READ_DONE arrives and matches entry 1, block X and the READ_SENT state. It is accepted as the fill.

The READ was accepted after FLUSH B, so it only had to complete ahead of FLUSH_DONE C, and it did. Before the cut
to two blocks the whole model found the same fault in 165 s, 173 s and 224 s (5,080,761 to 6,784,316 states) on
two threads, which was too close to the limit.

Release 1.3 model
-----------------

``eco/model.patch`` adds the flush tag to a copy of the model. The tag has 2 bits and the backend may accept K = 3
later FLUSHes before it transfers an earlier FLUSH_DONE. K is reduced from the design's 15 but keeps the design's
relation K = 2^W - 1. The block only compares tags for equality, and a FLUSH_DONE that answers the FLUSH j accepted
FLUSHes back carries flush_tag - j modulo 2^W, which equals flush_tag only when j is a multiple of 2^W. The take
rule therefore depends on the width only through K < 2^W, and the argument for 4 bits and K = 15 is the one for
2 bits and K = 3. What the model adds is that the READ ordering, the resets and answers in any order keep to it.
Two bits is the smallest width that lets the backend owe the FLUSH_DONEs of all three FLUSHes of the R3-1 sequence,
and K = 3 is the largest bound that it covers. The model allows K + 1 = 4 resets, enough to owe K + 1 FLUSH_DONEs at
once and to wrap the tag. It has two blocks instead of three, because with three it had not finished after
2,700 s.

``make eco-model`` passes, with every cover hit:

::

    3209499 states, 18333654 rules fired in 96s.
    cover "FLUSH_DONE of an earlier FLUSH dropped after edge A" hit 440 times
    cover "FLUSH_DONE of the FLUSH K back dropped" hit 353331 times
    cover "FLUSH_DONE with the current tag before edge A" hit 17 times
    cover "READ accepted while a FLUSH_DONE is owed" hit 215179 times
    cover "flush tag wraps" hit 2982 times
    cover "FLUSH_DONE ahead of an earlier one" hit 455896 times
    model mshr_protocol_eco: PASS in 96 s

A new check, that the FLUSH_DONE taken answers the latest accepted FLUSH, was seen to fail twice.
``make eco-model-bound-fault`` lets the backend accept K + 1 = 4 later FLUSHes. FLUSH_DONE 1 (tag 1) waits while
FLUSHes with tags 2, 3, 0 and 1 are accepted, and is then taken for the last of them (17 rules).
``make eco-model-reset-fault`` allows the power-up reset while a FLUSH_DONE is owed. FLUSH_DONE 1 is in flight when
the tag restarts at 0, and the next FLUSH carries tag 1 again and takes it (8 rules). The tag clears at every edge
at which both synchronizer outputs are low, so this applies to any overlap of the two resets, including a ring reset
given alone during a core reset. The model does not tell the two apart.

Results
-------

===============================================  ================================  ==========  =======  =============
Model and configuration                          Result                            States      Time     Run
===============================================  ================================  ==========  =======  =============
1.2 protocol, as checked in                      no error                          3,550,694   129 s    make model
1.2 pipeline                                     no error                          152,456     58 s     make model
1.2 protocol, three resets, no rule, two blocks  stale completion taken as a fill  305,406     16 s     norule target
1.2 protocol, three resets, rule, two blocks     no error                          271,250     8 s      by hand
1.2 protocol, three resets, rule, three blocks   not finished, 8,480,000 states    n/a         300 s    by hand
                                                 and 684,695 queued
1.3 protocol, tag of 2 bits, K = 3               no error                          3,209,499   96 s     eco-model
1.3, backend allowed K + 1                       earlier FLUSH_DONE taken          250,135     13 s     bound target
1.3, power-up reset with a FLUSH_DONE owed       earlier FLUSH_DONE taken          12,088      1 s      reset target
1.3, three blocks                                no error found, not finished:     n/a         2,700 s  by hand
                                                 72,850,000 states and
                                                 7,279,487 queued
===============================================  ================================  ==========  =======  =============

``make model`` and ``make eco-model`` ran at commit ``2340655``, and the three targets on one thread at
``fd92b5a``. The model files are the same at both. Runs by hand are copies of the same files with the constants
named in the first column changed.

What was not checked
--------------------

* The 4-bit tag with K = 15. It needs 16 resets in one sequence, far beyond the limit.
* Sequences of more than K + 1 resets, and eviction in the 1.3 model.
* The ring reset alone. It clears only the ring side, which the model leaves out, so it has no rule.
* Scan shift before the power-up reset, and the clock-level timing of the two reset synchronizers.
* Liveness, which ``make model`` leaves out of the 1.2 protocol model as well.
