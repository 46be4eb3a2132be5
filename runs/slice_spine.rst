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

Nothing in the flow's settings changes this count. A spine of about 100 um, or the crossbar and writeback buffer split by bank half so that north banks talk to the north end and south banks to the south, would cut it. The check now holds the placement to a clean routability report, so the top fails it until then.
