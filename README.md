# System cache slice

`slc_slice` is one 256 KB slice of a QoS-partitioned system cache, built for ASAP7 at 1.0 GHz. It holds four set-interleaved 16-way banks of 64 sets of 64-byte lines. The bank (`slc_bank`) is one partition, hardened once and placed four times, and the top holds the mesh ingress, per-bank queues, the 32-line fill and writeback buffers, the response crossbar, sixteen per-class occupancy counters behind AHB-Lite, an IEEE 1149.1 TAP and a March C- BIST controller. There are 102 SRAM macros. The slice answers line reads and writes from the mesh on its north edge and fetches and writes back lines over the memory port on its south edge, with SEC-DED on every stored word.

![Placed bank partition](doc/images/slc_bank_place.png)

*The bank partition after placement (run bank-8), drawn from the placed DEF by OpenROAD's save_image: data groups in two macro rows with mirrored pairs facing shared pin channels, the tag macros and logic in the middle band, pins on the spine edge.*

## Status

This is the trial netlist: full-size RTL (WAYS = 16, 4 x 23 + 10 macros), the testbench, the constraints of all four modes, and the flow through placement at both levels. Nothing is signed off, and the RTL is not frozen. Layout figures come from runs bank-8 and slice-10 (commit e236724, see runs/runs.csv), bench, coverage and mutant figures from the CI run (`scripts/ci.sh`, `signoff run signoff/slc_slice.toml --only lock,design,bench,coverage,mutants`) at commit 69a4aef. What is not met stands in `signoff/pending` with its figure.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Read hit latency, at most 12 cycles | 11 cycles | bench `+test=latency` | met |
| One 64-byte hit every two cycles (500 per 1,000 cycles) | 500 | bench `+test=workload` | met |
| Fills and writebacks at the memory port's full rate (500 per 1,000 cycles each) | 293 fill and 179 writeback lines | bench `+test=workload` | open |
| Bench runs | 11 of 11 pass; coverage passes | sign-off bench and coverage | met |
| Mutants, 26 of 30 and 14 of 20 in control | 26 of 30 and 17 of 20 | sign-off mutants | met |
| Bank placed setup WNS at SS, within 5% of the period | +57 ps | bank-8 | met |
| Top placed setup WNS at SS, within 5% of the period | -680 ps at slice-10; at 69a4aef -757 ps, every failing path a scan path (scan_en pin to the flops' scan enables, scan ports), and no register-to-register path failing | slice-10, placement at 69a4aef | open |
| Top routability at placement | no crowded place left in the check | slice-10 | met |
| Bank static drop, 0.6% share (estimate at placement) | 0.26% on each supply at 82 mW | bank-8 | met at placement |
| Top static drop, 1.8% share (estimate, top's own cells) | 0.63% VDD, 0.69% VSS | slice-10 | met at placement |
| Scan chains within 10% in each phase group | phase 0: top chains of 4,723 flops, bank 0's of 1,647 | slice-10, bank-8 | open |
| Bank cells, estimate 26,000 | 26,623 after synthesis | first synthesis | recorded |
| Top cells, estimate 17,000 | 42,681 after synthesis | first synthesis | recorded, see the plan |
| Setup and hold in every mode at SS and FF, skew, SLVT share, IR maps | not run: no clock tree or routing yet | | open |

The SRAM macros have typical-corner models only, so every timing and power figure that includes them is an estimate.

## Running it

The test command, which CI runs from `.ci/run`:

    bash scripts/ci.sh

It runs the reference model's self-test, `signoff run --only lock,design,bench` at both levels, the bank's flow through global placement with the floorplan check and the equivalence of the placed netlist with the RTL, the top's synthesis, and `signoff run --early` on both levels. It ends with a line `N passed, N failed`.

Other targets:

| Command | What it does |
|---|---|
| `make slc_bank-place`, `make slc_slice-place` | synthesis, floorplan, scan swap, power grid and placement of a level, each stage saved under build/ and redone when its inputs' content changes |
| `make slc_bank-check` | the floorplan and settings check of the placed bank |
| `bash tb/run_bench.sh` | the eleven testbench runs in the simulator |
| `make xcheck`, `make scan-sim` | the four-state reset check and the scan shift simulation |
| `make model` | the two Murphi models and the reference model's checks (outside CI; needs the Debian package rumur) |

## Tools

The project needs the `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), together with OpenROAD, Verilator, Python 3 and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, budgets and cell counts
- [doc/interface.rst](doc/interface.rst): ports, registers, protocols and ordering rules
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [runs/](runs/): the table of layout runs and a record of each run that decided something
- [model/README.rst](model/README.rst): the protocol models and the reference model
