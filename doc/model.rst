MSHR protocol and bank pipeline models
======================================

The MSHR protocol and the bank pipeline are model-checked in Murphi before their RTL is settled. There are two
models. ``model/mshr_protocol.m`` follows the messages of one bank, the DMA engine and the backend. Each lookup
takes effect at once in this model. ``model/bank_pipeline.m`` follows the bank clock by clock from the input
register to the MSHR stage, with the tag macros, the write queue and the forwarding. Both are checked with rumur
(Debian package ``rumur``), and the generated C is compiled with ``-O2 -mcx16``. ``make model`` builds and runs
both in ``build/model/`` with two threads. It fails when a model reports an error, crashes or runs past 300
seconds. It is not part of CI.

Release 1.3 checks the flush tag in a copy of the protocol model, made by applying ``eco/model.patch`` (section
Release 1.3 protocol model). The checked-in model stays the model of release 1.2.

Protocol model
--------------

The model contains one bank with the tag ways of one set, the MSHR file and the waiter store. It also contains
the hit port and the backend port with their credits, the fill port, the DMA engine, the backend with one buffer
per id, and the DRAM slots. Every sector of a slot or a backend buffer carries the block it came from and a flag
that says whether it still holds the latest value of that block. The DMA engine sets the flag when it executes a
WRITE and clears it on every other copy of those sectors. A BYPASS write clears it on every copy. The remote
volume therefore always holds the latest value.

The model covers:

* lookups: read hit, read miss with allocation, read merge into a waiter list, read of a block with missing
  sectors, write hit, write while filling with the skip mask, RETRY of a write once the fill answer is formed,
  write-allocate and write-around misses, RETRY when every way of the set is filling;
* eviction of a way that is not filling, with any such way allowed as the victim;
* READ issue against miss credits and after the older write descriptors, READ_DONE with the entry, state and
  address check, FILL_ANSWER formation and its hit-credit rule with the stall of admission and releases while a
  formed answer waits, ``miss_done`` and the release of waiters;
* core resets at any point, up to ``MAX_RESETS`` (1 as checked in), the sweep, FLUSH, stale READ_DONEs that the
  backend sends before FLUSH_DONE, and the backend completing or cancelling the READs that were outstanding at the
  reset. A FLUSH_DONE is taken only from the edge that accepts its FLUSH, and several can be owed at once.
  ``BACKEND_HOLDS_READS`` (true as checked in) is the 1.2 backend rule that no READ is accepted while a FLUSH_DONE
  is owed.

Lookups are admitted only with a free MSHR entry, two free waiter entries and a free hit credit, as the
specification requires. The write queue is not part of this model.

================================  ======  =====================================================================
Size                              Model   Design
================================  ======  =====================================================================
sets                              1       256 per bank, four banks
ways                              2       8
blocks                            3       every block maps to the one set
MSHR entries                      2       ``MSHR_ENTRIES``
waiter entries                    4       64
sectors per block                 2       8
hit credits                       2       ``HIT_CREDITS``
miss credits                      1       ``MISS_CREDITS``, plus the backend FIFO
fill completions in flight        2       set by the fabric
core resets                       1       any number (3 in ``model-mshr-protocol-norule``)
================================  ======  =====================================================================

Three blocks on two ways is the smallest set in which a miss must evict, and in which every way can be filling
while a third block arrives. Two entries let two fills overlap. Four waiter entries let a second list open beside the
first, or let one list hold two reads.

A message that the receiving state does not expect is an error. The model also checks these properties:

==========================================  ===================================================================
Property                                    Checked where
==========================================  ===================================================================
reads see the latest data                   every HIT and RELEASED read, at execution, on every sector of its
                                            slot: the sector holds its own block, and holds the latest value
no copy overwrites newer write data         every FILL_ANSWER, at execution, on every copied sector
no copy of old data                         every FILL_ANSWER, at execution
slot reuse                                  no descriptor for the old block of a slot is waiting when a copy for
                                            the new block executes, and the reverse
ownership                                   one way per block, one MSHR entry per block, filling ways and their
                                            entries agree
waiter store                                free entries plus the entries held by every list equal the store
completions                                 no READ_DONE is dropped as stale outside the flush window, and no
                                            READ_DONE of a READ from before a core reset is accepted as a fill
READ and answer wait                        a READ, and a formed FILL_ANSWER, waits for at most ``HIT_CREDITS``
                                            descriptor acceptances
deadlock                                    rumur's deadlock detection (every state has a move that changes it)
==========================================  ===================================================================

The constant ``READ_COUNTS_OLDER`` selects the READ ordering rule. False is the rule of Strathspey-BCT interface
(section Rules for the neighbours), under which a READ leaves only while no WRITE or BYPASS descriptor of the bank
waits on the hit port. True is the rule proposed under MC-4 below, under which a READ waits only for the
descriptors that were outstanding when its entry was allocated.

Pipeline model
--------------

The pipeline model has one rule per clock edge. A lookup passes the input register, the tag address register, the
read data register and the compare register, and then takes its decision in the MSHR stage. The tag macros are
read when the read data is registered. The write queue writes the macro in a cycle in which no lookup is at the
tag address register. The model holds the two ways of the set, a write queue of three slots, two MSHR entries,
four waiter entries and three hit credits. The fill side acts between edges: it forms the fill answer, takes
``miss_done`` (a tag write that makes every sector valid), releases waiters against hit credits, and writes the
tag word that ends the fill.

Admission follows the specification. A lookup enters only when an MSHR entry, two waiter entries, a write-queue
slot and a hit credit are free beyond those reserved by the lookups already between the input and the MSHR
stage. The fill side may use only slots and credits that no lookup has reserved. Victims are the lowest invalid
way, else the lowest way that is not filling.

Each lookup keeps a view of the set. The view is taken from the tag macros with the write queue laid over them,
and every tag write queued after that is also written into the views of the lookups that have read. The MSHR
stage decides from the view and from the MSHR compare, and the compare wins when it holds the block.

The model also keeps a reference set, which changes only when a lookup or a fill event takes effect, as in the
protocol model. It checks that:

* every decision of the MSHR stage (outcome, way, tag word and fetch mask) equals the decision taken on the
  reference, so no lookup allocates twice, loses a write or hits a stale tag;
* the tag macros with the write queue over them equal the reference after every step;
* a lookup that reaches the MSHR stage finds the entry, waiter entries, queue slot and credit that it needs;
* one way holds a block, one entry holds a block, and a way is filling exactly while an entry holds it;
* from every state the pipeline can drain to no lookup, no queued write and no busy entry (a liveness
  property, checked by rumur).

``FORWARD_FROM_READ`` is true in the checked-in model. False forwards the write queue only at the MSHR stage,
which is the other reading of the specification (third counterexample).

Release 1.3 protocol model
--------------------------

At release 1.3 each FLUSH carries a flush tag that its FLUSH_DONE echoes, and the backend may accept READs while a
FLUSH_DONE is owed (*Strathspey-BCT specification*, section Flush tag). ``eco/model.patch`` adds this to a copy of
the protocol model, and ``eco/model.mk`` applies it under ``build/eco/model``. The copy keeps every rule and
property of the 1.2 model except the backend's READ rule.

=========================================  ======  ===============================================================
Size                                       Model   Design
=========================================  ======  ===============================================================
flush tag                                  2 bits  4 bits
later FLUSHes accepted before an earlier   3       15 (K)
FLUSH_DONE is transferred (K)
resets, core and power-up                  4       any number
blocks                                     2       3 in the 1.2 model
=========================================  ======  ===============================================================

The other sizes are those of the 1.2 model. The block compares tags only for equality. A FLUSH_DONE that answers
the FLUSH j accepted FLUSHes back carries ``flush_tag`` - j modulo 2^W, which equals ``flush_tag`` only when j is a
multiple of 2^W. The take rule therefore depends on the width only through K < 2^W, and the argument for 4 bits and
K = 15 is the one for 2 bits and K = 3, since both keep K = 2^W - 1. What the model adds is that the READ ordering,
the resets and answers in any order keep to that argument. Two bits is the smallest width that lets the backend
owe the FLUSH_DONEs of all three FLUSHes of the R3-1 sequence, and K = 3 is the largest bound that it covers.
K + 1 resets are enough to owe K + 1 FLUSH_DONEs at once and to wrap the tag. Three blocks had not finished after
2,700 s, so the copy has two, and no eviction happens in it.

The copy checks every property of the 1.2 model and one more: the FLUSH_DONE that is taken answers the latest
accepted FLUSH (``FLUSH_DONE of an earlier FLUSH taken``). Six covers show that the cases of the change are
reached: an earlier FLUSH's FLUSH_DONE dropped after edge A, the FLUSH_DONE of the FLUSH K back dropped, a
FLUSH_DONE with the current tag before edge A, a READ accepted while a FLUSH_DONE is owed, the tag wrapping, and a
FLUSH_DONE sent ahead of an earlier one.

==============================  ====================================================================================
Target                          Must give
==============================  ====================================================================================
``model-mshr-protocol-norule``  on the 1.2 model with three core resets, ``BACKEND_HOLDS_READS`` false and two
                                blocks: "completion of a READ from before a core reset accepted as a fill" (MC-5)
``eco-model``                   no error, every cover hit
``eco-model-bound-fault``       with K = 4 at the backend: "FLUSH_DONE of an earlier FLUSH taken" (MC-6)
``eco-model-reset-fault``       with the power-up reset allowed while a FLUSH_DONE is owed: the same error (MC-7)
==============================  ====================================================================================

Each of the three variant targets runs on one thread, so its trace is the shortest and the same on every run, and
fails on any result other than its own.

Decisions of the 1.3 model
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The tag register takes the tag of a FLUSH at the edge at which the backend accepts it, and the next FLUSH is
  offered with that tag plus one.
* The backend answers its accepted FLUSHes in any order. Every READ accepted before a FLUSH is completed or
  cancelled ahead of that FLUSH's FLUSH_DONE.
* The backend accepts a FLUSH only while the bound allows it, that is, while the FLUSH_DONE of the FLUSH K back is
  neither owed nor in flight.
* ``rst_n`` alone is the core reset rule of the 1.2 model and leaves the tag.
* Both resets together are one rule, the power-up reset. It resets the core and the backend, clears the tag at
  once, and is allowed only while no FLUSH_DONE is owed or in flight. The model does not tell the power-up reset
  from a ring reset inside a core reset or from any other overlap of the pins, which the neighbours' rule treats
  alike.
* ``ring_rst_n`` alone clears only the ring side, which the model leaves out, so it has no rule.

What the 1.3 model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The 4-bit tag with K = 15. It needs 16 resets in one sequence, far beyond the limit.
* Sequences of more than K + 1 resets, and eviction.
* The ring reset alone.
* The clock-level timing of the two reset synchronizers and of the four-edge history. The model's power-up reset
  always clears the tag, whereas an overlap of the pins shorter than 8 ``clk`` cycles may leave it in the design.
* Scan shift before the power-up reset.
* Liveness, as in the 1.2 protocol model.

What the models leave out
-------------------------

* More than one set, bank or volume, the ingress hash, the volume table, disabled volumes, reserved opcodes and
  the ring.
* Pseudo-LRU. The protocol model lets any eligible way be the victim, which covers every tree state.
* Request tags and partial reads. A read asks for every sector of its block, so HIT and RELEASED are checked on
  every sector of the slot. Writes use any sector mask. Waiters are counted, not stored.
* The order of descriptors between banks, and the DMA engines' latency. A command takes effect when its port
  accepts it, and a READ fetches its data when the backend accepts it. A later fetch can only see newer data.
* The write queue in the protocol model, and resets in the pipeline model.
* More than one core reset in the checked-in model. ``make model-mshr-protocol-norule`` allows three (below).
* The liveness property in the protocol model. It takes longer than the limit, so ``make model`` checks only
  deadlock and the wait bounds there. The liveness run is listed in the results.
* The sector check of a READ_DONE. The backend always echoes the READ's sectors, so the model matches entry,
  state and address only.

Decisions
---------

The specification leaves these points open. The models take the choice given here.

* A FLUSH frees every backend buffer whose READ_DONE was already sent, because the fill answer for it was lost
  in the reset.
* A FLUSH_DONE that arrives when no flush is waiting is dropped and counted in FILL_DROPS.
* ``miss_done`` reaches the bank some time after the fill answer is accepted. Until then a write to the block is
  retried and a read joins the waiter list.
* Reads that are released after a WRITE to their block see its data, because a waiting read takes effect at
  its release.
* An allocation fetches every sector that is not valid in the forwarded tag word. Older writes are in that word
  through forwarding, and younger ones set skip bits.
* The MSHR compare decides whether a block is filling. The tag word decides presence, valid sectors and the
  victim.
* Tag writes carry the whole word. The words written by ``miss_done`` and at the end of a fill are built from the
  MSHR entry with every sector valid.
* Hit credits return in the order in which the descriptors were sent, so a count of the credits outstanding at
  one moment tells when every older descriptor has been accepted.
* A READ or a formed answer that waits for more than ``HIT_CREDITS`` descriptor acceptances counts as starved.
  With exactly that many credits out, no more can be older than it.

Results
-------

Runs on 23 December 2026 with rumur 2025.02.02 and two threads, in ``build/model/``. A variant is the
checked-in model with the change named in the first column, built by hand in the same folder.

==============================================  ===========================  ==========  =======  ============
Model and configuration                         Result                       States      Time     Run
==============================================  ===========================  ==========  =======  ============
protocol, first READ rule                       READ wait bound fails        3,936       0 s      make model at
                                                (MC-4)                                            ``048e5c8``
protocol, as checked in (``READ_COUNTS_OLDER``  no error                     3,550,694   125 s    make model at
true)                                                                                             ``49a8bf9``
pipeline, as checked in                         no error                     152,456     57 s     make model
protocol, READ wait bound removed               no error                     4,364,324   153 s    variant
protocol, ``READ_COUNTS_OLDER`` true            no error                     3,550,694   124 s    variant
protocol, as above with the liveness property   no error                     3,550,694   239 s    variant
protocol, READ waits for a miss credit only     copy of old data (MC-1)      6,917       0 s      variant
protocol, ``READ_COUNTS_OLDER`` true and no     answer wait bound fails      55,799      2 s      variant
stall while an answer waits                     (MC-2)
pipeline, ``FORWARD_FROM_READ`` false           tag view misses a block      425         0 s      variant
                                                (MC-3)
==============================================  ===========================  ==========  =======  ============

The runs of the flush tag (run record *Flush tag in the protocol model*) used the same rumur and compiler settings
on 24 December 2026. ``make model`` and ``make eco-model`` ran at commit ``2340655`` on two threads, and the three
variant targets at ``fd92b5a`` on one thread. The model files are the same at both. The runs by hand are copies of
the same files with the constants in the first column changed.

==============================================  ===========================  ==========  =======  ============
Model and configuration                         Result                       States      Time     Run
==============================================  ===========================  ==========  =======  ============
1.2 protocol, as checked in                     no error                     3,550,694   129 s    make model
1.2 pipeline                                    no error                     152,456     58 s     make model
1.2 protocol, three resets, no rule, two        stale completion taken as    305,406     16 s     norule target
blocks                                          a fill (MC-5)
1.2 protocol, three resets, rule, two blocks    no error                     271,250     8 s      by hand
1.2 protocol, three resets, rule, three         not finished, 8,480,000      n/a         300 s    by hand
blocks                                          states and 684,695 queued
1.3 protocol, tag of 2 bits, K = 3              no error, every cover hit    3,209,499   96 s     eco-model
1.3, backend allowed K + 1                      earlier FLUSH_DONE taken     250,135     13 s     bound target
                                                (MC-6)
1.3, power-up reset with a FLUSH_DONE owed      earlier FLUSH_DONE taken     12,088      1 s      reset target
                                                (MC-7)
1.3, three blocks                               no error found, not          n/a         2,700 s  by hand
                                                finished: 72,850,000 states
                                                and 7,279,487 queued
==============================================  ===========================  ==========  =======  ============

The ``make eco-model`` summary:

.. code-block:: text

   3209499 states, 18333654 rules fired in 96s.
   cover "FLUSH_DONE of an earlier FLUSH dropped after edge A" hit 440 times
   cover "FLUSH_DONE of the FLUSH K back dropped" hit 353331 times
   cover "FLUSH_DONE with the current tag before edge A" hit 17 times
   cover "READ accepted while a FLUSH_DONE is owed" hit 215179 times
   cover "flush tag wraps" hit 2982 times
   cover "FLUSH_DONE ahead of an earlier one" hit 455896 times
   model mshr_protocol_eco: PASS in 96 s

The liveness property of the protocol model states that from every state after the reset the bank can drain to
no busy entry and no descriptor outstanding, so every accepted lookup can get its descriptor. It passed in 239
seconds, which leaves too little margin under the limit for ``make model``.

The copy check and the ownership check were also seen to fail on a broken design. With the skip mask left out of
the fill answer the protocol model reports "copy overwrites newer write data" (79,392 states), and with the MSHR
compare left out the pipeline model reports two entries for one block.

Counterexamples
---------------

Each counterexample has a directed test in ``tests/cases/murphi_cases.txt``. MC-1 and MC-2 fail a design that
leaves out one rule of the specification, and the test checks that rule. MC-3 fails one reading of the forwarding
rule, which the specification then left open. MC-4 failed the first READ rule of the specification, which was
changed to the per-entry count that the model now checks. MC-5 to MC-7 come from the flush tag of release 1.3.
Their rows in that file name a ``flush_reset`` case of the release 1.3 testbench rather than a case of the sequence
file, because they need several resets and the tag (*Strathspey-BCT verification*, section Release 1.3 bench).

**MC-1: a READ fetches before an older write reaches the remote volume.** This fails when a READ waits for its
miss credit only. Block X is absent and its volume is write-around.

#. Write X sector 0 gets BYPASS. The descriptor waits on the hit port.
#. Read X misses, takes a way and an entry, and fetches both sectors. It joins the list as the first waiter.
#. The READ is sent, and the backend reads the remote volume.
#. The DMA engine accepts the BYPASS and writes sector 0 to the remote volume.
#. READ_DONE arrives. The fill answer copies both sectors, because no write to the block was seen while filling.
#. The copy puts the old sector 0 into the slot, and the read is released onto it.

The rule that a FILL_ANSWER waits for every hit credit orders the copy after the write, but the fetch was taken
before it. The specification's rule that a READ waits for the older write descriptors prevents this.

**MC-2: a fill answer waits on descriptors sent after it.** This fails when admission and releases go on while a
formed answer waits for its hit credits.

#. Write X (write-around) gets BYPASS, and read X misses and allocates.
#. Two writes to X get WRITE with skip bits. The BYPASS is accepted and the READ is sent.
#. READ_DONE is accepted and the fill answer is formed.
#. One descriptor is accepted, a third write to X gets RETRY, and two more descriptors are accepted.
#. The answer has waited for three acceptances with two hit credits, and a credit is still out.

With a descriptor in every cycle the answer and its waiters wait without bound. The specification's stall of
admission and releases while a formed answer waits prevents this.

**MC-3: the write queue drains between a lookup's read and its MSHR stage.** This fails when the queue is
forwarded only at the MSHR stage.

#. Read X (absent) is accepted, and read X is accepted again in the next cycle.
#. The first read reaches the MSHR stage and queues its allocation. The tag address register is empty in that
   cycle, so the write goes to the macro at once.
#. The second read had read the macros a cycle earlier, and the queue is now empty. It sees X absent, while the
   MSHR compare holds X.

Without the MSHR compare the second read allocates a second entry, and a write in its place would take a second
way. The queue must be forwarded when the read data is registered, and every tag write queued after that must be
forwarded into the lookups that have read.

**MC-4: a READ waits on write descriptors sent after it.** A READ leaves only while no WRITE or BYPASS
descriptor waits on the hit port, so a steady stream of writes to the bank holds it.

#. Write X sector 0 allocates a way with that sector valid and gets WRITE.
#. Read X finds sector 1 missing and allocates an entry for it. The READ waits for the WRITE.
#. A write to X sector 1 gets WRITE with a skip bit, the first WRITE is accepted, and this repeats.
#. After three acceptances with two hit credits a WRITE is still waiting, and the READ has not left.

The model passes with a READ that waits only for the descriptors outstanding when its entry was allocated. The
bank records the hit credits out at allocation and counts them down as credits return. Writes sent later to the
same block set skip bits, and writes to other blocks do not touch the fetched data, so they need no wait.

**MC-5: a stale completion is accepted after a third reset.** This fails the 1.2 block when the backend may accept
READs while a FLUSH_DONE is owed (``make model-mshr-protocol-norule``, 20 rules).

#. Core reset 1. FLUSH A is accepted and FLUSH_DONE A is sent.
#. Core reset 2 comes before FLUSH_DONE A is transferred. FLUSH B is accepted, and FLUSH_DONE A arrives after B's
   edge A, so it is taken for B.
#. A read of block X misses in entry 1. Its READ is accepted while FLUSH_DONE B is owed, which the 1.2 rule
   forbade. The backend sends FLUSH_DONE B and then the READ_DONE.
#. Core reset 3. FLUSH C is accepted, and FLUSH_DONE B is taken for it.
#. A read of X misses in entry 1 again and sends its READ.
#. The old READ_DONE arrives and matches entry 1, block X and the READ_SENT state. It is accepted as the fill.

The READ was accepted after FLUSH B, so it only had to complete ahead of FLUSH_DONE C, and it did. The flush tag
removes the fault, because FLUSH_DONE A and FLUSH_DONE B no longer match the tag of a later FLUSH. The
``flush_reset`` case ``third_reset`` runs the same sequence at the ports. It passes on the 1.3 RTL and fails on the
1.2 RTL with 26 old completions accepted as fills (``make eco-third-reset-base``), which stays as a listed limit of
release 1.2.

**MC-6: the bound is broken by one FLUSH.** This fails when the backend may accept K + 1 later FLUSHes before it
transfers an earlier FLUSH_DONE (``make eco-model-bound-fault``, 17 rules). FLUSH_DONE 1, with tag 1, waits while
FLUSHes with tags 2, 3, 0 and 1 are accepted, and is then taken for the last of them. The ``flush_reset`` case
``wrap`` holds a FLUSH_DONE while 15 later FLUSHes are accepted, and in variants 3 and 4 transfers it 1 to 4 edges
before a 16th is accepted, the latest that the inclusive bound allows. It is dropped. With ``+flush_bound_fault``
the bench's backend breaks the bound by one FLUSH, as here, and the run fails.

**MC-7: a FLUSH_DONE owed across both resets.** This fails when the power-up reset may be given while a FLUSH_DONE
is owed (``make eco-model-reset-fault``, 8 rules). FLUSH_DONE 1 is in flight when the tag restarts at 0, the next
FLUSH carries tag 1 again, and it takes the old FLUSH_DONE. In the design an overlap of the pins long enough to
fill the history does the same, a ring reset inside a core reset included (*Strathspey-BCT design review*, SR-2),
and the neighbours' rule therefore treats every overlap as both resets together. The ``flush_reset`` case
``both_resets`` runs both resets together under that rule, a ring reset inside a core reset among them. The bench's
backend is reset with them and forgets every FLUSH_DONE that it owes, and the next FLUSH must carry tag 1. The case
shows the block correct under the rule. The failure without the rule is shown only by the model.
