# System cache slice

`slc_slice` is one 256 KB slice of a QoS-partitioned system cache, built for ASAP7 at 1.0 GHz. It holds four set-interleaved 16-way banks of 64 sets of 64-byte lines. The bank (`slc_bank`) is one partition, hardened once and placed four times, and the top holds the mesh ingress, per-bank queues, the 32-line fill and writeback buffers, the response crossbar, sixteen per-class occupancy counters behind AHB-Lite, an IEEE 1149.1 TAP and a March C- BIST controller. There are 102 SRAM macros. The slice answers line reads and writes from the mesh on its north edge and fetches and writes back lines over the memory port on its south edge, with SEC-DED on every stored word.

![Routed slice](doc/images/slc_slice_final.png)

*The routed slice (run slice-25), drawn from its final DEF by OpenROAD's save_image (make slc_slice-final-picture) and reduced to 1,200 pixels: the four banks as hardened blocks in the quadrants, the spine of top logic between them with its north-south buses on M7, the band of mesh capture registers in the north half of the spine, mesh pins on the north edge, memory pins on the south edge, and the AHB, TAP and scan pins at the west channel's mouth.*

## Status

The bank is signed off: its whole `signoff run` on run bank-16 (commit 0c9412b, RTL d7841de) ends in SIGNOFF PASS with 29 checks. The slice's whole `signoff run` on run slice-25 (commit 0ea9d92) ends in SIGNOFF PASS too (29 checks). The table below has it with every own check of the project on the same layouts. One own check fails, the four-state reset check on the final netlists (on `scan_out`), so the slice is not yet signed off as a whole. `make signoff` and `make handoff` exist, and most of their steps were run one by one on these layouts (the views, the Liberty check and every own check; not the sign-off command's power run of the bank's shift workload, which it refuses), but `make signoff` has not yet been run from a clean checkout, so there is no release yet. The run recorded its figures in runs/signoff.csv (`--record`). Whatever is still open stands in `signoff/pending` with its figure, and runs/ holds the table of runs, the records of each pass (the third in [runs/third_pass.rst](runs/third_pass.rst)) and excerpts of the sign-off reports.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Read hit latency, at most 12 cycles | 11 cycles | bench `+test=latency` | met |
| One 64-byte hit every two cycles (500 per 1,000 cycles) | 500 | bench `+test=workload` | met |
| Fills and writebacks at the memory port's full rate (500 per 1,000 cycles each) | 357 fill and 265 writeback lines; one fill line register a bank caps fills at 444 (design review R3-1) | bench `+test=workload` at d7841de | open |
| Bank: whole sign-off | SIGNOFF PASS, 29 checks (slack 72 of 72, setup +22.2 ps, hold +8.5 ps; drc, lvs, routing, ir, power 160.5 mW, record) | sign-off bank-16 | met |
| Bank: shift workload's power and drop | 16.71 mW, drop 0.060% on VDD and 0.069% on VSS against 0.3% (the sign-off's power check refuses the bank's 4 ns shift clock behind the bench's 1 ns clock, and an extra bench of the bank alone as a workload; the own check stands in) | `make bank-shift-drop` on bank-16 | met by the own check, open in the sign-off (tool) |
| Slice: whole sign-off | SIGNOFF PASS, 29 checks (slack 84 of 84, drc, lvs, routing, ir, power, gatesim, mutants 27 of 30 and 20 of 20, levels; its figures recorded) | sign-off slice-25 | met |
| Slice: setup and hold in every mode at SS and FF | slack 84 of 84: func setup +1.9 ps and hold +22.7 ps at SS, hold +4.4 ps at FF; shift setup +43.9 ps, hold +33.3 ps (SS) and +9.4 ps (FF) | sign-off slice-25 | met |
| Static drop, 0.3% in the bank and 2.1% in the top | bank 0.203% and 0.186% (func); top, shift workload 1.17% (VDD) and 1.54% (VSS); top, func workload 1.34% (VDD) and 1.66% (VSS), at clock leaf buffers of the spine | sign-off bank-16; sign-off slice-25 (power and ir alone for each workload) | met |
| Power at TT, peak functional and full-rate shift workloads | bank 160.5 mW (func); slice 729.1 mW (func) and 693.2 mW (shift), each bank counted at its func run's 160.5 mW | sign-off bank-16, sign-off slice-25 | estimates (typical SRAM models) |
| Slice timed flat with the banks' netlists and parasitics (R8) | every mode meets at SS and FF: func setup +9.9 ps and hold +22.1 ps (SS), hold +6.1 ps (FF); shift hold +19.3 ps (SS) and +4.8 ps (FF); across the bank boundaries setup +125.2 ps and hold +22.7 ps | `make slc_slice-flat` on slice-25 | met |
| Clock skew: 80 ps within a partition, 100 ps across the slice | core_clk 75.7 ps in the top, 40.4 ps in a bank, 83.2 ps across the slice at SS (56.9 ps at FF); every shift phase within them | `make slc_slice-skew` on slice-25 | met |
| Scan chains within 10% in each phase group | 5.4% in phase 0 (1,574 to 1,659), 0.1% elsewhere | `make report-scan-balance` on slice-25 | met |
| Scan shift through every chain on the final netlists, each group in its own slot (R12) | 28 of 28 chains | `make scan-sim-netlist` on slice-25 | met |
| No control output unknown after reset, four-state, on the final netlists | 22 of the 28 `scan_out` bits unknown after reset, since most chains now end on a register without reset; the other 12 control outputs known | `make xcheck-netlist` on slice-25 | open |
| Hand-off Liberty models against flat timing of the routed slice | 228 port arcs at SS, FF and TT within 1.2 ps (10 ps allowed) | `make handoff-check` on slice-25 | met |
| SLVT share of cells, at most 35% | 0% (RVT and LVT only) | `make report-cells` on slice-25 | met |
| Hold buffers in the top | 7,122 (39,136 in slice-18): scan links 1,001, paths from the banks 1,121, functional 4,049, mesh inputs 460, outputs 430 | `make report-hold-classes` on slice-25 | recorded |
| Bank cells, estimate 26,000 | 27,075 after synthesis | sign-off bank-16 | recorded |
| Top cells, estimate 17,000 | 43,497 after synthesis (slice-18) | sign-off slice-18 | recorded, see the plan |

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
