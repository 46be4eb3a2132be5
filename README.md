# System cache slice

`slc_slice` is one 256 KB slice of a QoS-partitioned system cache, built for ASAP7 at 1.0 GHz. It holds four set-interleaved 16-way banks of 64 sets of 64-byte lines. The bank (`slc_bank`) is one partition, hardened once and placed four times, and the top holds the mesh ingress, per-bank queues, the 32-line fill and writeback buffers, the response crossbar, sixteen per-class occupancy counters behind AHB-Lite, an IEEE 1149.1 TAP and a March C- BIST controller. There are 102 SRAM macros. The slice answers line reads and writes from the mesh on its north edge and fetches and writes back lines over the memory port on its south edge, with SEC-DED on every stored word.

![Routed slice](doc/images/slc_slice_final.png)

*The routed slice (run slice-18), drawn from its final DEF by OpenROAD's save_image: the four banks as hardened blocks in the quadrants, the spine of top logic between them with its north-south buses on M7, the band of mesh capture registers in the north half of the spine, mesh pins on the north edge, memory pins on the south edge, and the AHB, TAP and scan pins at the west channel's mouth.*

## Status

The bank is signed off: its whole `signoff run` on run bank-11 ends in SIGNOFF PASS (27 checks). The slice is not signed off. Its whole run on run slice-18 (flow at commit 2cc6f21, grid script as of 3ae6612, which builds the same layout) passes every check but two: slack on the registers that capture the mesh inputs, and static drop. Three further checks of that run failed only on rows of the pending list under which nothing failed any more, and those rows are gone. Every miss stands in `signoff/pending` with its figure; runs/ holds the table of runs, the records of the first and second pass, and excerpts of the sign-off reports.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Read hit latency, at most 12 cycles | 11 cycles | bench `+test=latency` | met |
| One 64-byte hit every two cycles (500 per 1,000 cycles) | 500 | bench `+test=workload` | met |
| Fills and writebacks at the memory port's full rate (500 per 1,000 cycles each) | 357 fill and 265 writeback lines | bench `+test=workload` | open |
| Bank: whole sign-off | SIGNOFF PASS, 27 checks (slack 72 of 72, setup +2.9 ps, hold +1.8 ps; drc, lvs, routing, ir 0.205% and 0.188%, power 161.1 mW) | sign-off bank-11 | met |
| Bank: shift workload's power and drop | 17.76 mW, drop 0.101% and 0.106% (the sign-off's power check refuses the bank's 4 ns shift clock behind the bench's 1 ns clock; an own check stands in) | `make bank-shift-drop` on bank-11 | met by the own check, open in the sign-off |
| Slice: whole sign-off | 24 checks pass, among them lvs, routing, clocks, crossings, gatesim, equiv and rtl; drc, electrical and levels failed only on pending rows that no longer had a miss under them (removed since); slack and ir are open | sign-off slice-18 | open |
| Slice: setup and hold in every mode at SS and FF | setup -28.0 ps and hold -30.6 ps at SS on the mesh capture registers (408 and 232 endpoints); shift mode meets | sign-off slice-18 | open |
| Slice timed flat with the banks' netlists and parasitics (R8) | across the bank boundaries setup +7.6 ps and hold +32.3 ps (func SS); inside the top setup -13.9 ps and hold -67.8 ps (func SS), shift setup +16.4 ps and hold -49.9 ps (SS) | `make slc_slice-flat` on slice-18 | boundaries met, top open |
| Clock skew: 80 ps within a partition, 100 ps across the slice | core_clk 117.5 ps in the top, 37.1 ps in a bank, 143.9 ps across the slice at SS (93.6 ps at FF) | `make slc_slice-skew` on slice-18 | open |
| Static drop, 0.3% in the bank and 2.1% in the top (func workload) | bank 0.205% and 0.188%; top 2.42% (VDD, at a regfile of the writeback buffer) and 3.17% (VSS, at a bank's node), fed at the bumps | sign-off bank-11, sign-off slice-18 (ir alone) | bank met, top open |
| Scan chains within 10% in each phase group | 4.8% in phase 0 (1,574 to 1,649), 0.1% elsewhere | `make report-scan-balance` on slice-18 | met |
| Scan shift through every chain on the final netlists, each group in its own slot (R12) | 28 of 28 chains | `make scan-sim-netlist` on slice-18 | met |
| SLVT share of cells, at most 35% | 0% (RVT and LVT only) | `make report-cells` | met |
| Bank cells, estimate 26,000 | 26,120 after synthesis | sign-off bank-11 | recorded |
| Top cells, estimate 17,000 | 43,497 after synthesis | sign-off slice-18 | recorded, see the plan |

The bench's checks for the mutants that survived the sign-off's draws came after the whole runs. With them, `signoff run --only bench,coverage,mutants` on the slice passes 16 of 16 bench runs and catches 27 of 30 and 20 of 20 mutants, and `--only bench,mutants` on the bank passes 14 of 14 runs with one survivor of 50. The three survivors left at the slice and the one at the bank change nothing at the ports in zero-delay simulation (pending row bench-mutants-unseen).

The SRAM macros have typical-corner models only, so every timing and power figure that includes them is an estimate.

### RTL freeze

The RTL is frozen at commit 9aded25 (see the plan's section on RTL freeze). The first pass called only for changes to assertions. A later RTL change names its reason (a report, a review finding or a failing test) in its commit message.

## Running it

The test command, which CI runs from `.ci/run`:

    bash scripts/ci.sh

It runs the reference model's self-test, `signoff run --only lock,design,bench,coverage` at both levels and the mutants at the top, the bank's flow through global placement with the floorplan check and the equivalence of the placed netlist with the RTL, the top's synthesis on the placed bank's views, and `signoff run --early` on both levels. It ends with a line `N passed, N failed`.

Other targets (see flow/README.rst and tests/checks.rst):

| Command | What it does |
|---|---|
| `make signoff` | the whole sign-off from a clean checkout: every level to GDS with its timing ECO, `signoff run` on each level (the shift workload's power and drop by `--only power,ir`), and the project's own checks on the final netlists and layouts; it ends with one line a check in `build/signoff-summary/summary.txt` (about four hours at 8 threads) |
| `make handoff` | the views of the routed slice for chip integration in `build/handoff/`, from the final databases as they stand: GDS with fill and the bank merged in, LEF abstract, Liberty models at SS, FF and TT, netlists and SPEF of both levels at each corner, one flat SDC a mode, the scan chain and BIST descriptions, and the drop maps (flow/handoff/README.rst); `make handoff-check` compares the models with flat timing of the routed slice within 10 ps |
| `make slc_bank-gds`, `make slc_slice-gds` | every stage of a level from synthesis to `build/<level>/final.gds`, each stage saved under build/ and redone when its inputs' content changes |
| `signoff run signoff/slc_bank.toml`, `signoff run signoff/slc_slice.toml` | the whole sign-off of a level (`-D workload=shift` for the shift power workload) |
| `make slc_slice-flat`, `make slc_slice-skew` | the slice timed flat in every mode at SS and FF, and the clock skew by partition |
| `make reports` | SLVT share, utilization, scan balance and IR maps |
| `make bank-shift-drop` | the bank's power and drop under the shift workload, from the routed bank (tests/checks.rst) |
| `make slc_slice-bump-sources` | the slice's sign-off feed points at the bumps, from the power stage |
| `make scan-sim-netlist`, `make xcheck` | the scan shift simulation on the final netlists and the four-state reset check |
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
