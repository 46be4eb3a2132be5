# System cache slice

`slc_slice` is one 256 KB slice of a QoS-partitioned system cache, built for ASAP7 at 1.0 GHz. It holds four set-interleaved 16-way banks of 64 sets of 64-byte lines. The bank (`slc_bank`) is one partition, hardened once and placed four times, and the top holds the mesh ingress, per-bank queues, the 32-line fill and writeback buffers, the response crossbar, sixteen per-class occupancy counters behind AHB-Lite, an IEEE 1149.1 TAP and a March C- BIST controller. There are 102 SRAM macros. The slice answers line reads and writes from the mesh on its north edge and fetches and writes back lines over the memory port on its south edge, with SEC-DED on every stored word.

![Routed slice](doc/images/slc_slice_final.png)

*The routed slice (run slice-40, the eighth pass, release 1.2), drawn from its final DEF by OpenROAD's save_image (make slc_slice-final-picture) and reduced to 1,200 pixels: the four banks as hardened blocks in the quadrants, the spine of top logic between them with its north-south buses on M7, the band of mesh capture registers in the north half of the spine, mesh pins on the north edge, memory pins on the south edge, and the AHB, TAP and scan pins at the west channel's mouth.*

## Status

The repaired design is laid out as bank-22 and slice-40 (the eighth pass, runs/eighth_pass.rst) and signed off at both levels. `make signoff` from a clean clone of commit 1de5502, with an empty build folder, ends in SIGNOFF PASS on slc_bank (27 checks) and on slc_slice (28 checks), and its summary ends in MAKE SIGNOFF OPEN, with only the bank's two 'tool:' rows of the shift workload open. This is release 1.2 (tag `v1.2`, below).

The design repairs after release 1.1 are in the RTL (commits e8d8863 and e841c64): core-register transfers end with ERROR in test mode, a single write credit sends a beat, each bank has six hub response entries, the TAP updates on the falling edge of TCK, and the clock generator reads scan_en only at the end of a four-slot frame, over a path that the constraints give three core cycles. The channels between north and south banks are 9.936 um (commit 85625e7). The bench has one case for each repair, and each fails on release 1.1 (commit c001b2a). To lay the repairs out, the bank's M5 straps are wider (commit eaaebd6), the top's global routing keeps a fifth of each layer's tracks in hand (commit 84406ff), the top has thirteen scan chains and 29-bit scan ports, the top is synthesized with the area goal (commit 372b53e), and the GDS merge takes layouts for LEF macros alone and writes no time stamps (commits 5ced445 and 5cfcdb8). The failures of the seventh pass and their causes are in runs/seventh_pass.rst and runs/eighth_pass.rst.

Open, each with its figure and cause in `signoff/pending`:

- The memory port carries 473 fills and 473 writebacks per 1,000 cycles in the peak run, against 500 each. Three changes raised it and are kept: replay entries armed by the kind of change they wait for, two fill line registers a bank (400 to 458), and five fill entries a bank with twelve for mesh write data (458 to 472). The bank's single evict register now bounds it. A miss whose dirty victim finds the register taken is retried, and the retries fill the bank's tag slots.
- The bank's shift workload cannot be judged by the sign-off command. Its power check reads the bench's 1 ns clock and refuses the bank's 4 ns shift clock, and the drop check needs that power. Both rows are faults of the command ('tool:'), and the project's own check stands in (17.61 mW, drop 0.052% on VDD and 0.048% on VSS against 0.3% on bank-22).
- The bank's ECO and final timing keep the layout tool's extraction, which finds about 8% less capacitance on long wires than the sign-off's. The slice's moved to the sign-off's extractor after a whole run on slice-33 failed hold by 2.4 ps on a long clock branch. The bank kept its own, and bank-22 signs off with hold +9.0 ps at FF.
- The forwarded `scan_clk` has no output delay in the flow's constraints, since the timer refuses one on a clock's own source pin.
- The replay-change mutant cannot be reached in the bank. The release run's mutant draws left slice survivors 0, 1, 9 and 14 (26 of 30) and bank survivor 12 (29 of 30). The bench's cases of commit 99aea32, after the run, catch 0 and 1 (`signoff run --only bench,mutants`: slice 28 of 30, bank 29 of 30). Survivors 9 and 14 change only a cycle of BIST done that the interface gives as about 2,600 cycles, and data on mesh_rsp_data while no flit is valid in shift. Bank survivor 12 is a change of timing alone in a zero-delay run.
- The bank bench with `WAYS` at 12, the only one that elaborates a bank of fewer than 16 ways, never has two operations on one set at once, so no victim choice meets a fill-pending way, and it injects no errors. The sign-off's bench may not override parameters, so the sign-off's mutant draws never reach the ways such a bank lacks.
- The repairs' bench cases have four weaknesses. The data scans straight after Update-IR pass on release 1.1 too, so only TEST_CTRL's update edge is seen at the pins. The scan_en case compares the offsets in the tester's window with each other, not with the interface's figures, and only the fall of scan_en shows the repair. The test mode case does not check that TARGET keeps its value after a write ended with ERROR. The one-bank hit rate has no goal in the specification's limits.

Figures below come from `make signoff` at commit 1de5502 (bank-22 and slice-40, both levels in one build), unless a row names another run. runs/ holds the table of runs, the records of each pass and excerpts of the sign-off reports.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Read hit latency, at most 12 cycles | 11 cycles, from the request on the pins to the first beat | bench `+test=latency` | met |
| One 64-byte hit every two cycles (500 per 1,000 cycles) | 500 over the four banks, and 500 from one bank alone | bench `+test=workload`, `+test=buffers` | met |
| Fills and writebacks at the memory port's full rate (500 per 1,000 cycles each) | peak run 473 fills and 473 writebacks (seed 1); the mixed workload window 381 and 275, bounded there by the response port; misses alone 499 (bench at c82ac45) | bench `+test=peak`, `+test=workload` | open |
| Plain channels between partitions, at most 10 um | 9.936 um between the north and south banks | `make slc_slice-check` on slice-38, whose floorplan slice-40 keeps (the check's only failure is the unconstrained `scan_clk` of the pending list) | met |
| Bank: whole sign-off | SIGNOFF PASS, 27 checks and lock N/A in the clean clone (slack 72 of 72, setup +10.6 ps, hold +9.0 ps at FF; drc, lvs, routing, ir, power 160.8 mW, mutants 29 of 30 and 20 of 20) | sign-off bank-22 | met |
| Bank: shift workload's power and drop | 17.61 mW, drop 0.052% on VDD and 0.048% on VSS against 0.3% (the sign-off's power check refuses the bank's 4 ns shift clock behind the bench's 1 ns clock, and its drop check needs that power) | `make bank-shift-drop` on bank-22 | met by the own check, open in the sign-off (tool) |
| Slice: whole sign-off | SIGNOFF PASS, 28 checks and lock N/A in the clean clone (`signoff run --only lock` passes at both levels in the working checkout): slack 84 of 84, drc, lvs, routing, levels, size (50,340 cells, buffers and ties aside, against 51,000), gate-level runs 24 of 24, mutants 26 of 30 and 20 of 20, equivalence, crossings 17 of 17, electrical 25 of 25 | sign-off slice-40 | met |
| Slice: setup and hold in every mode at SS and FF | slack 84 of 84: func, capture and bist setup +4.2 ps at SS (mesh_req_txid[2]), outputs +55.1 ps, hold +4.7 ps at FF (mesh_req_data[172]); shift setup +5.1 ps at SS, hold +9.9 ps at FF | sign-off slice-40 | met |
| Static drop, 0.3% in the bank and 2.1% in the top | bank 0.202% (VDD) and 0.186% (VSS), func; top 1.30% (VDD) and 1.54% (VSS), func; top 1.17% and 1.54%, shift | sign-off bank-22 and slice-40, both workloads | met |
| Power at TT, peak functional and full-rate shift workloads | bank 160.8 mW (func) and 17.61 mW (shift, own check); slice 731.0 mW (func) and 697.8 mW (shift), each bank counted at its func run's 160.8 mW | sign-off bank-22 and slice-40; `make bank-shift-drop` | estimates (typical SRAM models) |
| Slice timed flat with the banks' netlists and parasitics (R8) | setup +2.9 ps at SS in func, capture and bist (mesh_req_credit) and +5.0 ps in shift; hold +29.6 ps (SS) and +7.7 ps (FF) in func, +6.6 ps at FF in shift; across the bank boundaries setup +25.9 ps (SS) and hold +18.7 ps (FF) | `make slc_slice-flat` on slice-40 | met |
| Clock skew: 80 ps within a partition, 100 ps across the slice | core_clk 69.7 ps in the top and across the slice at SS (56.3 ps at FF); shift_clk0 69.7 ps at SS, the banks' phases 23.7 ps | `make slc_slice-skew` on slice-40 | met |
| Scan chains within 10% in each phase group | 2.2% in phase 0 (the top's thirteen chains 1,786 to 1,801, bank 0's 1,823 to 1,826), 0.2% elsewhere | `make report-scan-balance` on slice-40 | met |
| Scan shift through every chain on the final netlists, each group in its own slot (R12) | 29 of 29 chains, the longest 1,826 flops | `make scan-sim-netlist` on slice-40 | met |
| No control output unknown after reset, four-state, on the final netlists | 41 control outputs, none unknown in 2,992 samples | `make xcheck-netlist` on slice-40 and bank-22 | met |
| Hand-off Liberty models against flat timing of the routed slice | 228 port arcs at SS, FF and TT within 10 ps (at most 1.5 ps apart) | `make handoff-check` at b59e892 on slice-40 (working build, the same final databases) | met |
| SLVT share of cells, at most 35% | 0% (RVT and LVT only) | `make report-cells` on slice-40 | met |
| Hold buffers in the top | 6,572: functional 2,764, scan links 1,565, paths from the banks 1,299, outputs 463, mesh inputs 408, memory inputs 72, bank scan output 1 | `make report-hold-classes` on slice-40 | recorded |
| Bank cells, estimate 26,000 | 27,860 after synthesis | sign-off bank-22 | recorded |
| Top cells, estimate 17,000 | 50,454 after synthesis with the area goal (23,853 registers; the size check counts 50,340 buffers and ties aside, against 51,000) | sign-off slice-40 | recorded, see the plan |

The SRAM macros have typical-corner models only, so every timing and power figure that includes them is an estimate.

## Release 1.2

| Item | Value |
|---|---|
| Tag | `v1.2` |
| `make signoff` | from a clean clone of commit 1de5502 with an empty build folder, 193 minutes at 8 threads: SIGNOFF PASS on slc_bank (27 checks) and slc_slice (28 checks), the slice's shift workload passes power and ir, every own step passes, and the summary ends in MAKE SIGNOFF OPEN with only the bank's two 'tool:' rows of the shift workload open |
| Commits after 1de5502 | the documents (interface, plan and integration notes), the bank bench with `WAYS` at 12 (run by CI, tests/checks.rst), the hand-off README, a default for the flow's install folder (flow/kit.mk, the same path as before), the bench's cases for two mutant survivors (99aea32, run by CI and by `signoff run --only bench,mutants` at both levels), the runs' records and the pending list |
| CI | `.ci/run` from a clean clone of 00bd18f in a bare environment with an empty HOME, 4 threads: 8 of 8 steps passed; the same on b02a6ee, with the twelve-way bank bench as a step: 9 of 9 |
| Layouts | bank-22 and slice-40 (runs/eighth_pass.rst) |
| Hand-off views | `make handoff-views handoff-sdc handoff-descriptions` and then `make handoff-check` at commit b59e892 on slice-40 in the working build, whose final databases equal the release run's: every view built, and the models agree with flat timing over 228 port arcs within 10 ps (at most 1.5 ps apart); the drop maps are the committed ones, drawn by the release run |

## Release 1.1

| Item | Value |
|---|---|
| Tag | `v1.1` |
| `make signoff` | from a clean clone of commit 373f615 with an empty build folder, 85 minutes at 8 threads: SIGNOFF PASS on slc_bank (28 checks) and slc_slice (29 checks), the slice's shift workload passes power and ir, every own step passes, and the summary ends in MAKE SIGNOFF OPEN with only the bank's two 'tool:' rows of the shift workload open |
| Commits after 373f615 | the hand-off views' SPEF from the same extraction as the final timing (flow/handoff/views.tcl), the runs' records, the documents, the drop maps and the layout picture |
| Layouts | bank-19 and slice-35 (runs/sixth_pass.rst) |
| Hand-off views | `make handoff handoff-check` at commit 02c3fe3 on the release run's build, into `build/handoff/`: every view built, and the models agree with flat timing over 228 port arcs within 10 ps (at most 1.1 ps apart) |

The views for chip integration are the slice's GDS with fill and the bank merged in, its LEF abstract, Liberty models at SS, FF and TT, the netlists of both levels with and without physical cells, SPEF of both levels at each corner, one flat SDC a mode, the scan chain description (views/slc_slice_scan_chains.txt), the BIST description (views/slc_slice_bist.rst) and the drop maps in doc/images/ir. Release 1.2's views come from bank-22 and slice-40, and the committed scan chain description and drop maps from its `make signoff` run. `make handoff` builds them into build/handoff/ from the final databases (flow/handoff/README.rst). doc/integration.rst says how the slice is placed and fed.

## Release 1.0

| Item | Value |
|---|---|
| Tag | `v1.0` |
| `make signoff` | from a clean clone of commit 1829850 with an empty build folder, 155 minutes at 8 threads: every step passes but `slc_bank-shift`, whose drop check stopped without the power figure, and the summary ends in MAKE SIGNOFF FAIL |
| Again on the same build | `slc_bank-shift` after its drop check's pending row (commit 5a2fbb6): SIGNOFF PARTIAL with power and ir open as 'tool:' rows; the summary after its fix for runs with `--only` (commit ca44c0c): MAKE SIGNOFF OPEN |
| Layouts | bank-17 and slice-28 (runs/fourth_pass.rst) |

### RTL freeze

The RTL is frozen at commit 9aded25 (see the plan's section on RTL freeze). The first pass called only for changes to assertions. A later RTL change names its reason (a report, a review finding or a failing test) in its commit message.

## Running it

The test command, which CI runs from `.ci/run`:

    bash scripts/ci.sh

It runs the reference model's self-test, `signoff run --only lock,design,bench,coverage` at both levels and the mutants at the top, the bank bench with `WAYS` at 12 and its bad case, the bank's flow through global placement with the floorplan check and the equivalence of the placed netlist with the RTL, the top's synthesis on the placed bank's views, and `signoff run --early` on both levels. It ends with a line `N passed, N failed`.

Other targets (see flow/README.rst and tests/checks.rst):

| Command | What it does |
|---|---|
| `make signoff` | the whole sign-off from a clean checkout: every level to GDS with its timing ECO, `signoff run` on each level (the shift workload's power and drop by `--only power,ir`), and the project's own checks on the final netlists and layouts; the shift workloads and the own checks run beside the whole runs, which record their figures in runs/signoff.csv; it ends with one line a check in `build/signoff-summary/summary.txt` (193 minutes at 8 threads from a clean checkout for release 1.2) |
| `make handoff` | the views of the routed slice for chip integration in `build/handoff/`, from the final databases as they stand: GDS with fill and the bank merged in, LEF abstract, Liberty models at SS, FF and TT, netlists and SPEF of both levels at each corner, one flat SDC a mode, the scan chain and BIST descriptions, and the drop maps (flow/handoff/README.rst); `make handoff-check` compares the models with flat timing of the routed slice within 10 ps |
| `make slc_bank-gds`, `make slc_slice-gds` | every stage of a level from synthesis to `build/<level>/final.gds`, each stage saved under build/ and redone when its inputs' content changes |
| `signoff run signoff/slc_bank.toml`, `signoff run signoff/slc_slice.toml` | the whole sign-off of a level (`-D workload=shift` for the shift power workload) |
| `make slc_slice-flat`, `make slc_slice-skew` | the slice timed flat in every mode at SS and FF, and the clock skew by partition |
| `make reports` | SLVT share, utilization, scan balance, hold buffers by path class and IR maps |
| `make bank-shift-drop` | the bank's power and drop under the shift workload, from the routed bank (tests/checks.rst) |
| `make slc_slice-bump-sources` | the slice's sign-off feed points at the bumps, from the power stage |
| `make scan-sim-netlist`, `make xcheck`, `make xcheck-netlist` | the scan shift simulation on the final netlists, and the four-state reset check on the RTL and on netlists (`XCHECK_NETLIST`, `XCHECK_BANK`) |
| `bash tb/run_bench.sh` | the twelve testbench runs in the simulator |
| `make ways-sim`, `make ways-sim-bad` | the bank with `WAYS` at 12 against a model of its victim choice, and the same bench on a bad case (tests/checks.rst) |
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
