Bank: first pass through routing, GDS and a whole sign-off run
==============================================================

Runs bank-9 to bank-11 took the bank through the new stages: clock tree, global route, detailed route, timing ECO on extracted wires, fill, and GDS from the routed DEF. Each was judged by a whole `signoff run signoff/slc_bank.toml` (the func power workload).

Run bank-9 routed without a violation, but sign-off found four classes of miss::

  fail setup/func/SS: -0.014494 ns (at least 0), req_valid to u_request_buffer.write_pointer[0]$_DFF_P_/D
  fail hold/func/FF: -0.003106 ns (at least 0), req_valid to u_request_buffer.write_pointer[1]$_DFF_P_/D
  fail port_buffers: 8 ports meet logic with no buffer or pad between: bist_op_clear, bist_op_valid, ...
  fail rule/M4.S.2: 330 of 'Min. horizontal spacing between M4 : 40nm' at (161.15, 84.30) in slc_bank, ...

The DRC markers sat between each SRAM signal pin and the SRAM's own M4 supply pin, 24 nm apart in its LEF. The GDS had taken the SRAMs' LEF pins as drawn metal. The SRAMs have no layout, so they now stay empty cells in the GDS, as black boxes, and the markers are gone. The port buffers came from placement, which now puts a buffer on every port.

The req_valid path crosses the port budget (700 ps outside, 300 ps inside). Its capture registers see the clock 59 ps before the mean at SS and 38 ps after it at FF, where the mean is the reference of every port budget. Run bank-10 added the port buffers with the hold margin of 15 ps, and hold repair then put two buffers on the shared part of the path. Setup missed by 30 ps. Run bank-11 takes a hold margin of 5 ps at the tree and global route and 3 ps in the ECO, and both checks pass.

=========================  ==========  ==========  ==========
Figure                     bank-9      bank-10     bank-11
=========================  ==========  ==========  ==========
hold margin (tree, ECO)    15, none    15, 10      5, 3
final setup WNS, own       -2.5 ps     -29.7 ps    +2.1 ps
final hold WNS, own        not read    +11.2 ps    +0.3 ps
sign-off setup slack       -14.5 ps    not run     +2.9 ps
sign-off hold slack        -3.1 ps     not run     +1.8 ps
router violations          0           0           0
sign-off M4.S.2 markers    330         not run     0
=========================  ==========  ==========  ==========

In bank-11 the ECO moved setup from +13.1 to +2.1 ps and hold from -11.6 to +0.3 ps, with 1,342 hold buffers. The whole run passed 26 checks, among them slack in every mode at SS and FF, electrical, drc, lvs, routing, grid, ir (0.21% and 0.22%) and power (161 mW, an estimate on the SRAMs' typical models). Only gatesim failed: the clock generator's assertion scan_enable_stopped fired from the all-ones start state before reset, and the crossbar's checks fired in the shift workload on scan data from the banks. Both checks now wait for a reset (commits 7e3cf6b and b77bcda), and `signoff run --only gatesim` then passed 22 of 22.

Not checked here: clock skew against the slice's other partitions and the bank's paths timed flat with the top, which need the routed top.
