Integration notes
=================

The slice is delivered as one hard block, ``slc_slice``, about 560 x 550 um, with its four bank partitions already placed inside. Chip integration places 128 copies on the mesh. This page lists what the chip needs to know to place, connect, time and test it. Ports, registers and protocols are in the slice interface document.

Placement and pins
------------------

=========  ====================================================================
Edge       Pins
=========  ====================================================================
north      mesh request and response channels, ``mesh_up``, ``mesh_peer_up``, ``core_clk`` and ``core_rst_n`` at the spine
south      memory read command, write, fill and acknowledge channels, ``mem_up``, ``mem_peer_up``
west       AHB-Lite, TAP, scan ports, ``scan_clk``, ``fab_clk``, ``fab_rst_n``
=========  ====================================================================

The block uses M1 to M7 for signals. M8 and M9 carry only the supply grid, and the chip's bumps land on it at a 50 um pitch over the whole block, so the chip may not route signals over the block on M8 or M9.

Clocks
------

``core_clk`` must arrive at the north pin with the chip's mesh stop timing in mind: the mesh stop uses 650 ps of each 1.0 ns cycle, and the slice's ingress and output registers sit at the pins. ``fab_clk`` and ``jtag_tck`` are asynchronous to the core clock and to each other. The block makes its own shift clocks from ``core_clk`` in test mode, and forwards phase 0 on ``scan_clk``, against which the tester times ``scan_in`` and ``scan_out``.

Resets and link start-up
------------------------

The three resets may be applied in any order and alone. After ``core_rst_n`` rises the slice walks its tag rows for about 70 cycles and then raises ``mesh_up`` and ``mem_up``. The mesh stop and the memory controller must hold their credits at zero until both link levels are up, and then count the credits that the slice returns. After a test or BIST session the test controller clears ``test_mode`` and applies a core reset.

Views
-----

The hand-off views of the slice (GDS, LEF abstract, final netlist, SPEF for each corner, Liberty timing models for the SS and FF corners, and the SDC of each mode) come from the routed block, which does not exist yet. Today ``make slc_bank-abstract`` writes the bank's LEF and its SS, TT and FF timing models from the placed bank, for the top's own flow. They are estimates: the bank is placed but not clocked or routed, and the SRAM macros have typical-corner models only.

Test
----

The chain description (chain, scan-in and scan-out ports, phase group, length) is written by ``make slc_slice-chains`` to build/slc_slice/scan_chains.txt. There are 28 chains: chains 0 to 11 in the top shift on phase 0, and chains ``12+4k`` to ``15+4k`` in bank ``k`` on phase ``k``. Memory BIST is started over the TAP, and its result is read back in the BIST status register, one fail flag per macro.
