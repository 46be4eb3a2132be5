Slice: second pass, from the first sign-off's misses
====================================================

Runs slice-15 to slice-18 took the misses of the first whole sign-off (slice-14) one at a time. Each run went through every stage to GDS in about six minutes at eight threads, so each idea was judged on the routed layout. Runs slice-16 and slice-17 were experiments in a separate build folder; slice-18 is the layout of commit 2cc6f21 and the one signed off.

Slew at the west pins
---------------------

The AHB, TAP, scan and reset pins stand on the west edge at the mouth of the channel between banks 0 and 2, 260 um from the spine. With rows only in the spine, the port buffers were legalized into the spine and the wires from the pins were driven by the outside driver alone::

  load_slew12430/A      320.00  472.80 -152.80 (VIOLATED)     net ahb_hwdata[11], driver port
  rebuffer15198/A       320.00  571.19 -251.19 (VIOLATED)     net scan_in[7], driver port

Two 12 um stretches of rows now stand in that channel, one at its mouth for the port buffers and one half-way for repeaters (44 rows). The routed slice-15 had no slew or capacitance violator in the flow's report, and detailed routing stayed clean.

Mesh input registers
--------------------

The mesh ports' budgets count from the mean clock arrival at the top's registers (850 to 920 ps at SS) with 5% of derate on both the reference and the capture clock. Each corner timed in a session of its own, as the sign-off does, the capture registers of slice-15 missed setup at SS by 33.9 ps and hold at FF by 10.6 ps. The two misses cannot be traded against each other: a hold buffer adds 2.2 times as much delay at SS as at FF, and these registers reach the mean later at SS than at FF in proportion. With cell delay alone the window between the two checks is closed by about 55 ps.

==========  ======================================================  ===========  ==========
Run         Capture registers                                       Setup (SS)   Hold (FF)
==========  ======================================================  ===========  ==========
slice-15    next to the north pins                                  -33.9 ps     -10.6 ps
slice-16    header and data registers 130 um south of the pins      -11.2 ps     -24.5 ps
slice-17    all 320 registers that the mesh inputs reach, there     -21.6 ps     -18.2 ps
slice-18    as slice-17, on the new grid                            -21.5 ps     -15.2 ps
==========  ======================================================  ===========  ==========

The band evens the two misses out but does not close them. The flow's own two-corner sessions saw a different balance (slice-18: setup -0.2 ps, hold -51.6 ps), because a session with both corners loaded picks one reference register for both, and because the flow reads its constraints before the parasitics, so that the reference is chosen on timing without wires. Both remain open.

Drop at the bumps
-----------------

The configuration now feeds each supply at its bumps, with points under every pad on its M9 straps. On slice-15 that read more drop than the six pin shapes had (VDD 9.53%, VSS 25.53%), because the analysis takes each bank's 161 mW at one node in its middle, and the grid reached that node through one M7 strap and an M8 strap up to 25 um away::

  fail drop/VSS: 25.529 % (at most 1.8), 179 mV at u_bank3 (435.024, 133.083)

On the power stage, with the banks as the only load, the worst node fell as follows.

==========================================================  ==========  ==========
Grid                                                        VDD         VSS
==========================================================  ==========  ==========
M8 every 25 um, one 1.6 um M9 strap a bump column           26.5 mV     106 mV
M8 filled (2.0 um straps, 1.0 um apart)                     6.2 mV      13.1 mV
as above, three 2.0 um M9 straps under each bump column     4.4 mV      10.6 mV
==========================================================  ==========  ==========

Moving the bump columns by 10 or 20 um did not help (VSS 13.3 and 16.4 mV). The M7 straps over the banks are now 544 nm wide every 1.6 um, since the kit allows 640 nm at most (338 markers of M7.W.2 in the first sign-off).

Shift checks in the flow's constraints
--------------------------------------

The flow times one mode, in which two shift checks were missing. The scan outputs now get a minimum output delay against the forwarded scan clock, and bank 1's clock pin the shift clocks' 120 ps of setup uncertainty, since in shift the top's phase launches into bank 1 one core cycle before it captures. Flat timing of slice-18 in shift at SS gives setup +16.4 ps (slice-14: -17.4 ps) and hold -49.9 ps (slice-14: -110 ps).

Clock skew
----------

The tree of slice-18 came out worse than slice-14's. The builder reported 76.6 ps of skew before routing (slice-14: 25.6 ps), and on the routed layout ``make slc_slice-skew`` reads 117.5 ps in the top and 143.9 ps across the slice at SS. Twenty registers of the clock generator and the mode synchronizer, on the root of the tree, arrive at 846 to 856 ps against a mean of 916 ps; without them the top spreads over about 70 ps. This is open.

Figures of slice-18
-------------------

==========================================  ===============================================
Figure                                      Value
==========================================  ===============================================
final setup and hold WNS, flow constraints  -0.2 ps and -51.6 ps
mesh capture registers, one corner a run    setup -21.5 ps (SS), hold -15.2 ps (FF)
hold buffers                                39,136 (slice-14: 33,136)
router violations                           0
flat, func SS                               setup -13.9 ps, hold -67.8 ps
flat across the bank boundaries, func SS    setup +7.6 ps, hold +32.3 ps
flat, shift SS                              setup +16.4 ps, hold -49.9 ps
skew, core_clk at SS                        117.5 ps in the top, 143.9 ps across the slice
skew, core_clk at FF                        93.6 ps in the top and across the slice
scan chains                                 4.8% spread in phase 0; 28 of 28 shift through
==========================================  ===============================================

Drop maps
---------

``make ir-maps`` draws the node voltages of each supply and workload, from the sign-off's IR check (the bank's shift workload from ``make bank-shift-drop``). The pictures of bank-11 and slice-18 were in doc/images/ir/ until the third pass replaced them with those of bank-16 and slice-25; each map of a run shares one scale.

=====================  ==========  ==========
Level and workload     VDD         VSS
=====================  ==========  ==========
bank, func             0.205%      0.188%
bank, shift            0.101%      0.106%
slice, func            2.415%      3.171%
slice, shift           1.166%      3.170%
=====================  ==========  ==========

In the slice's maps the worst nodes are the single nodes at which the analysis takes each bank's and each buffer regfile's power; the spine's own cells stay within about 8 mV.

Two trials on the drop
----------------------

Two trials after slice-18, each routed and then checked by the sign-off's drop check alone, show where the remaining drop comes from. Neither is kept, since neither had a whole sign-off run.

==============================================================  ==================================  ==================================
Trial                                                           VDD                                 VSS
==============================================================  ==================================  ==================================
slice-18 as built                                               2.42%, at a writeback regfile       3.17%, at bank 2's node
slice-19a: M7 straps in the spine every 5.4 um a supply         1.69%                               3.17%, at bank 2's node
slice-19b: bump columns with the supplies swapped               3.23%, at bank 2's node             2.28%, at a writeback regfile
==============================================================  ==================================  ==================================

The regfiles' drop falls with a denser M7 grid in the spine, which still routed clean. The bank's node drops about 22 mV on the supply whose bump column stands 50 um from it, and far less on the supply whose column runs over it. Closing the drop therefore needs the denser M7 grid and a bump plan with columns of both supplies near each bank's middle.
