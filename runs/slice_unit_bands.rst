Slice: unit bands kept through the scan swap
============================================

The floorplan puts each unit of the spine into a fenced band by its instance name. In run slice-1 the placed cells of the units ignored their bands. Cell heights by unit, from the DEF::

  u_ingress       4799  y10%= 420.7 median= 436.6 y90%= 445.0   (band from 440 to 550)
  g_bank_queue    2701  y10%= 173.9 median= 394.2 y90%= 413.1

The scan stage replaces every plain flop by a new scan flop instance, and the new instance belonged to no group. Run slice-2 gives each scan flop the group of the flop it replaces; the ingress then lies within its band (440.4 to 550.0 um). The bank queues still lay outside, because the pattern ``g_bank_queue[*]`` is a character class in Tcl's string match; it now reads ``g_bank_queue\[*``.

=====================================  =========  =========
Figure                                 slice-1    slice-2
=====================================  =========  =========
ingress cells below its band           about 50%  none
setup WNS, bring-up constraints (ps)   -839       -662
=====================================  =========  =========
