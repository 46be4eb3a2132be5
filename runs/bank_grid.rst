Bank: M5 straps every 2.7 um
============================

The first grid had M5 straps every 5.4 um, as the kit's stock grid has. At placement the static drop, with the bank fed from its M6 straps, was over the bank's share of 0.6%::

  Net              : VDD      Percentage drop  : 0.92 %
  Net              : VSS      Percentage drop  : 1.22 %

The worst pins lay in a cluster of buffers just below the north macro row (x 203 um, y 181.7 um), where the M2 rails carry the current of many cells to a strap 2.7 um away. Run bank-5 halves the strap pitch, which doubles the M2 to M5 vias.

==============================================  =========  =========
Figure                                          bank-4     bank-5
==============================================  =========  =========
VDD drop                                        0.92%      0.40%
VSS drop                                        1.22%      0.39%
crowded places after placement                  none       none
setup WNS, scan enable paths left out (ps)      -34        -50
==============================================  =========  =========

The denser straps stay. They take about a tenth of the M5 tracks; the 16 ps of slack lost lies within the spread between placements and is to be watched at routing.
