# Strathspey-BCT

Strathspey-BCT is the block-cache tag and hit/miss pipeline of a storage DPU, in ASAP7 at 900 MHz. It takes one
lookup per cycle from the NVMe front end on the west edge, finds the 4 KB block in one of four tag banks (256 sets
of eight ways, one 256x64 tag SRAM per way), and returns an 80-bit descriptor naming the DRAM slot on the east
edge. Misses are tracked in each bank's MSHR file, leave as backend reads on the east edge through a 64x64 FIFO,
and come back as fill completions on the west edge. The top `bct_top` places one hardened bank partition
`bct_bank` four times; 41 SRAMs in all.

Release 1.4 puts spare cells into the signed layouts of both levels, so that a later change can be made in metal alone,
and runs the flow's DRC deck on the whole die (`spare/`). It changes no RTL. The spares go into the routed 1.2 bank and
the routed 1.3 ECO top, which holds the 1.4 bank. Release 1.3 gave each FLUSH a tag that its FLUSH_DONE echoes, as a
functional ECO of the routed 1.2 top (`eco/`); the 1.2 and 1.3 sources stay in the tree and still build their layouts.

![1.4 top layout: the four bank slices with their eight tag SRAMs each, the volume table SRAMs in the west strip and the backend FIFO in the east strip; the top's spare cells in red](doc/images/bct_top_spare.png)

![1.4 bank layout: the eight tag SRAMs along the north edge, the waiter SRAM at the south edge; the bank's fifteen spare groups in red](doc/images/bct_bank_spare.png)

## Targets and results

Figures come from `make signoff` run from a clean checkout of commit `817c9f5` into an empty build folder
(runs/release-1.4.rst). It rebuilt the three bases byte for byte (1.2 bank `8151aa584417`, 1.2 top `d49290d96e7a`,
1.3 ECO top `443c1bbe36a9`), made the 1.4 bank `577e1adc4402` and the 1.4 top `8a320975bd6e`, and gave SIGNOFF PASS
on both 1.4 levels; `signoff run --release` passes on both. Release 1.3's figures are in its record and the release
notes.

| Target (statement of work) | Limit | Bank 1.4 | Top 1.4 | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks (--release PASS) | PASS, 30 checks (--release PASS) | sign-off runs, and `--release` on both |
| Core clock 900 MHz, setup at SS with 33 ps uncertainty and 5% OCV | slack >= 0 | +37.5 ps (1.2: +36.7) | +22.4 ps (1.3: +22.9) | sign-off slack |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +11.1 ps | +10.9 ps | sign-off slack |
| Flat timing across both levels, both modes | slack >= 0 | | setup +33.5 ps, hold +31.0 ps at SS, +10.8 ps at FF | `make spare-flat-timing` |
| Partition budgets, one set for all four positions | within budget | split by port group (spec, Bank port budgets) | all 9,936 pin checks pass; worst margins +28.5 ps setup, +23.2 ps hold | `make spare-budgets` |
| Skew between the levels (spec, Skew between the levels) | <= 33 ps | | banks' latest registers 1.3 to 13.4 ps before the top's latest clock pin; bank pins within 16.2 ps | `make spare-own-checks` |
| Top's Liberty views against flat timing, SS, TT and FF, both modes | no arc looser by > 5 ps | | 21,672 arcs, none looser by more than 5 ps | `make spare-model-vs-flat` |
| Spare cells (spec, Spare cells) | kinds, groups and bound of the specification | 240 cells in 15 groups, 30 scan flops, 31.49 um2 (0.77% of the design cells); every design cell within 39.9 um of each kind (bound 45) | 179 cells in 11 groups, 14 scan flops, 24.35 um2 (0.56%); within 50.3 um (bound 60) | spare stage, `check-spares` |
| Spare stage (own bounds) | 0 moved; 300 / 250 added, 400 nets | 240 added, 0 removed, moved or resized, 53 nets routed again, wire +0.09% | 179 added, 0 removed, moved or resized, 55 nets, wire +0.09% | sign-off frozen |
| Final netlists against the RTL | equal, scan at its constants | 1.2 bank RTL: proved | patched 1.3 RTL: proved | sign-off equiv and rtl |
| Scan shift at 100 MHz | timed, chains flushed | 4 chains of 1,246 or 1,247 flops; 30 spare scan flops tied off | 20 chains, 4 own of at most 2,000 (chain 19: 1,997); 14 spare scan flops tied off | own check, sign-off shift mode |
| Hit latency, west to east, every bank | <= 11 cycles | 11 in each bank | 11 in each bank on the final netlist | sign-off gatesim |
| Throughput, hits spread across banks | 1 lookup per cycle | 1.000 | 1.000 | bench workload |
| Outline 1.3 : 1 | frozen at RTL freeze | 291.33 x 62.37 um | 332.046 x 255.42 um | sign-off goals |
| Utilization, without and with spares | 53% +- 2 | 54.57%, 54.75% | 50.43% (miss), 50.63% | own check |
| Routing layers | M6 / M7 | M6 | M7 | sign-off routing |
| SLVT share | <= 32% | 6.3% | 3.0% | own check |
| Static IR drop (1% bank, 2% top, 3% summed) | per rail | 0.55% | sum 1.31% VDD, 1.34% VSS | sign-off ir, own check |
| DRC, sampled | no marker | 42 of 210 windows | 177 of 884 windows | sign-off drc |
| DRC, flow's deck beside sign-off | no marker new against the base | whole die: 55,568 markers, 11,170 the kit's own layouts (by master), 44,398 of 9 rules with causes; 225 new against the base (210 the spare masters' own, 15 on routed wires) | whole die: 170,936 markers, 17,171 the kit's own, 153,765 of 13 rules with causes; 220 new (182 and 38) | `make drc-die-levels`, `make drc-die-stage` (runs/drc-die-1.5.rst) |
| Mutants (sign-off draw) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 | sign-off mutants; survivors proved equivalent (`make formal`, `make eco-formal`) |
| Cells as placed | about 119,000 | 28,565 each with spares | 21,751 own with spares; 136,011 whole (+14.3%) | sign-off placement |

## Status

- **Closed:** the specification, interface and review table (every row covered, the release 1.4 change review
  included); the Murphi models; the RTL of release 1.2 and the top's 1.3 patch; the testbench, coverage and the
  proofs of the surviving mutants; the spare cells of both levels, in the specification first (kinds, counts, groups,
  bound, ties, chains, clocking, what a metal-only ECO may change) and put into the routed layouts by a scripted stage
  that moves no cell; the 1.4 bank and top signed off, with their frozen tables; flat timing, budgets, the skew
  between the levels, the IR sum, the views and their checks on the 1.4 layouts; the spare distance check and the
  changed utilization and scan checks, each with its bad input; CI; release 1.4 (doc/release_notes.rst).
- **Open:**
  - Own check: the top's utilization, 50.43% without its spares (50.63% with them), under its 53% +- 2 target,
    because the frozen bank shape, the four banks stacked and the 1.3:1 outline fix the strips. Spares cannot close
    it: the lower bound is judged without them.
  - The requirement asked for spare flops with tied clocks; sign-off's constrained check refuses a register clock
    pin without a clock, so they hang on `clk` leaves, and the scan check's exemption asks for that instead.
  - DRC with the flow's deck: the 1.4 bank has 225 markers that its base lacks and the top 220, on the whole die as
    in the changed windows. 210 and 182 are the kit's own layouts of the spare masters (TIEHIx1, TIELOx1, SDFHx1,
    DFFASRHQNx1, the same markers that each carries when placed alone and that the design's own instances carry); 15
    and 38 are on routed wires, of three rules that the router does not know and that the bases break throughout.
    None is fixed. Every marker of the whole die is listed by class, the others by rule with a place and a cause
    (runs/drc-die-1.5.rst).
  - The 1.5 bank (GDS `dc49b55e2d4d`) has 4 markers that the 1.4 bank lacks, two places of M4.S.5 (line ends on
    adjacent M4 tracks that run side by side for 1 nm, a rule that the router does not know), both on nets that its
    metal-only stage routed again; `make drc-die-metal` fails on them.
  - Every bank pin lies in a gcell that a bank edge cuts (`make check-bank-gcells` fails).
  - The top's clock tree branches to the banks near its root, so about 42 ps of derate at SS falls on every crossing;
    the budgets carry it.
  - The insertion delay arcs of the top's Liberty views carry no derate and are not compared with flat timing.
  - The top's setup slack is +22.4 ps (+81.5 ps at 1.2): the flush tag's path of release 1.3 crosses the north channel.
  - A clear of the flush tag after three edges instead of four also passes the bench.
  - A group of spares takes a fix of up to twelve gates and two registers; a fix of release 1.3's size needs four
    groups or more. The spare check does not count spare scan flops against their chain's room.
  - The design is 14.3% over the cell estimate with its spares (13.3% without). The hit latency equals its bound.
    With 10% misses the mixed runs give 0.90 lookups per cycle (no limit applies).
  - Sign-off's DRC check judged its sampled windows of each level (42 of 210 in the bank, 177 of 884 in the top) and
    passes. The flow's deck judged the whole die of each level (section DRC windows below).

## DRC windows

Each DRC check judges its own part of the die:

| Check | Windows it judges | Record |
|---|---|---|
| sign-off's DRC (the machine's `signoff`) | sampled windows of 10 um: 42 of the bank's 210, 177 of the top's 884 | runs/release-1.4.rst |
| the flow's deck in tiles (`make drc-die-levels`) | the whole die of the 1.4 bank, the 1.5 bank and the 1.4 top (the top with its banks from their abstract), in tiles of 40 um with a 2 um halo; ACTIVE.LUP.1, GATE.AUX.2 and ACTIVE.AUX.3 on the whole die | runs/drc-die-1.5.rst |
| tiled against flat (`make drc-die-tiles`) | three windows of 12 um on each level, one on a marker joined across a tile edge; the whole die of both 1.4 levels against their flat runs | runs/drc-die-1.5.rst |
| changed windows (`make drc-die-windows`) | every window where a 1.4 layout differs from its base: 13 in the bank, 11 in the top | runs/release-1.4.rst |
| 1.4 stage markers (`make drc-die-stage`), 1.5 against 1.4 (`make drc-die-metal`) | the whole die, by rule and place | runs/drc-die-1.5.rst |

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
| `make signoff` | release 1.4: the three bases from a clean checkout, checked byte for byte against the released DEFs, the spare stages and the 1.4 bank's views, then sign-off of the 1.4 bank and top, flat timing, budgets, own checks, views, the views' SDC against sign-off and the Liberty views against flat timing on the 1.4 layouts; it ends with the own-check step failing on the top's utilization (see Status) |
| `make signoff-1.3` | the release 1.3 sign-off: the 1.2 levels and the ECO top, each signed off with its downstream steps |
| `make spare-bank-gds spare-bank-views spare-top-gds` | the spare stages on the routed 1.2 bank and the routed 1.3 ECO top, and the 1.4 bank's views |
| `make drc-die-levels`, `make drc-die-levels-bad` | the flow's KLayout deck on the whole die of the 1.4 bank, the 1.5 bank and the 1.4 top, in tiles, six runs of one thread at a time (about 25 minutes a level), with every marker sorted into the kit's own (by master) and the others (by rule, with a place and a cause); and its bad input (a rule without a cause) |
| `make drc-die-tiles`, `make drc-die-tiles-bad`, `make drc-die-halo-bad` | the tiled markers against flat runs on three windows a level, and the bad inputs of the check (pieces left apart at tile edges) and of the tiles' reach guard (a halo of 0.5 um) |
| `make drc-die-stage`, `make drc-die-metal`, `make drc-die-top-metal` | the markers that the 1.4 stages added, with their causes; the 1.5 bank against the 1.4 bank; the 1.5 top's own shapes against the 1.4 top's (bad input `make drc-die-top-metal-bad`) |
| `make drc-die`, `make drc-die-bad` | each 1.4 level against its base on the whole die, in tiles, and its bad input |
| `make check-spares`, `make check-spares-bad`, `make check-scan-spares-bad` | the spare distance check and its bad inputs (with `CHECK_BANK_DEF` and `CHECK_TOP_DEF` on the 1.4 layouts, as `make spare-own-checks` sets them) |
| `make spare-layout-images` | the layout pictures with the spares in red |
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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.4, 1.3, 1.2, 1.1 and 1.0
- [runs/runs.rst](runs/runs.rst): the runs table and the records of runs that decided something
