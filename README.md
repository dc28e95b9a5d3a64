# Strathspey-BCT

Strathspey-BCT is the block-cache tag and hit/miss pipeline of a storage DPU, in ASAP7 at 900 MHz. It takes one
lookup per cycle from the NVMe front end on the west edge, finds the 4 KB block in one of four tag banks (256 sets
of eight ways, one 256x64 tag SRAM per way), and returns an 80-bit descriptor naming the DRAM slot on the east
edge. Misses are tracked in each bank's MSHR file, leave as backend reads on the east edge through a 64x64 FIFO,
and come back as fill completions on the west edge. The top `bct_top` places one hardened bank partition
`bct_bank` four times; 41 SRAMs in all.

Release 1.7 mends three faults of the 1.6 RTL and the derate of the banks' memories in flat timing, in one layout
round. A salt change that moved a block to another bank while its write descriptor waited let the cache serve stale
data, so the ingress now holds lookups after such a change until the earlier write descriptors have been accepted. A
read miss two to four cycles behind a write-allocate of the same set could take the way just allocated, so the victim
choice now leaves out the ways of the four lookups ahead. LOOKUPS counted a lookup again while a VOLUME access held
it, and now counts each lookup once. Flat timing now derates the banks' memories by 10%, as the specification asks for
every SRAM. Both levels are laid out again from the RTL in the second floorplan of release 1.6 (`flow/fp2.mk`,
specification section Second floorplan), with their spares, and the die, ports, pins, pin order and outlines are those
of release 1.6. The tree now holds the released sources: the 1.3 and 1.5 patches are applied to `rtl/`, `tb/` and
`constraints/`. The patches, the ECO, spare and metal-only stages of releases 1.3 to 1.5.1 and the earlier releases'
sign-offs stay in `eco/`, `spare/` and the make files, outside `make signoff` and CI; they read the 1.2 sources and run
at commit `5d5195a` (tag `v1.6`). Release 1.6 is recorded in its release notes.

![1.7 top layout: the four bank slices with their eight tag SRAMs each, the volume table SRAMs in the 23.37 um west strip and the backend FIFO in the 16.27 um east strip; the top's spare cells in red](doc/images/bct_top_fp2.png)

![1.7 bank layout, 292.41 um wide: the eight tag SRAMs in four facing pairs along the north edge, the waiter SRAM at the south edge; the spare cells in red](doc/images/bct_bank_fp2.png)

## Targets and results

Figures come from `make signoff` run from a clean clone into an empty build folder (runs/release-1.7.rst). It
started at commit `42bf338`, where the top's sign-off failed its record check alone because the recorded figures
were those of release 1.6, and went on at commit `1b06b7d`, with the new record and a mended copy step of the own
checks, in the same clone and build folder. It built the release 1.6 layouts as the frozen starts and the 1.7 layouts
(bank `f81c42672461`, top `5e4af79eb75f`) byte for byte against the recorded DEFs, and gave SIGNOFF PASS on both levels
under the release bars. All 12 steps of the continued call passed. Release 1.6's figures are in its record and the
release notes.

| Target (statement of work) | Limit | Bank 1.7 | Top 1.7 | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, with the release bars | PASS, 29 checks, with `--release` | PASS, 30 checks, with `--release` | sign-off runs with `--release` in `make signoff` |
| Core clock 900 MHz, setup at SS with 33 ps uncertainty and 5% OCV | slack >= 0 | +15.5 ps (1.6: +16.8) | +48.0 ps (1.6: +12.9) | sign-off slack |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +12.0 ps (1.6: +11.8) | +11.7 ps (1.6: +9.5) | sign-off slack |
| Utilization, design cells alone and with spares | 53% +- 2, lower bound without spares | 54.39%, 54.56% | 51.15%, 51.36% | own check (`make fp2-own-checks`) |
| Outline 1.3 : 1 (second floorplan, die kept) | die frozen at RTL freeze; bank 292.3 to 295.1 um | 292.41 x 62.37 um (18,237.6 um2); ports, pins, pin order and outline of 1.6 | 332.046 x 255.42 um; ports, pins, pin order and outline of 1.6 | sign-off goals and frozen check |
| Bank pins clear of the gcells that the bank edges cut | none in a cut gcell | | 0 of 1,664 pins | `make check-bank-gcells` in the own checks |
| Flat timing across both levels, both modes, every SRAM derated by 10% | slack >= 0 | | setup +25.5 ps, hold +31.3 ps at SS, +6.8 ps at FF; shift setup +1,114.9 ps; worst path from a bank memory setup +264.7 ps, hold +183.1 ps at FF | `make fp2-flat-timing` |
| Partition budgets, one set for all four positions | within budget | budgets unchanged (spec, Bank port budgets) | all 9,936 pin checks pass | `make fp2-budgets` |
| Skew between the levels (spec, Skew between the levels) | <= 33 ps | view's insertion delay 307.4 ps | bank pins within 0.6 ps | own check |
| Top's Liberty views against flat timing, SS, TT and FF, both modes | no arc looser by > 5 ps | | 21,672 arcs, none looser by more than 5 ps (worst 4.3 ps, `scan_in[19]` setup) | `make fp2-model-vs-flat` |
| Spare cells (spec, Spare cells) | bound 45 um (bank), 60 um (top) | 240 cells in 15 groups, none used; 11 kinds within 45 um | 179 cells in 11 groups, none used; 12 kinds within 60 um | own check |
| Scan shift at 100 MHz | timed, chains flushed | 4 chains of 1,252 flops | 20 chains, 4 own of at most 2,000 (5 free places) | own check, sign-off shift mode |
| Hit latency, west to east, every bank | <= 11 cycles | 11 in each bank | 11 in each bank on the final netlist | sign-off gatesim, own check |
| Throughput, hits spread across banks | 1 lookup per cycle | 1.000 | 1.000 | bench workload |
| The three mended faults (salt change, victim window, LOOKUPS) | the interface's and specification's rules | `victim_window` passes | `salt_change`, `victim_window`, `lookups_count` pass; each failed on the 1.6 RTL | sign-off bench and gatesim, `make bench` |
| MSHR stall flag (interface, MSHR stall) | every row of its table | `mshr_stall` passes on the bank's final netlist | in sign-off's bench and gate-level runs | `make fp2-stall-gates`, sign-off bench and gatesim |
| Final netlists against the RTL | equal, scan at its constants | proved | proved | sign-off equiv and rtl |
| Routing layers | M6 / M7 | M6 | M7 | sign-off routing |
| SLVT share | <= 32% | 3.5% | 3.8% | own check |
| Static IR drop (1% bank, 2% top, 3% summed) | per rail | 0.55% | sum 1.31% VDD, 1.34% VSS | sign-off ir, own check |
| DRC, sampled | no marker | passes | passes | sign-off drc |
| DRC, flow's deck, whole die | every marker classed with its cause | not run on the 1.7 layouts | not run on the 1.7 layouts | (runs/release-1.6.rst for 1.6) |
| Mutants (sign-off draw) | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 in the release run; 28 of 30, 19 of 20 with the case for survivor 25 | 28 of 30, 18 of 20 | sign-off mutants; survivors bank 18, 29, 107; top 5, 9, 97, 99 |
| Coverage | 90% lines and branches | passes | passes | sign-off coverage |
| Cells as placed | about 119,000 | 28,499 each with spares | 21,129 own with spares; 135,125 whole (+13.6%) | sign-off placement |

## Status

- **Closed:** release 1.7: the salt change holds lookups until the earlier write descriptors are accepted, the
  victim choice leaves out the ways of the four lookups ahead, LOOKUPS counts each lookup once, each with a bench
  scenario that failed on the 1.6 RTL and passes now; every SRAM carries the 10% derate in flat timing and in the
  views' comparison, and flat timing meets the targets with it; both levels laid out again in the second floorplan,
  signed off with the release bars, with the ports, pins, pin order and outlines of release 1.6; the bank's surviving
  mutant 25 killed by a new case; the documents' gaps closed (interface and specification).
- **Open:**
  - Whole-die DRC with the flow's deck was not run on the 1.7 layouts; sign-off's sampled DRC passes.
  - Of the 31 proofs of `make formal` on the 1.7 sources, `bank_queue_reach6` and `bank107` timed out at 600 s on a
    loaded machine, so bank 107's proof stands from the bank's own run before the top's mend. The proofs of top 5 and top 99
    feed the ingress a free write acceptance; with the egress's own, top 99's site lemma timed out at 600 s.
  - The salt hold stops all lookups after an accepted salt change until the earlier write descriptors are accepted,
    so a DMA engine that holds `hit_ready` low also holds the lookups of other volumes.
  - The top's own chains have 5 free places, so at most five of its 14 spare scan flops can join a chain.
  - The top's utilization is 51.15%, 0.15 points over its lower bound.
  - CI: no `.ci/run` has passed at this release's commits. A run from a clean clone with an empty home folder at
    `42bf338` passed its first step (the bench, 12 of 12) and was then stopped by mistake, and a second run at
    `a97986b` was stopped in its bench build after the placed bank's chain trace was found to fail. Every CI step was
    then run by hand on the final sources, each passing: the bench (12 of 12), the four-state runs and their bad copy,
    the queue unit bench and its fault, the sign-off function groups of both levels, the bank's placement with its
    checks, faults and equivalence, early sign-off of both levels, and the floorplan checks of both levels and of the
    fp2 bank.
  - Carried from earlier releases: the spare flops hang on `clk` leaves; about 42 ps of clock derate falls on every
    bank crossing, which the budgets carry; the top views' insertion-delay arcs carry no derate; the bench predicts
    bit 8 exactly in the `mshr_stall` run only; a clear of the flush tag after three edges instead of four also
    passes the bench; the design is 13.6% over the cell estimate with its spares; the hit latency equals its bound.

## DRC windows

Sign-off's DRC (the machine's `signoff`) judges sampled windows of 10 um: 42 of the bank's 210 and 177 of the top's
884. The flow's deck on the whole die, in tiles (`make fp2-drc-die-class-bank`, `make fp2-drc-die-class-top`), was
run on the 1.6 layouts and not on the 1.7 ones (runs/release-1.6.rst). The whole-die runs of the earlier releases'
layouts, and the comparisons with their bases, run at commit `5d5195a` (runs/drc-die-1.5.rst, runs/release-1.4.rst,
runs/release-1.5.1.rst).

## Building

Needs the machine's `signoff` command (the project's sign-off), the four installed tools named in
[tools/README.rst](tools/README.rst) with their versions and the step each one runs, OpenROAD, KLayout, Verilator,
SymbiYosys and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. `build/` may be a link to a folder elsewhere.
`make signoff` and `make fp2-start` need the clone's history, because they build the release 1.6 layouts from the
sources of commit `50486ff`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench runs, the ingress queue's unit bench and its fault, sign-off function groups at both levels, the bench in the four-state simulator and its bad copy (a flush tag that no reset clears), the bank through placement with its checks and their faults, equivalence of the placed netlist and its fault, early sign-off of both levels, and the fp2 bank through placement with its floorplan and scan check |
| `make bench`, `make bench-sim` | the twelve testbench runs (twenty-six scenarios) on the RTL, in Verilator and in the four-state simulator |
| `make queue-unit` | the ingress queue's unit bench against its reference model |
| `make formal`, `make formal-fill-queue` | the proofs of surviving mutants and their lemmas, each also run on a fault it must refute (SymbiYosys) |
| `make model` | the two Murphi models (needs the Debian package rumur; outside CI) |
| `make signoff` | release 1.7: the release 1.6 layouts as frozen starts (`make fp2-start`), both levels from the RTL in the second floorplan with their spares (`make fp2`), every DEF checked byte for byte (`make fp2-start-identical`, `make fp2-identical`), sign-off of both levels with the release bars, flat timing and its bad input, budgets, own checks, views, the views' SDC against sign-off, the Liberty views against flat timing and the MSHR stall run on the bank's final netlist |
| `make fp2`, `make fp2-checks`, `make fp2-layout-images` | the layouts of both levels; their utilization, gcell and spare checks; the layout pictures |
| `make fp2-bank-check` | the placed fp2 bank through the bank's floorplan and scan check (in CI) |
| `make fp2-flat-timing`, `make fp2-flat-timing-bad` | flat timing of both levels with every SRAM derated, and the run that must stop on a derate that leaves a bank memory out |
| `make fp2-drc-die-class-bank`, `make fp2-drc-die-class-top` | the flow's deck on the whole die of each level, in tiles, every marker classed with its cause |
| `make bank-gds bank-views`, `make top-gds` | the first floorplan's flow of each level from RTL to GDS, which CI runs through placement |
| `make views`, `make budgets`, `make boundary-report`, `make own-checks`, `make clock-groups` | the hand-off steps on a layout, which the `fp2-` targets run on the second floorplan's layouts |

The targets of the earlier releases (`make signoff` of release 1.6, `make signoff-1.5.1`, `make signoff-1.4` and
`make signoff-1.3`, the ECO of release 1.3, the spare stages of release 1.4, the metal-only stage of releases 1.5 and
1.5.1, and their checks and DRC comparisons) read the 1.2 sources with the patches in `eco/` and run at commit
`5d5195a` (tag `v1.6`).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, fields, registers and outcomes
- [doc/integration.rst](doc/integration.rst): hand-off views, budgets, flat timing and IR, integration notes
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/verification.rst](doc/verification.rst) and [doc/model.rst](doc/model.rst): test plan and protocol models
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.7, 1.6, 1.5.1, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0
- [runs/runs.rst](runs/runs.rst): the runs table and the records of runs that decided something
