Strathspey-BCT interface
========================

Strathspey-BCT looks up 4 KB cache blocks for a storage DPU. Lookups enter on the west edge and each one gets
exactly one descriptor on the east edge. Misses leave as backend reads on the east edge and come back as fill
completions on the west edge. This note gives every port, field and register, and what is seen at the ports when
requests meet on one address or resource. It is the reference for the testbench. It describes release 1.3, in which
each FLUSH carries a flush tag that its FLUSH_DONE echoes. Section Release 1.2 base gives what differs in the 1.2 base.

All data ports use valid/ready on ``clk``: a transfer happens at a rising edge where both are high. A valid, once
raised, stays high with its data unchanged until the transfer. Bit 0 is the least significant bit of every field.

Top ports
---------

================  ======  =====  ===========================================================
Port              Dir     Width  Function
================  ======  =====  ===========================================================
clk               in      1      core clock, 900 MHz
rst_n             in      1      core reset, low active, asynchronous assert at the pin
ring_clk          in      1      ring clock, 100 MHz, asynchronous to ``clk``
ring_rst_n        in      1      ring reset, low active, asynchronous assert at the pin
lk_valid          in      1      lookup valid
lk_ready          out     1      lookup ready
lk_data           in      80     lookup (table below)
fill_valid        in      1      fill completion valid
fill_ready        out     1      fill completion ready
fill_data         in      64     fill completion (table below)
hit_valid         out     1      descriptor valid
hit_ready         in      1      descriptor ready
hit_data          out     80     descriptor (table below)
be_valid          out     1      backend message valid
be_ready          in      1      backend message ready
be_data           out     64     backend message (table below)
ring_in_valid     in      1      ring frame valid, on ``ring_clk``
ring_in_data      in      56     ring frame, on ``ring_clk``
ring_out_valid    out     1      ring frame valid, on ``ring_clk``
ring_out_data     out     56     ring frame, on ``ring_clk``
scan_en           in      1      scan shift enable, also the test enable of every clock gate
scan_in           in      20     scan chain inputs; bits 4b+3..4b pass through bank b, bits 19..16 are the top's own
scan_out          out     20     scan chain outputs, same numbering
================  ======  =====  ===========================================================

Lookup (``lk_data``)
~~~~~~~~~~~~~~~~~~~~

=======  ========  ==============================================================
Bits     Field     Meaning
=======  ========  ==============================================================
79:70    volume    volume number, 0 to 1023
69:33    block     block address within the volume (4 KB blocks)
32:25    sectors   sector mask, bit i for the 512-byte sector i; never zero
24:22    opcode    0 read, 1 write; other values are reserved
21:0     tag       request tag, returned in the descriptor
=======  ========  ==============================================================

Descriptor (``hit_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ========  ==============================================================
Bits     Field     Meaning
=======  ========  ==============================================================
79:77    kind      descriptor kind (table below)
76:74    opcode    the lookup's opcode
73:52    tag       the lookup's request tag
51:39    slot      DRAM slot: bank (51:50), set (49:42), way (41:39)
38:31    sectors   the lookup's sector mask; for RELEASED, the sectors that the fill copied
30:23    valid     sectors of the slot that are valid once this descriptor is acted on
22:13    volume    the lookup's volume
12:0     block     bits 12:0 of the lookup's block address
=======  ========  ==============================================================

=====  ========  ====================================================================================
Kind   Name      Meaning
=====  ========  ====================================================================================
0      HIT       read whose sectors are all valid in the slot; read them from the slot
1      WRITE     write answered at once; write the sectors to the slot and to the remote volume
2      RELEASED  read that waited for a fill; the fill answer for the slot was accepted before it
3      RETRY     not served (no way of the set free to take, or a write to a block whose fill answer is
                 not yet accepted); offer the lookup again
4      BYPASS    no slot (volume disabled, or write miss on a write-around volume); use the remote volume
5      ERROR     reserved opcode; nothing was changed
=====  ========  ====================================================================================

For RETRY, BYPASS and ERROR the slot field holds the bank and set with way 0, and ``valid`` is 0.

Backend message (``be_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits 63:62 give the message type.

=========  =============  =====================================================================
Type       Name           Fields
=========  =============  =====================================================================
00         READ           61:15 address (volume 61:52, block 51:15), 14:8 id, 7:0 sectors to fetch
01         FILL_ANSWER    27:15 slot, 14:8 id, 7:0 sectors to copy from the id's buffer to the slot;
                          61:28 are 0
10         FLUSH          3:0 flush tag; 61:4 are 0; sent once after each core reset
=========  =============  =====================================================================

The id is bank (14:13) and MSHR entry (12:8). A READ fetches the named sectors of the block into a backend buffer
that the id names. A FILL_ANSWER copies the named sectors from that buffer into the slot and frees the buffer; it
is sent for every fill completion that the block accepts. FLUSH asks the backend to complete or cancel every
earlier READ and then to send one FLUSH_DONE completion, which echoes the FLUSH's tag.

The flush tag counts the FLUSHes that the backend has accepted, modulo 16. A FLUSH is offered with the tag of the
latest accepted FLUSH plus 1, and the count advances at the edge at which the FLUSH is transferred. A FLUSH that a
reset withdraws before it is accepted uses no tag, so the next FLUSH carries the same one. Each reset alone keeps the
count, also when the other follows right after it. The power-up reset, both together for at least 8 ``clk`` cycles,
sets it to 0, so the first FLUSH after power-up carries tag 1 (see Resets).

Fill completion (``fill_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =========  ================================================================
Bits     Field      Meaning
=======  =========  ================================================================
63:62    type       00 READ_DONE, 01 FLUSH_DONE; other values are dropped and counted in FILL_DROPS
61:15    address    READ_DONE: echo of the READ's volume and block address
14:8     id         READ_DONE: echo of the READ's id
7:0      sectors    READ_DONE: echo of the READ's sector mask
3:0      flush tag  FLUSH_DONE: echo of the tag of the FLUSH that it answers; bits 61:4 are ignored
=======  =========  ================================================================

The block takes a FLUSH_DONE only when its tag equals the tag of the latest FLUSH accepted on ``be_*``, and only
from the edge at which that FLUSH was accepted (see Resets). Every other FLUSH_DONE is dropped and counted in
FILL_DROPS.

Rules for the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~

These rules bind the NVMe front end, the fabric and the DMA engines. The testbench models them.

* The DMA engines execute the commands that name one slot (descriptors on ``hit_*`` and fill answers on ``be_*``)
  in the order in which the ports accepted them. The block never has a descriptor and a fill answer for one slot
  accepted at the same edge.
* The backend holds a buffer for every READ that can be outstanding (four times ``MSHR_ENTRIES``). It never holds
  ``be_ready`` low while it waits for a fill answer or for ``fill_ready``, so fill answers can never be blocked
  behind reads.
* The backend answers every FLUSH that it accepts with exactly one FLUSH_DONE, which echoes the FLUSH's tag in
  bits 3:0, and sends no other FLUSH_DONE. It sends the READ_DONE of every READ accepted before the FLUSH ahead of
  that FLUSH_DONE, or cancels the READ, so no such READ_DONE ever follows it on ``fill_*``. It may answer the
  FLUSHes that it owes in any order.
* After it accepts a FLUSH, the backend accepts at most 15 later FLUSHes up to and including the edge at which it
  transfers that FLUSH's FLUSH_DONE, whatever order it answers in. A FLUSH accepted at that very edge counts, because
  the block compares a FLUSH_DONE transferred at the edge at which a FLUSH is accepted with that FLUSH's tag. The
  bound counts FLUSHes, not FLUSH_DONEs owed at once, because one FLUSH_DONE held while every later FLUSH is answered
  at once would meet its own tag again at the 16th later FLUSH.
* The backend may accept READs while a FLUSH_DONE is owed. Release 1.2 did not allow this.
* No FLUSH_DONE is owed across both resets together, which is any time at which both pins are low at once, for
  however short a time (see Resets). The backend is reset with them and forgets every FLUSH that it accepted before,
  including one accepted at the edge at which the core reset takes effect.
* Request tags that are in flight are distinct. The block does not check this.
* Writes are written through: the DMA engine writes the sectors of a WRITE or BYPASS write to the remote volume as
  well. The block never holds data that the remote volume lacks, so an eviction needs no write-back.
* A READ accepted on ``be_*`` fetches remote data that includes every write whose descriptor was accepted on
  ``hit_*`` before it. The block sends a READ only after every WRITE or BYPASS write descriptor of the same bank
  that is older than the READ's allocation has been accepted, so a read that misses after a write-around write,
  or after an eviction, never fetches data older than that write. Writes to the block after the allocation are
  skipped by the copy, so they never hold the READ back.

Ring frame (``ring_in_data``, ``ring_out_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ========  ================================================================
Bits     Field     Meaning
=======  ========  ================================================================
55:54    kind      0 read request, 1 write request, 2 response OK, 3 response error
53:48    device    ring device number; this block is device 1 (parameter ``RING_DEVICE``)
47:32    address   station (47:44) and register (43:32)
31:0     data      write data, read data, or error code (1 refused or no such register, 2 busy)
=======  ========  ================================================================

The OK response to a write carries the register's value after the write (for VOLUME[v], the entry in bits 12:0).

The ring is a chain of registers on ``ring_clk`` with no flow control. A frame that is not a request for device 1
leaves on ``ring_out_*`` one ``ring_clk`` cycle after it entered. A request for device 1 is taken off the ring
(``ring_out_valid`` low in its place) and crossed to ``clk``. Its response, with the request's device and address,
is put on the ring in the first cycle after it is ready in which ``ring_in_valid`` is low. Only one request is
open at a time. A request for station 0 is answered by the ring side at once, in its own place, at any time. A
request for another station that arrives while one is open, or while the core is not ready, is answered at once in
its own place with a busy error.

Bank ports
----------

``bct_bank`` is placed four times. Every port is registered inside the bank. The bank does not know its own
number: the egress adds the bank bits to slots and ids.

==================  ======  =====  ====================================================================
Port                Dir     Width  Function
==================  ======  =====  ====================================================================
clk                 in      1      core clock
rst_n               in      1      synchronous reset, low active, from the top's reset register
lk_valid            in      1      lookup valid
lk_ready            out     1      lookup ready, registered; the ingress registers it again and sends
                                   only while its copy is high, so one lookup can arrive after it falls
lk_data             in      90     lookup with set (table below)
fill_valid          in      1      fill completion valid
fill_ready          out     1      fill completion ready, registered; used like ``lk_ready``
fill_data           in      60     fill completion (table below)
hit_valid           out     1      descriptor valid (one credit is spent)
hit_data            out     78     descriptor without the bank bits of the slot
hit_credit          in      1      one hit credit returned; the bank starts with ``HIT_CREDITS`` (8)
miss_valid          out     1      backend message valid (one credit is spent)
miss_data           out     61     backend message without the bank bits (table below)
miss_credit         in      1      one miss credit returned; the bank starts with ``MISS_CREDITS`` (4)
miss_done_valid     in      1      the fill answer of entry ``miss_done_id`` was accepted on ``be_*``
miss_done_id        in      5      MSHR entry of that fill answer
cfg_in_valid        in      1      configuration chain frame valid
cfg_in_data         in      50     configuration chain frame
cfg_out_valid       out     1      configuration chain frame valid
cfg_out_data        out     50     configuration chain frame
scan_en             in      1      scan shift enable and clock-gate test enable
scan_in             in      4      scan chain inputs
scan_out            out     4      scan chain outputs
==================  ======  =====  ====================================================================

The egress returns a hit credit when a descriptor of that bank is accepted on ``hit_*``, and a miss credit when a
message of that bank enters the backend FIFO.

Bank lookup (``lk_data``): 89:80 volume, 79:43 block, 42:35 set, 34:27 sectors, 26:24 opcode, 23:2 request tag,
1 write-around, 0 volume enabled. The tag kept in the tag macros is volume and block 36:10 (37 bits).

Bank fill (``fill_data``): 59:55 MSHR entry, 54:8 address (volume 54:45, block 44:8), 7:0 sectors.

Bank descriptor (``hit_data``): the top descriptor with bits 51:50 removed (77:75 kind, 74:72 opcode, 71:50 tag,
49:39 set and way, 38:31 sectors, 30:23 valid, 22:13 volume, 12:0 block).

Bank backend message (``miss_data``): 60 is 0 for a READ and 1 for a FILL_ANSWER. A READ has 59:13 address,
12:8 entry, 7:0 sectors. A FILL_ANSWER has 23:13 set and way, 12:8 entry, 7:0 sectors to copy, and 59:24 zero.

Configuration chain frame (``cfg_*_data``): 49 write, 48 done, 47 error, 46:44 hop count, 43:32 register,
31:0 data. The chain runs from the ring interface through the ingress, ``u_bank0`` to ``u_bank3`` and the egress
back to the ring interface, one register stage per station at least. A station takes a frame that is valid, not
done and has a hop count of 0, carries out the access (it may hold the frame for some cycles), and passes it on
with done set, the read data and the error bit. It passes every other frame on with the hop count decreased by 1
when the frame is not done. The ring interface sends one frame at a time and sets the hop count to the station
number less 1.

Registers
---------

The ring address is station (15:12) and register (11:0). A register that does not exist, or a write to a
read-only register, gives an error response and changes nothing. Counters are 32 bits, saturate at all ones, are
cleared by the core reset, and are set to the written value by a write.

========  =============  ==========  ======  ============================================================
Station   Register       Name        Access  Meaning
========  =============  ==========  ======  ============================================================
0         0x000          STATUS      RO      bit 0 core ready (sweep and flush done)
0         0x001          BUSY_COUNT  RW      requests answered busy (cleared by the ring reset)
1         0x000-0x3FF    VOLUME[v]   RW      bit 0 enable, bit 1 write-around, bits 11:2 salt,
                                             bit 12 enabled since the last core reset (read-only)
1         0x400          LOOKUPS     RW      lookups accepted on ``lk_*``
1         0x401          FILL_DROPS  RW      fill completions dropped before FLUSH_DONE or of a reserved type,
                                             and every FLUSH_DONE that is not taken
2-5       0x000          LOOKUPS     RW      lookups of bank (station - 2)
2-5       0x001          HITS        RW      HIT descriptors
2-5       0x002          MISSES      RW      MSHR allocations
2-5       0x003          RETRIES     RW      RETRY descriptors
2-5       0x004          STALE       RW      fill completions dropped for a free entry, another address or
                                             another state
2-5       0x005          MSHR_BUSY   RO      bits 4:0 MSHR entries in use, bit 8 MSHR stall since the last
                                             core reset (from release 1.5)
2-5       0x006          MSHR_SIZE   RO      ``MSHR_ENTRIES``
6         0x000          READS       RW      READ messages accepted on ``be_*``
6         0x001          ANSWERS     RW      FILL_ANSWER messages accepted on ``be_*``
========  =============  ==========  ======  ============================================================

A write to VOLUME[v] reads the entry first and then writes it, so it takes two cycles of the table port. A write
ignores bits 31:12 of its data. When bit 12 of the old entry is set and the new salt differs from the old one, the
write is refused with error code 1 and the entry is unchanged, because blocks cached under the old salt would
otherwise give false hits. A salt change that is accepted holds lookups at the west port register, with ``lk_ready``
low, until every write lookup (opcode 1, of any volume) that read the table before it has had its descriptor accepted
on ``hit_*``, and ``lk_ready`` can be high again from the third edge after the last of them. The new salt can move a
block to another bank, and the hold keeps the READ rule of section Rules for the neighbours true across the change.
The ring response is not held. Bit 12 is set by the first write that enables the volume and cleared only by the
sweep. All entries are 0 after the sweep, so every volume starts disabled.

Disabling a volume keeps its cached blocks. While the volume is disabled, reads and reserved opcodes get BYPASS and
change nothing. Writes are looked up as on a write-around volume, so a write to a present block gets WRITE and
updates the slot, a write to a filling block gets WRITE and sets the skip mask, or RETRY once the fill answer is
formed and until it is accepted, and a write to an absent block gets BYPASS. A fill that is outstanding completes
as usual and releases the reads that wait for it. Every cached block therefore holds the current data when the
volume is enabled again, and bit 12 keeps the salt unchanged across the disable. A read after the enable hits a
block written while the volume was disabled, with the written sectors, and fetches a block that was absent from the
remote volume, which holds the BYPASS writes.

MSHR stall
~~~~~~~~~~

Bit 8 of each bank's MSHR_BUSY shows whether the bank's lookups were ever held back for want of an MSHR entry since
the last core reset. The bank counts its free MSHR entries less those reserved by lookups in its pipeline, and
admission stops while that count is 0. A full MSHR file stalls admission without a RETRY (section `Resources and
back pressure`_), so RETRIES does not count it, and bits 4:0 show only the entries in use at the moment of the
read. The flag is set at the ``clk`` edge after a cycle in which the count was 0, and it stays set until the core
reset clears it. Bits 4:0 keep their meaning and bits 31:9 and 7:5 read 0. A write to MSHR_BUSY gives error code 1
and changes nothing, the flag included.

=============================================  =====================================================================
When                                           Bit 8
=============================================  =====================================================================
after both resets together (power-up)          0
at and after ``rst_n`` alone                   0 from the edge at which the reset reaches the bank, until the flag
                                               is set again
at and after ``ring_rst_n`` alone              kept, whether 0 or 1; the ring reset does not reach the banks
the edge after a cycle with no free entry      1, and kept until a core reset
a write to MSHR_BUSY                           kept; the answer has the error bit set and data 1
=============================================  =====================================================================

The flag is read like any other bank register, while the core is ready. A read during the sweep and flush after a
core reset is answered busy by the ring interface (section `Resets`_), so the first value that a read can return
after a core reset is that of the core-ready cycle or later. The flag is set by the count alone, whether or not a lookup
was waiting in that cycle, and it does not show how often or how long the bank stalled.

Behaviour at the ports
----------------------

Lookups
~~~~~~~

The ingress reads VOLUME[volume], forms the index as block 9:0 XOR salt, and sends the lookup to bank index 9:8,
set index 7:0. The tag is volume and block 36:10, so the address is recovered from tag and index. Within one bank,
descriptors leave in the order the lookups were accepted, except that a read that waits for a fill (RELEASED)
leaves when it is released. Between banks the order of descriptors is free.

==========================================  ======================================================================
Lookup finds                                Outcome
==========================================  ======================================================================
read or reserved opcode, volume disabled    BYPASS, nothing changes
write, volume disabled                      as on a write-around volume (WRITE if the block is present or
                                            filling, else BYPASS), so no cached copy goes stale while its
                                            volume is disabled
reserved opcode                             ERROR, nothing changes
read, block valid with all its sectors      HIT; the set's pseudo-LRU marks the way
read, block absent                          a victim way is taken (invalid first, else pseudo-LRU, among ways that
                                            are neither filling nor just allocated), an MSHR entry is allocated, a
                                            READ for all 8 sectors is sent, and the read waits as the first
                                            waiter; RELEASED later
read, block present, some sectors missing   an MSHR entry is allocated to fetch every sector that is not valid; the
                                            read waits; RELEASED later
read, block filling, answer not yet formed  the read is appended to the block's waiter list; RELEASED later
read, fill answer formed, not accepted      appended to the waiter list as well; RELEASED later
read, fill answer accepted, list releasing  HIT (the copy was accepted before it)
write, block present or filling (before     WRITE at once; valid sectors gain the written ones; while filling, the
its fill answer is formed)                  written sectors are added to the entry's skip mask and are not copied
write, fill answer formed, not accepted     RETRY
write, answer accepted, list releasing      WRITE at once (the copy was accepted before it)
write, block absent, write-allocate         a victim way is taken and the block is valid with the written sectors
                                            only; WRITE at once; no READ is sent
write, block absent, write-around           BYPASS
any allocation, no way free to take         RETRY (every way filling or just allocated)
==========================================  ======================================================================

Without contention, the MSHR stage of a lookup accepted on ``lk_*`` at edge t sees a READ_DONE transferred on
``fill_*`` and a FILL_ANSWER accepted on ``be_*`` at edge t+4 or earlier, and neither at a later edge.

A way counts as filling from its allocation until its MSHR entry is free, that is until the fill answer was accepted
and every waiter was released. A filling way is never a victim, so a slot is never given to another block while a copy
or a released read for its old block can still be waiting. Nor is a way allocated by a lookup that entered the bank
up to four cycles before, because the set's pseudo-LRU does not yet show that allocation (*Strathspey-BCT
specification*, section Pseudo-LRU and victims). A HIT for the old block can still wait on ``hit_*`` when
its way is evicted; it is accepted before the new block's copy by the rule below. A bank sends a FILL_ANSWER only when
every descriptor that it sent before has been accepted on ``hit_*`` (all its hit credits are back), and releases
waiters only after ``miss_done`` for that entry. While a formed fill answer waits for its hit credits, the bank admits
no lookup and releases no waiter, so the credits come back and the answer cannot be held off by a stream of hits. A
read of a filling block is appended to its list even when the sectors that it asks for are already valid. A write that
meets the forming of the fill answer in the same cycle is either skipped or retried (the order is free; both keep the
data right). READs and fill answers of different entries and banks leave on ``be_*`` in a free order; a FILL_ANSWER
always leaves after its own READ. With the DMA ordering rule this gives:

* a write that gets WRITE before the fill answer is formed is skipped by the copy, and one that comes later is
  retried until the answer is accepted, so the copy never overwrites newer data;
* every read of a filled block is accepted after the copy that fills it;
* an evicted block's older descriptors are accepted before the copy for the new block.

Back-to-back lookups to one set or one block see each other: the MSHR compare and the tag write queue are
forwarded to younger lookups, so the second of two reads of an absent block merges, and never allocates twice.

Resources and back pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank admits a lookup only when, beyond what the lookups already between its input and its MSHR stage have
reserved, it has free: one MSHR entry, two waiter entries (a new list needs one for the read and one as its empty
tail), one tag write-queue slot and one hit credit. What the lookup does not use is returned at the MSHR stage.
``lk_ready`` of the bank falls when admission stalls, so a full MSHR file, waiter store or write queue, or no
credit, stalls lookups to that bank and, once the ingress queue of that bank is full, ``lk_ready``. It never drops
or retries a lookup.

A READ waits in its MSHR entry until the bank has a miss credit. A full backend FIFO therefore stops READs and
fill answers, never loses one, and stalls lookups once MSHR entries run out. Waiters are released one per free
cycle of the waiter macro while a hit credit is free. Appends go before releases.

==========================================  ======================================================================
Requests meet on                            Outcome
==========================================  ======================================================================
MSHR file, waiter store or tag write queue  The bank admits no lookup until enough is free. Lookups for it wait in
full (counting reservations)                the ingress queue of that bank, and ``lk_ready`` falls once that queue
                                            is full. No lookup is dropped or answered RETRY for this.
no hit credit (``hit_ready`` low)           As above, once the bank's hit credits are spent. Waiters stay in their
                                            list until a credit is free.
no miss credit (backend FIFO full or        READs and fill answers wait in their MSHR entries. Lookups go on until
``be_ready`` low)                           the bank runs out of MSHR entries, then as above.
ring write to VOLUME[v] while lookups flow  The write takes two cycles of the table port, and lookups are held at
                                            the west port register for those cycles, or longer after a salt change
                                            (section `Registers`_). Each lookup uses one whole entry, old or new. A
                                            lookup accepted after the response has left on ``ring_out_*`` uses the
                                            new entry. For earlier lookups the order is free.
==========================================  ======================================================================

Fill completions
~~~~~~~~~~~~~~~~

A READ_DONE goes to bank id 14:13. The bank accepts it only when entry id 12:8 is busy, has sent its READ and has not
yet had a completion, the address matches and the sectors equal the READ's; it then forms the FILL_ANSWER with the
fetched sectors less the skip mask. Any other completion is dropped and counted in STALE, with ``fill_ready`` kept
high.

Resets
~~~~~~

====================  =====================  ====================================================================
Reset                 Minimum low time       Effect
====================  =====================  ====================================================================
``rst_n``             4 ``clk`` cycles       Clears every ``clk`` register except the flush tag and the six flops
                                             that form its clear. It keeps the tag. The four flops of
                                             ``both_reset_history`` have no reset and fill from their input. The
                                             two flops of ``u_tag_reset_sync``, the ring reset's synchronizer on
                                             ``clk``, are cleared by ``ring_rst_n`` only.
                                             The tag macros and the volume table are then swept to 0 in 256
                                             cycles, and a FLUSH is sent on ``be_*``.
                                             ``lk_ready``, ``fill_ready``, ``hit_valid`` and ``be_valid`` fall
                                             at the first ``clk`` edge after ``rst_n`` falls. A transfer at that
                                             edge still takes place, and the reset then clears what it started
                                             in the block. Fill completions before the FLUSH_DONE that is taken
                                             are dropped and counted in FILL_DROPS.
``ring_rst_n``        4 ``ring_clk``         Clears the ring interface's ``ring_clk`` side and the two ``clk``
                      cycles                 flops of ``u_tag_reset_sync``. ``ring_out_valid`` is low in reset
                                             and frames that enter are lost. A response from the core for a
                                             request opened before the reset is dropped. Alone, with ``rst_n``
                                             high, it keeps the flush tag.
both together         8 ``clk`` cycles       As each alone, and the flush tag is set to 0. This is the power-up
                      with both pins low     reset. No FLUSH_DONE may be owed across it, nor across any shorter
                      together               overlap of the pins.
====================  =====================  ====================================================================

Both resets assert asynchronously at the pin and are released through a two-flop synchronizer in their own domain.
Each must be released by a register clocked by its own clock, so that the release meets the synchronizer's recovery
and removal times at the next rising edge, within the budgets of the *Strathspey-BCT specification*, section Resets.
That edge, the first rising edge at which the pin is high, is edge 0 of the count below. A release that misses the
recovery time moves every count of its reset one edge later, and one that misses the removal time one edge earlier. The
testbench releases each reset at a falling edge of its clock.

==============  ===============================  ===================================================================
Reset           Port                             First transfer after the release
==============  ===============================  ===================================================================
``rst_n``       ``fill_*``                       Edge 260. ``fill_ready`` is low at every earlier edge and high at
                                                 edge 260.
``rst_n``       ``be_*``                         The FLUSH is offered from edge 260 and is the first message. It
                                                 carries the tag of the latest accepted FLUSH plus 1. It is
                                                 accepted at the first edge from 260 at which ``be_ready`` is high
                                                 (edge A).
``rst_n``       FLUSH_DONE on ``fill_*``         The first FLUSH_DONE transferred at edge A or later whose tag
                                                 equals the tag of that FLUSH is taken (edge F). FLUSH_DONEs at
                                                 earlier edges, those with another tag, and every one after edge F
                                                 are dropped and counted in FILL_DROPS.
``rst_n``       ``lk_*``                         Edge F+3. ``lk_ready`` is low at every earlier edge and high at
                                                 edge F+3.
``rst_n``       ``hit_*``                        ``hit_valid`` stays low until the descriptor of the first lookup.
``rst_n``       ``ring_in``, stations 1 to 15    The core-ready flag rises with ``lk_ready`` (``clk`` edge F+2) and
                                                 crosses to ``ring_clk``. Counting ``ring_clk`` edges after that
                                                 ``clk`` edge, the first being edge 1, a request up to edge 2 is
                                                 answered busy and one from edge 4 on is taken. At edge 3 either can
                                                 happen, because the two clocks are asynchronous.
``ring_rst_n``  ``ring_in``                      Frames that enter at edges 0 and 1 are lost. From edge 2 frames for
                                                 other devices are passed and requests for station 0 are answered. A
                                                 request for another station is answered busy in its own place at
                                                 edge 2, while the ring side drains its handshake, and is taken from
                                                 edge 3.
==============  ===============================  ===================================================================

Each FLUSH_DONE names its FLUSH by the tag, and the block takes only the FLUSH_DONE of its latest accepted FLUSH.
After a second core reset between a FLUSH and its FLUSH_DONE, the FLUSH_DONE of the interrupted flush carries an
older tag and is dropped whenever it arrives, and the block waits for the FLUSH_DONE of the new FLUSH. Within the
bound of 15 later FLUSHes no stale FLUSH_DONE carries the awaited tag (*Strathspey-BCT specification*, section Flush
tag, gives the width and the argument). The block therefore never takes a FLUSH_DONE in place of its own, and every
READ accepted before its latest FLUSH has been completed or cancelled when it takes one.

The flush tag at each reset:

==============================================  =================================================================
Reset and when                                  Outcome
==============================================  =================================================================
``rst_n`` before a FLUSH is offered             The tag is kept. The FLUSH after the reset carries the tag of the
                                                latest accepted FLUSH plus 1.
``rst_n`` while a FLUSH is offered and not yet  The FLUSH is withdrawn and uses no tag. The FLUSH after the reset
accepted                                        carries the same tag.
``rst_n`` with the FLUSH transferred at the     The FLUSH was accepted, and the tag advances at that edge. The
edge at which the reset takes effect            FLUSH after the reset carries the next tag, and the interrupted
                                                FLUSH's FLUSH_DONE is dropped when it comes.
``rst_n`` while a FLUSH_DONE is owed            The tag is kept. The owed FLUSH_DONE carries an older tag than the
                                                FLUSH after the reset and is dropped whenever it comes.
``rst_n`` with the awaited FLUSH_DONE           The transfer takes place and the reset clears its effect. The
transferred at the edge at which the reset      block waits for the FLUSH_DONE of the FLUSH after the reset.
takes effect
``ring_rst_n`` alone, with ``rst_n`` high,      The tag is kept, and a FLUSH that is offered or a FLUSH_DONE that
at any time                                     is owed goes on as without the reset. A ring reset that overlaps a
                                                core reset is both resets together (rows below).
each alone, one right after the other, with no  The tag is kept, in either order and however soon the second
overlap at the pins                             reset is asserted after the first is released.
both together for at least 8 ``clk`` cycles,    The tag is set to 0, also when a FLUSH is transferred at the edge
at any time                                     at which the core reset takes effect. A FLUSH that is offered is
                                                withdrawn. The FLUSH after the reset carries tag 1.
both together for less than 8 ``clk`` cycles    The tag is set to 0 or kept. Either is safe, because no FLUSH_DONE
                                                is owed across the overlap.
==============================================  =================================================================

Both resets are together when both pins are low at the same time, for however short a time. Any such overlap
counts as both resets together for the rule that no FLUSH_DONE is owed across them. For the power-up reset both pins
must be low together for at least 8 ``clk`` cycles, and each for its own minimum. An overlap shorter than that may
set the tag to 0 or leave it as it was, and either is safe under that rule, because the block then takes the
FLUSH_DONE that echoes the tag of its next FLUSH, whatever that tag is.

Each reset alone keeps the tag at any time, and so do two resets given one right after the other with no overlap at
the pins, in either order. Alone means with the other pin high throughout, so a ring reset given while ``rst_n`` is
low is both resets together, however short the overlap. The tag is cleared only after both reset synchronizers have
been in reset at four ``clk`` edges in a row, and such a pair gives at most three (*Strathspey-BCT specification*,
section Flush tag).

The flush tag and the four flops that form its clear are on the scan chains. After scan shift they hold shifted
data, so both resets must be given together, with both pins low for at least 8 ``clk`` cycles, before functional
use. Before the first power-up reset the tag is unknown (X in a four-state simulation).

While the core is in reset or sweeping, or has not had FLUSH_DONE, the ring interface answers busy to every request
for stations 1 to 15 and passes other frames on. STATUS and BUSY_COUNT live on the ``ring_clk`` side, are answered
at any time and are cleared by the ring reset. A request that was open when the core reset began is answered busy,
unless the ring side had already sampled its acknowledge while the core was ready, and then it gets the core's answer
(specification, section Resets during a configuration frame). Either way it may have taken effect, and the core reset
clears its effect. Each reset can be given alone at any time, or both together, and any overlap of the pins counts
as both together.

Release 1.2 base
----------------

The 1.2 base has the same ports, widths and registers. Only the flush differs:

* Its FLUSH carries 0 in bits 61:0, and it ignores bits 61:0 of a FLUSH_DONE. It takes the first FLUSH_DONE
  transferred at edge A or later, whichever FLUSH it answers, so after a second core reset during a flush it can
  take the interrupted flush's FLUSH_DONE in place of its own.
* Its backend must keep a rule that release 1.3 withdraws. From the edge at which it accepts a FLUSH until that
  FLUSH's FLUSH_DONE has been transferred, it accepts no READ (it holds ``be_ready`` low while a READ is offered).
  Without it, a third core reset can let an old READ_DONE be accepted as the fill of a new READ of the same id,
  block and sectors (*Strathspey-BCT design review*, R3-1). The bound of 15 later FLUSHes and the rule on both
  resets do not apply.
* ``rst_n`` clears every ``clk`` register, and both resets together do what each does alone.

A backend built for release 1.3 works with the 1.2 base if it also keeps the withdrawn rule. A backend that answers
with bits 3:0 of FLUSH_DONE at 0, as a 1.2 backend may, does not work with release 1.3. The first FLUSH after
power-up carries tag 1, so its FLUSH_DONE is dropped and ``lk_ready`` stays low.