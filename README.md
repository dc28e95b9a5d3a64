# Strathspey-BCT

Strathspey-BCT is the block-cache tag and hit/miss pipeline of a storage DPU, in ASAP7 at 900 MHz. It takes one
lookup per cycle from the NVMe front end on the west edge, finds the 4 KB block in one of four tag banks (256 sets
of eight ways, one 256x64 tag SRAM per way), and returns an 80-bit descriptor naming the DRAM slot on the east
edge. Misses are tracked in each bank's MSHR file, leave as backend reads on the east edge through a 64x64 FIFO,
and come back as fill completions on the west edge. The top `bct_top` places one hardened bank partition
`bct_bank` four times; 41 SRAMs in all.

Release 1.5.1 signs off the 1.5 top against the start of its last change and removes the two DRC places that the
metal-only stage of release 1.5 added to the bank; it changes no RTL and no function. Release 1.5 added the MSHR stall
flag, bit 8 of MSHR_BUSY in each bank, as a metal-only change of the routed 1.4 bank on eight of its spare cells
(`eco/metal.mk`, `eco/metal_checks.mk`). The 1.5.1 top is the routed 1.4 top, unchanged, holding the 1.5.1 bank.
Release 1.4 put spare cells into the signed layouts of both levels, and release 1.3 gave each FLUSH a tag as a
functional ECO of the routed 1.2 top (`eco/`); the 1.2 sources and the 1.3 patches stay in the tree and every earlier
release still builds its layouts.

![1.5 bank layout: the eight tag SRAMs along the north edge, the waiter SRAM at the south edge; the eight spares that the MSHR stall flag uses in red, five in group c4 beside the MSHR count and three in group w0 beside the configuration station](doc/images/bct_bank_metal.png)

![1.4 top layout, which is also the 1.5 top: the four bank slices with their eight tag SRAMs each, the volume table SRAMs in the west strip and the backend FIFO in the east strip; the top's spare cells in red](doc/images/bct_top_spare.png)

## Targets and results

Figures come from `make signoff` run from a clean checkout of commit `b215867` into an empty build folder
(runs/release-1.5.1.rst). It rebuilt the five bases byte for byte (1.2 bank `8151aa584417`, 1.2 top `d49290d96e7a`,
1.3 ECO top `443c1bbe36a9`, 1.4 bank `577e1adc4402`, 1.4 top `8a320975bd6e`), rebuilt the 1.5 bank `ea4efd8de8ba`
in a folder of its own, made the 1.5.1 bank `95ddb4ac36de` in metal alone and gave SIGNOFF PASS on both 1.5.1
levels. Of its 21 steps, 19 passed: the own-check step failed on the top's utilization, and the final netlist's
equivalence proof ended INCONCLUSIVE on the loaded machine (it proved the same inputs when run again; see Status). Earlier releases' figures are in their records and the release notes.

| Target (statement of work) | Limit | Bank 1.5.1 | Top 1.5.1 | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks (--release: PASS) | PASS, 30 checks (--release: PASS) | sign-off runs, and `--release` on both |
| Core clock 900 MHz, setup at SS with 33 ps uncertainty and 5% OCV | slack >= 0 | +38.5 ps (1.5: +38.5) | +22.4 ps (1.5: +22.4) | sign-off slack |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +11.1 ps | +10.9 ps | sign-off slack |
| MSHR stall flag (interface, MSHR stall) | every row of its table | `mshr_stall` passes on the 1.5 RTL and the 1.5.1 final netlist and fails on the 1.4 ones on the flag | in sign-off's bench and gate-level runs of both levels | `make stall-bench`, `stall-bench-base`, `stall-gates`, `stall-gates-base`, sign-off bench and gatesim |
| Metal-only change (requirement's bounds) | bank: 0 cells added, removed, resized or moved, 19 nets; top: exactly the 1.4 top's figures | 0, 0, 0, 0; 19 nets; base layers and clock tree unchanged; 29,118 nets byte for byte | from the 1.3 ECO top: 179 added, 0 removed, 0 moved, 0 resized, 55 nets, each at its bound; DEF, netlist and SPEF byte for byte the 1.4 top's; bank LEF byte for byte 1.4's | sign-off frozen and goals, `make metal-held`, `make metal-unchanged` |
| New paths of the change | slack >= 0 at SS and FF | setup +337.4 to +945.3 ps at SS, hold +24.9 to +95.6 ps at FF | | metal-only stage |
| Final netlists against the RTL | equal, scan at its constants | 1.5 RTL: proved; against 1.4: exactly `spare_c4_12` and `cfg_out_data[8]` differ | patched 1.3 RTL: proved | sign-off equiv and rtl, `make metal-equiv-final`, `metal-equiv-base` |
| Flat timing across both levels, both modes | slack >= 0 | | setup +33.5 ps, hold +31.0 ps at SS, +10.8 ps at FF | `make metal-flat-timing` |
| Partition budgets, one set for all four positions | within budget | split by port group (spec, Bank port budgets) | all 9,936 pin checks pass; worst margins +28.6 ps setup, +23.2 ps hold | `make metal-budgets` |
| Skew between the levels (spec, Skew between the levels) | <= 33 ps | | banks' latest registers 1.2 to 13.4 ps before the top's latest clock pin; bank pins within 16.2 ps | `make metal-own-checks` |
| Top's Liberty views against flat timing, SS, TT and FF, both modes | no arc looser by > 5 ps | | 21,672 arcs, none looser by more than 5 ps | `make metal-model-vs-flat` |
| Spare cells (spec, Spare cells, Spares in use) | bound 45 um (bank), 60 um (top); 80 um for a used kind in the bank | 8 used, 202 of 210 left; unused kinds within 39.9 um, used kinds within 66.6 um | 179 cells, none used; within 50.3 um | `check-spares` |
| Scan shift at 100 MHz | timed, chains flushed | 4 chains; chain 3 1,248 flops with the flag; 29 spare scan flops tied off | 20 chains, 4 own of at most 2,000; 14 spare scan flops tied off | own check, sign-off shift mode |
| Hit latency, west to east, every bank | <= 11 cycles | 11 in each bank | 11 in each bank on the final netlist | sign-off gatesim |
| Throughput, hits spread across banks | 1 lookup per cycle | 1.000 | 1.000 | bench workload |
| Outline 1.3 : 1 | frozen at RTL freeze | 291.33 x 62.37 um | 332.046 x 255.42 um | sign-off goals |
| Utilization, without and with spares | 53% +- 2 | 54.57%, 54.75% | 50.43% (miss), 50.63% | own check |
| Routing layers | M6 / M7 | M6 (the change up to M5, with M4 kept clear at three line ends) | M7 | sign-off routing |
| SLVT share | <= 32% | 6.3% | 3.0% | own check |
| Static IR drop (1% bank, 2% top, 3% summed) | per rail | 0.55% | sum 1.31% VDD, 1.34% VSS | sign-off ir, own check |
| DRC, sampled | no marker | passes | passes | sign-off drc |
| DRC, flow's deck, whole die | no marker new against the base | 1.5.1 bank: 55,560 markers, 0 new against the 1.4 bank and 8 gone (the two M4.S.5 places of 1.5 mended); 1.4 bank: 55,568 (11,170 the kit's own, 44,398 of 9 rules with causes), 225 new against its base (210 the spare masters' own, 15 on routed wires) | 170,936 markers (17,171 the kit's own, 153,765 of 13 rules with causes), 220 new against its base (182 and 38); the 1.5.1 top's own shapes are the 1.4 top's | `make drc-die-metal` (runs/release-1.5.1.rst), `make drc-die-levels` (runs/drc-die-1.5.rst) |
| Mutants (sign-off draw) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 | sign-off mutants; the survivors of 1.4 proved equivalent on the 1.5 sources (`make stall-formal`, `make stall-formal-fill-queue`) |
| Cells as placed | about 119,000 | 28,565 each with spares | 21,751 own with spares; 136,011 whole (+14.3%) | sign-off placement |

## Status

- **Closed:** release 1.5.1: the 1.5.1 top signed off (SIGNOFF PASS) with its frozen check started from the routed
  1.3 ECO top and every figure at the 1.4 top's value, `make metal-unchanged` beside it; the two M4.S.5 places of the
  1.5 bank mended in the metal-only stage (M4 kept clear of the changed nets at three line ends, every mendable line
  end extended, the stage failing on any place left), the 1.5.1 bank signed off with no whole-die DRC marker that
  the 1.4 bank lacks; the 1.5 bank rebuilt byte for byte by `make metal-1.5`; the DRC runs held to six threads on the
  machine by a shared slot pool; review rows FP-1 and FP-4. Release 1.5: the MSHR stall flag, in the interface and
  specification first, as an RTL patch with its bench, model, coverage and faults, and as a metal-only change of the
  routed 1.4 bank (eight spares, 19 nets, no cell added, removed, moved or resized, every other net held byte for
  byte), with the equivalence, flat timing, budgets, views and own checks on the final layouts. The earlier
  releases' items stay as recorded.
- **Open:**
  - Own check: the top's utilization, 50.43% without its spares (50.63% with them), under its 53% +- 2 target,
    because the frozen bank shape, the four banks stacked and the 1.3:1 outline fix the strips. It stands in
    `signoff/pending` under `own-check-top-utilization`, and the own-check step of `make signoff` fails on it.
  - The equivalence proof of the 1.5.1 bank's netlist (`make metal-equiv-final`) ended INCONCLUSIVE after 799 s in
    the release run, with the machine at a load of 20, on inputs byte for byte those that it proved in 21 s at 1.5;
    run again in the same clone it proved them in 25 s. The step's outcome depends on the load.
  - The 225 and 220 markers that the 1.4 stages added are named with their causes and not fixed.
  - The bench predicts bit 8 exactly in the `mshr_stall` run only; in 264 of the 399 reads of the other runs a bank
    may have stalled on reservations alone, and either value is allowed there (doc/verification.rst, Limits of the
    release 1.5 checks).
  - The spare flops hang on `clk` leaves, not tied clocks, because sign-off's constrained check refuses a register
    clock pin without a clock.
  - Every bank pin lies in a gcell that a bank edge cuts (`make check-bank-gcells` fails); about 42 ps of clock
    derate at SS falls on every crossing, which the budgets carry; the insertion delay arcs of the top's views carry
    no derate.
  - A clear of the flush tag after three edges instead of four also passes the bench. The design is 14.3% over the
    cell estimate with its spares. The hit latency equals its bound.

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

## Building

Needs the machine's `signoff` command (the project's sign-off), the four installed tools named in
[tools/README.rst](tools/README.rst) with their versions and the step each one runs, OpenROAD, KLayout, Verilator and
the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make ci` | the test command: all bench runs, sign-off function groups at both levels, on the release 1.3 top and on the release 1.5 bank, the 1.3 patched bench in the four-state simulator with its bad copy, the MSHR stall run failing on the 1.4 RTL, the bank through placement with its checks, equivalence of the placed netlist, early sign-off of both levels |
| `make bench` | the twelve testbench runs (twenty-two scenarios) on the RTL |
| `make queue-unit` | the ingress queue's unit bench against its reference model |
| `make formal`, `make formal-fill-queue` | the proofs of surviving mutants and their lemmas, each also run on a fault it must refute (SymbiYosys) |
| `make model` | the two Murphi models (needs the Debian package rumur; outside CI) |
| `make bank-gds bank-views` | the bank from RTL to GDS and its views for the top |
| `make top-gds` | the top from RTL to the assembled GDS |
| `make signoff` | release 1.5.1: the five bases from a clean checkout, checked byte for byte against the released DEFs, the metal-only stage and the 1.5.1 bank's views, the 1.5 bank rebuilt in a folder of its own, then sign-off of the 1.5.1 bank and top, the byte-identity, held-wire and line-end checks, the equivalence checks, flat timing, budgets, own checks, views, the views' SDC against sign-off, the Liberty views against flat timing and the MSHR stall run on the final netlists; it ends with the own-check step failing on the top's utilization (see Status) |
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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.5.1, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0
- [runs/runs.rst](runs/runs.rst): the runs table and the records of runs that decided something
