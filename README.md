# System cache slice

`slc_slice` is one 256 KB slice of a QoS-partitioned system cache, built for ASAP7 at 1.0 GHz. It holds four set-interleaved 16-way banks of 64 sets of 64-byte lines. The bank (`slc_bank`) is one partition, hardened once and placed four times, and the top holds the mesh ingress, per-bank queues, the 32-line fill and writeback buffers, the response crossbar, sixteen per-class occupancy counters behind AHB-Lite, an IEEE 1149.1 TAP and a March C- BIST controller. There are 102 SRAM macros. The slice answers line reads and writes from the mesh on its north edge and fetches and writes back lines over the memory port on its south edge, with SEC-DED on every stored word.

![Routed slice](doc/images/slc_slice_final.png)

*The routed slice (run slice-38, the seventh pass), drawn from its final DEF by OpenROAD's save_image (make slc_slice-final-picture) and reduced to 1,200 pixels: the four banks as hardened blocks in the quadrants, the spine of top logic between them with its north-south buses on M7, the band of mesh capture registers in the north half of the spine, mesh pins on the north edge, memory pins on the south edge, and the AHB, TAP and scan pins at the west channel's mouth.*

## Status

The repaired design is laid out as bank-21 and slice-38 (the seventh pass, runs/seventh_pass.rst), and it is not signed off. The bank is signed off. The slice's whole sign-off fails slack, lvs and drc, and two of the project's own checks fail. Release 1.1 (bank-19 and slice-35, tag `v1.1`) stays the last signed-off slice.

The design repairs after release 1.1 are in the RTL (commit e8d8863): core-register transfers end with ERROR in test mode, a single write credit sends a beat, each bank has six hub response entries, the TAP updates on the falling edge of TCK, and scan_en is sampled at the end of slot 2. The channels between north and south banks are 9.936 um (commit 85625e7). The bench has one case for each repair, and each fails on release 1.1 (commit c001b2a). To lay the repairs out, the bank's M5 straps are wider, which holds its drop at placement to 0.16% (commit eaaebd6), and the top's global routing keeps a fifth of each layer's tracks in hand instead of a quarter, which keeps the spine's routes straight (commit 84406ff).

`make signoff` ran from a clean checkout of commit 84406ff with an empty build folder and ended in MAKE SIGNOFF FAIL (about 170 minutes at 8 threads). The bank's whole run ends in SIGNOFF PASS with 27 checks. The clean checkout had no locked limits beside it, so the lock check reads N/A there, and `signoff run --only lock` at the same commit in a checkout that has them passes at both levels. The slice's whole run fails three checks:

- slack: in shift at SS, the path from the scan_en pin to the clock generator's sample register misses setup by 229.7 ps (64.8 ps at TT). The tester may change scan_en up to 1.6 ns after scan_clk at the pin, and scan_clk reaches the pin 0.96 ns after the core clock edge that makes it, so sampling at the end of slot 2 is one edge too early. The repair of the scan_en window is therefore not complete, and the frame decision has to read scan_en at the frame end over a path of three cycles.
- lvs: one short between VDD, VSS and two signal nets on M4 at (17.040, 274.836) um, at the west end of the new 9.936 um channel, where the GDS has metal that the database does not. Its cause is not yet found.
- drc: 4 of 7 rules fail on M4, some 87,000 markers, most at the south end of the spine beside the writeback buffer's macros (vertical M4 widths, bends and spacing). slice-38 is the first layout routed with a fifth of each layer in hand, and the checked windows are drawn at random, so the cause is not yet separated.

Of the project's own checks, the scan balance fails. The top's 23,387 scan flops on eleven chains make 2,114 to 2,129 flops against bank 0's 1,823 to 1,826, a spread of 16.8% in phase group 0 against 10%, and twelve top chains need a 28th scan port bit. The slice timed flat also fails, by 2.6 ps at SS on the AHB input ahb_haddr[4] in func, where the sign-off's own timing passes, and on the scan_en path in shift. The committed scan chain description was out of date in that run and is now regenerated from slice-38.

Open, each with its figure and cause in `signoff/pending`:

- The memory port carries 473 fills and 473 writebacks per 1,000 cycles in the peak run, against 500 each. Three changes raised it and are kept: replay entries armed by the kind of change they wait for, two fill line registers a bank (400 to 458), and five fill entries a bank with twelve for mesh write data (458 to 472). The bank's single evict register now bounds it. A miss whose dirty victim finds the register taken is retried, and the retries fill the bank's tag slots.
- The bank's shift workload cannot be judged by the sign-off command. Its power check reads the bench's 1 ns clock and refuses the bank's 4 ns shift clock, and the drop check needs that power. Both rows are faults of the command ('tool:'), and the project's own check stands in (17.61 mW, drop 0.052% on VDD and 0.048% on VSS against 0.3% on bank-21).
- The bank's ECO and final timing keep the layout tool's extraction, which finds about 8% less capacitance on long wires than the sign-off's. The slice's moved to the sign-off's extractor after a whole run on slice-33 failed hold by 2.4 ps on a long clock branch. The bank kept its own, and bank-21 signs off with hold +9.1 ps at FF.
- The forwarded `scan_clk` has no output delay in the flow's constraints, since the timer refuses one on a clock's own source pin.
- The replay-change mutant cannot be reached in the bank. The mutant draw changed with the repaired RTL. The survivors that no test catches are slice 0, 1, 9 and 14 (26 of 30 caught) and bank 12 (29 of 30). Slice survivor 0 lies in the repaired write-credit path and calls for a better one-credit case, and survivor 1 is not yet analysed.
- The repairs' bench cases have four weaknesses. The data scans straight after Update-IR pass on release 1.1 too, so only TEST_CTRL's update edge is seen at the pins. The scan_en case compares the offsets in the tester's window with each other, not with the interface's figures, and only the fall of scan_en shows the repair. The test mode case does not check that TARGET keeps its value after a write ended with ERROR. The one-bank hit rate has no goal in the specification's limits.

Figures below come from `make signoff` at commit 84406ff on bank-21 and slice-38, unless a row names another run. runs/ holds the table of runs, the records of each pass and excerpts of the sign-off reports.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Read hit latency, at most 12 cycles | 11 cycles, from the request on the pins to the first beat | bench `+test=latency` | met |
| One 64-byte hit every two cycles (500 per 1,000 cycles) | 500 over the four banks, and 500 from one bank alone | bench `+test=workload`, `+test=buffers` | met |
| Fills and writebacks at the memory port's full rate (500 per 1,000 cycles each) | peak run 473 fills and 473 writebacks (seed 1); the mixed workload window 381 and 275, bounded there by the response port; misses alone 499 (bench at c82ac45) | bench `+test=peak`, `+test=workload` | open |
| Plain channels between partitions, at most 10 um | 9.936 um between the north and south banks | `make slc_slice-check` on slice-38 (the check's only failure is the unconstrained `scan_clk` of the pending list) | met |
| Bank: whole sign-off | SIGNOFF PASS, 27 checks and lock N/A (slack 72 of 72, setup +9.8 ps, hold +9.1 ps at FF; drc, lvs, routing, ir, power 160.8 mW, mutants 29 of 30 and 20 of 20); lock passes in a checkout beside the locked limits | sign-off bank-21 | met |
| Bank: shift workload's power and drop | 17.61 mW, drop 0.052% on VDD and 0.048% on VSS against 0.3% (the sign-off's power check refuses the bank's 4 ns shift clock behind the bench's 1 ns clock, and its drop check needs that power) | `make bank-shift-drop` on bank-21 | met by the own check, open in the sign-off (tool) |
| Slice: whole sign-off | SIGNOFF FAIL: slack 82 of 84, lvs 6 of 7 (one short) and drc 3 of 7 (M4 rules); gate-level runs 24 of 24, mutants 26 of 30 and 20 of 20, equivalence, crossings, electrical 25 of 25 and ir pass | sign-off slice-38 | open |
| Slice: setup and hold in every mode at SS and FF | slack 82 of 84: shift setup -229.7 ps at SS and -64.8 ps at TT from the scan_en pin to the clock generator's sample register; func setup +9.7 ps and hold +24.9 ps at SS, hold +9.7 ps at FF; shift hold +34.0 ps (SS) and +11.0 ps (FF) | sign-off slice-38 | open |
| Static drop, 0.3% in the bank and 2.1% in the top | bank 0.202% (VDD) and 0.186% (VSS), func; top 1.25% (VDD) and 1.54% (VSS), func; top 1.17% and 1.54%, shift | sign-off bank-21 and slice-38, both workloads | met |
| Power at TT, peak functional and full-rate shift workloads | bank 160.8 mW (func) and 17.61 mW (shift, own check); slice 731.8 mW (func) and 697.2 mW (shift), each bank counted at its func run's 160.8 mW | sign-off bank-21 and slice-38; `make bank-shift-drop` | estimates (typical SRAM models) |
| Slice timed flat with the banks' netlists and parasitics (R8) | setup at SS -2.6 ps in func, capture and bist (the AHB input ahb_haddr[4]) and -230.0 ps in shift (scan_en); hold +24.4 ps (SS) and +2.9 ps (FF) in func, +9.4 ps at FF in shift; across the bank boundaries setup +74.2 ps (SS) and hold +19.5 ps (FF) | `make slc_slice-flat` on slice-38 | open |
| Clock skew: 80 ps within a partition, 100 ps across the slice | core_clk 78.6 ps in the top at SS (67.6 ps at FF), 80.9 ps across the slice at SS; shift_clk0 78.6 ps at SS | `make slc_slice-skew` on slice-38 | met |
| Scan chains within 10% in each phase group | 16.8% in phase 0 (the top's eleven chains 2,114 to 2,129, bank 0's 1,823 to 1,826), 0.2% elsewhere | `make report-scan-balance` on slice-38 | open |
| Scan shift through every chain on the final netlists, each group in its own slot (R12) | 27 of 27 chains, the longest 2,129 flops | `make scan-sim-netlist` on slice-38 | met |
| No control output unknown after reset, four-state, on the final netlists | 39 control outputs, none unknown in 2,992 samples | `make xcheck-netlist` on slice-38 and bank-21 | met |
| Hand-off Liberty models against flat timing of the routed slice | 228 port arcs at SS, FF and TT within 10 ps (at most 1.1 ps apart) on slice-35; not run on slice-38 | `make handoff-check` on slice-35 | open for slice-38 |
| SLVT share of cells, at most 35% | 0% (RVT and LVT only) | `make report-cells` on slice-38 | met |
| Hold buffers in the top | 8,690: functional 3,662, scan links 1,826, paths from the banks 1,712, outputs 911, mesh inputs 529, memory inputs 42, mixed 8 | `make report-hold-classes` on slice-38 | recorded |
| Bank cells, estimate 26,000 | 27,860 after synthesis | sign-off bank-21 | recorded |
| Top cells, estimate 17,000 | 50,423 after synthesis (23,853 registers in the flow's synthesis) | sign-off slice-38 | recorded, see the plan |

The SRAM macros have typical-corner models only, so every timing and power figure that includes them is an estimate.

## Release 1.1

| Item | Value |
|---|---|
| Tag | `v1.1` |
| `make signoff` | from a clean clone of commit 373f615 with an empty build folder, 85 minutes at 8 threads: SIGNOFF PASS on slc_bank (28 checks) and slc_slice (29 checks), the slice's shift workload passes power and ir, every own step passes, and the summary ends in MAKE SIGNOFF OPEN with only the bank's two 'tool:' rows of the shift workload open |
| Commits after 373f615 | the hand-off views' SPEF from the same extraction as the final timing (flow/handoff/views.tcl), the runs' records, the documents, the drop maps and the layout picture |
| Layouts | bank-19 and slice-35 (runs/sixth_pass.rst) |
| Hand-off views | `make handoff handoff-check` at commit 02c3fe3 on the release run's build, into `build/handoff/`: every view built, and the models agree with flat timing over 228 port arcs within 10 ps (at most 1.1 ps apart) |

The views for chip integration are the slice's GDS with fill and the bank merged in, its LEF abstract, Liberty models at SS, FF and TT, the netlists of both levels with and without physical cells, SPEF of both levels at each corner, one flat SDC a mode, the scan chain description (views/slc_slice_scan_chains.txt), the BIST description (views/slc_slice_bist.rst) and the drop maps in doc/images/ir. Release 1.1's views come from bank-19 and slice-35. The committed scan chain description and drop maps now come from bank-21 and slice-38 (make signoff at 84406ff), which are not signed off. `make handoff` builds them into build/handoff/ from the final databases (flow/handoff/README.rst). doc/integration.rst says how the slice is placed and fed.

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

It runs the reference model's self-test, `signoff run --only lock,design,bench,coverage` at both levels and the mutants at the top, the bank's flow through global placement with the floorplan check and the equivalence of the placed netlist with the RTL, the top's synthesis on the placed bank's views, and `signoff run --early` on both levels. It ends with a line `N passed, N failed`.

Other targets (see flow/README.rst and tests/checks.rst):

| Command | What it does |
|---|---|
| `make signoff` | the whole sign-off from a clean checkout: every level to GDS with its timing ECO, `signoff run` on each level (the shift workload's power and drop by `--only power,ir`), and the project's own checks on the final netlists and layouts; the shift workloads and the own checks run beside the whole runs, which record their figures in runs/signoff.csv; it ends with one line a check in `build/signoff-summary/summary.txt` (about 85 minutes at 8 threads from a clean checkout for release 1.1) |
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
