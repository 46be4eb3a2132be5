Fifth pass: the memory-side rate
================================

Release 1.0 left the memory port short of its full rate. The workload run carried 357 fills and 265 writebacks per 1,000 cycles against 500 each, because a bank held one fill line register (design review R3-1). This pass takes the limit at its cause twice, first in the bank and then in the top's fill buffer, adds a bench run that measures the peak itself, and runs the whole sign-off again from a clean checkout.

Two fill line registers
-----------------------

With one fill line register, a bank sent its next pull only after the last fill's operation had issued, 9 or 10 cycles after that pull, so the slice could take at most 444 fills per 1,000 cycles. The bank now has two fill line registers (``slc_bank_line_registers``). The top clears a bank's pull at its grant, three cycles before the first beat, so the bank sends its next pull in the cycle in which the last one's first beat arrives. A miss that finds no free fill entry is now armed when a fill issues, the event that frees an entry (R3-4), where it waited for any change before.

The pipeline model follows the RTL (two registers, the pull at the edge in which the last line arrives, arming at the fill's issue), and every model run gives its expected outcome (model/README.rst).

==========================================  ==================  =======================
Per 1,000 cycles (bench, seed 1)            One fill register   Two fill line registers
==========================================  ==================  =======================
fills, workload run                         357                 392
writebacks, workload run                    265                 266
fills, misses alone                         401                 465
fills, peak run                             400                 458
writebacks, peak run                        400                 458
==========================================  ==================  =======================

In the workload run's mixed window the response port is now the bound. It carries 1,210 miss responses and 289 hits in 3,083 cycles, 486 lines per 1,000 cycles of its 500. With misses alone, and in the peak run, the bank's four fill entries bind (13.1 of the slice's 16 busy on average, counted by a probe in a copy of the bench).

The peak run
------------

The workload run's window mixes hits with misses, and its dirty lines run out within the window, so it cannot show the memory port at full rate both ways. ``+test=peak`` first makes all 16 ways of sets 32 to 63 dirty in every bank, sends 200 read misses to settle, and then measures a window of 1,500 read misses, each of which evicts a dirty line. It fails if a hit falls in the window, if a miss evicts a clean line, or if writebacks and fills differ by more than the lines in flight. In a copy of the bench whose dirtying writes were made reads, it failed on the clean victims, as it should.

Review of the change
--------------------

A review of the plan and the change found three items (doc/design_review.rst, review of the two fill line registers):

=====  ========  =====================================================================================================
Item   Severity  Finding
=====  ========  =====================================================================================================
R4-1   medium    The plan's 32-cycle budget for a fill entry's hold left out the time that the entry sits free (at least four cycles), so the peak allows 28. The workload run holds an entry 29.6 cycles with misses alone, which caps fills at 476.
R4-2   low       The fill buffer's read port grants one pull every other cycle to all four banks and the mesh write pulls, so pulls are bounded at exactly 500.
R4-3   low       The line registers keep logic for two fill operations two edges apart, which cannot occur.
=====  ========  =====================================================================================================

Layouts
-------

Both levels were laid out again from commit 3b66c92 at 8 threads. The bank grows by 812 cells after synthesis (27,882, of which 7,223 registers) and both flows close:

==========================================  ==========  ==========  ==========  ==========
Figure (flow, one corner a session)         bank-17     bank-18     slice-28    slice-29
==========================================  ==========  ==========  ==========  ==========
setup at SS                                 +16.0 ps    +19.0 ps    +14.5 ps    +10.5 ps
hold at SS                                  +20.9 ps    +31.0 ps    +19.4 ps    +27.7 ps
hold at FF                                  +6.6 ps     +6.5 ps     +8.2 ps     +6.2 ps
cell area after global route                5,712 um2   6,115 um2   11,672 um2  11,668 um2
utilization                                 55%         56%         89%         89%
==========================================  ==========  ==========  ==========  ==========

The slice's worst setup path is a mesh input (``u_ingress.in_data[221]``). The ECO took setup from +1.8 to +11.1 ps and hold from -1.5 to +6.0 ps.

Five fill entries a bank
------------------------

The 32-line fill buffer gave entries 0 to 15 to mesh write data and four entries to each bank's read misses. It now gives twelve to mesh write data and five to each bank (entries ``12+5k`` to ``16+5k``), which moves the entries' cap from 476 to 20,000 / 33.6 = 595 fills per 1,000 cycles. The pools stay separate, so a read miss never waits for a mesh write. ``miss_id`` and ``fill_done_id`` grow to three bits, and the memory link takes the read address's bank bits from the fill buffer's command instead of the entry number. Synthesis warned that the bank's fill table could be read past its fifth entry, where simulation and netlist would differ, so indices 5 to 7 now read zero.

Twelve write entries cost the mesh writes nothing that the bench can see. The peak run's 2,048 dirtying writes take 5,649 cycles with twelve or sixteen, because the banks bound that stream. A split of eight and six was also run in a copy of the bench. Its peak was no better (473 to 476 over seeds 1 to 3) and the workload's mixed window fell to 380 to 383 fills, so the split stays at twelve and five.

==========================================  ==========  ==========  ==========  ==========
Per 1,000 cycles (bench)                    f05b420     c82ac45     f05b420     c82ac45
                                            seed 1      seed 1      seeds 2, 3  seeds 2, 3
==========================================  ==========  ==========  ==========  ==========
fills, peak run                             458         472         452, 457    477, 470
writebacks, peak run                        458         471         452, 457    476, 470
fills, workload run                         392         390         387, 394    392, 387
writebacks, workload run                    266         264         258, 263    262, 265
fills, misses alone                         465         499
hits, workload run                          500         500         500         500
==========================================  ==========  ==========  ==========  ==========

The peak still stops short of 500, now for a reason in the bank. A probe in a copy of the bench counts 13.9 of the 20 read entries busy on average, and all five of a bank busy in only 5 to 7% of the cycles. Each bank uses all but 19 of its 1,604 tag slots in the window, at 4.2 tag operations a miss where the plan counts three. Most of the extra tries are misses whose dirty victim finds the bank's one evict register taken. The register is busy in about 72% of the cycles, and each grant arms every miss that waits for it, although only one can take it. A bank's misses waited about 400 times for the evict register in the window (150 with four entries) and about 60 times for a fill entry (350). Arming one waiter a grant, or a second evict register, would be the next change in the bank. The target stays open in the pending list with 472 and 471.

Both levels were laid out again from commit c82ac45 at 8 threads (bank-19 and slice-30), and the scan chain description was generated again from them:

==========================================  ==========  ==========  ==========  ==========
Figure (flow, one corner a session)         bank-18     bank-19     slice-29    slice-30
==========================================  ==========  ==========  ==========  ==========
setup at SS                                 +19.0 ps    +18.8 ps    +10.5 ps    +11.7 ps
hold at SS                                  +31.0 ps    +29.0 ps    +27.7 ps    +34.2 ps
hold at FF                                  +6.5 ps     +9.1 ps     +6.2 ps     +7.4 ps
bank cells after synthesis                  27,882      27,909
bank registers                              7,223       7,291
==========================================  ==========  ==========  ==========  ==========

A port that met logic
---------------------

The whole sign-off of slice-30 failed its electrical check on one port::

  FAIL  electrical   24 of 25 items passed, 2718 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: mesh_req_opcode

After placement the port's net held only its buffer (``rebuffer424``). The setup repair of the tree stage then rebuffered the net and put the timing-critical AOI21 of ``u_ingress.pin_write_open``'s path on the port's own net, beside the buffer. slice-28 happened to have no such net. A scan of the final DEF found this one port among the 708 inputs.

The slice's ECO now gives any input port whose net meets logic a buffer of its own (``flow/slice/eco_ports.tcl``), before the hold trim and the mesh input windows, so that both count it. The path has a narrow window (setup +9.4 ps and hold +5.2 ps in slice-30, less the offsets of the window step), and the first two placements closed it:

==========================================  ============  ============  ============
Figure (flow, one corner a session)         slice-31a     slice-31b     slice-31
==========================================  ============  ============  ============
buffer                                      BUFx2 by the  behind        BUFx4f at
                                            loads         rebuffer424   the pin
its delay at SS                             45.1 ps       53.0 ps
setup at SS, after the ECO                  -5.8 ps       -15.9 ps      +9.2 ps
setup at SS, final                          -5.2 ps                     +9.9 ps
hold at FF, final                           +7.4 ps                     +7.4 ps
==========================================  ============  ============  ============

The pin drives 16 fF of wire to the loads with a 73 ps slew, so a buffer by the loads adds most of its delay at SS, and ``rebuffer424`` drives a far load as well. A buffer at the pin leaves the pin a short wire and drives the long one itself. In slice-31 no input port meets logic.

A reason lost in the comment pass
---------------------------------

CI's early run of the slice's sign-off failed its exceptions check::

  FAIL  exceptions   2 of 3 items passed, 352 s
          fail reasons: 1 of 32 exceptions have no reason (a comment of three words or more right above
          or after it, or -comment): set_case_analysis at constraints/slc_slice/modes.tcl:28

The comment pass had shortened the comment over the scan enable's case analysis in ``func`` and dropped the one in ``capture``. Both have their reason again. The early run then passes the check.

Gate-level runs before the reset
--------------------------------

The slice's whole run on slice-31 failed 12 of its 24 gate-level runs, every run at one of the two seeds of random initial values, at 3 ns::

  fail final/test=latency: fails from seed1: %Error: slc_bank_line_registers.sv:303: Assertion failed in
  slc_tb.dut.u_u_bank3.u_line_registers.beat_expected: 'assert' failed.

slice-30 had passed all 24 with the same RTL, so the netlist's change moved the random initial values, not the behaviour. A bank's reset level passes two registers without reset, ``bank_rst_n`` in the top control and ``reset_n`` in the bank, so in the first two cycles it carries their random initial values. A low value followed by a high one marked a reset as seen in the assertions' guard (``reset_seen``) and then released it, while the line bus still carried random values. The real reset holds from the third cycle on. Every unit's guard now counts a reset only after two low samples in a row (simulation only, the netlists do not change). With it, the sign-off's gate-level bench, built again from the same flat netlist, passes all 12 runs at that seed, and the RTL bench passes all 12 runs. The ingress copy that hands out write entries in the read pool (R5-3) still fails 8 of them on the fill buffer's assertion. The sign-off has not been run again with the new guard.

Scripts
-------

The comments of the flow's and checks' scripts were cut to labels for routine steps, with the reason kept for every exception and workaround. A comparison of every changed file with its comments stripped found no difference in code.

The sign-off run
----------------

``make signoff`` ran from a clean clone of commit 0d791e9 with an empty build folder, at 8 threads. The build took 13 minutes and gave the same final netlists and DEF as the working build. The bank's whole run passed 28 checks, and its shift run left power and ir open under their 'tool:' rows. The slice's whole run on slice-30 failed electrical, as above, and was stopped with the own checks. A first attempt beside a second ``make signoff`` had lost the slice's whole run to the kernel's out-of-memory killer (13 GB for one run, two at once on a 47 GB machine), so only one whole run went at a time from then on.

slice-31 was built from the ECO stage on the same build, with the bank untouched, and the slice's steps of ``make signoff`` ran on it at commit 28da489. The bank's own run was thereby in a build folder other than its own, and the slice's power and drop checks did not take it. They counted each bank by its Liberty alone, so their figures leave the banks' power out and are not judged. runs/signoff.csv holds bank-19's recorded figures and, until a whole run of the slice on a layout of this pass records, slice-28's. Own checks on slice-31:

==========================  =====================================================================================
Step                        Result
==========================  =====================================================================================
scan-chain-description      pass, the description equals the one committed from slice-30
scan-sim-netlist            pass, 28 chains, the longest 1,826 flops
xcheck-netlist              pass, 40 control outputs, none unknown in 2,992 samples
flat-timing                 pass in every mode at SS and FF (func setup +0.6 ps at SS, hold +7.3 ps at FF)
skew                        fail: 83.9 ps in the top at SS against 80 (core_clk and shift_clk0)
slvt-share, utilization     pass (0% SLVT, 36.2% of the free rows)
scan-balance                fail: 16.1% in phase 0 against 10%
hold-classes                8,417 hold buffers in the top
bank-shift-drop             pass: 17.59 mW, drop 0.070% and 0.067% against 0.3%
==========================  =====================================================================================

The top's hold buffers rose from 5,589 (slice-28) to 8,417, most of them on functional paths (4,816) and on paths from the banks (1,355). The tree of slice-30 and slice-31 is the tree builder's on the new top netlist. The top's earliest registers, the AHB register block's read data, see the clock at 567 ps at SS and the ingress's request buffer at 651 ps. Neither has been diagnosed further. The scan balance follows from the bank's growth and needs another split of the scan ports.
