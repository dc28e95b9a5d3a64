Partition budgets at their causes
=================================

Release 1.0 passed sign-off at both levels, but the top kept to the bank's one set of port budgets in no position:
695 of 9,936 pin checks failed, by up to 217.2 ps of setup (``u_bank0/miss_valid``) and 55.7 ps of hold
(``u_bank0/hit_data[60]``). This record gives the runs that took the check to a pass, cause by cause. The method of
the check and the boundary report, and their tables on the final layouts, are in *Strathspey-BCT integration notes*,
section Partition budgets in place, and the budgets with their arithmetic in the specification, section Bank port
budgets. All runs are of the top on its flow with 8 threads unless named; the layouts are reproduced byte for byte by
the same commit.

Causes and fixes
----------------

* **Bank outputs through the egress merges.** ``hit_*`` and ``miss_*`` ran through the queues' bypass, the pair
  merges and the FIFO's write port in one cycle. The queues lost their bypass (commit ``7b63db5``), so every bank
  output goes straight into a queue register; the hit latency became 11 cycles, the bound. On the first top built on
  it (signed 1.0 bank) descriptor setup fell from 687-758 to 451-578 ps and backend setup from 818-864 to 364-572 ps.
  The bench's 18 runs passed, with workload 1.000 and mixed 0.898 and 0.907 lookups per cycle.
* **Chain exits.** ``u_bank3``'s configuration chain entered the egress station 207 um north, and the bank chains
  ran 240-260 um to the scan ports on the north edge. A hop register of the egress now takes the chain beside
  ``u_bank3`` (``c14ae6f``), and the scan ports of the bank chains moved beside their banks (``18252e2``): the
  configuration exit fell from 782.6 to 232.4 ps and the scan group from 818.9 to 583.5 ps.
* **Lookup and fill inputs.** The worst paths started at the ingress queue's count or read pointer and fanned out
  through a decode to the 90-bit mux, 7 to 10 cells. A registered empty flag (``c14ae6f``) moved the worst start to
  the read pointer; a one-hot read position and an empty flag for each half of the bus (``90402fe``) took the
  lookup group from 741 to 624 ps, for 76 flops (the top's chains now hold 7,975 of their 8,000 places, so a
  registered head, tried first, did not fit). The drivers of each bank's lookup and fill pins were put in a band by
  its west edge (``6aa7b5b``): the farthest driver on the final layout is 44 um from its pin, against 98 um.
* **Inputs without reconvergence credit.** The check derated the top's shared clock path on inputs (``6f41d8e``).
  On the 1.0 layouts that took 22 pin checks out of the failures; the outputs already had the credit.
* **Hold at the boundary.** A top register that takes a bank output with only wire is clocked about 40 ps after the
  bank's launch at the early side, the 5% derate on about 450 ps a side of unshared clock. The budgets give the bank
  outputs negative minimum delays, met by the bank's own hold repair.

The split was derived in two rounds with ``scripts/derive_budgets.py`` (``02ce2d2``). After the first round only
four pin checks failed (``u_bank3/fill_ready`` hold, -13.6 ps); after the second, on the bank implemented again
(setup +22.5 ps, hold +12.3 ps in its own flow, 28,325 cells) and the top built on its views, every check passed.

Results
-------

``make budgets`` on the final layouts (top DEF ``4c2e0daebeed``, bank DEF ``8151aa584417``)::

    func setup SS: worst margin +17.0 ps at u_bank0/fill_data[25] (fill)
    func hold SS: worst margin +20.7 ps at u_bank3/cfg_out_data[40] (configuration)
    func hold FF: worst margin +25.7 ps at u_bank0/scan_out[0] (scan)
    PASS budgets: 9936 pin checks in 4 positions within budget

=======================  =================================  =================================
Figure                   Release 1.0                        Release 1.1
=======================  =================================  =================================
pin checks over budget   695 of 9,936                       0 of 9,936
worst setup margin       -217.2 ps (``miss_valid``)          +17.0 ps (``fill_data``)
worst hold margin        -55.7 ps (``hit_data``)             +20.7 ps (``cfg_out_data``)
top cells (final)        21,412                             21,752
bank cells (final)       27,189                             28,325
top setup, sign-off      +75.4 ps                           +9.6 ps (``be_ready`` to the FIFO)
flat timing setup, SS    +38.1 ps                           +7.0 ps
=======================  =================================  =================================

The top's worst setup path is now the backend port's ready into the FIFO's read enable, a path of the top's own
budget (560 ps outside on ``be_ready``), not a bank crossing.

Tried and set aside
-------------------

Each was run on the flow and measured; the figures are in the integration notes.

* Placement regions that held the port registers of each bank (queue entries) on either strip: the placer keeps
  other cells out of a region, and the ingress or egress that they displaced cost 100 to 800 ps of setup at placement
  or crowded the north channel (global route over capacity near x = 40 to 65 um). Only the pin drivers are guided.
* The egress queue entries clocked with the bank's launch through a buffer of their own per bank: 2,661 hold buffers,
  mostly on the merge logic after the entries.
* Each bank's clock pin moved onto the register tree next to its west registers: the derate cost fell at one bank and
  ``u_bank3``'s lookup figures grew by about 90 ps.
* The west strip at 25.65 um, so that the bank's west edges lie on gcell lines: the east edges stay 0.06 um inside a
  gcell, and global routing overflowed there. The router's gcell is fixed at 0.57 um by the track pitches, so no
  bank position within the frozen width clears both edges; ``make check-bank-gcells`` fails on every layout and stays
  open.

Not done
--------

* The top's clock tree still branches to the banks' clock pins at or near its root; the tree builder gives no control
  of where branches form, so the unshared clock path and its derate cost (41.8 to 42.6 ps at SS) stay.
* The budget split depends on the bank's hold repair of its outputs, and the configuration outputs leave the bank
  14.7 ps of margin on the layout they were derived from, under the 15 ps rule.
