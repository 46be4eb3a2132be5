Bank: pin channels without partial blockages
============================================

The first floorplan put a partial blockage of 50% over each channel between the pin edges of a mirrored macro pair, to keep room for the wires of 534 macro pins. The legality check then failed, because the tap and end cap cells of the channel rows stood under the blockages::

  [WARNING DPL-9532] 151 of them are fixed and lie under a placement blockage, first TAP_TAPCELL_ROW_160_5_8275.
  [ERROR DPL-0033] detailed placement checks failed during check placement.

The blockages were taken out and the channels judged by the placement instead. In run bank-1 and every later run the routability check of the placed bank finds no crowded place (its report is empty), and the picture shows the cells gathered in the middle band near the spine pins, with the channels nearly empty. So the channels need no blockage at this utilization.
