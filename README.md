# System cache slice

`slc_slice` is one 256 KB slice of a QoS-partitioned system cache, built for ASAP7 at 1.0 GHz. It holds four set-interleaved 16-way banks of 64 sets of 64-byte lines. The bank (`slc_bank`) is one partition, hardened once and placed four times, and the top holds the mesh ingress, per-bank queues, the 32-line fill and writeback buffers, the response crossbar, sixteen per-class occupancy counters behind AHB-Lite, an IEEE 1149.1 TAP and a March C- BIST controller. There are 102 SRAM macros. The slice answers line reads and writes from the mesh on its north edge and fetches and writes back lines over the memory port on its south edge, with SEC-DED on every stored word.

![Routed slice](doc/images/slc_slice_final.png)

*The routed slice (run slice-31, the fifth pass), drawn from its final DEF by OpenROAD's save_image (make slc_slice-final-picture) and reduced to 1,200 pixels: the four banks as hardened blocks in the quadrants, the spine of top logic between them with its north-south buses on M7, the band of mesh capture registers in the north half of the spine, mesh pins on the north edge, memory pins on the south edge, and the AHB, TAP and scan pins at the west channel's mouth.*

## Status

The head of the repository carries the fifth pass (runs/fifth_pass.rst). Each bank now has two fill line registers and five fill entries, which raise the peak run's memory-side rate from 400 to 472 fills per 1,000 cycles. Its layouts are bank-19 and slice-31. The bank is signed off, and the slice is not.

Release 1.0 (tag `v1.0`, bank-17 and slice-28 at commit 1829850) remains the last layout that `make signoff` signed off, with only the two 'tool:' rows of the bank's shift workload open. Its bank has one fill line register and four fill entries.

`make signoff` ran for the fifth pass from a clean checkout of commit 0d791e9 with an empty build folder, at 8 threads. It built bank-19 and slice-30 with the same final netlists and DEF as the working build. The bank's whole `signoff run` ended in SIGNOFF PASS with 28 checks. The slice's whole run failed its electrical check on one input port that met logic (mesh_req_opcode), and CI's early run found a timing exception whose reason the comment pass had lost. Both were fixed (commits 34429a8 to 28da489) and the run was stopped. The slice was built again from its ECO stage on the same build as slice-31, with the bank unchanged, and the slice's steps of `make signoff` ran on it at commit 28da489. By the time of this record its whole run had passed slack (84 of 84), electrical, drc, lvs, grid, macros, the constraint checks (sdc, exceptions, clocks, constrained), mutants (26 of 30 and 20 of 20) and every check before them, and had failed gatesim. Its power and drop left the banks' power out and are not judged (below). routing, levels and goals were still running, as were the drop maps and the summary.

Open, each with its figure and cause in `signoff/pending`:

- The slice's gate-level runs at one of the sign-off's two seeds of initial values stopped at 3 ns on a bank assertion, before the reset had reached the banks (12 of 24 runs pass; slice-30 passed all 24). The assertions' guard was fixed after the run (0dc634e, simulation only). The sign-off's gate-level bench, built again with it, passes all 12 runs at that seed, but the sign-off has not been run on it.
- The slice's power and drop in its whole run on slice-31 counted each bank by its Liberty alone, because the bank's own run had been made in the other build folder and was not taken. The shift workload on slice-30, with each bank at its run's 161 mW, reads 695.2 mW and a drop of 1.17% and 1.54% against 2.1%. The func workload's drop has not been measured on a layout of this pass.
- Clock skew in the top is 83.9 ps at SS against 80, for core_clk and shift_clk0 (54.1 ps on slice-28). The tree of slice-30 and slice-31 has not been diagnosed.
- The scan chains of phase 0 differ by 16.1% against 10%. The bank's chains grew with the fill line registers and entries to 1,826 flops while the top's stay near 1,590, and balance needs another split of the 28 scan ports.
- The memory port carries 472 fills and 471 writebacks per 1,000 cycles in the peak run, against 500 each. Three changes raised it and are kept: replay entries armed by the kind of change they wait for, two fill line registers a bank (400 to 458), and five fill entries a bank with twelve for mesh write data (458 to 472). The bank's single evict register now bounds it. A miss whose dirty victim finds the register taken is retried, and the retries fill the bank's tag slots.
- The bank's shift workload cannot be judged by the sign-off command. Its power check reads the bench's 1 ns clock and refuses the bank's 4 ns shift clock, and the drop check needs that power. Both rows are faults of the command ('tool:'), and the project's own check stands in (17.59 mW, drop 0.070% on VDD and 0.067% on VSS against 0.3%).
- The forwarded `scan_clk` has no output delay in the flow's constraints, since the timer refuses one on a clock's own source pin.
- The replay-change mutant cannot be reached in the bank. Survivors of the mutant draws that no test catches are slice 8, 13 and 29 and bank 12 and 16, each with its reason. Slice survivor 0 fails a case of the errors run that was added after the run (commit d79fee9).

Figures below come from the runs named in each row, on bank-19 and slice-31. runs/ holds the table of runs, the records of each pass and excerpts of the sign-off reports.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Read hit latency, at most 12 cycles | 11 cycles | bench `+test=latency` | met |
| One 64-byte hit every two cycles (500 per 1,000 cycles) | 500 | bench `+test=workload` | met |
| Fills and writebacks at the memory port's full rate (500 per 1,000 cycles each) | peak run 472 fills and 471 writebacks (seed 1); the mixed workload window 390 and 264, bounded there by the response port; misses alone 499 | bench `+test=peak`, `+test=workload` | open |
| Bank: whole sign-off | SIGNOFF PASS, 28 checks (slack 72 of 72, setup +23.3 ps, hold +8.9 ps; drc, lvs, routing, ir, power 161.0 mW, mutants 28 of 30 and 20 of 20) | sign-off bank-19, `make signoff` at 0d791e9 | met |
| Bank: shift workload's power and drop | 17.59 mW, drop 0.070% on VDD and 0.067% on VSS against 0.3% (the sign-off's power check refuses the bank's 4 ns shift clock behind the bench's 1 ns clock, and its drop check needs that power) | `make bank-shift-drop` on bank-19 | met by the own check, open in the sign-off (tool) |
| Slice: whole sign-off | not signed off: gatesim 12 of 24 (the assertions' reset guard, fixed after the run); power and drop counted the banks by Liberty alone and are not judged; slack, electrical, drc, lvs, grid, macros, the constraint checks and mutants pass; routing, levels and goals had not reported at the time of this record | sign-off slice-31 at 28da489 | open |
| Slice: setup and hold in every mode at SS and FF | slack 84 of 84: func setup +3.5 ps and hold +33.6 ps at SS, hold +7.6 ps at FF; shift setup +33.3 ps, hold +34.6 ps (SS) and +10.9 ps (FF), the worst listed paths of its reports | sign-off slice-31 | met |
| Static drop, 0.3% in the bank and 2.1% in the top | bank 0.202% (VDD) and 0.222% (VSS), func; top, func workload not measured with the banks' power on a layout of this pass; top, shift workload 1.17% (VDD) and 1.54% (VSS) on slice-30 | sign-off bank-19 and slice-31, both workloads | open (top, func) |
| Power at TT, peak functional and full-rate shift workloads | bank 161.0 mW (func) and 17.59 mW (shift, own check); slice not measured with the banks' power (func) (func) and 695.2 mW (shift, slice-30) (shift), each bank counted at its func run's 161.0 mW | sign-off bank-19 and slice-31; `make bank-shift-drop` | estimates (typical SRAM models) |
| Slice timed flat with the banks' netlists and parasitics (R8) | every mode meets at SS and FF: func setup +0.6 ps and hold +30.2 ps (SS), hold +7.3 ps (FF); shift setup +37.4 ps, hold +30.2 ps (SS) and +6.9 ps (FF); across the bank boundaries setup +12.8 ps (SS) and hold +24.1 ps (FF) | `make slc_slice-flat` on slice-31 | met |
| Clock skew: 80 ps within a partition, 100 ps across the slice | core_clk and shift_clk0 83.9 ps in the top at SS (58.2 ps at FF), 40.1 ps in a bank, 89.6 ps across the slice | `make slc_slice-skew` on slice-31 | open |
| Scan chains within 10% in each phase group | 16.1% in phase 0 (the top's chains 1,573 to 1,593, bank 0's 1,823 to 1,826), 0.2% elsewhere | `make report-scan-balance` on slice-31 | open |
| Scan shift through every chain on the final netlists, each group in its own slot (R12) | 28 of 28 chains, the longest 1,826 flops | `make scan-sim-netlist` on slice-31 | met |
| No control output unknown after reset, four-state, on the final netlists | 40 control outputs, none unknown in 2,992 samples | `make xcheck-netlist` on slice-31 and bank-19 | met |
| Hand-off Liberty models against flat timing of the routed slice | 228 port arcs at SS, FF and TT within 10 ps | `make handoff-check` on slice-31 | met |
| SLVT share of cells, at most 35% | 0% (RVT and LVT only) | `make report-cells` on slice-31 | met |
| Hold buffers in the top | 8,417 (5,589 in slice-28): functional 4,816, paths from the banks 1,355, scan links 1,020, mesh inputs 749, outputs 425, memory inputs 36, mixed 12, AHB inputs 3, bank scan-out 1 | `make report-hold-classes` on slice-31 | recorded |
| Bank cells, estimate 26,000 | 27,886 after synthesis | sign-off bank-19 | recorded |
| Top cells, estimate 17,000 | 43,842 (19,556 registers) after synthesis | sign-off slice-31 | recorded, see the plan |

The SRAM macros have typical-corner models only, so every timing and power figure that includes them is an estimate.

## The fifth pass's sign-off run

| Item | Value |
|---|---|
| `make signoff` | from a clean clone of commit 0d791e9 with an empty build folder, at 8 threads: build, bump-sources and the bank's steps pass (the bank's shift run ends in SIGNOFF PARTIAL with power and ir open as 'tool:' rows); the slice's whole run failed electrical (port_buffers: mesh_req_opcode) and was stopped with its own checks |
| The slice again | commits 34429a8 (the lost reason) and 3929329 to 28da489 (the port buffer in the slice's ECO); slice-31 built from the ECO stage on the same build; the slice's steps of `make signoff` at 28da489, whose whole run had not ended at the time of this record, so the summary was not made |
| Layouts | bank-19 (the clean build's, checksums equal to the working build's) and slice-31 |
| Commits after 28da489 | the runs' records and documents, the pending list, the errors run's case for slice survivor 0 (d79fee9), and the assertions' reset guard (0dc634e, simulation only) |
| Hand-off views | the views of `make handoff` but the drop maps (`make handoff-views handoff-sdc handoff-gds handoff-descriptions`), then `make handoff-check`, on that build, into `build/handoff/` (flow/handoff/README.rst): the models agree with flat timing over 228 port arcs at SS, FF and TT within 10 ps; the whole `make handoff` waits for the drop maps, which the slice's steps make last |

## Release 1.0

| Item | Value |
|---|---|
| Tag | `v1.0` |
| `make signoff` | from a clean clone of commit 1829850 with an empty build folder, 155 minutes at 8 threads: every step passes but `slc_bank-shift`, whose drop check stopped without the power figure, and the summary ends in MAKE SIGNOFF FAIL |
| Again on the same build | `slc_bank-shift` after its drop check's pending row (commit 5a2fbb6): SIGNOFF PARTIAL with power and ir open as 'tool:' rows; the summary after its fix for runs with `--only` (commit ca44c0c): MAKE SIGNOFF OPEN |
| Layouts | bank-17 and slice-28 (runs/fourth_pass.rst) |

The views for chip integration are the slice's GDS with fill and the bank merged in, its LEF abstract, Liberty models at SS, FF and TT, the netlists of both levels with and without physical cells, SPEF of both levels at each corner, one flat SDC a mode, the scan chain description (views/slc_slice_scan_chains.txt) and the BIST description (views/slc_slice_bist.rst), and the drop maps in doc/images/ir (release 1.0's, since the fifth pass's maps were not made). doc/integration.rst says how the slice is placed and fed.

### RTL freeze

The RTL is frozen at commit 9aded25 (see the plan's section on RTL freeze). The first pass called only for changes to assertions. A later RTL change names its reason (a report, a review finding or a failing test) in its commit message.

## Running it

The test command, which CI runs from `.ci/run`:

    bash scripts/ci.sh

It runs the reference model's self-test, `signoff run --only lock,design,bench,coverage` at both levels and the mutants at the top, the bank's flow through global placement with the floorplan check and the equivalence of the placed netlist with the RTL, the top's synthesis on the placed bank's views, and `signoff run --early` on both levels. It ends with a line `N passed, N failed`.

Other targets (see flow/README.rst and tests/checks.rst):

| Command | What it does |
|---|---|
| `make signoff` | the whole sign-off from a clean checkout: every level to GDS with its timing ECO, `signoff run` on each level (the shift workload's power and drop by `--only power,ir`), and the project's own checks on the final netlists and layouts; the shift workloads and the own checks run beside the whole runs, which record their figures in runs/signoff.csv; it ends with one line a check in `build/signoff-summary/summary.txt` (155 minutes at 8 threads from a clean checkout for release 1.0) |
| `make handoff` | the views of the routed slice for chip integration in `build/handoff/`, from the final databases as they stand: GDS with fill and the bank merged in, LEF abstract, Liberty models at SS, FF and TT, netlists and SPEF of both levels at each corner, one flat SDC a mode, the scan chain and BIST descriptions, and the drop maps (flow/handoff/README.rst); `make handoff-check` compares the models with flat timing of the routed slice within 10 ps |
| `make slc_bank-gds`, `make slc_slice-gds` | every stage of a level from synthesis to `build/<level>/final.gds`, each stage saved under build/ and redone when its inputs' content changes |
| `signoff run signoff/slc_bank.toml`, `signoff run signoff/slc_slice.toml` | the whole sign-off of a level (`-D workload=shift` for the shift power workload) |
| `make slc_slice-flat`, `make slc_slice-skew` | the slice timed flat in every mode at SS and FF, and the clock skew by partition |
| `make reports` | SLVT share, utilization, scan balance, hold buffers by path class and IR maps |
| `make bank-shift-drop` | the bank's power and drop under the shift workload, from the routed bank (tests/checks.rst) |
| `make slc_slice-bump-sources` | the slice's sign-off feed points at the bumps, from the power stage |
| `make scan-sim-netlist`, `make xcheck`, `make xcheck-netlist` | the scan shift simulation on the final netlists, and the four-state reset check on the RTL and on netlists (`XCHECK_NETLIST`, `XCHECK_BANK`) |
| `bash tb/run_bench.sh` | the twelve testbench runs in the simulator |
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
