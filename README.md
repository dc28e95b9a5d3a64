# Strathspey-BCT

Strathspey-BCT is the block-cache tag and hit/miss pipeline of a storage DPU, in ASAP7 at 900 MHz. It takes one
lookup per cycle from the NVMe front end on the west edge, finds the 4 KB block in one of four tag banks (256 sets
of eight ways, one 256x64 tag SRAM per way), and returns an 80-bit descriptor naming the DRAM slot on the east
edge. Misses are tracked in each bank's MSHR file, leave as backend reads on the east edge through a 64x64 FIFO,
and come back as fill completions on the west edge. The top `bct_top` places one hardened bank partition
`bct_bank` four times; 41 SRAMs in all.

Release 1.6 is a derivative: a new layout of the 1.5.1 function with a wider bank. The bank grows from 291.33 um to
292.41 um into the west strip, so that both levels meet the 53% +- 2 utilization target, while the die, the top's
ports, pins and pin order stay as they were at RTL freeze. Both levels are laid out again from the RTL (the 1.2
sources with the 1.3 and 1.5 patches) with their spares (`flow/fp2.mk`, specification section Second floorplan).
Release 1.5.1 stays the design whose outlines are those of RTL freeze: it signed off the 1.5 top against the start of
its last change and removed the DRC places that the metal-only stage of release 1.5 had added. Release 1.5 added the
MSHR stall flag, bit 8 of MSHR_BUSY in each bank, as a metal-only change of the routed 1.4 bank on eight of its spare
cells (`eco/`). Release 1.4 put spare cells into the signed layouts of both levels, and release 1.3 gave each FLUSH a
tag as a functional ECO of the routed 1.2 top. The 1.2 sources and the patches stay in the tree, and every earlier
release still builds its layouts.

![1.6 top layout: the four wider bank slices with their eight tag SRAMs each, the volume table SRAMs in the 23.37 um west strip and the backend FIFO in the 16.27 um east strip; the top's spare cells in red](doc/images/bct_top_fp2.png)

![1.6 bank layout, 292.41 um wide: the eight tag SRAMs in four facing pairs along the north edge, the waiter SRAM at the south edge; the spare cells in red](doc/images/bct_bank_fp2.png)

## Targets and results

Figures come from `make signoff` run from a clean clone into an empty build folder (runs/release-1.6.rst). It
started at commit `bbcb53f` and stopped inside the build of the 1.5.1 bank, whose metal-only stage's proof of the
edited netlist ended INCONCLUSIVE; it went on at commit `04773c5`, which builds the frozen starts without that proof
(see Status), in the same clone and build folder. It rebuilt the five bases, the 1.5.1 bank `95ddb4ac36de` and top
`8a320975bd6e` and the fp2 layouts (bank `27d1e971bed3`, top `d8142ad1f088`) byte for byte against the released
DEFs, and gave SIGNOFF PASS on both fp2 levels under the release bars. All 11 of its steps passed. The tag `v1.6` marks `50486ff`. Release 1.5.1's figures are in its
record and the release notes.

| Target (statement of work) | Limit | Bank 1.6 | Top 1.6 | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, with the release bars | PASS, 29 checks, with `--release` | PASS, 30 checks, with `--release` | sign-off runs with `--release` in `make signoff` |
| Core clock 900 MHz, setup at SS with 33 ps uncertainty and 5% OCV | slack >= 0 | +16.8 ps (1.5.1: +38.5) | +12.9 ps (1.5.1: +22.4) | sign-off slack |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +11.8 ps (1.5.1: +11.1) | +9.5 ps (1.5.1: +10.9) | sign-off slack |
| Utilization, design cells alone and with spares | 53% +- 2, lower bound without spares | 54.33%, 54.51% | 51.06%, 51.26% | own check (`make fp2-own-checks`) |
| Outline 1.3 : 1 (derivative: bank widened, die kept) | die frozen at RTL freeze; bank 292.3 to 295.1 um | 292.41 x 62.37 um (18,237.6 um2) | 332.046 x 255.42 um; ports, pins, pin order and outline unchanged from 1.5.1 | sign-off goals and frozen check |
| Bank pins clear of the gcells that the bank edges cut | none in a cut gcell | | 0 of 1,664 pins | `make check-bank-gcells` in the own checks |
| Flat timing across both levels, both modes | slack >= 0 | | setup +0.6 ps, hold +28.5 ps at SS, +5.2 ps at FF; shift setup +1,115 ps | `make fp2-flat-timing` |
| Partition budgets, one set for all four positions | within budget | budgets unchanged (spec, Bank port budgets) | all 9,936 pin checks pass | `make fp2-budgets` |
| Skew between the levels (spec, Skew between the levels) | <= 33 ps | view's insertion delay -0.2 ps off the layout's | bank pins within 4.6 ps; banks' latest registers 5.9 to 10.5 ps before the top's latest | own check |
| Top's Liberty views against flat timing, SS, TT and FF, both modes | no arc looser by > 5 ps | | 21,672 arcs, none looser by more than 5 ps (worst 4.5 ps, `scan_in[19]` setup at FF) | `make fp2-model-vs-flat` |
| Spare cells (spec, Spare cells) | bound 45 um (bank), 60 um (top) | 240 cells in 15 groups, none used; 11 kinds within 45 um | 179 cells in 11 groups, none used; 12 kinds within 60 um | own check |
| Scan shift at 100 MHz | timed, chains flushed | 4 chains | 20 chains, 4 own of at most 2,000 | own check, sign-off shift mode |
| Hit latency, west to east, every bank | <= 11 cycles | 11 in each bank | 11 in each bank on the final netlist | sign-off gatesim, own check |
| Throughput, hits spread across banks | 1 lookup per cycle | 1.000 | 1.000 | bench workload |
| MSHR stall flag (interface, MSHR stall) | every row of its table | `mshr_stall` passes on the fp2 bank's final netlist | in sign-off's bench and gate-level runs | `make fp2-stall-gates`, sign-off bench and gatesim |
| Final netlists against the RTL | equal, scan at its constants | proved | proved | sign-off equiv and rtl |
| Routing layers | M6 / M7 | M6 | M7 | sign-off routing |
| SLVT share | <= 32% | 2.8% | 3.6% | own check |
| Static IR drop (1% bank, 2% top, 3% summed) | per rail | 0.55% | sum 1.31% VDD, 1.34% VSS | sign-off ir, own check |
| DRC, sampled | no marker | passes | passes | sign-off drc |
| DRC, flow's deck, whole die | every marker classed with its cause; rises outside the library class explained | 57,105 markers, every one classed; against 1.5.1 (55,560) seven rules outside the library class rise, each with its cause | 170,299 markers, every one classed; against the 1.4 top's run (170,936), which the 1.5.1 top shares, only M4.S.5 rises (2,380 to 2,488), with its cause | `make fp2-drc-compare` (runs/release-1.6.rst) |
| Mutants (sign-off draw) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 | sign-off mutants; survivors as at 1.5 (bank 18, 28, 107; top 5, 9, 97, 99) |
| Coverage | 90% lines and branches | passes | passes | sign-off coverage |
| Cells as placed | about 119,000 | 28,602 each with spares | 21,039 own with spares; 135,447 whole (+13.8%) | sign-off placement |

## Status

- **Closed:** release 1.6: the second floorplan in the specification first, with the width derived from the fp2
  build's own areas on the 0.57 um gcell grid (292.41 um, 513 gcells) and the west strip at 23.37 um; both levels
  laid out again from RTL with their spares, the DEFs repeated byte for byte by three builds; SIGNOFF PASS on both fp2
  levels with the release bars, the top's ports, pins, pin order and outline and the bank's ports and pin order
  unchanged from 1.5.1; utilization inside 53% +- 2 at both levels; every bank pin clear of the gcells that the bank
  edges cut; the hand-off steps on the fp2 layouts; review rows FP-2, FP-3 and FP-5. Release 1.5.1 and the earlier
  releases' items stay as recorded.
- **Open:**
  - The top's utilization is 51.06%, 0.06 points over its lower bound; a top that grows less in repair can miss it.
    The wider widths that utilization alone favours (294.12 um) were not laid out again at the 80% placement density.
  - Setup margins fell: the bank's worst path, `lk_valid` to `u_input.stage_data[63]`, lost 21.7 ps as its fanout
    spreads along the wider bank; flat timing keeps +0.6 ps on `hit_ready` to `u_egress.hit_data[37]`, which runs
    through eight hold buffers.
  - `make signoff` builds the 1.5.1 bank as a frozen start without the metal-only stage's own proof of the edited
    netlist, which ended INCONCLUSIVE in every try of the release run on inputs that the working build proved in 30 s;
    the start's DEF is checked byte for byte, and `make signoff-1.5.1` keeps the proof. The equivalence tool's
    outcome on these inputs is not repeatable.
  - Of the 27 setups that prove the surviving mutants, 26 ended as expected when run again for 1.6; `bank18` timed
    out at its 600 s limit twice, so its proof stands from release 1.5 on byte-identical sources.
  - Whole-die DRC: the fp2 levels' markers are classed with causes and compared by rule with 1.5.1; the top's
    comparison was made by hand against the 1.4 top's recorded run, because the 1.5.1 top's own run stopped before its end.
    None of the markers is fixed.
  - The 1.5.1 top keeps its utilization miss (50.43%), listed in `signoff/pending`; `make signoff-1.5.1` fails its
    own-check step on it.
  - Carried from earlier releases: the spare flops hang on `clk` leaves; about 42 ps of clock derate falls on every
    bank crossing, which the budgets carry; the top views' insertion-delay arcs carry no derate; the bench predicts
    bit 8 exactly in the `mshr_stall` run only; a clear of the flush tag after three edges instead of four also
    passes the bench; the design is 13.8% over the cell estimate with its spares; the hit latency equals its bound.

## DRC windows

Each DRC check judges its own part of the die:

| Check | Windows it judges | Record |
|---|---|---|
| sign-off's DRC (the machine's `signoff`) | sampled windows of 10 um: 42 of the bank's 210, 177 of the top's 884, on the 1.5.1 levels as on the 1.5 and 1.4 ones | runs/release-1.5.rst |
| the flow's deck in tiles (`make drc-die-levels`) | the whole die of the 1.4 bank, the 1.5 bank and the 1.4 top (the top with its banks from their abstract), in tiles of 40 um with a 2 um halo; ACTIVE.LUP.1, GATE.AUX.2 and ACTIVE.AUX.3 on the whole die | runs/drc-die-1.5.rst |
| tiled against flat (`make drc-die-tiles`) | three windows of 12 um on each level, one on a marker joined across a tile edge; the whole die of both 1.4 levels against their flat runs | runs/drc-die-1.5.rst |
| changed windows (`make drc-die-windows`) | every window where a 1.4 layout differs from its base: 13 in the bank, 11 in the top | runs/release-1.4.rst |
| 1.4 stage markers (`make drc-die-stage`), 1.5.1 bank against 1.4 bank (`make drc-die-metal`) | the whole die, by rule and place | runs/drc-die-1.5.rst, runs/release-1.5.1.rst |
| metal-only stage windows (`make drc-windows-metal`) | every 10 um square that the stage's changed wiring crosses (35), in the 1.5.1 and 1.4 banks | runs/release-1.5.1.rst |
| second floorplan (`make fp2-drc-die-class-bank`, `fp2-drc-die-class-top`, `fp2-drc-compare`) | the whole die of both fp2 levels and of the 1.5.1 bank, in tiles as above, each rule's count against 1.5.1 | runs/release-1.6.rst |

## Building

Needs the machine's `signoff` command (the project's sign-off), the four installed tools named in
[tools/README.rst](tools/README.rst) with their versions and the step each one runs, OpenROAD, KLayout, Verilator and
the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make ci` | the test command: all bench runs, sign-off function groups at both levels, on the release 1.3 top and on the release 1.5 bank, the 1.3 patched bench in the four-state simulator with its bad copy, the MSHR stall run failing on the 1.4 RTL, the bank through placement with its checks, equivalence of the placed netlist, early sign-off of both levels, and the fp2 bank through placement with its floorplan and scan check |
| `make bench` | the twelve testbench runs (twenty-two scenarios) on the RTL |
| `make queue-unit` | the ingress queue's unit bench against its reference model |
| `make formal`, `make formal-fill-queue` | the proofs of surviving mutants and their lemmas, each also run on a fault it must refute (SymbiYosys) |
| `make model` | the two Murphi models (needs the Debian package rumur; outside CI) |
| `make bank-gds bank-views` | the bank from RTL to GDS and its views for the top |
| `make top-gds` | the top from RTL to the assembled GDS |
| `make signoff` | release 1.6: the five bases and the 1.5.1 layouts from a clean checkout as the frozen starts, both fp2 levels from the RTL with their spares (`make fp2`), every start and fp2 layout checked byte for byte against the released DEFs (`make fp2-identical`), sign-off of the fp2 bank and top with the release bars, flat timing, budgets, own checks (with the bank pins' gcells and the spares), views, the views' SDC against sign-off, the Liberty views against flat timing and the MSHR stall run on the final netlists |
| `make signoff-1.5.1` | the release 1.5.1 sign-off: the 1.5.1 layouts, the 1.5 bank rebuilt, sign-off of both 1.5.1 levels and their downstream steps (the own-check step fails on the 1.5.1 top's utilization) |
| `make fp2`, `make fp2-checks`, `make fp2-strips`, `make fp2-channel`, `make fp2-layout-images` | the second floorplan's layouts; its utilization, gcell and spare checks; the strips' fill and the north channel's crossings on the 1.5.1 and fp2 tops; the layout pictures |
| `make fp2-bank-check` | the placed fp2 bank through the bank's floorplan and scan check (in CI) |
| `make fp2-drc-die-class-bank`, `make fp2-drc-die-class-top`, `make fp2-drc-die-base-bank`, `make fp2-drc-die-base-top`, `make fp2-drc-compare`, `make fp2-drc-compare-bad` | the flow's deck on the whole die of both fp2 levels and both 1.5.1 levels, in tiles, every marker classed with its cause, each rule's count compared with 1.5.1's, and the comparison's bad input |
| `make signoff-1.4` | the release 1.4 sign-off: the spare stages and the 1.4 levels with their downstream steps |
| `make metal-gds metal-bank-views metal-top-gds` | the metal-only stage of the 1.5.1 bank from the routed 1.4 bank, its views, and the 1.5.1 top's GDS |
| `make metal-1.5` | the 1.5 bank, the same stage without the line-end fix, in `build/bct_bank_metal_1.5`; fails unless its DEF is the released `ea4efd8de8ba` |
| `make metal-line-ends`, `make metal-line-ends-bad` | no line end of a changed net too short beside a wire on an adjacent M4 or M5 track, and its bad input (the 1.5 bank, which fails on its two places) |
| `make drc-windows-metal` | the flow's deck on the squares that the metal-only stage's wiring crosses, 1.5.1 bank against 1.4 bank (minutes) |
| `make drc-die-slots`, `make drc-die-slots-bad` | the machine-wide pool of DRC threads (`DRC_MACHINE_SLOTS`) holds two tile runs started side by side to the pool, and its bad input (a pool a run) exceeds it |
| `make stall-bench`, `make stall-bench-base`, `make stall-gates`, `make stall-gates-base` | the 1.5 bench's runs on the 1.5 RTL, the MSHR stall run on the 1.4 RTL (must fail), and the run on the 1.5 and 1.4 final netlists |
| `make metal-equiv-final`, `make metal-equiv-base` | equivalence of the 1.5 bank's netlist with the 1.5 RTL, and the registers that differ from the 1.4 netlist |
| `make stall-formal`, `make stall-formal-fill-queue` | the proofs of the surviving mutants on the release 1.5 sources |
| `make signoff-1.3` | the release 1.3 sign-off: the 1.2 levels and the ECO top, each signed off with its downstream steps |
| `make spare-bank-gds spare-bank-views spare-top-gds` | the spare stages on the routed 1.2 bank and the routed 1.3 ECO top, and the 1.4 bank's views |
| `make drc-die-levels`, `make drc-die-levels-bad` | the flow's KLayout deck on the whole die of the 1.4 bank, the 1.5 bank and the 1.4 top, in tiles, six runs of one thread at a time (about 25 minutes a level), with every marker sorted into the kit's own (by master) and the others (by rule, with a place and a cause); and its bad input (a rule without a cause) |
| `make drc-die-tiles`, `make drc-die-tiles-bad`, `make drc-die-halo-bad` | the tiled markers against flat runs on three windows a level, and the bad inputs of the check (pieces left apart at tile edges) and of the tiles' reach guard (a halo of 0.5 um) |
| `make drc-die-stage`, `make drc-die-metal`, `make drc-die-top-metal` | the markers that the 1.4 stages added, with their causes; the 1.5.1 bank against the 1.4 bank; the 1.5.1 top's own shapes against the 1.4 top's (bad input `make drc-die-top-metal-bad`) |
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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.6, 1.5.1, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0
- [runs/runs.rst](runs/runs.rst): the runs table and the records of runs that decided something
