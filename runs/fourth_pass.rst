Fourth pass: chain tails, the top's gate and the release run
============================================================

The third pass left one own check failing on the final netlists, the four-state reset check on ``scan_out``, and ``make signoff`` had not run from a clean checkout. This pass fixes the check at its cause, which moves both layouts, closes the top's timing again, and runs the whole sign-off from a clean checkout.

Chain tails on registers with a reset
-------------------------------------

Outside test mode ``scan_out`` follows each chain's last register. On slice-25 and bank-16, 22 of the 28 bits were unknown from the first cycles after reset (``make xcheck-netlist``)::

  xcheck: scan_out[0] unknown in 2992 samples, first at 193.75 ns
  xcheck: scan_out[12] unknown in 2986 samples, first at 196.75 ns
  FATAL: tests/xcheck/slc_xcheck_tb.sv:226: xcheck: 22 failures

The top's twelve chains ended on registers without a reset. The sixteen bank chains end on the top's phase-0 registers ``bank_scan_out_q``, which do have one, but these load the bank's ``scan_out`` in every cycle, and three of each bank's four chains ended on a register without a reset. Both stitches now end every chain on the register with a synchronous reset that stands nearest its ``scan_out`` pin (``flow/common/scan_tail.tcl``). In the bank these are ``u_arrays.op_clear``, ``data_collar[3]``, ``bist_mode_q`` and ``data_collar[2]``, 10 to 61 um from the pins. In the top they are BIST result and credit registers of the spine, 1 to 53 um from the buffers before the pins. Chain lengths move by one or two.

On bank-17 and slice-27 the check passes: 2,992 samples of 40 control outputs, none unknown.

The top's gate
--------------

The new bank (bank-17) changed the top's netlist after synthesis, since the top is synthesized against the bank's timing view, so slice-26 was placed and built afresh. Its setup at SS missed by 6.1 ps and its hold at FF by 2.3 ps, all on mesh inputs, and the reference register of the port budgets saw the clock 77 ps later than in slice-25 (776 ps against 699 ps at SS). The clock path to that register shows where::

  slice-25                                              slice-26
  clkbuf_leaf_0_core_clk/Y (BUFx12f)    237.0           clkbuf_leaf_0_core_clk/Y (BUFx4)      264.9
  u_clkgen.u_top_gate.u_icg/GCLK        287.7           clkbuf_3_0__f_core_clk/Y (BUFx4)      302.2
                                                        clkbuf_leaf_1_core_clk/Y (BUFx4)      332.9
                                                        u_clkgen.u_top_gate.u_icg/GCLK        372.2

The generator's 22 ungated registers hang on a chain of about a dozen BUFx4, which delays them to the gated tree's latency. In slice-26 the tree builder put the top's gate at the head of that chain, two buffers below the bank gates, and every register of the top came about 85 ps later. The 5% derate took that much more from each port path, and the mesh inputs' windows between setup at SS and hold at FF closed to 5 ps.

After the tree, the slice's clock step now moves the top gate's clock pin to the bank gates' net, where the clock plan puts it, and takes buffers off the chain while the ungated registers stand 20 ps or more after the top's mean (``flow/slice/cts_balance.tcl``). In slice-27 the ungated registers stood 19.1 ps after the mean with the chain whole, so none came off, and the banks took five pads instead of fifteen. The reference register sees the clock at 730 ps at SS.

Mesh input windows
------------------

The ECO already took one hold buffer off mesh input paths short of setup where hold had room for it. A hold buffer moves a path by about 30 ps at SS and 15 ps at FF, which is coarse against windows of 10 to 20 ps. A last ECO step now takes each mesh input endpoint in turn (``flow/slice/eco_window.tcl``). On the setup side it moves the path's buffers to LVT, one at a time, and on the hold side it tries one more buffer at the register, in LVT or RVT. A step stays only if it raises the smaller of the two slacks, counted from what the sign-off read on slice-25 (setup 5 ps and hold 3 ps below the flow). On slice-27 it moved 79 buffers to LVT and added 33, over 217 endpoints, and raised the worst of these margins from -3.5 ps to +2.0 ps. The report is ``build/slc_slice/reports/eco_window.rpt``.

==========================================  ==========  ==========  ==========
Figure (flow, one corner a session)         slice-25    slice-26    slice-27
==========================================  ==========  ==========  ==========
reference register at SS                    699 ps      776 ps      730 ps
bank pads                                   7           15          5
setup at SS                                 +7.3 ps     -6.1 ps     +6.2 ps
hold at SS                                  +25.9 ps    +6.9 ps     +26.1 ps
hold at FF                                  +7.5 ps     -2.3 ps     +9.0 ps
==========================================  ==========  ==========  ==========

The banks' own latency
----------------------

Timed flat, slice-27 missed setup in func at SS by 5.7 ps on that same mesh input, where the hierarchical timing read +6.2 ps. Flat, the port budgets count from the mean arrival over the banks' registers too, and these stood 21 to 30 ps after the top's mean (``make slc_slice-skew``)::

  core_clk     top        18951     651.1     710.8     678.9      59.7      80  pass
  core_clk     u_bank0     6625     677.5     714.5     699.9      37.0      80  pass
  core_clk     u_bank3     6625     686.9     723.9     709.3      37.0      80  pass

The pads ahead of the bank pins aimed at 10 ps before the top's mean, but they took a bank's own tree as a fixed 261 ps, measured on bank-16. Bank-17's tree came out longer (mean 280.2 ps at SS). The bank's views now carry that mean (``slc_bank_tree_ss.txt``, written in the SS session of the timing model), and the pads read it. In slice-28 three pads sufficed.

Slice-28 also lets the ECO's last step size a gate of a setup-short path one size up, as it does for buffers to LVT. It raised the worst of the 278 endpoints' margins from -0.7 ps to +4.7 ps (128 cells changed, 54 buffers added).

==========================================  ==========  ==========
Figure (flow, one corner a session)         slice-27    slice-28
==========================================  ==========  ==========
bank pads                                   5           3
setup at SS                                 +6.2 ps     +14.5 ps
hold at SS                                  +26.1 ps    +19.4 ps
hold at FF                                  +9.0 ps     +8.2 ps
flat, func setup at SS                      -5.7 ps     +3.3 ps
flat, func hold at FF                       +3.8 ps     +0.8 ps
skew in the top, SS                         59.7 ps     54.1 ps
skew across the slice, SS                   72.8 ps     64.8 ps
==========================================  ==========  ==========

The bench's mutant cases
------------------------

Three survivors of the bank's mutant draw on bank-16 were new with the replay change. Two now fail the hazards run, each with a case and a bound taken from the plan (model/README.rst lists them with their patches in tests/cases). A miss pushed right behind a leaving replay must be answered within 1,000 cycles of an otherwise idle bank (mutant 0 leaves it unanswered), and 200 reads behind a miss waiting for a writeback entry must take no more than 8 cycles longer than alone (mutant 11 takes 907 cycles for 675). Mutant 16 still survives (pending row bench-mutants-unseen). All eleven runs pass at seed 1 in 26.0 s. The bank's draw with ``--only mutants`` on the new bench caught 28 of 30.

The bank's shift power, tried again
-----------------------------------

The power check of signoff 1.6d still refuses the bank's shift workload::

  fail period/clk: the workload test=shift runs clk at 1 ns, and the mode shift signs it off at 4 ns;
  pass the bench that period in power.workload

A bench period of 4 ns would give each bank one shift pulse in 16 ns, a quarter of the shift mode's activity, so the row stays open as a fault of the command.

Two fill line registers (experiment, not kept)
----------------------------------------------

Design review R3-1 found that one fill line register a bank caps the slice at 444 fills per 1,000 cycles. A bank with two fill line registers, which sends its next pull when the last pull's first beat arrives, and which arms a miss waiting for a free fill entry at the fill's issue (R3-4), was written and run on the bench and the pipeline model, and synthesized. It was not laid out.

==========================================  ==========  ==========
Figure                                      d7841de     experiment
==========================================  ==========  ==========
fills per 1,000 cycles, workload run        357         392
writebacks per 1,000 cycles, workload run   265         266
fills per 1,000 cycles, misses alone        401         465
bank cells after synthesis                  27,098      27,882
bank registers                              6,625       7,223
==========================================  ==========  ==========

The pull path then no longer binds. In the workload run's mixed window the response port does (97% busy with hits and miss responses), and with misses alone the bank's four fill entries do, each held about 29 cycles from the miss to the fill's issue. Reaching 500 with margin needs more read entries a bank in the top's fill buffer or a shorter trip through the top, both changes of the top. The experiment was not kept for this release, and the limit stays in the pending row bench-miss-rate.

The release run
---------------

``make signoff`` ran from a clean clone of commit 1829850 with an empty build folder, in 155 minutes at 8 threads. The layouts that it built are those of bank-17 and slice-28 (final DEF and netlist checksums equal to the working build's). Its summary, one line a check:

=========================  ==============================================================================
Step                       Result
=========================  ==============================================================================
build, bump-sources        pass; the feed points equal the committed ones
slc_bank-func              SIGNOFF PASS, 28 checks: setup +18.4 ps, hold +4.9 ps, 160.7 mW, drop 0.203% and 0.186%, mutants 28 of 30
slc_bank-shift             SIGNOFF FAIL: power open ('tool:'), drop stopped without the power figure
slc_slice-func             SIGNOFF PASS, 29 checks: func setup +11.6 ps, hold +17.1 ps (SS) and +4.3 ps (FF), 729.4 mW, drop 1.49% and 1.54%, mutants 27 of 30
slc_slice-shift            power and drop pass: 693.2 mW, drop 1.17% and 1.54%
scan-chain-description     pass; the description equals the committed one
scan-sim-netlist           pass, 28 of 28 chains
xcheck-netlist             pass, no control output unknown
flat-timing                pass in every mode at SS and FF (func setup +3.3 ps, FF hold +0.8 ps)
skew                       pass: 54.1 ps in the top, 64.8 ps across the slice at SS
slvt-share, utilization    pass
scan-balance               pass, 6.5% in phase 0
hold-classes               5,589 hold buffers in the top
bank-shift-drop            pass: 16.82 mW, drop 0.067% and 0.064%
ir-maps                    pass, eight maps
=========================  ==============================================================================

The summary ended in MAKE SIGNOFF FAIL, for two reasons. The bank's shift step failed: its drop check stops with "the workload's power is not known", for the same fault of the command as the power check, and had no pending row. And the summary took any verdict but PASS as a failure, so the shift runs with ``--only``, which end in PARTIAL at best, could never pass. The drop check now has a 'tool:' row of its own beside the project's own check, and the summary passes a run with ``--only`` when every check it ran passed, and ends in OPEN when only pending rows fail (cases in tests/cases/signoff_summary, ``make signoff-summary-bad``). On the same build, the bank's shift step run again ends in SIGNOFF PARTIAL with power and ir open as 'tool:' rows, and the summary made again reads MAKE SIGNOFF OPEN.
