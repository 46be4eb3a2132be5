Slice: density 0.40 and no signals on M7 over the banks
=======================================================

A global route of run slice-3 with a congestion report by gcell showed that 6,208 of its 6,468 crowded horizontal gcells had no capacity at all, and that they lay over the banks, up to 15 um inside their edges::

  violation type: Horizontal congestion
  	comment: capacity:0 usage:24 congestion:24
  	bbox = (314.6400, 280.4400) - (315.2100, 281.0100) on Layer -

The banks take M2 to M6, so the top has M7 alone over them, and M7 runs north and south. The router sent wires north and south over the banks on M7, and each then needed a horizontal piece to come back to the spine, where no horizontal layer exists. Such a route cannot be built.

Run slice-5 lowered the top's placement density from 0.60 to 0.40, which spreads the spine's cells: 1,781 crowded places against 2,046. Run slice-6 also puts a routing obstruction on M7 over each bank, after the grid is drawn: 1,561 crowded places, all but 96 within the spine (x 240 to 320 um), mostly between y 250 and 350 um, where the fill buffer's macros narrow the spine beside the channel mouths. A trial that moved the banks by up to 0.4 um so that their pin edges met the router's 0.57 um gcells left the count unchanged (1,562), so the crowding is not an artifact of the bank's abstract.

================================  =========  ===========  =========
Figure                            slice-3    slice-5      slice-6
================================  =========  ===========  =========
placement density                 0.60       0.40         0.40
M7 over the banks                 open       open         blocked
crowded places                    2,046      1,781        1,561
crowded places outside the spine  555        not counted  96
================================  =========  ===========  =========

Both settings stay. The setup figures of these runs moved with the top's RTL, which changed between them, and do not judge the settings. What remained crowded came from buffers in the channels, which run slice-9 removed (see the record of rows in the spine alone).
