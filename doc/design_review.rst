Strathspey-BCT design review
============================

The plan was reviewed twice. The first review took the first plan before any design work. The second took the plan
together with the port contract, and worked its ordering and reset cases through it. Each row gives the failing case
that the review showed, its severity, the fix now in the specification or the interface note, and the test or run that
covers it. A row is closed when its test or run exists and passes, and stays open otherwise.

Tests are runs of the top testbench (``+test=NAME``), described in *Strathspey-BCT verification*, section Runs. The
results below come from these runs:

* ``make bench`` at commit ``49a8bf9``, in which all twelve runs of that time pass, and at commit ``cf3e058``, in
  which all eighteen runs pass (the third review's rows),
* the bench and gate-level checks of the bank sign-off run at commit ``1090f49``, which pass all twelve runs on the
  same RTL, and the runs again on the synthesized and on the routed netlist from four start states each,
* ``make model`` at commit ``49a8bf9``, in which both protocol models pass,
* the flow runs in the runs table (*Runs*) and their records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Fill answers shared the hit port with the one descriptor of each lookup. At 10% misses the port must carry
       1.1 descriptors a cycle, so the rate falls to 0.91 lookups a cycle.
     - Fill answers leave on the backend port as a second message type. The hit port carries one descriptor per
       lookup.
     - ``mixed`` (seeds 1 and 2) checks one descriptor per lookup and each fill answer on ``be_*``. Passes. The rate
       is still about 0.91 for another reason (LF-6).
   * - DR-2
     - medium
     - The latency table had registers from t to t+10, so the descriptor was sampled at t+11 with no cycle to spare.
       A count from register to register would have read 10 and hidden it.
     - Latency is counted from handshake to handshake. The four-bank merge is folded into the east port register at
       t+9, which gives 10 cycles with one spare.
     - ``latency`` measures 10 cycles through each of the four banks, counted at the handshakes, against the
       specification's 11. Passes.
   * - DR-3
     - high
     - Read R1 of sector 0 of absent block X allocates with mask 0x01. Read R2 of sector 7 of X merges. The fill
       brings sector 0 only, and R2 is released onto a stale sector 7.
     - An allocation fetches every sector that is neither valid nor being written. A read that hits the tag but
       misses sectors allocates an entry for them.
     - ``review`` (the R1 and R2 cases) and the protocol model's data checks. Passes.
   * - DR-4
     - medium
     - Appending a waiter rewrote the tail's word in the single-ported 64x28 macro, one read and two writes. Eight
       back-to-back reads of one block needed 22 macro cycles in 8, and a release could free the list under an
       append.
     - Each list keeps an empty entry reserved as its tail, so an append is one write. Appends go before releases,
       and a list takes no append once its fill answer is accepted.
     - ``review``: eight back-to-back reads of one absent block, and a fill that arrives during the appends.
       Passes.
   * - DR-5
     - high
     - The resource checks at the bank input ignored lookups in flight. With 15 of 16 MSHR entries busy, four misses
       in four cycles all passed, and three reached the MSHR stage with no entry and no way to stall. The waiter
       store, the write queue and a set with all ways filling failed the same way.
     - Each lookup reserves an MSHR entry, waiter entries, a write queue entry and a hit credit at admission. A
       lookup that finds all ways of its set filling gets RETRY. The bank input has a skid buffer with headroom, and
       the ingress a queue per bank.
     - ``full``: MSHR file full, waiter store full and write queue full, each back to back. Passes. At 8 MSHR
       entries a set with all eight ways filling stalls admission before the RETRY can be reached, so ``full``
       checks the stall and no run reaches that RETRY.
   * - DR-6
     - high
     - Back pressure on the east ports had no path into the banks. With ``hit_ready`` low for 20 cycles, 20
       descriptors reached an egress that held 2. Above 16 MSHR entries the 64-entry FIFO could overflow.
     - The egress gives each bank credits for ``hit_*`` and ``miss_*``. Misses not yet issued stay in their MSHR
       entries while the FIFO is full.
     - ``backpressure``: ``hit_ready`` low for 50 cycles in mid-traffic, and ``be_ready`` low with every MSHR
       entry busy. Passes.
   * - DR-7
     - high
     - The ring accepted writes for the core while it was in reset or sweeping. A volume write that landed at core
       cycle 45 was cleared by the sweep at cycle 190 after its success had been reported. A ring reset left a stale
       response in the chain.
     - A core-ready flag is synchronized into ``ring_clk`` and the ring side answers busy while it is low. Both
       sides of the handshake reset to matching idle states, a response for no open request is dropped, and the
       specification gives each reset's minimum length.
     - ``reset_core``, ``reset_ring``, ``reset_both`` and ``ring``, each from four start states in the gate-level
       runs. Passes.
   * - DR-8
     - high
     - After a core reset alone, a fill for an old read of block Y (bank 1, entry 0) matched entry 0, newly
       allocated to block X, and released the waiters of X onto the data of Y.
     - Each fill is checked against its entry, and a fill for a free entry or another block is dropped and counted.
       The second review showed this to be not enough alone (R2-5).
     - ``reset_core``: core reset with reads outstanding, and the old fills delivered after the sweep. Passes.
   * - DR-9
     - high
     - A salt written over the ring while the volume had cached blocks let another block form the same index and
       tag, and hit on the slot of a different block.
     - A salt write to a volume that has been enabled since the last core reset is refused with an error. A table
       write takes cycles of the table port from lookups.
     - ``ring``: a salt write to an enabled volume is refused, and no false hit follows. Passes.
   * - DR-10
     - high
     - Four banks 63 um high overran a die 251 um high, and the two strips had no east-west path for the clock trunk,
       the resets, ``scan_en`` and the configuration hop to the egress.
     - A north channel of about 2 um carries all east-west top nets. ``cfg_in_*`` and ``cfg_out_*`` are both on the
       bank's west edge. The outline is derived again (bank 300 by 62.37 um).
     - Closed by the routed top (run record *Top routing*): the north channel carries the east-west nets at
       5.13 um, wider than planned because 3.78 um overflowed; global route and detailed route are clean, and the
       top's floorplan check runs in CI.
   * - DR-11
     - medium
     - The four bank buses, 146 wires each, met at one merge point in the 12 um east strip, which put 292 wires
       against about 285 usable tracks.
     - Pairs of banks are merged beside the banks, so the middle of the strip carries two buses. M7 over the banks'
       east edges adds capacity.
     - Closed by the routed top (run record *Top routing*): with the strips at 25.6 and 15.0 um, global route has
       no overflow and detailed route no violation.

The first review also recomputed several items and found them sound. The 37-bit tag and the 10-bit index recover the
47-bit address with a salted XOR of the low block bits. The tag word, the backend read and the 13-bit slot fit their
widths. The SRAM read (218 ps, 240 ps with the typical-view derate) and the eight-way and 16-entry compares fit the
period at the slow corner. About 170 pins fit a 62 um bank edge. The 1% and 2% IR split holds with the bank fed at
its M6 pins.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - high
     - A fill answer that waited in the backend FIFO could be carried out after a WRITE to the same slot had been
       accepted on ``hit_*``, so the copy overwrote newer data. Reads released before the copy could read the slot
       before it was filled.
     - The DMA engines carry out the commands that name one slot in the order the two ports accepted them. Waiters
       are released only after the fill answer is accepted on ``be_*`` (``miss_done``). A write that comes after the
       answer is formed and before it is accepted gets RETRY, and a write before it sets the skip mask.
     - ``review2``. Passes.
   * - R2-2
     - high
     - A way stopped counting as filling when its fill was taken, so it could be evicted while reads of its old block
       still waited for release or sat in the egress queues. The copy for the new block could then be accepted
       before those reads.
     - A way counts as filling until its MSHR entry is free, with every waiter released, and a filling way is never a
       victim. A bank sends a FILL_ANSWER only when every descriptor it sent before has been accepted on ``hit_*``
       (all hit credits back).
     - ``review2``. Passes.
   * - R2-3
     - high
     - Fill answers share the backend port with READs. A backend that stops taking READs until it can return fills
       leaves the fill answers queued behind READs that it will not accept, and the port locks up.
     - A rule of the port binds the backend to hold a buffer for every READ that can be outstanding (four times
       ``MSHR_ENTRIES``) and never to hold ``be_ready`` low while it waits for a fill answer or for ``fill_ready``.
     - ``review2`` with all READs outstanding, and ``backpressure``. Passes.
   * - R2-4
     - high
     - Admission reserved one waiter entry per lookup, but a read that opens a new list takes two, its own and the
       empty tail. A burst of misses with few free entries could reach the MSHR stage with the waiter store empty.
     - Two waiter entries are reserved per lookup, and what is not used is returned at the MSHR stage.
     - ``full`` (waiter store full, back to back) and ``review2``. Passes.
   * - R2-5
     - high
     - After a core reset neither an echoed address nor a one-bit epoch rejects an old fill. The same block can be
       allocated again in the same entry and match the echo, and a one-bit epoch repeats after two resets.
     - After each core reset the egress sends FLUSH, and ``lk_ready`` stays low until FLUSH_DONE. All fill
       completions before it are dropped and counted in FILL_DROPS. The address and entry state checks stay as a second
       guard.
     - ``reset_core`` and ``reset_both``, with old fills before and after FLUSH_DONE. Passes. A second core reset
       between a FLUSH and its FLUSH_DONE is not run.
   * - R2-6
     - medium
     - The write policy bit had no defined effect, and nothing said whether a block could hold data that the remote
       volume lacked or what its eviction would do.
     - Both policies write through, since the DMA engines write the remote volume as well, so no eviction needs a
       write-back. The bit chooses write-allocate or write-around for a write miss.
     - ``review2`` with write misses on volumes of both policies, and ``mixed``. Passes.

Faults found after the reviews
------------------------------

The testbench, the protocol models and the first layouts found the faults below after the plan was fixed. Each fix
changed the specification or the interface note. These changes have not had a review of their own. They are covered
by the models and runs named here.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - LF-1
     - high
     - Found by the bench's policy case. A write-around write to absent block X gets BYPASS and waits on
       ``hit_*``. A read of X misses and its READ is sent at once, so the backend fetches sector 0 before the write
       reaches the remote volume. The copy puts the old sector into the slot and the read is released onto it.
     - A READ leaves only after every WRITE or BYPASS write descriptor of the bank that is older than its
       allocation has been accepted on ``hit_*``.
     - ``review`` (sequence case 5, from MC-1) and ``review2`` (a BYPASS held at the hit port, then a read of the
       block). The bench checks the READ order in every run. Passes.
   * - LF-2
     - high
     - Found by the protocol model (MC-4). Under the first form of the LF-1 fix, a READ waited until no write
       descriptor of the bank was outstanding. A steady stream of writes to the bank held it for ever.
     - Each MSHR entry copies at allocation the number of hit credits still out for older write descriptors, and
       sends its READ once that many have come back. Later writes to the block are skipped by the copy.
     - Protocol model in ``make model`` (3,550,694 states, no error), and ``review`` sequence case 12, in which the
       READ left 2 acceptances after the read. Passes.
   * - LF-3
     - high
     - Found while writing the bench. A volume with block X cached is disabled, and a write to X gets BYPASS and
       reaches the remote volume. The volume is enabled again, and the next read of X hits the old slot data.
     - A write to a disabled volume is looked up as on a write-around volume, so it gets WRITE and updates the slot
       when X is present or filling. Reads of a disabled volume still get BYPASS.
     - ``review2``, directed case (read X, disable, write, enable, read X must HIT with the written data).
       Passes.
   * - LF-4
     - high
     - Found in the first top placement. The bank's ``lk_ready`` went through the ingress and back into the bank's
       ``lk_valid`` in one cycle, a path that needs two 647 ps outside budgets in one period.
     - The ingress registers each bank's ``lk_ready`` and ``fill_ready``. The bank's second skid entry takes the
       lookup that arrives after its ready falls, and the bank input carries an assertion that no lookup arrives
       later.
     - The twelve bench runs pass with the change, the bank's port timing passes in its sign-off run, and the top
       run R16 and flat timing across both levels pass setup and hold (run record *Top routing*). The assertion
       became logic at the RTL freeze, because it fired from a random start before reset.
   * - LF-5
     - high
     - Found in the first top placement (run record *Top first placement: the outline does not route*). The top's
       own cells came to about 3,800 um2 against 2,300 planned. With the die fixed at 1.3:1, the extra area went
       into the north channel, the ingress buses had 801 nets across a 15 um strip with 595 tracks, and global
       routing failed on every outline tried (13% of the die over at the first).
     - The bank is narrower at 8 MSHR entries (291.5 um), which widens the strips at the same bank height. The top
       is floorplanned again from the routed bank's views with the north channel kept small.
     - Closed by the routed top (run record *Top routing*), with a 5.13 um north channel.
   * - LF-6
     - low
     - Known weakness, not a fault against a limit. The ``mixed`` run gives 0.903 and 0.909 lookups per cycle
       (seeds 1 and 2) with 10% misses. Part of the loss comes from the stall of admission while a formed fill
       answer waits for its hit credits, which the specification keeps on purpose (MC-2).
     - None. No limit applies to the rate with misses. The specification's rate of one lookup per cycle is for hits
       spread across the banks, and ``workload`` measures 1.000.
     - ``mixed`` prints the rate. Open.

Third review
------------

Three cases were still open after the second review and the faults found since. Each now has a rule in the
interface note and a run of the bench. The results come from ``make bench`` with the bench of the commit that adds
this section, on the frozen RTL (``16c4bb0``, unchanged at ``2e893a2``). All eighteen runs pass.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R3-1
     - high
     - A second core reset comes between a FLUSH and its FLUSH_DONE, with READs outstanding from before the first
       reset. A FLUSH_DONE names no FLUSH, so the block can take the FLUSH_DONE of the interrupted flush for the new
       one. The interface said neither which FLUSH_DONE is taken nor what the backend must do so that no old
       READ_DONE follows it. A third reset makes this worse: READs sent after the early FLUSH_DONE can still be
       outstanding when the FLUSH_DONE owed for the second FLUSH is taken for the third, and their late completions
       then match new READs of the same id, block and sectors and are accepted as fills.
     - Release 1.2 gave the take rule at exact edges and two backend rules: every READ before a FLUSH is completed or
       cancelled ahead of its FLUSH_DONE, and no READ is accepted while a FLUSH_DONE is owed. The RTL was
       unchanged. Release 1.3 withdraws the second rule and closes the case in the design. Each FLUSH carries a flush
       tag that its FLUSH_DONE echoes, and the block takes only the FLUSH_DONE of its latest accepted FLUSH (EC-1,
       EC-2).
     - At release 1.2, ``flush_reset`` seeds 1 to 4 passed, and the probe with ``+flush_rule=relaxed`` failed as
       expected (*Strathspey-BCT verification*, section Probe of a third reset). Reopened by release 1.3, which
       withdraws the rule. The ``flush_reset`` case ``third_reset`` passes on the 1.3 RTL in ``make eco-bench`` and
       in the sign-off's bench check of the ECO, and fails as required on the 1.2 RTL
       (``make eco-third-reset-base``, 26 old completions accepted as fills), which stays as a listed limit of
       release 1.2. The protocol model finds the fault without the rule (MC-5) and passes with the tag
       (``make eco-model``). Closed.
   * - R3-2
     - medium
     - The interface said that ring frames in the first two or three ``ring_clk`` cycles after ``ring_rst_n``
       rises may be lost, and gave no first cycle for the core ports, so no access after a release had a
       required outcome. The bench accepted a lost frame.
     - Each reset is released by a register on its own clock, and the interface counts edges from the first rising
       edge with the pin high: ``fill_*`` and the FLUSH from edge 260, ``lk_*`` from the third edge after the
       FLUSH_DONE taken, ring frames from edge 2, and ring requests for the core from edge 3 (busy at edge 2). Ring
       requests after a core reset are taken from the fourth ``ring_clk`` edge after the core-ready flag rises.
     - ``reset_release`` sends the first access on every port at exactly that edge and demands that it is taken,
       and frames at edges 0 and 1 must be lost. ``reset_ring`` sends its frame at edge 2 or its read at edge 3
       after each of 24 ring resets. Every run checks the edges of ``fill_ready``, the FLUSH and ``lk_ready`` after
       each core reset. The bench accepts no lost frame any more. Passes.
   * - R3-3
     - high
     - A volume is disabled while it has cached blocks, written, enabled again and read. Before the LF-3 fix the
       write got BYPASS and the read hit the old slot data. The interface gave only the lookup row for the
       write and no outcome for the read after the enable.
     - The interface states the sequence: the blocks stay, reads get BYPASS, writes are looked up as write-around
       writes (WRITE on a present or filling block, RETRY while a formed fill answer waits, BYPASS on an absent
       block), and after the enable every block hits or is fetched with current data.
     - ``volume_disable``: eight rounds over both write policies and all four banks, with blocks full, filling and
       absent at the disable, and one partly valid on the write-allocate volume. The kind of every step is demanded and the data of every HIT and
       RELEASED is checked against the model. A write that meets a formed fill answer gets RETRY and then WRITE.
       Passes.

Fourth review
-------------

The egress queues lost their bypass, so that every bank output is taken by a register of the top, and the hit
latency grew from 10 to 11 cycles. The change was reviewed before it was built, from the statement of work and the
changed sections of the specification (Pipeline and hit latency, Credits, with Fill answers and ordering and Core
reset for context). The results below come from ``make bench`` at commit ``9d69937``, in which all twelve runs pass,
and from ``make budgets`` on the layouts of the release 1.1 runs (*Strathspey-BCT integration notes*, section
Partition budgets in place).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R4-1
     - medium
     - A ``hit_data`` bit launched by the bank's output register is taken by a hit queue entry with only wire
       between. The two clock trees are built apart and the 5% derate falls on about 450 ps a side of unshared clock
       path, so the entry, clocked about 40 ps after the bank's launch at the early side, misses hold against a
       minimum of 0 ps.
     - The budgets give the bank outputs negative minimum delays (-95 ps on ``hit_*``, ``miss_*`` and
       ``cfg_out_*``, -80 ps on the readies, -40 ps on ``scan_out``), which the bank's hold repair meets once for
       all four positions. Clocking the entries earlier in the top was tried and moved the misses to the registers
       after them (2,661 hold buffers), and was set aside.
     - ``make budgets`` (every hold check of the four positions passes), the bank's sign-off run (hold on its
       outputs against the budgets) and flat timing of both levels. Closed.
   * - R4-2
     - medium
     - ``hit_valid`` and ``miss_valid`` go through the write-pointer decode into the entries' clock gates and into
       the count and pointer, so the sentence that every bank output is a wire into a register was wrong.
     - The specification says so, and these ports are budgeted in their groups with the rest, which the check
       judges pin by pin, the gates' enable checks included.
     - ``make budgets`` (descriptor and backend setup pass, ``hit_valid`` and ``miss_valid`` among the pins).
       Closed.
   * - R4-3
     - low
     - The latency section quoted 10 cycles and the rates of a run before the change.
     - The section quotes ``make bench`` at ``90402fe``: 11 cycles in every bank, workload 1.000, mixed 0.898 and
       0.907. ``latency`` now demands exactly 11.
     - ``latency`` and ``workload``. Closed.
   * - R4-4
     - low
     - The Credits section gave estimates and did not say that a queue is safe only because the bank sends nothing
       without a credit.
     - The section states it and gives the measured round trips (hit 11 cycles, miss 5 cycles) and rates (one
       bank alone 0.694 lookups per cycle against the 0.727 that its credits allow).
     - ``queue_full``: eight descriptors wait behind ``hit_ready`` in each bank and leave on eight edges in a row,
       twice, and a bank with 7 or 9 credits fails it. Closed.
   * - R4-5
     - low
     - The reason given, registers on both sides of every port, is not what the statement of work asks, and the
       bank inputs still pass a bypass mux.
     - The specification's section Bank port budgets now derives the budgets from the measured figures of both
       sides and describes each side of a crossing as built.
     - ``make budgets``. Closed.
   * - R4-6
     - low
     - The queue entries have no reset, so the sentence that the core reset clears every ``clk`` register was false.
     - Section Core reset says that data entries and the chain's hop register are not cleared and are masked by a
       cleared count or valid.
     - The twelve runs in the four-state simulator (``make bench-sim``) pass on the RTL of ``02ce2d2``. Closed.
   * - R4-7
     - low
     - At 11 cycles the hit latency has no margin left to its bound.
     - The specification says so.
     - ``latency``. Closed.

Fifth review
------------

Four later changes to the top were reviewed in the same way, from the statement of work and the changed sections
(Bank port budgets, Configuration chain, Scan and clock gating, Pins and the ingress queue paragraph): the chain's
hop register beside ``u_bank3``, the scan ports of the bank chains moved beside their banks, the ingress queues'
one-hot and duplicated selects, and the budget split.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R5-1
     - high (no fault)
     - The ingress sends on a registered copy of ``lk_ready``. If the bank dropped its ready in the cycle after
       taking a lookup, the copy would still be high and the next lookup would be lost.
     - No change: the bank already drops its ready while its skid buffer is empty, and the second skid entry takes
       the one lookup or fill sent after the ready has fallen (specification, section Admission and reservation).
       The reviewer did not have that section.
     - The assertion in the bank input that no lookup arrives while both the ready and its copy are low, in every
       run, and the scoreboard's one reply for every lookup. Closed.
   * - R5-2
     - medium
     - ``scan_en``, which also drives every clock gate's test enable, had no row in the budget table.
     - The section says that each mode holds it by case analysis, so it has no budget.
     - The constraints of both modes and the sign-off's constraint checks. Closed.
   * - R5-3
     - low
     - The chain's hops from one bank to the next use an output budget and an input budget in one cycle, 1,294 ps,
       against the section's own rule.
     - The section states the exception and why it fits. The budget check times those hops with both banks' views,
       so it fails if either bank's chain path grows.
     - ``make budgets`` (configuration group). Closed.
   * - R5-4
     - low
     - The configuration outputs' window is 34.6 ps wide, so -95 ps leaves the bank 14.7 ps, under the 15 ps rule,
       and the rounding of the minimums was not stated.
     - The section states the rounding (outside to the nearest 5 ps, minimums down to 5 ps) and accepts the
       14.7 ps.
     - The bank's sign-off run and ``make budgets``. Closed.
   * - R5-5
     - low
     - The section gave second-round figures for six groups only.
     - It gives all thirteen, with the budgets kept from the first round marked.
     - None needed. Closed.
   * - R5-6
     - low
     - Synthesis could merge the duplicated selects, which are equal registers, and the equivalence check would not
       notice.
     - They carry a keep attribute. The top's synthesized netlist holds both copies of every select and empty flag,
       96 flops across the eight queues.
     - ``make queue-unit``: the queue in all four configurations against a reference FIFO, with the copies compared
       to the binary pointer and count every cycle; ``make queue-unit-fault`` fails on a copy not rotated and on a
       copy not cleared. The top testbench may not reach inside the design, so the copies are not compared there.
       Closed.
   * - R5-7
     - low
     - The section called the scan ports registers of the top and the AND-OR and bypass one mux. The west pin order
       for the neighbours must mark the scan ports, which come from the chip's test network.
     - The wording is corrected, and the integration notes' pin orders list the scan ports on the west edge apart
       from the lookup and fill ports.
     - ``make pin-orders`` (own check against the layout). Closed.
   * - R5-8
     - low
     - A ring reset alone while a frame of the configuration chain is in flight, now also in the hop register. The
       changed sections do not say what becomes of the frame.
     - The specification gives the outcome of each reset in each part of a frame's trip, with its reasons (section
       Resets during a configuration frame): lost on entry, done with its response dropped, busy, or completed, and
       with ``rst_n`` always cleared by the sweep. The interface note's sentence on a request open at a core reset
       now allows the core's answer when the acknowledge was sampled first. The RTL is unchanged.
     - ``ring_trip`` (in ``reset_both,reset_release,ring_trip``): ``ring_rst_n`` alone, ``rst_n`` alone and both
       together, each at its minimum length and from random traffic, in every one of the 88 ``clk`` cycles of a
       VOLUME write's trip, with a ``ring_clk`` cycle lengthened so that the ring side is also cleared while the
       frame is in the hop register. The outcome, ``BUSY_COUNT``, the entry and the first lookup and ring access after
       the release are checked in each of the 264 cases. Passes in ``make bench`` at ``81c436a`` and in the sign-off's
       bench and coverage checks (*Strathspey-BCT verification*, section Resets in each cycle of a ring trip).
       Closed.

Release 1.3 change review
-------------------------

Release 1.3 gives each FLUSH a flush tag that its FLUSH_DONE echoes, so that the backend rule of R3-1 can be
withdrawn, and builds the change as an ECO on the routed 1.2 top. The planned change and its ECO were reviewed
against the released design for faults at limits, resets and mode changes, and each finding was checked against the
interface, the RTL and the flow before the requirement for the change was fixed. The requirement also took in three
lesser points of the review:

* the reset that must follow scan shift, since the tag flops are on the chains,
* whether FLUSH_DONEs may come out of order, with the bench's backend answering out of order where that is allowed,
* an equivalence check against the 1.2 RTL, which must fail with its unproved points inside the flush logic alone.

The equivalence checks were run on the ECO. ``make eco-equiv`` proves the ECO netlist equal to the patched RTL with
``scan_en`` at 0 (19 s), and ``make eco-equiv-base`` fails against the 1.2 RTL and leaves 47 unproved points, all in
the flush logic.

The ``flush_reset`` cases below are runs of the release 1.3 bench, the 1.2 bench with its patch in ``eco/``. A row
is closed when its run exists and passes, and each stays open until then. The results of the rows below come from
these runs:

* ``make eco-bench``, all twelve runs passing, and the sign-off's bench, coverage and mutant checks of the ECO on
  the patched sources, all passing, at commit ``2e1af86`` (run record *Release 1.3 testbench: the flush tag*),
* ``make eco-third-reset-base`` on the 1.2 RTL, failing as required, at the same commit,
* ``make model-mshr-protocol-norule``, ``make eco-model`` and its two fault targets (run record *Flush tag in the
  protocol model*),
* ``make eco-formal`` and ``make eco-formal-fill-queue`` at commit ``be32bab``,
* the ECO's stages, ``make eco-equiv`` and ``make eco-equiv-base`` (run record *ECO of release 1.3: the flush tag
  on the routed top*), and the sign-off's slack and own scan checks on the final ECO layout.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - EC-1
     - high
     - Both resets together restart the tag, and nothing keeps a FLUSH_DONE from being owed across them. FLUSH 1
       carries tag R and its FLUSH_DONE is held. After both resets again FLUSH 2 carries R as well and takes the
       late FLUSH_DONE of FLUSH 1, and READ x is accepted, which the change allows. After a third pair of resets FLUSH 3 takes the FLUSH_DONE of FLUSH 2, and READ_DONE
       x, which may follow it, is accepted as the fill of a new READ with the same id, block and sectors. A ring
       reset alone that cleared the tag while a FLUSH_DONE is owed would leave the block waiting for ever.
     - Neither reset alone restarts the tag. Only both together, the power-up reset, clear it, and the one rule on
       the neighbours is that no FLUSH_DONE is owed across them (*Strathspey-BCT specification*, section Flush tag).
       LF-7 below was a gap in the first form of this fix, which the four-edge filter of LF-7 removes.
     - ``flush_reset`` cases ``ring_owed`` (``ring_rst_n`` alone while a FLUSH_DONE is owed) and ``both_resets``
       (both resets together, under the rule) pass. The bench keeps the rule, so the fault without it is shown by
       ``make eco-model-reset-fault`` alone, which fails as it must (MC-7). Closed.
   * - EC-2
     - high
     - A 2-bit tag with at most three FLUSHes owed at once. The FLUSH_DONE of FLUSH 0 is held, FLUSHes 1 to 3 are
       answered at once, and a READ follows. The next FLUSH wraps to tag 0 and takes the held FLUSH_DONE, so the
       READ's late completion is accepted. A tag that advanced at each FLUSH offered would also spend tags on
       FLUSHes withdrawn by a reset and wrap in the same way, even with a backend that answers in order.
     - The tag advances only at an accepted FLUSH. The bound is the number of later FLUSHes that the backend may
       accept up to and including the edge at which it transfers an earlier FLUSH's FLUSH_DONE (inclusive since
       SR-1), in any order of answers, and the width follows from it (K = 15, 4 bits).
     - ``flush_reset`` case ``wrap`` (15 later FLUSHes accepted, the oldest FLUSH's FLUSH_DONE last) and the
       withdrawn-FLUSH variants of ``stale`` pass, with the backend answering out of order in the cases that say
       so. The protocol model passes with a 2-bit tag and K = 3, and fails with K + 1 (MC-6). The 4-bit tag with
       K = 15 is not model-checked. Closed.
   * - EC-3
     - high
     - The plan changed the top's RTL in the tree. A clean ``make signoff`` would synthesize the new logic and could
       not rebuild the 1.2 base byte for byte, whereas the *Strathspey-BCT statement of work*, section Sign-off,
       keeps the frozen design's RTL and scripts and puts the change in ``eco/`` as a patch.
     - The 1.2 RTL, bench, scripts and sign-off configurations stay unchanged. The change is a patch that make
       applies to a copy, and the ECO has its own sign-off configuration with the same limits, a ``[frozen]`` table
       and its own targets.
     - The clean make signoff of release 1.3 (*Strathspey-BCT release notes*, section 1.3), with the base DEF
       byte-identical to that of 1.2 and then the ECO stages. Its result is not in yet. Open.
   * - EC-4
     - medium
     - The named base DEF is the final layout with fill. Every free site holds a filler or decap cell, so the new
       cells and the repair's buffers have no legal place.
     - The ECO removes the fill, places the new cells and fills again. Fill does not count as design cells moved or
       removed, and the ``[frozen]`` table lists its exceptions with their reasons.
     - Run record *ECO of release 1.3: the flush tag on the routed top*: 175 cells added, 4 removed, 0 moved,
       0 resized and 412 nets routed again, with the fill removed and placed again. Closed.
   * - EC-5
     - medium
     - The west scan chains hold 2,000 flops, the specification's limit. Tag flops stitched next to their logic at
       the west fill port would take one of them over it, and the own scan check would fail.
     - The eight new flops, four of the tag and four of the reset history of LF-7, join chains that have room, within
       2,000 a chain (22 free places in the 1.2 top, 11 on each of chains 18 and 19). Flops moved between chains, if
       any, are listed.
     - Run record *ECO of release 1.3: the flush tag on the routed top*: chain 19 grows from 1,989 to 1,997 flops,
       and no flop moves between chains. The own scan check, which traces every chain of the ECO layout and
       shifts a pattern through each in a four-state simulation of its netlist, passes (``make eco-own-checks``).
       Closed.

Review of the changed specification
-----------------------------------

The changed specification was reviewed before the RTL, looking for faults at resets and mode changes.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - medium
     - A stale FLUSH_DONE is taken at the exact limit of the bound. After both resets the tag is 0. F1 is accepted
       with tag 1 and its FLUSH_DONE is held. Fifteen core resets follow, each with its FLUSH accepted and answered
       at once, and the tag comes back to 0. After one more core reset F17 is offered with tag 1 at edge 260, and
       F1's FLUSH_DONE is transferred at the edge at which F17 is accepted. ``flush_tag`` and ``flush_sent`` both
       become 1 at that edge, and at the next edge the ingress compares tag 1 with ``flush_tag`` 1 and takes it.
       F17's own FLUSH_DONE is then dropped, and READs accepted before F17 may complete after the take (R3-1
       again). The interface allowed at most 15 later FLUSHes before the transfer, and the take rule includes edge
       A, so a 16th later FLUSH could be accepted at the transfer edge.
     - The bound is inclusive. The backend accepts at most 15 later FLUSHes up to and including the edge at which
       it transfers an earlier FLUSH's FLUSH_DONE. The interface (Rules for the neighbours), the specification
       (Width and bound, and the step of No wait for ever and no stale FLUSH_DONE that took the latest FLUSH as
       accepted before the transfer) and the integration notes (Neighbours) say so.
     - ``flush_reset`` case ``wrap``, variants 3 and 4, with the oldest FLUSH_DONE 1 to 4 edges before the 16th
       later FLUSH is accepted, passes. With ``+flush_bound_fault`` the bench's backend breaks the bound by one
       FLUSH and the run fails. Closed.
   * - SR-2
     - medium
     - A ring reset given inside a core reset clears the tag. After the power-up reset F1 is accepted with tag 1 and
       its FLUSH_DONE is owed. ``rst_n`` is held low for 60 cycles and ``ring_rst_n`` low for 40 ns inside it, so
       the history fills and the tag is cleared. F2 then carries tag 1 again and takes F1's owed FLUSH_DONE. The
       interface's row that ``ring_rst_n`` at any time keeps the tag was wrong for this case, where the
       specification's own row said "with the core out of reset". Overlapping resets are both resets together,
       which bind the neighbours to owe no FLUSH_DONE across them.
     - The interface's row now covers ``ring_rst_n`` alone, with ``rst_n`` high, and says that a ring reset that
       overlaps a core reset is both resets together. The specification's section Resets says that each reset can
       be given alone at any time and that any overlap counts as both together. The integration notes (Clocks and
       resets) state the interlock. ``ring_rst_n`` must not be asserted while ``rst_n`` is low unless no FLUSH_DONE
       is owed, that is, unless the backend is reset with them.
     - ``flush_reset`` case ``both_resets``, variants 4 and 5 (a ring reset inside a core reset, with nothing owed
       and with an owed FLUSH_DONE that the reset backend forgets), passes. The bench gives an overlap of the pins
       only under the rule. Closed.
   * - SR-3
     - low
     - The interface's Resets table said that ``rst_n`` clears every ``clk`` register except the flush tag. The
       four flops of ``both_reset_history`` and the two of ``u_tag_reset_sync`` are ``clk`` registers that
       ``rst_n`` does not clear. The row of ``ring_rst_n`` named only the ``ring_clk`` side, and ``ring_rst_n``
       also clears ``u_tag_reset_sync``, which is on ``clk``.
     - Both rows name all three registers, and the specification's sections Resets and Core reset say the same.
     - The own four-state reset check (reset X) of release 1.3 (``make eco-own-checks``), whose bench also requires
       the FLUSH with a known tag after both resets, passes; it fails on a copy whose tag is never cleared
       (``make eco-reset-x-bad``). The twelve runs of the patched bench in the four-state simulator pass
       (``make eco-bench-sim``); a copy whose tag is never cleared fails there (``make eco-bench-sim-bad``). Closed.
   * - SR-4
     - low
     - The specification said that removal at ``u_tag_reset_sync`` is not checked because the hold check between
       the clocks is a false path. That is true in the functional mode only. In shift the path was timed, and it
       failed sign-off's removal check on the first ECO layout (-0.352 ns at SS).
     - The shift constraints add a hold false path from ``ring_rst_n`` to the two flops, since the pin is static in
       shift, so removal there is unchecked in both modes. The specification's section Resets says so.
     - Sign-off's slack check on the final ECO layout passes in both modes, removal in shift included. Closed.
   * - SR-5
     - low
     - Found by reasoning and not shown in a run. The limit of three edges for two resets with no overlap rests on
       the release of ``ring_rst_n`` reaching ``u_tag_reset_sync`` within a ``clk`` cycle. The first form of the
       ECO's exception allowed up to one ``clk`` period inside the block, so with enough clock skew at the history
       flops a fourth edge was possible in principle, and with it a clear of the tag.
     - The functional constraints bound the path with ``set_max_delay 4100 -from [get_ports ring_rst_n] -to
       [get_clocks clk]``, with the clock latencies kept, so that the block's timing views give the same arc as
       flat timing. The shift constraints add ``set_false_path -hold`` on the same path (SR-4). The
       specification's sections Resets and Flush tag give the bound and why the count needs it.
     - Sign-off's slack check on the final ECO layout, which passes in both modes, the maximum delay path from
       ``ring_rst_n`` to the two flops of ``u_tag_reset_sync`` included. The bench cannot show the margin, because
       a clear after three edges passes it (*Strathspey-BCT verification*, section Release 1.3 bench). Closed.

Found while writing the release 1.3 specification
-------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - LF-7
     - high
     - In release 1.3 as first drawn, the tag's clear acted at every ``clk`` edge at which both reset synchronizer
       outputs were low, and each output is still low at ``clk`` edge 1 after its pin rises (edge 2 for a
       ``ring_rst_n`` release close to a ``clk`` edge). ``ring_rst_n`` alone is released, and ``rst_n`` alone falls
       one ``clk`` cycle later, so the pins never overlap, yet the tag was cleared, or left at any value when the fall
       came close to that edge. In EC-1's sequence with these two resets in place of both together (FLUSH 1 with tag
       1 held, FLUSH 2 with tag 2 answered, READ x accepted), the next FLUSH carried tag 1 again and took the
       FLUSH_DONE of FLUSH 1, and READ_DONE x could follow it. ``ring_rst_n`` falling just after a ``rst_n`` release
       did the same.
     - A four-bit shift register in the top, ``both_reset_history``, takes in at every ``clk`` edge whether both
       synchronizers are in reset, and the tag is cleared only at the edge after four such edges in a row. Two
       resets with no overlap at the pins give at most three, because each synchronizer output stays low for at most
       two edges after its pin rises, three when the release misses recovery. The power-up reset needs both pins low
       together for at least 8 ``clk`` cycles, and any overlap of the pins counts as both together for the rule on
       the neighbours (*Strathspey-BCT specification*, section Flush tag). The history adds four scan flops (EC-5).
     - ``flush_reset`` case ``in_turn``: a core reset and a ring reset one after the other with no overlap at the
       pins, in both orders, with a FLUSH_DONE held across both. It passes, and it fails on copies of the RTL that
       clear the tag after one or two edges. A clear after three edges passes it, a listed weakness of the bench
       (SR-5). Closed.

Release 1.4 change review
-------------------------

Release 1.4 puts spare cells into the signed layouts of both levels and runs the flow's DRC deck on the whole die.
The requirement for the change was reviewed before it was fixed, and five faults were found and corrected in its
text. Each row is covered by a run of the release (run record *Release 1.4*), made by ``make signoff`` from a clean
checkout, and by the bad inputs of the own checks.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SC-1
     - high
     - The first wording ran the ECO repair after the fill was back. The bank's flow ECO stage takes the fill out,
       legalizes with no cell locked and leaves the fill to the final stage, so run in that order it writes a bank
       without fill, which the kit's DRC needs in every row, and each repair buffer pushes design cells and spares
       aside, which breaks ``cells_moved`` = 0.
     - The spare stage (``spare/stage.tcl``) has its own repair round on extracted wires. Every base cell and every
       spare is do-not-touch during the repair and locked around each legalization, and the fill goes back as the
       stage's last edit. The bank's flow ECO stage is not reused.
     - Sign-off's frozen check on each 1.4 level (``cells_moved`` 0, ``cells_resized`` 0, ``cells_removed`` 0) and
       its DRC check, both passing; the stage's own count of moved base cells is 0 at both levels and its repair
       adds no cell. Closed.
   * - SC-2
     - high
     - The 1.2 top's stages hash the bank's Liberty and LEF, and the 1.3 configuration reads the bank's folder. A 1.4
       bank written into that folder would rebuild the 1.2 top to a new DEF and sign 1.3 off against the 1.4 bank;
       in a folder of its own, flat timing, the views and the clock-tree, scan and IR-sum checks would still read the
       1.2 bank by default.
     - The 1.4 bank, its views and its sign-off run have folders of their own (``bct_bank_spare``). The 1.4 top's
       stage, sign-off configuration and every downstream step (``spare/checks.mk``) name the 1.4 bank's DEF,
       netlist, SPEF, Liberty, LEF, GDS and sign-off run, and each step's log prints the files it read.
     - ``make signoff`` from a clean checkout: ``bases-identical`` passes (the three base DEFs byte for byte), and
       the logs of the 1.4 top's steps name the 1.4 bank's files. Closed.
   * - SC-3
     - high
     - Spare scan flops were to stay off the chains for good. Full scan puts every flop but the reset synchronizers
       on a chain, so a used spare flop would fail the scan check, or an exemption would hide it. The top's chains
       have 14 free places (11 on chain 18, 3 on chain 19).
     - A used spare scan flop joins a chain in metal. The specification (section Spare cells) names the room on each
       level's chains and places exactly 14 spare scan flops at the top, beside chains 18 and 19. The scan check
       exempts a spare scan flop only while its D, SI and SE are tied and its clock is on a ``clk`` leaf. The
       requirement asked for a tied clock too, but sign-off's constrained check fails every register clock pin
       without a clock, so the spare flops hang on leaves, and the exemption asks for that instead.
     - Scan own check on the 1.4 layouts, passing, and ``make check-scan-spares-bad`` and the ``scan_spare`` case of
       ``make own-checks-bad``, each failing on a spare whose D is on a design net but which is on no chain.
       Closed, with the clock rule changed as stated.
   * - SC-4
     - high
     - Sorting the whole-die markers by rule name alone would report every marker of the spare stage in a rule that
       stock blocks break as stock, and never judge it. Fixing markers in the unsampled windows by editing the 1.2 or
       1.3 scripts would break the byte-identical bases.
     - The deck also runs on the rebuilt bases, and markers are compared by rule and place (``make drc-die``). A
       marker that the base lacks is the spare stage's and fails the target. A base marker is listed with its rule,
       count, places and cause. No 1.2 or 1.3 script changes.
     - ``make drc-die-windows`` on every window that the spare stages changed, in both layouts: 225 markers in the
       1.4 bank and 220 in the 1.4 top that the bases lack, 210 and 182 of them the kit's own layouts of the spare
       masters (``make drc-die-masters``), 15 and 38 router patterns of rules that the bases break throughout. At
       release 1.4 the whole-die runs had not ended (run record *Release 1.4*, section Whole-die DRC). At release
       1.5 ``make drc-die-stage`` on the whole die of both 1.4 levels against their bases finds the same 225 and 220
       markers, place for place, each named with its cause, and every marker of the whole die is listed by class,
       the library's by master and the others by rule with count, place and cause (``make drc-die-levels``, run
       record *Whole-die DRC, release 1.5*). None is fixed. Closed for release 1.4.
   * - SC-5
     - medium
     - Judging utilization on the design cells alone would let the bank pass at 54.57% while its spares took it past
       55%. The headroom is 0.43 points, about 78 um2, and the 1.3 change alone added 29.3 um2.
     - Spares count toward the upper bound at both levels. Only the top's lower bound is judged without them, so
       that spares cannot close its miss. The own check prints both figures.
     - Utilization own check on the 1.4 layouts: bank 54.57% without and 54.75% with its 31.49 um2 of spares
       (passes); top 50.43% without and 50.63% with (fails its lower bound, a listed miss). ``make own-checks-bad``
       fails on a spare that lifts a core over 55% and on one that would lift a top from 50.0% to 53.1%. Closed.

Release 1.5 change review
-------------------------

Release 1.5 makes the MSHR stall flag as a metal-only change of the routed 1.4 bank and runs the whole-die DRC to its
end. The requirement was reviewed before it was fixed: its first wording put a read-only register of the flush
handshake into the 1.4 top, and five faults were found and corrected in its text. Each row is covered by a run of
the release (run record *Release 1.5*).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - MC-1
     - high
     - A flush-handshake register in the top could not be read while the block waits for its FLUSH_DONE: the ring
       side answers every remote request busy while the synchronized core-ready flag is low, so the owed bit would
       always read 0 and a hang would stay hidden. Reading it earlier needs a new synchronizer on ``ring_clk``, and
       every spare flop hangs on a ``clk`` leaf.
     - The change is a flag read in normal operation, in the core clock domain: bit 8 of MSHR_BUSY in each bank
       (interface, section MSHR stall).
     - The ``mshr_stall`` run: it passes on the 1.5 RTL (``make stall-bench``, and sign-off's bench on the 1.5 bank,
       where it joins the ``ring`` run), fails on the 1.4 RTL on the flag (``make stall-bench-base``), passes on the
       1.5 final netlist (sign-off's gate-level runs of the 1.5 bank, ``make stall-gates``) and fails on the 1.4
       one (``make stall-gates-base``); all pass as stated in the release run. Closed.
   * - MC-2
     - high
     - The first wording's bit needed the flush tag compare, which lies on the top's worst path (+22.4 ps) and met
       only after the 1.3 ECO sized and buffered it. A metal-only change can neither size nor add a cell, so a setup
       miss at SS would have had no fix.
     - The flag is set one edge late, from registers alone: the bank's MSHR count (which holds the reservations)
       and its reset register. The answer takes it into a bit that was 0.
     - The new paths of the metal-only stage: flag data +635.6 ps setup at SS and +53.4 ps hold at FF, answer bit
       +337.4 and +95.6 ps, scan input +945.3 and +24.9 ps, the next flop's scan input +942.7 and +25.9 ps.
       Sign-off timing of the 1.5 bank: setup +38.5 ps (1.4: +37.5 ps) and hold +11.1 ps, as on the 1.4 bank. Closed.
   * - MC-3
     - high
     - Holding other wires "where the router allows" holds nothing: the router moves neighbours and clock trunks
       whatever FIXED or do-not-touch say, and the frozen clock-tree item compares only cells, places and sinks. The
       1.4 spare stage touched 33 other top nets.
     - Every net outside the change list is held as special wiring in a scratch session read from the DEF; the 19
       changed nets are routed there and only their wiring is spliced into the patched DEF, from which the database
       is read again. ``nets_rerouted`` is bounded at 19.
     - Sign-off's frozen check of the 1.5 bank: 0 cells added, removed, resized or moved, 19 nets rerouted, base
       layers and clock tree unchanged. ``make metal-held``: 29,118 nets byte for byte the 1.4 DEF's and nothing
       else changed outside the NETS section; a copy with one held wire lengthened fails it. Closed.
   * - MC-4
     - high
     - A tile halo as long as the longest rule would be 30 um for ACTIVE.LUP.1, half the bank's height, so the tiles
       would repeat most of the work; latch-up regions merge across the die, so no halo makes tiled latch-up results
       match flat ones; and a marker on a tile line can count twice.
     - The halo covers the rules that run in tiles, the far-reaching rules run on the whole die by themselves, and
       pieces of one marker that meet at a tile edge are merged before counting.
     - ``make drc-die-tiles``: three windows on each of the 1.4 bank, the 1.5 bank and the 1.4 top, one on a marker
       joined across a tile edge, all alike with flat runs; the whole die of both 1.4 levels alike with their flat
       runs (55,568 and 170,936 markers). ``make drc-die-tiles-bad`` (pieces left apart) fails on the joined window,
       and ``make drc-die-halo-bad`` stops a tile read with a 0.5 um halo. Tiles of 40 um with a 2 um halo, the
       longest reach of the rules that run in tiles (M8.W.5 and M9.W.5); ACTIVE.LUP.1 on the whole die in a run of
       its own, GATE.AUX.2 and ACTIVE.AUX.3 (1 mm) on the whole die too. Closed.
   * - MC-5
     - medium
     - "Only the new register's logic" as the unproved points against the 1.4 netlist: a changed register read also
       changes the next state of existing answer registers, so the rule fails if read strictly and passes anything
       if read loosely.
     - The unproved points are exactly the new register and the answer bits that it feeds, listed by name
       (``eco/mshr_stall.points``).
     - ``make metal-equiv-base``: registers paired by name, the points listed one run at a time are exactly
       ``spare_c4_12`` and ``u_config.cfg_out_data[8]$_DFFE_PP_``, and the third run proves every other register
       equal; lists with a point left out or added fail (``make metal-equiv-points-bad``). Closed.

Lesser points of the review, taken into the requirement:

* Hold at FF on the joined flop's data and scan paths: in MC-2's row, with its scan input from a flop 0.8 um away.
* The list of byte-identical bases grows to five DEFs (``eco/bases.sha256``, ``make metal-bases-identical``).
* The top stays drawn with its banks from their abstract in the whole-die DRC, and each bank master has a run of its
  own.

Two points found while building the release are listed here too:

* The requirement asks for a ``[frozen]`` table on the 1.5 top that starts from the 1.4 top. The 1.5 top is that
  layout unchanged, and sign-off refuses a start that equals the final layout ("frozen.start is the final layout
  itself"), so the frozen check and its figures are pending rows with a ``tool:`` reason. ``make metal-unchanged``
  stands in: the 1.5 top's DEF, netlist and SPEF are the 1.4 top's byte for byte, and the bank's LEF abstract is
  the 1.4 bank's. Open (tool) in 1.5. The fault lay in the requirement, not in the tool, and the reason given in the pending rows was therefore wrong;
  release 1.5.1 starts the top's frozen check from the 1.3 ECO top (FP-1). Closed in 1.5.1.
* Sign-off allows at most twelve bench runs, so the ``mshr_stall`` scenario runs after ``ring`` in the twelfth.
* The whole-die DRC finds two places of M4.S.5 on nets that the metal-only stage routed again, which the 1.4 bank
  lacks (run record *Release 1.5*, section Whole-die DRC). The router knows no such rule. Routing the changed nets
  up to M5 instead of M6 removed the 36 markers of V5.M6.AUX.2 that the first routing gave; the two M4.S.5 places
  are not fixed in 1.5. Closed in 1.5.1 (FP-4).

Release 1.5.1 and 1.6 change review
-----------------------------------

Release 1.5.1 signs the 1.5 top against the start of its last change and removes the markers that the metal-only
stage added. Release 1.6 is a derivative with the bank widened so that both levels meet 53% utilization. Both
requirements were reviewed before they were fixed, and five faults were corrected in their text. Each row names the
run that covers it (run records *Release 1.5.1* and *Release 1.6*).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 34 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - FP-1
     - high
     - Taking the 1.4 top's frozen table whole for the 1.5.1 top would drop the 1.5 top's own targets. That table
       leaves out the netlist and the base layers, has no bound on resized cells, and allows 250 cells added and 400
       nets routed again, so a 1.5.1 top with resized cells or rewired spares would still pass. The fault behind it
       lay in the release 1.5 requirement, which gave the unchanged top a frozen start equal to its final layout:
       sign-off refused that start, and the pending rows gave a tool limit as the reason where the requirement was
       at fault.
     - The frozen check starts from the routed 1.3 ECO top with the 1.4 top's keep list and exceptions, and each
       figure is bounded at the 1.4 top's measured value exactly (179 cells added, 0 removed, 0 moved, 0 resized, 55
       nets routed again). ``make metal-unchanged`` fails the release run on any byte of the top's DEF, netlist or
       SPEF, or of the bank's LEF, that differs from 1.4.
     - Frozen figures of the 1.5.1 top in sign-off, and ``metal-unchanged`` in ``make signoff``.
   * - FP-4
     - high
     - For the two M4.S.5 places of the 1.5 bank, the first wording accepted a listed marker after two tries, below
       the statement of work's three well-founded attempts, while the same text said that a change adding markers is
       not done. Neither try in the 1.5 record had been judged by the deck on M4.S.5.
     - Three different fixes, each judged by the deck. A place left after that stands in signoff/pending with its
       figure, and the README says that the change adds markers to the masks.
     - ``make drc-die-metal`` (whole die, 1.5.1 bank against 1.4 bank), with ``make drc-windows-metal`` and
       ``make metal-line-ends`` judging each fix.
   * - FP-2
     - high
     - The statement of work ends the work with the outline unchanged since RTL freeze. Widening the bank changes
       its abstract and every east pin, yet the first wording said that the chip sees no change.
     - Release 1.6 is a derivative. The die stays as it was at RTL freeze, and release 1.5.1 stays the design whose
       outlines are those of RTL freeze. The bank's new width, east pins and budgets are changes of the hand-off, and
       the new outline has a locked limits file of its own (``signoff/bct_bank_fp2.limits.toml``).
     - The fp2 top's frozen check against the 1.5.1 top (ports, pins, pin order and outline, 0 changes each) in
       the sign-off runs of the release run (run record *Release 1.6*), and the changes of the hand-off listed in
       the release notes, section Release 1.6. Closed.
   * - FP-3
     - high
     - The done-when list asked every own check to pass, while the sections allowed a listed utilization or gcell
       miss, which left no defined end. The bank's headroom under 55% with its spares is about 0.7 points at
       293.55 um, close to the swing in its cell area between past builds, so a width taken from the 1.5 areas could
       fail on the rebuilt layout.
     - The width comes from the fp2 netlists' own areas and is checked on the final layouts, inside the locked range
       of 292.3 to 295.1 um. A miss that no width in that range avoids stands in signoff/pending with its figure.
     - The floorplan arithmetic in the specification (section Second floorplan) from the fp2 build's areas, checked
       against the final layouts in the run record *Release 1.6*, and the utilization own check on the final fp2
       layouts in the release run (bank 54.33%, 54.51% with spares; top 51.06%, 51.26%). No miss needed the
       exception. Closed.
   * - FP-5
     - medium
     - The west strip would have been cut by a fill of 48%, measured on a wider strip before the scan reorder;
       measured as the east strip's 63% was, it is about 52% full, and 61 to 64% at the grid-legal widths. The north
       pins were spread from the west strip's edge, so they would have moved with it.
     - Both strips' row fill measured on the 1.5.1 top, the cut shared so that neither strip ends fuller than the
       east strip or shown to route without overflow, the north channel's crossings compared, and every top pin kept
       where the 1.5.1 top has it.
     - ``make fp2-strips`` and ``make fp2-channel`` on the 1.5.1 and final fp2 tops (run record *Release 1.6*),
       the split table of the specification (section Second floorplan), and the fp2 top's frozen pins and pin order
       in the release run's sign-off. Closed.
