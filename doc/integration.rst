Integration notes
=================

The slice is delivered as one hard block, ``slc_slice``, about 560 x 550 um, with its four bank partitions already placed inside. Chip integration places 128 copies on the mesh. Ports, registers and protocols are given in the slice interface document.

Placement and pins
------------------

=========  ====================================================================
Edge       Pins
=========  ====================================================================
north      mesh request and response channels, ``mesh_up``, ``mesh_peer_up``, ``core_clk`` at the spine
south      memory read command, write, fill and acknowledge channels, ``mem_up``, ``mem_peer_up``
west       AHB-Lite, TAP, scan ports, ``scan_clk``, ``fab_clk``, ``fab_rst_n``, ``core_rst_n``
=========  ====================================================================

The block uses M1 to M7 for signals. M8 and M9 carry only the supply grid, and the chip's bumps land on it at a 50 um pitch over the whole block, so the chip must not route signals over the block on M8 or M9.

Clocks
------

``core_clk`` enters at the north pin and reaches the slice's registers, the banks' included, 590 to 660 ps later at SS and 360 to 416 ps later at FF (slice-40, timed flat, midway between early and late). The chip's clock must arrive at the pin with that insertion delay in mind. The port budgets count from the mean arrival at the top's registers, so the mesh ports leave the mesh stop 650 ps of each 1.0 ns cycle and the memory ports 450 ps:

==================  ==========  ==================================  ===========
Ports               Clock       Outside the slice                   Hold budget
==================  ==========  ==================================  ===========
``mesh_*``          core_clk    650 ps, from the mean arrival       0 ps
``mem_*``           core_clk    450 ps, from the mean arrival       0 ps
``ahb_*``           fab_clk     1,000 ps, from the mean arrival     0 ps
``jtag_*``          jtag_tck    40% of the 20 ns period             0 ps
``scan_*``          scan_clk    40% of the 4 ns shift period        0 ps
==================  ==========  ==================================  ===========

``fab_clk`` and ``jtag_tck`` are asynchronous to the core clock and to each other. In test mode the slice makes its own shift clocks from ``core_clk``, one pulse in four for each group, and forwards phase 0 on ``scan_clk``. The tester launches ``scan_in`` and samples ``scan_out`` against ``scan_clk``, which has no output budget of its own because its pin is where the clock starts.

Resets and link start-up
------------------------

The three resets may be applied in any order and alone. After ``core_rst_n`` rises the slice walks its tag rows for about 70 cycles and then raises ``mesh_up`` and ``mem_up``. The mesh stop and the memory controller must hold their credits at zero until both link levels are up, and then count the credits that the slice returns. What each reset does alone, in the middle of traffic, is given in the slice interface document (Clocks and resets, Reset of one domain alone).

Power
-----

The supply pins are VDD and VSS on M9. Bumps stand on a 50 um pitch over the whole block with the supplies in turn along each row and column, the first column at x = 30 um and the first row at y = 25 um, so that each bank's middle lies 5 um from a bump column. At the peak functional workload the slice draws 731.0 mW at TT, with each bank counted at its own run's 160.8 mW, and its static drop is 1.30% on VDD and 1.54% on VSS. Under the full-rate shift workload it draws 697.8 mW and drops 1.17% on VDD and 1.54% on VSS. A bank under the shift workload draws 17.61 mW and drops 0.052% on VDD and 0.048% on VSS inside itself (the project's own check). All are from bank-22 and slice-40 (``make signoff`` at commit 1de5502). These figures rest on the SRAMs' typical-corner models and are estimates.

Views
-----

``make handoff`` writes the views from the final databases into build/handoff/: the slice's GDS with fill and the bank merged in, its LEF abstract, Liberty models at SS, FF and TT (one corner a session, without drivers or budgets), the netlists of both levels with and without physical cells, SPEF of both levels at each corner, one flat SDC for each mode, the scan chain and BIST descriptions, and the drop maps. The models carry the slice's derates in their checks but not in their delay arcs, so the chip derates the slice like any other cell. ``make handoff-check`` compares the models with flat timing of the routed slice. Every view whose figures include the SRAMs is an estimate, since the SRAMs have typical-corner models only.

Test
----

There are 29 scan chains: chains 0 to 12 in the top shift on phase 0, and chains ``13+4k`` to ``16+4k`` in bank ``k`` on phase ``k``. ``views/slc_slice_scan_chains.txt`` lists each chain's scan-in and scan-out ports, phase group, length and order, and ``views/slc_slice_bist.rst`` the TAP instructions, data registers, collars and the March C- sequence. Both are generated from the routed slice and the RTL. Memory BIST is started over the TAP and takes 2,577 core cycles. Its result is read back in the BIST status register, one fail flag per macro. After a test or BIST session the test controller clears ``test_mode`` and applies a core reset.
