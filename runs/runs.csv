run,level,rtl,stage,setup_wns_ps,setup_tns_ns,hold_wns_ps,overflow,drc,cell_area_um2,utilization,change
bank-1,slc_bank,a732f90 and edits,place,-254,-222.9,-9,none,-,5319,54.4%,first placement of the bank RTL
bank-2,slc_bank,a732f90 and edits,place,-258,-239.7,-9,none,-,5330,54.8%,core inset by a row and ten sites so that supply pins stand on M6 alone
bank-3,slc_bank,1a127fb,place,-171,-194.5,-9,none,-,4881,54.1%,bank RTL with low-fanout copies in the tag pipeline; clean build by ci-flow
bank-4,slc_bank,1a127fb,place,-122,-286.6,-9,none,-,4946,54.2%,synthesis without FAx1; worst slack without the scan enable -34
bank-5,slc_bank,1a127fb,place,-137,-335.8,-9,none,-,4946,54.2%,M5 straps every 2.7 um; drop 0.40% (was 1.22%); worst slack without the scan enable -50
slice-1,slc_slice,9174628 and edits,place,-839,-5535.2,40,-,-,-,87.7%,first placement of the top on bring-up constraints; unit bands lost by the scan swap
slice-2,slc_slice,0369d72 and edits,place,-662,-4448.8,-9,-,-,-,88.5%,scan swap keeps each flop's unit band
bank-6,slc_bank,eddfee2,place,-138,-335.8,-9,none,-,4946,54.2%,bank as built for the slice; static drop 0.40% and 0.39%; worst slack without the scan enable -50
slice-3,slc_slice,eddfee2,place,-1004,-11335.2,-9,crowded,-,11014,88.7%,team constraints; 2046 crowded places along the spine; static drop 1.20% and 1.06% of the top's own cells
slice-4,slc_slice,f873879,place,-1081,-11000.0,-9,crowded,-,11225,84.0%,spine of 100 um (die 590 um wide) as a trial; 1945 crowded places; not kept
slice-5,slc_slice,f873879,place,-465,-3532.1,-9,crowded,-,10900,88.7%,placement density 0.40 (was 0.60); 1781 crowded places
slice-6,slc_slice,f873879,place,-790,-7437.8,-9,crowded,-,11240,88.8%,"signals kept off M7 over the banks; 1561 crowded places, all but 96 in the spine"
bank-7,slc_bank,d96a5af,place,42,0.0,-9,none,-,4884,54.1%,scan enable on two cycles in the team's constraints; setup met at placement (+41 ps); drop 0.32% and 0.30%
slice-7,slc_slice,d96a5af,place,-697,-6734.5,-9,crowded,-,11240,88.8%,density 0.40 and M7 kept off the banks on the current RTL; 1556 crowded places; worst slack without the scan enable -286
slice-8,slc_slice,d96a5af,place,-766,-7200.1,-9,crowded,-,11269,88.8%,routability-driven global placement as a trial; 1576 crowded places against 1556; not kept
slice-8b,slc_slice,4fac699,place,-1008,-10585.5,-9,crowded,-,11042,84.2%,spine of 100 um again with density 0.40 and M7 kept off the banks; 1948 crowded places; not kept
slice-9,slc_slice,aabb3fd,place,-842,-8863.4,-9,none,-,11088,88.8%,"rows in the spine alone, none in the channels and edge strips; routable; worst slack without the scan enable -324 (scan ports)"
slice-10,slc_slice,e236724,place,-680,-8763.0,-9,none,-,10842,88.7%,M8 straps every 25 um and 2 um M7 straps over the banks; drop of the top's cells 0.63% and 0.69% (was 1.25% and 1.11%)
bank-8,slc_bank,e236724,place,57,0.0,-9,none,-,4984,54.2%,bank as built for slice-10; setup met at placement (+57 ps); drop 0.26% and 0.26% at 82 mW
slice-11,slc_slice,bfa6a8b,place,-31,-0.1,-9,none,-,10858,89%,scan enable from the clock generator's enable net; twelve top chains of 1574 to 1575 flops; scan ports closed within a core cycle; misses only on mesh_rsp_data outputs before repair
bank-9,slc_bank,bfa6a8b,final,-3,-0.0,-,none,0,-,56%,"first route of the bank; sign-off setup -14.5 ps and hold -3.1 ps on req_valid, 330 M4.S.2 markers from SRAM LEF pins streamed into the GDS, 8 ports without a buffer"
bank-10,slc_bank,b1b44ff and edits,final,-30,-0.2,11,none,0,-,56%,port buffers with a hold margin of 15 ps: two hold buffers on the req_valid path cost 30 ps of setup; not kept
bank-11,slc_bank,b1b44ff,final,2,0.0,0,none,0,5720,56%,"hold margin 5 ps (ECO 3 ps); sign-off slack 72 of 72 (setup +2.9 ps, hold +1.8 ps), drc, lvs, routing, ir pass; only gatesim failed, on an RTL assertion since fixed"
slice-12,slc_slice,b77bcda,cts,-92,-18.4,-63,-,-,-,90%,"exclusive unit bands: 5,235 clock buffers, one register each for 2,715 leaves, 307 mm of clock wire, latency 406 to 882 ps; global route did not converge (40,000 tracks over); stopped"
slice-13,slc_slice,667f638,grt,-364,-78.0,-277,3 tracks,-,-,90%,"inclusive unit bands: 2,286 clock buffers and 90 mm of clock wire, but register latency 890 to 980 ps against 811 in the banks; detailed route left 98,951 violations beside the fill buffer's macros"
slice-14,slc_slice,8c5b3cf,final,-37,-6.3,-2,none,0,-,90%,"units placed by their nets with only the clock generator fenced, clock slew aim 70 ps, a quarter of each layer kept back in global routing: detailed route clean in seven rounds; sign-off setup -26.6 ps and hold -11.0 ps on mesh inputs, slew 0.674 ns on 55 pins, lvs passes; skew 100.2 ps across the slice at SS"
slice-15,slc_slice,66739c6,final,-54,-11.0,-6,none,0,-,90%,"rows at the west channel's mouth and half-way, M7 straps of 544 nm over the banks, the shift mode's scan_out hold and bank 1 uncertainty in the flow's constraints: no slew violator; timed one corner a session the mesh capture registers miss setup by 33.9 ps and hold by 10.6 ps; drop fed at the bumps 9.53% (VDD) and 25.53% (VSS, at bank 3's node)"
slice-16,slc_slice,66739c6 and edits,final,-1,-0.0,-50,none,0,-,90%,"experiment: the mesh header and data registers fenced 130 um south of the pins; one corner a session setup -11.2 ps, hold -24.5 ps (pin_write_open, not fenced)"
slice-17,slc_slice,66739c6 and edits,final,-1,-0.0,-39,none,0,-,90%,"experiment: the 320 registers that the mesh inputs reach fenced in that band; one corner a session setup -21.6 ps, hold -18.2 ps; on its power stage the bank nodes' drop fell from 106 to 10.6 mV (VSS) with M8 filled and three M9 straps a bump column (five asked for, two dropped by the grid generator)"
slice-18,slc_slice,2cc6f21,final,0,-0.0,-52,none,0,-,90%,"capture band, M8 filled, three M9 straps a bump column (five asked for, two dropped by the grid generator); one corner a session setup -21.5 ps and hold -15.2 ps on the mesh capture registers; clock skew 117.5 ps in the top and 143.9 ps across the slice at SS (clock generator's registers 65 ps early); whole sign-off in the README"
slice-19a,slc_slice,3fa6159 and edits,final,-4,-0.0,-40,none,0,-,90%,"experiment, not kept: M7 straps in the spine every 5.4 um for each supply in place of 10.8 um; routes clean; sign-off drop alone VDD 1.69% (11.8 mV, was 2.42% at a regfile), VSS 3.17% at bank 2's node, unchanged"
slice-19b,slc_slice,3fa6159 and edits,final,-45,-0.0,0,none,0,-,90%,"experiment, not kept: bump columns with the supplies swapped; sign-off drop alone VDD 3.23% at bank 2's node, VSS 2.28% at a regfile: the bank node drops 22 mV on whichever supply's bump column stands 50 um from it"
bank-12,slc_bank,d888f44 and edits,final,-6,-0.0,7,none,0,5949,56%,"the flow reads the constraints again after the parasitics and times the finished layout one corner a session; port paths then count from the sign-off's reference register and setup misses at SS (req_valid, line_data inputs), FF hold +6.6 ps; not kept"
bank-13,slc_bank,5862edf,final,16,0.0,7,none,0,5666,55%,"as bank-12 with LVT clock buffers: latency 437 to 314 ps at SS, setup +15.4 ps after the ECO, hold +28.6 ps (SS) and +7.0 ps (FF)"
slice-20,slc_slice,4d81daa and edits,final,-17,-0.1,1,none,0,13417,90%,"new flow timing and LVT clock buffers at both levels (bank-13): top registers at 628 to 744 ps (SS, with derate); skew 57.3 ps in the top and 89.9 ps across at SS; hold buffers 28,543 (39,136 in slice-18); SS setup -17.4 ps on 16 mesh inputs, hold +20.3 ps (SS) and +1.4 ps (FF); flat func SS setup +9.8 ps, hold -3.8 ps, FF hold -8.9 ps on mesh inputs"
bank-14,slc_bank,d7841de,final,16,0.0,9,none,0,5672,55%,"bank RTL with replay entries armed by the kind of change they wait for; 27,098 cells after synthesis (26,143 before); setup +15.8 ps, hold +30.0 ps (SS) and +8.9 ps (FF)"
bank-15,slc_bank,d7841de and edits,final,16,0.0,9,none,0,5694,55%,"spare cells, 18 clusters of 11 in the middle band; the flow's drop at placement rose to 0.32% and 0.31% against the bank's 0.3%; not kept"
bank-16,slc_bank,d7841de and edits,final,19,0.0,9,none,0,5681,55%,"as bank-15 with the core's M5 straps every 1.8 um in place of 2.7 um: drop at placement 0.21% and 0.23%, routing clean; setup +19.0 ps, hold +31.3 ps (SS) and +8.6 ps (FF)"
slice-21,slc_slice,d7841de,final,0,0.0,-13,none,0,13518,90%,"the new bank RTL (bank-14) under slice-20's settings: setup met at SS, hold +11.8 ps (SS) and -13.3 ps (FF) on ten mesh inputs; not kept"
slice-22,slc_slice,ecc48f9 and edits,final,0,0.0,1,none,0,11966,89%,"spare cells, and the top's chains stitched again in the order of the tree's leaves after the tree (18,299 of 18,895 links within one leaf): hold buffers 7,327 (39,136 in slice-18); setup met at SS, hold +13.5 ps (SS) and +0.8 ps (FF); skew 59.1 ps in the top and 69.9 ps across at SS; every mesh input's window positive (at least +13.0 ps); flat SS meets, flat FF hold -5.2 ps (mesh inputs) and -3.3 ps (shift, scan_out)"
slice-23,slc_slice,c021a20,final,11,0.0,4,none,0,12083,89%,"the new grid (bumps with the supplies in turn, spine M7 every 5.4 um, regfile M5 every 0.96 um) on slice-22's settings: setup +11.2 ps, hold +25.5 ps (SS) and +3.9 ps (FF); skew 60.9 ps in the top but 105.4 ps across at SS, the banks' registers 20 to 55 ps before the top's mean (657 ps); not kept"
slice-24,slc_slice,c021a20 and edits,final,1,0.0,10,none,0,12109,89%,"pads ahead of the bank pins, measured on global routes in the tree stage, bring the banks' registers to the top's mean less 10 ps (seven pads): skew 75.7 ps in the top and 83.2 ps across at SS; mesh inputs left 0.6 ps of setup at SS with 25 to 35 ps of hold at FF"
slice-25,slc_slice,c021a20 and edits,final,7,0.0,7,none,0,12106,89%,"the ECO takes one hold buffer off each mesh input path short of setup whose hold keeps 33 ps at SS and 15 ps at FF (34 paths): setup +7.3 ps, hold +25.9 ps (SS) and +7.5 ps (FF); whole sign-off in the README"
bank-17,slc_bank,ee1be46 and edits,final,16,0.0,7,none,0,5712,55%,"every chain ends on the register with a reset nearest its scan_out pin (BIST collar and mode registers 10 to 61 um away), so that scan_out is known after reset: setup +16.0 ps, hold +20.9 ps (SS) and +6.6 ps (FF)"
slice-26,slc_slice,ee1be46 and edits,final,-6,-0.0,-2,none,0,11717,89%,"bank-17, and the top's chains end on registers with a reset too; the tree builder hung the top's gate two buffers down the generator's delay chain, so every register of the top came 77 ps later at SS (reference 776 ps, 699 in slice-25) and the mesh input windows narrowed to 5 ps: setup -6.1 ps at SS, hold -2.3 ps at FF; not kept"
slice-27,slc_slice,ee1be46 and edits,final,6,0.0,9,none,0,11675,89%,"the top's gate moved beside the bank gates after the tree (reference 730 ps at SS, five bank pads), and a last ECO step per mesh input (buffers to LVT on the setup side, one buffer at the register on the hold side): setup +6.2 ps, hold +26.1 ps (SS) and +9.0 ps (FF); timed flat, func setup -5.7 ps at SS on one mesh input, with the banks' registers 21 to 30 ps after the top's mean; not kept"
slice-28,slc_slice,ee1be46 and edits,final,14,0.0,8,none,0,11672,89%,"the bank pads take the bank's own mean latency from its views (280.2 ps for bank-17, where a fixed 261 ps stood), three pads; the ECO's last step also sizes gates up on the setup side: setup +14.5 ps, hold +19.4 ps (SS) and +8.2 ps (FF)"
bank-18,slc_bank,3b66c92,final,19,0.0,7,none,0,6115,56%,"two fill line registers in the bank (27882 cells, 7223 registers after synthesis): setup +19.0 ps, hold +31.0 ps (SS) and +6.5 ps (FF)"
slice-29,slc_slice,3b66c92,final,10,0.0,6,none,0,11668,89%,"bank-18 placed four times: setup +10.5 ps at a mesh input (u_ingress.in_data[221]), hold +27.7 ps (SS) and +6.2 ps (FF); the ECO took setup from +1.8 to +11.1 ps and hold from -1.5 to +6.0 ps"
bank-19,slc_bank,c82ac45,final,19,0.0,9,none,0,6081,56%,"five fill entries a bank (the top's split of the fill buffer moves from sixteen mesh write entries and four a bank to twelve and five): setup +18.8 ps, hold +29.0 ps (SS) and +9.1 ps (FF)"
slice-30,slc_slice,c82ac45,final,12,0.0,7,none,0,11935,89%,"bank-19 placed four times, with the top's fill buffer split twelve and five: setup +11.7 ps, hold +34.2 ps (SS) and +7.4 ps (FF); the ECO took setup from +0.8 to +11.2 ps and hold from +3.1 to +6.7 ps"
slice-31a,slc_slice,3929329,final,-5,-0.0,7,none,0,11935,89%,"slice-30 with a BUFx2 ahead of the AOI21 that the tree stage's rebuffering had left on mesh_req_opcode's own net (electrical port_buffers), placed by the loads: behind the pin's 73 ps slew it took 45 ps at SS, and the path to u_ingress.pin_write_open missed setup by 5.2 ps; not kept"
slice-31b,slc_slice,b024ba9 and edits,eco,-16,-0.0,7,none,0,11935,89%,"the AOI21 moved behind the port's own buffer rebuffer424 instead, whose far load made it 53 ps: setup -15.9 ps after the ECO; not kept"
slice-31,slc_slice,28da489,final,10,0.0,7,none,0,11935,89%,"a BUFx4f at the pin of mesh_req_opcode ahead of both loads, put in before the hold trim and the mesh input windows: setup +9.9 ps, hold +34.2 ps (SS) and +7.4 ps (FF); no input port meets logic"
slice-32,slc_slice,cd61a60,final,16,0.0,9,-,-,-,89%,"the top's flops on eleven chains (scan ports 27 bits) and a pad ahead of every leaf of the top more than 30 ps before its mean (twelve pads): skew 68.1 ps in the top and 90.3 ps across at SS, scan balance 5.7%; timed flat a mesh input missed setup by 1.2 ps at SS, the banks' registers 4 to 15 ps after the top's mean; scan_out[1] unknown for three cycles after reset (its chain ended on the BIST summary flag); not kept"
slice-33,slc_slice,d9d3991,final,10,0.0,6,none,0,11969,89%,"a bank padded only when more than half a pad before its target (one pad), the BIST summary flag kept off chain tails: skew 53.4 ps in the top and 54.5 ps across at SS; flat timing meets in every mode (func setup +9.4 ps at SS, hold +5.5 ps at FF); xcheck-netlist and scan-sim-netlist pass"
slice-34,slc_slice,ea04758,final,10,0.0,6,none,0,11988,89%,"slice-33 with a hold buffer at the scan input of u_fill_buffer.line_data[163], the one endpoint that the whole sign-off of slice-33 failed (hold -2.4 ps at FF): make signoff at ea04758 gives SIGNOFF PASS at both levels, slice hold +0.7 ps at FF and setup +4.6 ps at SS; every own check passes"
slice-35,slc_slice,373f615,final,9,0.0,6,none,0,12007,89%,"slice-34's routed design with its ECO and final timing on parasitics that OpenROAD extracts from the routed DEF, as the sign-off does (the layout tool's extraction gave a long clock branch 8% less capacitance); the ECO starts at hold -20.1 ps instead of -3.1 and puts in 519 hold buffers instead of 199; the listed hold buffer goes; make signoff at 373f615: SIGNOFF PASS at both levels, slice hold +8.1 ps at FF (+0.7 on slice-34)"
bank-20,slc_bank,f65f8a1,final,23,0.0,5,none,0,6233,56%,"the design repairs of release 1.1 (six hub response entries a bank, a write beat on one credit): setup +23.1 ps, hold +27.3 ps (SS) and +4.9 ps (FF); the floorplan check failed the drop at placement, 0.33% (VDD) and 0.35% (VSS) against 0.3%"
slice-36,slc_slice,f65f8a1,final,-,-,10,-,-,-,-,"bank-20 placed four times with 9.936 um channels, 50,496 top cells after synthesis (23,853 registers): setup met, hold +20.3 ps (SS) and +9.5 ps (FF); the build was not kept"
bank-21,slc_bank,eaaebd6,final,9,0.0,9,none,0,6105,56%,"M5 straps 0.216 um wide: drop at placement 0.16% (VDD) and 0.17% (VSS); setup +8.9 ps, hold +30.8 ps (SS) and +9.4 ps (FF)"
slice-37,slc_slice,eaaebd6,final,-19,-0.02,4,9037,0,14135,90%,"bank-21 placed four times: global routing ran 9,037 tracks over the derated capacity on the spine's vertical layers and read setup -264.5 ps; the ECO took setup from -178.3 to -3.5 ps, and the final timing missed mesh_up's budget by 18.6 ps"
slice-37a,slc_slice,eaaebd6 and edits,grt,-,-,-,45000,-,-,-,"a placement region between the capture band and the pins for the registers of the mesh outputs: global routing ran about 45,000 tracks over and was stopped"
slice-38,slc_slice,84406ff,final,13,0.0,9,690,0,14193,90%,"global routing keeps a fifth of each layer's tracks in hand: 690 tracks over the derated capacity, setup -11.7 ps at global route; the ECO took setup from -31.0 to +9.3 ps and hold from -2.4 to +8.9 ps; final setup +12.6 ps, hold +25.1 ps (SS) and +8.8 ps (FF)"
bank-22,slc_bank,1f31868,final,9,0.0,9,none,0,6095,56%,"vias on the macros' M4 pins with pads as tall as their cuts (28,239 vias): drop at placement 0.16% (VDD) and 0.17% (VSS); setup +8.7 ps, hold +29.8 ps (SS) and +8.8 ps (FF); its whole sign-off in make signoff at 369b0b5 passes 27 checks"
slice-39,slc_slice,369b0b5,final,3,0.0,7,368,0,-,90%,"scan_en read at the frame's end, thirteen top chains, the GDS merge keeps the DEF's vias: global routing 368 tracks over, setup -1.1 ps; the ECO took setup from -27.2 to +2.9 ps; final setup +3.0 ps (mesh_req_credit), hold +15.1 ps (SS) and +7.5 ps (FF); the whole sign-off was stopped when its size check failed (51,435 top cells after synthesis against 51,000)"
slice-39a,slc_slice,369b0b5 and edits,final,-291,-0.43,7,368,0,-,90%,"an ECO step that moves mesh_req_credit's register beside the register nearest its pin: the buffers behind it stayed, so its output crossed the die twice (-291.4 ps) and its input missed by 135.1 ps; dropped"
slice-40,slc_slice,4672b3d,final,6,0.0,5,558,0,13896,90%,"the top synthesized with the area goal (50,468 cells): global routing 558 tracks over, setup -153.5 ps in the response queues' read multiplexers; the ECO took setup from -86.6 to +4.3 ps and hold from -6.4 to +3.8 ps; final setup +6.4 ps, hold +29.8 ps (SS) and +4.6 ps (FF)"
