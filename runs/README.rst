Runs
====

One row per run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) in mode ``func`` unless a column says otherwise. The figures come
from the flow's own reports of the named run, read after the stage in the
second column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - ENTRIES
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold WNS FF (ps)
     - overflow
     - DRC
     - std cell area (um2)
     - record
   * - first-placement
     - 6eeb727 (RTL of 0f461a9)
     - global placement
     - 16
     - 79,045 after synthesis
     - -532.1
     - -546.8
     - -4.8
     - 0.139 (placer)
     - not routed
     - 10,427
     - first_placement.rst
   * - second-placement
     - cc06611
     - placement with setup repair (3_6)
     - 12
     - 71,237 after synthesis, 75,435 placed
     - -150.5 (global placement -235.8)
     - -50.5 (global placement -117.7)
     - 0.0 (ideal clocks)
     - not measured
     - not routed
     - 10,012
     - second_placement.rst
   * - third-placement
     - d205c9f
     - placement with setup repair (3_6)
     - 12
     - 79,678 after synthesis, 84,475 placed
     - -6.8 (global placement -107.2)
     - -0.24 (global placement -46.7)
     - 0.1 (ideal clocks)
     - not measured
     - not routed
     - 10,799
     - third_placement.rst
   * - first-full-pass
     - 4c51cea to this commit (RTL of d205c9f)
     - clock tree with repair (4_cts); global route without overflow, clock nets on M4 to M7
     - 12
     - 79,678 after synthesis, 85,444 placed, 94,372 after the tree
     - -81.8 after the tree (placement -32.8, global placement -218.0, global route -317.1)
     - -26.4 after the tree (placement -6.7)
     - -84.2 after the tree
     - 0 with clock nets on M4 to M7; not converged with M6 and M7 only
     - not detail-routed
     - 12,740 after the tree
     - first_full_pass.rst
