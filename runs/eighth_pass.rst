Eighth pass: the scan_en window, thirteen top chains and the GDS merge
======================================================================

The whole sign-off of the seventh pass (``make signoff`` at 84406ff, bank-21 and slice-38) failed the slice's slack, lvs and drc, and the project's scan balance and flat timing. This pass takes each failure at its cause, lays the design out again as bank-22 and slice-39, and runs ``make signoff`` from a clean clone.

The scan_en path
----------------

The clock generator sampled scan_en at the end of slot 2. In shift the tester may move scan_en up to 1.6 ns after scan_clk at the pin, and scan_clk reaches the pin 0.96 ns after the core clock edge that makes it, so the sample came one edge early (-229.7 ps at SS). The frame decision now reads the pin itself at the end of slot 3, and a register keeps the value read there for the next frame, because a group's scan enable rises in the slot after capture when scan_en rose during the capture frame (commit e841c64). The generator's next state comes from one function of scan_en, and the assertion ``scan_enable_read_at_frame_end`` evaluates it for both values of scan_en in every cycle that is not a frame end and requires the same result. The multicycle path from the pin is three cycles of setup to the generator's eleven registers that read it, with the hold check at the launch edge.

The first form of the assertion called the function in the property, and the simulator evaluated the function's free variables after the clock edge, so it failed every frame. The function now takes every input as an argument. The bench (12 of 12 runs), the scan shift run on the RTL and the four-state check passed before the layout.

Scan chains
-----------

The top has 23,387 scan flops since each bank has six hub response entries. On eleven chains they were 16.8% longer than bank 0's chains of about 1,825. Twelve chains of about 1,949 would be 6.9% apart and make a top chain the longest, which sets the tester's shift time. Thirteen chains of about 1,800 keep a bank's chain the longest, so the scan ports went from 27 to 29 bits (bank chains 13+4k to 16+4k). The benches, the four-state check, the chain description, its bad case and the documents follow. slice-39's top chains hold 1,791 to 1,801 flops, 2.0% from the longest of bank 0.

The short and the M4 markers
----------------------------

Both came from the GDS merge, not from the layout. ``scripts/stream_gds.py`` replaced every cell of the slice's layout by a cell of the same name in a GDS file it was given. The bank's GDS holds the via cell ``VIA_VIA45_1_2_58_58`` of the bank's DEF, with an M4 pad of 120 x 96 nm on the fakerams' M4 pins. The slice's DEF has a via of the same name with a pad of 104 x 24 nm, in every one of its grid's 25,120 VIA45 stacks. In the merged GDS all of them took the bank's pad. At (17.040, 274.836) um that pad spans y 274.812 to 274.908 um and overlaps the wires on the M4 tracks either side of the rail by 12 nm each (``clknet_3_0_0_fab_clk`` and ``net18442``), which the database has 12 nm clear of the 24 nm pad. Signal nets touching pads of both supplies joined VDD and VSS into one short. The same pads made the M4 markers in the spine: their 96 nm vertical edges are an even multiple of the width (M4.W.3), and they merge with the VIA34 pads and wires next to them (M4.AUX.3, M4.S.1, M4.S.2).

Until the bank's core straps were widened (commit eaaebd6), the bank's core stacks had made a via of that name first, with the 24 nm pad, and the macros' grid took it by name. So the names agreed and the clash did no harm. The merge now takes a layout from a GDS file only for LEF macros, and the DEF's vias keep the DEF's shapes (commit 5ced445). Re-streamed so, the short's spot holds the DEF's pad, and on six of the sign-off's windows the M4 rules judged by the sign-off found no marker.

That leaves 23,098 M4.W.3 markers inside the banks, on the bank's own 96 nm pads over the fakerams' pins. The bank's own checks take the fakerams as black boxes with their LEF pins, which cover the pads, but in the slice's GDS the fakerams are empty cells. After pdngen the bank's power stage now copies each via whose M4 pad is taller than one M4 width, cuts its pad to the cuts' 24 nm, and puts the copy in its place: 28,239 vias of one kind (commit 1f31868). The fakeram pin still encloses the pad and its two cuts.

Layouts
-------

bank-22 and slice-39 are the layouts of commit 369b0b5 (flow, 8 threads, built again by ``make signoff`` from a clean clone with the same final DEF). The bank's placement drop stays at 0.16% (VDD) and 0.17% (VSS). The slice's global routing ended 368 tracks over the derated capacity (slice-38: 690), with setup -1.1 ps.

=====================================  ==============  ==============
Figure (flow, SS unless named)         slice-38        slice-39
=====================================  ==============  ==============
global route overflow (tracks)         690             368
setup at global route                  -11.7 ps        -1.1 ps
setup before / after the ECO           -31.0 / +9.3    -27.2 / +2.9
setup, final                           +12.6 ps        +3.0 ps
hold, final, SS / FF                   +25.1 / +8.8    +15.1 / +7.5
bank: setup / hold at FF, final        +8.9 / +9.4     +8.7 / +8.8
=====================================  ==============  ==============

The worst final path is the output mesh_req_credit (+3.0 ps). Its register stands at y 307 um, 243 um from its pin on the north edge, placed by its input logic, and its input keeps 175.8 ps.

The slice timed flat (``make slc_slice-flat`` on slice-39) passes shift, where slice-38 missed by 230 ps, and misses func, capture and bist at SS by 20.9 ps on the same output. The flat run counts the port budgets from a bank register (``u_bank0/u_line_registers.g_beat[0].write_beat[158]``), the register nearest the mean clock arrival once the banks' registers are timed too. That register shares less of its clock path with the output's register than the top register of the slice's own timing, so the pessimism removed on the common path is 31.6 ps where the slice's own timing removes 56.8 ps. The mean arrival is the same within 1.3 ps.

One fix was tried and dropped (slice-39a): the ECO step of the seventh pass that moves an output port's register beside the register nearest the pin on the same clock gate. It moved mesh_req_credit's register 238 um north, but the buffers between it and the pin stayed where placement had put them, locked for the ECO, so its output crossed the die twice (-291.4 ps), and its input, 240 um longer, missed by 135.1 ps. Moving the register with its output buffers and repairing its input wire would be a larger step of its own. The layout stays slice-39.

The sign-off run at 369b0b5
---------------------------

``make signoff`` ran from a clean clone of commit 369b0b5 with an empty build folder, at 8 threads. The bank's whole run on bank-22 ended in SIGNOFF PASS with 27 checks (lock N/A in the clone), with setup +10.6 ps and hold +9.0 ps. The slice's whole run on slice-39 was stopped after 23 of its checks, because one had failed that the layout could not repair::

  FAIL  size         1 of 2 items passed, 66 s
        fail cells: 51435 cells (at most 51000), buffers and ties aside; 34000 planned
  FAIL  slack        84 of 85 items passed, 2566 s
        fail pending/*: nothing fails under the pending row slc_slice-func:slack: remove the row
  FAIL  lvs          7 of 8 items passed, 3038 s
        fail pending/*: nothing fails under the pending row slc_slice-func:lvs: remove the row

The scan_en path and the short are gone, and slack and lvs failed only on their pending rows, which the run's commit still carried. The raw reports of the 195 DRC windows done before the stop held 143 small markers of rules that the sign-off judges (V1.M2.EN.2, M4.W.5, M2.A.1 and others). Each lies in the 0.6 um margin that the sign-off cuts around a window, where a wire stub is kept and the wire it joins is dropped. The sign-off counts only markers that touch their window, none touches one, and the detailed router finds no violation at those spots on the final database. No M4.W.3, M4.AUX.3, M4.S.1 or M4.S.2 marker was left in those windows.

The top's own cells
-------------------

The size check bounds the top's own cells, buffers and ties aside, at 1.5 times the 34,000 of the specification's limits (51,000). The six hub response entries of each bank had taken the top to 50,423 on slice-38, and slice-39's synthesis drew 51,435. The synthesis result hangs on the order in which gates are met, and any change of the text draws it anew: the RTL of 84406ff gives 50,490, its scan ports with the new clock generator 50,525, and the 29-bit scan ports 51,564 (the synthesis tool's count, buffers included). The clock generator adds 4 cells and the ports none, and every unit moved, among them the TAP by 92 cells with no change of its own. With the area goal the synthesis builds both ways and keeps the smaller, and it draws 50,468 cells with a better estimate of the worst path (-113.9 against -140.6 ps, commit 372b53e and the Makefile after it, 4672b3d). The bank keeps the default and its netlist is unchanged.

slice-40 is that netlist laid out on bank-22. Global routing read setup -153.5 ps in the read multiplexers of bank 3's response queue, 558 tracks over. The ECO took setup from -86.6 to +4.3 ps and hold from -6.4 to +3.8 ps, and the final timing has setup +6.4 ps (mesh_req_credit), hold +29.8 ps at SS and +4.6 ps at FF. Its top chains hold 1,786 to 1,801 flops, 2.2% from bank 0's longest.

The sign-off of slice-40
------------------------

The slice's steps of ``make signoff`` ran on slice-40 in the working checkout at commit 25eb053, with the clean clone's runs of bank-22 beside them (the same bank netlist and DEF). The whole run ended in SIGNOFF FAIL, with 28 checks passed and one failed::

  FAIL  levels       0 of 1 items passed, 0 s
        fail slc_bank: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL slc_slice-func (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

slack passed 84 of 84 (func setup +4.2 ps at SS, hold +4.7 ps at FF, shift setup +5.1 ps), and drc, lvs, size (50,454 cells) and routing passed. ``signoff run --only levels`` passed on the same slice once the bank's run and its GDS were in place (below). Every own step passed:

==========================  =====================================================================================
Step                        Result
==========================  =====================================================================================
scan-chain-description      pass, the description equals the one committed from slice-40
scan-sim-netlist            pass, 29 chains, the longest 1,826 flops
xcheck-netlist              pass, 41 control outputs, none unknown in 2,992 samples
flat-timing                 pass: func setup +2.9 ps at SS (mesh_req_credit), shift +5.0 ps, hold +7.7 ps at FF
skew                        pass: 69.7 ps in the top and across the slice at SS, 56.3 ps at FF
slvt-share, utilization     pass (0% SLVT, 42.1% of the free rows)
scan-balance                pass: 2.2% in phase group 0, 0.2% in the others
hold-classes                6,572 hold buffers in the top (8,690 on slice-38)
bank-shift-drop             pass: 17.61 mW, 0.052% (VDD) and 0.048% (VSS) on bank-22
==========================  =====================================================================================

The flat timing passes on slice-40 although the budgets still count from a bank register there, because the output keeps more in the slice's own timing (+6.4 ps in the flow).

The whole run found bank-22's own run in the clean clone's build, whose bank GDS had been streamed at another time than the working build's. GDS files carried the time of writing, so the checksums differed, and the run's power and drop checks counted each bank by its Liberty alone, which states no power. ``signoff run --only power,ir`` at both workloads, with the clone's bank GDS copied into the working build, counted each bank at its run's 160.8 mW:

======================  ==============  ==============  ==============
Workload (TT, static)   power           drop VDD        drop VSS
======================  ==============  ==============  ==============
func                    731.0 mW        1.30%           1.54%
shift                   697.8 mW        1.17%           1.54%
slice-38, func          731.8 mW        1.25%           1.54%
======================  ==============  ==============  ==============

These rest on the SRAMs' typical models and are estimates. The merge now writes no time stamps, and two streams of bank-22's DEF give one checksum (commit 5cfcdb8). The hand-off views and their check ran on slice-39 (228 arcs within 1.1 ps, after the check's flat run took scan_en in one cycle as the model does), not on slice-40.

The whole sign-off at 1de5502
-----------------------------

With the pending row of the slice's levels taken out, ``make signoff`` ran from a clean clone of commit 1de5502 with an empty build folder, at 8 threads, in 193 minutes. It rebuilt bank-22 and slice-40, each level with the same final DEF and netlist as the working build, and ran both levels' whole runs in that one build. Both ended in SIGNOFF PASS: the bank with 27 checks and the slice with 28 (lock N/A in the clone, and ``signoff run --only lock`` passes at both levels in the working checkout). The slice's levels check found the bank's own run under the bank GDS's checksum, and its power and drop checks counted each bank at 160.8 mW. The summary ends in MAKE SIGNOFF OPEN, with only the bank's two 'tool:' rows of the shift workload open::

  SIGNOFF PASS slc_bank-func: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS slc_slice-func: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  MAKE SIGNOFF OPEN (only rows of the pending list fail)

Every figure of the two runs and of the own steps equals the earlier runs' on the same layouts: bank setup +10.6 ps at SS and hold +9.0 ps at FF, slice func setup +4.2 ps at SS and hold +4.7 ps at FF, shift setup +5.1 ps, power 731.0 mW (func) and 697.8 mW (shift) with drops of 1.30% and 1.54% (func) and 1.17% and 1.54% (shift), flat timing +2.9 ps, skew 69.7 ps, scan balance 2.2%, and the scan chain description and bump feed points equal to the committed files. The size check counts 50,340 top cells, buffers and ties aside (50,454 in the synthesized netlist). The drop maps and the layout picture come out the same as those committed from slice-40.

The hand-off views and their check ran on slice-40 in the working build (the same final databases): 228 arcs within 1.5 ps at SS, FF and TT. A first run started the check beside the views in one parallel make, and its flat run at TT read a SPEF that was still being written and failed 75 arcs. The check alone afterwards passed, and flow/handoff/README.rst now says that the check follows the views.

The mutant draws of this run left the slice's survivors 0, 1, 9 and 14 and the bank's 12. After the run the bench took a case for each of the first two (commit 99aea32): the resets run loses the memory link with each writeback entry in turn acknowledged and sent last, and fails if that entry is sent again, and the errors run puts each bank's clean fill right ahead of the next bank's poisoned one. ``signoff run --only bench,mutants`` on that bench catches 28 of 30 of the slice's draw and 29 of 30 of the bank's. Survivors 9 and 14 change only a cycle of BIST done that the interface gives as about 2,600 cycles, and data on mesh_rsp_data while no flit is valid in shift. Bank survivor 12 is a change of timing alone in a zero-delay run. They stay in the pending list.

=============================================  ==============  ==============  ==============
Sign-off                                       release 1.1     84406ff         1de5502
                                               (bank-19,       (bank-21,       (bank-22,
                                               slice-35)       slice-38)       slice-40)
=============================================  ==============  ==============  ==============
bank, whole run                                PASS, 28        PASS, 27        PASS, 27
bank, setup / hold at FF                       +23.3 / +8.9    +9.8 / +9.1     +10.6 / +9.0
slice, whole run                               PASS, 29        FAIL            PASS, 28
slice, top cells after synthesis               43,897          50,423          50,454
scan balance, phase group 0                    5.7%            16.8%           2.2%
skew in the top / across, SS                   55.5 / 57.5 ps  78.6 / 80.9 ps  69.7 / 69.7 ps
hold buffers in the top                        8,372           8,690           6,572
=============================================  ==============  ==============  ==============
