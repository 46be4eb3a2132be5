Slice: the spine is crowded
===========================

Run slice-3 is the first top placed on the team's constraints, with the bank as its placed abstract. The placement is legal, the chains are balanced (4,582 and 4,583 flops), and the static drop of the top's own cells is 1.20% on VDD and 1.06% on VSS against 1.8%. The routability check of the placed top, however, finds 2,046 crowded places, and all but a few lie in the spine::

  violation type: Crowded
  	comment: 57100 violations, 53 nets
  	bbox = (314.6240, 269.0240) - (319.2160, 273.6120) on Layer -

Crowded places by 40 um column and 50 um row (x, y of the lower left corner, count):

=====================  ==============
Place                  Crowded places
=====================  ==============
x 240 (west half)      690
x 280 (east half)      661
x 200 and x 320        270, none with nets, at the banks' edges
=====================  ==============

Nets that cross a horizontal line through the spine, counted from the placed pins:

=========  ============
Line       Nets
=========  ============
y = 100    1,343
y = 175    2,443
y = 275    2,423
y = 375    2,434
y = 450    1,041
=========  ============

Some 2,400 signal nets run north and south through a spine of 70 um. Its vertical tracks on M3, M5 and M7 number about 4,500 less the power straps, and the banks' 4,400 pins enter it sideways on M4 and M6. Most of the crossing follows from the plan: the north banks' evict data (576 bits) travels to the writeback buffer at the south end, the south banks' responses (512 bits) to the crossbar and the output register at the north end, and the fill buffer in the middle sends line data (1,152 bits) both ways.

Nothing in the flow's settings changes this count. A spine of about 100 um, or the crossbar and writeback buffer split by bank half so that north banks talk to the north end and south banks to the south, would cut it. The check now holds the placement to a clean routability report, so the top fails it until then.
