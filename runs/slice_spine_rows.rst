Slice: rows in the spine alone
==============================

The crowded places of runs slice-3 to slice-8 carried almost all of their overflow at the height of the channels: of the 400,000 violations that run slice-7's report counts, 392,000 lay between y 250 and 300 um, and the tightest gcells sat at the corners of the banks beside the channel mouths. The nets through them ended in buffers that repair had placed in the channels::

  net2908: rebuffer2908/Y(310.338,365.85) load_slew17952/A(321.732,274.86)
  net13982: rebuffer13982/Y(309.744,199.26) load_slew18812/A(320.976,272.43)

The channels and the strips at the die's edges had rows, under soft blockages, and in run slice-7 they held 1,088 slew buffers, 408 other buffers and 128 cells of the fill buffer. Each such buffer draws its nets out of the spine and back through the mouth of a channel. Run slice-9 makes rows in the spine alone, so nothing can be placed in the channels or the strips.

================================  ==============  ==============
Figure                            slice-7         slice-9
================================  ==============  ==============
cells in channels and strips      1,682           0
crowded places                    1,556           775
violations counted                about 400,000   2,933
routability check                 fails           passes
static drop, VDD and VSS          1.23%, 1.11%    1.25%, 1.11%
time of the placement stage       15 min          3 min
================================  ==============  ==============

The rows stay in the spine alone. The floorplan check now passes the top but for one unconstrained endpoint, ``scan_clk``, which has no output delay in the top's constraints. The earlier trials of a wider spine and of routability-driven placement (slice-4, slice-8 and slice-8b, the last a spine of 100 um with the settings of slice-6, 1,948 crowded places) were judged while the channels held these buffers, so they said nothing about the spine's width.
