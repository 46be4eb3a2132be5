Seventh pass: the repaired design laid out and signed off
=========================================================

The design repairs after release 1.1 (commit e8d8863) give the top six hub response entries a bank, send a memory write beat on a single credit, end core-register transfers in test mode with ERROR, move the TAP's updates to the falling edge of TCK and sample scan_en at the end of slot 2. The channels between north and south banks went from 10.32 to 9.936 um (commit 85625e7). The flow at commit f65f8a1 laid these out as bank-20 and slice-36, and both met timing in the flow, but the landing checks failed on the bank's drop at placement. This pass takes that failure and two more found on the way at their causes, and runs ``make signoff`` from a clean checkout.

The bank's drop at placement
----------------------------

The floorplan check estimates the static drop of the placed bank at SS and holds it to the bank's 0.3%. bank-20 read 0.33% on VDD and 0.35% on VSS. The worst pins lay in a cluster of fill line registers and the repair's buffers (586 cells in 20 x 11 um around x 160 um, y 127 um), half-way between two M6 straps and close to an M5 strap. So the current of the cluster runs along the M5 strap for up to 2.7 um to reach M6. Three grids were placed from the same netlist:

=====================================  ==============  ==============  ==================
Bank grid (placement, SS)              VDD drop        VSS drop        setup WNS at place
=====================================  ==============  ==============  ==================
bank-20: M5 0.12 um, M6 every 5.4 um   0.33%           0.35%           -105.1 ps
M6 every 2.7 um                        0.21%           0.29%           -89.3 ps
M5 0.216 um                            0.16%           0.17%           -35.3 ps
M5 0.216 um and M6 every 2.7 um        0.16%           0.15%           -44.2 ps
=====================================  ==============  ==============  ==================

The wider M5 straps do as well as both changes together and leave M6, the bank's pin layer, as it was. They take 32% of the M5 tracks where the narrow ones took 21%. bank-21 has them (commit eaaebd6). It routes with no overflow and no violations, with setup +8.9 ps, hold +30.8 ps at SS and +9.4 ps at FF (flow, one corner a session). The setup margin is 14 ps less than bank-20's, from a different placement of the same netlist.

Bench runs
----------

The repairs' bench cases had added a thirteenth run (``+test=scan``), and the sign-off's design check allows at most twelve. The scan_en window case now runs at the end of the ``bist`` run, after that run's own final checks, so the cases before it run as they did (commit 32e5caf). ``signoff run --only lock,design,bench`` at the slice then passed design 14 of 14 and bench 17 of 17, with the one-bank hit rate at 500 per 1,000 cycles and the peak run at 473 fills and 473 writebacks.

The spine's routing
-------------------

slice-37 is bank-21 placed four times, built by ``make signoff`` from a clean clone of eaaebd6. Its placement was legal and routable by the check, but global routing ended 9,037 tracks over the derated capacity of 8,797 edges, almost all on the vertical layers (M3 3,933, M5 2,644, M7 1,986) in the spine's east half between y 150 and 400 um, beside the fill buffer's macros. Every such edge still had free tracks. The routes went round these edges and setup at global route read -264.5 ps (``u_ingress.rst_n`` to ``u_ingress.mesh_req_credit``). Detailed routing ended with no violations. The ECO took setup from -178.3 to -3.5 ps, and the final timing missed at one port::

  mesh_up (output)                      959.89  978.44  -18.56 (VIOLATED)

mesh_up's register stood at y 329 um, 220 um from its pin, between its input logic and the pin. The top has 50,496 cells where release 1.1 had 43,897 (its response queues now hold six responses a bank). The only input of the top that changed from slice-36 is the bank's views, and slice-36 had placed the same top netlist on bank-20's views and routed it with setup met.

Two fixes were tried and dropped:

- A placement region between the capture band and the pins for every register that drives a mesh output. With regions that overlapped the capture band, detailed placement found no site for 471 cells. With the regions apart, global routing ran 45,000 tracks over and was stopped.
- An ECO step that moves a register of an output port short of setup next to the register nearest the pin on the same clock gate, on that register's leaf. On slice-37 it would have moved mesh_up's register, but the register's own inputs kept only 70 ps at SS for up to 200 um more wire, so it stayed.

The derating was at fault instead. Global routing kept a quarter of every layer's tracks free for detailed routing, and the spine ran over that by about one track an edge. At a fifth (commit 84406ff) the routes stay straight:

==========================================  ==============  ==============  ==============
Figure (flow, SS unless named)              slice-37        vertical 15%    slice-38 (20%)
==========================================  ==============  ==============  ==============
global route overflow (tracks)              9,037           195             690
setup at global route                       -264.5 ps       -4.2 ps         -11.7 ps
detailed route violations                   0               0               0
setup before the ECO                        -178.3 ps       -30.7 ps        -31.0 ps
setup, final                                -18.6 ps        +5.7 ps         +12.6 ps
hold, final, SS / FF                        +18.4 / +4.3    +27.5 / +8.2    +25.1 / +8.8
==========================================  ==============  ==============  ==============

Both trials were run at 7 threads from slice-37's clock tree. The vertical layers alone at 15% gave less overflow, but mesh_up kept only 5.7 ps, so the slice keeps a fifth on every layer.

The sign-off run at 84406ff
---------------------------

``make signoff`` ran from a clean clone of commit 84406ff with an empty build folder, at 8 threads. The build reproduced slice-38 (its final database has the same checksum as the 7-thread trial's). The bank's whole run ended in SIGNOFF PASS with 27 checks, the lock check reading N/A because the clone had no locked limits beside it (``signoff run --only lock`` passes at both levels in the working checkout). The slice's whole run failed three checks::

  FAIL  slack        82 of 84 items passed
        fail setup/shift/SS: -0.22966 ns (at least 0), scan_en to u_clkgen.scan_en_sample$_SDFFE_PP0P_/D; 3 of 73245 endpoints miss, by 0.2463 ns in all
        fail setup/shift/TT: -0.064775 ns (at least 0), scan_en to u_clkgen.scan_en_sample$_SDFFE_PP0P_/D; 1 of 73245 endpoints miss, by 0.06477 ns in all
  FAIL  lvs          6 of 7 items passed
        fail shorts: 1 shorts: VDD to VSS to _0029_ to _0044_ (the database has no metal on M4 at 17.040 274.836 um)
  FAIL  drc          3 of 7 items passed
        fail rule/M4.AUX.3: 14650 of 'M4 may not bend' at (297.78, 0.58) in slc_slice, ...
        fail rule/M4.S.1: 15240 of 'Min. vertical spacing between M4 : 24nm' at (297.84, 3.83) in slc_slice, ...
        fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (281.55, 311.54) in slc_slice, ...
        fail rule/M4.W.3: 57354 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (297.78, 8.10) in slc_slice, ...

The scan_en path is the repair of the scan_en window. The flow times one set of constraints for every mode, and its final timing did not list this path among its worst. In shift the sign-off launches scan_en 1.6 ns after scan_clk at the pin, and scan_clk reaches the pin 0.96 ns after the core clock edge that makes it. So scan_en reaches the sample register 2.88 ns after that edge, and the register takes it at the second edge, 2.65 ns with its clock's latency. Sampling at the end of slot 2 is one edge too early for the tester's window. The third edge is also the frame's end, so the frame decision itself must read scan_en there, over a path of three cycles. That changes the clock generator, its assertion, the multicycle path and the interface's Scan section, and it is open.

The M4 markers start at the south end of the spine beside the writeback buffer's macros, where M4 runs vertically. The deck checks 627 of the die's 3,135 windows, drawn at random, and release 1.1 passed it on its own draw. slice-38 is the first layout routed with a fifth of each layer in hand, which lets the router pack the tracks closer, so that change is the first suspect, but the two causes are not yet separated.

The short lies at the west end of the new 9.936 um channel between banks 0 and 2, beside the via stack of a VDD strap of the top's M5 grid at x 17.04 um, where the GDS has M4 metal that the database has not. slice-35, with 10.32 um channels, had none. Its cause is not yet found.

Three of the project's own checks failed:

- The scan balance, 16.8% in phase group 0 against 10%. The top's scan flops grew from 19,091 to 23,387 with the six responses a bank, and eleven top chains now hold 2,114 to 2,129 flops where bank 0's hold 1,823 to 1,826. Twelve top chains would hold about 1,949 (6.9%) and need a 28th scan port bit.
- The slice timed flat, setup at SS -2.6 ps in func, capture and bist on the AHB input ahb_haddr[4], where the sign-off's own timing of the slice passes, and -230.0 ps in shift on the scan_en path above.
- The scan chain description, because the committed one still described slice-35. It is now regenerated from slice-38.

Every other own check passed: the scan shift simulation through 27 chains, the four-state reset check (39 outputs), the skew (78.6 ps in the top and 80.9 ps across at SS), the SLVT share (0%), utilization, hold classes, the bank's shift drop (17.61 mW, 0.052% and 0.048%) and the slice's shift power and drop. The mutant draw changed with the RTL. The slice's run leaves survivors 0, 1, 9 and 14, of which 0 lies in the repaired write-credit path of the writeback buffer and needs a better one-credit case. The bank's run leaves survivor 12 as before.

=============================================  ==============  ==============
make signoff                                   release 1.1     84406ff
                                               (bank-19,       (bank-21,
                                               slice-35)       slice-38)
=============================================  ==============  ==============
bank, whole run                                PASS, 28        PASS, 27 and
                                                               lock N/A
bank, setup / hold at FF                       +23.3 / +8.9    +9.8 / +9.1
                                               ps              ps
bank, power / drop VDD                         161.0 mW /      160.8 mW /
                                               0.202%          0.202%
slice, whole run                               PASS, 29        FAIL: slack,
                                                               lvs, drc
slice, shift power                             695.3 mW        697.2 mW
scan balance, phase group 0                    5.7%            16.8%
skew in the top / across, SS                   55.5 / 57.5 ps  78.6 / 80.9 ps
hold buffers in the top                        8,372           8,690
=============================================  ==============  ==============
