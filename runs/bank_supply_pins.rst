Bank: supply pins on M6 alone
=============================

In run bank-1 the core filled the die, and the M1 and M2 rails that reach the die's east and west edges became supply pins beside the M6 straps. The floorplan check reported::

  supply pins on ['M1', 'M2', 'M6'], not on M6 alone

The top joins the bank from its M7 straps, so rail pins at the bank's edge only invite wrong connections in the abstract. Run bank-2 insets the core by one row and ten sites on every side. The macros still touch the north and south edges within half an M4 pitch, and the check passes with supply pins on M6 only.

========================  =========  =========
Figure                    bank-1     bank-2
========================  =========  =========
supply pin layers         M1 M2 M6   M6
setup WNS (ps)            -254       -258
utilization               54.4%      54.8%
========================  =========  =========
