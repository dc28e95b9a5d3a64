# Strathspey-BCT

Strathspey-BCT is the block-cache tag and hit/miss pipeline of a storage DPU, in ASAP7 at 900 MHz. It takes one
lookup per cycle from the NVMe front end on the west edge, finds the 4 KB block in one of four tag banks (256 sets
of eight ways, one 256x64 tag SRAM per way), and returns an 80-bit descriptor naming the DRAM slot on the east
edge. Misses are tracked in each bank's MSHR file, leave as backend reads on the east edge through a 64x64 FIFO,
and come back as fill completions on the west edge. The top `bct_top` places one hardened bank partition
`bct_bank` four times; 41 SRAMs in all.

![Top layout: the four bank slices with their eight tag SRAMs each, the volume table SRAMs in the west strip and the backend FIFO in the east strip](doc/images/bct_top.png)

## Targets and results

Figures come from `make signoff` run from a clean checkout of commit `a8ba85a` (runs/release-1.2.rst), which
rebuilt the bank layout `8151aa584417` and the top layout `d49290d96e7a` byte for byte as in the working build and
gave SIGNOFF PASS at both levels; `signoff run --release` passes on each level. The commits after it change documents
and add a proof attempt under `tests/formal`, which no step of the build reads.

| Target (statement of work) | Limit | Bank | Top | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | sign-off runs, and `--release` on each level |
| Core clock 900 MHz, setup at SS with 33 ps uncertainty and 5% OCV | slack >= 0 | +36.7 ps | +81.5 ps | sign-off slack |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +11.1 ps | +10.7 ps | sign-off slack |
| Flat timing across both levels, both modes | slack >= 0 | setup +42.0 ps, hold +31.0 ps at SS, +11.0 ps at FF | | `make top-flat-timing` |
| Partition budgets, one set for all four positions | within budget | split by port group (spec, Bank port budgets) | all 9,936 pin checks pass; worst margins +29.1 ps setup, +23.6 ps hold | `make budgets`, doc/integration.rst |
| Skew between the levels (spec, Skew between the levels) | <= 33 ps | | banks' latest registers 0.1 to 13.1 ps before the top's latest clock pin; bank pins within 17.1 ps | `make check-clock-tree`, `make clock-groups` |
| Top's Liberty views against flat timing, SS, TT and FF, both modes | no arc looser by > 5 ps | | 21,648 arcs, worst 3.2 ps looser | `make model-vs-flat` |
| Scan shift at 100 MHz | timed, chains flushed | 4 chains of 1,246 or 1,247 flops | 20 chains, 4 own of at most 2,000 | own check, sign-off shift mode |
| Hit latency, west to east, every bank | <= 11 cycles | 11 in each bank | 11 in each bank on the final netlist | bench latency (demands 11), sign-off gatesim |
| Throughput, hits spread across banks | 1 lookup per cycle | 1.000 | | bench workload |
| Outline 1.3 : 1 | frozen at RTL freeze | 291.33 x 62.37 um | 332.046 x 255.42 um | sign-off goals |
| Utilization | 53% +- 2 | 54.57% | 50.19% (miss) | own check |
| Channels between partitions | <= 12 um | | 0.27 um between banks, 5.13 um north channel | floorplan |
| Routing layers | M6 / M7 | M6 | M7 | sign-off routing |
| SLVT share | <= 32% | 6.4% | 2.6% | own check |
| Static IR drop (1% bank, 2% top, 3% summed) | per rail | 0.55% | 0.79% with the banks drawing their own power; sum 1.31% VDD, 1.34% VSS | sign-off ir, `make check-ir-sum` |
| Mutants (sign-off draw) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 | sign-off mutants; every survivor except bank 28 proved equivalent at the ports (`make formal`, `make formal-fill-queue`) |
| Cells as placed | about 119,000 | 28,325 each | 21,401 own; 134,701 whole (+13.2%) | own checks |

## Status

- **Closed:** the specification, interface and review table (five reviews, every row covered); the Murphi models of
  the MSHR protocol and the bank pipeline (`make model`); the RTL at `MSHR_ENTRIES` = 8, frozen at `16c4bb0` and
  changed since only in the top for the partition budgets (runs/rtl-freeze.rst); the testbench (twelve runs carrying
  twenty-two scenarios, all inside sign-off), the queue's unit bench and the proofs of the surviving mutants; both
  levels routed and signed off; the partition budgets in all four positions; flat timing of both levels; the skew
  between the levels; the IR sum; pin orders, pictures and the hand-off views, with plain SDC that a views-only
  session matches to sign-off (`make check-views-sdc`) and Liberty views of both modes within 5 ps of flat timing at
  SS, TT and FF (`make model-vs-flat`); CI; release 1.2 (doc/release_notes.rst).
- **Open:**
  - Own check: the top's utilization is 50.19%, under its 53% +- 2 target, because the frozen bank shape, the four
    banks stacked and the 1.3:1 outline fix the strips. Nothing is added to reach it.
  - Every bank pin lies in a gcell that a bank edge cuts (`make check-bank-gcells` fails): the router's gcell is fixed
    by the track pitches and the frozen bank width is no multiple of it.
  - The top's clock tree branches to the banks near its root, so about 42 ps of derate at SS falls on every crossing;
    the budgets carry it as negative minimum delays on the bank outputs.
  - The insertion delay arcs of the top's Liberty views carry no derate and are not compared with flat timing
    (integration notes, Hand-off views).
  - Bank mutant 28 (a write RETRY that needs nine MSHR entries) has neither a killing test nor a proof; a proof with
    one set of the tag macros kept was undecided at 600 s (`make formal-attempts`). Top 99 is proved by an invariant
    of the RTL; its miter did not finish.
  - The design is 13.2% over the cell estimate. The hit latency equals its bound. With 10% misses the mixed runs give
    0.90 lookups per cycle (no limit applies). The backend must accept no READ while a FLUSH_DONE is owed (review row
    R3-1).
  - Sign-off's DRC deck samples part of each level's windows.

## Building

Needs the machine's `signoff` command (the project's sign-off), the four installed tools named in
[tools/README.rst](tools/README.rst) with their versions and the step each one runs, OpenROAD, KLayout, Verilator and
the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make ci` | the test command: all bench runs, sign-off function groups at both levels, the bank through placement with its checks, equivalence of the placed netlist, early sign-off of both levels |
| `make bench` | the twelve testbench runs (twenty-two scenarios) on the RTL |
| `make queue-unit` | the ingress queue's unit bench against its reference model |
| `make formal`, `make formal-fill-queue` | the proofs of surviving mutants and their lemmas, each also run on a fault it must refute (SymbiYosys) |
| `make model` | the two Murphi models (needs the Debian package rumur; outside CI) |
| `make bank-gds bank-views` | the bank from RTL to GDS and its views for the top |
| `make top-gds` | the top from RTL to the assembled GDS |
| `make signoff` | both levels from a clean checkout to GDS, then sign-off of each level, flat timing, budgets, own checks, views, the views' SDC against sign-off and the Liberty views against flat timing; at release 1.2 it ends with the own checks failing on the top's utilization (see Status) |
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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.2, 1.1 and 1.0
- [runs/runs.rst](runs/runs.rst): the runs table and the records of runs that decided something
