Release 1.7 testbench: three RTL faults
=======================================

Three faults of the 1.6 RTL each get a scenario in the top testbench, written from the *Strathspey-BCT interface*
note and the *Strathspey-BCT specification* at the top ports, with the bench's drivers, ring tasks and checkers.
Each scenario joins one of the twelve runs, so ``tb/tb.mk`` and the bench plusargs of both design descriptions
still list twelve, and the same twelve (``tb/tb.mk`` named the last run ``ring`` and now names it like the
descriptions). The bench commits are ``d44ddee`` and ``488895a``. The RTL is that of ``3aeaa66``, before any mend.

=================  ==============================================  =================================================
Scenario           Run                                             Rule (interface note unless named)
=================  ==============================================  =================================================
``salt_change``    ``reset_ring,volume_disable,salt_change``       Rules for the neighbours (a READ fetches data that
                                                                   includes every earlier write); Registers
``victim_window``  ``full,waiter_edges,write_queue_depth,``        specification, Pseudo-LRU and victims
                   ``victim_window``
``lookups_count``  ``ring,mshr_stall,lookups_count``               Registers (LOOKUPS counts lookups accepted on
                                                                   ``lk_*``)
=================  ==============================================  =================================================

What the scenarios do
---------------------

``salt_change`` holds ``hit_ready`` low and writes all sectors of block X of volume 90, which has never been enabled
(salt 0, so bank 0 set 77). The BYPASS stands on ``hit_*``. A ring write of VOLUME[90] then sets enable and salt
0x100, which moves X to bank 1 set 77, and a read of X follows the answer. Once the fill answer has been accepted
(or after 300 cycles) ``hit_ready`` rises. The read must be RELEASED in bank 1 set 77, and it and two later HITs
must return the written data. A refusal must be error code 1 with VOLUME[90] read back as 0, the read of X then
gets BYPASS, and after the drain the same VOLUME write must be accepted and a read of X must be RELEASED with the
written data. An answer held for 400 cycles makes ``hit_ready`` rise before the scenario waits further.

The check of the READ order now spans the banks for the READ's own block. It marks every WRITE or BYPASS write of
the block that was accepted before the first read in flight, in whichever bank its hash sent it, and fails if that
write's descriptor is accepted after the READ. Writes of other blocks in other banks stay free. It is active in
every run, and the other runs pass with it.

``victim_window`` runs five cases, each in a fresh set. Eight write-allocate misses fill ways 0 to 7, one at a time,
and reads of sector 0 in way order leave the tree at way 0. A write W of a new block and a read M of another then
enter k edges apart (k = 1 to 5), placed by pausing the front end and checked from the accept cycles. W must take
way 0, the tree's way. M must never take W's way. Up to 4 edges apart it must take the tree's way with W's way
filling (way 1) or the way after W's mark (way 4). At 5 edges the mark is seen, so it must take way 4. Both blocks
must then HIT.

``lookups_count`` warms 64 blocks, 16 a bank, and offers 400 HITs spread over the banks. After the 60th is
accepted it makes one VOLUME[81] write (enable, salt kept at 0, so no refusal rule applies), and in a second stream
three VOLUME[83] reads. LOOKUPS and the sum of the banks' LOOKUPS must each rise by exactly 400, and the ring
accesses must end before the stream does.

Results on the RTL before the mend
----------------------------------

``make bench`` (four build threads) at ``488895a`` ended ``9 passed, 3 failed``. Each failing run
failed only in its new scenario, and every other scenario printed ``SCENARIO PASS``. The first lines of each:

.. code-block:: text

   BENCH ERROR at 30187542 cycle 919: tag 0x1 (volume 90 block 0x4284d, opcode 1, sectors 0xff, kind 4): the READ of volume 90 block 0x4284d, allocated after this write, was accepted on be_* first
   BENCH ERROR at 30193097 cycle 924: tag 0x2 (volume 90 block 0x4284d, opcode 0, sectors 0xff, kind 2): slot 0xa68 sector 0 of volume 90 block 0x4284d holds volume 90 block 0x4284d sector 0 version 0, remote has version 1
   BENCH FAIL test=salt_change seed=1: 25 errors

   NOTE cycle 1058: victim window, read 1 edges after the write: W took way 0, M took way 1
   NOTE cycle 1261: victim window, read 2 edges after the write: W took way 0, M took way 0
   BENCH ERROR at 61846045 cycle 1261: victim window, read 2 edges after the write: M took way 0, which W write-allocated 2 cycles before
   BENCH ERROR at 61896040 cycle 1306: victim window, read 2 edges after the write, read of W's block: kind 2, expected 0
   NOTE cycle 2009: victim window, read 5 edges after the write: W took way 0, M took way 4
   BENCH FAIL test=victim_window seed=1: 6 errors

   BENCH ERROR at 41142461 cycle 2436: lookups count with a VOLUME[81] write: LOOKUPS rose by 402 over 400 lookups
   BENCH ERROR at 42702461 cycle 3840: lookups count with three VOLUME[83] reads: LOOKUPS rose by 403 over 400 lookups
   BENCH ERROR at 42812461 cycle 3939: LOOKUPS after the lookups count reads 869, expected 864
   BENCH FAIL test=lookups_count seed=1: 3 errors

The salt change follows the sequence of the fault, as a run with ``+trace`` shows: the read of X is accepted at
cycle 880, its READ leaves at 893 while the BYPASS waits, the READ_DONE comes at 909, the FILL_ANSWER at 917, then
the BYPASS at 919 and the RELEASED at 924. The 25 errors are the order check, eight stale sectors in the RELEASED
and eight in each of the two HITs. The victim window fails at 2, 3 and 4 edges, two lines each, and the sum of the
banks' LOOKUPS rose by 400 in both streams.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Run (new scenario last)
     - Old bench
     - New bench
     - Simulated, old and new
   * - ``full,waiter_edges,write_queue_depth,victim_window``
     - pass, 4.62 s
     - FAIL, 5.10 s
     - 60 us, 66 us
   * - ``reset_ring,volume_disable,salt_change``
     - pass, 2.19 s
     - FAIL, 2.68 s
     - 29 us, 33 us
   * - ``ring,mshr_stall,lookups_count``
     - pass, 2.55 s
     - FAIL, 3.40 s
     - 38 us, 46 us
   * - the nine other runs
     - pass
     - pass
     - unchanged

Both benches ran on the 1.6 RTL, the old one being the bench of ``3aeaa66``. The times are wall times on one
thread on a machine busy with other builds. The new scenarios add 4 to 8 us of simulated time
to their runs, so each run stays well inside 40 s at RTL (the longest run, ``reset_both,reset_release,ring_trip``,
took 15.3 s), and by the gate-level speed of the last sign-off (3.06 us a second) the three runs come to about 22,
11 and 15 s.

Each new scenario prints the same lines, trace included, alone, in its run and ahead of ``latency``, apart from the
absolute simulation time in ``BENCH ERROR`` lines and the ignored bits of a FLUSH_DONE.

Mends tried outside the tree
----------------------------

To see that the scenarios pass under a mend and not only fail without one, they were run on scratch copies of the
RTL with rough mends, which are not part of the tree and not proposed as the fix. LOOKUPS counted only when the
lookup leaves the west port register. The compare stage left out the ways hit or taken by the lookups two, three and
four cycles ahead. A salt change was refused, or its answer held, while any descriptor stood on ``hit_*``, or a READ
was held on ``be_*`` while one did. ``victim_window`` and ``lookups_count`` passed, M taking way 1 at 1 to 4 edges
and way 4 at 5. ``salt_change`` passed in all three forms, printing ``VOLUME[90] write refused while the write
descriptor waited``, ``no answer to the VOLUME[90] write 400 cycles after it was sent, hit_ready rises`` and, for
the held READ, a READ at cycle 1181 right after the BYPASS at 1180. An earlier form of ``lookups_count`` wrote a new
salt to VOLUME[81], and the rough refusal refused it, so the write now keeps the salt. The held answer and the held
READ were run with that earlier form, whose ``salt_change`` is the same but for the wording of one note, and the
refusal again with the bench of ``488895a``.

A case for bank mutant 25
-------------------------

The sign-off's mutant draw of the bank left mutant 25 alive. It inverts the filling bit of the MSHR stage's previous
tag write where the compare stage decides whether that write's way is taken, so a tag write with its filling bit
clear makes its way look filling to the lookup two cycles behind. No case had a non-allocating tag write in the
cycle before a miss of the same set. The bench commit ``455cb69`` adds four cases to ``victim_window``, each in a
fresh set. Way 0 is filled with sector 0 only and ways 1 to 7 with all sectors, and reads of sector 0 in way order
leave the tree at way 0. A write W of all eight sectors of way 0's block, a WRITE that adds sectors but neither
allocates nor marks, is followed 1 to 4 edges later by a read miss M of a new block. No way fills, so by section
Pseudo-LRU and victims of the specification M must take way 0, and the block of way 1 must still HIT.

We built the bench twice with ``make bench-build`` (two build threads each), once on the RTL at ``455cb69`` and
once on a copy of ``rtl/`` outside the tree in which only that inversion was made. On the copy, the run
``full,waiter_edges,write_queue_depth,victim_window`` failed only in ``victim_window`` and only at 2 edges, and the
scenario alone printed the same lines:

.. code-block:: text

   NOTE cycle 2358: victim window, read 2 edges after a write to a valid way: W wrote way 0, M took way 1
   BENCH ERROR at 63064812 cycle 2358: victim window, read 2 edges after a write to a valid way: M took way 1, where the tree names way 0 and no way is filling
   BENCH ERROR at 63133694 cycle 2420: victim window, read 2 edges after a write to a valid way, read of the block of way 1: kind 2, expected 0
   BENCH FAIL test=victim_window seed=1: 2 errors

On the RTL M took way 0 at every gap, the scenario printed ``SCENARIO PASS`` alone and in its run, and
``make bench`` passed all twelve runs. The run's simulated time went from 66 us to 67 us.

Only the filling-clear side of the mutant can be reached. A tag write with its filling bit set that is not an
allocation is never made, because the only such write is a read allocation and a write to a filling block writes no
tag, so the case for a filling way that looks usable was not written. A freeing write two cycles before a miss
would also show the mutant, but it was not driven. The sign-off's mutant run was not repeated, and the four-state
simulator was not run with the new cases.

Not run
-------

* The four-state simulator (``make bench-sim``), gate-level runs, coverage and mutants were not run with the new
  scenarios.
* No mended RTL was available, so no run shows the three scenarios passing on the RTL of release 1.7. The rough
  mends above stand in for it only as a check of the scenarios.
* Sign-off was not run.
