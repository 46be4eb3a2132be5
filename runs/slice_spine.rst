Slice: the spine is crowded
===========================

Run slice-3 is the first top placed on the team's constraints, with the bank as its placed abstract. The placement is legal, the chains are balanced (4,582 and 4,583 flops), and the static drop of the top's own cells is 1.20% on VDD and 1.06% on VSS against 1.8%. The routability check of the placed top, however, finds 2,046 crowded places, and all but a few lie in the spine::

  violation type: Crowded
  	comment: 57100 violations, 53 nets
  	bbox = (314.6240, 269.0240) - (319.2160, 273.6120) on Layer -

Crowded places by 40 um column, with the nets that pass them:

=========================  ==============  ======
Column                     Crowded places  Nets
=========================  ==============  ======
x 240 to 280 (spine)       763             32,119
x 280 to 320 (spine)       728             26,511
x 200 to 240 (west banks)  287             382
x 320 to 360 (east banks)  207             107
elsewhere                  61              127
=========================  ==============  ======

Nets that cross a horizontal line through the spine, counted from the placed pins:

=========  ============
Line       Nets
=========  ============
y = 100    1,517
y = 175    2,391
y = 275    2,535
y = 375    2,464
y = 450    1,254
=========  ============

Some 2,500 signal nets run north and south through a spine of 70 um. Its vertical tracks on M3, M5 and M7 number about 4,500 less the power straps, and the banks' 4,400 pins enter it sideways on M4 and M6. Most of the crossing follows from the plan: the north banks' evict data (576 bits) travels to the writeback buffer at the south end, the south banks' responses (512 bits) to the crossbar and the output register at the north end, and the fill buffer in the middle sends line data (1,152 bits) both ways.

A global route of the same placement shows where the tracks run short. The vertical layers that carry the north-south buses have little overflow, the horizontal ones have most of it::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2             1609971        168384           10.46%            15 /  0 / 7510
  M3             2172941        701865           32.30%             0 / 15 / 554
  M4             1618163        294501           18.20%            11 /  0 / 7284
  M5             1599431        520588           32.55%             0 / 10 / 485
  M6             1127314        202959           18.00%             9 /  0 / 7046
  M7             7294618        523658            7.18%             0 /  4 / 412
  [INFO GRT-9011] Tightest area (314.6, 280.4) (316.9, 282.7) um: 1734% of what detailed routing can fill; 2.6% of the die is above 100%.

Run slice-4 tried a spine of 100 um (a die of 590 um) to test the north-south count as the cause. It left 1,945 crowded places against 2,046, so the width of the spine is not what crowds it, and the spine stays at the plan's 70 um. The crowding is horizontal: the cells of the spine's units on M2, and the 1,100 pins of each bank, which enter from both sides within the same 85 um of height, since the mirrored banks have their pins at the same heights. The check holds the placement to a clean routability report, so the top fails it until this is solved.

Two later trials on the same plan moved the count little: a placement density of 0.40 with signals kept off M7 over the banks (runs slice-5 to slice-7, 1,556 crowded places, see their record), and routability-driven global placement on top of that (run slice-8, 1,576). The cause was found in run slice-9: buffers that repair had put into the channels (see the record of rows in the spine alone). With rows in the spine alone the top passes the routability check at the plan's spine of 70 um.
