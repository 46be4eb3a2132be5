Slice: first pass through routing, GDS and a whole sign-off run
===============================================================

Runs slice-12 to slice-14 took the top from placement to GDS on the bank's views written from its final layout (run bank-11).

Clock tree and unit bands
-------------------------

Run slice-12 built the top's tree with the units fenced in exclusive bands along the spine. The tree builder's new buffers join no group, so they could only stand in the stretches between the bands, and 2,715 leaf buffers each drove one register up to 70 um away::

  [INFO CTS-0016]     Fanout distribution for the current clock = 1:2848, 2:368, 3:200, ...
  [INFO CTS-0901]  Latency 406.2 - 882.0 ps, skew 475.8 ps, largest slew at a register 240.0 ps, wire 306924 um

Global routing then did not converge (about 40,000 tracks of overflow) and was stopped. Run slice-13 made the bands inclusive: 2,286 clock buffers and 90 mm of clock wire. Its global route ended with 3 tracks of overflow, but the detailed router left 98,951 violations along the band edges, where every net between two units crossed::

  [WARNING DRT-9910] 98951 violations are left after 7 rounds; this layout does not close.
    226 at ( 262.07 352.37 ) - ( 263.52 355.44 ): more nets than tracks

A global route with a quarter of every layer kept back brought the detailed route to about 10,000 violations after six rounds, where it was stopped. Two trials from the same netlist, judged at global route, then decided the floorplan:

=================================  ==================  =====================
Figure                             bands, spine 90 um  no bands, spine 70 um
=================================  ==================  =====================
clock tree stage setup WNS         -67 ps              -23 ps
clock tree stage hold WNS          -203 ps             -116 ps
global route overflow, first pass  5,587 tracks        529 tracks
=================================  ==================  =====================

Run slice-14 keeps only the clock generator fenced in the middle of the spine and places the other units by their nets. Its clock tree aims at 70 ps of slew at the registers: at the default the registers spread from 890 to 980 ps of latency in a sampled trial, at 70 ps from 815 to 875 ps, with a third fewer buffers. The detailed route closed with no violation after seven rounds, in about two minutes.

Scan
----

The scan shift simulation on the final netlists failed on all sixteen bank chains. The top's registered reset level, ``u_control.core_rst_n``, had been swapped to a scan flop of chain 2, and it is also the reset of the 32 plain phase-0 registers at the ends of the bank chains, so they were cleared in about half the frames. That register now stays out of the chains, and the simulation passes all 28 chains (``make scan-sim-netlist``). The bench itself had also modelled bank chains at the bank's own pulses, where the tester reads every chain at ``scan_clk``, and was corrected (commit 87d8869).

Figures of slice-14
-------------------

======================================  ==============================================
Figure                                  Value
======================================  ==============================================
placed setup WNS, flow constraints      -23.3 ps
final setup WNS, flow constraints       -36.6 ps (u_ingress.in_data, mesh inputs)
final hold WNS, flow constraints        -2.3 ps
clock buffers                           1,310
hold buffers (tree, global route, ECO)  about 35,000
router violations                       0
wire length                             1,277 mm
flat setup and hold, func SS            -0.4 ps and -32.2 ps
flat across the bank boundaries, SS     setup +4.3 ps, hold +27.3 ps
flat, shift SS                          setup -17.4 ps, hold -110.0 ps
skew, core_clk at SS                    52.6 ps in the top, 100.2 ps across the slice
skew, core_clk at FF                    33.4 ps in the top, 39.2 ps across the slice
skew, shift phases                      at most 52.6 ps in a partition, 93.7 ps across
======================================  ==============================================

The flat and skew figures come from ``make slc_slice-flat`` and ``make slc_slice-skew`` on the routed netlists with their extracted SPEF. The sign-off figures are in the pending list and in runs/signoff.csv.

What this pass leaves open: the mesh input registers see the clock early against the mean that the port budgets count from, hold repair adds about 35,000 buffers to the top, and skew across the slice is at its limit at SS.

Sign-off of slice-14
--------------------

The whole run passed 19 checks, among them lvs, routing, grid, macros and the constraint checks, and failed ten. Five of those came from the configuration or from the design's assertions, and pass in reruns on the same layout: equiv and rtl once every scan enable pin is held at 0 (the top's flops take theirs from the clock generator's register, not from the scan_en pin), crossings with entries for the AHB handshake in shift, power once the workload names only the top's own macros (730.6 mW with each bank at its own 161.1 mW), and gatesim once the design's assertions are off in test mode. Five stay open and stand in the pending list: slack (mesh inputs, -26.6 ps setup and -11.0 ps hold), electrical (slew on 55 pins), ir (9.43% and 11.13%, fed at six M9 pin shapes only), drc (338 M7.W.2 markers on the 2.0 um M7 straps over the banks) and levels (the bank's own whole run is still to pass). Excerpts of each run are in the sign-off report excerpts record.
