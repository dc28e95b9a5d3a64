Strathspey-BCT verification
===========================

The top testbench, ``tb/bct_top_tb.sv``, places ``bct_top`` once as ``dut`` and surrounds it with models of its
neighbours as the *Strathspey-BCT interface* note describes them (section Rules for the neighbours). Every transfer
on every port is checked against a transaction-level reference model as it happens. The bench was written from the
interface note and the *Strathspey-BCT specification*, not from the RTL. It does not reach inside the design, override
a parameter, use DPI or write files.

The bench runs eighteen times, each with ``+test=NAME`` and sometimes ``+seed=N``. ``make bench`` and CI run all
eighteen. The sign-off command takes at most twelve runs, so its list (the bench plusargs of both levels'
configurations) holds the twelve runs that came before the third review, and the six runs of that review (four
seeds of ``flush_reset``, ``reset_release`` and ``volume_disable``) do not enter its coverage, mutants or
gate-level runs. The period of ``clk`` comes from
``+period_ns`` (1.111 ns), ``ring_clk`` runs at 10 ns, and every run starts with ``rst_n`` and ``ring_rst_n`` low at
their minimum lengths. A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` after the first 30 errors, at the end of
the run or at the watchdog (60,000 ``clk`` cycles).

Release 1.3 adds the flush tag to the top as an ECO, and its bench is this bench with the patch ``eco/tb.patch``,
which make applies to a copy beside the patched RTL. ``make eco-bench`` runs its twelve runs. The bench in ``tb/``
stays that of release 1.2 and still checks the 1.2 RTL. The release 1.3 bench follows the flush tag, its backend
accepts READs while a FLUSH_DONE is owed, and ``flush_reset`` runs six cases of its own. Section Release 1.3 bench
gives what differs and its results. Everything else in these notes holds for both benches unless it names one.

Neighbour models
----------------

* **Front end.** It offers lookups from a queue, with random idle cycles where a run asks for them, and never
  withdraws a valid lookup. Request tags come from a counter that skips every tag still in flight. A lookup answered
  RETRY is offered again.
* **DMA engine.** It carries out each descriptor and each FILL_ANSWER at the edge where its port accepts it, so the
  commands that name one slot run in acceptance order across both ports. It keeps the DRAM contents of every slot,
  sector by sector.
* **Remote volume.** It holds the current data of every sector of every block. A WRITE, and a BYPASS of a write, are
  written through to it when the DMA engine carries them out.
* **Backend.** It takes every READ and captures the remote data of the named sectors at that edge. It answers with
  READ_DONE after a random delay (4 to 30 cycles unless a run changes it), holds completions where a case asks it to,
  and answers FLUSH by completing or cancelling every earlier READ and then sending FLUSH_DONE. It does not see the
  core reset, so a FLUSH_DONE that it owes is still sent after one. In the 1.2 bench, while it owes a FLUSH_DONE
  it holds ``be_ready`` low whenever a READ is offered. In the release 1.3 bench it accepts READs at any time,
  echoes each FLUSH's tag in its FLUSH_DONE, and is reset with any overlap of the two reset pins. A run can hold the
  answers to a FLUSH and offer them at chosen edges. It keeps a buffer for every READ that can be outstanding and holds ``be_ready`` high whenever it waits for
  a fill answer or for ``fill_ready``. Only the cases in which a fill answer is held break that rule, on purpose.
* **Ring master.** On ``ring_clk`` it sends one request for device 1 at a time and frames for other devices at any
  time, and checks every frame that leaves.

Data carries no payload in the bench. Each sector value is a token of the block address, the sector number and a
write count, so a stale copy or a copy of another block can never compare equal to the remote data.

Inputs change at the falling edge of their clock and outputs are sampled at the rising edge. We first drove the inputs
at the rising edge and saw a device-1 ring request pass straight through in Verilator and not in the four-state
simulator. We did not trace that race inside the design. With the inputs moved to the falling edge both simulators
agree, and no input changes at a sampling edge any more.

Reference model and checks
--------------------------

The model keeps the volume table as written over the ring, every lookup in flight, the owner and valid sectors of
every slot as the ports have shown them, every outstanding READ, and the counters.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Check
     - Rule (interface note unless named)
   * - Exactly one descriptor per accepted lookup, with its tag, opcode, volume and block bits
     - Descriptor table
   * - Slot bank and set equal the hash of the lookup
     - Lookups, and the ingress hash of the specification
   * - RETRY, BYPASS and ERROR carry way 0 and valid 0
     - Descriptor table
   * - Kind is one the interface allows for what the model knows at acceptance
     - Lookup table (see below)
   * - Non-RELEASED descriptors of one bank leave in acceptance order
     - Lookups (order within one bank)
   * - RELEASED only for reads, after a FILL_ANSWER for its slot accepted after the lookup, with the copied sectors
       and valid 0xFF
     - Descriptor kinds; fill answers and ordering
   * - HIT and RELEASED data equal the remote data, for the requested sectors and for every sector called valid
     - Rules for the neighbours; written through
   * - HIT and RELEASED name a slot that holds their block
     - No two blocks share a slot
   * - READ well formed: bank of the id equals the hash, entry below ``MSHR_ENTRIES``, id not in use, at most
       ``MSHR_ENTRIES`` per bank, a read in flight for it
     - Backend message; READ waits in its entry
   * - No READ before the WRITE or BYPASS write of its bank whose lookup was accepted before the first read of
       the block in flight, nor before such a write of its own block in another bank, where a salt change has
       moved the block (a write that ends as RETRY is exempt)
     - Rules for the neighbours (a READ after the older write descriptors)
   * - READ of an absent block fetches all eight sectors, of a present block every sector not valid
     - Lookup table; DR-3
   * - FILL_ANSWER well formed: bits 61:28 zero, READ_DONE of its id accepted, slot in the bank and set of the block,
       copies no sector the READ did not fetch
     - Backend message; fill completions
   * - No other block filled into a slot while a READ for that slot is outstanding
     - A filling way is never a victim
   * - No descriptor and FILL_ANSWER for one slot at the same edge
     - Rules for the neighbours
   * - Valid held with data unchanged until the transfer on ``hit_*`` and ``be_*``
     - Port handshake
   * - Core reset: outputs low in reset; ``fill_ready`` and the FLUSH first up at exactly edge 260 after the
       release; the first FLUSH_DONE from the FLUSH's edge taken, every other one dropped and counted; ``lk_ready``
       first up at exactly the third edge after the FLUSH_DONE taken; no READ before it
     - Resets (first transfer after the release); specification section Core reset
   * - Every completion before the FLUSH_DONE taken is dropped (FILL_DROPS and STALE at idle); the bench's backend
       sends no READ_DONE of a READ from before a core reset after that FLUSH_DONE (a bench fault if it does); with
       ``+flush_rule=relaxed`` one that matches a new READ in id, block and sectors fails as an old fill accepted
     - Rules for the neighbours (FLUSH); Resets
   * - No control output unknown after either reset
     - Sign-off four-state check
   * - Ring: frames for other devices leave one cycle after entering, requests for device 1 are taken off, station 0
       and busy answers come in the request's own place, other answers only in an empty slot, no answer without an
       open request
     - Ring frame
   * - Ring after ``ring_rst_n``: frames at edges 0 and 1 lost, requests for stations other than 0 answered busy at
       edge 2, everything else as above from edge 2
     - Resets (first transfer after the release)
   * - Counters equal the model at idle
     - Registers

Allowed kinds
~~~~~~~~~~~~~

The model narrows the kind only where the interface fixes it from what the ports have shown.

* A disabled volume gives BYPASS, and a reserved opcode on an enabled volume gives ERROR.
* A read gives HIT when its block holds all requested sectors, nothing of the block is in flight or outstanding and no
  lookup in flight could allocate in its set.
* A read of a block that is absent, or present with sectors missing and nothing written in flight, gives RELEASED
  when no lookup in flight could allocate in its set.
* A write to a present block with the same conditions gives WRITE. A write miss gives BYPASS on a write-around volume
  and WRITE on a write-allocate volume, whose valid field must then equal the written sectors.
* RETRY is accepted only when eight blocks of the set could be filling during the lookup's flight, or for a write when
  its own block could be.

Elsewhere every kind the lookup table allows for that opcode is accepted, and the data checks decide.

Victim choice
~~~~~~~~~~~~~

The ``full`` run checks the victim way of the specification (section Pseudo-LRU and victims) in every set of every
bank. The bench keeps a 7-bit tree for each set, with each node naming the side that holds the next victim. A HIT
and an allocation turn every node on the path of their way away from it. The check needs fresh sets, so it runs
first after the reset. Eight write-allocate misses fill each set, and each must take a way that was invalid. Then,
six times over, one way picked at random is read and must HIT in that way, and a new block is written, which must
take the way that the tree names. No way of the set is filling at that point, so the walk is fixed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - Run
     - What it does
     - Covers
   * - ``latency``
     - fills three blocks a bank, then times one HIT each with no other traffic and ``hit_ready`` high; prints each
       bank and the worst
     - DR-2, hit latency bound
   * - ``workload``
     - warms 256 blocks spread over the banks, then offers 2,048 HITs, one a cycle, evenly across the banks; prints
       ``lookups_per_cycle``
     - sustained rate; power activity
   * - ``mixed`` (seeds 1 and 2)
     - 10% misses at one lookup a cycle with both readies high, printing ``mixed_lookups_per_cycle``; then 2,500
       random reads, writes, reserved opcodes and disabled volumes over hot sets with random gaps, random
       ``hit_ready`` and ``be_ready`` and fill delays up to 80 cycles; counters at the end
     - DR-1, R2-6
   * - ``review``
     - R1 and R2 on an absent block, on a block with only sector 0 valid and with a write between them; eight
       back-to-back reads of an absent block; 16 reads with the fill arriving during the appends; the sequence file
       ``tests/cases/sequences.mem`` four times, once in each bank
     - DR-3, DR-4, protocol model counterexamples
   * - ``full``
     - the victim choice of every set (above); then MSHR file full, short lists ending in every MSHR entry beside
       a long held list, 96 short lists followed by the waiter store full, all eight ways of a set filling, waiter
       entries freed and taken again while older lists hold theirs, and the write queue full, each
       back to back, four times so that each bank meets each case; with nine or more MSHR entries a read and a
       write-allocate miss in the full set must get RETRY, with eight they must stall unanswered; every block
       written through the full write queue read back as a HIT, and reads that must HIT a block whose tag write
       is still queued
     - DR-5, R2-4
   * - ``backpressure``
     - ``hit_ready`` low for 50 cycles in mid-traffic; eight HITs a bank held behind ``hit_ready``, after which
       the two pairs of banks and the banks of each pair must alternate (the egress merges are round-robin,
       specification section Egress); ``be_ready`` low while every MSHR entry of every bank fills; then four
       times ``MSHR_ENTRIES`` READs outstanding, answered in random order
     - DR-6, R2-3
   * - ``review2``
     - fill answer held by ``be_ready`` low while writes and reads of the block arrive; a way with waiters under 24
       allocations in its set; a new list with two waiter entries left; write-around and write-allocate misses,
       skipped sectors, a BYPASS followed by a read of the same block, and random traffic
     - R2-1, R2-2, R2-4, R2-6
   * - ``reset_core``
     - core reset in mid-traffic with READs outstanding, twice; old fills delivered after the sweep and counted in
       FILL_DROPS; a ring write during the sweep answered busy; a lookup held through the reset and one offered as
       ``lk_ready`` rises; completions for a free entry, another address, the address of another busy entry, a
       second copy of every completion and a reserved type after FLUSH_DONE, counted in STALE and FILL_DROPS
     - DR-7, DR-8, R2-5
   * - ``reset_ring``
     - ring reset in mid-traffic in each of 24 cycles of a VOLUME write, then a frame at edge 2 or a read at edge 3
       after the release, which must pass or be answered OK; the entry must read old or new, never another value
     - DR-7, R3-2
   * - ``reset_both``
     - core reset alone and both resets together in each of 16 cycles of a ring write, with READs outstanding; the
       write must be answered once and its effect cleared by the sweep
     - DR-7, R2-5
   * - ``flush_reset`` (seeds 1 to 4)
     - eight rounds, each from random traffic with READs held: a core reset, the FLUSH, a second core reset 0 to 29
       cycles later and before the FLUSH_DONE, then the old completions late, partly before the second reset; the
       old FLUSH_DONE arrives before the new FLUSH's edge, at it, or after it, or the first FLUSH is never accepted
       (the variant turns with the round and the seed); a lookup held through both resets; FILL_DROPS after each
       round, then the old blocks read again under the same salts and random traffic, and all counters. In the
       release 1.3 bench each seed runs six cases, the first of which extends these rounds (section Release 1.3
       bench)
     - R3-1; at 1.3 also EC-1, EC-2, SR-1, SR-2, LF-7
   * - ``reset_release``
     - four rounds: old completions waiting through the sweep and a lookup held through a core reset, which must go
       at edge 260 and at the third edge after the FLUSH_DONE; ring requests at the second and fourth
       ``ring_clk`` edges after the core-ready flag rises (busy, then taken); a ring reset, then frames and requests
       at edges 0 to 3 (lost, lost, passed or busy, taken), once with an open VOLUME write cut by the reset;
       BUSY_COUNT and all counters
     - R3-2
   * - ``volume_disable``
     - eight rounds over both write policies and the four banks: blocks full, filling and absent (and one partly
       valid on the write-allocate volume) when the volume is disabled; reads, writes and the fill while it is
       disabled; reads after it is enabled again, each step with its kind demanded; then a write that meets a
       formed fill answer while disabled (RETRY, then WRITE)
     - R3-3, LF-3
   * - ``queue_full``
     - per bank: eight descriptors held behind ``hit_ready`` must leave on eight edges in a row, twice; 160 HITs to
       the bank alone, whose rate must not exceed eight per hit credit round trip; ``MSHR_ENTRIES`` READs held
       behind ``be_ready`` must leave back to back; a burst of misses meeting the other banks' fill answers; prints
       the backlog, the round trips and the rates
     - egress queues and credit loops without the bypass (R4-4)
   * - ``waiter_edges``
     - three cases, each in a bank of its own from the store that the reset leaves, with the fills held: a long
       list fills the waiter store from the bottom up until admission stalls, then short lists end so that the
       free-entry search meets its edges (entry 62 the only free entry of the map, entry 32 the only one, and
       every free entry below 35 while two new lists are taken back to back); every read RELEASED or, when it
       waited for room, HIT
     - waiter store free pool (see Coverage and mutants)
   * - ``write_queue_depth``
     - 81 rounds over the four banks: a write-allocate miss, one to five lookups for another bank, a burst of five
       to seven write-allocate misses to sets of their own, zero to two lookups for the other bank, sometimes one
       more miss, then reads of every written block, newest first; every write WRITE, every read HIT
     - tag write queue at the depth admission allows (see Coverage and mutants)
   * - ``ring``
     - STATUS, refused writes to read-only registers, missing registers, VOLUME entries and bit 12, one volume in
       each quarter of the table written with complementary entries and used for a write miss and a HIT, a salt
       write to an enabled volume refused with no false hit after it, counters against the model, every counter
       written with 0xAAAAAAAA and 0x55555555, saturation, pass-through frames, a busy answer in place, a response
       waiting for an empty slot and ``BUSY_COUNT`` saturating
     - DR-9, registers
   * - ``ring_trip``
     - a VOLUME write met by ``ring_rst_n`` alone, ``rst_n`` alone and both together, each at its minimum length and
       from random traffic, in every one of the 88 ``clk`` cycles of its trip; the outcome, ``BUSY_COUNT``, the entry
       and the first lookup and ring access after the release checked each time (section Resets in each cycle of a
       ring trip)
     - R5-8
   * - ``salt_change``
     - a BYPASS write of a block of a volume never enabled held on ``hit_*``, a VOLUME write that enables the
       volume with a new salt, and a read of the block that misses in the other bank; the read and two HITs after
       it must return the written data, and a refusal must be error code 1 with the entry unchanged
     - section Release 1.7 checks
   * - ``victim_window``
     - a write-allocate and a read miss of one full set 1 to 5 edges apart; the read never takes the way just
       written, and both blocks hit afterwards; then a WRITE that adds sectors to the block of the tree's way and a
       read miss 1 to 4 edges apart, where the read must take that way
     - section Release 1.7 checks
   * - ``lookups_count``
     - 400 HITs at one a cycle with a VOLUME write, then three VOLUME reads, in the middle; LOOKUPS and the banks'
       LOOKUPS each rise by exactly 400
     - section Release 1.7 checks

Every run also checks, throughout, everything in the table of checks above.

Runs of several scenarios
~~~~~~~~~~~~~~~~~~~~~~~~~

The twelve runs carry twenty-six scenarios, each seed of ``mixed`` and ``flush_reset`` counted as one, and the
sign-off command takes at most twelve runs. A run therefore carries one scenario or several in sequence. ``+test=`` names them in order, separated by commas, and each may carry its own seed
after a colon (``+test=review,flush_reset:1``). A scenario without a seed takes ``+seed=``, else 1, so the older form
``+test=mixed +seed=1`` still works. A list that cannot be read (an empty name, a seed that is not a number) ends the
run with ``BENCH FAIL`` before anything is simulated, and an unknown name fails its own scenario.

Each scenario must run exactly as it does alone, so the bench brings everything back to its state at time 0 before
the next one starts:

* Both clocks are stopped for 20 ns, which lets each generator end its period low, and are started again in the
  phase they have at time 0 (``clk`` rises 0.555 ns and ``ring_clk`` 6.3 ns after the start). The relation between
  the two clocks, which sets every ring handshake, is then the same as in a run of the scenario alone.
* ``cycle`` and the ring cycle count from the start of the scenario, so the watchdog (60,000 ``clk`` cycles) and every
  cycle number in a message belong to the scenario. ``workload_start_ns`` and ``workload_end_ns`` are also counted
  from the start of the scenario.
* Every variable of the bench is set back to its initial value: the reference model, the slot and DRAM model, the
  backend with its owed answers, the ring master, the stimulus counters (block and label serial numbers, request
  tags), the port modes and the error count. The random generator is seeded again from the scenario's seed.
* The scenario then starts as every run does, with ``rst_n`` and ``ring_rst_n`` low at their minimum lengths. The
  sweep clears the tag macros and the volume table, and no other state of the design survives both resets.

Each scenario ends as a run did before, with ``wait_idle`` and the summary line of its lookups, and prints its own
verdict: ``SCENARIO PASS test=NAME seed=N``, or ``BENCH FAIL test=NAME seed=N: E errors``. The run ends with
``BENCH PASS`` only if every scenario passed, and otherwise with ``BENCH FAIL test=LIST: K of N scenarios failed``.
The sign-off and ``make bench`` read the last line and fail on any ``BENCH FAIL`` or ``BENCH ERROR``, so a failure in
any scenario fails the run. Thirty errors still end the whole run at once. Each scenario prints its own ``FIGURE``
lines. No run prints a figure twice, and the runs whose figures the sign-off reads (``latency``, ``workload`` and
both ``mixed`` runs) carry one scenario each, so their logs and figure names are as before.

We checked that a scenario behaves the same alone and in sequence by running all nineteen alone and in the twelve
runs, and also all nineteen in one run in the order of the table and in the reverse order, each with ``+trace``. The
trace prints every transfer on the core ports with its cycle number. For every scenario the lines from its first
``NOTE`` to its verdict, traces and figures included, were identical alone and in every sequence, in Verilator and
in the four-state simulator, on the RTL with the egress queues not bypassed and again on the RTL of ``02ce2d2``. A
copy of the bench that leaves the block serial number and one port mode unreset passed all its scenarios, but the
comparison found the second and third scenario of ``mixed:1,review,reset_core`` different from their runs alone
from their first lookup on. The two scenarios added for the surviving mutants were compared in the same way in
Verilator, alone, in ``full,waiter_edges,write_queue_depth`` and in the reverse order, and were identical.

The twelve runs
~~~~~~~~~~~~~~~

``make bench``, CI and both sign-off configurations run the same twelve runs (``BENCH_RUNS`` in ``tb/tb.mk`` and the
bench plusargs of ``design.json`` and ``designs/bct_bank.json``). The RTL times are from ``make bench`` on RTL with
the egress queues not bypassed. The gate-level times are estimates, made in two ways from the last sign-off run of
the top, which ran the twelve runs of that time. One multiplies the RTL time by the largest ratio of gate-level to RTL
time of any run (6.35, ``mixed`` seed 1). The other divides the simulated time by the slowest gate-level speed
(3.06 us of simulated time a second). The table gives the larger.

=========================================  ====================================  =========  =========  ==========
Run (``+test=``)                           Scenarios                             Simulated  RTL        Gate level
                                                                                 time       time       (estimate)
=========================================  ====================================  =========  =========  ==========
``latency``                                ``latency``                           2 us       0.13 s     0.8 s
``workload``                               ``workload``                          4 us       0.25 s     1.6 s
``mixed +seed=1``                          ``mixed`` seed 1                      10 us      0.51 s     3.3 s
``mixed +seed=2``                          ``mixed`` seed 2                      11 us      0.51 s     3.6 s
``review,flush_reset:1``                   ``review``, ``flush_reset`` seed 1    58 us      2.59 s     19 s
``full,waiter_edges,write_queue_depth,``   ``full``, ``waiter_edges``,           66 us      5.10 s *   22 s
``victim_window``                          ``write_queue_depth``,
                                           ``victim_window``
``backpressure,queue_full,flush_reset:2``  ``backpressure``, ``queue_full``,     62 us      2.77 s     20 s
                                           ``flush_reset`` seed 2
``review2,flush_reset:3``                  ``review2``, ``flush_reset`` seed 3   58 us      2.57 s     19 s
``reset_core,flush_reset:4``               ``reset_core``, ``flush_reset``       54 us      2.39 s     18 s
                                           seed 4
``reset_ring,volume_disable,salt_change``  ``reset_ring``, ``volume_disable``,   33 us      2.68 s *   11 s
                                           ``salt_change``
``reset_both,reset_release,ring_trip``     ``reset_both``, ``reset_release``,    210 us     9.40 s     69 s
                                           ``ring_trip``
``ring,mshr_stall,lookups_count``          ``ring``, ``mshr_stall``,             46 us      3.40 s *   15 s
                                           ``lookups_count``
=========================================  ====================================  =========  =========  ==========

The rows marked * are from ``make bench`` at ``488895a``, on a machine busy with other builds, where the same
runs without their release 1.7 scenarios took 4.62 s, 2.19 s and 2.55 s (38 us for ``ring,mshr_stall``). Their
gate-level estimates are from simulated time alone. The other rows are older. In that ``make bench`` the four runs
with ``flush_reset`` simulated 140, 144, 140 and 136 us, where the table gives 54 to 62 us.

The twelve runs took 18.0 s together at RTL in ``make bench`` before release 1.2. ``waiter_edges`` and
``write_queue_depth`` added about 0.6 s to the ``full`` run (``make bench`` at ``fa08099``; section Coverage and
mutants), and ``ring_trip`` about 7.6 s to its run (``make bench`` at ``81c436a``; section Resets in each cycle of a
ring trip). With all three, the twelve runs take 26.2 s together at RTL (``make bench`` on the commit that
merged them), inside the 40 s of ``design.json``. The gate-level times of the new scenarios are estimates from simulated time, because no
gate-level run was made outside sign-off: ``ring_trip`` brings its run to about 69 s a start and the twelve to about
190 s, where the last sign-off took 42.5 s a start on the final netlist.

Queue-full probe
~~~~~~~~~~~~~~~~

The egress queues are no longer bypassed when empty, so every bank output is registered in the top and the hit
latency is 11 cycles, the bound. The ``latency`` scenario now demands exactly 11 cycles in each of its twelve
samples, because the DMA engines reserve DRAM slots on a fixed schedule, and it keeps the bound of 11 on the worst
bank. On RTL with the bypass it fails with 10 cycles in every sample.

The ``queue_full`` scenario runs in ``backpressure,queue_full,flush_reset:2``. It sees only the ports. For each bank
it does the following:

* It holds ``hit_ready`` low, waits until a descriptor of a bank of the other pair stands in the east port register,
  and offers 24 HITs to the bank. Only the bank's eight credits' worth can leave the bank, and they all wait in its
  hit queue. Once ``hit_ready`` rises, exactly eight descriptors of the bank must leave on the eight edges after the
  other bank's. Seven would show a lost credit or a bubble, nine a queue holding more than its credits. This is done
  twice, so the second backlog shows every credit of the first back.
* It offers 160 HITs to the bank with the other banks idle and ``hit_ready`` high. The rate from the 33rd descriptor
  on must not exceed what the credits allow, eight in one credit round trip.
* It offers ``MSHR_ENTRIES`` misses with ``be_ready`` low and the answers held, so that every READ of the bank waits.
  Once ``be_ready`` rises, all of them must leave back to back. No fill answer is owed meanwhile, so the backend rule
  holds.
* It lets the fill answers of the other three banks meet a burst of misses to the bank at the miss merge, and checks
  every kind, fill and counter as every scenario does.
* It offers ``MSHR_ENTRIES`` misses to the bank with ``be_ready`` high. At least as many READs as the bank has miss
  credits (four) must leave back to back.

A miss queue cannot be filled. The backend FIFO has 64 entries and at most one message waits for each MSHR entry (32
and the FLUSH), so ``be_ready`` alone never backs up a miss queue. The merge backs one up when several banks send, but
it serves each bank at least once in four cycles and a miss credit takes five cycles to come back, so at most three of
the four credits wait in the queue. A monitor bound into the egress in a separate build of the four-state
simulator, which is not part of the bench, watched every queue through all twelve runs, on the RTL of ``02ce2d2`` and
on the RTL with only the bypass removed. No queue ever held more than its credits. Every hit queue reached 8 entries
in ``backpressure,queue_full,flush_reset:2`` (and one in ``mixed`` seed 1), and no miss queue held more than 3.

========================================  =============  ============  ============================================
Figure                                    ``ea0e627``    ``02ce2d2``   What it is
========================================  =============  ============  ============================================
``hit_latency_cycles``, each bank         10             11            ``latency``, limit 11, now exactly 11
``lookups_per_cycle``                     1.000          1.000         ``workload``, at least 1.0
``mixed_lookups_per_cycle``               0.903, 0.909   0.898, 0.907  ``mixed`` seeds 1 and 2, no limit
``queue_full_hit_backlog``                8              8             descriptors that waited behind ``hit_ready``
``queue_full_hit_round_trip_cycles``      10             11            first descriptor to the one made with its
                                                                       credit
``queue_full_credit_bound_per_cycle``     0.800          0.727         eight credits in that round trip
``queue_full_bank_lookups_per_cycle``     0.751          0.694         one bank alone, the same in all four
``queue_full_miss_burst``                 8              4             READs of a burst of misses back to back
``queue_full_miss_round_trip_cycles``     not printed    5             first READ to the one made with its credit
========================================  =============  ============  ============================================

The figures come from ``make bench`` in Verilator with the bench of this change, on the RTL of ``ea0e627`` and on the
RTL of ``02ce2d2``, whose egress queues are not bypassed. The same RTL as ``ea0e627`` with only the bypass removed gave
the same figures as ``02ce2d2``. On ``ea0e627`` every run passed but ``latency``, which fails the new demand of
exactly 11 cycles. On ``02ce2d2`` all twelve pass in Verilator, in the four-state simulator (``make bench-sim``) and
in the sign-off's bench check at both levels. The four-state simulator gives 0.901 and 0.908 for the mixed runs on
``02ce2d2``, the other figures as above.

Two costs of the change show here. A single bank's burst of misses now leaves four READs back to back and then four
in the next five cycles (0.8 a cycle), where all eight left back to back with the bypass. A single bank's stream of
HITs falls from 0.751 to 0.694 lookups a cycle.

One finding holds on both RTLs. A bank alone does not reach the rate that its credits allow: 0.694 against 0.727
(0.751 against 0.800 with the bypass). The descriptors come in a steady pattern of nine in thirteen cycles, five
back to back and four a cycle apart, so the loss is in the handshake between the ingress queue and the bank's skid
buffer, not in the credits. The specification's estimate of about eight lookups in nine cycles for one bank does not
hold either. The bench prints the rate and checks only that it stays under the credit bound, because no limit applies
to it.

Each check of the probe was seen to fail on a copy of the RTL or of the bench with one fault:

==============================================  ===============================================================
Fault                                           Caught by
==============================================  ===============================================================
bank with 7 hit credits                         backlog of 7 in every bank
bank with 9 hit credits                         backlog of 9, and one bank alone above its credit bound
bank with 3 miss credits                        3 READs back to back
a FIFO read only when no message is held        READs behind ``be_ready`` with gaps, 1 READ back to back
credit returned when a descriptor enters        9 descriptors after ``hit_ready`` rose instead of 25, watchdog
the egress
hit port register that loads only when empty    the other bank's descriptor never reaches the port
egress queues bypassed (RTL of ``ea0e627``)     latency of 10 in every sample
bench whose rate stream is one lookup short     159 descriptors for 160 lookups
bench with a latency bound of 10                latency above 10 in every bank
==============================================  ===============================================================

Not done
~~~~~~~~

* No gate-level run of the new list was made, and of the sign-off only the design and bench checks were run. The
  gate-level times above are estimates.
* Coverage and mutants were not measured with the new list. The six scenarios that now enter them can only add
  coverage, but the figures and survivors given earlier in these notes are from the old list and the old RTL.
* The bench cannot see a queue's occupancy. That the miss queues never fill, and that the hit queues fill to 8 and no
  further, rests on the monitor build above and on the reasoning about the FIFO and the merge.


Resets in each cycle of a ring trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``ring_trip`` scenario runs third in ``reset_both,reset_release,ring_trip``. It meets one configuration frame
with each reset kind in every ``clk`` cycle of the frame's trip, and demands the outcome that the specification gives
(section Resets during a configuration frame). The frame is a VOLUME write to a volume that no other case uses.
Station 1 holds a VOLUME access for three cycles while it uses the table port, so such a frame makes the longest
trip of any.

The trip
^^^^^^^^

We read the trip from the RTL. Cycle c ends at the c-th ``clk`` edge after E0, the ``ring_clk`` edge that takes the
request. The ring master drives the request at the falling ``ring_clk`` edge before E0, in cycle -4.

===========  ======================================================================================================
Cycle        At the end of the cycle
===========  ======================================================================================================
-4 to 0      the request waits on ``ring_in``
1            E0 has taken it and the ring side has raised the request
2, 3         the request passes the ``clk`` synchronizer, and the ``clk`` side launches the frame (3)
4 to 7       station 1: table port planned, entry read, entry written, frame out done
8 to 15      the input and output registers of ``u_bank0`` to ``u_bank3``
16           the hop register
17           the egress station
18           the ``clk`` side has the frame back and raises the acknowledge
19 to 36     edge A (E0+2, cycle 19) samples the acknowledge, and E0+4 (cycle 37) takes the answer
37 to 63     the request falls, the ``clk`` side drops the acknowledge (39), and the ring side drains the handshake
64 to 82     the ring side is idle (E0+7), puts the response on ``ring_out`` at E0+8 (73) and the master samples it
             at E0+9 (82)
83           after the sample
===========  ======================================================================================================

The ``ring_clk`` edges of the trip fall in cycles 1, 10, 19 and so on to 82.

Method
^^^^^^

* **Cycles and resets.** A case is one reset kind in one cycle c from -4 to 83. Each pin falls 0.1 ns into cycle c.
  ``rst_n`` is then seen first by edge c, is held for exactly four rising ``clk`` edges and rises at the falling edge
  after them. ``ring_rst_n`` is held for exactly four rising ``ring_clk`` edges and rises at the falling edge after
  them. Both together fall at the same instant, and each rises at its own minimum.
* **Phases within a ring_clk cycle.** Left alone, a ring reset could act only at the ring edges of the trip, nine
  ``clk`` cycles apart, so the ring side would never be cleared while the frame is in the hop register. For
  ``ring_rst_n`` alone and for both, the bench therefore lengthens the low phase of the ``ring_clk`` cycle before the
  reset by whole ``clk`` periods (at most eight, 8.9 ns), so that the ring edge that first sees the reset falls in
  cycle c. That is a ring clock slower for one cycle, which two asynchronous clocks allow. Only the edges E0+1 to
  E0+8 are moved. In cycles 2 to 9 the ring side cannot be cleared before E0+1, and all eight act there. Within a
  ``clk`` cycle the phase stays that of time 0 (each ring edge 0.19 ns after a ``clk`` edge). Every register samples
  at an edge of its own clock, so another phase inside a ``clk`` cycle can only move a synchronizer's sample by one
  edge, which the next or previous case covers. We therefore sample nine phases in each ``ring_clk`` cycle, one in
  each ``clk`` cycle, and no finer.
* **The same trip every time.** Nine ``clk`` periods are 1 ps short of a ``ring_clk`` period, so the phase between
  the clocks moves by a whole ``clk`` period every 1,111 ``ring_clk`` cycles, and the trip with it. Before every
  frame both clocks stop for 20 ns and start again in their phase at time 0, as between scenarios, and E0 is the
  second ``ring_clk`` edge after the restart. The scenario first makes the trip
  twice without a reset and takes the edge of the response (E0+9 both times) as the reference. Each case then runs
  cycle for cycle as the reference until its reset.
* **Random start state.** The bench may not reach inside the design, so the random state comes in through the ports.
  Each case writes ``BUSY_COUNT`` with a random value (all ones in one case in ten), then offers random lookups for
  20 to 139 cycles with ``hit_ready`` high 70 to 100% of the time. Before a core reset every fill completion is held,
  so that READs are outstanding at the reset, as in ``reset_both``. The lookups continue through the restart of the
  clocks and stop when the reset falls. Each case therefore starts from what the traffic and all earlier cases left.
  This is the random start of the third review's runs. In the sign-off's gate-level runs the whole run also starts
  from random and from all-ones register states.

Checks of each case
^^^^^^^^^^^^^^^^^^^

* The outcome. Lost on entry and dropped mean no response, and the ring monitor fails any response that comes later
  as one with no request open. Busy is error code 2. Completed is OK with the written entry, sampled at E0+9, or
  after ``rst_n`` at E0+7 to E0+9.
* ``BUSY_COUNT``: 0 after a ring reset, one more after a busy answer, saturating at all ones.
* After ``ring_rst_n`` alone: VOLUME[5] read at edge 3 after the release, the first edge at which a request for the
  core is taken; the written volume's entry (the write, or 0 when the request was lost on entry); and a lookup of a
  new block of that volume, sampled at the first ``clk`` edge after the release, which must be accepted at that
  edge and be RELEASED (BYPASS when lost on entry). When the salt change still holds lookups at that edge
  (*Strathspey-BCT interface*, section Registers), the lookup must instead be accepted at the edge at which
  ``lk_ready`` rises, the third after the last write descriptor, or at the next one when a lookup offered before the
  reset goes first.
* After ``rst_n`` or both: a lookup held through the reset, which must be accepted at edge F+3 and be BYPASS because
  the sweep cleared the volume; with both, STATUS read at edge 2 after the ring release, reading 0; and the write that
  enables volume 5 again, sent at the fourth ``ring_clk`` edge after the core-ready flag rises, which must be taken.
  The bench's standing checks of each core reset apply as well (``fill_ready`` and the FLUSH at edge 260,
  ``lk_ready`` at F+3, FILL_DROPS and STALE).
* At the end of the scenario every counter against the model.

The scenario runs about 147,000 ``clk`` cycles, more than the watchdog of 60,000, so it sets its own watchdog to five
times that.

Results
^^^^^^^

In ``make bench`` at commit ``81c436a`` all twelve runs pass, and ``ring_trip`` prints:

.. code-block:: text

   NOTE cycle 1125: ring trip: response sampled 9 ring edges after the take, clk cycles -4 to 83 of the trip
   NOTE cycle 147080: ring trip: ring_rst_n in 88 cycles: 6 lost on entry, 81 dropped, 0 busy, 1 completed
   NOTE cycle 147080: ring trip: rst_n in 88 cycles: 0 lost on entry, 0 dropped, 22 busy, 66 completed
   NOTE cycle 147080: ring trip: both resets in 88 cycles: 6 lost on entry, 81 dropped, 0 busy, 1 completed
   NOTE cycle 147080: ring trip: 264 cases, 128 with a lengthened ring_clk cycle

That is one case of each kind in each cycle, 264 in all:

===========  =================  ==================  =================  ==============================================
Cycles       ``ring_rst_n``     ``rst_n``           Both               Note
===========  =================  ==================  =================  ==============================================
-4 to 1      lost on entry (6)  busy (6)            lost on entry (6)  E0 sees the ring reset
2 to 9       dropped (8)        busy (8)            dropped (8)        the ring side is cleared at E0+1 in all eight
10 to 17     dropped (8)        busy (8)            dropped (8)        ring edge moved into cycles 11 to 17; the
                                                                       request falls while the frame is in the banks
                                                                       and the hop register
18 to 82     dropped (65)       completed (65)      dropped (65)       ring edge moved into every cycle but 19, 28,
                                                                       and so on; ``rst_n`` from 18 lets the core-ready
                                                                       flag fall after edge A
83           completed (1)      completed (1)       completed (1)      after the response was sampled
===========  =================  ==================  =================  ==============================================

The cases that the R5-8 row asks about are reached. The request falls while the frame is in the hop register (cycle
17), and the ``clk`` side sees it fall before the frame is back (cycles up to 15), in the cycle in which the frame
comes back (16) and one cycle after it took the frame back (17). A core reset clears the frame from the hop register
in cycle 16. Without the lengthened cycle no ring reset would reach cycles 15 to 17. In the 66 completed cases of
``rst_n`` the response came at E0+9 or up to two edges sooner, and the sweep cleared the write in every one.

The scenario adds 171 us of simulated time. With the same binary, ``reset_both,reset_release`` takes 1.76 s and
``reset_both,reset_release,ring_trip`` 9.35 s, so ``ring_trip`` adds 7.6 s at RTL. The twelve runs take 25.6 s in
``make bench`` (9.40 s of it in the run with ``ring_trip``), against 18.0 s before. The sign-off's bench and
coverage checks (``signoff run signoff/bct_top.toml --only bench,coverage --out build/signoff/tb2_top -j 4`` at
commit ``81c436a``) pass all sixteen bench items with 26.1 s of RTL simulation, 9.33 s of it in the run with
``ring_trip``, and give 100% of lines and branches, as before. The bank's configuration runs the same list, and its
checks (``signoff run signoff/bct_bank.toml --only bench,coverage --out build/signoff/tb2_bank -j 4`` at the same
commit) pass all fifteen bench items with 28.3 s of RTL simulation and give 100% of the bank's lines and branches.
By the estimates above the run with ``ring_trip`` takes about 69 s a start at gate level, which puts the twelve runs
near 190 s a start.

Each check was seen to fail on a bad input, with the bench of ``2229a4a``:

================================================  ==================================================================
Bad input                                         Result of ``+test=ring_trip``
================================================  ==================================================================
RTL copy whose ring side keeps a waiting          fails from ``ring_rst_n`` in cycle 37, the first case in which the
response through the ring reset                   ring side holds the answer when the reset comes: a response with no
                                                  request open after the release, VOLUME[5] answered busy at edge 3,
                                                  ``BUSY_COUNT`` one high; 30 errors
bench copy whose boundary between busy and        fails at ``rst_n`` in cycle 17 alone, busy where OK was expected,
completed lies one ``clk`` cycle later            and ``BUSY_COUNT`` one high
================================================  ==================================================================

With the salt hold, one case in ``make bench`` is held: ``ring_rst_n`` in cycle 18, whose lookup waits three cycles
behind the write descriptors that read the old entry, and the run prints a note for it. The check of the hold fails
on an RTL copy whose station keeps ``lk_ready`` low one cycle longer after the last write descriptor, at that case
alone (lookup accepted at cycle 36057, one edge late).

Alone and after ``reset_both,reset_release``, with ``+trace`` and ``+ring_trace``, the scenario prints the same
69,749 lines but one, a ``ring_out_data`` value left by the scenario before while ``ring_out_valid`` is low.

Not covered
^^^^^^^^^^^

* Only a VOLUME write is swept. A VOLUME read takes the same cycles, and a counter access or a frame for stations 2
  to 6 passes the same registers three cycles sooner, as no station holds it. None of them is swept.
* ``ring_in`` is idle during the trip, so the response never waits for an empty slot.
* The phase inside a ``clk`` cycle is that of time 0 in every case, and the releases fall at falling edges, so a
  release close to a rising edge is not run (as for every run of the bench).
* No gate-level run and no mutant run of the new list were made. The gate-level time above is an estimate.


Ingress queue unit bench
~~~~~~~~~~~~~~~~~~~~~~~~

The top testbench may not reach inside the design, so the registers that the ingress queues keep once for each half
of the bus are checked by a unit bench of their own, ``tests/queue/bct_ingress_queue_tb.sv`` (``make queue-unit``,
a CI step). It places ``bct_ingress_queue`` in the four configurations of the design, side by side on one clock.

=======  =====  =====  ============  ==========  ======
Queue    WIDTH  DEPTH  POINTER_BITS  COUNT_BITS  BYPASS
=======  =====  =====  ============  ==========  ======
lookup   90     6      3             3           1
fill     60     4      2             3           1
hit      78     8      3             4           0
miss     61     4      2             3           0
=======  =====  =====  ============  ==========  ======

Each queue has its own random stream and a reference FIFO written from the specification (sections Pipeline and
hit latency, Ingress and Egress). With the bypass, data that arrives while the queue is empty is shown at once and leaves without entering
when it is taken in the same cycle. Without it, every entry waits at least one cycle. Inputs change at the falling
edge. Traffic runs in phases of 16 to 2,015 cycles, each with its own chance of arrival and of a take (0 to 100%),
so the queues spend long stretches both full and empty. A reset of one to three cycles falls about once in 3,000
cycles, often while entries wait, and ``scan_en`` is held low. As in the design, nothing arrives at a full queue.
The ingress queues take whatever they hold, as the registered copy of a bank's ready does, while the egress queues
are taken only when their head is valid, as the merges do.

Every cycle, the bench checks the following. The first mismatch ends the run with ``UNIT FAIL``, the queue, the
cycle and the seed.

* The internal registers, reached by hierarchical name. The empty flag equals ``count == 0``, both pointers stay
  below DEPTH, and the write pointer is the read pointer plus the count, modulo DEPTH. With the bypass,
  ``low_select`` equals ``high_select`` and ``1 << read_pointer``, and ``low_empty`` equals ``high_empty`` and the
  empty flag. ``+invariants=0`` leaves these out.
* The ports against the model. ``count`` equals the entries held, ``out_valid`` equals the model's, and
  ``out_data`` equals the model's head (or ``in_data`` when the model is empty) whenever the model is valid.

A run also fails unless each queue has had a transfer, a push and a pop in one cycle, a take from a full queue and
a reset while holding entries, and each queue with the bypass a bypassed transfer. The default run is 200,000
cycles with seed 1.

.. list-table:: ``make queue-unit``, seed 1, 200,000 cycles, on the RTL of ``9d69937``
   :header-rows: 1

   * - Queue
     - Transfers
     - Bypassed
     - Push and pop
     - Cycles full
     - Takes when full
     - Resets with entries
   * - lookup
     - 58,176
     - 20,969
     - 19,948
     - 63,659
     - 11,000
     - 42
   * - fill
     - 62,044
     - 26,746
     - 18,744
     - 61,644
     - 10,057
     - 35
   * - hit
     - 64,311
     - 0
     - 37,261
     - 53,849
     - 9,027
     - 42
   * - miss
     - 55,651
     - 0
     - 33,634
     - 56,650
     - 8,409
     - 39

The run ends with ``UNIT PASS cycles=200000 seed=1`` after about 0.4 s, and seeds 2 to 6 also pass.

Faults
^^^^^^

``make queue-unit-fault`` (a CI step) builds the bench on two broken copies of the queue and expects each to fail
twice, once with the internal checks and once on the model alone. The first copy leaves ``high_select`` in place
on a pop, and the second leaves ``low_empty`` set on a push.

.. code-block:: text

   PASS fault high_select_held, invariants 1, expected: UNIT FAIL fill cycle 9 seed=1: low_select 0010 and high_select 0001 differ
   PASS fault high_select_held, invariants 0, expected: UNIT FAIL fill cycle 9 seed=1: out_data 69b7c69ffd11ccb, model f9ee126ffd11ccb (holds 1, in_valid 1)
   PASS fault low_empty_held, invariants 1, expected: UNIT FAIL fill cycle 5 seed=1: low_empty 1 and high_empty 0 differ
   PASS fault low_empty_held, invariants 0, expected: UNIT FAIL fill cycle 5 seed=1: out_data 69b7c69c54f627d, model 69b7c69c987a9d1 (holds 1, in_valid 0)

So that every check is seen to fail once, nine more faults were run by hand on scratch copies of the queue (not in
CI). Each line below is the first mismatch with the internal checks, and then with the model alone.

========================================  ====================================================  ================================
Fault                                     With the internal checks                              Model alone
========================================  ====================================================  ================================
Both selects held on a pop                fill cycle 9, ``low_select 0001, read_pointer 1``     fill cycle 9, ``out_data``
Both empty copies held on a push          fill cycle 5, ``low_empty 1, empty 0``                fill cycle 5, ``out_data``
Empty flag held on a push                 hit cycle 4, ``empty 1 with count 1``                 hit cycle 4, ``out_valid``
Pointers of the lookup queue run to 6     lookup cycle 155, ``pointer out of range``            lookup cycle 171, ``out_data``
Read pointer steps by two                 fill cycle 9, ``write_pointer 2, read_pointer 2``     hit cycle 23, ``out_data``
Count held on a pop                       fill cycle 20, ``write_pointer 3, read_pointer 0``    fill cycle 20, ``count``
Bypassed data also pushed                 lookup cycle 4, ``count 1, model holds 0``            the same
Egress head fixed at entry 0              hit cycle 23, ``out_data``                            the same
Egress valid with arriving data           hit cycle 1, ``out_valid 1, model 0``                 the same
========================================  ====================================================  ================================

A run of 100 cycles fails with ``UNIT FAIL seed=1: lookup: never taken from a full queue``, which shows the
stimulus goals at work.

Not checked
^^^^^^^^^^^

* Data arriving at a full queue, and a take from an empty egress queue. The design never does either, so the bench
  does not drive them.
* Scan mode. ``scan_en`` is held low, so the capture of the entries through the clock gates in shift is not run.
* Unknown values. The bench runs only in Verilator, which has two states. It was not run in the four-state
  simulator.
* The ready and credit loops around the queues (the room arithmetic of the ingress, the merges of the egress). These
  stay with the top testbench.
* The internal checks follow the register names of ``rtl/bct_ingress_queue.v``, so a renamed register breaks the
  bench's build rather than passing silently.

A checker of the same copies inside the top testbench was tried and dropped, because the sign-off forbids the bench
to reach inside the design and its gate-level runs see a flattened netlist. It passed all twelve runs and caught both
broken copies in eleven of them, and it showed a gap of the top testbench: no run stores an entry in a fill queue,
so the fill queues' entries and selects are exercised only through the bypass. The unit bench covers them. No
run at the ports can close that gap, because a bank's ``fill_ready`` is low only until its sweep ends, before any fill
can reach its queue (section Coverage and mutants).

Results
-------

All eighteen runs pass in Verilator (``make bench``, about 20 s for all) and in the four-state simulator
(``make bench-sim``), with ``MSHR_SIZE`` reading 8, on the frozen RTL of ``16c4bb0``. Before the RTL freeze the
``latency``, ``full`` and ``reset_core`` runs were also run in the four-state simulator from a random start state of
the design. Each ended with BENCH PASS, but each also failed the input assertion of ``bct_bank_input`` at 1.667 ns,
in the second ``clk`` cycle, before the reset had reached the bank, so these runs counted as failed. The freeze turned
that assertion into logic, and those runs have not been repeated since. The six runs added for the third review were
not run from a random start state of the design either. Their random start is the state that random traffic leaves.
The figures below come from ``make bench`` on the RTL of this commit.

===============================  ==========  ================
Figure                           Value       Run
===============================  ==========  ================
``hit_latency_cycles``           10          ``latency``
``hit_latency_bank0..3_cycles``  10 each     ``latency``
``lookups_per_cycle``            1.000       ``workload``
``mixed_lookups_per_cycle``      0.903       ``mixed``, seed 1
``mixed_lookups_per_cycle``      0.909       ``mixed``, seed 2
===============================  ==========  ================

The mixed rate falls below one lookup a cycle because a bank admits no lookup while a formed fill answer waits for its
hit credits (interface note, fill answers and ordering). No limit applies to it.

We checked that the bench catches faults by running all twelve runs on copies of the RTL with one fault each. A fill
answer that ignores the skip mask, a skip mask that is never set, a filling way counted as a victim, and a fill check
that ignores the address were each caught by at least one run. A ring side that no longer answers busy while the core
is down was missed at first, because the bench accepted a late busy answer. The ring master now expects that answer in
the request's own place, and the fault is caught by ``reset_core``. A READ that no longer waits for the older write
descriptors is caught by ``review``, both by the READ order check and by the data check of case 5. The steps C to F
of the sequence file were each seen to fail on a copy of the file with a wrong limit, mask or order.

The checks added for the third review were each seen to fail on a copy of the RTL with one fault, built with the
bench of this commit. The table gives the runs that were made on each copy.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fault
     - Caught by
     - Not caught by
   * - FLUSH_DONE taken without its FLUSH accepted
     - ``flush_reset`` seeds 1 and 2 (``lk_ready`` before the FLUSH_DONE that the bench expects)
     - ``reset_core``, ``reset_release``
   * - FLUSH_DONE taken only after the edge of its FLUSH
     - ``flush_reset`` seeds 1 to 4 (``lk_ready`` not up at the third edge)
     - ``reset_core``
   * - ``lk_ready`` one edge late after the FLUSH_DONE
     - ``reset_release``, ``flush_reset`` seed 1, ``reset_core``, ``latency``
     -
   * - Ring side leaves reset idle, without the drain cycle
     - ``reset_release`` (no busy answer at edge 2)
     - ``reset_ring``, ``reset_both``, ``ring``
   * - Reset synchronizers of one stage, so every count is one edge early
     - ``reset_release`` (``fill_ready`` and the FLUSH at edge 259, a frame passed and a STATUS read answered at
       ring edge 1, no busy answer at ring edge 2), ``reset_ring`` and ``latency`` (edge 259)
     -
   * - READ_DONEs routed to the banks before the FLUSH_DONE is taken
     - ``flush_reset`` seeds 1 and 2, ``reset_release``, ``reset_core`` (FILL_DROPS short, STALE counts)
     -
   * - Writes to a disabled volume get BYPASS, the behaviour before LF-3
     - ``volume_disable`` (kind of the write, and stale data on the reads after the enable), ``review2``,
       ``mixed`` seed 1
     -

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The figures come from the whole sign-off runs of release 1.2 (``make signoff`` from a clean checkout of ``a8ba85a``,
run record *Release 1.2*), whose twelve runs carry all twenty-two scenarios, and they equal those of the runs
``signoff run --record`` on the same sources and of the runs ``--only bench,coverage,mutants`` on the bench of
``fa08099``. The bank's configuration runs the same bench and judges ``dut.u_bank0``. The figures of release 1.1
(sign-off runs at ``a6e7c68`` with the bench of ``9d69937``) are in parentheses. Those of release 1.3, on the
patched top, are in section Release 1.3 bench.

=========  ==============  ================  ==================  =======================
Level      Lines           Branches          Mutants, all        Mutants, control logic
=========  ==============  ================  ==================  =======================
top        100% (100%)     100% (100%)       28 of 30 (28)       18 of 20 (16)
bank       100% (100%)     100% (100%)       28 of 30 (26)       19 of 20 (19)
=========  ==============  ================  ==================  =======================

Three coverage exclusions stand in the sign-off configurations, each with its reason. The first two are the
arms of the MSHR stage that take over a way freed in the cycle before, when no way of the set could be taken. That
needs eight ways that are filling or were allocated by one of the four lookups ahead, each holding an MSHR entry or,
when the lookup was admitted, a reservation, beside the entry that the lookup holds, so nine MSHR entries, and
``MSHR_ENTRIES`` is 8. The third is a configuration frame that comes back without done, which cannot happen because
the ring side answers requests for station 0 and for stations above 6 itself. An exclusion takes the whole line, so
the arms of those lines that are reached are left out as well.

Cases for the survivors of release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 left four mutants of the top and five of the bank alive. We added ``waiter_edges`` and
``write_queue_depth`` to the ``full`` run for them, and worked out from the RTL which of the others a test at the
ports can reach at all. A probe build, which is not part of the bench, placed monitors on the fill queues, the
waiter free pool and the write queue in a copy of the RTL and showed what the runs reach. Each kill below was shown
with the sign-off's mutant netlists of release 1.1 (the same draw) built with the bench of ``fa08099``, each mutant
switched on alone with the run's plusargs and the sign-off's random start. With no mutant on, every run passed.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Mutant
     - Change
     - Result
   * - top 91
     - ``u_bank3``'s search for the highest free waiter entry reports none once no entry above 34 is free
     - killed by ``waiter_edges``: a second new list takes entry 0, which a held list owns, and the bench sees a
       RELEASED descriptor for a tag with no lookup in flight
   * - top 103
     - ``u_bank2``'s search for the lowest free entry ignores entry 32
     - killed by ``waiter_edges``: with entry 32 the only free entry a new list takes an entry it does not own, and
       a RELEASED descriptor carries the wrong block
   * - bank 0
     - the lowest free entry reads 63 where it is 62
     - killed by ``waiter_edges``: entry 63, which the held list owns, is handed out again
   * - bank 3
     - the forwarding compare of write queue entry 5, for way 2, uses the set of entry 4
     - killed by ``write_queue_depth``: a read that must hit its block, whose tag write waits in entry 5, misses
       and fetches the whole block
   * - bank 18
     - the set that entry 7 moves into entry 6 has bit 7 set
     - survives; entry 7 is never valid (below)
   * - top 9 and 97
     - a fill queue's empty copy set on a pop, and ``u_ingress.g_bank[2]``'s fill queue empty flag stuck at 1
     - survive; no fill queue ever stores an entry (below)
   * - bank 107
     - no reset of the MSHR file's previous-release flag
     - survives; the flag is 0 at the end of every reset either way (below)
   * - top 5 and 99, bank 28
     - as at release 1.1
     - survive; no case was tried, and they are left to a proof

The cases and the reasons why the others cannot be reached:

* **Waiter store free pool.** The pool hands out its lowest free entry and, when a new list takes two entries, also
  its highest. Each of the three mutants changes one step of those searches, so it acts only when the free entries
  of the map lie at one place while entries are taken. No earlier run filled the store with its free entries in a
  known place. ``waiter_edges`` builds each state from the ports, in a bank of its own and from the store that the
  reset leaves, with the completions held. The first list takes entries 0 and 63 and its appends then take the store
  from the bottom up, so the order of the lookups alone fixes the entries of every list. Short lists placed among the
  appends leave, when they end, exactly the wanted entries free: entry 62 alone, entry 32 alone, and eight entries
  below 35 before two new lists arrive back to back.
* **Tag write queue.** Every lookup holds a queue entry from admission to its MSHR stage, and a freed MSHR entry
  takes one as it pushes, so the queue and the reservations together never exceed the eight entries. The queue grows
  only by a push in a cycle without a drain, and a drain is skipped only in a cycle with a tag read, whose lookup
  still holds its reservation after that cycle. The queue therefore never holds more than seven entries, entry 7 is
  never valid, and bank 18, which changes only what entry 7 moves into entry 6, cannot change the ports. It needs a
  proof. Six entries can be reached, and the probe saw six in ``full`` and ``review2`` as well.
  ``write_queue_depth`` writes a block, places three lookups for another bank, writes a burst of five to seven
  blocks and, after zero to two lookups for the other bank and one more write, reads every block newest first. Its
  reads meet six queued writes, and the shapes are repeated over the same sets so that the writes of the n-th pass
  take way n.
* **Fill queues.** A bank's ``fill_ready`` is its registered sweep-done flag, so it is low only from a core reset
  to the end of the bank's sweep, and nothing at the ports holds it low later. The ingress routes a READ_DONE only
  after it has taken the FLUSH_DONE. Counted from the release of ``rst_n``, the FLUSH and the FLUSH_DONE can be
  transferred at edge 260 at the earliest, so the first READ_DONE can be transferred at edge 261 and reaches the fill
  queues at edge 262. The bank registers its reset once more than the ingress, so its sweep ends one edge later, and
  the ingress's copy of the bank's ``fill_ready`` is high from edge 262. The earliest fill therefore takes the bypass
  with no edge to spare, and no fill queue ever stores an entry, which the probe confirmed in every run. Both
  mutants change only what a stored entry does, so no test at the ports can kill them. The queue's unit bench
  (``make queue-unit``) kills both, and the proof in section Fill queues never hold an entry shows both equivalent
  at the top's ports.
* **Previous-release flag.** The flag is loaded with the release issue, which needs the bank's sweep-done flag. The
  core reset clears that flag at its first edge, and every bank reset lasts at least two edges, even from a glitch
  on ``rst_n``, because the synchronizer holds its output low until the second edge after the release. Without its
  own reset the flag is therefore cleared at the second edge of the reset, from any start state, and it reads 0 when
  the reset ends either way. No test can tell the two apart, so the mutant needs a proof.
* **FLUSH flag and FIFO read (top 5 and 99).** The FLUSH is the first backend message after every core reset and
  the egress FIFO is empty until it leaves, so a FLUSH flag set by any message and a FIFO read while the FLUSH is
  pending change nothing at the ports.
* **Write RETRY (bank 28).** A write RETRY for a set with no way to take needs nine MSHR entries.

With the new runs four mutants of the top survive (5, 9, 97 and 99) and three of the bank (18, 28 and 107). None of
them can change the ports by the reasons above, so none has a test that kills it. Top 9 and 97 are proved equivalent
at the top's ports (section Fill queues never hold an entry), and top 5, top 99, bank 18, bank 28 and bank 107 in
section Formal proofs of surviving mutants.

Sign-off's draw on the release 1.7 sources numbers the bank's survivors 18, 29 and 107, where 29 is the write RETRY
above (bank 28 in release 1.1's draw), and the top's 5, 9, 97 and 99. It first also left bank 25, the filling bit of
the MSHR stage's previous tag write inverted in the compare stage, which the case of ``victim_window`` with a WRITE to
the tree's way two cycles ahead of a read miss now kills (run record *Release 1.7*).

Fill queues never hold an entry
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Mutants top 9 and 97 act only once a fill queue of the ingress holds an entry. We proved that none ever does. A fill
is routed to a bank only after the FLUSH done fill has set ``flush_done_seen``, so at the earliest two cycles after
the ingress raises ``fill_ready``. Each bank's reset register follows the core reset by one edge, its sweep ends one
cycle after the ingress's, and the ingress registers the bank's ``fill_ready`` once more. ``bank_fill_open`` is
therefore high in the very cycle of the first routed fill after every core reset, with no cycle to spare, and every
fill takes the bypass.

``make formal-fill-queue`` runs the proof from ``tests/formal/fill_queue``. The wrapper instantiates ``bct_top`` with
every input free, so fills may come in any cycle that ``fill_ready`` allows, with any data and any type. From the first
core reset on it asserts, for each of the four fill queues, that a routed fill finds ``bank_fill_open`` high, that the
queue never pushes or pops, and that ``count`` is 0 while ``empty``, ``low_empty`` and ``high_empty`` are 1. Mutant 97
ties bank 2's ``empty`` to 1. Mutant 9 sets bank 0's ``high_empty`` to 1 in every cycle in which it is neither reset nor
cleared by a push, where the design holds it or loads it on a pop. Under these assertions neither changes a register, so
both are equivalent at the ports.

The model is cut as follows, and nothing is assumed:

* The outputs of both reset synchronizers are free inputs. They hold the only asynchronous flops, and a free output
  covers ``rst_n`` and ``ring_rst_n`` of any length, order and timing. The register ``core_reset_n``, the ingress's
  port reset and each bank's own reset register stay as in the RTL.
* The egress's ``flush_sent`` is a free input, so the FLUSH done fill may arrive at any time.
* The clock gate cells are boxes with free outputs. They and the SRAM models drive nothing that reaches an
  assertion, and Yosys removes all logic outside the cone. The script then checks that what is left holds no
  asynchronous flop, latch or memory, that every flop is clocked by ``clk`` and that nothing uses ``ring_clk``, so a
  single clock is exact.
* The registers start in any state. The assertions begin one edge after ``core_reset_n`` is first low.
* Yosys merges registers with the same inputs when it builds the model: the banks' reset registers, and each queue's
  ``empty``, ``low_empty`` and ``high_empty``. That narrows only the start state, and it is sound here because the
  first core reset edge, before which nothing is asserted, sets each merged group to one value.

The proof needs 24 more assertions, six for each bank, which tie the bank's reset register, ``open``, sweep counter
and ``fill_ready`` to the ingress's sweep, ``fill_ready``, west fill register and ``flush_done_seen``. They are proved
with the others. A cover run shows that a routed fill reaches every queue, and a fault run checks the same property
on a copy of ``bct_bank_mshr.v`` whose ``fill_ready`` is one register late, where bank 0's queue stores an entry.

=========  ================================================  ============================================  =======
Task       Engine                                            Result                                        Time
=========  ================================================  ============================================  =======
proof      smtbmc with Yices, k-induction, depth 4           pass                                          9 s
pdr        ABC PDR                                           pass                                          11 s
reach      smtbmc with Yices, cover, depth 270               a routed fill reaches each queue at step 260  250 s
late       ABC PDR on the late copy                          fails at step 261, bank 0's count is nonzero  25 s
=========  ================================================  ============================================  =======

The figures are from ``make formal-fill-queue`` at commit ``883daa1``, with the four tasks in parallel on four
threads (Yosys 0.69). The target fails unless each task ends with the result in the table.

Formal proofs of surviving mutants
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make formal`` runs the proofs in ``tests/formal/`` with SymbiYosys, one process at a time. For each mutant a
script writes a copy of the changed modules from ``rtl/`` with a parameter ``MUTANT`` that switches the mutant in,
so the RTL itself is not touched. A miter holds two copies, the RTL (``MUTANT`` 0) and the mutant, with shared
inputs, and asserts in every step that all outputs are equal and that every instance cut out of the two copies sees
the same inputs wherever they take effect. A lemma holds one copy of the RTL and one assertion. Every register
starts at zero, as in the sign-off's own proof. The target fails unless each proof ends as listed, and each setup
is also run once on a fault that the testbench catches and must be refuted there (under k-induction a failed
induction step counts, since the fault needs a long prefix). The site and room proofs of bank 28 use faults written
for them instead (faults 901 and 902), which were not run on the testbench.

What was cut out, and why it keeps the proofs sound:

* The SRAMs (tag, waiter, FIFO and volume table) and the bank's pseudo-LRU store. Each read output becomes one free
  input shared by both copies, so any value is allowed in every cycle. The instance's inputs are compared between
  the copies (enable always, address and write under enable, write data under write), so the real instances of the
  two copies would hold the same contents and give the same data.
* The core reset synchronizer output in the egress miter. It is a free input, and only the core reset register
  behind it is kept, which holds the core in reset at the first edge from the start of zeros, as in the top.
* The bank's sweep counter, in the write queue lemmas, the bank miters and the PDR attempts of bank 28. Its value is
  a free input, so the sweep may end at any time after a reset, which includes the 256 cycles of the design. The
  induction proofs of bank 28 keep the counter as in the RTL.
* The tag macros, in the lemmas of bank 28, by the window model ``tests/formal/tag_ram_window.v``. It stores the
  word of one set fixed at the start and gives a free word for a read of any other set, with the macro's timing
  (registered read data, held on a write).
* The ring interface, in the proofs of top 99. The chain data that it sends into the ingress is a free input.
* The four banks, in the proofs of top 99. Their outputs are free inputs, except that a bank's backend message
  valid is held low while the bank is quiet, which is exactly what the lemma ``bank_quiet`` proves of the bank.
* The queues' clock gate cells are replaced by a model of the cell (a latch open while the clock is low), and the
  clock is a free input (``multiclock on``), so the gated registers load exactly when the gate was enabled before
  the edge.

Nothing else is assumed, except where a proof names a lemma that is proved on its own.

.. list-table:: ``make formal`` on ``d5cad0c`` (clean tree), one process at a time, 05:16 to 05:46 UTC on 2026-12-25, 30.0 minutes
   :header-rows: 1
   :widths: 16 44 22 10 8

   * - Proof
     - What it shows
     - Engine, depth
     - Result
     - Time
   * - ``top5``
     - top 5 equivalent: miter of the egress behind the core reset register, every other input free
     - ABC signal correspondence over 2 frames, then PDR
     - proved
     - 13.1 s
   * - ``top5_fault``
     - the same miter on top 93 (east hit valid stuck at 0)
     - same
     - refuted, step 5
     - 19.4 s
   * - ``bank_quiet``
     - a bank sends no backend message from the cycle after its reset register held it in reset until a lookup or
       fill is offered
     - PDR
     - proved
     - 7.9 s
   * - ``bank_quiet_fault``
     - the same on top 94 (a READ picked from every entry not waiting)
     - PDR
     - refuted, step 2
     - 9.8 s
   * - ``top99_site``
     - in the RTL of the top's core side (reset synchronizer and register, ingress, egress, banks as in
       ``bank_quiet``), the FIFO count is zero whenever the FLUSH is pending
     - PDR
     - proved
     - 2.9 s
   * - ``top99_site_fault``
     - the same assertion on the egress alone, with the bank outputs free
     - PDR
     - refuted, step 5
     - 1.3 s
   * - ``bank_queue_last``
     - entry 7 of the tag write queue is never valid
     - k-induction, depth 3
     - proved
     - 4.6 s
   * - ``bank_queue_last_fault``
     - the same on bank 6 (a queue slot given back for a last waiter that was not released)
     - k-induction, depth 3
     - induction fails
     - 5.8 s
   * - ``bank_queue_reach6``
     - entry 5 is reached (the assertion that it never is fails)
     - PDR
     - refuted, step 52
     - 360.9 s
   * - ``bank107``
     - bank 107 equivalent: miter of the bank with every register compared
     - k-induction, depth 2
     - proved
     - 236.1 s
   * - ``bank107_fault``
     - the same on bank 25 (the head update of a chained release ignores the last flag)
     - k-induction, depth 2
     - induction fails
     - 487.7 s
   * - ``bank18``
     - bank 18 equivalent, with entry 7 never valid taken from ``bank_queue_last``
     - k-induction, depth 2
     - proved
     - 428.2 s
   * - ``bank18_fault``
     - the same on bank 96 (a push lands on an occupied entry)
     - k-induction, depth 2
     - induction fails
     - 43.4 s
   * - ``bank28_invariants``
     - the nine invariants of the bank 28 proof, in the bank with the window model and the sweep counter of the
       RTL
     - k-induction, depth 3
     - proved
     - 9.2 s
   * - ``bank28_invariants_fault``
     - the same on bank 6
     - k-induction, depth 3
     - induction fails
     - 9.5 s
   * - ``bank28_marks0`` to ``bank28_marks7``
     - every filling mark of the way in the view at the window belongs to a busy MSHR entry of that set and way,
       with the nine invariants assumed
     - k-induction, depth 2
     - proved, each
     - 7.6 to 11.3 s
   * - ``bank28_marks_fault``
     - way 0 on bank 96
     - k-induction, depth 2
     - induction fails
     - 8.6 s
   * - ``bank28_site_kind``
     - bank 28 equivalent: the site lemma, with the nine invariants and the eight mark lemmas assumed
     - k-induction, depth 2
     - proved
     - 14.9 s
   * - ``bank28_site_kind_fault``
     - the same on fault 901 (a lookup whose victim the lookup ahead took finds no victim)
     - k-induction, depth 2
     - induction fails
     - 7.9 s
   * - ``bank28_reach_sweep``
     - a read at the window that matches a busy entry reaches the MSHR stage in the same model, with the
       assumptions of ``bank28_site_kind`` (the assertion that it never does fails), run on its own at ``fe140d4``
       from 05:53 UTC (``make formal FORMAL_PROOFS=bank28_reach_sweep``)
     - PDR
     - refuted, step 263
     - 176.3 s

The bank 28 lines of that run, and the whole target ended with exit status 0::

    bank28_invariants: PASS (expected PASS) ok, mutant 0, engine 'smtbmc yices', 9 assertions, 9.2 s
    bank28_invariants_fault: REFUTED (expected REFUTED) ok, mutant 6, engine 'smtbmc yices', 9 assertions, 9.5 s
    bank28_marks0: PASS (expected PASS) ok, mutant 0, engine 'smtbmc yices', 1 assertions, 8.9 s
    bank28_marks1: PASS (expected PASS) ok, mutant 0, engine 'smtbmc yices', 1 assertions, 7.6 s
    bank28_marks2: PASS (expected PASS) ok, mutant 0, engine 'smtbmc yices', 1 assertions, 11.3 s
    bank28_marks3: PASS (expected PASS) ok, mutant 0, engine 'smtbmc yices', 1 assertions, 9.9 s
    bank28_marks4: PASS (expected PASS) ok, mutant 0, engine 'smtbmc yices', 1 assertions, 10.0 s
    bank28_marks5: PASS (expected PASS) ok, mutant 0, engine 'smtbmc yices', 1 assertions, 9.3 s
    bank28_marks6: PASS (expected PASS) ok, mutant 0, engine 'smtbmc yices', 1 assertions, 10.8 s
    bank28_marks7: PASS (expected PASS) ok, mutant 0, engine 'smtbmc yices', 1 assertions, 9.5 s
    bank28_marks_fault: REFUTED (expected REFUTED) ok, mutant 96, engine 'smtbmc yices', 1 assertions, 8.6 s
    bank28_site_kind: PASS (expected PASS) ok, mutant 0, engine 'smtbmc yices', 1 assertions, 14.9 s
    bank28_site_kind_fault: REFUTED (expected REFUTED) ok, mutant 901, engine 'smtbmc yices', 1 assertions, 7.9 s

Each proof was limited to 600 s. ``make formal-attempts`` keeps the setups that did not finish. Their figures come
from runs of the same setups while ``tests/formal/`` was written, before ``0250b8f``, and were not repeated:

* ``top99``, the miter of top 99 in the setting of ``top99_site``, by signal correspondence and PDR: time-out at
  601.9 s. Its fault ``top99_fault`` (top 93) was refuted at step 9 in 22.1 s.
* ``top99_kind``, the same miter with every register compared and the site lemma assumed, by k-induction: base case
  passed, induction step time-out at 601.9 s (depth 4) and 601.8 s (depth 2).
* ``bank_queue_reach7``, whether entry 6 of the tag write queue is reached, by PDR: time-out at 601.5 s.

The bank 28 setups were run on ``528761b`` with ``python3 tests/formal/proofs.py --build build/formal NAME``, up
to three single-threaded runs at once, so their times are not those of ``make formal-attempts``:

* ``bank28_site``, the site lemma of bank 28 below, by PDR: time-out at 602.0 s in frame 8. Its fault
  ``bank28_site_fault`` was refuted at step 9 in 9.1 s.
* ``bank28_site_bmc``, the same lemma by bounded model checking (ABC ``bmc3``, depth 40): time-out at 601.8 s
  with no counterexample in the first 19 steps. The shortest run that could break the lemma needs eight
  allocations at one set and one more lookup, so this bound rules out little.
* ``bank28_reach_match``, whether a read at the window set reaches the MSHR stage with a match, by PDR: reached at
  step 8 in 8.7 s, which shows that the window model does not shut out the lookups that the lemma is about.
* ``bank28_reach_full``, whether a read or write at the window set that is not write-around finds no victim, by
  PDR: time-out at 601.3 s in frame 10.

``bank28_joint`` holds all the assertions of the three bank 28 layers in one run, by k-induction at depth 2. Run on
``d5cad0c`` alongside ``make formal`` (``python3 tests/formal/proofs.py --build build/formal/attempts
bank28_joint``), its base case passed and its induction step stopped at the time-out, 601.3 s. The layers prove
the same assertions in 101 s together.

The results per mutant:

* top 5, proved equivalent. The FLUSH flag is set only by an accepted message, and from every reset the first one
  is the FLUSH. Signal correspondence merges the registers that the copies share and PDR proves the rest.
* top 99, proved equivalent. The mutant changes the FIFO read only while the FLUSH is pending and the FIFO count is
  not zero, and ``top99_site`` proves that this never happens in the RTL, so from every reachable state the mutant
  takes the same step as the RTL. The proof rests on ``bank_quiet``. A bank's own reset register lags the core reset
  register by one cycle, so in the first cycle of a core reset a bank can still send a miss. The egress is then in
  reset itself, because the synchronizer holds the core reset low for at least two cycles. The miter of the two
  copies in the same setting did not finish: signal correspondence and PDR reached the 600 s limit, and k-induction
  with every register compared and the site lemma assumed passed its base case but not its induction step in
  600 s, at depth 2 and 4 (``make formal-attempts``).
* bank 18, proved equivalent. The mutant changes the set that entry 6 takes from entry 7 on a drain, and entry 7
  is never valid, so entry 6 is left free by that shift and is written by a push before it is used. The lemma
  ``bank_queue_last`` proves entry 7 never valid with three helper assertions: the queue counter, the queued writes
  and the lookups in the four pipeline registers add up to eight; the valid entries are packed from entry 0; and
  nothing is queued or in the pipeline before the sweep ends. A push without a drain needs a lookup entering the
  pipeline, which holds a slot, so the eighth entry is never filled. The miter compares every register, the sets of
  the queue entries only while the entry is valid, and assumes the lemma.
* bank 107, proved equivalent. The flag differs from the RTL only in the cycle after a reset of exactly one cycle
  (the bank's ports allow it, the top's core reset lasts at least two). It then rewrites the head pointer of an idle
  entry, which its next allocation overwrites. The miter compares every register except the flag, and the head
  pointers only while their entry is busy, with two helper assertions that the induction proves as well: where the
  flags differ, no entry is busy, the sweep runs and nothing is in the pipeline; and a releasing entry is busy.
* bank 3, killed at the bank's ports by the trace below, and in sign-off by ``write_queue_depth``. After reset and the sweep, the following offered on consecutive cycles, each
  as soon as the registered ready allows, made the RTL answer the read with a HIT descriptor at cycle 277 of the run
  (reset released at cycle 2), where the mutant misses and allocates an MSHR entry instead. The run simulates the
  bank RTL and the mutant copy side by side with the SRAM models. The queue then holds six entries, the seventh and eighth writes in entries 4 and 5.

  ====  ======  =========  ======  ===========  =======  =====================
  Step  Opcode  Tag        Set     Sectors      Enabled  Write-around
  ====  ======  =========  ======  ===========  =======  =====================
  1-8   write   0x100 + i  0x10+i  0x01         1        0
  9     read    0x106      0x16    0x01         1        0
  ====  ======  =========  ======  ===========  =======  =====================

  Write i (0 to 7) has tag 0x100 + i and set 0x10 + i. ``tests/formal/queue_replay.py --delay N`` repeats the
  run with Icarus Verilog, returning each hit credit N - 1 cycles after its descriptor. It kills the mutant when each
  hit credit comes back at most two cycles after its descriptor (N from 1 to 3). With three cycles, as the top's
  egress returns them (queue, merge, east register, credit register), the read waits for a credit, the queue drains,
  and RTL and mutant agree. A search over six to nine lookups to different sets, one to three of them writes and the
  last a read of a written block, at that latency stopped at its 300 s limit without a kill. This trace therefore
  cannot be given through the top as it stands. The bench's ``write_queue_depth`` reaches entry 5 through the top
  in another way and kills bank 3 in sign-off (section Cases for the survivors of release 1.1). Entry 6 was neither
  reached nor proved unreachable in 600 s.
* bank 28, proved equivalent. The mutant sets ``write_retry`` for any read or write that misses the tags, is not
  write-around and finds no victim, so it differs from the RTL only when such a lookup also matches a busy MSHR entry
  (a read that misses the entries is a RETRY in both). It then turns a HIT or WRITE descriptor into one with no slot
  and counts a retry. The site lemma asserts that in the RTL no lookup at the MSHR stage does all of that, so from
  every reachable state the mutant takes the same step as the RTL, as for top 99. A proof with the SRAMs cut free
  cannot state it, since the free read data give any hit and victim. The lemma therefore keeps the tag macros exact at
  one set, the window, chosen freely at the start and the same in all eight ways. A read at any other set gives free
  data, and the lemma asserts only at the window. A reachable run of the RTL is a run of this model with the window at
  the lookup's set, so the lemma at the window covers every set. The waiter SRAM and the pseudo-LRU store are cut as
  in the other bank proofs. The sweep counter is kept as in the RTL, because a reset frees the MSHR entries but leaves
  their filling marks in the macros, and only the sweep clears them.

  A way's filling mark is bit 45 of its tag word. The view of a way at the window is its newest valid word in the tag
  write queue, or the macro's word when the queue holds none. The proof is an induction over one step in four
  layers, and each layer assumes only what an earlier one proves:

  * ``bank28_invariants`` proves ten invariants together. Four are those of ``bank_queue_last``. A releasing MSHR
    entry is busy. The busy entries, the free MSHR reservations (``mshr_count``) and the lookups in the input
    register and the three pipeline registers add up to eight. Once the sweep has passed the window, no mark is left
    there. A lookup at the window in the read register still has the macro's word, and one in the compare register,
    with the last tag write of the MSHR stage laid over it, holds the view of every way. The compare register's flag
    for that write's set, taken in the read cycle, is right.
  * ``bank28_marks0`` to ``bank28_marks7`` prove, one way each, that after the sweep every mark in the view belongs
    to a busy MSHR entry of the window's set and that way. A mark is written only with the allocation of its entry,
    and an entry is freed only by its last release, whose tag write replaces the mark, or by a reset, after which
    the sweep clears the window. Each way's assertion is inductive on its
    own, and the eight in one run did not finish in 600 s while the setups were written.
  * ``bank28_room`` proves that the victim choice's allocation window leaves room. A way of the window's set that a
    lookup allocated in the four cycles before another lookup, and that shows no mark in the view, was
    write-allocated or has been freed since, so the allocating lookup's MSHR reservation came back. The later lookup
    was admitted with a free reservation, so in its input, read and compare registers such ways never outnumber the
    free reservations and the lookups admitted behind it.
  * ``bank28_site_kind`` proves the site lemma. A lookup finds no victim at the MSHR stage only if its compare saw
    every way marked or allocated in the window, or all ways but the one that the lookup ahead took. Each mark needs
    a busy entry and each other way a free reservation or a lookup behind, while the lookup and the one ahead hold a
    reservation each, so nine would be out.

  Each layer must refute a fault, and each fault fails the induction step. Bank 6, which the testbench catches, breaks
  the queue count in ``bank28_invariants_fault``. Bank 96, also caught, lets a push overwrite a queued word in
  ``bank28_marks_fault`` (way 0), so the view loses that word. Fault 901 was written for ``bank28_site_kind_fault``
  and is not a sign-off mutant, and it was not run on the testbench. It lets a lookup whose victim the lookup ahead
  took find no victim. Fault 902, written for ``bank28_room_fault`` in the same way, keeps an allocation three cycles
  ahead from the victim choice in every set, so a read allocation of another set takes a way of the window's set
  without a reservation coming back. A failed induction step shows that the assertion can fail in the setup, not that
  a run from reset reaches it. ``bank28_reach_sweep`` shows that neither the model with the sweep kept nor the
  assumptions of the site proof shut out the lookups that the lemma is about: a read at the window that matches a busy
  entry is at the MSHR stage at step 263.

  The coverage exclusion in the bank's sign-off settings needs a lookup whose compare saw every way of its set
  filling or allocated in the window. ``bank28_full_set`` asserts that no lookup at the window finds no way to take,
  at the compare or at the MSHR stage, with the same assumptions as the site proof, so neither the RETRY for a full
  set nor the take-over of a freed way is reached at eight MSHR entries. Its fault is 901 as well.

Release 1.3 bench
-----------------

At release 1.3 a FLUSH carries a 4-bit flush tag in ``be_data`` bits 3:0, and the block takes only the FLUSH_DONE
that echoes the tag of its latest accepted FLUSH (*Strathspey-BCT specification*, section Flush tag). The backend
rule that no READ is accepted while a FLUSH_DONE is owed is withdrawn. The patched bench differs from the 1.2 bench
in these points:

* The tag of every FLUSH on ``be_*`` is predicted and checked at its transfer, with bits 61:4 zero. The model
  follows both reset synchronizers on ``clk`` and the four-bit history of both being low, as the specification
  gives them, and clears the tag at the edge after four such edges in a row. A FLUSH transferred at the edge at
  which a core reset takes effect advances the tag, and a withdrawn FLUSH does not.
* The backend echoes each FLUSH's tag in ``fill_data`` bits 3:0 of its FLUSH_DONE and fills bits 61:4 with a
  pattern. It accepts READs while a FLUSH_DONE is owed, in every run, and answers FLUSHes out of order where a case
  says so. A FLUSH_DONE transferred after more than 15 later FLUSHes, counting one accepted at the edge of the
  transfer, fails the run as a bench fault.
* Any overlap of ``rst_n`` and ``ring_rst_n`` at the pins is both resets together, and the backend is reset with
  them. While both pins are low it forgets every FLUSH_DONE that it owes, the one offered on ``fill_*`` included.
* The model takes the first FLUSH_DONE from edge A whose tag equals the tag of the latest FLUSH, and drops and
  counts every other. A READ_DONE of a READ from before a core reset that reaches the block after the FLUSH_DONE
  it took fails the run as an old fill accepted when it matches a new READ in id, block and sectors, and counts in
  STALE otherwise. The 1.2 bench made that check only in its probe.
* Every run starts with both resets low together for 8 ``clk`` cycles, the minimum of the power-up reset. The 1.2
  bench holds ``rst_n`` for 4.
* ``+flush_tag=none`` makes the model predict the 1.2 block, ``+flush_case=NAME`` runs one case of
  ``flush_reset`` alone, and ``+flush_bound_fault`` makes the backend break the bound once.

Flush and reset cases
~~~~~~~~~~~~~~~~~~~~~

``flush_reset`` runs six cases with each seed. The review rows are those of the *Strathspey-BCT design review*.

.. list-table::
   :header-rows: 1
   :widths: 13 70 17

   * - Case
     - What it checks
     - Rows
   * - ``stale``
     - Eight rounds. READs are outstanding at a core reset, and one to three FLUSHes are each cut by the next core
       reset before their FLUSH_DONE. The stale FLUSH_DONEs come before edge A of the last FLUSH, the oldest at A
       and the others between A and F, or after F, out of order. In two more variants the first FLUSH is withdrawn
       and the next must carry its tag, or it is transferred at the edge at which the next core reset takes
       effect, which uses a tag. Every stale FLUSH_DONE is dropped, the last FLUSH's own is taken, and the old
       blocks are read again.
     - R3-1, EC-2
   * - ``third_reset``
     - The sequence of R3-1 that the 1.2 probe ran. The second FLUSH is answered some edges after its edge A, the
       cut FLUSH's FLUSH_DONE is held while READs are accepted, a third core reset follows, and the held FLUSH_DONE
       comes after the third FLUSH, ahead of the completions of those READs. It is dropped, the completions are
       dropped before F, and the third FLUSH's own FLUSH_DONE is taken.
     - R3-1
   * - ``ring_owed``
     - ``ring_rst_n`` alone while a FLUSH_DONE is owed: between A and F, across F, before A while a cut FLUSH's
       FLUSH_DONE is owed, between A and F with that FLUSH_DONE sent after the ring reset, and after F with it
       still owed. The tag is kept, the owed FLUSH_DONE is taken and the stale one dropped.
     - EC-1
   * - ``both_resets``
     - Both resets together for 8 ``clk`` cycles: after F, before A with the FLUSH withdrawn, in the sweep of a
       core reset, and at the edge at which the FLUSH is transferred, where the clear wins and the backend forgets
       that FLUSH's FLUSH_DONE. Variants 4 and 5 give a ring reset of 4 ``ring_clk`` cycles inside a core reset,
       the first with nothing owed and the second with the FLUSH_DONE of the FLUSH that the core reset cut still
       owed, which the backend forgets. The next FLUSH carries tag 1 in every variant.
     - EC-1, SR-2
   * - ``in_turn``
     - A core reset and a ring reset one after the other with no overlap at the pins: the ring reset at the
       instant of the core reset's release or 0.05 to 0.35 ``clk`` cycles after it, and the core reset at the
       instant of the ring reset's release or at the next falling edge of ``clk``. The FLUSH cut by the core reset
       has its FLUSH_DONE held across both resets. The next FLUSH must carry the tag after it, and the held
       FLUSH_DONE, sent between its A and F, is dropped.
     - LF-7
   * - ``wrap``
     - The FLUSH_DONE of one FLUSH is held while 15 later FLUSHes are accepted and answered, and then comes last,
       at edge A of the 15th later FLUSH or between its A and F. In variants 3 and 4 a 16th later FLUSH follows,
       which carries the held FLUSH_DONE's own tag. It waits with ``be_ready`` low, and the held FLUSH_DONE is
       transferred 1 edge, or 2 to 4 edges, before the FLUSH is accepted, the latest that the inclusive bound
       allows. The held FLUSH_DONE is dropped and counted in every variant.
     - EC-2, SR-1

The backend answers out of order in stale variant 4, ``third_reset``, ``ring_owed`` variant 4, ``in_turn`` and
``wrap``. It forgets an owed FLUSH_DONE only in variants 3 and 5 of ``both_resets``. A copy of the bench that printed
every overlap of the pins found 95 in ``reset_both,reset_release,ring_trip``, none with a FLUSH_DONE owed.

The third reset on the 1.2 block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-third-reset-base`` builds the 1.3 bench against the 1.2 RTL in ``rtl/`` and runs
``+test=flush_reset:1 +flush_case=third_reset +flush_tag=none``. The backend keeps every rule except the withdrawn
one. The 1.2 block cannot tell FLUSH_DONEs apart, takes the held FLUSH_DONE for the third FLUSH, and accepts all 26
completions of the READs outstanding at the third reset as fills, because each matches a new READ in id, block and
sectors. The run fails, and the target passes on that failure:

.. code-block:: text

   BENCH FAIL test=flush_reset seed=1: 27 errors
   pass: rtl accepts 26 old completions as fills, see build/eco/base_rtl/third_reset.log

This failure stays in as a listed limit of release 1.2, whose block is safe only while the backend accepts no READ
with a FLUSH_DONE owed. The target's own check was seen to fail on a bad input. Pointed at the patched RTL with the
1.3 model, the case passes and the target fails with ``no old completion was accepted as a fill``.

Results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The runs are those of the run record *Release 1.3 testbench: the flush tag*, on commit ``2e1af86`` with the
revised RTL. ``make eco-bench`` passes all twelve runs (37.3 s of simulation, one thread), with the figures of
release 1.2: hit latency 11, 1.000 lookups per cycle, and 0.898 and 0.907 in the mixed runs. The sign-off's own bench,
coverage and mutant checks were run on the patched sources (``signoff run signoff/bct_top_eco.toml --only
bench,coverage,mutants``):

=========  ======================  ========================================================================
Check      Result                  Figures
=========  ======================  ========================================================================
bench      pass                    16 of 16 items
coverage   pass                    lines 100% (994 of 994), branches 100% (495 of 495)
mutants    pass                    all 28 of 30 (93.3%), control 18 of 20 (90%)
=========  ======================  ========================================================================

The line count is two higher than with the first RTL of the change, for the history of both resets. No mutant of
the draw falls in the flush tag, its clear or the history. The four survivors are the mutations of survivors top 5,
9, 97 and 99 of release 1.2. The patch moves ``bct_egress.v`` down by one line and leaves ``bct_ingress_queue.v``
as it was. Each was proved again on the patched RTL (``make eco-formal`` and ``make eco-formal-fill-queue`` at
commit ``be32bab``):

=======  ============================  ================================  ==========================================
Mutant   Line at 1.3 (1.2)             Proof                             Result on the patched RTL
=======  ============================  ================================  ==========================================
5        ``bct_egress.v:266`` (265)    ``top5``                          proved, 12.0 s; ``top5_fault`` refuted,
                                                                         17.1 s
9        ``bct_ingress_queue.v:98``    fill queue proof                  k-induction (depth 4) pass, 10 s; PDR
                                                                         pass, 11 s
97       ``bct_ingress_queue.v:124``   fill queue proof                  as for 9
99       ``bct_egress.v:212`` (211)    ``top99_site`` on ``bank_quiet``  proved, 2.1 s and 10.3 s; faults refuted,
                                                                         0.9 s and 6.5 s
=======  ============================  ================================  ==========================================

The fill queue cover run reaches all four queues at step 260 (237 s), and the late copy fails at step 261. In the
egress miter ``tag_reset_n`` is a free input and ``flush_tag`` a compared output. In the fill queue proof
``flush_tag`` is cut free beside ``flush_sent``, so a FLUSH_DONE may carry any tag and arrive at any time. The
reasons of release 1.2 carry over. After a core reset the FLUSH is still the first message that the egress can
offer, the tag compare only narrows which FLUSH_DONE sets ``flush_done_seen``, and the backend FIFO is still empty
while the FLUSH is pending.

Faults put in by hand
~~~~~~~~~~~~~~~~~~~~~

Each fault was put into a copy of the patched RTL, or into the backend by a switch, and run with
``+test=flush_reset:1``:

=====================================================  ================================================================
Fault                                                  First error
=====================================================  ================================================================
``+flush_bound_fault`` (held FLUSH_DONE at edge A of   bench fault for 16 later FLUSHes, then "wrap variant 3: the
the 16th later FLUSH)                                  FLUSH_DONE taken answers FLUSH 34, the latest FLUSH is 50"
clear after one edge with both synchronizers low       ``in_turn`` variant 0: ``FLUSH carries tag 1, expected 4``
clear after two edges                                  ``in_turn`` variant 0: ``FLUSH carries tag 1, expected 4``
clear after three edges                                none, the run passes (see below)
history sampling the ring synchronizer alone           ``ring_owed`` variant 0: ``lk_ready`` not high at the third edge
                                                       after the FLUSH_DONE taken
``tag_reset_n`` tied to 1                              ``both_resets`` variant 0: ``FLUSH carries tag 4, expected 1``
no tag compare (``fill_tag_match`` tied to 1)          ``stale`` variant 1: ``lk_ready`` high before the FLUSH_DONE
                                                       was taken
=====================================================  ================================================================

Limits of the release 1.3 checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A clear after three edges passes the bench. The simulation has no delays, so two resets in turn give at most two
  edges with both synchronizers low, and a third needs a release of ``ring_rst_n`` that misses recovery at
  ``u_tag_reset_sync``, which only the layout's timing can show. The margin of the fourth edge rests on the
  specification's argument and on the ECO's bound on that path, not on the bench.
* The model predicts one exact outcome for an overlap of the pins shorter than 8 ``clk`` cycles, the one that the
  RTL gives in simulation, and not the specification's "cleared or kept". The cases that state an outcome use
  8 cycles or more, or no overlap.
* The backend answers out of order only in the cases named above. Outside ``flush_reset`` it answers in order and
  owes at most one FLUSH_DONE at a time.
* The bench keeps the rule that no FLUSH_DONE is owed across both resets. ``both_resets`` shows that the block is
  correct under it, and only the protocol model shows what happens without it (MC-7).
* Should ``ring_rst_n`` change at the same instant as a rising edge of ``clk``, simulators may order the two
  differently, and the bench then prints a NOTE. No run printed one.
* The four-state runs of the patched bench were run after the release's clean sign-off, at the commit that adds
  ``make eco-bench-sim``: all twelve sign-off runs pass in the four-state simulator on the patched RTL and bench
  (13 s), with the bench's checks for unknown control outputs and for an unknown ``be_data`` while ``be_valid`` is
  high. A copy whose flush tag no reset clears fails there on the first FLUSH with ``be_data`` unknown
  (``make eco-bench-sim-bad``). They ran from the simulator's unknown start, not from a random start state.
* None of the four fault checks of the proofs on the patched RTL touches the tag logic, so they show that each
  setup can fail, not that the tag's part in it matters.
* The proof attempts that did not finish at release 1.2 and the bank's proofs were not run again. The bank is
  unchanged by the ECO.

Release 1.5 checks
------------------

Release 1.5 adds the MSHR stall flag, bit 8 of MSHR_BUSY, to each bank (*Strathspey-BCT interface*, section MSHR
stall). The RTL change is ``eco/mshr_stall.patch``, and the bench change is ``eco/mshr_stall_tb.patch``, which goes on
top of ``eco/tb.patch``. Make applies both to a copy of the release 1.3 sources under ``$(BUILD)/stall/src``
(``make stall-sources``). The bench in ``tb/`` and the 1.3 patches stay as they are.

Model of MSHR_BUSY
~~~~~~~~~~~~~~~~~~

Every read of MSHR_BUSY in every run goes through the reference model, the idle reads of ``check_counters`` included.
Before release 1.5 those reads expected 0. Now a bank whose file was full reads bit 8 as 1 until the next core reset.
A read is sampled in the core at some edge between the ring request and its response, so the model takes what the
ports allow over that time.

The ports show when every entry of a bank is in use, but not when lookups in its pipeline hold the last free entries.
We bound the count of entries in use and reserved from both sides:

* An entry is in use at least from its READ until its fill answer is accepted, so the READs outstanding are a floor.
* A busy entry keeps at least one waiter whose descriptor has not been accepted on ``hit_*``, and a reservation
  belongs to a lookup between the bank input and the MSHR stage. Entries in use and reserved together are therefore
  at most the bank's lookups in flight.
* Entries in use are at most the distinct blocks that the bank's reads in flight may fill (reads whose allowed kinds
  include RELEASED).
* Reservations are at most 5, the lookups from the bank input register (t+3) to the MSHR stage (t+7) in the table of
  the *Strathspey-BCT specification*, section Pipeline and hit latency.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Expected
   * - bits 31:9, 7:5
     - 0
   * - bits 4:0
     - from the fewest READs outstanding to the most entries that can be in use, both taken over the read's time
   * - bit 8 is 1
     - when the bank had ``MSHR_ENTRIES`` READs outstanding at one edge before the request, or an earlier read
       returned 1, since the last core reset
   * - bit 8 is 0
     - when at no edge up to the response, since the last core reset or since the request of an earlier read that
       returned 0, both the bank's lookups in flight and its fillable blocks plus 5 reached ``MSHR_ENTRIES``
   * - either value
     - otherwise, and the bench prints a NOTE with the cycles in which the file may have been full

The scenario's own reads must all fall in the first two cases, and it fails when the model allows either value. A
check in the model fails as a bench fault when more READs are outstanding than its upper bound allows.

MSHR stall run
~~~~~~~~~~~~~~

``+test=mshr_stall`` runs one scenario of about 14,200 ``clk`` cycles. Its first bank is bank ``seed - 1`` modulo 4
(bank 0 for the default seed), and its second one of the other three. Every step reads MSHR_BUSY of all four banks
and states the value that each must give.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Row of the interface's table
     - Step
     - Values read
   * - after both resets together (power-up)
     - the run's own start
     - 0x000 in every bank
   * - the edge after a cycle with no free entry
     - three misses held in each other bank, then seven in the first bank (no flag yet), then the eighth with no
       lookup behind it, so that the count alone sets the flag, and a ninth read that must wait 100 cycles without an
       answer
     - 0x007, then 0x108, with 0x003 in the other banks
   * - (bit 8 set only for want of an MSHR entry)
     - the second bank's hit credits spent with ``hit_ready`` low, then its waiter store filled by 80 reads of one
       held block
     - 0x000, then 0x001
   * - a write to MSHR_BUSY
     - 0 written to the first bank and 0x1FF to the second, both answered with error code 1
     - unchanged
   * - kept after the fills
     - the held fills let go, the run idle, the counters read
     - 0x100 in the first bank
   * - ``ring_rst_n`` alone
     - the first bank's file full again, then a ring reset
     - 0x108, the others 0x000
   * - ``rst_n`` alone
     - a core reset with that file still full, then the flag set again and the fills let go
     - 0x000 everywhere, then 0x100
   * - both resets together
     - the second bank's file full, then both pins low for 8 ``clk`` cycles
     - 0x108 before, 0x000 everywhere after

``make stall-bench`` runs the sign-off's twelve runs and ``mshr_stall`` on the 1.5 RTL in Verilator with the pass
rule of ``make bench``, and ``make stall-bench-sim`` the same thirteen in the four-state simulator.
``make stall-bench-base`` runs ``mshr_stall`` on the 1.4 RTL (the 1.3 patched RTL) and passes only when the run fails
on the flag. ``make stall-gates`` runs it with the top's 1.5 RTL and each bank from ``STALL_BANK_NETLIST``, and
``make stall-gates-base`` with the 1.4 bank's final netlist, where it must fail on the flag. The gate-level runs use
the four-state simulator with the kit's cell models and the macro models in ``models/``. The kit models only its
regular threshold cells, so the build folder holds copies of them under the names of the low and super-low threshold
cells.

``make stall-faults`` puts seven faults into copies of the 1.5 RTL, and the stall run must fail on each:

=====================  ========================================================  ====================================
Fault                  Change                                                    First error
=====================  ========================================================  ====================================
``never_set``          the flag is never set                                     0x008 with every entry in use
``set_at_one``         set while one entry is free                               0x107 with one entry free
``set_on_any_stall``   set by any stall of admission                             0x100 with the hit credits spent
``no_clear``           the reset does not clear it                               unknown ring data (four-state start)
``not_sticky``         it follows the count                                      0x000 after the fills
``bit_moved``          the flag read in bit 7                                    bits 7:5 not 0
``write_taken``        a write to MSHR_BUSY is not refused                       status OK where error 1 is due
=====================  ========================================================  ====================================

Results of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

The runs below were made with the bench patch of commit ``25dbe6b`` and the 1.5 RTL of ``eco/mshr_stall.patch`` as
at ``4230983``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make stall-bench``
     - 13 passed, 0 failed, in Verilator, with 38.8 s for the twelve sign-off runs and 0.67 s for ``mshr_stall`` on
       one thread
   * - ``make stall-bench-sim``
     - 13 passed, 0 failed, in the four-state simulator
   * - ``make stall-bench-base``
     - the run fails with 10 errors on the 1.4 RTL, every one on the flag, so the target passes
   * - ``make stall-faults``
     - all seven faults caught
   * - ``make stall-coverage``
     - 100% of lines and branches in each of ``bct_bank_credits`` (7 and 10 points), ``bct_bank_config`` (22 and 20)
       and ``bct_bank`` (2 and 2), with no exclusion, and ``stall-coverage-bad`` sees the report fail on the latency
       run alone
   * - ``make stall-gates-base``
     - on ``bct_bank_spare/6_final.v`` the run fails with 10 errors, every one on the flag, so the target passes
   * - ``make stall-gates``
     - on ``bct_bank_metal/6_final.v`` of the layout with DEF ``ea4efd8de8ba`` (netlist SHA-256 beginning
       ``3dbf27114a8b``) the run passes

The first error of the 1.4 RTL, where the bank reads its entry count but no flag:

.. code-block:: text

   BENCH ERROR at 2496300 cycle 2247: bank 0 MSHR_BUSY with every entry in use reads 0x008: bit 8 (MSHR stall) reads 0, expected 1 since cycle 2127, when every entry was in use
   pass: the 1.4 RTL fails the mshr_stall run on the flag, 10 reads, see build/stall/tb_base/mshr_stall.log

Both base targets share one pass rule, and it was seen to fail on a bad input: ``stall-gates-base`` pointed at the 1.5
netlist fails with ``did not fail the mshr_stall run on the flag``.

Over the thirteen runs in Verilator the model checked 399 reads of MSHR_BUSY. Bit 8 was predicted in 135 of them, and
either value was allowed in 264, which returned 1 in 185 and 0 in 79. All 55 reads of ``mshr_stall`` were predicted.
The others come from the traffic of ``flush_reset`` (236), ``reset_release`` (13), ``waiter_edges`` and
``write_queue_depth`` (7), ``review2`` (4) and ``ring`` (4), in which the banks can stall on reservations with fewer
than eight entries in use. The four-state runs gave 265 of 399, because the two simulators order a few events
differently. Both pass.

The new scenario takes about 14,200 ``clk`` cycles. Sign-off allows twelve bench runs, and the list holds twelve
already, so ``mshr_stall`` joins the last of them as ``+test=ring,mshr_stall`` (34,600 cycles, 1.59 s in Verilator) in
the sign-off configurations of both 1.5 levels, on the RTL and on the final netlists. ``+test=latency,mshr_stall``
passes too, in both simulators, and so do seeds 2 to 4 of ``mshr_stall``, which fill banks 1 to 3.

Limits of the release 1.5 checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Bit 8 is not predicted where a bank may have stalled on reservations alone: 264 of the 399 reads in the thirteen
  runs, all outside ``mshr_stall``. Those reads still check bits 31:9, 7:5 and 4:0. A flag that is set by such a
  stall, or not set by it, passes there, so only the scenario's exact reads and the seven faults test the rule.
* The reservation bound of 5 comes from the specification's pipeline table, not from the RTL. A bank that reserves
  for longer would make the model demand 0 where 1 is right, and the bench would fail rather than pass. No run
  failed in this way.
* Bits 4:0 are checked against a range while lookups flow. The exact count is known only with the file idle or
  held, as in the scenario.
* A read whose time overlaps a core reset is not treated apart. No run makes one.
* The gate-level runs are four-state runs of ``mshr_stall`` alone, without delays. The low and super-low threshold
  cells are simulated with the kit's regular threshold models under their names. The 1.5 netlist is that of the
  layout with DEF ``ea4efd8de8ba``. A later layout needs ``make stall-gates`` again.
* The hand faults cover the new lines only. Sign-off's mutant draw on the 1.5 bank caught 28 of 30 and 19 of 20
  (limits 85% and 70%), and on the 1.5 top 28 of 30 and 18 of 20. The survivors are those of release 1.4 (bank 18,
  28 and 107, top 5, 9, 97 and 99), and ``make stall-formal`` and ``make stall-formal-fill-queue`` prove them
  equivalent again on the 1.5 sources (run record *Release 1.5*).

Release 1.7 checks
------------------

Three faults of the 1.6 RTL each have a scenario of their own, written from the *Strathspey-BCT interface* note and
the *Strathspey-BCT specification* at the top ports, with the bench's drivers, ring tasks and checkers. They join
three of the twelve runs, so the sign-off still takes twelve. The run record *Release 1.7 testbench: three RTL
faults* gives the lines that each printed on the 1.6 RTL.

=================  ===================================================  ============================================
Scenario           Drives                                               Checks
=================  ===================================================  ============================================
``salt_change``    ``hit_ready`` low; a write of block X of volume 90   the write BYPASS; a VOLUME answer of OK, or
                   (never enabled, salt 0, so bank 0 set 77), whose     error code 1 with the entry read back as 0;
                   BYPASS then waits on ``hit_*``; a ring write of      the read of X RELEASED in bank 1 set 77 with
                   VOLUME[90] with enable and salt 0x100 (bank 1 set    the written data, and two later reads HIT
                   77); a read of X after the answer; ``hit_ready``     with it; no READ of X on ``be_*`` ahead of
                   high once the fill answer has gone out, or after     the BYPASS (the check of the READ order,
                   300 cycles; after a refusal, the VOLUME write again  which spans the banks for the READ's own
                   at idle and a read of X                              block); all counters
``victim_window``  for 1 to 5 edges apart, in a fresh set: eight        the fills take ways 0 to 7 and the reads
                   write-allocate misses, reads of sector 0 in way      HIT; W takes the tree's way (way 0); M never
                   order, then a write W of a new block and a read M    W's way, and up to 4 edges apart the tree's
                   of another, placed at exact edges by pausing the     way with W's way filling or the way after
                   front end                                            W's mark (way 1 or 4), at 5 edges the way
                                                                        after the mark (way 4); both blocks HIT
                                                                        afterwards
``lookups_count``  64 blocks warmed, then 400 HITs at one a cycle over  LOOKUPS (station 1, 0x400) and the sum of
                   the banks with a VOLUME[81] write (salt kept at 0)   the banks' LOOKUPS each rise by exactly 400;
                   started after the 60th, then again with three        the ring accesses end before the stream
                   VOLUME[83] reads                                     does; all counters
=================  ===================================================  ============================================

The salt change may be mended by refusing the VOLUME write, by holding its answer until the waiting write
descriptor has left, or by holding the READ. The scenario follows each: it waits 400 cycles for the answer with
``hit_ready`` low and then raises ``hit_ready`` before it waits further. The victim window checks the rule of release
1.7 that a mark is seen by the victim choice of lookups that enter the bank five or more cycles after the marking
lookup, and that a way allocated inside that window counts as filling (*Strathspey-BCT specification*, section
Pseudo-LRU and victims). Four more cases of ``victim_window`` write all eight sectors of the block in way 0, which
holds sector 0 only and is the tree's way, 1 to 4 edges before a read miss M of a new block of the set. That WRITE
neither allocates nor marks, so no way fills and M must take way 0, which at 2 edges also checks that the compare
stage does not count a tag write with its filling bit clear as filling.

Limits of the release 1.7 checks:

* Each scenario runs one seed and one placement: ``salt_change`` one block, one pair of banks and a write of all
  sectors, ``victim_window`` one tree state, ``lookups_count`` one stream shape. Only ``salt_change`` is built to
  change the salt of a volume while a write of one of its blocks waits on ``hit_*``.
* After a refused VOLUME write, ``salt_change`` demands that the same write be accepted at idle, as the interface's
  refusal rule allows for a volume never enabled. A mend that refuses it there as well fails the scenario.
* A hold of the VOLUME answer, or of the READ, that lasts beyond 400 or 300 cycles with ``hit_ready`` low is taken
  as the block's choice, not checked against a bound.
* Up to 4 edges apart, ``victim_window`` allows either way 1 or way 4 for M, because the specification does not fix
  whether a mark is seen sooner than five cycles.
* The scenarios were not run in the four-state simulator or at gate level, and coverage and mutants were not
  measured with them.

Release 1.4 checks
------------------

Release 1.4 changes no RTL, so the bench, coverage and mutants are the release 1.2 bank's and the release 1.3
top's, run again by sign-off on the same sources. What is new are the checks of the spare cells and the runs of the
existing checks on the 1.4 layouts (``make signoff``, run record *Release 1.4*).

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Check
     - On the 1.4 layouts
     - Bad input
   * - spare distance (``check-spares``)
     - every design cell within the plan's bound of a spare of each kind, each group's cells as planned, inputs on
       the group's ties, flop clocks on the ``clk`` tree
     - ``check-spares-bad``: the bank with group ``w0`` taken out
   * - scan (``check-scan``)
     - a spare scan flop is exempt from the chains only while D, SI and SE are tied and its clock is on a ``clk``
       leaf; the shift bench on every chain
     - ``check-scan-spares-bad`` and ``own-checks-bad`` (``scan_spare``): a spare with D on a design net, on no
       chain
   * - utilization
     - figures without and with the spares; spares count toward the upper bound, the top's lower bound is judged
       without them
     - ``own-checks-bad``: ``utilization_spares_high`` and ``utilization_spares_low``
   * - sign-off's gatesim
     - the bench on each final netlist, with the spares in it
     - as at release 1.3

The scan check needed one change for the spares: it used to demand every scan flop on a chain, and now exempts a
spare scan flop while it is tied off, as the specification states (section Spare cells). A spare asynchronous-reset
flop is outside the chain rule, like the reset synchronizers' flops. The shift bench and its chains are otherwise as
before; the spare flops are not on the chains, so the chain lengths are those of release 1.3.

The four-state reset check reads the RTL, which this release does not change, so its run in the 1.4 own checks is
not a run on the spares. The hit latency (11 cycles in every bank) and the throughput (1.000 lookups per cycle) are
read from sign-off's simulation of the 1.4 top's final netlist.

Limits of the release 1.4 checks:

* The spare distance check does not count a group's scan flops against the room of the chain that the plan names;
  those counts rest on the specification's table and the scan check's chain lengths.
* No check uses a spare. The first metal-only ECO will be the first test that a spare can be joined to a net and to
  a chain as the specification describes.

Threads of the whole-die DRC
----------------------------

The whole-die DRC runs the flow's deck in one-thread KLayout runs side by side, at most ``DRC_DIE_JOBS`` (6) of them
for one make invocation. Every run also takes one slot for each of its threads from a pool that all processes on the
machine share, and waits while none is free, so the DRC runs of any number of make invocations and scripts hold at
most ``DRC_MACHINE_SLOTS`` (6) threads together. The deck script, the tiles, the window check, the kit masters and
the changed windows all take slots. A slot is a file lock in ``/tmp/bct-drc-slots``, which the kernel frees when
both the run's KLayout and the script that started it have ended, also after a time-out, a crash or a kill. Each
run record notes the slots that the run held and how long it waited for them (``slot_wait_s``), and the time-out
counts from KLayout's start. Every invocation on the machine must use the same pool size and folder, because a pool
in another folder does not see the first.

``make drc-die-slots`` starts two invocations of the tiles at once on an 8 um die cut into four tiles, with the two
whole-die runs, and each invocation runs as many tiles at a time as a pool of two slots holds. The check samples
``/proc`` every 20 ms and passes only when the most KLayout runs alive at once equal the pool. It takes its two
slots from the machine's pool. Its bad input, ``make drc-die-slots-bad``, gives each invocation a pool folder of its
own, and the check must then count more than two runs at once. Both were run at commit ``ae3086c``.

=====================  =======================================  ==============================================
Target                 Pools                                    Result
=====================  =======================================  ==============================================
``drc-die-slots``      one, two slots, shared                   PASS, at most 2 of 12 runs at once, 18 s,
                                                                26 s of waiting for slots in all
``drc-die-slots-bad``  one of two slots for each invocation     the check fails at 4 runs at once, so the
                                                                target passes
=====================  =======================================  ==============================================

Limits of the slot pool:

* Only the KLayout DRC runs take slots. Synthesis, the router, the simulator and sign-off run beside them outside
  the pool.
* The check runs with a pool of two rather than six, because its bad input runs twice the pool's threads outside
  the machine's pool. The locking does not depend on the pool's size.
* Sampling every 20 ms can miss an excess shorter than that. The check also demands as many KLayout runs seen as
  run records written.
* The changed-window runs write no run record, so their wait is not noted. ``make drc-die-windows`` and every
  other target that needs the layouts were not run with the pool, since the layouts were not built.
* A run that asks for more threads than the pool holds fails at once instead of waiting.

Second floorplan checks
-----------------------

The release 1.6 layouts (specification, section Second floorplan) go through the hand-off steps of release 1.5 with
no new check. ``flow/fp2_checks.mk`` runs the release 1.4 targets with every layout, sign-off run and source pointed
at the fp2 bank and top with their spares and at the 1.5 sources, as the 1.5 steps do. Two checks join the own checks
there: the spare distance check with the fp2 bank's plan (no spare used), and ``check-bank-gcells`` on the fp2 top's
global route. Each session runs at ``FP2_CHECK_THREADS`` threads (2 by default), because the steps run beside a
sign-off run.

===========================  ==============================================================================
Target                       What it runs
===========================  ==============================================================================
``fp2-flat-timing``          flat timing of the top with the four banks' netlists, both modes
``fp2-budgets``              the port budgets in all four bank positions
``fp2-own-checks``           the own checks, the spare check and the bank pins' gcells
``fp2-views``                the views of both levels, one corner a session
``fp2-check-views-sdc``      the plain SDC of the views against both sign-off runs
``fp2-model-vs-flat``        the top's timing model against flat timing
``fp2-stall-gates``          the MSHR stall run with the fp2 bank's final netlist in each bank
``fp2-drc-die-class-bank``   the whole-die DRC of the fp2 bank in tiles, every marker classed
===========================  ==============================================================================

The fp2 levels' DRC markers are classed with ``scripts/drc_die_causes_fp2.toml``, which keeps the release 1.5
causes and gives each rule a place in the fp2 bank and one in the fp2 top, read on the shapes there.
``fp2-drc-die-base-bank`` and ``fp2-drc-die-base-top`` run the 1.5.1 levels whole in a folder of their own.
``make fp2-drc-compare`` classes the four finished runs again and sets each fp2 level's count of every rule, library
and other, beside the 1.5.1 level's. It fails on a missing or changed run, an unparsed line, a rule without a cause
or without a place in the level, and a rule whose count outside the library class rises without a cause of that
rise in the causes file, which names both counts. Its bad input, ``make fp2-drc-compare-bad``, copies the fp2
bank's run with one more M4.AUX.3 marker (2,067 against 2,066 in the 1.5.1 bank), and the comparison fails on that
rise alone, so the target passes. Both were run at commit ``5ca271a`` on the bank (run record *Release 1.6*,
section Whole-die DRC).

Limits of the second floorplan checks:

* The stall run takes the bank's final netlist and the top's RTL, as ``stall-gates`` does. The top's final netlist
  is simulated by sign-off's gatesim only.
* The 1.5.1 top's whole-die run stopped before its end (17 of 63 tiles), so ``fp2-drc-compare`` has passed on
  the bank only. The top's classes pass with the fp2 causes, and its rule counts were compared by hand with the
  1.4 top's recorded run, whose drawn die the 1.5.1 top shares (run record *Release 1.6*).
* ``make signoff`` builds the 1.5.1 bank as a frozen start with ``METAL_EDIT_PROOF`` empty, so without the
  metal-only stage's proof of the edited netlist against the 1.5 RTL. That proof ended INCONCLUSIVE in every try of
  the 1.6 release run on inputs that the working build proved in 30 s, and a copy of its inputs behaved the same.
  The start's DEF is checked byte for byte against the released one, and ``make signoff-1.5.1`` keeps the proof.
* The survivors of the sign-off mutant draws are those of release 1.5 on byte-identical sources. The 27 setups of
  ``make stall-formal`` were run again for 1.6 by hand in seven groups side by side: 26 ended as expected, and
  ``bank18`` timed out at its 600 s limit, then again when run alone beside the release run's view checks. Its
  proof stands from release 1.5's run (512 s alone). A first call of the target under a load of about 25 was
  stopped after three setups had timed out.
* The rise causes rest on counts of the markers and of the final DEFs' vias and wire segments. A cause was read on
  the shapes at one place of each rule in each fp2 level, not at every marker.

Sequence file
-------------

``tests/cases/sequences.mem`` holds directed cases as one step a line, read by ``$readmemh``. A run that finds no step
fails. The ``review`` run reads the file four times and adds the pass number (0 to 3) to the bank bits of every
block, so every case runs once in each bank.

==========  ============================================================================
Bits        Field
==========  ============================================================================
127:124     operation
123:112     volume
111:72      block; bits 9:0 give the bank and set, and the bench applies the salt
71:64       sectors
63:60       opcode
59:0        argument
==========  ============================================================================

==========  ============================================================================
Operation   Step
==========  ============================================================================
1           offer a lookup, or the argument's number of copies of it when that is above 1
2           wait the argument's number of cycles
3           wait until nothing is in flight (argument: limit in cycles, 0 for 3,000)
4           hold every fill completion (argument 1) or let them go (0)
5           hold the fill of the named block (argument 1) or let it go (0)
6           hold ``hit_ready`` low (argument 1) or free it (0)
7           hold ``be_ready`` low (argument 1) or free it (0)
8           start case number N (argument)
9           the case's lookup N (argument bits 39:8) ended with kind (bits 2:0)
A           the named block had N READs (argument)
B           fill delay from bits 15:0 to bits 31:16 of the argument, in cycles
C           the case's lookup in argument bits 39:8 was answered before the one in bits 59:40
D           the last fill answer of the named block copied exactly the sectors in argument bits 7:0
E           the fill answer of the named block was accepted at most N descriptor acceptances on ``hit_*`` after its
            READ_DONE was accepted (argument)
F           the READ of the named block was accepted at most N descriptor acceptances (bits 7:0) after the case's
            lookup in bits 39:8 was accepted
==========  ============================================================================

Cases from the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample of the protocol models has a case in the file, on bank 2 in the first pass. X and Y are blocks of
one set, and the cases run with ``hit_ready`` and ``be_ready`` high unless a step says otherwise.

=========  ======================================  =========================================================
Case       Counterexample                          What is checked
=========  ======================================  =========================================================
5          MC-1                                    a write-around BYPASS of X waits at the hit port for 30
                                                   cycles while a read of X misses; BYPASS, RELEASED, one
                                                   READ, a later HIT, and the data check on the RELEASED
                                                   read, which fails if the READ fetched before the BYPASS
6          MC-1 variant                            X valid, a WRITE of X held at the hit port, eight reads
                                                   evict X while their fills are held, and X is read again;
                                                   two READs of X and every read RELEASED
7          MC-2                                    a read of X allocates and 200 reads of Y follow, one a
                                                   cycle; X is RELEASED before the 149th read of Y is
                                                   answered, and its fill answer leaves within 8
                                                   (``HIT_CREDITS``) acceptances after its READ_DONE
8          MC-2, short form                        BYPASS, allocating read, two skipped writes, READ_DONE,
                                                   then a write of X that must end as WRITE; the answer
                                                   copies 0xF9
9          MC-3                                    two reads of absent X in consecutive cycles; one READ,
                                                   both RELEASED in order, a later HIT
10         MC-3, write variant                     read X, then write sector 0 in the next cycle; WRITE, and
                                                   the answer copies 0xFE
11         MC-3, gap variant                       read X, a lookup for another bank, read X; one READ,
                                                   both RELEASED in order
12         MC-4                                    WRITE of X sector 0, a read of X, then 200 writes of Y;
                                                   the READ leaves within 8 acceptances of the read's
                                                   acceptance and X is RELEASED before the last write of Y
                                                   is answered; the answer copies 0xFE
=========  ======================================  =========================================================

The counterexamples of the release 1.3 model (MC-5 to MC-7, *MSHR protocol and bank pipeline models*) have no
case in this file. They need several resets and the flush tag, and they are run by the ``flush_reset`` cases of the
release 1.3 bench instead: MC-5 by ``third_reset``, MC-6 by ``wrap`` at the inclusive bound, and MC-7 by
``both_resets`` under the rule on the neighbours (section Release 1.3 bench).

Every case passes on the RTL of this commit. In case 7 the fill answer left 7 acceptances after its READ_DONE, and
in case 12 the READ left 2 acceptances after the read was accepted, in every bank (``review`` run, ``make bench``).
The idle cycle of case 11 comes from a lookup for another bank, because a wait step cannot place a gap of exactly
one cycle.

The interface note asks for a READ to leave only after every write descriptor of its bank that is older than the
READ's allocation has been accepted. The allocation is not seen at the ports, so the bench checks the writes of
the bank whose lookups were accepted before the first read of the block in flight, which are older than it.

Probe of a third reset
----------------------

This probe belongs to the 1.2 bench. In the release 1.3 bench the same sequence is the ``flush_reset`` case
``third_reset``, which passes on the 1.3 RTL and fails on the 1.2 RTL, and that failure stays as a listed limit of
release 1.2 (section The third reset on the 1.2 block). The 1.3 bench has no ``+flush_rule`` switch.

In the 1.2 bench ``flush_reset`` takes ``+flush_rule=relaxed``, which no entry of the run list uses. Its backend then accepts READs
while it owes a FLUSH_DONE, against the interface's rule, and each round of variant 1 or 2 goes on with a third
reset. At that point the block has taken the interrupted flush's FLUSH_DONE for the second FLUSH, and the backend
still owes the second FLUSH's own. The old blocks are read again with their completions held, the core is reset a
third time, and the owed FLUSH_DONE is offered after the third FLUSH, which takes it. The old blocks are read once
more, and only then are the completions of the READs from before the third reset let go, as the backend's rule for
the third FLUSH allows.

With seed 1 (``flush_reset +seed=1 +flush_rule=relaxed +trace``) the first round fails as expected. 26 READs were
outstanding at the third reset, all 26 of their completions matched a new READ in id, block and sectors, and each
was accepted as that READ's fill. The transfers of id 0 (block 0x146e709 of volume 5, bank 0, entry 0):

=====  ==========================================================================================
Cycle  Transfer
=====  ==========================================================================================
1184   READ 0x005000a3738480ff, before the first reset
1584   FLUSH after the first reset
1850   its READ_DONE, the first completion after the second reset, dropped
1876   FLUSH after the second reset, and the first FLUSH's FLUSH_DONE at the same edge, taken
2386   READ 0x005000a3738480ff again, while the second FLUSH's FLUSH_DONE is owed
3517   FLUSH after the third reset
3519   the second FLUSH's FLUSH_DONE, taken for the third
4024   READ 0x005000a3738480ff a third time
4891   READ_DONE 0x005000a3738480ff of the READ at cycle 2386
4898   FILL_ANSWER 0x40000000000c00ff for id 0, slot 0x18, with the completion of cycle 4024 still held
4905   RELEASED for slot 0x18
=====  ==========================================================================================

The run fails on the check for an old fill. The new READ had not completed when the answer was formed, so the
backend's buffer for id 0 could still hold the data fetched at cycle 2386, which misses every write accepted after
it. The bench keeps one buffer per id and does not model that, and the remote data did not change in this round, so
the data checks pass. Under the interface's rule the READ at cycle 2386 waits until the owed FLUSH_DONE has been
transferred, and the case cannot arise.

Known limits of the bench
-------------------------

* The victim way is predicted only in the victim-choice case of the ``full`` run, where no way of the set is
  filling, and in ``victim_window``. Elsewhere the bench learns each slot's block from the ports and checks
  ownership and data.
* HIT, RELEASED and WRITE are demanded only under the quiet conditions listed above. In busy sets the data and
  ownership checks carry the weight.
* The release order of one waiter list is checked only in the DR-4 cases and in cases 9 and 11 of the sequence
  file.
* With ``MSHR_ENTRIES`` at 8, eight filling ways of one set hold every entry of the bank, so admission stalls before
  a lookup can reach the set-full RETRY. The ``full`` run then checks the stall, and no run reaches that RETRY.
* A reserved opcode on a disabled volume is accepted as BYPASS or ERROR, because the lookup table lists both rows
  without an order between them.
* The backend captures the remote data when a READ is accepted, so the data checks demand that every BYPASS or
  WRITE of the block answered before the allocating read is accepted on ``hit_*`` before the READ leaves. This
  follows from the interface's rule for READs after older write descriptors, which the bench also checks
  directly, and a directed case in ``review2`` holds the BYPASS at the hit port.
* The bench releases both resets at a falling edge of their clocks, so every release meets the recovery time. A
  release close to a rising edge, which the interface allows to move the counts by one edge, is not run.
* A ring request at the third ``ring_clk`` edge after the core-ready flag rises may be answered busy or taken
  (interface note, Resets), so the bench sends none there. It sends one at the second edge, which must be busy,
  and one at the fourth, which must be taken.
* The 1.2 bench's backend always keeps the rule that no READ is accepted while a FLUSH_DONE is owed, except in the
  probe above. Every 1.2 run therefore shows that the 1.2 design is safe under that rule, not that the rule is
  needed. The probe shows that. The release 1.3 bench withdraws the rule in every run, and its own limits are
  listed in section Release 1.3 bench.
* The victim way of ``volume_disable`` is not predicted, and the blocks it uses sit in sets that no other block
  of the run touches, so eviction while a volume is disabled is not run.
* ``scan_en`` is held low, so scan shift is not exercised by this bench.

Running the bench
-----------------

``make bench`` builds the bench in Verilator and runs every entry of ``BENCH_RUNS`` in ``tb/tb.mk``, and
``make bench-sim`` runs the same entries in the four-state simulator. Logs go to ``build/tb/``. For diagnosis a run
takes ``+trace`` (every transfer on the core ports), ``+ring_trace`` (every ring frame), ``+max_errors=N`` and
``+watchdog=N``.
