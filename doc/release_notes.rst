Strathspey-BCT release notes
============================

Release 1.0
-----------

Release 1.0 is built from the sources of commit ``b395098``; the commits after it, up to the tag ``v1.0``, change
documents only. It holds the RTL frozen at ``16c4bb0``, the bank layout that passed sign-off at that commit (DEF
``05d0c8ba0d64``), and the top routed on that bank (DEF ``bf0f882a0a37``). ``make signoff`` from a clean checkout
gives SIGNOFF PASS at both levels, and ``signoff run --release`` passes on each level (run record *Release 1.0*).
The partition budgets and two of the own checks fail, as listed below.

Contents
~~~~~~~~

* RTL of ``bct_top`` and ``bct_bank`` with ``MSHR_ENTRIES`` = 8, SRAM models and the clock gate wrapper.
* The self-checking testbench with eighteen runs, and the two Murphi models of the MSHR protocol and the bank
  pipeline.
* Constraints by mode (``func``, ``shift``) for both levels.
* The flow of both levels from synthesis to the assembled GDS, with scan, floorplan, power grid, clock tree, routing
  and the repair of the routed layout on extracted wires.
* The hand-off views built by ``make views``: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both
  levels (*Strathspey-BCT integration notes*, section Hand-off views).
* Flat timing of both levels (``make top-flat-timing``), the IR sum of both levels (``make check-ir-sum``), pin
  orders (doc/pins) and the partition budget check (``make budgets``).

Known limits
~~~~~~~~~~~~

================================  ==================================================  ==================================
Limit                             Figure                                              Run
================================  ==================================================  ==================================
Lookup rate with misses           0.903 and 0.909 lookups per cycle with 10% misses   ``make bench``, mixed seeds 1, 2
                                  (no limit applies, review row LF-6)
Cell count against the estimate   130,168 placed cells against about 119,000 (+9.4%)  runs/top-closure.rst
Top utilization                   50.19%, under the 53% +- 2 target (own check        ``make own-checks``
                                  fails)
Partition budgets                 the top uses up to 217 ps more than the bank's      ``make budgets``
                                  outside budget (``miss_valid``), and leaves hold
                                  up to 56 ps short (``hit_data``)
DRC                               the deck samples 177 of the top's 884 windows       release runs
                                  and 42 of the bank's 210
FLUSH_DONE                        names no FLUSH; the backend must accept no READ     ``flush_reset`` and its probe
                                  while one is owed (review row R3-1)
Liberty views                     estimates where paths touch the typical-only SRAM   sign-off slack notes
                                  models; the top's timing model leaves out the
                                  exceptions between ``clk`` and ``ring_clk``
Sign-off's bench                  twelve of the eighteen runs (its limit); the six    doc/verification.rst
                                  runs of the third review are outside its coverage,
                                  mutants and gate-level runs
================================  ==================================================  ==================================
