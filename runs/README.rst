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
     - 4c51cea to 5cb64eb (RTL of d205c9f)
     - routed to GDS (0 router markers), full sign-off run
     - 12
     - 79,664 after synthesis, 85,444 placed, 94,788 in the routed design
     - -370.7 at sign-off (global route -317.1, after the tree -81.8, placement -32.8)
     - -389.1 at sign-off (after the tree -26.4)
     - -70.2 at sign-off (after the tree -84.2)
     - 0 with clock nets on M4 to M7; not converged with M6 and M7 only
     - 0 (sign-off drc on 62 of 308 windows, stock rules aside)
     - 12,830 at sign-off
     - first_full_pass.rst
   * - write-stage-trial
     - c6fc8c6 (RTL of 0c22d18)
     - global route (5_1_grt), stopped before detailed routing
     - 12
     - 77,389 after synthesis, 93,986 after the tree
     - -523.5 on global-route parasitics (after the tree -76.1, flow constraints)
     - -195.1 on global-route parasitics
     - -503.8 on global-route parasitics
     - 0
     - not detail-routed
     - not read
     - write_stage_trial.rst
   * - write-stage-trial-2
     - 6b9b1b0 (RTL of 0c22d18, flow constraints of cb3456e)
     - global route (5_1_grt), stopped before detailed routing
     - 12
     - 77,389 after synthesis, 93,550 after the tree
     - -452.3 on global-route parasitics (placement repair -16.8, after the tree -72.6)
     - -215.1 on global-route parasitics
     - -94.3 on global-route parasitics
     - 0
     - not detail-routed
     - not read
     - write_stage_trial.rst

   * - second-full-pass
     - 134eef9, clean clone, ``make signoff`` in one piece
     - routed to GDS (0 router markers), views, full sign-off run, own checks
     - 12
     - 77,389 after synthesis (81,487 by sign-off), 94,078 in the routed design
     - -525.1 at sign-off (global route not read, after the tree -72.6, placement -16.8)
     - -268.9 at sign-off
     - -81.9 at sign-off (after the tree -56.0)
     - 0 with clock nets on M4 to M7
     - 0 (sign-off drc on 62 of 308 windows, stock rules aside)
     - 12,923 at sign-off
     - second_full_pass.rst
   * - trunk-floorplan-trial
     - 134eef9 with the centre predictor pair split, trunk on M6 and M7 and the register file leaf buffers (RTL of 0c22d18)
     - global route (5_1_grt), stopped before detailed routing
     - 12
     - 93,415 after global-route repair
     - -1,019.6 on global-route parasitics (placement repair -37.3, after the tree -89.3)
     - -530.6 on global-route parasitics
     - -478.2 on global-route parasitics (after the tree -38.1)
     - 0 with the trunk on M6 and M7
     - not detail-routed
     - not read
     - trunk_floorplan_trial.rst

   * - dispatch-split-trial
     - 1e3d9bf with the centre predictor pair split and the register file leaf buffers
     - global route (5_1_grt), stopped before detailed routing
     - 12
     - 80,690 after synthesis, 96,568 after global-route repair
     - -454.7 on global-route parasitics (placement repair -29.1, after the tree -78.9)
     - -137.8 on global-route parasitics
     - -140.4 on global-route parasitics (after the tree -32.0)
     - 0
     - not detail-routed
     - not read
     - dispatch_split_trial.rst

   * - flow-changes-trial
     - 73e1a2f with the late leaf step after the slew repair (RTL of 5ee210c)
     - global route (5_1_grt), stopped before detailed routing
     - 12
     - 100,678 after global-route repair
     - -363.1 on global-route parasitics (placement repair -22.7, after the tree -79.8)
     - -68.1 on global-route parasitics
     - -101.4 on global-route parasitics (after the tree -27.2)
     - 0
     - not detail-routed
     - not read
     - flow_changes_trial.rst

   * - view-check
     - b436c99 and 318ee24 on the routed database of the second full pass
     - timing models read back against the routed block, no flow step
     - 12
     - 94,078 in the routed design
     - not timed again (second full pass)
     - not timed again
     - not timed again
     - not routed again
     - not read
     - not read
     - view_check.rst
   * - scan-reorder-trial
     - ecc84c8 against b749e77, one placed database of b3a83eb
     - clock tree (4_1_cts), once with each tree script
     - 12
     - 92,180 after the tree (99,181 with the main-line script)
     - -71.5 after the tree's repair, the same with the main-line script
     - -18.3 on placement parasitics (main-line script -19.8)
     - +10.0 at the end of hold repair, +5.3 on placement parasitics (the same with the main-line script)
     - not routed
     - not routed
     - 12,906 (main-line script 13,415)
     - scan_reorder_trial.rst
   * - power-grid-trial
     - feb5444, stacked grid on M8 and M9 (first version ba6545d), synthesis of the flow changes trial
     - global route (5_1_grt), stopped before detailed routing
     - 12
     - 100,040 after global-route repair
     - -407.9 on global-route parasitics (placement repair -15.3; first version -579.0)
     - -86.2 on global-route parasitics
     - -61.5 on global-route parasitics
     - 0 (first version 0)
     - not detail-routed
     - not read
     - power_grid_trial.rst
   * - sizes-synthesis
     - 03024b4 (RTL of de27964)
     - synthesis only, flat and again with every module kept (``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=0``)
     - 12
     - 85,470 flat (10,512 flops), 87,751 by unit (10,626 flops)
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - 10,991 flat, 11,297 by unit
     - specification, section Sizes
   * - estimate-correlation
     - be98035 reading the databases of the second full pass; four global routes of its tree
     - global route (no repair), no flow step kept
     - 12
     - 94,078 in the routed design
     - worst hundred endpoints: -23.4 after the tree, -425.7 at global routing, -493.9 extracted (mean); global route alone -660.3 to -445.0 with the adjustments
     - -340.3 to -149.4 on global-route parasitics without repair
     - -94.3 on global-route parasitics without repair
     - 0 in all four
     - not routed again
     - not read
     - estimate_correlation.rst
   * - eco-stage-trial
     - 03024b4 on the routed database of the second full pass
     - ECO stage (5_4_eco), not finished
     - 12
     - 94,078 in the routed design
     - -525.1 before, -388.7 after 3,474 SLVT swaps (extracted)
     - -267.9 before, -182.6 after
     - -81.9 (unchanged)
     - routed (second full pass)
     - not read
     - not read
     - eco_stage_trial.rst
   * - closure-grt-f2
     - RTL b3a83eb, flow of be98035 and 22f8d0b
     - global route (5_1_grt), hold repair stopped
     - 12
     - 99,181 after the tree
     - -71.5 after the tree; -247.7 at global routing, -134.5 after repair there
     - -55.3 at global routing, -32.7 after repair
     - +10.0 after the tree; -53.8 at global routing
     - 0
     - not routed
     - not read
     - closure_grt_trials.rst
   * - closure-grt-g
     - 22f8d0b (RTL C-1 to C-4, scan order by leaf)
     - global route (5_1_grt), stopped in the late leaf step (congestion)
     - 12
     - 93,164 core cells after the tree
     - -42.2 after the tree; -197.3 at global routing, -82.9 after repair there
     - -22.7 after repair
     - +10.0 after the tree; -97.9 at global routing, -65.0 after repair
     - 0
     - not routed
     - not read
     - closure_grt_trials.rst
   * - closure-grt-h
     - 0ba857a (grid on M8 and M9) with port buffers beside their pins; h2 without the late leaf step
     - global route (5_1_grt)
     - 12
     - 92,943 core cells after the tree
     - -52.6 after the tree; -186.1 at global routing, -147.9 after repair there (h2), -178.6 after the late leaf step (h)
     - -29.7 after repair (h2), -39.6 (h)
     - +10.0 after the tree; -122.3 at global routing, -81.8 after repair (h2), -117.8 (h)
     - 0
     - not routed
     - not read
     - closure_grt_trials.rst
   * - third-full-pass
     - 3e9698d, clean clone, make signoff
     - sign-off (SIGNOFF FAIL)
     - 12
     - 80,742 after synthesis, 96,703 routed
     - -227.4 at global routing, -103.8 after repair there; -187.5 extracted, -124.5 after the ECO swaps (sign-off)
     - -62.8 at global routing, -44.1 after repair; -27.1 (sign-off)
     - -72.3 at global routing, -51.3 after repair; -50.4 (sign-off)
     - 0
     - 54 router markers; 53,484 in the sign-off routing check, 20,820 DRC markers
     - 13,318
     - third_full_pass.rst
   * - eco-split-check
     - fbe1efa on the routed database of the third full pass
     - ECO stage, finish, sign-off routing, DRC, LVS and slack only
     - 12
     - 96,703 routed
     - -124.5 after the swaps (sign-off)
     - -27.1
     - -50.4
     - 0
     - 53 routing markers, 4 DRC markers, 11 LVS shorts
     - 13,318
     - eco_stage_trial.rst
   * - closure-grt-k
     - 3e9698d with the M5 clock wire model and a 60 ps tree slew, from the third pass's placement
     - global route (5_1_grt)
     - 12
     - 93,548 after the tree
     - -54.8 after the tree; -190.3 at global routing, -70.8 after repair there
     - -47.0 at global routing, -16.6 after repair
     - -28.2 after the tree; -41.9 at global routing, -1.2 after repair
     - 0
     - not routed
     - not read
     - closure_grt_trials.rst
   * - closure-grt-k2
     - as k, with clock gate clusters of at most 30 um
     - global route (5_1_grt)
     - 12
     - 93,590 after the tree
     - -54.6 after the tree; -226.0 at global routing, -204.8 after repair there
     - -59.3 at global routing, -38.8 after repair
     - +10.0 after the tree; -85.5 at global routing, +1.3 after repair
     - 0
     - not routed
     - not read
     - closure_grt_trials.rst
   * - closure-grt-si
     - 4c897c0 with scan input hold buffers, tree database of k
     - global route (5_1_grt)
     - 12
     - 93,548 after the tree
     - -70.8 after repair at global routing
     - -16.6 after repair
     - +1.2 after repair (2 scan input buffers)
     - 0
     - not routed
     - not read
     - closure_grt_trials.rst
   * - closure-place-k3
     - 4c897c0 with a repair fanout limit of 16, then 24
     - detailed placement, stopped (DPL-0033, one padding violation)
     - 12
     - 2,766 and 1,184 repair buffers
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not read
     - closure_grt_trials.rst
   * - cancel-tree
     - 55841ee on the third pass's detailed placement
     - global route (5_1_grt)
     - 12
     - 95,279 after global routing (94,948 in closure-grt-si)
     - -21.7 after placement repair, -58.1 after the tree; -169.9 at global routing, -68.2 after repair there
     - -1.93 after placement repair; -44.9 at global routing, -15.7 after repair
     - +3.0 after repair at global routing
     - 0
     - not routed
     - 13,231 (cell sum, 13,189 in closure-grt-si)
     - cancel_tree_trial.rst
   * - closure-cts-bl
     - 3950cd2 with -balance_levels for the tree builder, from the third pass's placement
     - clock tree (4_1_cts), stopped
     - 12
     - same tree as k
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not read
     - closure_grt_trials.rst
   * - closure-grt-us
     - 6128d95 (useful skew ahead of setup repair), tree database of si
     - global route (5_1_grt)
     - 12
     - 232 skew buffers, 1,312 hold buffers
     - -161.2 at global routing, -33.1 after repair
     - -3.8 after repair
     - +0.3 after repair (4 scan input buffers)
     - 0
     - not routed
     - not read
     - useful_skew_trial.rst

   * - fourth-full-pass
     - 6128d95, clean clone, ``make signoff NUM_CORES=11 RECORD=1``
     - sign-off and own checks
     - 12
     - 80,742 after synthesis, 95,732 routed
     - -77.5 (extracted, after 1,844 swaps; -111.4 before them)
     - -8.8
     - -17.9 (one endpoint)
     - 0
     - 45 router markers; DRC deck clean on its windows; 5 LVS shorts
     - 13,259
     - fourth_full_pass.rst
   * - closure-cts-leaf1
     - 6128d95 with every far leaf moved or split, from the fourth pass's placement
     - clock tree (4_1_cts), stopped
     - 12
     - 108 leaves split, 158 buffers moved
     - -104.6 (snapshot after the tree, placement parasitics)
     - -24.4
     - not read
     - not reached
     - not routed
     - not read
     - clock_leaf_trial.rst
   * - closure-grt-leaf
     - 1be5357 (leaves across a register file, design repair after setup repair), from the fourth pass's placement, eight threads
     - global route (5_1_grt)
     - 12
     - 2 leaves split, 11 moved; 2,441 hold buffers at the tree, 1,046 and 10 scan input buffers on the global routes
     - -147.3 at global routing, -73.7 after repair (snapshot -59.5)
     - -25.0 after repair (snapshot -5.4)
     - +0.9 after repair (snapshot -17.0)
     - 0
     - not routed
     - not read
     - clock_leaf_trial.rst
   * - closure-grt-leafm
     - closure-grt-leaf with a setup margin of 40 ps on the global routes
     - global route (5_1_grt)
     - 12
     - 1,046 hold buffers
     - -88.4 after repair
     - -30.1 after repair
     - +0.2 after repair
     - 0
     - not routed
     - not read
     - clock_leaf_trial.rst
   * - closure-grt-ctl
     - 1be5357 from the fourth pass's tree database, eight threads
     - global route (5_1_grt)
     - 12
     - 1,482 hold buffers, 6 scan and 4 data input buffers from the hold step
     - -39.3 after setup repair, -40.7 at the end (snapshot -37.9)
     - -7.7 (snapshot -3.4)
     - +1.9 (snapshot -5.0)
     - 0
     - not routed
     - not read
     - clock_leaf_trial.rst
   * - closure-grt-leaf3
     - 1be5357 with dummy loads moved along, from the fourth pass's placement, four threads
     - global route (5_1_grt)
     - 12
     - 2 leaves split, 13 moved; 1,349 hold buffers, 26 scan and 2 data input buffers from the hold step
     - -68.4 after setup repair, -203.8 at the end (read address path over the slew limit)
     - -39.2
     - +0.2
     - 0
     - not routed
     - not read
     - clock_leaf_trial.rst
   * - closure-grt-leaf3b
     - closure-grt-leaf3 with design repair after hold repair
     - global route (5_1_grt)
     - 12
     - no buffer from the added repair; 28 buffers on 17 nets from design repair on its final routes, by hand
     - -203.8; -165.2 after the repair by hand
     - -39.2; -33.6
     - +0.2
     - 0
     - not routed
     - not read
     - clock_leaf_trial.rst
   * - fifth-full-pass
     - 1be5357, clean clone, ``make signoff NUM_CORES=11 RECORD=1``
     - sign-off and own checks
     - 12
     - 80,742 after synthesis, 95,357 routed
     - -91.5 (extracted, after 2,428 swaps; -141.7 before them)
     - -13.5
     - -18.7 (86 endpoints)
     - 0
     - 0 router markers; DRC deck clean on its windows; LVS passes
     - 13,234
     - fifth_full_pass.rst
   * - closure-grt-rp
     - ea3e66f, from the fifth pass's tree
     - global route (5_1_grt)
     - 12
     - 95,718 at global routing
     - -86.2
     - -27.3
     - -29.2 (one dispatch payload leaf routed again)
     - 0
     - not routed
     - not read
     - sixth_full_pass.rst
   * - closure-grt-leafd
     - ea3e66f with the dummy load leaf step, from the fifth pass's placement
     - global route (5_1_grt)
     - 12
     - 95,735 at global routing
     - -73.1
     - -13.5
     - +9.1
     - 0
     - not routed
     - not read
     - sixth_full_pass.rst
   * - closure-grt-leafc
     - 7240ef9 with the sink count leaf step, from the fifth pass's placement
     - global route (5_1_grt)
     - 12
     - 96,982 at global routing
     - -235.8 (capture select into the predictor read address)
     - -29.9
     - -2.6
     - 0
     - not routed
     - not read
     - sixth_full_pass.rst
   * - closure-grt-lk
     - RTL of 3dd4412, flow of 7240ef9 with the stock placement improvement off, from synthesis
     - global route (5_1_grt)
     - 12
     - 87,685 after synthesis, 101,372 at global routing
     - -17.9
     - -0.8
     - +9.5
     - 0
     - not routed
     - not read
     - sixth_full_pass.rst
   * - sixth-full-pass
     - clean clone of ea3e66f with the hook of 7240ef9 (``runs/sixth_full_pass.rst``), ``make signoff NUM_CORES=11 RECORD=1``
     - sign-off and own checks
     - 12
     - 87,811 after synthesis, 102,061 routed
     - -55.6 (extracted; -69.8 in the flow's session before 2,160 swaps)
     - -9.5
     - +1.7
     - 0
     - 0 router markers; DRC deck clean on its windows; LVS passes
     - 14,005
     - sixth_full_pass.rst
   * - closure-grt-ob
     - 95845e9 with the output buffers at their pins (``flow/port_buffers.tcl``), from ``3_3_place_gp.odb`` of closure-grt-lk
     - global route (5_1_grt)
     - 12
     - not read
     - -23.3
     - -1.4
     - +7.1
     - 0
     - not routed
     - not read
     - port_buffer_trial.rst
   * - closure-grt-ob2
     - closure-grt-ob and the scan output buffers at their pins
     - global route (5_1_grt)
     - 12
     - not read
     - -29.0
     - -2.5
     - +6.5
     - 0
     - not routed
     - not read
     - port_buffer_trial.rst
   * - seventh-full-pass (release 1.0)
     - clean clone of 95845e9, ``make signoff NUM_CORES=11 RECORD=1``
     - sign-off and own checks
     - 12
     - 87,685 after synthesis, 101,372 routed
     - -27.6 (extracted; -60.0 in the flow's session before 1,347 swaps)
     - -0.9
     - +2.7
     - 0
     - 0 router markers; DRC deck clean on its windows; LVS passes
     - 13,943
     - seventh_full_pass.rst
   * - closure-grt-us2
     - 7391bdf with useful skew for registers within its margin, rounded up, and a second round after setup repair, from ``4_cts.odb`` of closure-grt-ob2
     - global route (5_1_grt)
     - 12
     - not read
     - -14.7
     - -0.3
     - +2.1
     - 0
     - not routed
     - not read
     - seventh_full_pass.rst
   * - closure-grt-us3
     - closure-grt-us2 and scan inputs held to the flow's hold margin at the pins
     - global route (5_1_grt)
     - 12
     - not read
     - -14.7
     - -0.3
     - +6.5
     - 0
     - not routed
     - not read
     - seventh_full_pass.rst
   * - closure-grt-m10
     - 4669af5 from synthesis
     - global route (5_1_grt)
     - 12
     - 87,685 after synthesis
     - -14.7
     - -0.3
     - +6.5
     - 0
     - not routed
     - not read
     - seventh_full_pass.rst
   * - closure-grt-lf
     - 4669af5 with the leaf step also on leaves with dummy loads, split again at each register file, from the placement of closure-grt-m10
     - global route (5_1_grt)
     - 12
     - not read
     - -42.1
     - -0.9
     - +1.9
     - 0
     - not routed
     - not read
     - seventh_full_pass.rst
   * - eighth-pass-main (stopped)
     - clean clone of e2da5d2, ``make signoff NUM_CORES=11 RECORD=1``
     - detailed routing, stopped after 19 min to route closure-grt-nd instead
     - 12
     - 87,685 after synthesis
     - -14.7 (global routes)
     - -0.3
     - +6.5
     - 0
     - not finished
     - not read
     - eighth_full_pass.rst
   * - closure-grt-nd
     - 7ed64f8 (tree without dummy loads), from the placement of closure-grt-m10
     - global route (5_1_grt)
     - 12
     - 98,496 after the tree, 100,775 at global routing
     - -2.6
     - -0.005
     - +5.2
     - 0
     - not routed
     - not read
     - eighth_full_pass.rst
   * - eighth-full-pass
     - clean clone of 7ed64f8 with the build folder of closure-grt-nd up to its global routes, ``make signoff NUM_CORES=11 RECORD=1``
     - sign-off and own checks
     - 12
     - 87,685 after synthesis, 100,775 routed
     - -17.1 (extracted; -54.4 in the flow's session before 1,440 swaps, -8.4 after)
     - -0.58
     - +3.2
     - 0
     - 0 router markers; DRC deck clean on its windows; LVS passes
     - 13,891
     - eighth_full_pass.rst
   * - closure-grt-pb
     - 8ba6f7a (port budgets on the global routes), from the tree of closure-grt-nd; the same figures in the clean clone of the ninth pass
     - global route (5_1_grt)
     - 12
     - 100,667 at global routing
     - -19.7 (constraints read on the global routes)
     - -0.39
     - +6.8
     - 0
     - not routed
     - not read
     - ninth_full_pass.rst
   * - closure-grt-ra
     - bfcb6c1 (resistance-aware global routing), from the tree of closure-grt-nd
     - global route (5_1_grt)
     - 12
     - 100,103 at global routing
     - +4.6
     - 0
     - +8.5
     - 0
     - not routed in the trial
     - not read
     - ninth_full_pass.rst
   * - ninth-full-pass
     - clean clone of 990ed9d, fast-forwarded to 8ba6f7a during the tree stage and to bfcb6c1 with the global routes of closure-grt-ra, ``make signoff NUM_CORES=11 RECORD=1``; ECO, views and sign-off again on eff7275 with ``NUM_CORES=4``
     - sign-off and own checks
     - 12
     - 87,685 after synthesis, 100,103 routed
     - +4.4 (extracted; flow's session -25.4 before the swaps, +3.2 after 674)
     - 0
     - +3.3 (sign-off; -0.27 before the hold swaps)
     - 0
     - 0 router markers; DRC deck 0 violations on its windows; LVS passes
     - 13,832.6
     - ninth_full_pass.rst
   * - tenth-full-pass (release 1.1)
     - clean clone of 16326fd, ``make signoff NUM_CORES=11 RECORD=1`` in one piece, fast-forwarded to 172f8d3 (ECO, views and documents only) during global routing
     - sign-off and own checks
     - 12
     - 87,685 after synthesis, 100,103 routed
     - +4.4 (extracted; the same databases as ninth-full-pass)
     - 0
     - +3.3
     - 0
     - 0 router markers; DRC deck 0 violations on its windows; LVS passes; SIGNOFF PASS
     - 13,832.6
     - tenth_full_pass.rst
   * - eleventh-full-pass
     - clean clone of 5552866, ``make signoff NUM_CORES=14 RECORD=1`` in one piece
     - sign-off and own checks
     - 12
     - 87,901 after synthesis, 101,613 routed
     - -5.8 (sign-off)
     - -0.011
     - -3.0 (sign-off)
     - 0
     - 0 router markers; SIGNOFF FAIL (slack), scan shift fails on a missing SLVT clock gate model
     - 13,934
     - eleventh_full_pass.rst
   * - eleventh-eco-buffers
     - eleventh pass's swapped database, buffer ECO scripts that were not committed, 14 threads
     - detailed routing of the ECO, stopped
     - 12
     - 6 buffers added
     - -5.8 before (a session at SS alone)
     - -0.011 before
     - -3.0 before
     - 0
     - 1,437 router markers after the first pass, 1,402 after the second, then DRT-1231
     - -
     - eleventh_pass_closure_trials.rst
   * - eleventh-eco-leaf-swaps
     - eleventh pass's routed database, ``flow/eco.tcl`` with leaf hold swaps and the slow-corner port reference, 4 threads
     - ECO swaps
     - 12
     - 1,047 setup and 5 hold swaps
     - -5.6 (flow's session)
     - -0.011
     - -0.5 (flow's session)
     - 0
     - -
     - -
     - eleventh_pass_closure_trials.rst
   * - slow-reference-grt
     - tree and global routes from the eleventh pass's placement with the slow-corner port reference (e105ce3 at the tree, 58cc482 and the scan step at 10 ps at the global routes), 14 threads
     - global routes
     - 12
     - 101,642
     - +0.5
     - 0
     - +3.8
     - 0
     - -
     - -
     - eleventh_pass_closure_trials.rst
   * - twelfth-full-pass
     - clean clone of 33a6d9a fast-forwarded to a2ad20c during placement, ``make signoff NUM_CORES=14 RECORD=1`` in one piece
     - sign-off and own checks
     - 12
     - 87,901 after synthesis, 101,642 routed
     - +2.7 (sign-off)
     - 0
     - -4.5 (sign-off)
     - 0
     - 0 router markers; DRC deck 0 violations on its windows; LVS passes; SIGNOFF OPEN (slack, hold at FF on one endpoint)
     - -
     - twelfth_full_pass.rst
   * - thirteenth-full-pass (release 1.2)
     - clean clone of 8d1efb3, ``make signoff NUM_CORES=14 RECORD=1`` in one piece
     - sign-off and own checks
     - 12
     - 87,901 after synthesis, 101,642 routed
     - +0.7 (sign-off)
     - 0
     - +1.5 (sign-off)
     - 0
     - 0 router markers; DRC deck 0 violations; LVS passes; SIGNOFF PASS
     - -
     - thirteenth_full_pass.rst

``signoff.csv`` is written by ``signoff run signoff/capua_iq.toml --record``
and holds the main figures of the last full sign-off run, here the thirteenth
full pass, against which the command's ``record`` check compares later runs.
