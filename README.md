# System cache slice

`slc_slice` is one 256 KB slice of a QoS-partitioned system cache, built for ASAP7 at 1.0 GHz. It holds four set-interleaved 16-way banks of 64 sets of 64-byte lines. The bank (`slc_bank`) is one partition, hardened once and placed four times, and the top holds the mesh ingress, per-bank queues, the 32-line fill and writeback buffers, the response crossbar, sixteen per-class occupancy counters behind AHB-Lite, an IEEE 1149.1 TAP and a March C- BIST controller. There are 102 SRAM macros. The slice answers line reads and writes from the mesh on its north edge and fetches and writes back lines over the memory port on its south edge, with SEC-DED on every stored word.

![Routed slice](doc/images/slc_slice_final.png)

*The routed slice (run slice-28, release 1.0), drawn from its final DEF by OpenROAD's save_image (make slc_slice-final-picture) and reduced to 1,200 pixels: the four banks as hardened blocks in the quadrants, the spine of top logic between them with its north-south buses on M7, the band of mesh capture registers in the north half of the spine, mesh pins on the north edge, memory pins on the south edge, and the AHB, TAP and scan pins at the west channel's mouth.*

## Status

Release 1.0 (tag `v1.0`) is the layout of runs bank-17 and slice-28. `make signoff` ran from a clean checkout of commit 1829850 with an empty build folder, in 155 minutes at 8 threads. Both levels' whole `signoff run` end in SIGNOFF PASS: the bank with 28 checks (the check `levels` has nothing to judge there) and the slice with 29, `levels` included. Every own check of the project passes on the same final netlists and layouts, among them the four-state reset check, the scan shift simulation through all 28 chains, flat timing in every mode at SS and FF, and clock skew. The slice's shift workload passes power and drop.

The slice is not signed off in full, for one item of the sign-off command. The bank's shift workload cannot be judged: the power check reads the bench's 1 ns clock and refuses the bank's 4 ns shift clock, and the drop check then stops for want of the power figure. Both stand in `signoff/pending` as faults of the command ('tool:'), with the project's own check of the bank's shift power and drop beside them (16.82 mW, 0.067% and 0.064% against 0.3%). At 1829850 the drop check had no row yet and the summary took the shift runs' PARTIAL verdicts (runs with `--only`) as failures, so `make signoff` printed MAKE SIGNOFF FAIL. With the row and the summary mended, the bank's shift step was run again on the same build and the summary made again at the release commit: MAKE SIGNOFF OPEN, with only the two 'tool:' rows open. A whole `make signoff` on the release commit itself has not been run.

Two targets of the specification stay open, each with its figure and cause in `signoff/pending`. The memory port carries 357 fills and 265 writebacks per 1,000 cycles in the workload run against 500, because a bank holds one fill line register (design review R3-1). And the forwarded `scan_clk` has no output delay in the flow's constraints, since the timer refuses one on a clock's own source pin. Two bench items are open as well: the replay-change mutant, which the bank cannot reach, and the mutant survivors that no test sees yet (slice 6, 8 and 29, bank 12 and 16).

Figures below come from the `make signoff` run on commit 1829850 unless another run is named. runs/ holds the table of runs, the records of each pass (the fourth in [runs/fourth_pass.rst](runs/fourth_pass.rst)) and excerpts of the sign-off reports.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Read hit latency, at most 12 cycles | 11 cycles | bench `+test=latency` | met |
| One 64-byte hit every two cycles (500 per 1,000 cycles) | 500 | bench `+test=workload` | met |
| Fills and writebacks at the memory port's full rate (500 per 1,000 cycles each) | 357 fill and 265 writeback lines; one fill line register a bank caps fills at 444 (design review R3-1); a bank with two, tried on the bench alone, reached 392 and moved the limit to the response port and the fill entries | bench `+test=workload` | open |
| Bank: whole sign-off | SIGNOFF PASS, 28 checks (slack 72 of 72, setup +18.4 ps, hold +4.9 ps; drc, lvs, routing, ir, power 160.7 mW, mutants 28 of 30 and 20 of 20) | sign-off bank-17 | met |
| Bank: shift workload's power and drop | 16.82 mW, drop 0.067% on VDD and 0.064% on VSS against 0.3% (the sign-off's power check refuses the bank's 4 ns shift clock behind the bench's 1 ns clock, and its drop check needs that power) | `make bank-shift-drop` on bank-17 | met by the own check, open in the sign-off (tool) |
| Slice: whole sign-off | SIGNOFF PASS, 29 checks (slack 84 of 84, drc, lvs, routing, ir, power, gatesim, mutants 27 of 30 and 20 of 20, levels, goals) | sign-off slice-28 | met |
| Slice: setup and hold in every mode at SS and FF | slack 84 of 84: func setup +11.6 ps and hold +17.1 ps at SS, hold +4.3 ps at FF; shift setup +50.7 ps, hold +28.9 ps (SS) and +8.5 ps (FF) | sign-off slice-28 | met |
| Static drop, 0.3% in the bank and 2.1% in the top | bank 0.203% and 0.186% (func); top, func workload 1.49% (VDD) and 1.54% (VSS); top, shift workload 1.17% and 1.54% | sign-off bank-17 and slice-28, both workloads | met |
| Power at TT, peak functional and full-rate shift workloads | bank 160.7 mW (func) and 16.82 mW (shift, own check); slice 729.4 mW (func) and 693.2 mW (shift), each bank counted at its func run's 160.7 mW | sign-off bank-17 and slice-28; `make bank-shift-drop` | estimates (typical SRAM models) |
| Slice timed flat with the banks' netlists and parasitics (R8) | every mode meets at SS and FF: func setup +3.3 ps and hold +26.3 ps (SS), hold +0.8 ps (FF); shift setup +30.7 ps, hold +24.3 ps (SS) and +9.0 ps (FF); across the bank boundaries setup +47.2 ps and hold +26.3 ps | `make slc_slice-flat` on slice-28 | met |
| Clock skew: 80 ps within a partition, 100 ps across the slice | core_clk 54.1 ps in the top, 37.0 ps in a bank, 64.8 ps across the slice at SS (47.0 ps at FF); every shift phase within them | `make slc_slice-skew` on slice-28 | met |
| Scan chains within 10% in each phase group | 6.5% in phase 0 (1,558 to 1,660), 0.2% elsewhere | `make report-scan-balance` on slice-28 | met |
| Scan shift through every chain on the final netlists, each group in its own slot (R12) | 28 of 28 chains | `make scan-sim-netlist` on slice-28 | met |
| No control output unknown after reset, four-state, on the final netlists | 40 control outputs, none unknown in 2,992 samples; every chain ends on a register with a reset | `make xcheck-netlist` on slice-28 and bank-17 | met |
| Hand-off Liberty models against flat timing of the routed slice | 228 port arcs at SS, FF and TT within 1.2 ps (10 ps allowed) | `make handoff-check` on slice-28 | met |
| SLVT share of cells, at most 35% | 0% (RVT and LVT only) | `make report-cells` on slice-28 | met |
| Hold buffers in the top | 5,589 (39,136 in slice-18): functional 3,360, scan links 727, paths from the banks 576, mesh inputs 475, outputs 367, memory inputs 82, mixed 2 | `make report-hold-classes` on slice-28 | recorded |
| Bank cells, estimate 26,000 | 27,070 after synthesis | sign-off bank-17 | recorded |
| Top cells, estimate 17,000 | 43,566 after synthesis | sign-off slice-28 | recorded, see the plan |

The SRAM macros have typical-corner models only, so every timing and power figure that includes them is an estimate.

## Release 1.0

| Item | Value |
|---|---|
| Tag | `v1.0`, on the commit that carries this section and the run's records |
| `make signoff` | from a clean clone of commit 1829850 with an empty build folder, 155 minutes at 8 threads: every step passes but `slc_bank-shift`, whose drop check stopped without the power figure, and the summary ends in MAKE SIGNOFF FAIL |
| Again on the same build | `slc_bank-shift` after its drop check's pending row (commit 5a2fbb6): SIGNOFF PARTIAL with power and ir open as 'tool:' rows; the summary after its fix for runs with `--only` (commit ca44c0c): MAKE SIGNOFF OPEN |
| Layouts | bank-17 and slice-28; the clean build's final DEF and netlists have the same checksums as the working build's |
| Commits after 1829850 | documents, the pipeline model, the pending list, the summary script and its cases, and the run's records (runs/signoff.csv, pictures, excerpts); no input of the build changed |
| Hand-off views | `make handoff`, then `make handoff-check`, on the clean build, into `build/handoff/` (flow/handoff/README.rst); the models pass the check with 228 arcs within 1.2 ps |

The views for chip integration are the slice's GDS with fill and the bank merged in, its LEF abstract, Liberty models at SS, FF and TT, the netlists of both levels with and without physical cells, SPEF of both levels at each corner, one flat SDC a mode, the scan chain description (views/slc_slice_scan_chains.txt) and the BIST description (views/slc_slice_bist.rst), and the drop maps in doc/images/ir. doc/integration.rst says how the slice is placed and fed.

### RTL freeze

The RTL is frozen at commit 9aded25 (see the plan's section on RTL freeze). The first pass called only for changes to assertions. A later RTL change names its reason (a report, a review finding or a failing test) in its commit message.

## Running it

The test command, which CI runs from `.ci/run`:

    bash scripts/ci.sh

It runs the reference model's self-test, `signoff run --only lock,design,bench,coverage` at both levels and the mutants at the top, the bank's flow through global placement with the floorplan check and the equivalence of the placed netlist with the RTL, the top's synthesis on the placed bank's views, and `signoff run --early` on both levels. It ends with a line `N passed, N failed`.

Other targets (see flow/README.rst and tests/checks.rst):

| Command | What it does |
|---|---|
| `make signoff` | the whole sign-off from a clean checkout: every level to GDS with its timing ECO, `signoff run` on each level (the shift workload's power and drop by `--only power,ir`), and the project's own checks on the final netlists and layouts; the shift workloads and the own checks run beside the whole runs, which record their figures in runs/signoff.csv; it ends with one line a check in `build/signoff-summary/summary.txt` (155 minutes at 8 threads from a clean checkout) |
| `make handoff` | the views of the routed slice for chip integration in `build/handoff/`, from the final databases as they stand: GDS with fill and the bank merged in, LEF abstract, Liberty models at SS, FF and TT, netlists and SPEF of both levels at each corner, one flat SDC a mode, the scan chain and BIST descriptions, and the drop maps (flow/handoff/README.rst); `make handoff-check` compares the models with flat timing of the routed slice within 10 ps |
| `make slc_bank-gds`, `make slc_slice-gds` | every stage of a level from synthesis to `build/<level>/final.gds`, each stage saved under build/ and redone when its inputs' content changes |
| `signoff run signoff/slc_bank.toml`, `signoff run signoff/slc_slice.toml` | the whole sign-off of a level (`-D workload=shift` for the shift power workload) |
| `make slc_slice-flat`, `make slc_slice-skew` | the slice timed flat in every mode at SS and FF, and the clock skew by partition |
| `make reports` | SLVT share, utilization, scan balance, hold buffers by path class and IR maps |
| `make bank-shift-drop` | the bank's power and drop under the shift workload, from the routed bank (tests/checks.rst) |
| `make slc_slice-bump-sources` | the slice's sign-off feed points at the bumps, from the power stage |
| `make scan-sim-netlist`, `make xcheck`, `make xcheck-netlist` | the scan shift simulation on the final netlists, and the four-state reset check on the RTL and on netlists (`XCHECK_NETLIST`, `XCHECK_BANK`) |
| `bash tb/run_bench.sh` | the eleven testbench runs in the simulator |
| `make model` | the two Murphi models and the reference model's checks (outside CI; needs the Debian package rumur) |

## Tools

The project needs the `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), together with OpenROAD, KLayout's Python module, Verilator, Python 3 and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, budgets and cell counts
- [doc/interface.rst](doc/interface.rst): ports, registers, protocols and ordering rules
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the table of layout runs, a record of each run that decided something, and excerpts of the sign-off reports
- [views/](views/): the scan chain description of the routed slice and the memory BIST description, both generated
- [model/README.rst](model/README.rst): the protocol models and the reference model
