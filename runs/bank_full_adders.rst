Bank: synthesis without FAx1
============================

In run bank-3 the worst placed path ran from the tag pipeline's bypass select through the parity of the bypassed row, and two of its stages were the sum output of the full adder cell::

  Startpoint: u_tag_pipeline.op_bypass$_DFF_P_
  Endpoint: u_tag_pipeline.row_bad[2]$_DFF_P_
       1    2.3  125.6  121.3  633.7 ^ _37835_/SN (FAx1_ASAP7_75t_R)
       1    4.6  220.4  182.8  974.7 v _37846_/SN (FAx1_ASAP7_75t_R)
                              -170.9   slack (VIOLATED)

Synthesis builds parity and XOR trees from full adders because its estimate rates them well, but at SS with the placed loads each sum output costs 120 to 180 ps where an XOR2 costs about 50. Run bank-4 bars FAx1 in synthesis, with the same RTL and constraints.

==================================================  =========  =========
Figure                                              bank-3     bank-4
==================================================  =========  =========
cells after synthesis                               25,605     25,964
setup WNS, scan enable paths left out (ps)          -171       -34
setup TNS, scan enable paths left out (ns)          -2.1       -0.1
cell area (um2)                                     4,881      4,946
==================================================  =========  =========

The bar stays. The full figures in the table of runs include the scan enable, whose paths move with every placement (see the note on the constraints below).

The scan enable port carries 700 ps of input delay in the flow's constraints, like every data port, and fans out to all 6,025 scan flops. Its tree cannot meet that at 1 GHz, and it holds 190 to 290 ns of the bank's TNS in every run. In shift mode the enable is timed against the 4 ns shift clock; the flow's constraints need to say so before TNS can judge a placement.
