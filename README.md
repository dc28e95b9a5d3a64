# Strathspey-BCT

Strathspey-BCT is the block-cache tag and hit/miss pipeline of a storage DPU, in ASAP7 at 900 MHz. It takes one
lookup per cycle from the NVMe front end on the west edge, finds the 4 KB block in one of four tag banks (256 sets
of eight ways, one 256x64 tag SRAM per way), and returns an 80-bit descriptor naming the DRAM slot on the east
edge. Misses are tracked in each bank's MSHR file, leave as backend reads on the east edge through a 64x64 FIFO,
and come back as fill completions on the west edge. The top `bct_top` places one hardened bank partition
`bct_bank` four times; 41 SRAMs in all.

![Top layout: the four bank slices with their eight tag SRAMs each, the volume table SRAMs in the west strip and the backend FIFO in the east strip](doc/images/bct_top.png)

## Targets and results

Figures come from `make signoff` run from a clean checkout of commit `b395098` (runs/release-1.0.rst), which
rebuilt the bank layout `05d0c8ba0d64` and the top layout `bf0f882a0a37` and gave SIGNOFF PASS at both levels; the
commits after it change documents only.

| Target (statement of work) | Limit | Bank | Top | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | sign-off runs, and `--release` on each level |
| Core clock 900 MHz, setup at SS with 33 ps uncertainty and 5% OCV | slack >= 0 | +23.6 ps | +75.4 ps | sign-off slack |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +12.0 ps | +11.0 ps | sign-off slack |
| Flat timing across both levels, both modes | slack >= 0 | setup +38.1 ps (inside a bank), hold +31.2 ps at SS, +11.2 ps at FF | | `make top-flat-timing` |
| Partition budgets in all four positions | within the bank's budget | | misses by up to 217 ps (setup) and 56 ps (hold) | `make budgets`, doc/integration.rst |
| Scan shift at 100 MHz | timed, chains flushed | 4 chains of 1,246 or 1,247 flops | 20 chains, 4 own of at most 2,000 | own check, sign-off shift mode |
| Hit latency, west to east, every bank | <= 11 cycles | 10 in each bank | 10 in each bank on the final netlist | bench latency, sign-off gatesim |
| Throughput, hits spread across banks | 1 lookup per cycle | 1.000 | | bench workload |
| Outline 1.3 : 1 | frozen at RTL freeze | 291.33 x 62.37 um | 332.046 x 255.42 um | sign-off goals |
| Utilization | 53% +- 2 | 54.03% | 50.19% (miss) | own check |
| Channels between partitions | <= 12 um | | 0.27 um between banks, 5.13 um north channel | floorplan |
| Routing layers | M6 / M7 | M6 | M7 | sign-off routing |
| SLVT share | <= 32% | 2.3% | 3.3% | own check |
| Static IR drop (1% bank, 2% top, 3% summed) | per rail | 0.55% | 0.79% with the banks drawing their own power; sum 1.31% VDD, 1.34% VSS | sign-off ir, `make check-ir-sum` |
| Cells as placed | about 119,000 | 27,189 each | 21,412 own; 130,168 whole (+9.4%) | runs/top-closure.rst |

## Status

- **Closed:** the specification, interface and review table (three reviews); the Murphi models of the MSHR protocol
  and the bank pipeline (`make model`); the RTL at `MSHR_ENTRIES` = 8, frozen at `16c4bb0` and unchanged since;
  the testbench (eighteen runs, all passing); both levels routed and run whole through sign-off; flat timing of
  both levels; the IR sum with every bank drawing its own power through the top's grid; pin orders, pictures and
  the hand-off views (`make views`); CI; release 1.0 (doc/release_notes.rst), whose release runs pass at both
  levels.
- **Open:**
  - The top's utilization is 50.19%, under its 53% +- 2 target, because the outline is frozen and the scan reorder
    removed 4,500 hold buffers that its growth allowance had counted (runs/top-closure.rst). The own check fails.
  - The top does not keep to the bank's port budgets (one constraint set for all four positions): up to 217 ps
    over on `miss_valid` and 56 ps short of hold on `hit_data`, although flat timing passes. A split by port group
    was derived and set aside when the top built on it did not route (doc/integration.rst, Partition budgets in
    place).
  - The design is 9.4% over the cell estimate at the smallest legal MSHR file. With 10% misses the mixed runs give
    0.90 lookups per cycle (no limit applies, review row LF-6). The backend must accept no READ while a FLUSH_DONE
    is owed, because a FLUSH_DONE names no FLUSH (review row R3-1).
  - Sign-off's DRC deck samples 177 of the top's 884 windows.

## Building

Needs the machine's `signoff` command (the project's sign-off), the four installed tools named in
[tools/README.rst](tools/README.rst) with their versions and the step each one runs, OpenROAD, KLayout, Verilator and
the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make ci` | the test command: all bench runs, sign-off function groups at both levels, the bank through placement with its checks, equivalence of the placed netlist, early sign-off of both levels |
| `make bench` | the eighteen testbench runs on the RTL |
| `make model` | the two Murphi models (needs the Debian package rumur; outside CI) |
| `make bank-gds bank-views` | the bank from RTL to GDS and its views for the top |
| `make top-gds` | the top from RTL to the assembled GDS |
| `make signoff` | both levels from a clean checkout to GDS, then sign-off of each level, flat timing, budgets, own checks and views; at release 1.0 it ends with the budgets and the top's utilization failing (see Status) |
| `make views` | the hand-off views of both levels in `build/views` |
| `make own-checks` | the project's own checks that sign-off does not make |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, fields, registers and outcomes
- [doc/integration.rst](doc/integration.rst): hand-off views, budgets, flat timing and IR, integration notes
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/verification.rst](doc/verification.rst) and [doc/model.rst](doc/model.rst): test plan and protocol models
- [doc/release_notes.rst](doc/release_notes.rst): release 1.0
- [runs/runs.rst](runs/runs.rst): the runs table and the records of runs that decided something
