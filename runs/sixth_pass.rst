Sixth pass: skew in the top and scan balance
============================================

The fifth pass left two of the project's own checks failing on slice-31: the clock skew in the top (83.9 ps at SS against 80) and the scan balance of phase group 0 (16.1% against 10%). This pass takes each at its cause, lays the slice out again (slice-32 and slice-33, with bank-19 unchanged), and runs ``make signoff`` from a clean checkout.

Scan balance: eleven top chains
-------------------------------

Phase group 0 holds bank 0's four chains and the top's chains. The bank's chains grew with the fifth pass's fill line registers and fifth fill entry to 1,823 to 1,826 flops, while the top's 19,091 scan flops on twelve chains made 1,573 to 1,593. Within 10% every top chain must hold at least 1,660 flops, which twelve chains cannot reach: 12 x 1,660 = 19,920. On eleven chains the top's chains are about 1,736 long. The longest chain, a bank's, sets the tester's shift time, so it does not change. The slice's scan ports go from 28 to 27 bits: chains 0 to 10 are the top's and ``11+4k`` to ``14+4k`` bank ``k``'s (commit 868468b, with the benches, the interface specification and the chain description's defaults).

The RTL bench passes 12 of 12 runs, and the scan shift simulation and the four-state reset check pass on the RTL.

==========================  ==================  ==================
make report-scan-balance    slice-31            slice-33
==========================  ==================  ==================
top chains                  12, 1,573 to 1,593  11, 1,727 to 1,738
bank 0's chains             1,823 to 1,826      1,823 to 1,826
spread in phase group 0     16.1%               5.7%
spread in groups 1 to 3     0.2%                0.2%
==========================  ==================  ==================

Skew in the top
---------------

The skew script's arrivals of slice-31 (``make slc_slice-skew``, func at SS) put 19,147 of the top's registers between 567.4 and 651.3 ps, with the first and 99th percentiles at 587.3 and 643.6 ps. Only 16 registers stood below 582 ps, bits 16 to 31 of the AHB register block's read data (``u_registers.reg_rdata``), at 567.4 to 568.3 ps. Traced in slice-31's tree, they hung on four leaves of four registers each, nine buffers below the root buffer of the top's tree, where the leaf of bit 1 sits seven below it on another branch. Without them the top's registers span 585.2 to 651.3 ps, 66 ps.

The tree stage now samples every leaf driver of the top's registers on global routes and puts a pad ahead of a leaf more than 30 ps (``TOP_LEAF_EARLY``) before the top's mean, in rounds (commit cd61a60). Run on slice-31's tree, it padded those four leaves and found none early after one round.

slice-32 was the first layout with eleven top chains and the leaf pads. Its tree padded twelve leaves in two rounds, and the top's skew fell to 68.1 ps at SS. Two own checks failed on it:

- Timed flat, a mesh input missed setup by 1.2 ps at SS (``mesh_req_data[25]`` to ``u_ingress.in_data[25]``, TNS -1.8 ps), and a mesh output kept 2.6 ps of hold at FF. The port budgets count from the mean clock arrival, which the flat timing takes over the whole slice, the banks' registers included. The bank pads put a pad ahead of a bank at 6 ps short of its target, and a pad adds 31 to 42 ps at SS, so the banks' registers landed 4 to 15 ps after the top's mean where the plan aims 10 ps before it, and moved the slice's mean later. A bank now takes a pad only when it stands more than half a pad before its target (commit d12b04a).
- The four-state reset check on the final netlists saw ``scan_out[1]`` unknown in 6 samples, three cycles after the reset. Its chain ended on ``u_bist_controller.bist_fail_any``, the nearest register with a reset to the pin, which ORs all 102 fail flags. A level now names registers that may not end a chain (``SCAN_TAIL_EXCLUDE``), and the slice names that flag (commit d9d3991).

slice-33 has both changes. The placement moved with the new chain tails, no leaf of its tree was early, and one bank took a pad: bank 2 went from 28.8 ps before its target (the top's mean less 10 ps, at SS on global routes) to 3.9 ps after it. The other three stand 11.3 to 11.4 ps before it and took none.

=============================================  ==============  ==============  ==============
Own check on the working build                 slice-31        slice-32        slice-33
=============================================  ==============  ==============  ==============
skew in the top, core_clk and shift_clk0, SS   83.9 ps (fail)  68.1 ps         53.4 ps
skew across the slice, core_clk, SS            89.6 ps         90.3 ps         54.5 ps
skew in the top, FF                            58.2 ps         46.0 ps         38.3 ps
flat, func setup at SS                         +0.6 ps         -1.2 ps (fail)  +9.4 ps
flat, func hold at FF                          +7.3 ps         +2.6 ps         +5.5 ps
flat, shift setup at SS                        +37.4 ps        +13.5 ps        +39.0 ps
flat, shift hold at FF                         +6.9 ps         +9.1 ps         +6.0 ps
flat, across a bank boundary (setup SS,        +12.8 ps,       +74.0 ps,       +53.1 ps,
hold FF)                                       +24.1 ps        +24.7 ps        +23.9 ps
xcheck-netlist                                 pass (40)       fail            pass (39)
scan-sim-netlist                               pass, 28        pass, 27        pass, 27
scan balance, phase group 0                    16.1% (fail)    5.7%            5.7%
=============================================  ==============  ==============  ==============

==========================================  ==========  ==========  ==========
Figure (flow, one corner a session)         slice-31    slice-32    slice-33
==========================================  ==========  ==========  ==========
setup at SS, final                          +9.9 ps     +16.5 ps    +10.5 ps
hold at SS, final                           +34.2 ps    +30.7 ps    +29.8 ps
hold at FF, final                           +7.4 ps     +9.4 ps     +5.7 ps
==========================================  ==========  ==========  ==========

The bank was built again from the same commit and its ECO database has the same checksum as bank-19's, so the slice's layouts place bank-19.

The sign-off run at 04c6006
---------------------------

``make signoff`` ran from a clean clone of commit 04c6006 with an empty build folder, at 8 threads. The build reproduced the working build (slice-33's ECO database has the same checksum). The bank's whole run ended in SIGNOFF PASS with 28 checks, and its shift run in SIGNOFF PARTIAL with the two 'tool:' rows. Every own check passed, and so did the slice's shift power and drop. The slice's whole run passed every check up to the drop (gate-level runs 24 of 24, mutants, electrical 25 of 25, lvs, power and ir among them) but failed slack at one endpoint, in all four modes:

::

  hold  ff  u_fill_buffer.write_data[183]$_DFF_P_/QN -> u_fill_buffer.line_data[163]$_DFF_P_/SI  -2.4 ps

The flow timed this link at +25.5 ps at FF. It is a scan link, a wire from one register to the next, and its capture register hangs on ``clknet_6_5_0__3031_``, a long branch of the top's tree (3.5 kilohms and 56 fF of wire in both extractions). Read with the sign-off's SPEF, the flow's timer gives -2.3 ps, so the difference lies in the parasitics and not in the timer. The sign-off models that wire with fewer, larger resistors than the flow, and puts the capture clock 29 ps later at FF. The run was stopped after slack had reported.

One attempt to make the flow extract as the sign-off does was wrong. The kit's RC script gives via resistances that looked like kilohms when read in a session that loaded the technology alone, and the flow's extraction was changed to scale them (commits 02fbb20 and a1b1f48). In the flow's own session, after the RC script, the cut layers already hold 17.2 ohms as in the sign-off, so the change made every via 17.2 kilohms and the bank's ECO saw setup at -91 ns. Both commits were reverted (b3d519d and 5fdbb7e).

The slice's ECO now puts a hold buffer at each endpoint that a sign-off run lists (``flow/slice/eco_listed.tcl``, commit ea04758), here one BUFx2 at ``line_data[163]``'s scan input. This is a patch at the endpoint, not a fix of the cause, and the difference between the two extractions on long clock wires stays open (signoff/pending).

The sign-off run at ea04758
---------------------------

``make signoff`` ran from a clean clone of commit ea04758 with an empty build folder, at 8 threads, in 85 minutes. The bank's ECO database has bank-19's checksum again, and the slice's flow figures are those of slice-33 (setup +10.4 ps and hold +29.8 ps at SS, hold +5.7 ps at FF). The summary ends in MAKE SIGNOFF OPEN: both whole runs end in SIGNOFF PASS and only the bank's two 'tool:' rows of the shift workload fail.

::

  SIGNOFF PASS slc_bank-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS slc_slice-func: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  MAKE SIGNOFF OPEN (only rows of the pending list fail)

The listed link now passes, and the slice's worst hold at FF is another path of the top:

::

  hold/func/FF  0.000679 ns  u_ingress.g_entry[4].u_entry.data_out[122]$_DFF_P_/QN to u_fill_buffer.write_data[122]$_DFF_P_/D
  setup/func/SS 0.00463 ns   mesh_peer_up to u_ingress.mesh_peer_up_q$_DFF_P_/D

=====================================  =================  =================
Sign-off, slice                        slice-33           slice-34
                                       (make signoff at   (make signoff at
                                       04c6006)           ea04758)
=====================================  =================  =================
verdict                                FAIL (slack)       PASS, 29 checks
slack                                  80 of 84           84 of 84
worst hold at FF                       -2.4 ps            +0.7 ps
worst setup at SS                      not kept           +4.6 ps
power, func / shift                    not kept / pass    731.0 / 695.3 mW
drop, func (VDD, VSS)                  pass               1.24%, 1.54%
mutants                                pass               27 of 30, 20 of 20
=====================================  =================  =================

The reports of the run at 04c6006 were lost with the build machine, so only the figures written here and in the table of runs remain of it. Hold of +0.7 ps at FF leaves the slice little room, where the flow's worst hold at FF is +5.7 ps. The difference between the two extractions stays listed.

After the run the hazards run of the bench gained a case with the replay queue full (commits 5b634f2 and e5a041b), which catches bank survivor 16. Placed first in the middle of the run, it moved the cases after it, and control mutant 96 of the bank, which one of them had caught, survived. At the end of the run it leaves the cases before it as they were, and the bank's draw catches 29 of 30 and 20 of 20 (``signoff run --only mutants``).

The sign-off run at cf3bbb7
---------------------------

``make signoff`` ran again from a clean clone of commit cf3bbb7, which adds the bench's case and the hand-off check's scan port names (27 bits) to ea04758, in 82 minutes at 8 threads. The ECO databases of both levels have the same checksums as in the run at ea04758, and every figure above is the same. The bank's mutants are 29 of 30 and 20 of 20, the slice's 27 of 30 and 20 of 20. The summary ends in MAKE SIGNOFF OPEN, with SIGNOFF PASS on both levels and only the bank's two 'tool:' rows of the shift workload open.

Extraction as the sign-off does (slice-35)
------------------------------------------

The sign-off reads the routed DEF into a session of OpenROAD and extracts there. The same DEF extracted in the layout tool's own session gives what the flow had, so the difference lies in the two extractors and not in the database. For the listed clock branch they give:

=================================  ===========  ===========
``clknet_6_5_0__3031_``            flow         sign-off
=================================  ===========  ===========
resistors                          76           21
largest resistor                   49.7 ohms    1,391 ohms
total resistance                   3,504 ohms   3,516 ohms
total capacitance                  51.7 fF      55.7 fF
=================================  ===========  ===========

The layout tool cuts every wire into segments of at most 50 ohms and finds about 8% less capacitance on long straight runs. In the sign-off's SPEF of slice-34, 60 clock nets have a single resistor above 500 ohms, the clock trees of ``fab_clk`` and ``jtag_tck`` and the response crossbar's gated clocks among them.

The slice's ECO and final timing now write the routed DEF and extract it in OpenROAD, in a session of their own (``flow/common/extract.tcl``, ``EXTRACT_FROM_DEF`` in the slice's settings), and the hand-off views take their SPEF the same way. The listed hold buffer went, since the ECO now repairs hold on the sign-off's parasitics. The bank keeps the layout tool's extraction, so that bank-19 stays as signed off. Its own sign-off passes hold by 8.9 ps at FF.

On the same routed slice the ECO starts from a hold of -20.1 ps instead of -3.1 ps, and puts in 519 hold buffers instead of 199. The mesh input windows take 98 buffers to LVT instead of 47.

==========================================  ==========  ==========
Flow figure                                 slice-34    slice-35
==========================================  ==========  ==========
hold before the ECO (SS and FF)             -3.1 ps     -20.1 ps
setup before the ECO                        +11.9 ps    +4.1 ps
setup after the ECO                         +10.4 ps    +9.2 ps
hold after the ECO                          +5.2 ps     +5.4 ps
setup at SS, final                          +10.5 ps    +9.0 ps
hold at SS, final                           +29.8 ps    +27.8 ps
hold at FF, final                           +5.7 ps     +5.6 ps
==========================================  ==========  ==========

``make signoff`` ran from a clean clone of commit 373f615, which holds this change, in 85 minutes at 8 threads. The bank's ECO database has bank-19's checksum. The summary ends in MAKE SIGNOFF OPEN, with SIGNOFF PASS on both levels and only the bank's two 'tool:' rows open. The slice's worst hold at FF went from +0.7 to +8.1 ps. This is release 1.1.

::

  SIGNOFF PASS slc_bank-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS slc_slice-func: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  setup/func/SS  0.010406 ns  mesh_req_addr[32] to u_ingress.in_header[44]$_DFF_P_/D
  hold/func/FF   0.00812 ns   mesh_req_valid to u_ingress.pin_write_open$_DFFE_PP_/D

=============================================  ==============  ==============
make signoff                                   slice-34        slice-35
                                               (cf3bbb7)       (373f615)
=============================================  ==============  ==============
sign-off, func setup at SS                     +4.6 ps         +10.4 ps
sign-off, func hold at SS                      +33.3 ps        +33.3 ps
sign-off, func hold at FF                      +0.7 ps         +8.1 ps
sign-off, shift hold at FF                     +0.7 ps         +10.3 ps
sign-off, power func / shift                   731.0 / 695.3   731.1 / 695.3
                                               mW              mW
sign-off, drop func (VDD, VSS)                 1.24%, 1.54%    1.24%, 1.54%
flat, func setup at SS                         +9.4 ps         +12.2 ps
flat, func hold at FF                          +5.5 ps         +6.4 ps
flat, shift setup at SS                        +39.0 ps        +59.7 ps
flat, shift hold at FF                         +6.0 ps         +5.2 ps
flat, across a bank boundary (setup SS,        +53.1 ps,       +65.7 ps,
hold FF)                                       +23.9 ps        +22.2 ps
skew in the top, SS / FF                       53.4 / 38.3 ps  55.5 / 49.5 ps
skew across the slice, SS / FF                 54.5 / 41.4 ps  57.5 / 49.5 ps
hold buffers in the top                        8,103           8,372
=============================================  ==============  ==============

The own checks read the slice's final SPEF, which now comes from the sign-off's extractor, so their figures moved with it. The skew at FF rose by 11 ps on the same tree with the other extraction, and stays within 80 ps. The scan chains, the scan shift simulation (27 chains), the four-state reset check (39 outputs) and the mutants (27 of 30 and 20 of 20 at the slice, 29 of 30 and 20 of 20 at the bank) are as on slice-34. ``make handoff-views handoff-check`` on a build of the same layout compares the models, whose SPEF now comes the same way, with flat timing over 228 port arcs within 10 ps (at most 1.1 ps apart).
