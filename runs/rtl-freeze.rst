RTL freeze
==========

The RTL is frozen at commit ``16c4bb0``. Later RTL changes need a reason from a report, a review or a failing test,
and are recorded here.

The freeze follows a bench that reaches 100% of lines and branches at both levels (two exclusions, each with its
reason in the sign-off configuration), catches 29 of 30 and 17 of 20 mutants at the top and 27 of 30 and 19 of 20
in the bank, and a bank that passes sign-off on this RTL (bank-signoff.rst). Coverage is part of CI from here on.

``MSHR_ENTRIES`` is 8 (sizing.rst).

===================  ==============  ====================  ==========================================
Level                Synthesized     Placed (final)        Source
===================  ==============  ====================  ==========================================
bct_bank             23,167          27,189                bank sign-off run at ``16c4bb0``
bct_top (own)        16,233          21,412                top closure run (top-closure.rst)
whole, 4 banks       108,901         130,168               sum
===================  ==============  ====================  ==========================================

The whole design is 9.4% over the statement of work's estimate of 119,000 placed cells at the smallest legal MSHR
file. Most of the excess is in the top, whose queues hold most of its registers. On R16 the top had 26,883 placed
cells and the whole design 135,639 (14% over); the scan reorder of the top closure took out about 4,500 hold
buffers. Nothing was padded or cut.

The outline that 53% utilization gives, as the flows derive it from the frozen netlists (the derivation is in the
specification, section Floorplan):

=======================  ==================  ==========================================
Item                     Size                Run
=======================  ==================  ==========================================
bank                     291.33 x 62.37 um   bank sign-off run (231 rows of 0.27 um)
top die                  332.05 x 255.42 um  top run R16 (1.300:1)
west strip               24.192 um           top closure (25.60 um on R16)
east strip               16.524 um           top closure (14.96 um on R16)
north channel            5.13 um             top run R16
gap between banks        0.27 um             top run R16 (one row, closed to routing)
=======================  ==================  ==========================================

Utilization on these outlines: bank 54.03%, top 53.46% on R16 and 50.19% after the top closure (own check, cells,
taps and macros over the core, less the banks at the top). The top is now under 53% minus 2 points
(top-closure.rst, section Utilization). Both floorplan scripts take these outlines as given numbers.

No RTL change was made after the freeze until release 1.0. The third review (doc/design_review.rst, rows R3-1 to
R3-3) was closed with interface rules and bench runs only.

Changes for release 1.1
-----------------------

The partition budget check of release 1.0 failed in every position (run record *Partition budgets at their causes*),
and its worst paths gave the reasons for three changes to the top's RTL. The bank's RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Change
     - Reason
   * - ``7b63db5``
     - the egress queues lose their bypass, so every bank output goes straight into a top register; hit latency
       10 -> 11 cycles (bound 11)
     - ``hit_*`` and ``miss_*`` ran through the bypass, the merges and the FIFO's write port in one cycle, up to
       217 ps over budget
   * - ``c14ae6f``
     - a hop register of the egress takes the configuration chain beside ``u_bank3``; the ingress queues' empty
       flag is a register
     - the chain exit from ``u_bank3`` was 119 ps over budget (station 207 um away); the bypass select came from a
       decode of the count
   * - ``90402fe``
     - the ingress queues keep a one-hot read position and an empty flag for each half of the bus
     - the lookup inputs' worst path was the read pointer's decode and fan-out, 741 ps

The first change was reviewed before it was built (fourth review, rows R4-1 to R4-7), the others with the budget split
(fifth review, rows R5-1 to R5-8). After the changes the bench's runs pass in both simulators (now twelve runs that
carry all nineteen scenarios), the unit bench of the queue passes, and the sign-off runs of both levels give 100% of
lines and branches; the mutant figures are in *Strathspey-BCT verification*, section Coverage and mutants.

===================  ==============  ====================  ==========================================
Level                Synthesized     Placed (final)        Source
===================  ==============  ====================  ==========================================
bct_bank             23,333          28,325                bank sign-off run, release 1.1
bct_top (own)        16,752          21,752                top sign-off run, release 1.1
whole, 4 banks       110,084         135,052               sum
===================  ==============  ====================  ==========================================

The whole design is 13.5% over the statement of work's estimate of 119,000 placed cells, against 9.4% at release
1.0. The bank grew by 1,136 cells, mostly hold buffers on its outputs for the negative minimum delays of the budget
split, and the top by 340, mostly the selects and their drivers. Nothing was added to reach a size. The top's
utilization is limited by its frozen outline: the four banks stacked at their frozen shape and the 1.3:1 outline fix
the strips, and the top's cells fill 50.4% of them (own check on the final layout, against 51 to 55%).
