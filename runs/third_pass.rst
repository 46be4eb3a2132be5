Third pass: closure by class
============================

The third pass works through the misses of slice-18 by class: the flow's own timing first, then the clock trees, the ports, the grid and the spare cells. Each stage of the bank takes about three minutes at eight threads and the slice about twelve, so ideas were judged on the routed layout.

Flow timing against the sign-off's
----------------------------------

The port budgets count from the register nearest the mean clock arrival, which the constraints pick when they are read. The flow read them once per stage, before any parasitics, and timed both corners in one session, so its port paths counted from another register than the sign-off's. On the routed slice-18 the mesh capture registers read:

=========================================================  ===========  ==========  ==========
Session                                                    Setup (SS)   Hold (SS)   Hold (FF)
=========================================================  ===========  ==========  ==========
flow's final stage: both corners, constraints first        -0.2 ps      -51.6 ps    (mixed)
both corners, SPEF first, constraints after                -20.5 ps     -31.3 ps    (mixed)
one corner a session, SPEF first, constraints after        -21.5 ps     -32.0 ps    -15.2 ps
sign-off                                                   -28.0 ps     -30.6 ps    -15.4 ps
=========================================================  ===========  ==========  ==========

Reading the constraints again after the parasitics accounts for nearly all of the difference; the corners mixed in one session move the figures by about 1 ps. The flow now reads the constraints again wherever parasitics are estimated or read (flow/common/constraints.tcl), and the final stage times the layout at SS and at FF in sessions of their own (final and final_ff reports). The repair stages keep both corners loaded, since hold repair at FF must see setup at SS. The remaining 6.5 ps on setup at SS was not traced.

The bank under the new flow
---------------------------

With its ports timed from the sign-off's register, the bank rebuilt on the new flow missed setup at SS (bank-12, -6.4 ps on ``req_valid`` and ``line_data`` inputs). Its tree reached the registers at up to 437 ps at SS, so the 5% derate on the reference and on the capture clock took about 60 ps from each port path::

  442.7  442.7   clock network delay (propagated)     reference, late
  380.8 1380.8   clock network delay (propagated)     capture, early

The tree was built of RVT buffers. LVT clock buffers (the same sizes) shortened the tree to 314 ps and gave the port paths back about 25 ps (bank-13):

=======  ==============  ===============  ===========  ==========  ===========
Run      Clock buffers   Latency (SS)     Setup (SS)   Hold (FF)   Area (um2)
=======  ==============  ===============  ===========  ==========  ===========
bank-12  RVT             437 ps           -6.4 ps      +6.6 ps     5,949
bank-13  LVT             314 ps           +15.4 ps     +7.0 ps     5,666
=======  ==============  ===============  ===========  ==========  ===========

The bank's shift workload in the sign-off
-----------------------------------------

The sign-off's power check reads the bench's 1 ns period and refuses the shift mode's 4 ns clock at the bank. A bench of the bank alone, with its clock at 4 ns and scan enable high, was tried as an extra bench of the bank's shift configuration. The check refused it as a workload (signoff 1.6d)::

  error run: power.workload is plusargs, or one of the bench's runs: test=workload, test=latency, test=shift, ...

Running the main bench at 4 ns would give each bank one pulse in 16 ns and quarter its shift activity. The row stays open as a fault of the command, and the own check ``make bank-shift-drop`` stands in.

The forwarded scan clock in the flow
------------------------------------

``scan_clk`` carries the generated clock of that name, against which the scan ports are timed. The timer leaves an output delay on a clock's own source pin out (STA-0441), so check_setup keeps listing the pin. An output delay against core_clk instead times the tree as data from scan_clk's own edge (-794 ps at SS on slice-18), which checks nothing. The row stays open.

The slice on LVT clock buffers
------------------------------

The slice's tree takes LVT buffers too (slice-20, on bank-13). Its registers now see the clock at 628 to 744 ps at SS (derated), against 846 to 964 ps in slice-18, and every skew limit is met:

==========================================  ===============  ===============
Figure (SS unless named)                    slice-18         slice-20
==========================================  ===============  ===============
skew in the top, core_clk                   117.5 ps         57.3 ps
skew across the slice, core_clk             143.9 ps         89.9 ps
skew across the slice at FF                 93.6 ps          61.6 ps
hold buffers in the top                     39,136           28,543
mesh inputs, setup (flow, one corner)       -21.5 ps         -17.4 ps
mesh inputs, hold at FF (flow)              -15.2 ps         +1.4 ps
flat, func: setup / hold                    -13.9 / -67.8    +9.8 / -3.8 ps
flat, func at FF: hold                      -32.0 ps         -8.9 ps
flat, shift: hold at SS / FF                -49.9 / -25.3    +8.6 / -3.7 ps
==========================================  ===============  ===============

Per bit, the window between setup at SS and the smaller hold slack is now positive for all but four of the 319 mesh inputs (median +25 ps). The misses that are left are bits whose hold buffers leave setup short while hold has margin (``mesh_req_data[54]``: setup -17.4 ps, hold +22.8 ps at FF), and four control bits whose window is closed by up to 6.5 ps (``mesh_req_opcode``, ``mesh_req_valid``, ``mesh_req_addr[6]``, ``mesh_req_addr[20]``).

Scan chains in the order of the tree
------------------------------------

The chains were stitched by place before the tree existed, so that three links in four joined registers on different leaves, and hold repair put buffers on those links (slice-18: 22,648 of its 39,136 hold buffers). After the tree, the top's chains are now stitched again in the order of its leaves (``flow/slice/cts_scan_order.tcl``): the leaves are walked in a serpentine over bands of 20 um, and the registers of each leaf by nearest neighbour. Each chain keeps its ports and its length. In slice-22 18,299 of the 18,895 links join two registers of one leaf. The hold buffers by class (``make report-hold-classes``):

==========================================  ===========  ===========
Class                                       slice-18     slice-22
==========================================  ===========  ===========
scan links                                  22,648       578
functional paths inside the top             9,394        2,910
paths from the banks into the top           5,693        2,968
mixed (scan and functional loads)           848          2
mesh inputs                                 466          563
outputs (scan_out against scan_clk)         61           251
other inputs                                26           55
total                                       39,136       7,327
==========================================  ===========  ===========

Slice-22 also carries the new bank RTL (bank-16, with its spare cells and denser M5) and the top's spare cells. Its clock skew is 59.1 ps in the top and 69.9 ps across the slice at SS (38.1 and 40.3 ps at FF), and every mesh input now has a positive window: its setup slack at SS and its smaller hold slack add up to at least 13.0 ps (``mesh_req_opcode``) and 37.8 ps at the median. The flow's final timing meets at both corners, with 0.8 ps of hold to spare at FF.

Timed flat, slice-22 meets at SS in every mode and misses hold at FF by 5.2 ps on a few mesh inputs (func) and by 3.3 ps at ``scan_out[11]`` (shift). In the flat netlist the mean clock arrival, from which the port budgets count, includes the banks' registers, so its reference register is another one than the hierarchical timing's. An ECO hold margin of 10 ps in place of 3 left the flow's FF hold at +0.7 ps (the repair stopped on ``u_ingress.in_data[245]``) and cost 0.8 ps of setup, so it was not kept.

A scripted trunk from the pin through the clock generator, with an H-tree down the spine and pad buffers balanced on global routes, was also built on slice-18's placement with RVT leaves. It reached the top's registers at 726 to 812 ps at SS and left the top's skew at 86.1 ps. The tree builder with LVT buffers alone reached 628 to 744 ps (slice-20) and met skew, so the scripted trunk was not kept.

Static drop of the top
----------------------

The sign-off takes each bank's current along a line down the bank's middle, on each of its M6 pin straps, and a regfile's in the middle of each of its M4 pins. With bump columns of one supply, a bank's middle stood 50 um from its far supply's column, and the writeback regfiles hung on M5 straps 120 nm wide every 2.7 um. Tries on the power stage of slice-18 were ranked with OpenROAD's grid analysis (banks at 161.1 mW and regfiles at 5.5 mW, no other cells), which read about 3 mV below the sign-off on the old grid. Figures are the worst drop in mV at a bank, a fill buffer regfile and a writeback buffer regfile:

=====================================================================  ===================  ===================
Grid and bumps                                                         VDD                  VSS
=====================================================================  ===================  ===================
slice-18: columns of one supply, three M9 lanes                        7.6 / 10.5 / 13.3    19.8 / 11.5 / 11.2
supplies in turn along rows and columns, first column at x = 30 um     8.8 / 10.9 / 14.8    10.1 / 11.7 / 10.5
and M7 every 5.4 um for each supply in the spine                       8.8 / 9.4 / 10.1     10.1 / 9.3 / 9.3
and regfile M5 straps 408 nm wide every 1.8 um                         8.8 / 7.1 / 7.4      10.1 / 6.5 / 6.4
as above with M9 columns every 25 um                                   8.8 / 6.9 / 7.1      9.9 / 6.3 / 6.3
as above with the first column at x = 25 um                           10.0 / 7.3 / 7.4     12.8 / 6.7 / 6.6
regfile M5 straps wide, spine M7 unchanged                             8.8 / 8.4 / 12.9     10.1 / 8.7 / 7.2
regfile M5 straps 120 nm wide every 0.96 um (kept)                     8.8 / 6.8 / 7.4      10.1 / 7.2 / 7.2
=====================================================================  ===================  ===================

The kept grid was routed and checked by the sign-off's power and ir checks alone, on slice-18's netlist and the bank's own power (``--only power,ir``): 729.9 mW, VDD 1.24% (8.7 mV at a writeback regfile) and VSS 1.54% (10.8 mV at bank 2), against 2.1%. Wide regfile straps were not kept, as they make seven-cut V4 and V5 arrays next to the pins. M9 columns every 25 um gained too little to keep. The grid generator drops a strap that stands 4 um from another of its net, so each column's VSS pair is 5 um apart. No option of the sign-off spreads a hardened block's current over its supply pins (``signoff help layout``, ``function``, ``levels``, ``settings``).

Banks against the top's registers
---------------------------------

On the new grid the tree builder gave the same skew inside the top (60.9 ps) but put the banks' registers 20 to 55 ps before the top's mean, so the skew across the slice reached 105.4 ps at SS (slice-23)::

  core_clk     top        18951     625.5     686.4     657.3      60.9      80  pass
  core_clk     u_bank2     6625     581.0     621.4     601.9      40.4      80  pass
  core_clk     slice      45451     581.0     686.4     632.1     105.4     100  FAIL

The tree builder balances a bank's clock pin, not the registers behind it. Timed flat, a bank's registers sit 261 ps after its pin at SS. The tree stage now takes the top's mean on global routes, adds those 261 ps to each bank pin's arrival, and puts LVT pads ahead of the pins until the banks' registers stand 10 ps before the top's mean (``flow/slice/cts_balance.tcl``). Seven pads of about 33 ps brought them to 672 to 685 ps against an aim of 674 ps, and the skew across the slice to 83.2 ps (slice-24).

The mesh inputs then left 0.6 ps of setup at SS while their hold at FF kept 25 to 35 ps: the windows had grown (at least 27.7 ps, median 42.9 ps), but repair cannot take a hold buffer out again. The ECO now takes one hold buffer off each mesh input path that is short of 8 ps of setup, where its hold keeps 33 ps at SS and 15 ps at FF beyond the buffer's delay (``flow/slice/eco_trim.tcl``). On slice-25 it took 34 buffers off, and setup at SS rose to +7.3 ps with hold at +7.5 ps at FF.

==========================================  ==========  ==========  ==========
Figure (flow, one corner a session)         slice-23    slice-24    slice-25
==========================================  ==========  ==========  ==========
skew in the top, SS                         60.9 ps     75.7 ps     75.7 ps
skew across the slice, SS                   105.4 ps    83.2 ps     83.2 ps
setup at SS                                 +11.2 ps    +0.6 ps     +7.3 ps
hold at SS                                  +25.5 ps    +28.6 ps    +25.9 ps
hold at FF                                  +3.9 ps     +9.6 ps     +7.5 ps
==========================================  ==========  ==========  ==========

Timed flat, slice-25 meets setup and hold in every mode at both corners (``make slc_slice-flat``):

========  ======  ==========  =========  ===========  ==========
Mode      Corner  Setup (ps)  Hold (ps)  Cross setup  Cross hold
========  ======  ==========  =========  ===========  ==========
func      SS      +9.9        +22.1      +125.2       +40.9
func      FF      +141.0      +6.1       +520.1       +22.7
shift     SS      +37.8       +19.3      +37.8        +41.5
shift     FF      +447.4      +4.8       +447.4       +22.7
========  ======  ==========  =========  ===========  ==========

Capture and bist read as func. The scan shift simulation on slice-25's netlists passes through all 28 chains, with the top's chains in their new order (``make scan-sim-netlist``).

Sign-off runs of the third pass
-------------------------------

The bank's whole run on bank-16 first failed only its record check, since runs/signoff.csv still held bank-11's figures (fills 293 against 357, 26,120 cells against 27,075). With the figures entered, the second whole run ended in SIGNOFF PASS with 29 checks (excerpts in runs/signoff_excerpts.rst).

The slice's first whole run on slice-25 was stopped after 28 minutes: its lvs check found the GDS of slice-18 (``gds/wires: 3455874 wires, vias or pins of the database are missing from the GDS``), because the layout had been rebuilt to its final stage without the GDS stage after it. Up to then slack (84 of 84), electrical, power, gatesim, mutants and every function check had passed. ``make signoff`` builds the GDS in its first step, so it does not meet this. The GDS was written again and the whole run started anew.

The shift workload on slice-25, by the power and ir checks alone, draws 693.2 mW at TT with each bank at its func run's 160.5 mW, and drops 1.17% on VDD (at bank 3) and 1.54% on VSS (at bank 2) against 2.1%.

The peak functional workload on slice-25, by the power and ir checks alone, draws 729.1 mW and drops 1.34% on VDD and 1.66% on VSS, at clock leaf buffers of the spine.
