Sign-off report excerpts
========================

Lines of `signoff run` on the layouts of release 1.1 (bank-19 and slice-35, the sixth pass), and of the runs before them: each check's verdict, and the first lines of what failed. The full reports are report.json in each run's output folder under build/signoff/, which is not kept. Rows of the pending list that were since removed show as 'nothing fails under the pending row'. The runs at ea04758 and cf3bbb7 on slice-34 ended in the same verdicts (the bank's mutants 28 and 29 of 30). The reports of the whole run on slice-33 (make signoff at 04c6006) were lost with the build machine, and its failing path is given in the sixth pass's record.

Slice, whole run on slice-35 (func workload, make signoff at 373f615, release 1.1, with --record)
-------------------------------------------------------------------------------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 27 s
  PASS  structure    7 of 7 items passed, 31 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        17 of 17 items passed, 75 s
  PASS  design       14 of 14 items passed, 85 s
  PASS  placement    4 of 4 items passed, 95 s
  PASS  equiv        6 of 6 items passed, 123 s
  PASS  coverage     3 of 3 items passed, 145 s
  PASS  crossings    17 of 17 items passed, 176 s
  PASS  gatesim      24 of 24 items passed, 699 s
  PASS  grid         7 of 7 items passed, 743 s
  PASS  rtl          7 of 7 items passed, 753 s
  PASS  macros       11 of 11 items passed, 860 s
  PASS  mutants      2 of 2 items passed, 871 s
  PASS  power        5 of 5 items passed, 956 s
  PASS  parasitics   3 of 3 items passed, 1001 s
  PASS  electrical   25 of 25 items passed, 1001 s
  PASS  corners      17 of 17 items passed, 1004 s
  PASS  slack        84 of 84 items passed, 1010 s
  PASS  lvs          7 of 7 items passed, 1204 s
  PASS  ir           2 of 2 items passed, 1617 s
  PASS  drc          3 of 3 items passed, 2428 s
  PASS  exceptions   3 of 3 items passed, 2623 s
  PASS  clocks       44 of 44 items passed, 2624 s
  PASS  constrained  33 of 33 items passed, 2624 s
  PASS  sdc          44 of 44 items passed, 2626 s
  PASS  routing      6 of 6 items passed, 3234 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS slc_slice-func: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slice, shift workload on slice-35 (power and ir alone, make signoff at 373f615)
-------------------------------------------------------------------------------

Each bank counts with its own run's 161 mW. ::

  PASS  power        5 of 5 items passed, 400 s
  PASS  ir           2 of 2 items passed, 1168 s
  SIGNOFF PARTIAL slc_slice-shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Bank, whole run on bank-19 (func workload, make signoff at 373f615, release 1.1, with --record)
-----------------------------------------------------------------------------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    6 of 6 items passed, 27 s
  PASS  equiv        6 of 6 items passed, 56 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        15 of 15 items passed, 70 s
  PASS  design       14 of 14 items passed, 77 s
  PASS  crossings    6 of 6 items passed, 80 s
  PASS  coverage     3 of 3 items passed, 87 s
  PASS  placement    4 of 4 items passed, 185 s
  PASS  lvs          7 of 7 items passed, 313 s
  PASS  rtl          7 of 7 items passed, 315 s
  PASS  gatesim      24 of 24 items passed, 380 s
  PASS  mutants      2 of 2 items passed, 382 s
  PASS  grid         7 of 7 items passed, 427 s
  PASS  electrical   25 of 25 items passed, 517 s
  PASS  parasitics   3 of 3 items passed, 519 s
  PASS  corners      17 of 17 items passed, 521 s
  PASS  slack        72 of 72 items passed, 522 s
  PASS  power        3 of 3 items passed, 575 s
  PASS  macros       15 of 15 items passed, 577 s
  PASS  drc          3 of 3 items passed, 594 s
  PASS  ir           2 of 2 items passed, 853 s
  PASS  clocks       20 of 20 items passed, 865 s
  PASS  exceptions   3 of 3 items passed, 865 s
  PASS  constrained  33 of 33 items passed, 865 s
  PASS  sdc          42 of 42 items passed, 868 s
  PASS  routing      6 of 6 items passed, 965 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS slc_bank-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Bank, shift workload on bank-19 (power and ir alone, make signoff at 373f615)
-----------------------------------------------------------------------------

Both checks stay open under their 'tool:' rows. The bracketed text of the pending rows is left out::

  OPEN  ir           0 of 1 items passed, 286 s
          error run: the workload's power is not known (period/clk: the workload test=shift runs clk at 1 ns, and the mode shift signs it off at 4 ns; pass the bench that period in power.workload)
  OPEN  power        2 of 3 items passed, 286 s
          fail period/clk: the workload test=shift runs clk at 1 ns, and the mode shift signs it off at 4 ns; pass the bench that period in power.workload
  SIGNOFF PARTIAL slc_bank-shift (not signed off): 0 passed; open: power, ir; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record


Slice, whole run on slice-31 (func workload, the slice's steps at 28da489, with --record)
-----------------------------------------------------------------------------------------

Two of the twelve gatesim failures at the failing seed are shown, the other ten stop on the same assertion at 3 ns. The run had not ended at the time of this record. ::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 81 s
  PASS  structure    7 of 7 items passed, 92 s
  PASS  design       14 of 14 items passed, 98 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        17 of 17 items passed, 172 s
  PASS  placement    4 of 4 items passed, 267 s
  PASS  coverage     3 of 3 items passed, 301 s
  PASS  equiv        6 of 6 items passed, 384 s
  PASS  crossings    17 of 17 items passed, 489 s
  FAIL  gatesim      12 of 24 items passed, 1367 s
          fail final/test=workload: fails from seed1: %Error: slc_bank_line_registers.sv:303: Assertion failed in slc_tb.dut.u_u_bank3.u_line_registers.beat_expected: 'assert' failed.; see /var/cache/slc-rel8-build/sign...
          fail final/test=peak: fails from seed1: %Error: slc_bank_line_registers.sv:303: Assertion failed in slc_tb.dut.u_u_bank3.u_line_registers.beat_expected: 'assert' failed.; see /var/cache/slc-rel8-build/signoff/...
  PASS  mutants      2 of 2 items passed, 1807 s
  PASS  rtl          7 of 7 items passed, 1840 s
  PASS  parasitics   3 of 3 items passed, 2361 s
  PASS  electrical   25 of 25 items passed, 2362 s
  PASS  corners      17 of 17 items passed, 2392 s
  PASS  slack        84 of 84 items passed, 2404 s
  PASS  power        5 of 5 items passed, 2407 s
  PASS  grid         7 of 7 items passed, 2455 s
  PASS  lvs          7 of 7 items passed, 3009 s
  PASS  macros       11 of 11 items passed, 5154 s
  PASS  ir           2 of 2 items passed, 5582 s
  PASS  exceptions   3 of 3 items passed, 6322 s
  PASS  clocks       44 of 44 items passed, 6326 s
  PASS  constrained  33 of 33 items passed, 6326 s
  PASS  sdc          44 of 44 items passed, 6331 s
  PASS  drc          3 of 3 items passed, 6449 s

Slice, whole run on slice-30 (func workload, make signoff at 0d791e9), stopped
------------------------------------------------------------------------------

The run was stopped after electrical had failed::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 82 s
  PASS  design       14 of 14 items passed, 97 s
  PASS  structure    7 of 7 items passed, 100 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        17 of 17 items passed, 173 s
  PASS  coverage     3 of 3 items passed, 268 s
  PASS  equiv        6 of 6 items passed, 451 s
  PASS  crossings    17 of 17 items passed, 564 s
  PASS  gatesim      24 of 24 items passed, 1604 s
  PASS  grid         7 of 7 items passed, 1962 s
  PASS  rtl          7 of 7 items passed, 2042 s
  PASS  mutants      2 of 2 items passed, 2048 s
  PASS  macros       11 of 11 items passed, 2252 s
  PASS  placement    4 of 4 items passed, 2258 s
  PASS  power        5 of 5 items passed, 2440 s
  PASS  parasitics   3 of 3 items passed, 2717 s
  FAIL  electrical   24 of 25 items passed, 2718 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: mesh_req_opcode
  PASS  corners      17 of 17 items passed, 2738 s
  PASS  slack        84 of 84 items passed, 2747 s

Slice, shift workload on slice-30 (power and ir alone, make signoff at 0d791e9)
-------------------------------------------------------------------------------

Each bank counts with its own run's 161 mW. ::

  PASS  power        5 of 5 items passed, 1182 s
  PASS  ir           2 of 2 items passed, 2745 s
  SIGNOFF PARTIAL slc_slice-shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Bank, whole run on bank-19 (func workload, make signoff at 0d791e9, with --record)
----------------------------------------------------------------------------------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 78 s
  PASS  structure    6 of 6 items passed, 87 s
  PASS  design       14 of 14 items passed, 98 s
  PASS  bench        15 of 15 items passed, 216 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 239 s
  PASS  coverage     3 of 3 items passed, 258 s
  PASS  mutants      2 of 2 items passed, 674 s
  PASS  placement    4 of 4 items passed, 698 s
  PASS  rtl          7 of 7 items passed, 894 s
  PASS  lvs          7 of 7 items passed, 980 s
  PASS  gatesim      24 of 24 items passed, 1072 s
  PASS  grid         7 of 7 items passed, 1312 s
  PASS  power        3 of 3 items passed, 1382 s
  PASS  crossings    6 of 6 items passed, 1429 s
  PASS  macros       15 of 15 items passed, 1869 s
  PASS  parasitics   3 of 3 items passed, 2054 s
  PASS  electrical   25 of 25 items passed, 2054 s
  PASS  corners      17 of 17 items passed, 2058 s
  PASS  slack        72 of 72 items passed, 2059 s
  PASS  drc          3 of 3 items passed, 2095 s
  PASS  ir           2 of 2 items passed, 2173 s
  PASS  exceptions   3 of 3 items passed, 2769 s
  PASS  clocks       20 of 20 items passed, 2770 s
  PASS  constrained  33 of 33 items passed, 2770 s
  PASS  sdc          42 of 42 items passed, 2773 s
  PASS  routing      6 of 6 items passed, 3263 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS slc_bank-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Bank, shift workload on bank-19 (power and ir alone, make signoff at 0d791e9)
------------------------------------------------------------------------------

Both checks stay open under their 'tool:' rows. The bracketed text of the pending rows is left out::

  OPEN  power        2 of 3 items passed, 1113 s
          fail period/clk: the workload test=shift runs clk at 1 ns, and the mode shift signs it off at 4 ns; pass the bench that period in power.workload
  OPEN  ir           0 of 1 items passed, 1113 s
          error run: the workload's power is not known (period/clk: the workload test=shift runs clk at 1 ns, and the mode shift signs it off at 4 ns; pass the bench that period in power.workload)
  SIGNOFF PARTIAL slc_bank-shift (not signed off): 0 passed; open: power, ir; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Slice, whole run on slice-28 (func workload, make signoff at 1829850, with --record)
------------------------------------------------------------------------------------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 48 s
  PASS  structure    7 of 7 items passed, 53 s
  PASS  design       14 of 14 items passed, 70 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 125 s
  PASS  placement    4 of 4 items passed, 225 s
  PASS  coverage     3 of 3 items passed, 251 s
  PASS  equiv        6 of 6 items passed, 251 s
  PASS  crossings    17 of 17 items passed, 391 s
  PASS  gatesim      22 of 22 items passed, 1101 s
  PASS  power        5 of 5 items passed, 1295 s
  PASS  rtl          7 of 7 items passed, 1479 s
  PASS  mutants      2 of 2 items passed, 1538 s
  PASS  grid         7 of 7 items passed, 1785 s
  PASS  macros       11 of 11 items passed, 1819 s
  PASS  electrical   25 of 25 items passed, 2050 s
  PASS  parasitics   3 of 3 items passed, 2054 s
  PASS  corners      17 of 17 items passed, 2067 s
  PASS  slack        84 of 84 items passed, 2071 s
  PASS  ir           2 of 2 items passed, 2601 s
  PASS  lvs          7 of 7 items passed, 2635 s
  PASS  drc          3 of 3 items passed, 5312 s
  PASS  exceptions   3 of 3 items passed, 5601 s
  PASS  constrained  33 of 33 items passed, 5604 s
  PASS  clocks       44 of 44 items passed, 5604 s
  PASS  sdc          44 of 44 items passed, 5606 s
  PASS  routing      6 of 6 items passed, 6451 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS slc_slice-func: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Bank, whole run on bank-17 (func workload, make signoff at 1829850, with --record)
----------------------------------------------------------------------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 44 s
  PASS  structure    6 of 6 items passed, 48 s
  PASS  design       14 of 14 items passed, 120 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        14 of 14 items passed, 126 s
  PASS  equiv        6 of 6 items passed, 128 s
  PASS  coverage     3 of 3 items passed, 156 s
  PASS  crossings    6 of 6 items passed, 445 s
  PASS  rtl          7 of 7 items passed, 567 s
  PASS  lvs          7 of 7 items passed, 601 s
  PASS  gatesim      22 of 22 items passed, 754 s
  PASS  placement    4 of 4 items passed, 943 s
  PASS  grid         7 of 7 items passed, 976 s
  PASS  mutants      2 of 2 items passed, 1021 s
  PASS  parasitics   3 of 3 items passed, 1171 s
  PASS  electrical   25 of 25 items passed, 1171 s
  PASS  corners      17 of 17 items passed, 1173 s
  PASS  slack        72 of 72 items passed, 1175 s
  PASS  macros       15 of 15 items passed, 1192 s
  PASS  power        3 of 3 items passed, 1239 s
  PASS  drc          3 of 3 items passed, 1260 s
  PASS  exceptions   3 of 3 items passed, 1574 s
  PASS  constrained  33 of 33 items passed, 1574 s
  PASS  clocks       20 of 20 items passed, 1574 s
  PASS  sdc          42 of 42 items passed, 1576 s
  PASS  ir           2 of 2 items passed, 1829 s
  PASS  routing      6 of 6 items passed, 1893 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS slc_bank-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slice, shift workload on slice-28 (power and ir alone, make signoff at 1829850)
-------------------------------------------------------------------------------

::

  PASS  power        5 of 5 items passed, 828 s
  PASS  ir           2 of 2 items passed, 2046 s
  SIGNOFF PARTIAL slc_slice-shift (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Bank, shift workload on bank-17 (power and ir alone, make signoff at 1829850)
-----------------------------------------------------------------------------

The drop check had no pending row yet, so the step failed::

  OPEN  power        2 of 3 items passed, 674 s
          fail period/clk: the workload test=shift runs clk at 1 ns, and the mode shift signs it off at 4 ns; pass the bench that period in power.workload [open: tool: ...]
  ERROR ir           0 of 1 items passed, 674 s
          error run: the workload's power is not known (period/clk: the workload test=shift runs clk at 1 ns, and the mode shift signs it off at 4 ns; pass the bench that period in power.workload)
  SIGNOFF FAIL slc_bank-shift (not signed off): 0 passed; failed: ir; open: power; not run: lock, design, ...

Slice, whole run on slice-25 (func workload, commit 0ea9d92, with --record)
---------------------------------------------------------------------------

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 66 s
  PASS  structure    7 of 7 items passed, 80 s
  PASS  design       14 of 14 items passed, 85 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 139 s
  PASS  equiv        6 of 6 items passed, 289 s
  PASS  coverage     3 of 3 items passed, 307 s
  PASS  crossings    17 of 17 items passed, 382 s
  PASS  gatesim      22 of 22 items passed, 1059 s
  PASS  placement    4 of 4 items passed, 1272 s
  PASS  mutants      2 of 2 items passed, 1452 s
  PASS  rtl          7 of 7 items passed, 1509 s
  PASS  power        5 of 5 items passed, 1967 s
  PASS  grid         7 of 7 items passed, 2291 s
  PASS  parasitics   3 of 3 items passed, 2512 s
  PASS  electrical   25 of 25 items passed, 2514 s
  PASS  corners      17 of 17 items passed, 2531 s
  PASS  slack        84 of 84 items passed, 2535 s
  PASS  lvs          7 of 7 items passed, 2568 s
  PASS  macros       11 of 11 items passed, 2846 s
  PASS  ir           2 of 2 items passed, 4873 s
  PASS  drc          3 of 3 items passed, 4945 s
  PASS  exceptions   3 of 3 items passed, 5031 s
  PASS  clocks       44 of 44 items passed, 5032 s
  PASS  constrained  33 of 33 items passed, 5033 s
  PASS  sdc          44 of 44 items passed, 5036 s
  PASS  routing      6 of 6 items passed, 6203 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS slc_slice-func: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Bank, whole run on bank-16 (func workload, commit 0c9412b)
----------------------------------------------------------

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 44 s
  PASS  structure    6 of 6 items passed, 48 s
  PASS  design       14 of 14 items passed, 92 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 121 s
  PASS  bench        14 of 14 items passed, 121 s
  PASS  coverage     3 of 3 items passed, 154 s
  PASS  lvs          7 of 7 items passed, 497 s
  PASS  rtl          7 of 7 items passed, 521 s
  PASS  placement    4 of 4 items passed, 586 s
  PASS  crossings    6 of 6 items passed, 796 s
  PASS  gatesim      22 of 22 items passed, 827 s
  PASS  grid         7 of 7 items passed, 1031 s
  PASS  power        3 of 3 items passed, 1095 s
  PASS  parasitics   3 of 3 items passed, 1143 s
  PASS  electrical   25 of 25 items passed, 1143 s
  PASS  slack        72 of 72 items passed, 1145 s
  PASS  corners      17 of 17 items passed, 1145 s
  PASS  mutants      2 of 2 items passed, 1570 s
  PASS  drc          3 of 3 items passed, 1602 s
  PASS  macros       15 of 15 items passed, 1612 s
  PASS  ir           2 of 2 items passed, 1699 s
  PASS  exceptions   3 of 3 items passed, 1707 s
  PASS  constrained  33 of 33 items passed, 1708 s
  PASS  clocks       20 of 20 items passed, 1708 s
  PASS  sdc          42 of 42 items passed, 1710 s
  PASS  routing      6 of 6 items passed, 2004 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS slc_bank-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Bank, whole run on bank-11 (func workload)
------------------------------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 58 s
  PASS  structure    6 of 6 items passed, 60 s
  PASS  design       14 of 14 items passed, 137 s
  PASS  equiv        6 of 6 items passed, 147 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        14 of 14 items passed, 154 s
  PASS  coverage     3 of 3 items passed, 215 s
  PASS  placement    4 of 4 items passed, 526 s
  PASS  grid         7 of 7 items passed, 575 s
  PASS  lvs          7 of 7 items passed, 580 s
  PASS  rtl          7 of 7 items passed, 590 s
  PASS  power        3 of 3 items passed, 992 s
  PASS  crossings    6 of 6 items passed, 1136 s
  FAIL  gatesim      0 of 22 items passed, 1375 s
          fail synth/test=workload: fails from ones: %Error: slc_clkgen.sv:170: Assertion failed in slc_tb.dut.u_clkgen.scan_enable_stopped: 'assert' failed.; see build/signoff/bank-func/
          fail synth/test=latency: fails from ones: %Error: slc_clkgen.sv:170: Assertion failed in slc_tb.dut.u_clkgen.scan_enable_stopped: 'assert' failed.; see build/signoff/bank-func/g
          fail synth/test=shift: fails from ones: %Error: slc_clkgen.sv:170: Assertion failed in slc_tb.dut.u_clkgen.scan_enable_stopped: 'assert' failed.; see build/signoff/bank-func/gat
          fail synth/test=stream: fails from ones: %Error: slc_clkgen.sv:170: Assertion failed in slc_tb.dut.u_clkgen.scan_enable_stopped: 'assert' failed.; see build/signoff/bank-func/ga
          fail synth/test=random: fails from ones: %Error: slc_clkgen.sv:170: Assertion failed in slc_tb.dut.u_clkgen.scan_enable_stopped: 'assert' failed.; see build/signoff/bank-func/ga
          fail synth/test=hazards: fails from ones: %Error: slc_clkgen.sv:170: Assertion failed in slc_tb.dut.u_clkgen.scan_enable_stopped: 'assert' failed.; see build/signoff/bank-func/g
          fail synth/test=buffers: fails from ones: %Error: slc_clkgen.sv:170: Assertion failed in slc_tb.dut.u_clkgen.scan_enable_stopped: 'assert' failed.; see build/signoff/bank-func/g
          fail synth/test=errors: fails from ones: %Error: slc_clkgen.sv:170: Assertion failed in slc_tb.dut.u_clkgen.scan_enable_stopped: 'assert' failed.; see build/signoff/bank-func/ga
          fail synth/test=resets: fails from ones: %Error: slc_clkgen.sv:170: Assertion failed in slc_tb.dut.u_clkgen.scan_enable_stopped: 'assert' failed.; see build/signoff/bank-func/ga
          fail synth/test=regs: fails from ones: %Error: slc_clkgen.sv:170: Assertion failed in slc_tb.dut.u_clkgen.scan_enable_stopped: 'assert' failed.; see build/signoff/bank-func/gate
          fail synth/test=bist: fails from ones: %Error: slc_clkgen.sv:170: Assertion failed in slc_tb.dut.u_clkgen.scan_enable_stopped: 'assert' failed.; see build/signoff/bank-func/gate
          fail final/test=workload: fails from ones: %Error: slc_clkgen.sv:170: Assertion failed in slc_tb.dut.u_clkgen.scan_enable_stopped: 'assert' failed.; see build/signoff/bank-func/
  PASS  parasitics   3 of 3 items passed, 1483 s
  PASS  electrical   25 of 25 items passed, 1484 s
  PASS  corners      17 of 17 items passed, 1486 s
  PASS  slack        72 of 72 items passed, 1487 s
  PASS  macros       15 of 15 items passed, 1588 s
  PASS  ir           2 of 2 items passed, 1665 s
  PASS  drc          3 of 3 items passed, 2607 s
  PASS  routing      6 of 6 items passed, 2635 s
  PASS  mutants      2 of 2 items passed, 2653 s
  PASS  exceptions   3 of 3 items passed, 2860 s
  PASS  constrained  33 of 33 items passed, 2861 s
  PASS  clocks       20 of 20 items passed, 2861 s
  PASS  sdc          42 of 42 items passed, 2863 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL slc_bank-func (not signed off): 26 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Bank, gatesim alone after the assertion changes
-----------------------------------------------

::

  PASS  gatesim      22 of 22 items passed, 450 s
  SIGNOFF PARTIAL slc_bank-func (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, po

Slice, whole run on slice-14 (func workload, with --record)
-----------------------------------------------------------

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 73 s
  PASS  design       14 of 14 items passed, 85 s
  PASS  structure    7 of 7 items passed, 88 s
  PASS  bench        16 of 16 items passed, 146 s
  N/A   antenna      the kit has no antenna rules
  PASS  coverage     3 of 3 items passed, 262 s
  FAIL  crossings    14 of 15 items passed, 1075 s
          fail synchroniser/u_ahb_slave.reg_req: u_ahb_slave.reg_req to u_registers.u_req_sync.stage1: logic between stage 1 (u_registers.u_req_sync.stage1) and u_registers.u_req_sync.stage2 takes u_clk
  FAIL  gatesim      21 of 22 items passed, 1329 s
          fail final/test=shift: fails from seed1, seed2, seed3, ones: %Error: slc_bank_request_buffer.sv:102: Assertion failed in slc_tb.dut.u_u_bank1.u_request_buffer.overflow: 'assert' failed.; see /
  PASS  mutants      2 of 2 items passed, 1946 s
  PASS  grid         7 of 7 items passed, 2042 s
  PASS  macros       11 of 11 items passed, 2211 s
  PASS  placement    4 of 4 items passed, 2214 s
  FAIL  equiv        5 of 6 items passed, 2391 s
          fail registers: 18895 of 19366 registers' next states differ from the synthesised netlist: g_bank_bist[0].u_stage.bist_mode_out, g_bank_bist[0].u_stage.fail_out[0], g_bank_bist[0].u_stage.fail
  ERROR power        0 of 1 items passed, 2475 s
  ERROR ir           0 of 1 items passed, 2475 s
  PASS  parasitics   3 of 3 items passed, 2684 s
  FAIL  electrical   12 of 25 items passed, 2685 s
          fail slew/func/SS: 55 pins over; worst load_slew12430/A 0.6742 ns (at most 0.32), load_slew12441/A 0.6502 ns (at most 0.32)
          fail slew/func/TT: 52 pins over; worst load_slew12430/A 0.6226 ns (at most 0.32), load_slew12441/A 0.5984 ns (at most 0.32)
          fail slew/func/FF: 52 pins over; worst load_slew12430/A 0.5952 ns (at most 0.32), _5647_/A 0.5755 ns (at most 0.32)
          fail slew/shift/SS: 55 pins over; worst load_slew12430/A 0.6742 ns (at most 0.32), load_slew12441/A 0.6502 ns (at most 0.32)
          fail slew/shift/TT: 52 pins over; worst load_slew12430/A 0.6226 ns (at most 0.32), load_slew12441/A 0.5984 ns (at most 0.32)
          fail slew/shift/FF: 52 pins over; worst load_slew12430/A 0.5952 ns (at most 0.32), _5647_/A 0.5755 ns (at most 0.32)
          fail slew/capture/SS: 55 pins over; worst load_slew12430/A 0.6742 ns (at most 0.32), load_slew12441/A 0.6502 ns (at most 0.32)
          fail slew/capture/TT: 52 pins over; worst load_slew12430/A 0.6226 ns (at most 0.32), load_slew12441/A 0.5984 ns (at most 0.32)
          fail slew/capture/FF: 52 pins over; worst load_slew12430/A 0.5952 ns (at most 0.32), _5647_/A 0.5755 ns (at most 0.32)
          fail slew/bist/SS: 55 pins over; worst load_slew12430/A 0.6742 ns (at most 0.32), load_slew12441/A 0.6502 ns (at most 0.32)
          fail slew/bist/TT: 52 pins over; worst load_slew12430/A 0.6226 ns (at most 0.32), load_slew12441/A 0.5984 ns (at most 0.32)
          fail slew/bist/FF: 52 pins over; worst load_slew12430/A 0.5952 ns (at most 0.32), _5647_/A 0.5755 ns (at most 0.32)
  PASS  corners      17 of 17 items passed, 2717 s
  FAIL  slack        68 of 84 items passed, 2722 s
          fail setup/func/SS: -0.026615 ns (at least 0), mesh_req_addr[38] to u_ingress.in_header[50]$_DFF_P_/D; 178 of 59709 endpoints miss, by 1.863 ns in all
          fail hold/func/SS: -0.010964 ns (at least 0), mesh_req_data[139] to u_ingress.in_data[139]$_DFF_P_/D; 1 of 59704 endpoints miss, by 0.01096 ns in all
          fail hold/func/TT: -0.006066 ns (at least 0), mesh_req_data[139] to u_ingress.in_data[139]$_DFF_P_/D; 50 of 59704 endpoints miss, by 0.04697 ns in all
          fail hold/func/FF: -0.010874 ns (at least 0), mesh_req_addr[9] to u_ingress.in_header[21]$_DFF_P_/D; 251 of 59704 endpoints miss, by 1.515 ns in all
          fail setup/shift/SS: -0.014276 ns (at least 0), u_fill_buffer.line_data[22]$_DFF_P_/QN to u_bank1/line_data[22]; 3 of 59722 endpoints miss, by 0.02279 ns in all
          fail output_hold/shift/SS: -0.11026 ns (at least 0), u_crossbar.g_queue[3].u_queue.g_slot[0].u_slot.data_out[94]$_DFF_P_/QN to scan_out[5]; 8 of 698 endpoints miss, by 0.5463 ns in all
          fail output_hold/shift/TT: -0.069436 ns (at least 0), u_crossbar.g_queue[3].u_queue.g_slot[0].u_slot.data_out[94]$_DFF_P_/QN to scan_out[5]; 7 of 698 endpoints miss, by 0.2621 ns in all
          fail output_hold/shift/FF: -0.047981 ns (at least 0), u_crossbar.g_queue[3].u_queue.g_slot[0].u_slot.data_out[94]$_DFF_P_/QN to scan_out[5]; 5 of 698 endpoints miss, by 0.1384 ns in all
          fail setup/capture/SS: -0.026615 ns (at least 0), mesh_req_addr[38] to u_ingress.in_header[50]$_DFF_P_/D; 178 of 59709 endpoints miss, by 1.863 ns in all
          fail hold/capture/SS: -0.010964 ns (at least 0), mesh_req_data[139] to u_ingress.in_data[139]$_DFF_P_/D; 1 of 59704 endpoints miss, by 0.01096 ns in all
          fail hold/capture/TT: -0.006066 ns (at least 0), mesh_req_data[139] to u_ingress.in_data[139]$_DFF_P_/D; 50 of 59704 endpoints miss, by 0.04697 ns in all
          fail hold/capture/FF: -0.010874 ns (at least 0), mesh_req_addr[9] to u_ingress.in_header[21]$_DFF_P_/D; 251 of 59704 endpoints miss, by 1.515 ns in all
  PASS  lvs          7 of 7 items passed, 2996 s
  FAIL  rtl          3 of 6 items passed, 3159 s
          fail outputs: 5 of 671 outputs differ from the RTL: mem_rd_id[0], mem_rd_id[1], mem_rd_id[2], mem_rd_id[3], mem_rd_id[4]
          fail registers: 18591 of 19046 registers' next states differ from the RTL: g_bank_bist[0].u_stage.bist_mode_out, g_bank_bist[0].u_stage.fail_out[0], g_bank_bist[0].u_stage.fail_out[10], g_bank
          fail macros: 190 of 3036 macro inputs differ from the RTL: u_writeback_buffer.u_array.g_macro[4].u_regfile.u_macro/raddr_in[0], u_writeback_buffer.u_array.g_macro[4].u_regfile.u_macro/raddr_in
  PASS  exceptions   3 of 3 items passed, 5949 s
  PASS  clocks       44 of 44 items passed, 5953 s
  PASS  constrained  33 of 33 items passed, 5954 s
  PASS  sdc          44 of 44 items passed, 5961 s
  PASS  routing      6 of 6 items passed, 7037 s
  FAIL  drc          3 of 4 items passed, 7584 s
          fail rule/M7.W.2: 338 of 'Max. horizontal width of M7 : 640nm' at (315.98, 413.40) in slc_slice, (321.38, 413.40) in slc_slice, (318.68, 413.79) in slc_slice and 335 more; stock blocks have no
  FAIL  levels       0 of 1 items passed, 0 s
          fail slc_bank: build/signoff/bank-func/report.json says FAIL, but changed since: rtl/bank/slc_bank_replay_queue.sv, rtl/bank/slc_bank_request_buffer.sv, rtl/bank/slc_bank_tag_pipeline.sv
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL slc_slice-func (not signed off): 19 passed; failed: gatesim, equiv, rtl, crossings, power, ir, drc, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Slice, equiv and rtl with the scan enable pins held
---------------------------------------------------

::

  PASS  equiv        6 of 6 items passed, 232 s
  FAIL  crossings    15 of 16 items passed, 249 s
          fail qualified/u_ahb_slave.reg_addr: in mode shift, u_registers.error_flags[0] takes u_ahb_slave.reg_addr with no select, enable or clock gate that follows from a listed synchroniser out of fa
  PASS  rtl          7 of 7 items passed, 984 s
  FAIL  gatesim      21 of 22 items passed, 1060 s
          fail final/test=shift: fails from seed1, seed2, seed3, ones: %Error: slc_bank_request_buffer.sv:105: Assertion failed in slc_tb.dut.u_u_bank1.u_request_buffer.overflow: 'assert' failed.; see /
  SIGNOFF FAIL slc_slice-func (not signed off): 2 passed; failed: gatesim, crossings; not run: lock, design, bench, coverage, mutants, size, structure, frozen, placement, macros, grid, routing, antenna,

Slice, crossings, gatesim, power and ir after the configuration and bench changes
---------------------------------------------------------------------------------

::

  FAIL  crossings    17 of 18 items passed, 461 s
          fail pending/*: nothing fails under the pending row slc_slice:crossings: remove the row
  FAIL  power        5 of 6 items passed, 1392 s
          fail pending/*: nothing fails under the pending row slc_slice:power: remove the row
  FAIL  gatesim      22 of 23 items passed, 1446 s
          fail pending/*: nothing fails under the pending row slc_slice:gatesim: remove the row
  OPEN  ir           0 of 2 items passed, 2330 s
          fail drop/VDD: 9.4289 % (at most 1.8), 66 mV at u_writeback_buffer.u_array.g_macro[1].u_regfile.u_macro (308.802, 52.944) [open: sign-off slice-14: not yet run, as for power]
          fail drop/VSS: 11.128 % (at most 1.8), 77.9 mV at u_bank2 (125.01, 133.083) [open: sign-off slice-14: not yet run, as for power]
  SIGNOFF FAIL slc_slice-func (not signed off): 0 passed; failed: gatesim, crossings, power; open: ir; not run: lock, design, bench, coverage, mutants, size, equiv, rtl, structure, frozen, placement, ma


Second pass
===========

Bank, whole run on bank-11 after the assertion changes (func workload)
----------------------------------------------------------------------

The layout is that of bank-11, unchanged; the RTL is that of the freeze, whose later changes touch only assertions, which synthesis leaves out (the netlist's checksum is unchanged).

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 49 s
  PASS  structure    6 of 6 items passed, 52 s
  PASS  equiv        6 of 6 items passed, 119 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
  PASS  bench        14 of 14 items passed, 124 s
          note: tested through a level above, as slc_tb.dut.u_bank0, slc_tb.dut.u_bank1, slc_tb.dut.u_bank2, slc_tb.dut.u_bank3
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 134 s
  PASS  coverage     3 of 3 items passed, 186 s
          note: 18 points in constant functions, or in code that constants switch off, are not counted
  PASS  placement    4 of 4 items passed, 325 s
  PASS  crossings    6 of 6 items passed, 412 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
  PASS  lvs          7 of 7 items passed, 485 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128, fakeram_256x64
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  rtl          7 of 7 items passed, 502 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
          note: not a full proof: 613 of 24197 compare points rest on 20000 random cycles (u_arrays.g_tag[2].u_tag.u_macro/wd_in[255], u_data_path.corrected_line[0], u_data_path.corrected_line[100] and 
  PASS  grid         7 of 7 items passed, 576 s
  PASS  gatesim      22 of 22 items passed, 962 s
  PASS  power        3 of 3 items passed, 1080 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram_256x128, fakeram_256x64, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  electrical   25 of 25 items passed, 1337 s
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 1339 s
  PASS  corners      17 of 17 items passed, 1343 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  slack        72 of 72 items passed, 1343 s
          note: paths that touch fakeram7_64x256, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
  PASS  macros       15 of 15 items passed, 1397 s
          note: fakeregfile_64x64 is not placed at this level, so its views were not compared
  PASS  ir           2 of 2 items passed, 1528 s
          note: static, with ideal supplies: VDD over its 50 pin shapes on M6; VSS over its 50 pin shapes on M6
  PASS  mutants      2 of 2 items passed, 2309 s
          note: survivor 6 (all): rtl/common/slc_secded_encode.sv:42: u_data_path.g_word[2].u_decode.u_encode.check[7] stuck at 1
          note: survivor 7 (all): rtl/common/slc_secded_decode.sv:47: bit 3 of a constant inverted in 'syndrome == COLUMN', in the logic of u_data_path.g_word[6].u_decode.flip (Yosys's $eq, pin B, bit 3
          note: survivor 12 (all): rtl/common/slc_clock_gate.sv:8: u_arrays.g_group[0].g_data[0].u_data.clk inverted at pin CLK of u_request_buffer.g_entry[0].u_gate.u_icg
          note: survivor 25 (all): rtl/bank/slc_bank_tag_compare.sv:54: 'entry_state == STATE_CLEAN' stuck at 1 in 'entry_state == STATE_CLEAN || entry_state == STATE_DIRTY', in the logic of u_tag_pipel
  PASS  drc          3 of 3 items passed, 2346 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128, fakeram_256x64
          note: the deck ran on 135 of the die's 675 windows; --seed draws others
          note: 84405 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  routing      6 of 6 items passed, 2458 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  exceptions   3 of 3 items passed, 2691 s
  PASS  clocks       20 of 20 items passed, 2692 s
  PASS  constrained  33 of 33 items passed, 2692 s
  PASS  sdc          42 of 42 items passed, 2695 s
          note: the design's flow.sdc names constraints/slc_bank.sdc, which the main [[mode]] does not list
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS slc_bank-func: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Slice, whole run on slice-18 (func workload)
--------------------------------------------

Notes are left out. drc, electrical and levels failed only on rows of the pending list under which nothing failed any more (the M7 straps, the slew at the west pins and the bank's own run); those rows are gone. The ir check stopped on feed points that lay on no wire (two of the five M9 lanes had been dropped by the grid generator); the points were mended and ir was run again alone, below.

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 68 s
  PASS  structure    7 of 7 items passed, 83 s
  PASS  design       14 of 14 items passed, 111 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 145 s
  PASS  coverage     3 of 3 items passed, 283 s
  PASS  equiv        6 of 6 items passed, 295 s
  PASS  placement    4 of 4 items passed, 587 s
  PASS  gatesim      22 of 22 items passed, 1284 s
  PASS  rtl          7 of 7 items passed, 1601 s
  PASS  mutants      2 of 2 items passed, 1611 s
  PASS  power        5 of 5 items passed, 2092 s
  PASS  crossings    17 of 17 items passed, 2222 s
  PASS  grid         7 of 7 items passed, 2408 s
  OPEN  ir           0 of 2 items passed, 2408 s
          error drop/VDD: power.sources: ['M9', 22.0, 17.5] lies on no wire of VDD [open: sign-off slice-14: static drop 9.43% on VDD (66 mV at the writeback buffer's regfile, 308.8, 52.9) and 11.13% on VSS (77.9 mV at u_bank2) agai ...
          error drop/VSS: power.sources: ['M9', 72.0, 17.5] lies on no wire of VSS [open: sign-off slice-14: static drop 9.43% on VDD (66 mV at the writeback buffer's regfile, 308.8, 52.9) and 11.13% on VSS (77.9 mV at u_bank2) agai ...
  PASS  macros       11 of 11 items passed, 2530 s
  PASS  parasitics   3 of 3 items passed, 2555 s
  FAIL  electrical   25 of 26 items passed, 2556 s
          fail pending/*: nothing fails under the pending row slc_slice:electrical: remove the row
  PASS  corners      17 of 17 items passed, 2568 s
  OPEN  slack        72 of 84 items passed, 2569 s
          fail setup/func/SS: -0.028042 ns (at least 0), mesh_req_data[140] to u_ingress.in_data[140]$_DFF_P_/D; 408 of 40705 endpoints miss, by 4.131 ns in all [open: sign-off slice-14: setup -26.6 ps at SS in func and capture (mes ...
          fail hold/func/SS: -0.030611 ns (at least 0), mesh_req_data[64] to u_ingress.in_data[64]$_DFF_P_/D; 232 of 40700 endpoints miss, by 2.201 ns in all [open: sign-off slice-14: setup -26.6 ps at SS in func and capture (mesh_r ...
          fail hold/func/TT: -0.017673 ns (at least 0), mesh_req_data[171] to u_ingress.in_data[171]$_DFF_P_/D; 180 of 40700 endpoints miss, by 0.942 ns in all [open: sign-off slice-14: setup -26.6 ps at SS in func and capture (mesh ...
          fail hold/func/FF: -0.015427 ns (at least 0), mesh_req_data[171] to u_ingress.in_data[171]$_DFF_P_/D; 197 of 40700 endpoints miss, by 0.8674 ns in all [open: sign-off slice-14: setup -26.6 ps at SS in func and capture (mes ...
          fail setup/capture/SS: -0.028042 ns (at least 0), mesh_req_data[140] to u_ingress.in_data[140]$_DFF_P_/D; 408 of 40705 endpoints miss, by 4.131 ns in all [open: sign-off slice-14: setup -26.6 ps at SS in func and capture ( ...
          fail hold/capture/SS: -0.030611 ns (at least 0), mesh_req_data[64] to u_ingress.in_data[64]$_DFF_P_/D; 232 of 40700 endpoints miss, by 2.201 ns in all [open: sign-off slice-14: setup -26.6 ps at SS in func and capture (mes ...
          fail hold/capture/TT: -0.017673 ns (at least 0), mesh_req_data[171] to u_ingress.in_data[171]$_DFF_P_/D; 180 of 40700 endpoints miss, by 0.942 ns in all [open: sign-off slice-14: setup -26.6 ps at SS in func and capture (m ...
          fail hold/capture/FF: -0.015427 ns (at least 0), mesh_req_data[171] to u_ingress.in_data[171]$_DFF_P_/D; 197 of 40700 endpoints miss, by 0.8674 ns in all [open: sign-off slice-14: setup -26.6 ps at SS in func and capture ( ...
          fail setup/bist/SS: -0.028042 ns (at least 0), mesh_req_data[140] to u_ingress.in_data[140]$_DFF_P_/D; 408 of 40703 endpoints miss, by 4.131 ns in all [open: sign-off slice-14: setup -26.6 ps at SS in func and capture (mes ...
          fail hold/bist/SS: -0.030611 ns (at least 0), mesh_req_data[64] to u_ingress.in_data[64]$_DFF_P_/D; 232 of 40698 endpoints miss, by 2.201 ns in all [open: sign-off slice-14: setup -26.6 ps at SS in func and capture (mesh_r ...
          fail hold/bist/TT: -0.017673 ns (at least 0), mesh_req_data[171] to u_ingress.in_data[171]$_DFF_P_/D; 180 of 40698 endpoints miss, by 0.942 ns in all [open: sign-off slice-14: setup -26.6 ps at SS in func and capture (mesh ...
          fail hold/bist/FF: -0.015427 ns (at least 0), mesh_req_data[171] to u_ingress.in_data[171]$_DFF_P_/D; 197 of 40698 endpoints miss, by 0.8674 ns in all [open: sign-off slice-14: setup -26.6 ps at SS in func and capture (mes ...
  PASS  lvs          7 of 7 items passed, 2866 s
  PASS  exceptions   3 of 3 items passed, 5851 s
  PASS  clocks       44 of 44 items passed, 5853 s
  PASS  constrained  33 of 33 items passed, 5853 s
  PASS  sdc          44 of 44 items passed, 5859 s
  FAIL  drc          3 of 4 items passed, 6284 s
          fail pending/*: nothing fails under the pending row slc_slice:drc: remove the row
  PASS  routing      6 of 6 items passed, 6672 s
  FAIL  levels       1 of 2 items passed, 0 s
          fail pending/*: nothing fails under the pending row slc_slice:levels: remove the row
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL slc_slice-func (not signed off): 24 passed; failed: drc, electrical, levels; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

Slice, ir alone on slice-18 with the mended feed points (func workload)
-----------------------------------------------------------------------

::

  PASS  power        5 of 5 items passed, 1127 s
  OPEN  ir           0 of 2 items passed, 2472 s
          fail drop/VDD: 2.4153 % (at most 1.8), 16.9 mV at u_writeback_buffer.u_array.g_macro[2].u_regfile.u_macro (308.802, 84.96) [open: sign-off slice-14: static drop 9.43% on VDD (66 mV at the writeback buffer's regfile, 308.8, ...
          fail drop/VSS: 3.1707 % (at most 1.8), 22.2 mV at u_bank2 (125.01, 133.083) [open: sign-off slice-14: static drop 9.43% on VDD (66 mV at the writeback buffer's regfile, 308.8, 52.9) and 11.13% on VSS (77.9 mV at u_bank2) a ...
  SIGNOFF PARTIAL slc_slice-func (not signed off): 1 passed; open: ir; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, co ...
