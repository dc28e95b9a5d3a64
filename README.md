# Strathspey-BCT

Strathspey-BCT is the block-cache tag and hit/miss pipeline of a storage DPU, in ASAP7 at 900 MHz. It takes one
lookup per cycle from the NVMe front end on the west edge, finds the 4 KB block in one of four tag banks (256 sets
of eight ways, one 256x64 tag SRAM per way), and returns an 80-bit descriptor naming the DRAM slot on the east
edge. Misses are tracked in each bank's MSHR file, leave as backend reads on the east edge through a 64x64 FIFO,
and come back as fill completions on the west edge. The top `bct_top` places one hardened bank partition
`bct_bank` four times; 41 SRAMs in all.

Release 1.3 gives each FLUSH a tag that its FLUSH_DONE echoes, so the backend may accept READs while a FLUSH_DONE is
owed. It is made as a functional ECO of the routed 1.2 top (`eco/`); the 1.2 sources stay in the tree and still build
the 1.2 top.

![ECO top layout: the four bank slices with their eight tag SRAMs each, the volume table SRAMs in the west strip and the backend FIFO in the east strip; the cells that the ECO added in red](doc/images/bct_top_eco.png)

## Targets and results

Figures come from `make signoff` run from a clean checkout of commit `2244ff8` (runs/release-1.3.rst), which rebuilt
the bank layout `8151aa584417` and the 1.2 top `d49290d96e7a` byte for byte, made the ECO top `443c1bbe36a9`, and
gave SIGNOFF PASS on all three; `signoff run --release` passes on the bank and the ECO top. The commits after it
change documents, CI's equivalence job of the placed bank and the patched bench's four-state runs, none of them a
design source or an input of `make signoff` (release notes, Release 1.3).

| Target (statement of work) | Limit | Bank | Top 1.3 (ECO) | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 30 checks (1.2 top: PASS, 29) | sign-off runs, and `--release` on the bank and the ECO top |
| Core clock 900 MHz, setup at SS with 33 ps uncertainty and 5% OCV | slack >= 0 | +36.7 ps | +22.9 ps (1.2: +81.5) | sign-off slack |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +11.1 ps | +10.9 ps | sign-off slack |
| Flat timing across both levels, both modes | slack >= 0 | | setup +33.8 ps, hold +31.0 ps at SS, +10.8 ps at FF | `make eco-flat-timing` |
| Partition budgets, one set for all four positions | within budget | split by port group (spec, Bank port budgets) | all 9,936 pin checks pass; worst margins +28.4 ps setup, +27.1 ps hold | `make eco-budgets` |
| Skew between the levels (spec, Skew between the levels) | <= 33 ps | | banks' latest registers 1.3 to 13.4 ps before the top's latest clock pin; bank pins within 16.2 ps | `make eco-own-checks` |
| Top's Liberty views against flat timing, SS, TT and FF, both modes | no arc looser by > 5 ps | | 21,672 arcs, none looser by more than 5 ps | `make eco-model-vs-flat` |
| ECO size (own bounds) | 250 added, 10 removed, 0 moved, 600 nets | | 175 added, 4 removed, 0 moved or resized, 412 nets routed again | sign-off frozen, `eco/changes.txt` |
| ECO netlist against the RTL | equal to 1.3, differs from 1.2 in the flush logic only | | proved; 47 unproved points against 1.2, all in the flush logic | `make eco-equiv`, `make eco-equiv-base` |
| Scan shift at 100 MHz | timed, chains flushed | 4 chains of 1,246 or 1,247 flops | 20 chains, 4 own of at most 2,000 (chain 19: 1,997) | own check, sign-off shift mode |
| Hit latency, west to east, every bank | <= 11 cycles | 11 in each bank | 11 in each bank on the final netlist | sign-off gatesim |
| Throughput, hits spread across banks | 1 lookup per cycle | 1.000 | 1.000 | bench workload |
| Outline 1.3 : 1 | frozen at RTL freeze | 291.33 x 62.37 um | 332.046 x 255.42 um | sign-off goals |
| Utilization | 53% +- 2 | 54.57% | 50.43% (miss; 1.2: 50.19%) | own check |
| Routing layers | M6 / M7 | M6 | M7 | sign-off routing |
| SLVT share | <= 32% | 6.4% | 3.0% | own check |
| Static IR drop (1% bank, 2% top, 3% summed) | per rail | 0.55% | sum 1.31% VDD, 1.34% VSS | sign-off ir, own check |
| Mutants (sign-off draw) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 | sign-off mutants; the top's four survivors proved equivalent on the 1.3 RTL (`make eco-formal`, `make eco-formal-fill-queue`), the bank's three by `make formal` |
| Cells as placed | about 119,000 | 28,325 each | 21,572 own; 134,872 whole (+13.3%) | sign-off placement |

## Status

- **Closed:** the specification, interface and review table (every row covered, the release 1.3 change review and
  the review of the changed specification included); the Murphi models, with the 1.3 model of the flush tag and the
  1.2 model without the withdrawn rule (`make eco-model`, `make model-mshr-protocol-norule`); the RTL of release 1.2
  and the top's 1.3 patch; the testbench (twelve runs; the 1.3 bench adds six `flush_reset` cases), coverage and
  the proofs of the surviving mutants at 1.2 and 1.3; the bank, the 1.2 top and the ECO top signed off; the ECO's
  frozen table, change list and equivalence against both RTLs; flat timing, budgets, the skew between the levels,
  the IR sum, the views and their checks on the ECO layout; CI; release 1.3 (doc/release_notes.rst).
- **Open:**
  - Own check: the top's utilization, 50.43% after the ECO (50.19% at 1.2), under its 53% +- 2 target, because the
    frozen bank shape, the four banks stacked and the 1.3:1 outline fix the strips.
  - Every bank pin lies in a gcell that a bank edge cuts (`make check-bank-gcells` fails).
  - The top's clock tree branches to the banks near its root, so about 42 ps of derate at SS falls on every crossing;
    the budgets carry it.
  - The insertion delay arcs of the top's Liberty views carry no derate and are not compared with flat timing.
  - The ECO top's setup slack is +22.9 ps against +81.5 ps at 1.2: the tag is kept in the east strip and compared in
    the west strip, and the path crosses the north channel. The layout has no spare cells for a later metal-only ECO.
  - A clear of the tag after three edges instead of four also passes the bench. The patched bench's twelve runs pass
    in the four-state simulator too (`make eco-bench-sim`, run after the clean sign-off, not part of it).
  - The design is 13.3% over the cell estimate. The hit latency equals its bound. With 10% misses the mixed runs give
    0.90 lookups per cycle (no limit applies).
  - Sign-off's DRC deck samples part of each level's windows.

## Building

Needs the machine's `signoff` command (the project's sign-off), the four installed tools named in
[tools/README.rst](tools/README.rst) with their versions and the step each one runs, OpenROAD, KLayout, Verilator and
the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make ci` | the test command: all bench runs, sign-off function groups at both levels and on the release 1.3 top, the patched bench in the four-state simulator with its bad copy, the bank through placement with its checks, equivalence of the placed netlist, early sign-off of both levels |
| `make bench` | the twelve testbench runs (twenty-two scenarios) on the RTL |
| `make queue-unit` | the ingress queue's unit bench against its reference model |
| `make formal`, `make formal-fill-queue` | the proofs of surviving mutants and their lemmas, each also run on a fault it must refute (SymbiYosys) |
| `make model` | the two Murphi models (needs the Debian package rumur; outside CI) |
| `make bank-gds bank-views` | the bank from RTL to GDS and its views for the top |
| `make top-gds` | the top from RTL to the assembled GDS |
| `make signoff` | both levels from a clean checkout to GDS, then sign-off of each level, flat timing, budgets, own checks, views, the views' SDC against sign-off and the Liberty views against flat timing; then the ECO top of release 1.3 from the routed 1.2 top and the same steps on it; it ends with both own-check steps failing on the top's utilization (see Status) |
| `make eco-gds`, `make eco-changes` | the ECO top of release 1.3 from the routed 1.2 top, and its change list against the base |
| `make eco-bench`, `make eco-third-reset-base` | the twelve runs of the patched bench on the 1.3 RTL, and the third-reset case that must fail on the 1.2 RTL |
| `make eco-equiv`, `make eco-equiv-base` | equivalence of the ECO netlist with the 1.3 RTL, and the points left unproved against the 1.2 RTL |
| `make views` | the hand-off views of both levels in `build/views`, after the sign-off runs |
| `make budgets`, `make boundary-report` | the partition budget check and the report of every bank crossing |
| `make own-checks` | the project's own checks that sign-off does not make |
| `make clock-groups` | the top's clock insertion delay at SS for each group of sinks: bank clock pins, the banks' registers by their views, top flops, volume table SRAMs and the FIFO |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, fields, registers and outcomes
- [doc/integration.rst](doc/integration.rst): hand-off views, budgets, flat timing and IR, integration notes
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/verification.rst](doc/verification.rst) and [doc/model.rst](doc/model.rst): test plan and protocol models
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.3, 1.2, 1.1 and 1.0
- [runs/runs.rst](runs/runs.rst): the runs table and the records of runs that decided something
