Slice: a grid for the banks' current
====================================

The drop analysis of run slice-9 took only the top's own cells, some 6 mW, and read 1.25% on VDD and 1.11% on VSS. Each bank draws 82 mW in its own placement, and all of it passes through the top's M7 to M9 straps to the banks' M6 pins. With that power given to the bank instances, the same grid read::

  Net              : VDD      Total power      : 3.35e-01 W      Percentage drop  : 6.49 %
  Net              : VSS      Total power      : 3.35e-01 W      Percentage drop  : 15.20 %

The analysis takes a block's power at a single node of each supply, near the block's middle, so these figures overstate the drop there, and they swing with the distance from that node to the nearest M9 strap of its net. Swapping which supply owns the first bump column swapped the two figures (1.81% and 7.81% became 7.80% and 1.83%). They still rank grids fairly, and trials on the placed slice-9 gave:

==========================================================  =============  ==============
Grid                                                        VDD            VSS
==========================================================  =============  ==============
M8 every 50 um, 1.6 um wide, M7 0.544 um every 10.8 um       6.49%          15.20%
M8 every 25 um, 1.6 um wide                                  2.99%          13.06%
and M7 straps of 2.0 um every 5.4 um over the banks          2.00%          8.25%
and M8 2.0 um wide                                           1.81%          7.81%
==========================================================  =============  ==============

Run slice-10 takes the last grid. M8 is a supply layer only, and M7 over the banks carries no signals (see the record on M7), so neither costs routing. The M7 straps over the banks span their supply pins alone, so that no strap reaches the die's edge as a pin. The drop of the top's own cells fell to 0.63% on VDD and 0.69% on VSS. The check holds that figure to the top's 1.8%, and prints the one with the banks' power beside it; a sign-off analysis with the banks' cells in place is still needed to judge the banks' share.
