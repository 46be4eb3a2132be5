# System cache slice

`slc_slice` is one 256 KB slice of a QoS-partitioned system cache, built for ASAP7 at 1.0 GHz. It holds four set-interleaved 16-way banks of 64 sets of 64-byte lines. The bank (`slc_bank`) is one partition, hardened once and placed four times, and the top holds the mesh ingress, per-bank queues, the 32-line fill and writeback buffers, the response crossbar, sixteen per-class occupancy counters behind AHB-Lite, an IEEE 1149.1 TAP and a March C- BIST controller. There are 102 SRAM macros. The slice answers line reads and writes from the mesh on its north edge and fetches and writes back lines over the memory port on its south edge, with SEC-DED on every stored word.

![Routed slice](doc/images/slc_slice_final.png)

*The routed slice (run slice-14), drawn from its final DEF by OpenROAD's save_image: the four banks as hardened blocks in the quadrants, the spine of top logic between them with its north-south buses on M7, mesh pins on the north edge and memory pins on the south edge.*

## Status

Both levels have been through every stage to GDS and through a whole `signoff run`: this is the first full pass. Nothing is signed off yet. The layout figures come from run bank-11 (flow at commit b1b44ff) and run slice-14 (flow at commit 8c5b3cf), and the sign-off figures from whole and `--only` runs of `signoff` on those two layouts, with the configuration of commit 45cd5a9 or the commit that each record names (runs/runs.csv, runs/bank_first_pass.rst, runs/slice_first_pass.rst, runs/signoff.csv). Every miss stands in `signoff/pending` with its figure.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Read hit latency, at most 12 cycles | 11 cycles | bench `+test=latency` | met |
| One 64-byte hit every two cycles (500 per 1,000 cycles) | 500 | bench `+test=workload` | met |
| Fills and writebacks at the memory port's full rate (500 per 1,000 cycles each) | 293 fill and 179 writeback lines | bench `+test=workload` | open |
| Bank: setup and hold in every mode at SS and FF | setup +2.9 ps, hold +1.8 ps, 72 of 72 slack items | sign-off bank-11 | met |
| Bank: whole sign-off | 26 checks pass (among them slack, drc, lvs, routing, ir); gatesim failed on two RTL assertions, since mended, and then passed 22 of 22 alone on the same layout | sign-off bank-11, whole and `--only gatesim` | open until a whole run passes |
| Slice: whole sign-off | lock, size, design, structure, bench, coverage, mutants, equiv, rtl, crossings, gatesim, placement, macros, grid, parasitics, corners, lvs and the constraint checks pass; slack, electrical, ir, drc (338 M7.W.2 markers on the wide M7 straps over the banks) and levels (the bank's own run) fail and are pending | sign-off slice-14, whole and `--only` | open |
| Slice: setup and hold in every mode at SS and FF | setup -26.6 ps (mesh inputs), hold -11.0 ps; 68 of 84 slack items | sign-off slice-14 | open |
| Slice timed flat with the banks' netlists and parasitics (R8) | across the bank boundaries setup +4.3 ps and hold +27.3 ps in func at SS, setup -17.4 ps in shift; inside the top hold -32.2 ps (func) and -110 ps (shift) at SS | `make slc_slice-flat` on slice-14 | open |
| Clock skew: 80 ps within a partition, 100 ps across the slice | core_clk 52.6 ps in the top, 37.1 ps in a bank, 100.2 ps across the slice at SS (39.2 ps at FF); shift phases at most 93.7 ps across | `make slc_slice-skew` on slice-14 | open (0.2 ps over at SS) |
| Static drop, 0.6% in the bank and 1.8% in the top (func workload) | bank 0.21% and 0.22% (bank-11); top 9.43% and 11.13% with the grid fed only at its six M9 pin shapes (slice-14) | sign-off | bank met, top open |
| Scan chains within 10% in each phase group | 4.8% in phase 0 (1,574 to 1,649), 0.1% elsewhere | `make report-scan-balance` on slice-14 | met |
| Scan shift through every chain on the final netlists, each group in its own slot (R12) | 28 of 28 chains | `make scan-sim-netlist` on slice-14 | met |
| SLVT share of cells, at most 35% | 0% (RVT and LVT only) | `make report-cells` | met |
| Bank cells, estimate 26,000 | 26,120 after synthesis | sign-off bank-11 | recorded |
| Top cells, estimate 17,000 | 42,681 at the first synthesis, 43,529 in slice-14 | first synthesis, sign-off slice-14 | recorded, see the plan |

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
| `make slc_bank-gds`, `make slc_slice-gds` | every stage of a level from synthesis to `build/<level>/final.gds`, each stage saved under build/ and redone when its inputs' content changes |
| `signoff run signoff/slc_bank.toml`, `signoff run signoff/slc_slice.toml` | the whole sign-off of a level (`-D workload=shift` for the shift power workload) |
| `make slc_slice-flat`, `make slc_slice-skew` | the slice timed flat in every mode at SS and FF, and the clock skew by partition |
| `make reports` | SLVT share, utilization, scan balance and IR maps |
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
- [views/](views/): the scan chain description of the routed slice
- [model/README.rst](model/README.rst): the protocol models and the reference model
