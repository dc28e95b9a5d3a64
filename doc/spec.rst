Strathspey-BCT specification
============================

Strathspey-BCT is the block-cache tag and hit/miss pipeline of a storage DPU. The DPU caches remote NVMe-oF volumes
in attached DRAM as 4 KB blocks of eight 512-byte sectors. The block takes one lookup per cycle from the NVMe front
end on the west edge, finds the block in one of four tag banks and answers each lookup with one descriptor to the DMA
engines on the east edge. Misses are tracked in each bank's MSHR file and leave as backend reads on the east edge.
Fill completions come back on the west edge and release the waiting reads.

The design is built in ASAP7 at 900 MHz as a top level, ``bct_top``, that places one hardened partition, ``bct_bank``,
four times. Ports, fields, registers and the outcomes where requests meet are given in the
*Strathspey-BCT interface* note. This specification gives the design behind them, its clocking, floorplan and
budgets, and the rules that verification and sign-off use. It describes release 1.5, whose bank carries the MSHR
stall flag of section `MSHR stall flag`_ on its spare cells. Section `Flush tag`_ says what differs in the 1.2 base.

==========  ============  ============================  =================  ==============================
Level       Module        Placed                        Cells (estimate)   SRAMs
==========  ============  ============================  =================  ==============================
partition   ``bct_bank``  4 times, ``u_bank0`` (north)  26,000 each        8 x ``fakeram_256x64``,
                          to ``u_bank3`` (south)                           1 x ``fakeram7_64x28``
top         ``bct_top``   once                          15,000 own         4 x ``fakeram7_256x32``,
                                                                           1 x ``fakeregfile_64x64``
==========  ============  ============================  =================  ==============================

The whole design is about 119,000 cells and 41 SRAMs as placed. The cell counts in the table are the planning
estimates. The synthesized and placed counts are in section Sizing of MSHR_ENTRIES.

Function
--------

A lookup carries a volume, a block address, a sector mask, an opcode (read or write) and a request tag. The ingress
reads the volume's entry from the volume table, checks that the volume is enabled and hashes the block address with
the volume's salt into a bank and a set. The bank reads the eight ways of the set, compares their tags and decides in
one cycle whether the lookup hits, merges with a miss already in flight or allocates a new MSHR entry. The egress
merges the descriptor streams of the four banks onto the hit port and the backend messages of the four banks into
the backend FIFO.

In normal operation:

* A read whose sectors are all valid gets a HIT descriptor naming the DRAM slot (bank, set and way).
* A read of an absent block takes a victim way, allocates an MSHR entry and waits. The bank sends a READ on the
  backend port. When the fill completion returns, the bank sends a FILL_ANSWER on the backend port, which tells the
  DMA engine to copy the fetched sectors into the slot. Once the answer is accepted the waiting reads are released
  with RELEASED descriptors.
* A write is written through to the remote volume by the DMA engine. It gets a WRITE descriptor at once when the block
  is present or filling, or when the volume is write-allocate.
* A read of a disabled volume gets BYPASS. A write to a disabled volume is looked up as on a write-around volume
  (WRITE when the block is present or filling, BYPASS otherwise), so a cached copy is kept current while its volume
  is disabled and cannot be served stale once the volume is enabled again.

Both write policies write through, so an eviction needs no write-back. The policy bit of a volume only chooses
write-allocate or write-around for a write miss.

The sustained rate is one lookup per cycle with lookups spread across the banks. Outstanding misses are at most four
times ``MSHR_ENTRIES`` (32), one READ per MSHR entry.

Clocking
--------

==============  =========  ===========================================  =============================================
Clock           Period     Domain                                       Source
==============  =========  ===========================================  =============================================
``clk``         1.111 ns   everything except the ring side of the       north edge pin, one tree at the top and one
                           ring interface                               in each bank
``ring_clk``    10 ns      ring side of the ring interface at the top   north edge pin, asynchronous to ``clk``
==============  =========  ===========================================  =============================================

We have two modes. In ``func`` the clocks run as above and ``scan_en`` is 0. In ``shift`` both clocks run at 10 ns
from the tester and ``scan_en`` is 1. Both modes are timed at both corners below.

==========  =========  ============  ==========================================
Corner      Supply     Temperature   Checks
==========  =========  ============  ==========================================
SS          0.63 V     100 C         setup and hold
FF          0.77 V     0 C           hold
==========  =========  ============  ==========================================

Clock uncertainty is 33 ps for setup and 8 ps for hold in both modes. On-chip variation is a 5% derate, early and
late, on cells and nets. The SRAM models have a typical view only (0.7 V, 25 C), so each SRAM instance carries a 10%
derate instead. The tag macro's read (218 ps in its typical view) is therefore timed as 240 ps at the slow corner. Any
timing figure that passes through an SRAM rests on that typical view and is marked as an estimate.

The only crossing between the clocks is the request and acknowledge handshake of the ring interface. All paths
across it are bounded to one ``clk`` period (1,111 ps) and has no hold check. The banks see ``clk`` only. In release
1.3 ``ring_rst_n`` also reaches ``clk`` through a reset synchronizer of its own, which serves only the flush tag
(see `Flush tag`_).

Resets
------

``rst_n`` resets the core (everything on ``clk`` except the flush tag, the history that forms its clear and the
second synchronizer of the ring reset) and ``ring_rst_n`` resets the ring side of the ring interface. Each can be
given alone at any time, or both together, and both together also clear the flush tag. Any overlap of the two pins,
however short, counts as both resets together.
Each asserts asynchronously at its pin and is released through a two-flop synchronizer in its own domain. The ring
reset is also synchronized to ``clk`` by a second synchronizer, which serves only the flush tag. These three
synchronizers are the only registers with an asynchronous reset.
Every other register has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The one exception is
the four-bit history that forms the tag's clear, which has no reset and fills from its input (see `Flush tag`_). The
top registers the synchronized core reset once and drives the ``rst_n`` input of each bank, which the bank registers
once more.

==================  =====================  =================================================================
Reset               Minimum low time       Derivation
==================  =====================  =================================================================
``rst_n``           4 ``clk`` cycles       two synchronizer stages, then the top's reset register and the
                                           bank's reset register, so that all ``clk`` registers have seen the
                                           reset before the synchronizer releases it
``ring_rst_n``      4 ``ring_clk`` cycles  two synchronizer stages, one cycle for the ring side's registers to
                                           clear, and one in which the ``clk`` side sees the request fall and
                                           drops its acknowledge (three ``clk`` cycles)
both together       8 ``clk`` cycles with  four ``clk`` edges with both synchronizers in reset before the
                    both pins low          flush tag is cleared, and a margin of three edges (see `Flush tag`_)
==================  =====================  =================================================================

The minimum times are counted in cycles of a running clock. Because the synchronizer holds its output low for two
cycles after the pin is released, the inside reset lasts at least six cycles of its clock.

The assertion needs no timing, because it clears the synchronizer at once. The release is timed like a data port of
its own clock: the neighbour releases the reset from a register on that clock, and the release must meet recovery
and removal at the synchronizer, with the clock's insertion delay inside the macro. The interface counts the first
transfer after a release from the first rising edge at which the pin is high, and the synchronizer leaves reset at
that edge only when both checks are met. A release that misses recovery moves every count one edge later, and one
that misses removal one edge earlier. A bound on the path from the pin alone, without the clock's latency, would
allow both. The port budgets are:

==================  ==============================  =============================
Reset               Outside, latest                 Outside, earliest
==================  ==============================  =============================
``rst_n``           560 ps (func), 4.0 ns (shift)   0 ps
``ring_rst_n``      4.0 ns                          0 ps
==================  ==============================  =============================

The latest release takes the largest outside share of the ``clk`` ports, and of the ring ports for ``ring_rst_n``.
The earliest is 0 ps, as at the data ports, and the sign-off configuration states both budgets for the functional
mode. Both synchronizers are late sinks of their trees, so with the release 0 ps outside the removal check binds. The
hold repair after the tree delays the path from each pin to its synchronizer until removal is met. Without that delay
(release 1.1 layout, where the path was bounded from the pin alone) removal would miss by up to 87 ps at SS.

The second synchronizer of the ring reset, ``u_tag_reset_sync``, is clocked by ``clk``. The release of ``ring_rst_n``
is timed to ``ring_clk`` and so arrives asynchronously to ``clk``, and the two flops resolve it, as the handshake
synchronizers of the ring interface do. The ECO's functional constraints add one exception for this path:

.. code-block:: tcl

   set_max_delay 4100 -from [get_ports ring_rst_n] -to [get_clocks clk]

The two flops are the only ``clk`` endpoints of ``ring_rst_n``. The clock latencies stay in the bound, so the
block's timing views give the same arc as flat timing. The path is counted like any path between the clocks, from
the arrival of ``ring_clk`` at its registers to that of ``clk`` at the synchronizer, which comes about 370 ps later
at the slow corner. After the 4,000 ps outside share of ``ring_rst_n``, the release then has 100 ps plus that
difference inside, and reaches both flops well within a ``clk`` cycle, which the count of the tag's clear relies on
(see `Flush tag`_). Removal is not checked on this path in either mode. In the functional mode the hold check from
``ring_clk`` to ``clk`` is already a false path. The shift constraints add
``set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]``, because the pin is static in shift. Without it, removal there was timed in shift
and failed on the first ECO layout (*Strathspey-BCT design review*, SR-4). A release close to a ``clk`` edge can
therefore be taken one edge later or one edge earlier than the count from the pin gives, and the tag's clear is built
to accept either (see `Flush tag`_).

Core reset
~~~~~~~~~~

The core reset clears all ``clk`` control registers except the flush tag, the history that forms its clear and the two
flops of ``u_tag_reset_sync``, which the ring reset clears (see `Flush tag`_). The data entries of the queues and the
hop register of the chain are not cleared, because a cleared count or valid masks them. It does not clear the SRAMs,
so the tag macros and the volume table are then swept to 0, one row per cycle in all macros at once, in 256 cycles.
The egress then sends one FLUSH on ``be_*``. Fill completions that arrive before the backend answers with FLUSH_DONE
are dropped and counted in FILL_DROPS. The block is ready once FLUSH_DONE has been taken.

==================  ====================================================================================
Port                Accepts after a core reset
==================  ====================================================================================
``lk_*``            once FLUSH_DONE has been taken (``lk_ready`` low from the reset until then)
``fill_*``          once the sweep has ended (``fill_ready`` low until then), but completions before
                    FLUSH_DONE are taken and dropped
``hit_*``           ``hit_valid`` low during the reset
``be_*``            ``be_valid`` low during the reset, and the FLUSH is the first message after it
ring, device 1      requests for stations 1 to 15 answered busy until the core is ready; station 0 is
                    answered at any time
==================  ====================================================================================

A core-ready flag is cleared by the core reset and set when FLUSH_DONE has been taken. It is synchronized into
``ring_clk``, where the ring side answers busy to each request for stations 1 to 15 while it is low and passes
other frames on. The flag crosses in at most three ``ring_clk`` cycles (30 ns), well inside the 256-cycle sweep
(284 ns), so the ring side has stopped taking requests for the core before the core can take one again.

A core reset alone leaves backend reads outstanding. The FLUSH and the drop of all fill completions before FLUSH_DONE
reject them. The fill checks of each bank (see `Fill completions and stale fills`_) stay as a second guard.

The ingress takes a FLUSH_DONE only after the FLUSH of the latest core reset has been accepted on ``be_*``, only when
it carries that FLUSH's tag, and only once. Every other FLUSH_DONE is dropped and counted in FILL_DROPS like any other
completion before FLUSH_DONE. A second core reset during a flush sends a new FLUSH with the next tag, so the
FLUSH_DONE of the interrupted flush is dropped whenever it arrives, and the block waits for the new FLUSH's own. The
core takes lookups only once the backend has answered its latest FLUSH, and by the backend's rule every READ accepted
before that FLUSH has then been completed or cancelled. In release 1.2 a FLUSH_DONE named no FLUSH, so the block
could take the interrupted flush's FLUSH_DONE, and the backend had to accept no READ while a FLUSH_DONE was owed.
Section `Flush tag`_ gives the tag, its reset and why that rule is no longer needed.

Ring reset
~~~~~~~~~~

The ring reset clears the ring side of the ring interface. ``ring_out_valid`` is low during the reset and frames that
enter are lost. The ring side stays in reset until the release has passed its two synchronizer stages, so frames that
enter in the first two ``ring_clk`` cycles after ``ring_rst_n`` rises are lost as well (three cycles when the release
falls close to a clock edge). STATUS and BUSY_COUNT live on the ring side, and BUSY_COUNT is cleared only by the ring
reset. Both sides of the handshake reset to matching idle states (request and acknowledge low). When the ring
side drops its request, the ``clk`` side sees it fall within three ``clk`` cycles (3.3 ns) and drops its
acknowledge, long before a 40 ns ring reset ends. The ring side therefore never sees an old acknowledge as the answer
to a new request. A response that the core forms for a request opened before the reset is dropped.

Both resets
~~~~~~~~~~~

Both resets together behave as each alone. With both pins low together for at least 8 ``clk`` cycles they also set
the flush tag to 0 (see `Flush tag`_). They are the power-up reset, and no FLUSH_DONE may be owed across them, nor
across any shorter overlap of the two pins. The order in which they are released is free.

Resets during a configuration frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request for stations 1 to 6 makes one trip across both crossings. The ring side takes it at a ``ring_clk`` edge
(E0) and raises the request. The ``clk`` side sees it through its synchronizer and launches a chain frame, which
passes every station and the hop register and comes back done, and then raises the acknowledge. The ring side
samples the acknowledge and the core-ready flag through their synchronizers at the same edges. Two edges after the
edge that first samples the acknowledge high (edge A) it takes the answer and drops the request, and four edges after
that it puts the response on ``ring_out_*``, at the first of them with ``ring_in_valid`` low. With ``ring_in`` idle a
VOLUME write reaches the acknowledge about 18 ``clk`` cycles after E0, edge A is E0+2, and the ring master samples
the response at E0+9, about 82 ``clk`` cycles after E0.

A reset during the trip has the outcome below. An edge sees a reset when the pin is low at that edge.

==============  ===========================================================  ========================================
Reset           When                                                         Outcome
==============  ===========================================================  ========================================
``ring_rst_n``  E0 sees it                                                   lost on entry: no response and no access
``ring_rst_n``  a later ``ring_clk`` edge sees it first, up to the edge at   the access takes place, and its response
                which the response is sampled                                is dropped
``ring_rst_n``  after the response was sampled                               completed
``rst_n``       the core-ready flag falls before edge A                      answered busy, and BUSY_COUNT counts it
``rst_n``       the core-ready flag falls after edge A                       the core's answer, sampled at most two
                                                                             ``ring_clk`` edges earlier than without
                                                                             the reset
both            any cycle                                                    as ``ring_rst_n`` alone for the response
                                                                             and as ``rst_n`` for the access
==============  ===========================================================  ========================================

An access that meets ``rst_n`` leaves nothing behind in any case, because the sweep clears the volume table and the
counters. The reasons for each row are these:

* Once taken, the request stays high until the next ``ring_clk`` edge at least (10 ns), and the ``clk`` side launches
  the frame within three cycles. A request that E0 has taken while the core is ready therefore always reaches its
  station. The chain and the ``clk`` side of the ring interface are not reset by ``ring_rst_n``. When the ``clk``
  side sees the request fall before its frame is back, or in the cycle in which it comes back, it drops the frame
  and raises no acknowledge, wherever the frame was, the hop register included. When the frame is already back, it
  drops the acknowledge as it sees the request fall. The ring side leaves its reset draining the handshake, so an
  acknowledge of the old request is never taken for a new one.
* The core-ready flag and the acknowledge are core registers, and both fall at the second ``clk`` edge after
  ``rst_n`` falls (the synchronizer, then the top's reset register). The ring side takes an answer only with the
  flag high at the same sample. If the flag is low at edge A, the ring side aborts the request and answers busy. If
  it is still high, the answer was formed before the reset and is held, because the response data register is
  outside the core reset. The request was then carried out before the reset, like a request answered just ahead of
  it, and the sweep clears its effect as it clears theirs. The acknowledge falls with the reset, so the drain ends and
  the response comes up to two edges sooner.
* The core-ready flag needs two ``ring_clk`` edges to cross, so with both resets together the ring side is cleared
  first and drops the response before it could abort the request.

The clocks are asynchronous. When the core-ready flag falls within a synchronizer's resolution window of edge A,
either ``rst_n`` outcome can happen, and a signal that changes that close to a sampling edge moves the later steps
of the trip by one edge of the sampling clock.

Flush tag
---------

Release 1.3 gives every FLUSH a 4-bit flush tag in bits 3:0, and the backend echoes it in bits 3:0 of the FLUSH_DONE.
The ingress takes only the FLUSH_DONE that carries the tag of the latest FLUSH accepted on ``be_*``, so it never takes
the FLUSH_DONE of an interrupted flush in place of its own. The backend may therefore accept READs while a FLUSH_DONE
is owed, which release 1.2 did not allow. The ports and their widths are those of release 1.2, and the change touches
only the flush logic of the egress and the ingress and the forming of the tag's clear in the top, all outside the
lookup pipeline. The bank is unchanged.

Width and bound
~~~~~~~~~~~~~~~

Let K be the number of later FLUSHes that the backend may accept up to and including the edge at which it transfers
the FLUSH_DONE of an earlier FLUSH, whatever order it answers in. The tag counts accepted FLUSHes modulo 2^W. When
``flush_tag`` is the tag of the latest FLUSH, the FLUSH accepted j FLUSHes before it carries (``flush_tag`` - j) mod
2^W, which differs from ``flush_tag`` for 1 <= j < 2^W. A stale FLUSH_DONE that is transferred at or after the edge
at which the latest FLUSH was accepted has 1 <= j <= K, so it never carries the awaited tag when 2^W > K.

The bound is inclusive because the take rule is. ``flush_tag`` and ``flush_sent`` change at edge A, and the ingress
compares a FLUSH_DONE transferred at that same edge with the new tag at the next edge, so that FLUSH_DONE counts as
transferred from edge A on. A FLUSH accepted at the edge at which an earlier FLUSH's FLUSH_DONE is transferred must
therefore count among the K. With K = 15, a bound on the FLUSHes accepted before the transfer alone would let a 16th
later FLUSH, which carries the stale FLUSH_DONE's own tag, be accepted at that edge, and the block would take the
stale FLUSH_DONE (*Strathspey-BCT design review*, SR-1).

The bound must count FLUSHes and not the FLUSH_DONEs owed at once. A backend that holds one FLUSH_DONE and answers
every later FLUSH at once owes at most two at any time, and yet the held one meets its own tag again at the 2^W-th
later FLUSH. The bound must also count accepted FLUSHes only, because the tag advances only at acceptance.

We take K = 15, so W = 4. Each later FLUSH needs a core reset of its own, so 15 core resets while one FLUSH_DONE is
held leaves a wide margin, and four flops are a small change to the routed top. The tag uses four of the FLUSH's 62
bits that were 0.

Tag register and its reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tag state is one register, ``u_egress.flush_tag`` (4 bits), which holds the tag of the latest FLUSH that the
backend accepted. The egress loads a FLUSH into its port register with ``flush_tag`` + 1, and ``flush_tag`` advances
by one at the edge at which a FLUSH is transferred on ``be_*``. The FLUSH is held unchanged until it is transferred,
and ``flush_tag`` changes before then only by a clear, which comes only after the core reset has withdrawn the
FLUSH. The tag that the backend receives is therefore always the one that the egress records. The
ingress compares bits 3:0 of each FLUSH_DONE with ``flush_tag``. The copy in the port register is data, masked by
``be_valid``, and carries no state of its own.

``flush_tag`` has a synchronous clear on ``tag_reset_n``, which the top forms in the ``clk`` domain from the
synchronizers of both resets:

* ``u_core_reset_sync``, the synchronizer of ``rst_n`` on ``clk``, gives ``core_reset_sync_n``.
* ``u_tag_reset_sync`` synchronizes ``ring_rst_n`` to ``clk`` in the same way (asynchronous assertion, release
  through two ``clk`` flops) and gives ``ring_reset_clk_n``. It serves only the tag. The ring side keeps its own
  synchronizer on ``ring_clk``.
* ``both_reset_history`` (4 bits) is a shift register that takes in, at every ``clk`` edge, whether both
  synchronizer outputs are low.
* ``tag_reset_n`` is low while all four bits of the history are 1.

The tag is therefore cleared at the ``clk`` edge after both synchronizers have been in reset at four edges in a row,
and again at every further edge while they stay so. Counted as in the interface (edge 0 being the first ``clk`` edge
with the pin high), a synchronizer output is still low at edges 0 and 1 after its pin rises, because the release
passes two flops, and it is low at every edge while the pin is low. A release that misses the recovery time is taken
one edge later, and the output is then low at edge 2 as well. Only the release of ``ring_rst_n`` at
``u_tag_reset_sync`` can miss it, because that path is asynchronous to ``clk`` (see `Resets`_). A release taken one
edge early, at a missed removal check, shortens the time instead. That the release is late by one edge at most rests
on its reaching both flops of ``u_tag_reset_sync`` well within a ``clk`` cycle of the pin, which the ECO's constraints
give by bounding the path to 4,100 ps from the pin with the clock latencies kept (see `Resets`_). Under the bound of
one ``clk`` period that the ECO first had,
the release could arrive late enough that, with enough clock skew at the history flops, a fourth edge could in
principle see both synchronizers in reset (*Strathspey-BCT design review*, SR-5).

Two resets given one after the other, with no overlap at the pins, leave the tag as it is. The second reset's
synchronizer output falls only after the first pin has risen, so the edges that see both outputs low are among those
at which the first synchronizer still holds its reset after its pin rose. These are at most two edges, or three when
the first release misses recovery. The second assertion is asynchronous to ``clk``, and an edge just before it may
sample it. That adds the edge before edge 0 only when the first release came just after that edge, and such a
release cannot then miss recovery at edge 0, a full cycle later. In every case at most three edges in a row see both
synchronizers in reset, and the clear needs four. This holds whichever reset comes first and however soon the
second follows. Release 1.3 as first drawn cleared the tag at any single edge with both outputs low, so two such
resets could clear it (*Strathspey-BCT design review*, LF-7). The history closes that.

The power-up reset holds both pins low together for at least 8 ``clk`` cycles. Both outputs are low from the later
assertion until after edge 0 of the earlier release, so at least eight edges see both low, and only the first of
them can sample the assertion late. At least seven edges therefore count, three more than the clear needs, and the
tag is cleared at four edges or more. An overlap shorter than 8 cycles may clear the tag or leave it as it was. Any
overlap of the pins, however short, counts as both resets together for the rule that no FLUSH_DONE is owed across
them. Either outcome is then safe, because the block takes the FLUSH_DONE that echoes the tag of its next FLUSH,
whatever that tag is (see `No wait for ever and no stale FLUSH_DONE`_).

``tag_reset_n`` rises one edge after the first synchronizer output rises. If the core is released first, the tag is
cleared for the last time at edge 2 of that release, which is also the last edge at which the top's core reset
register holds the rest of the core in reset, and no FLUSH is offered before edge 260. If the ring is released first,
the core is still in reset and no FLUSH can be transferred, so the tag stays 0. A release of ``ring_rst_n`` taken one
edge later or earlier at ``u_tag_reset_sync`` changes nothing, for the same reason.

The two flops of ``u_tag_reset_sync`` are cleared by ``ring_rst_n``. ``both_reset_history`` has no reset and fills
from its input, so at power-up and after scan shift it holds unknown or shifted data, and so may the tag. Once both
pins are low, both synchronizer outputs are 0 whatever their flops held, the history takes in known ones at every
edge, and it holds four of them after four edges. The tag is cleared at the next edge, and after the release the
history takes in zeros. Both resets together therefore leave the history, ``tag_reset_n`` and the tag free of X in
a four-state simulation. A reset alone would leave the tag unknown, because the clear never acts without the other,
and this is why the power-up reset must be both together. Before it the tag and the history are X, and the four-state
check after reset gives both resets from the start.

Neither reset alone touches ``flush_tag``, nor do two resets one after the other. This departs from release 1.2, in
which the core reset cleared every ``clk`` register (*Strathspey-BCT interface*, section Resets). A FLUSH_DONE of an
earlier FLUSH can still be owed across a core reset alone, and a tag cleared by it could meet that FLUSH_DONE's tag at
the next FLUSH. A ring reset alone says nothing about the backend, and clearing the tag while the block waits for a
FLUSH_DONE would leave it waiting for ever. Only both resets together, the power-up case, may restart the count, and
the one rule that this puts on the neighbours is that no FLUSH_DONE is owed across them. The backend is reset with
them.

Each reset at any time
~~~~~~~~~~~~~~~~~~~~~~

==================  ======================================  ======================================================
Reset               When                                    Outcome
==================  ======================================  ======================================================
``rst_n``           before a FLUSH is offered (in the       tag kept; the FLUSH after the reset carries
                    sweep, or with the block ready)         ``flush_tag`` + 1
``rst_n``           FLUSH offered, not yet accepted         tag kept; ``be_valid`` falls at the first edge, the
                                                            FLUSH is withdrawn and uses no tag, and the next
                                                            FLUSH carries the same tag
``rst_n``           FLUSH transferred at the edge at        tag advances at that edge, because the transfer takes
                    which the reset takes effect            place; the next FLUSH carries the tag after it, and
                                                            the interrupted FLUSH's FLUSH_DONE is stale
``rst_n``           FLUSH_DONE owed, for the latest FLUSH   tag kept; the owed FLUSH_DONE carries an older tag
                    or an earlier one                       than the next FLUSH and is dropped whenever it comes
``rst_n``           awaited FLUSH_DONE transferred at the   tag kept; the transfer takes place and the reset
                    edge at which the reset takes effect    clears its effect, and the block waits for the next
                                                            FLUSH's own FLUSH_DONE
``ring_rst_n``      alone (``rst_n`` high), any time, with  tag kept; ``u_tag_reset_sync`` is cleared, but with
                    a FLUSH offered or a FLUSH_DONE owed    the core out of reset no edge sees both synchronizers
                                                            in reset, and the flush goes on as without the reset.
                                                            A ring reset that overlaps a core reset is both
                                                            resets together (rows below).
both, in turn       no overlap at the pins, in either       tag kept, because at most three edges see both
                    order, the second asserted at or after  synchronizers in reset and the clear needs four
                    the first's release, however soon
both together       any time, both pins low together for    tag cleared to 0. An offered FLUSH is withdrawn. A
                    at least 8 ``clk`` cycles               FLUSH transferred at the edge at which the core reset
                                                            takes effect advances the tag, and the clear that
                                                            follows sets it to 0. The next FLUSH carries tag 1,
                                                            and no FLUSH_DONE may be owed across them.
both together       pins low together for less than 8       tag cleared to 0 or left as it was, and either is safe
                    ``clk`` cycles                          because no FLUSH_DONE may be owed across them
==================  ======================================  ======================================================

Order of FLUSH_DONEs
~~~~~~~~~~~~~~~~~~~~

The backend may answer the FLUSHes that it owes in any order, within the bound. The block awaits one FLUSH_DONE at a
time and takes it by its tag, so the order of the others does not matter, and each of them is dropped. The backend
still sends the READ_DONE of every READ accepted before a FLUSH, or cancels the READ, ahead of that FLUSH's
FLUSH_DONE.

No wait for ever and no stale FLUSH_DONE
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take any pattern of resets in which the backend keeps the bound and owes no FLUSH_DONE across both resets together,
that is, across any overlap of the two pins. Number the FLUSHes accepted since the latest such overlap from 1, and
let t be the tag that it left (0 after the power-up reset, possibly another value after a shorter overlap).

#. ``flush_tag`` is (t + n) mod 16 once n FLUSHes have been accepted. Each FLUSH is offered with ``flush_tag`` + 1
   and advances it at the edge at which it is transferred, the edge at which a core reset takes effect included. A
   FLUSH withdrawn by a reset is never transferred and advances nothing. A reset alone never clears the tag, and
   neither do two resets one after the other with no overlap at the pins. The FLUSH numbered n therefore carries
   (t + n) mod 16.
#. Let L, numbered n, be the latest FLUSH accepted, and A the edge at which it was accepted. From A on, until the
   next core reset, the ingress takes the first FLUSH_DONE that carries (t + n) mod 16.
#. The backend sends exactly one FLUSH_DONE for L, at edge A or later, and it carries (t + n) mod 16. No FLUSH_DONE
   with that tag can come first (step 4), so the block takes L's own FLUSH_DONE when it comes and does not wait for
   ever. Only a further core reset can delay it, and that makes a new latest FLUSH, for which the same holds.
#. Any other FLUSH_DONE transferred from A on answers an earlier FLUSH, numbered n - j. L is one of the j FLUSHes that
   the backend accepted after that FLUSH and up to and including the edge at which it transferred the FLUSH_DONE,
   because that edge is A or later. L may have been accepted at that very edge, and the inclusive bound counts it, so
   1 <= j <= 15, and the FLUSH_DONE carries (t + n - j) mod 16, which is not (t + n) mod 16. It is dropped.
   FLUSH_DONEs of FLUSHes from before the overlap are not sent, by the rule on both resets, and the backend sends no
   FLUSH_DONE for a FLUSH that it did not accept. A FLUSH_DONE transferred before A is dropped whatever its tag.
#. The FLUSH_DONE that the block takes is therefore L's own. Every READ accepted before L, which includes every READ
   accepted before an earlier FLUSH, was completed or cancelled ahead of it. The block sends no READ between a core
   reset and the FLUSH_DONE that it takes, because ``lk_ready`` is low and every MSHR entry is free, so every
   READ_DONE that follows the take answers a READ that the block sent after the take.

The third-reset case of release 1.2 no longer arises. After a second core reset the interrupted flush's FLUSH_DONE
carries the older tag and is dropped, so the block waits for the second FLUSH's own, and READs sent after that are
newer than the second FLUSH. At a third reset a FLUSH_DONE still owed for the second FLUSH carries its tag, not the
third FLUSH's, and is dropped too. The READs sent before the third FLUSH are completed or cancelled ahead of that
FLUSH's own FLUSH_DONE, so none of their completions follows the take. The backend rule of release 1.2 that no READ
is accepted while a FLUSH_DONE is owed is therefore withdrawn.

The argument needs no rule on resets that are each alone at the pins. Every clear of the tag needs both
synchronizers in reset at four edges in a row, which only an overlap of the pins gives, and the rule on both resets
covers every overlap.

Counters
~~~~~~~~

Every stale completion is dropped with ``fill_ready`` kept high and counted:

================================================  ==================  ==================================
Completion                                        Outcome             Counted in
================================================  ==================  ==================================
FLUSH_DONE transferred before edge A of the       dropped             FILL_DROPS
latest FLUSH, whatever its tag
FLUSH_DONE from edge A on with another tag        dropped             FILL_DROPS
(that of an earlier FLUSH)
FLUSH_DONE after the one taken, whatever its tag  dropped             FILL_DROPS
READ_DONE before the FLUSH_DONE taken             dropped             FILL_DROPS
READ_DONE after the FLUSH_DONE taken              to its bank         STALE of that bank, when the bank's
                                                                      checks reject it
completion of a reserved type                     dropped             FILL_DROPS
================================================  ==================  ==================================

``fill_ready`` is low during the core reset and the sweep, so no completion is transferred then. One that the backend
holds over that time is counted as above once it is transferred. The core reset clears both counters, so they count
from the latest core reset.

Release 1.2 base
~~~~~~~~~~~~~~~~

The 1.2 base sends every FLUSH with bits 61:0 at 0 and ignores bits 61:0 of a FLUSH_DONE. It has none of
``flush_tag``, ``u_tag_reset_sync`` and ``both_reset_history``, its core reset clears every ``clk`` register, and both
resets together do what each does alone. It takes the first FLUSH_DONE transferred at edge A or later, whichever FLUSH
it answers, so its backend must accept no READ while a FLUSH_DONE is owed (*Strathspey-BCT design review*, R3-1). The
bound of 15 later FLUSHes and the rule on both resets do not apply to it.

Implementation as an ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The change is made as an ECO on the routed 1.2 top, as the *Strathspey-BCT statement of work*, section Sign-off, asks.
The 1.2 RTL, bench, scripts and sign-off configurations stay as they are, so ``make`` still rebuilds and signs off the
1.2 base. The RTL change is a patch in ``eco/``, which make applies to a copy of the RTL, and the ECO has its own
sign-off configuration with the same limits, a ``[frozen]`` table and its own targets. Its constraints are those of
release 1.2 with one exception added in each mode for the release of ``ring_rst_n`` at ``u_tag_reset_sync``, a maximum
delay in the functional mode and a hold false path in shift (see `Resets`_). The ECO removes the fill from the routed
1.2 top, places the new cells, repairs and fills again. The cells added, moved and resized and the nets routed again
are in the release 1.3 ECO run record.

Pipeline and hit latency
------------------------

Hit latency is counted from the edge at which ``lk_valid`` and ``lk_ready`` are sampled high (t) to the edge at which
``hit_valid`` and ``hit_ready`` are sampled high for the descriptor of that lookup, with ``hit_ready`` held high and
no other traffic. The specification's bound is 11 cycles for each bank, and the pipeline gives 11.

=======  ========  ==================================================================================
Edge     Unit      Stage
=======  ========  ==================================================================================
t        ingress   west port register
t+1      ingress   volume table address registered by the SRAM
t+2      ingress   table data, salt hash, bank and set select registered
t+3      bank      bank input register
t+4      bank      tag address registered by the eight macros
t+5      bank      512 read bits registered beside the macros
t+6      bank      eight-way compare, hit vector and victim registered
t+7      bank      MSHR allocate-or-merge (one cycle), descriptor formed
t+8      bank      bank output register
t+9      egress    hit queue register of the bank, written straight from the bank's pins
t+10     egress    east port register, loaded through the pair merges and the final 2:1 merge
t+11               sampled by the DMA engine
=======  ========  ==================================================================================

The ingress queues and the bank skid buffer are bypassed when empty, so they add no cycle without contention. The
egress queues have no bypass. Every ``hit_*`` and ``miss_*`` output of a bank is written into a queue register of the
top in the cycle after the bank's output register, and the merges start from the queue heads, so that the top's side
of each bank output is a wire into a register (see `Bank port budgets`_). This costs the one cycle of the bound that
release 1.0 left unused. The MSHR decision is fixed to one cycle, so that back-to-back writes to a filling block see each other.
The latency is fixed because the DMA engines reserve DRAM slots on this schedule. It must hold for ``u_bank0`` and
``u_bank3``, which are farthest from the middle of both strips.

The latency run of the top testbench measures it at the ports, handshake to handshake, for a HIT in each bank after
the block has been filled. It prints one figure per bank and ``FIGURE hit_latency_cycles N`` for the worst bank. The
workload run warms the cache with misses and fills, then offers a hit every cycle spread evenly across the banks with
``hit_ready`` high. It prints ``FIGURE lookups_per_cycle X``, the accepted lookups over the cycles of that window,
which must reach 1.0. The mixed run adds misses and prints its own rate. In ``make bench`` at commit ``90402fe`` the
latency run measured 11 cycles through each bank, the workload run 1.000 lookups per cycle, and the mixed runs 0.898
and 0.907 (seeds 1 and 2). No limit applies to the mixed rate. The latency now equals the bound, so no stage can be
added anywhere on the hit path.

Bank
----

Tag word
~~~~~~~~

Each way of the bank is one ``fakeram_256x64`` macro with one 64-bit word per set.

=======  ============  ==========================================================================
Bits     Field         Meaning
=======  ============  ==========================================================================
26:0     tag           block 36:10 of the block held in the way
36:27    tag           volume of the block held in the way
44:37    valid         sectors of the slot that hold the block's data
45       filling       the way is held by a busy MSHR entry
63:46                  written 0
=======  ============  ==========================================================================

A way is invalid when its valid field is 0 and its filling bit is clear. A lookup hits the way whose tag matches and
that is not invalid. The word holds no MSHR entry number, because the MSHR compare at t+7 finds the entry of a filling
block by its address. While a block fills, its valid field keeps the sectors that were valid at allocation. The
sectors being fetched and the skip mask stay in the MSHR entry, and the valid mask that a descriptor reports for a
filling block is formed from them.

Only four events write a tag word:

* an allocation for a read miss (filling set, valid as before),
* a write to a present block that adds sectors to its valid mask,
* a write-allocate (filling clear, valid equal to the written sectors),
* the freeing of an MSHR entry (filling clear, all eight sectors valid, since the fetch, the sectors that were
  valid and the skipped writes cover them all).

A HIT, a write that adds no sector, a write to a filling block, a fill completion and ``miss_done`` write no tag.

Write queue and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tag macro is single-ported and a lookup reads all eight. Tag writes therefore wait in a write queue of eight
entries and take a cycle in which the bank reads no tag, which is three cycles in four when lookups are spread. A
queue entry holds the set, the way and the whole 46-bit word. A write to a filling block writes no tag. It sets skip
bits in the MSHR entry, and the freeing write covers its sectors.

A lookup reads its set while writes to that set from older lookups and from freed entries may still wait in the queue
or be formed by the lookups ahead of it. The bank forwards them at three points, the newest write winning:

* When the read data is registered at t+5, every queued write of the set replaces the word read from its way, so a
  queued write is seen whether or not it has drained into the macro.
* At the compare stage (t+6), the tag write made by the MSHR stage one cycle earlier replaces its way's word, because
  it was not yet in the queue when the read data was registered.
* At the MSHR stage (t+7), the tag write of the lookup just ahead, made in the same cycle as the compare, is applied
  to the hit. When that lookup allocated the way that the compare chose as victim, the MSHR stage takes the
  second-choice victim, which the compare stage forms with that way left out. When the write just ahead freed a way
  and the compare found no victim, the freed way is taken.

Back-to-back lookups to one set or one block then see each other without a stall. The pipeline model showed that
forwarding the queue only at the MSHR stage is not enough: a queued allocation can drain into the macro between a
younger lookup's read and its MSHR stage, and the younger lookup then sees the block absent (*MSHR protocol and bank
pipeline models*, section Counterexamples, MC-3). Each lookup reserves a queue entry at admission. Writes that free an
MSHR entry take an entry that no lookup has reserved, and the entry stays busy until one is free.

MSHR file
~~~~~~~~~

The bank has ``MSHR_ENTRIES`` entries (8, see `Sizing of MSHR_ENTRIES`_). An entry holds the 47-bit block address,
the set and way, the sectors being fetched, a skip mask of sectors written while the block fills, the head and tail of
its waiter list, the number of hit credits that must come back before its READ may leave, and its state.

==================  ======================================================================================
State               Meaning
==================  ======================================================================================
free                no block
wait                allocated, READ waits for older write descriptors and a miss credit
sent                READ sent, no completion accepted yet
filled              completion accepted, FILL_ANSWER formed and waiting to be sent
answered            FILL_ANSWER sent, waiting for ``miss_done``
releasing           ``miss_done`` received, waiters being released one per free cycle
==================  ======================================================================================

At t+7 each lookup compares its address with every busy entry and checks its sectors against the tag word from t+6.
The outcome is the one in the interface note's lookup table. An allocation fetches every sector that is neither valid
nor being written, so the fill covers any later read of the block. A read that hits the tag but misses sectors
allocates an entry for the missing sectors. A write to a block in state wait or sent is answered at once and adds
its sectors to the skip mask. A write to a block in state filled or answered gets RETRY, and one in state releasing
gets WRITE as for a present block.

A READ leaves only after every WRITE or BYPASS write descriptor of the bank that is older than its allocation has
been accepted on ``hit_*``, so the backend never fetches remote data older than such a write. Hit credits come back
in the order the descriptors were sent, so the bank keeps one count of the credits still to come back before the
newest write descriptor is accepted. An entry copies that count at allocation and counts it down with every returned
credit, and its READ may leave once it reaches 0. Writes to the block after the allocation are skipped by the copy,
so they never hold the READ back. The first form of this rule held every READ until no write descriptor of the bank
was outstanding, and the protocol model showed that a steady stream of writes could then hold a READ for ever
(*MSHR protocol and bank pipeline models*, section Counterexamples, MC-4). Without any such wait, a READ can fetch
before a write-around write reaches the remote volume (MC-1 of the same section), which the bench's policy case also
found on the first RTL.

A READ also stays in its entry until the bank has a miss credit. A full backend FIFO therefore stops READs without
losing one, at any ``MSHR_ENTRIES``.

Waiter lists
~~~~~~~~~~~~

The waiters sit in one ``fakeram7_64x28`` macro. An entry holds the request tag (22 bits) and a next pointer (6 bits).
The other fields of a RELEASED descriptor come from the MSHR entry. Free entries are kept in a 64-bit free mask.

Each active list keeps an empty entry, taken in advance, as its tail. An append writes the waiter's tag into the tail
entry together with a pointer to a newly taken empty entry, which becomes the tail. An append is therefore a single
write, and the order of the waiters is kept. A new list takes two entries, one for the first read and one as its
empty tail. A release reads the head, sends the RELEASED descriptor and frees the entry. When the head reaches the
empty tail the tail is freed as well, and the MSHR entry becomes free.

Appends have priority over releases on the macro port. Releases start only after ``miss_done`` for the entry and go
one per free cycle of the macro while a hit credit is free. A released waiter's descriptor takes the bank output
register in a cycle that carries no lookup descriptor.

Admission and reservation
~~~~~~~~~~~~~~~~~~~~~~~~~

Lookups between the bank input register and the MSHR stage cannot be stalled, so a bank checks resources at its input.
It admits a lookup only when, beyond what the lookups already between its input and its MSHR stage have reserved, it
has free:

* one MSHR entry,
* two waiter entries (a new list needs two),
* one write queue entry,
* one hit credit.

The lookup reserves them at admission and returns what it did not use at the MSHR stage. When admission stalls,
lookups wait in the bank's two-entry skid buffer. The bank registers ``lk_ready`` and ``fill_ready``, and the ingress
registers each bank's readies once more and sends only while its copy is high. No path then runs from a bank through
the top and back into a bank in one cycle. A bank's ready falls while its skid buffer is still empty, and the second
entry takes the one lookup that the ingress sends after the ready has fallen. An assertion in the bank input checks
that no lookup arrives while both the ready and its previous value are low.

Credits
~~~~~~~

The egress gives each bank ``HIT_CREDITS`` (8) credits for ``hit_*`` and ``MISS_CREDITS`` (4) for ``miss_*``, and
holds a queue of that depth for each stream of each bank. A queue entry is written by every valid message of its
bank, so the queue cannot overflow only because the bank sends nothing without a credit. A hit credit comes back when
a descriptor of the bank is accepted on ``hit_*``, and a miss credit when a message of the bank enters the backend
FIFO. Both return registers are registered once more in the bank.

The ``queue_full`` run of the top testbench measures the loops at the ports (``make bench`` at commit ``90402fe``). A
hit credit takes 11 cycles from admission to its return with ``hit_ready`` high, so eight credits would allow one bank
0.727 lookups per cycle. One bank alone takes 0.694, the rest being lost in the handshake between its ingress queue
and its skid buffer. That is well above the one lookup in four cycles of evenly spread traffic, and the workload run
reaches 1.000 lookups per cycle. A longer burst to one bank is slowed by its credits, which is intended. A miss
credit takes 5 cycles, so one bank sends at most four backend messages in five cycles. With ``hit_ready`` held low,
eight descriptors of a bank wait in its queue and the bank stops admitting, and they drain at one per cycle.

Fill completions and stale fills
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A READ_DONE reaches the bank that its id names. The bank accepts it only when the named entry is in state sent, the
echoed address matches the entry and the echoed sectors equal those that the READ fetched. It then forms the
FILL_ANSWER with the fetched sectors less the skip mask and moves the entry to state filled. Any other completion is
dropped and counted in STALE, with ``fill_ready`` kept high. These checks are the second guard against fills from
before a core reset. The first is the FLUSH.

Fill answers and ordering
~~~~~~~~~~~~~~~~~~~~~~~~~

The DMA engines execute the commands that name one slot in the order in which the ports accepted them, across both
ports. The bank keeps three rules so that this order is the right one:

* A way counts as filling until its MSHR entry is free, that is until the fill answer was accepted and every waiter
  was released. A filling way is never a victim.
* A bank sends a FILL_ANSWER only when all its hit credits are back, so every descriptor it sent before has been
  accepted on ``hit_*``. While a formed answer waits, the bank admits no lookup and releases no waiter. Its lookups
  in flight then drain and its credits return within about a dozen cycles. Without this hold, steady traffic to the
  bank could keep one credit out at all times and hold the answer back indefinitely.
* Waiters are released only after ``miss_done`` for the entry, which the egress sends when the FILL_ANSWER is
  accepted on ``be_*``.

A write answered before the fill answer is formed is skipped by the copy, and a later write is retried until the
answer is accepted, so the copy never overwrites newer data. Every read of a filled block is accepted after the copy
that fills it, and an evicted block's older descriptors are accepted before the copy for the new block.

Retry
~~~~~

A lookup that needs a victim (a read miss, or a write miss on a write-allocate volume) gets RETRY when every way of
its set is filling or was allocated by one of the older lookups that are at t+7 to t+10 when its victim is chosen
(see `Pseudo-LRU and victims`_). When the tag write of the cycle before its MSHR stage freed a way of its set, it
takes that way instead. A write to a block whose fill answer is formed but not yet accepted also gets RETRY. A RETRY
changes nothing in the bank.

Each filling way holds an MSHR entry. A way allocated by one of those older lookups may hold none (a write-allocate),
but that lookup was between the bank input register and the MSHR stage when the lookup was admitted, and it held a
reservation then. A set with no way to take therefore needs eight entries beside the one that the lookup holds. With
``MSHR_ENTRIES`` at 8 admission stalls first, so this RETRY is unreachable in this configuration, and so is the MSHR
stage's take-over of a freed way. The logic stays, because it is needed at nine entries or more.

Pseudo-LRU and victims
~~~~~~~~~~~~~~~~~~~~~~

Each set has a 7-bit pseudo-LRU tree in flops (1,792 flops a bank), clock-gated per set. A HIT, a read allocation and
a write-allocate mark their way, and no other lookup changes the tree. The victim is the lowest invalid way if there
is one. Otherwise the tree is walked from the root, and at each node the side that the bit points to is taken unless
all ways on that side are filling.

A lookup marks the tree at t+8, and the tree is read in two cycles from the bank input register. A mark is seen by the
victim choice of lookups that enter the bank five or more cycles after the marking lookup. The victim is chosen at t+6
with the ways allocated by the older lookups at t+7 to t+10 counted as filling, so no lookup takes a way whose
allocation its tree does not yet show. The way of the lookup at t+8 is that of the tag write which the compare stage
lays over the read word, and a flag registered with that write marks an allocation as filling there. The sets of that
write and of the lookups at t+9 and t+10 are compared with the lookup's own a cycle early and registered with the read
data at t+5, so the first-choice victim needs no set compare in the compare stage. When the lookup at t+7 allocated
the chosen way, the MSHR stage takes the second-choice victim (see `Write queue and forwarding`_).

Sweep
~~~~~

After the core reset the bank writes 0 to set 0 through set 255 of all eight tag macros, one set per cycle. The
pseudo-LRU flops, the MSHR file and the waiter free mask are cleared by the reset itself. The waiter macro needs no
sweep, because an entry is written before it is read.

Ingress
-------

The volume table is four ``fakeram7_256x32`` macros. Volume bits 9:8 select the macro and bits 7:0 the row. An entry
holds enable (bit 0), write-around (bit 1), the salt (bits 11:2) and the enabled-since-reset flag (bit 12).

The ingress forms the index as block 9:0 XOR salt. Index bits 9:8 select the bank and bits 7:0 the set. The tag kept
in the bank is the volume and block 36:10 (37 bits). Block 9:0 is recovered as index XOR salt, so no two blocks of
one volume alias while the salt stays fixed. A salt write to a volume that has been enabled since the last core reset
is therefore refused.

After the hash, each lookup enters a queue for its bank (six entries, bypassed when empty, see `Bank port
budgets`_). A bank that stalls fills
only its own queue, and once that queue is full ``lk_ready`` falls. Fill completions go to the bank that their id
names through a queue for that bank (four entries). Each queue sends to its bank only while the registered copy of
that bank's ready is high. Fill completions of another type, all completions before FLUSH_DONE and every FLUSH_DONE
that is not awaited (before its FLUSH was accepted, with another tag, or after the one taken) are dropped and counted.

The ingress passes the volume's enable and write-around bits to the bank with the lookup. The bank treats a write to a
disabled volume as a write-around write.

The table macros are single-ported. A ring write to VOLUME[v] reads the entry and then writes it, and holds lookups at
the west port register for those two cycles. A ring read takes one cycle. A lookup reads one whole entry, old or new.
LOOKUPS counts a lookup as it leaves the west port register, so a lookup held there is counted once.

A bank holds a READ only for the write descriptors of its own bank (section `MSHR file`_), and a new salt can move a
block to another bank. The ingress therefore counts the write lookups (opcode 1) that have read the table and whose
descriptor has not yet been accepted on ``hit_*``. Every write lookup gets exactly one descriptor (WRITE, BYPASS or
RETRY), which carries its opcode, so the count rises as a write leaves the west port register and falls in the cycle
after the egress sees such a descriptor accepted. After a salt change that is accepted while the count is not 0, the
station keeps lookups in the west port register, and ``lk_ready`` low, until the count is 0. No write reads the table
meanwhile, so every write that read the old entry has then been accepted. The writes already past the table read drain
without any new lookup, so the hold cannot lock the block up. The count has 7 bits and reaches at most 66: one write in
each of the two ingress stages, and for each bank six in its ingress queue, two in its skid buffer and eight holding its
hit credits (a credit reaches the bank a cycle after the count has fallen).

Egress
------

For each bank the egress holds a hit queue and a miss queue, of the depths that its credits allow. In the east strip
``u_bank0`` and ``u_bank1`` are merged beside the banks, as are ``u_bank2`` and ``u_bank3``, and a final 2:1 merge in
the middle of the strip loads the east port register. Each merge is round-robin. The order of descriptors between
banks is free.

Backend messages enter a 64-entry FIFO (``fakeregfile_64x64``, one read and one write port), and the egress moves a
message into it only when it has room. The FIFO therefore cannot overflow, whatever ``MSHR_ENTRIES`` is. The egress
adds the bank bits to slots and ids. It sends ``miss_done`` to a bank when that bank's FILL_ANSWER is accepted on
``be_*``. After the sweep that follows a core reset it sends one FLUSH as the first message, with the flush tag (see
`Flush tag`_).

Ring interface
--------------

The ring side is a register chain on ``ring_clk`` with no flow control. A frame that is not a request for device 1
passes in one cycle. A request for device 1 is taken off the ring and crossed to ``clk`` with a four-phase request and
acknowledge handshake through two-flop synchronizers. The request data is held stable from the rise of the request
until the acknowledge has been seen. On the ``clk`` side the request becomes a frame on the configuration chain, and
the returned frame becomes the response, which is held stable until the request falls. The response is put on the
ring in the first cycle after it is ready in which ``ring_in_valid`` is low. One request is open at a time, and a
request for stations 1 to 15 that arrives while one is open, or while the core is not ready, is answered busy in its
place. Requests for station 0 (STATUS and BUSY_COUNT) are answered by the ring side in their own place at any time,
also while the core is in reset. BUSY_COUNT is cleared only by the ring reset.

The ``clk`` side takes no request while its core-ready flag is low. Its response data register is left out of the
core reset, because a response whose acknowledge is already crossing must stay stable. The ring side takes the
response only when it sees the acknowledge with the core-ready flag high.

Configuration chain
-------------------

The configuration chain is a ``clk`` register chain from the ring interface through the ingress, ``u_bank0`` to
``u_bank3`` and the egress, and back to the ring interface. The stations are numbered as the registers' station
field: ingress 1, banks 2 to 5, egress 6. The frame and the station rules are in the interface note. The ring
interface sends one frame at a time, so a station may hold the frame for the cycles its access takes.

Between the banks the hops run in the west strip. ``cfg_in_*`` and ``cfg_out_*`` are both on the bank's west edge.
The chain leaves ``u_bank3`` at the south end of the west strip into a hop register of the egress, which stands
beside that bank, and runs from there north through the west strip and east through the north channel to the egress
station. The hop register costs a cycle a frame, which the ring interface waits out.

Scan and clock gating
---------------------

The design has full scan. Every flop except those of the reset synchronizers is a scan flop.
Chains hold at most 2,000 flops and are stitched by location after a first global placement. Each bank has four
chains, which pass through the top's scan ports (bits 4b+3 to 4b for bank b). These ports are on the top's west
edge at the north end of their bank's slice, beside the bank's own scan pins. The top has four chains on bits 19 to
16, whose ports are on the north edge.

The first estimate was about 6,150 flops a bank and 3,080 at the top. At 8 MSHR entries a bank has 4,985 registers
(bank sign-off run, commit ``1090f49``), about 1,240 a chain. The top has 7,835 scan flops of its own in the top
floorplan run, about 1,960 a chain, which is close to the limit of 2,000. A lockup latch is placed where a chain
passes from the ``clk`` tree to the ``ring_clk`` tree. The chains that pass through a bank have no top flops, so they
cross no tree at the bank boundary.

Release 1.3 adds eight scan flops to the top, the four of ``u_egress.flush_tag`` and the four of
``both_reset_history``. The history flops are plain scan flops with no reset. The two flops of ``u_tag_reset_sync``
have an asynchronous clear and stay off the chains, like the other reset synchronizers. At release 1.2 the top's four
chains held 7,978 flops of their 8,000 places (*Strathspey-BCT integration notes*, section Scan), with 11 free places
on each of chains 18 and 19. The eight new flops fit in those 22 places, within the limit of 2,000 flops a chain, so
no limit changes. The ECO adds them on the routed 1.2 layout, and its run record gives the chain of each new flop
and any flop moved between chains. After scan shift the tag and the history hold shifted data, so both resets must
be given together, with both pins low for at least 8 ``clk`` cycles, before functional use.

Clock gates are instances of one ICG wrapper, whose test enable is ``scan_en``, so all gates are open in shift. The
per-set gates of the pseudo-LRU are the main use.

Spare cells
-----------

From release 1.4 both levels carry spare cells, so that a later fix can be made in metal alone. The spares are put
into the signed layouts by a stage of their own (the bank's into the routed release 1.2 bank, the top's into the
routed release 1.3 ECO top), and they change no function: every input is tied and every output is open.

Kinds and counts
~~~~~~~~~~~~~~~~

The kinds follow the cells that the release 1.3 change used (its change list): scan flops for the flush tag and the
reset history, asynchronous-reset flops for the tag-reset synchronizer, tie cells, and thirteen gates of the AND, OR,
AND-OR and XOR families, with a few inverters. Its 150 or so repair and channel buffers were sized by the router and
are not a pattern for a metal-only fix, which can use only the buffers that are already there. We size one group for
a fix of up to twelve gates and two registers in one place, which any design cell finds within the bound below. A
fix of the size of release 1.3 (ten registers and thirteen gates) takes the spares of four or more groups, so it is
at the limit of what a metal-only ECO here can do.

Every group holds the same gates, of the regular threshold voltage. Synthesis and repair keep away from the kit's
``xp`` and ``x1p`` cells, so the spares are of the sizes that the design itself uses. There are no SLVT spares.

==============================================  ============  ========================================================
Cell                                            In a group    Use
==============================================  ============  ========================================================
``INVx1``                                       2             inversions, polarity of a select
``NAND2x2``, ``NOR2x2``, ``AND2x2``, ``OR2x2``  1 each        two-input terms
``AO22x1``, ``AO32x1``, ``OAI21x1``             1 each        select and enable terms (as the 1.3 tag logic)
``XOR2x2``                                      1             compare and count terms
``BUFx4``                                       2             a new load on a long net
``SDFHx1``                                      2 (bank);     a register, joined to a scan chain when used
                                                1 or 2 (top)
``DFFASRHQNx1``                                 1 (top only)  a stage of a reset synchronizer
``TIEHIx1``, ``TIELOx1``                        1 each        the group's ties, kept for the fix as well
==============================================  ============  ========================================================

==========  ======  ===============================  ==========  ==================  ==========
Level       Groups  Cells                            Scan flops  Area                Bound
==========  ======  ===============================  ==========  ==================  ==========
bank        15      240 (16 a group)                 30          31.49 um2           45 um
top         11      179 (15 a group and its flops)   14          24.35 um2           60 um
==========  ======  ===============================  ==========  ==================  ==========

The plans are ``spare/bct_bank.spares`` and ``spare/bct_top.spares``, which the spare stage and the spare distance
check both read.

Groups and places
~~~~~~~~~~~~~~~~~

The bank's groups lie where its logic is: one in each column between two tag macros (seven), one at the input
stage on the west edge and one at the output stage on the east edge, all at the height of the macros' middle, and
six in the rows below the macros, across the MSHR file, the waiter macro's neighbours and the control. The top's
groups lie in the west strip (four, one for each bank's slice), the east strip (four) and the north channel (three).
Each cell of a group is placed in the nearest room that the fill left to the group's place, with every design cell
held, so the cells of a group end within a few microns of its place.

The bound is on the distance, Manhattan between cell centres, from every design cell of the level to the nearest
spare of each kind. It comes from the spacing of the groups: in the bank, about 34 um along the row of macros and
50 um along the rows below, and in the top, 63 um along each strip and 90 um along the channel. The bounds leave some
room over what the spare distance check measures on the 1.4 layouts (bank 39.9 um, top 50.3 um, run record
*Release 1.4*), for the legalizer's choice of room.

Ties, outputs and the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each group has its own ``TIEHIx1`` and ``TIELOx1``, named ``spare_<group>_tiehi`` and ``spare_<group>_tielo``, on nets
``spare_<group>_hi`` and ``spare_<group>_lo``. The spare cells are ``spare_<group>_<n>``. Every data, select,
scan-in and scan-enable input is on the group's low net, and the active-low set and reset of ``DFFASRHQNx1`` are on
its high net, so that no spare ever changes state. The clock pins of the spare flops are on leaves of the ``clk``
tree (see `Clock of a spare flop`_). Outputs are left open.

The spares are marked do-not-touch in the database. The flow's repair and sweep do not size, move or remove them,
and the netlist writer keeps them, because only fill, decap and tap cells are left out of the netlist. The spare
stage's own repair round holds every base cell and every spare.

Scan
~~~~

A spare scan flop that is used joins a chain in metal: its scan input takes the output of a flop of the chain, its
output goes to that flop's former successor, and its scan enable goes on ``scan_en``. Each use adds one flop and one
inversion (``SDFHx1`` has only an inverting output) to that chain, which the scan check and its shift bench count
from the netlist.

Chains hold at most 2,000 flops. The bank's four chains hold 1,252 flops each, so each has over 740 free places,
and the bank's 30 spare flops (two a group) are far below that. The top has 14 spare scan flops. Eleven lie in the
four west groups, the three channel groups and the two east groups of the northern half (``e3``, ``e4``), where chain
18's flops are, and three in the east groups ``e1`` and ``e2``, beside chain 19's flops in the southern half of the
east strip. The top's chains 16 and 17 are full, chain 18 has 3 free places and chain 19 has 2, so at most five of
the top's spare scan flops can join a chain: three of chain 18's and two of chain 19's. A fix that needs more
registers than this, at either level, is not a metal-only fix.

The scan own check exempts a spare scan flop from the chains only while its D, SI and SE inputs are tied and its
clock is on a ``clk`` leaf. A spare ``DFFASRHQNx1`` stays off the chains, used or not, like the flops of the reset
synchronizers; the spare distance check holds its ties while it is unused. A spare that is used and left
off a chain fails it. The release's requirement asked for the clock to be tied as well; that rule holds only for
the tied clock, which sign-off does not accept (next section).

Clock of a spare flop
~~~~~~~~~~~~~~~~~~~~~

Each spare flop hangs now on the ``clk`` leaf that clocks the nearest scan flop of the base, with ``ring_clk`` and the
clock gates' leaves left out. We first tied the clock pins low with the other inputs. Sign-off's constrained check
then failed on every spare flop, as a register clock pin with no clock, in both modes, and it has no setting that
takes a register out. A flop on a leaf is clocked and constant, because its D, SI and SE are tied.

On a leaf the spare adds its clock pin and a branch of up to about 22 um of wire to that leaf, so the clock tree at
both levels is judged again with the spares on it (the clock-tree own check, sign-off's clock checks and the skew
between the levels). A later ECO that uses a spare flop needs no clock change: it connects D, SI and SE, and the
output. It must then pass again:

- hold at the fast corner on the new flop's data and scan paths, and setup on them at the slow corner;
- the scan own check and shift, with the flop on its chain;
- the clock-tree own check and at the top the skew between the levels (33 ps, section `Skew between the levels`_),
  if the ECO moves any clock wire;
- at the bank, new views (the LEF is unchanged while no pin changes) and the budgets of all four positions.

A spare flop clocked from a tied pin would have kept the tree as it was, but a later ECO would then have had to join
the clock pin to a leaf, and check the tree and hold after it.

Metal-only ECOs
~~~~~~~~~~~~~~~

A metal-only ECO may change the wires and vias from V1 up, on the routing layers (M2 to M6 in the bank, M2 to M7 at
the top). In the bank it routes its nets up to M5 only, because the flow's DRC deck fails every V5 on a horizontal
M6 (rule V5.M6.AUX.2 takes M6 as vertical), which the bank's own routing carries throughout. The router knows no
minimum parallel run between line ends on adjacent M4 and M5 tracks (44 nm, rules M4.S.5 and M5.S.5), so every
line end of a rerouted net must either run beside its neighbour for 44 nm or stay 40 nm from its end. An end that
misses is extended along its track; where the track is not free, the net is routed again with M4 kept clear at that
place. It keeps every cell and its place, fill included, and every shape below V1, which sign-off's frozen check
holds as its base layers. It cannot serve:

- more registers than the chains have room for (14 at the top), or a register of the bank with an asynchronous reset;
- a new port or pin, or a change of a bank pin, which also changes the top;
- a cell of a kind that is not spared (a clock gate, a latch, a larger or complex gate such as ``AO332``, a driver
  stronger than ``BUFx4``) except as a combination of spared kinds;
- more spares of a kind than the groups within reach hold, or a timing fix by sizing.

Spares in use
~~~~~~~~~~~~~

A spare that a change list connects is in use from that release on. It is no longer tied, so the spare check takes
it out of the tie rule and out of the distance bound, and prints the spares that each group has left. The bound then
holds, unchanged, for every kind that no change has used. For a kind that a change has used, a design cell next to
that group finds the same kind in the next group, one group spacing further on, so its bound is 80 um in the bank:
the bound of 45 um plus the 34 um between the groups along the row of macros, rounded up. The rows below the macros
are 50 um apart, and a used kind there keeps within 80 um as long as one group between two used ones is unused. A
later change that uses a kind in two neighbouring groups must state a new bound here before it is made. A used spare
scan flop counts as a flop of its chain.

Utilization
~~~~~~~~~~~

Spares count toward the upper bound of utilization at both levels. The bank was at 54.57% at release 1.2, which
leaves 0.43 points (about 78 um2) under 55%, and its spares take 31.49 um2, which gives 54.75%. Only the top's lower
bound is judged on the design cells alone, so that spares cannot close its miss (50.43% at release 1.3 against
53 +- 2). The own check prints both figures at each level.

MSHR stall flag
---------------

Release 1.5 adds bit 8 of MSHR_BUSY in each bank (*Strathspey-BCT interface*, section MSHR stall), made as a
metal-only change of the routed 1.4 bank on its spare cells. The flag is a register in ``u_credits``,
``mshr_stall``, set at the edge after a cycle in which the MSHR count ``mshr_count`` is 0 and cleared by the bank's
reset register ``reset_n``. The count already holds the reservations of lookups in the pipeline, so the flag needs no
new term from the admission path. It is set from registers alone, one edge late, because the admission decision and
the top's flush compare are the long paths of the bank and the top, and a metal-only change can neither size nor add
a cell to mend a setup miss there. The answer takes the flag into bit 8 of ``cfg_out_data`` when the configuration
station reads MSHR_BUSY, where that bit was 0.

The gates are taken from the groups next to the logic they join: ``c4`` beside the MSHR count (136 um east of the
configuration station) and ``w0`` beside the station's answer register. The flag runs west on the group's buffer,
because the flop's own output gave 433 ps of slew at SS over that distance in a first routing, against the limit of
320 ps.

=================  ==================  ====================================================================
Spare              Cell                Function
=================  ==================  ====================================================================
``spare_c4_12``    ``SDFHx1``          the flag register: D ``mshr_stall_next``, output ``mshr_stall_n``
                                       (inverted flag), clock on its ``clk`` leaf as placed
``spare_c4_0``     ``INVx1``           ``mshr_stall`` = NOT ``mshr_stall_n``
``spare_c4_7``     ``AO32x1``          ``mshr_stall_any`` = (count bits 5:2 zero AND bit 0 zero AND bit 1
                                       zero) OR ``mshr_stall``, from the nets that the admission term already
                                       has (``_15315_``, ``_04813_``, ``net4973``)
``spare_c4_4``     ``AND2x2``          ``mshr_stall_next`` = ``mshr_stall_any`` AND ``reset_n`` (``net1836``)
``spare_c4_10``    ``BUFx4``           ``mshr_stall_west_n``, the inverted flag driven to ``w0``
``spare_w0_2``     ``NAND2x2``         ``mshr_stall_read_n`` = NOT (a read here, ``_06449_``, AND register
                                       0x005, ``_06427_``)
``spare_w0_3``     ``NOR2x2``          ``mshr_stall_read`` = the read of MSHR_BUSY AND the flag
``spare_w0_5``     ``OR2x2``           ``mshr_stall_answer`` = the former data of answer bit 8 (``_06521_``)
                                       OR ``mshr_stall_read``, into the D pin of ``cfg_out_data[8]``
=================  ==================  ====================================================================

Eight spares of the 240 are used, five of group ``c4`` and three of ``w0``. The change list (``eco/mshr_stall.changes``)
names each pin and its net: 19 nets change, of which 8 are new, and no cell is added, removed, moved or resized. The
answer bit is 0 before the change wherever the new term is 1, because a read of MSHR_BUSY without error gives bits
31:5 as 0, so the OR changes nothing else.

The flag register joins scan chain 3 in metal, after ``u_write_queue.set[6][7]`` and before
``u_write_queue.set[7][7]``, both on the same ``clk`` leaf within 1 um of it. Its scan input takes the first flop's
output and its output goes to the second flop's scan input, and its scan enable joins ``net145``, the ``scan_en``
branch of its neighbours. Chain 3 grows from 1,247 to 1,248 flops, its 393rd place, and gains one inversion, so its
scan output no longer inverts.

Floorplan
---------

The four banks are stacked north to south as horizontal slices, ``u_bank0`` at the north, between a west strip that
holds the ingress and an east strip that holds the egress, under a narrow north channel. Lookups flow west to east
through each bank and no top wire crosses a bank. Over the banks the top routes only on M7, which is vertical, so
every east-west top net (the clock trunk, the resets, ``scan_en``, the configuration hop to the egress) runs in the
north channel.

.. figure:: images/bct_top.png

   Top as routed on the signed bank, DEF ``bf0f882a0a37`` (run record *Top closure on the signed bank*), generated by
   ``make layout-image``.

First sizes
~~~~~~~~~~~

The first sizes come from the architecture note's estimates (the *Strathspey-BCT architecture* note, section
Floorplan). We take scan flops at 0.36 um2 and other cells at 0.10 um2, macros at their abstract size and 53%
utilization at both levels. Rows are 0.27 um high. The first synthesis replaces the figures below, and the outline is
fixed at RTL freeze.

==========================  ==========================================  ==============
Item                        Arithmetic                                  Area (um2)
==========================  ==========================================  ==============
bank cells                  6,150 flops x 0.36 + 19,850 x 0.10          4,200
bank tag macros             8 x 16.72 x 42.00                           5,617.9
bank waiter macro           14.63 x 6.00                                87.8
bank total                                                              9,905.7
top cells                   3,080 flops x 0.36 + 11,920 x 0.10          2,300
top volume table macros     4 x 8.36 x 42.00                            1,404.5
top FIFO macro              8.36 x 28.00                                234.1
top total                                                               3,938.6
==========================  ==========================================  ==============

The flop counts are those at which the architecture note's cell areas come out. For the bank they agree with a count
of the planned registers, which has 1,792 pseudo-LRU bits, 512 read registers, about 1,400 bits in the MSHR file at
16 entries and the rest in pipeline, queue and counter registers.

The bank needs 9,905.7 / 0.53 = 18,690 um2. The die is the bank width W plus a west strip of 15 um and an east strip
of 12 um, by four bank heights plus a 2 um north channel. With a bank height of 18,690 / W, the 1.3:1 outline gives::

    W + 27 = 1.3 x (4 x 18,690 / W + 2)
    W^2 + 24.4 W - 97,188 = 0
    W = 299.8 um

We take W = 300 um. The height is 18,690 / 300 = 62.30 um, rounded up to 231 rows, or 62.37 um.

==================  ===============================================  =======================
Figure              Arithmetic                                       Result
==================  ===============================================  =======================
bank                300 x 62.37                                      18,711 um2
bank utilization    9,905.7 / 18,711                                 52.9%
die                 (15 + 300 + 12) x (4 x 62.37 + 2)                327 x 251.48 um
aspect              327 / 251.48                                     1.300
top area            327 x 251.48 - 4 x 18,711                        7,390 um2
top utilization     3,938.6 / 7,390                                  53.3%
==================  ===============================================  =======================

The strips are sized for their macros (8.36 um wide) and the ingress and egress cells beside them. The floorplan
script keeps one row (0.27 um) between the slices, because the edge rails of two abutting banks are on opposite nets.
It derives the die in the same way from the synthesized areas (see `Outlines as built`_).

The top estimate is the weakest figure. The egress queues alone hold 4 x 8 x 78 hit bits and 4 x 4 x 61 miss bits,
about 3,470 flops, so the top may have near 6,000 flops rather than the 3,080 that its area estimate implies. That
would bring its cells to about 3,060 um2 and its utilization to about 64%. If the first synthesis confirms it, the
strips widen by about 6 um in total and the bank is re-derived from the same equation.

Utilization is measured by a script of the project. At the bank it is cells and macros over the core. At the top it
is the top's cells and macros over the core less the banks. Both must be 53% within 2 points on the final layout.

Outlines as built
~~~~~~~~~~~~~~~~~

The synthesized design replaced the first sizes, and the outline was frozen with the RTL at ``16c4bb0``. The bank
keeps 231 rows (62.37 um); its width was set for 53% utilization from the synthesized netlist, with every flop
counted at the size of its scan flop and 8% added to the cell area for taps, port buffers and repair. The top's die
came from the area of the four banks and the top's own synthesized area at 1.3:1, with 20% added for placement, the
clock tree and hold repair. Both floorplan scripts now take these figures as given numbers, so that a netlist change
cannot move the die, the strips or the channel.

==========================  ==============================================  ==============================
Figure                      Value                                           Run
==========================  ==============================================  ==============================
bank outline                291.33 x 62.37 um (231 rows), 18,170 um2        bank sign-off run at
                                                                            ``16c4bb0``
top die                     332.046 x 255.42 um (aspect 1.300), 84,811 um2  frozen at ``16c4bb0``
west strip, east strip      24.192 um, 16.524 um                            top closure (runs, *Top
                                                                            closure on the signed bank*)
north channel               255.42 - 4 x 62.37 - 3 x 0.27 = 5.13 um         same
==========================  ==============================================  ==============================

The strips first shared their width in proportion to the units that they hold (25.704 and 15.012 um). The egress
then filled its strip to 63% and spread along the channel's east end, which ran short of tracks, so 1.512 um went
from the west strip, whose rows were 48% full, to the east strip. The hold buffers that the old scan order needed
were part of the 20% growth, and with them gone the top's utilization came out under its target (run record *Top
closure on the signed bank*, section Utilization).

Second floorplan
~~~~~~~~~~~~~~~~

Release 1.6 lays the function of release 1.5.1 out again with a wider bank, so that both levels come nearer 53%
utilization. The die stays as frozen at RTL freeze, 332.046 x 255.42 um (1.3:1), and the bank keeps 231 rows
(62.37 um), so the north channel stays 5.13 um. The bank grows into the strips, and every um of bank width takes
4 x 62.37 = 249.5 um2 from the top. The floorplan scripts take the width and the west strip as numbers
(``BANK_WIDTH``, ``TOP_WEST_STRIP``), and ``make fp2`` builds both levels with them.

The width W is bound by three rules:

- The router forms its gcells 0.57 um square from the die's lower left corner (*Strathspey-BCT integration notes*,
  section Gcells cut by the banks' edges). Both pin edges of every bank lie on gcell lines when W and the west strip
  are whole numbers of gcells. The locked range of 292.3 to 295.1 um holds five such widths, 513 to 517 gcells.
- The utilization equations, with the areas of the fp2 netlists. At the bank the cells, taps and macros count over
  W x 62.37. At the top its own cells and macros count over the die less the four banks, 84,811.2 - 4 x 62.37 x W.
  The design cells alone should be nearest 53% at both levels and never under 51%, and with the spares within 55%.
- Neither strip may end fuller than the east strip was when the egress spilled into the channel, and both must route
  without overflow at global route.

Only 292.41 um (513 gcells) is on the site grid (0.054 um) as well, as 5,415 sites. The other widths leave the
bank's rows up to 48 nm short of its east edge, which is allowed because the bank is a block with rows of its own.
No gcell-legal west strip is on the top's site grid too, because the gcell and the site share a grid of only 5.13 um
(20.52 or 25.65 um, which would take 3.67 um from one strip). The bank is therefore placed off the top's site grid.
The top's rows are cut back 2 um from the bank's edges, so no top cell abuts it.

Areas of the fp2 build at ``e2f2a8f`` (bank from its placement and final reports, top from its placement and global
route reports, with the top placed at 72%):

===========================  =============================================  ============
Item                         Arithmetic                                     Area (um2)
===========================  =============================================  ============
bank, placed                 3,847.5 cells + 101.2 taps + 5,705.7 macros    9,654.4
bank, final                  4,102.2 + 101.2 + 5,705.7                      9,909.1
bank spares                  15 groups of 16 cells, 2 of them scan flops    31.5
top, placed                  4,163.4 cells + 1,638.6 macros                 5,802.0
top, after the clock tree    4,363.9 + 1,638.6                              6,002.5
===========================  =============================================  ============

================  =================  ==================  ==================  ==================
W (gcells)        bank, placed       bank, final         top, placed         top, after tree
================  =================  ==================  ==================  ==================
292.41 (513)      52.94%             54.33% (54.51%)     48.92%              50.61%
292.98 (514)      52.83%             54.23% (54.40%)     49.51%              51.22%
293.55 (515)      52.73%             54.12% (54.29%)     50.12%              51.85%
294.12 (516)      52.63%             54.02% (54.19%)     50.74%              52.50%
294.69 (517)      52.53%             53.91% (54.08%)     51.38%              53.16%
================  =================  ==================  ==================  ==================

The figures in parentheses count the spares. The bank's cells grew 2.6% from placement to the final layout, and the
top's 3.5% by the clock tree alone. Utilization alone would take 294.12 um, where the bank's final figure is 1.0 point
over 53% and the top's after the tree 0.5 under it.

The strips decide. We measured their fill on the 1.5.1 top (``make fp2-strips``, ``scripts/strip_fill.tcl``) as the
east strip's 63% was measured (run record *Top closure on the signed bank*), the cells beside the banks over the
strip's area less its macros. The west strip is 49.3% full and the east strip 52.5%, or 62.0% and 64.4% of the rows
left after tap insertion. The east strip holds the FIFO macro, whose 8.36 um leave little beside it, and the west
strip's north end holds the clock root, the ring interface and the heads of the top's chains under the north pins.
Each split was laid out to global route by ``make fp2`` with its width and west strip, at six threads, with the
top placed at the first floorplan's density of 72%:

==============  ============  ============  =================================================================
W               West strip    East strip    Global route
==============  ============  ============  =================================================================
293.55          23.37         15.126        2 gcell edges over, beside the FIFO
293.55          22.23         16.266        4,219 gcells over along the north channel
293.55          22.80         15.696        2 gcell edges over, beside the FIFO
292.98          22.80         16.266        94 gcells over at the channel's west end
292.41          23.94         15.696        4 gcell edges over, beside the FIFO
292.41          23.37         16.266        1 gcell edge over, 3 after the repair's incremental route, beside
                                            the FIFO
==============  ============  ============  =================================================================

By fill no split is ruled out, because both strips stay well under 63% of their area at every one of them. By routing
each is. The east strip cannot lose more than 0.258 um and the west strip no more than 0.822 um, which leaves
W = 292.41 um with the west strip at 23.37 um and the east strip at 16.266 um. At 72% that split still left one short
after five detailed-route calls, at the north-west corner of ``u_bank0``, because the ingress and the ring interface
had spread east along the channel (232 nets crossed it at x = 30 um, against 135 on the 1.5.1 top). The fp2 top is
therefore placed at 80%, which keeps them in the west strip. It then routes without overflow at global route and
without violations in the first detailed-route call. The other splits were not laid out again at 80%.

==========================  ====================================  ===================================
Figure                      Value                                 Run
==========================  ====================================  ===================================
bank outline                292.41 x 62.37 um, 18,237.6 um2       fp2 build at ``e2f2a8f``
west strip, east strip      23.37 um, 16.266 um                   same
bank utilization, final     54.33%, 54.51% with the spares        fp2 bank with spares, DEF
                                                                  ``27d1e971bed3``
top utilization, final      51.06%, 51.26% with the spares        fp2 top with spares
strip fill, fp2 top         west 51.0%, east 51.9% (64.9% and     fp2 top with spares, DEF
                            63.6% of rows)                        ``d8142ad1f088``
==========================  ====================================  ===================================

Both levels are inside 53 +- 2, and neither strip is fuller than 63% by the measure of the top closure. The top is
0.06 points over its lower bound, so a top that grows less in repair can miss it. Utilization alone would favour a
wider bank, but no wider split routed at 72%.

The north channel carries more of the top's nets at its west end than on the 1.5.1 top, because the ingress and the
ring interface now sit under the north pins in a narrower strip and reach east along the channel to the banks.
``make fp2-channel`` counts the nets that cross each cut of the channel (267 tracks):

==============  =============  =============  =============  =============  =============  =============
Cut (x, um)     30             60             100            150            250            310
==============  =============  =============  =============  =============  =============  =============
1.5.1 top       135 (51%)      99 (37%)       30 (11%)       23 (9%)        36 (13%)       48 (18%)
fp2 top         213 (80%)      174 (65%)      116 (43%)      30 (11%)       17 (6%)        30 (11%)
==============  =============  =============  =============  =============  =============  =============

The fp2 top routes without overflow and without violations at that load, which is what the strips' rule asks where a
strip or the channel fills.

The tag macro pairs, their channels and the waiter macro are spread over the wider bank by the bank's floorplan script
as before, with the comparators between each pair. The spare groups keep their places relative to the width
(``spare/bct_bank_fp2.spares``) and their bounds. Every top pin stays where the 1.5.1 top has it. The north pins are
spread over 1.0 to 44.192 um, the stretch that ends 20 um past the west strip of RTL freeze, whatever the strip.

Bank floorplan
~~~~~~~~~~~~~~

The eight tag macros sit in one row along the north edge of the bank as four facing pairs. The macros have their pins
on M4 at their west edge when unrotated, so the west macro of each pair is placed MY and the east one R0, and the pins
of the pair face each other across a channel. The channel holds the pair's 128 read registers and its two way
comparators. Each channel is at least 14 um wide, because the tap insertion leaves rows narrower than that beside a
macro without taps. The row of macros and channels then takes at least 190 um of the 291.5 um width.

The MSHR file, the waiter macro and the control lie in the rows below the macros, near the middle of the bank. The
input stage is at the west edge and the output stage at the east edge. Every port is registered inside the bank, with
its first or last flop within about 20 um of its pin. One exception remains: ``lk_valid`` also feeds the admission
counters directly, so its path reaches past the skid buffer into the credit logic. It meets timing in the bank's
sign-off run, but it is the worst setup path at the typical and fast corners, and taking the counters from a
registered admit is open.

.. figure:: images/bct_bank.png

   Bank of the sign-off run at ``16c4bb0`` (SIGNOFF PASS), DEF ``05d0c8ba0d64``, generated by ``make layout-image``.

Top floorplan
~~~~~~~~~~~~~

One volume table macro stands against the west edge beside each bank, level with the middle of the bank and placed
MY, so that its pins face east toward the ingress cells and the bank. The lookup pins lie beside ``u_bank0`` and
``u_bank1`` and the fill pins beside ``u_bank2`` and ``u_bank3``.

The FIFO macro stands at the east edge, level with the gap between ``u_bank1`` and ``u_bank2``, where the two pair
merges of the miss streams meet. It is placed R0 so that its pins face west. The descriptor pins lie beside
``u_bank0`` and ``u_bank1`` and the backend pins beside ``u_bank2`` and ``u_bank3``. The pair merges sit in
the east strip beside the boundary between ``u_bank0`` and ``u_bank1`` and beside the boundary between ``u_bank2`` and
``u_bank3``, so the middle of the strip carries two buses and not four. Vertical M7 over the banks' east edges adds
capacity there. The clock root, the reset synchronizers, the ring interface and the heads of the top's own scan
chains sit at the north end of the west strip, below the north pins.

Pins
~~~~

The top has the lookup and fill ports and the scan ports of the bank chains on its west edge, the descriptor and
backend ports on its east edge, and the ring, clock and reset pins and the scan ports of its own chains on its north
edge. The pin orders of the top are written for the neighbours in the
*Strathspey-BCT integration notes*, section Pin orders. The bank pins are:

==========  ===================================================================================================
Bank edge   Pins, north to south
==========  ===================================================================================================
west        ``cfg_in_*``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``lk_*``, ``fill_*``,
            ``cfg_out_*``
east        ``hit_*``, ``hit_credit``, ``miss_*``, ``miss_credit``, ``miss_done_*``
==========  ===================================================================================================

The top's west and east pins are on M6, which passes over the strip macros, and its north pins on M5. The bank's
pins are all on M4. Both levels place the lookup group north of the fill group and the descriptor group north of
the backend group, with the most significant bit north, so the buses do not cross. ``cfg_in_*`` is at the north end
and ``cfg_out_*`` at the south end of each bank's west edge, so each chain hop to the next bank is short.

Routing, threshold voltage and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks route up to M6 and the top up to M7. SLVT cells are at most 32% of the cells at each level.

The bank's power grid has rails on M1 and M2 along the rows and straps on M5 and M6, and ends on M6 with block pins
there. The macros connect through their M4 power pins. The top has the same grid in the strips and the north channel,
and adds M7 straps across the whole die, which connect to the banks' M6 pins.

Static IR drop is at most 3% of the supply on each rail, shared as 1% inside the bank and 2% at the top, because the
drops of the two levels add. The macro power used for the analysis is:

==============================  =====  ==========  =============
Macro                           Count  Power each  Total
==============================  =====  ==========  =============
``fakeram_256x64`` (tag)        32     3 mW        96 mW
``fakeram7_64x28`` (waiters)    4      1 mW        4 mW
``fakeram7_256x32`` (volumes)   4      1 mW        4 mW
``fakeregfile_64x64`` (FIFO)    1      1 mW        1 mW
==============================  =====  ==========  =============

A bank has 25 mW of macro power and the top 5 mW outside the banks. Cell power comes from the activity of the
workload run.

Clock trees
~~~~~~~~~~~

Each bank builds its own tree. The top tree drives the banks' ``clk`` pins and the top registers, balanced to the bank
insertion delay taken from the bank's timing views. The trunk runs from the north pin along the north channel and
down both strips. The clock pins of the top's SRAMs are taken off while the tree is built. Each SRAM then gets one
buffer beside its clock pin, fed from the net of the nearest leaf buffer (or the net above it), and sized so that the
SRAM is clocked with that leaf's registers. Flat timing across both levels checks the result.

Skew between the levels
^^^^^^^^^^^^^^^^^^^^^^^

A crossing between a bank and the top is timed in two halves. The bank's budgets count from its reference register
and the top's port constraints from the mean arrival at the top's registers, each as an ideal edge, and between them
they split the period less the setup uncertainty (1,111 - 33 = 1,078 ps). Neither half sees how far the clock at the
bank's registers lies from the clock at the top's. That difference can only be spent from the term that the split
leaves to neither side, the 33 ps setup uncertainty, so the skew between the levels is bounded by it:

* every bank's latest register lies within 33 ps of the top's latest clock pin, SRAM clock pins included;
* the four banks' ``clk`` pins lie within 33 ps of each other, because one set of budgets serves all four positions.

The bank's latest register is the top's arrival at the bank's ``clk`` pin plus the view's ``max_clock_tree_path`` at
that pin's slew. The view states the earliest and the latest register of the bank but not their mean, so latest is
compared with latest. Both figures are taken at SS on the extracted layout without derates, because the view's
clock-tree arcs carry none. The derate on the clock path that the levels do not share is a term of its own on the
top's side of each crossing (see `Top's side of each crossing`_). Hold across the boundary is carried by the budgets'
minimum delays, and the budget check and flat timing judge it.

The SRAM clock pins are held to the same bound, because no path needs them later. At release 1.1 the backend FIFO
was clocked 36 ps after the registers of its leaf, and the path from ``be_ready`` to its read enable was the top's
worst (+9.6 ps in sign-off). With the FIFO clocked 7 ps before those registers that path keeps +65.8 ps at SS (run
record *Top clock tree at release 1.2*).

Bank port budgets
-----------------

The bank has one set of port budgets for all four positions. Each budget splits the period less the setup
uncertainty (1,111 - 33 = 1,078 ps) between the top's side of a crossing and the bank's side, and gives a minimum
delay for hold. The budgets count from the clock arrival at the bank register nearest the mean arrival of all its
registers. Release 1.0 gave every port 647 ps outside (60%) and a minimum of 0 ps. The layouts did not bear that
out, so the budgets are now set by port group from the measured figures of both sides.

==============  =================================  =============  ============  =============
Group           Ports                              Outside (ps)   Inside (ps)   Minimum (ps)
==============  =================================  =============  ============  =============
reset           ``rst_n``                          647            431           0
lookup          ``lk_valid``, ``lk_data``          705            373           0
                ``lk_ready``                       647            431           -80
fill            ``fill_valid``, ``fill_data``      695            383           0
                ``fill_ready``                     647            431           -80
configuration   ``cfg_in_*``                       647            431           0
                ``cfg_out_*``                      647            431           -95
scan            ``scan_in``                        647            431           -30
                ``scan_out``                       647            431           -40
descriptor      ``hit_valid``, ``hit_data``        665            413           -95
backend         ``miss_valid``, ``miss_data``      647            431           -95
credits, done   ``hit_credit``, ``miss_credit``,   647            431           0
                ``miss_done_*``
==============  =================================  =============  ============  =============

``scan_en``, which is also the test enable of every clock gate, has no budget: each mode holds it at its value by
case analysis (0 in ``func``, 1 in ``shift``). The shift mode keeps 6,000 ps outside on every port and the same
minimum delays. A negative minimum on a bank output
means that the bank holds the output that long past its reference edge, which the bank's own hold repair provides. A
negative minimum on an input means that the top's data may arrive that early.

No path through the top's logic may use two of these budgets in one cycle. The bank's ``lk_ready`` first went
through the ingress and back into the bank in the same cycle. The ingress therefore registers each bank's
``lk_ready`` and ``fill_ready``, and the bank keeps a skid entry for the one lookup or fill that the copy lets through
after the ready has fallen (see `Admission and reservation`_). The configuration chain's three hops from one bank to
the next are plain wires from the output register of one bank to the input register of the other. Such a hop uses
the output budget of one bank and the input budget of the other, 1,294 ps between them, and fits only because each
bank's own path from its chain register to the pin, and from the pin to its chain register, is short. The budget check times these hops with the real views of both banks (each
bank's figure includes the other's actual inside path), so a bank whose chain path grows fails it.

Top's side of each crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank output is taken with only wire between by a register of the top (the egress queues, the ready copies of
the ingress, the chain's hop register) or by a scan port of the top. Each bank input is driven by a register of the
top through wire, or through two gate levels at most: the ingress queues drive ``lk_*`` and ``fill_*`` from their
entries through one AND-OR, selected by a one-hot read position, and the bypass mux, selected by a registered empty
flag. Both selects are kept once for each
half of the bus. The drivers of each bank's lookup and fill pins are placed in a band along that bank's west edge.

Two terms remain on the top's side, beyond its own logic and wire:

* The 5% derate on the clock path that the two levels do not share. The top's tree branches near its root to the
  banks' clock pins and its own registers, so that about 450 ps a side is unshared at SS, which costs 40 to 48 ps.
  The budget check gives the timer's reconvergence credit for the shared part.
* The load that the top puts on a bank output, and the edge that it gives a bank input, against the 2 fF and the
  BUFx2 that the bank's constraints assume.

The derate term falls on hold as well. A top register that takes a bank output with only wire between is clocked
about 40 ps later than the bank's launch register at the early side of the check, so the top's side cannot leave a
minimum of 0 ps. Clocking those registers earlier was tried and moved the hold misses to the registers after them.

Arithmetic
~~~~~~~~~~

``scripts/derive_budgets.py`` forms the budgets from a run of ``make budgets``. For each group and direction it takes
the top's worst figure over the four positions (T for setup, N for hold) and the bank's capacity on its own layout
(B, the largest outside delay at which its worst port of the group still meets setup, and R, the hold slack that its
worst port would have at a minimum of 0 ps). Both sides are timed with the 33 ps and 8 ps uncertainties of the
constraints, so neither margin below contains them. A budget that leaves at least 15 ps to both sides stays.
Otherwise the outside delay moves to the middle of the window, (T + B) / 2 rounded to the nearest 5 ps, and the
minimum to (N - R) / 2 rounded down to 5 ps, so that both sides keep about the same margin. The bank is then
implemented again on the result.

The split was formed in two rounds. The first, on the top with the registered bank outputs, the chain's hop
register and the scan ports beside the banks, and on the signed 1.0 bank, kept 20 ps for the top and set the fill and
descriptor outside delays and the scan minimums. The second, on the layouts of the first, gave the table below (all
groups; a budget in parentheses stayed from the first round because it left 15 ps to both sides).

==============  ===  ======  ======  ========  ======  ======  ========
Group           Dir  T       B       Outside   N       R       Minimum
==============  ===  ======  ======  ========  ======  ======  ========
reset           in   484.2   826.7   (647)     178.8   45.0    (0)
lookup          in   688.9   725.6   705       54.3    17.3    (0)
lookup          out  142.3   683.4   (647)     -38.7   113.5   (-80)
fill            in   649.9   739.2   (695)     51.8    45.4    (0)
fill            out  317.0   711.4   (647)     -48.6   105.2   -80
configuration   in   401.3   682.0   (647)     37.5    40.8    (0)
configuration   out  406.3   679.6   (647)     -75.1   109.7   -95
scan            in   543.1   712.9   (647)     2.3     72.0    (-30)
scan            out  575.6   806.3   (647)     -20.9   68.2    (-40)
descriptor      out  585.8   683.4   (665)     -71.9   112.0   -95
backend         out  548.4   680.8   (647)     -69.2   120.1   -95
credits         in   313.0   737.7   (647)     33.9    67.0    (0)
done            in   443.9   678.2   (647)     41.8    65.5    (0)
==============  ===  ======  ======  ========  ======  ======  ========

The configuration outputs' window is 34.6 ps wide, so no minimum on the 5 ps grid leaves 15 ps to both sides. At
-95 ps the top keeps 19.9 ps and the bank 14.7 ps on that layout, which we accept.

The results of the budgets on the final layouts are in *Strathspey-BCT integration notes*, section Partition budgets
in place.

Sizing of MSHR_ENTRIES
----------------------

``MSHR_ENTRIES`` is a parameter of ``bct_bank`` with its default in the bank RTL, because the top may not override it.
It was planned at 16 and may lie from 8 to 24. It was set once, after the first synthesis, by this rule:

#. Synthesize the bank at two or more sizes, and the top once. Cell counts leave out the macros.
#. Take the cells per entry as the difference of two bank counts over the difference of their sizes. The count is
   linear in the entries, because each entry adds the same register and compare slice.
#. Set ``MSHR_ENTRIES`` to the whole number from 8 to 24 for which four banks and the top come nearest 119,000 cells.

Our estimate was 200 to 300 cells per entry and bank. The range is bounded by the fields and macros. The 5-bit entry
field holds up to 32 entries. At 24 entries, 24 lists with their first reads and empty tails take 48 of the 64 waiter
entries, which leaves 16 for further waiters. The one-cycle compare at t+7 grows with the entries and is the path to
watch at 24. The backend FIFO cannot overflow at any size, because READs wait in their entries for credits.

The sizing run (run record *Sizing run: cell counts and the choice of MSHR_ENTRIES*) found about 620 cells per entry
and bank, well above our estimate. With the placed count estimated from the synthesized one by the growth of the
bank's first placement (a factor of 1.12), the results were:

==============  ==========================  ===========================
MSHR_ENTRIES    synthesized, four banks     placed, whole design
                and the top                 (estimate)
==============  ==========================  ===========================
8               107,912                     about 124,000
16              127,804                     about 146,000
24              147,524                     about 168,000
==============  ==========================  ===========================

``MSHR_ENTRIES`` is therefore 8, the smallest legal value, and the design is still about 4% over 119,000 cells. Most
of the excess is in the top, whose ingress and egress queues are sized by the credit loops. Nothing was added or left
out to reach the estimate. At 8 entries:

* the backend holds up to 32 READs outstanding (four times ``MSHR_ENTRIES``),
* eight lists with their first reads and empty tails take 16 of the 64 waiter entries,
* the RETRY for a set with no way to take cannot be reached, because admission stalls first (see `Retry`_).

The routed bank at 8 entries has 27,202 placed cells (bank sign-off run, commit ``1090f49``).

Protocol models
---------------

The MSHR protocol (messages between the bank, the DMA engine and the backend) and the bank pipeline (cycle by cycle,
with its tables and the stalls and bypasses above) are model-checked in Murphi at the smallest size at which requests
collide. The models check ownership, data, order and deadlock, and ``make model`` runs them outside CI. Their sizes,
results and what they leave out are in the *MSHR protocol and bank pipeline models* note. In ``make model`` at commit
``49a8bf9`` the protocol model passed with 3,550,694 states in 125 s and the pipeline model with 152,456 states in
57 s.

The models settled two points of this specification:

* The forwarding of the tag write queue at three points of the pipeline (MC-3, see
  `Write queue and forwarding`_).
* The READ order rule, under which a READ waits only for the write descriptors older than its allocation (MC-4, see
  `MSHR file`_).

They also confirmed two rules that the specification already had. Without the READ's wait for older writes a READ
can fetch data older than a write-around write (MC-1), and without the stall of admission and releases while a formed
fill answer waits for its hit credits the answer can be held off without bound (MC-2).

The models took these decisions where the specification was open, and the RTL and the bench follow them:

* A FLUSH frees every backend buffer whose READ_DONE was already sent, because its fill answer was lost in the
  reset.
* A FLUSH_DONE that arrives when no flush is waiting is dropped and counted in FILL_DROPS.
* Until ``miss_done`` reaches the bank, a write to the block is retried and a read joins the waiter list.
* An allocation fetches every sector that is not valid in the forwarded tag word.
* The MSHR compare decides whether a block is filling, and the tag word decides presence, valid sectors and the
  victim.
* Tag writes carry the whole word, and the word written when an entry is freed is built from the MSHR entry with
  every sector valid.

Each counterexample has a directed case in the bench's ``review`` run (*Strathspey-BCT verification*, section
Sequence file).
