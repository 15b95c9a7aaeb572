Closure trials at global routing
================================

Three runs of the main line took the closure changes to global routing, each
from synthesis in a build folder of its own with six threads, and stopped
there. None was detail-routed: the rule is to route only with setup within
about 5% of the period (59 ps) on global-route parasitics.

* ``f2``: the RTL of b3a83eb (dispatch group gates per slot, C-1, and the
  assertions after reset, C-3) with the new global-route settings of be98035
  and the repair on global routes of 22f8d0b.
* ``g``: main at 22f8d0b, which adds the event count stage (C-2), the
  predictor write port per pair (C-4) and the scan order by clock leaf, with a
  clock pin slew step in the global-route hook that was not kept.
* ``h``: main at 0ba857a, which adds the power grid on M8 and M9, with the port
  buffers moved beside their pins after global placement (not kept, see
  below). ``h2`` routed the tree database of ``h`` again without the late
  clock leaf step.

Against the main line of the last session (``flow_changes_trial.rst``, RTL
5ee210c):

.. list-table::
   :header-rows: 1

   * - figure
     - main line, last session
     - f2
     - g
   * - setup after the tree's repair (placement parasitics)
     - -79.8 ps
     - -71.5 ps
     - -42.2 ps
   * - buffers in front of scan inputs, hold repair buffers at the tree
     - 8,481 and 2,104
     - 7,527 and 2,391
     - 635 and 2,408
   * - hold after the tree's repair
     - -27.2 ps
     - +10.0 ps
     - +10.0 ps
   * - global route overflow, wire length
     - 0, 1,120,877 um
     - 0, 1,072,899 um
     - 0, 1,085,755 um
   * - setup at global routing before timing repair
     - -363.1 ps (no repair then), TNS -68.1 ns
     - -247.7 ps, TNS -55.3 ns, 923 endpoints
     - -197.3 ps, TNS -52.0 ns, 875 endpoints
   * - setup after repair on global routes
     -
     - -134.5 ps, TNS -32.7 ns, 743 endpoints
     - -82.9 ps, TNS -22.7 ns (after hold repair)
   * - hold at FF on global routes, before and after repair
     - -101.4 ps
     - -53.8 ps, repair stopped at -36.5 ps
     - -97.9 ps, -65.0 ps after 1,491 buffers

In ``f2`` the worst setup path after repair was the load cancel into
``issue.kill_q[3]``, and the counter path into ``csr.event_q`` was worst before
it (C-2 removes that class). In ``g`` the D1 path into
``gen_queue[0].queue.stage_wake[3]`` is worst. Hold in ``g`` stalls on the
``disp_*`` inputs into the link registers of the dispatch groups, whose gated
subtrees still arrive late, so the input paths from the port need delay that
repair did not find::

    [INFO RSZ-0046] Found 1659 endpoints with hold violations.
        0 | ... | -97.930 | -4213.999 | dispatch.gen_group[0].gen_slot[2].gen_links.feeds2[1]$_DFF_P_/D
    final | ... | -65.007 |  -243.988 | dispatch.gen_group[0].gen_slot[2].gen_links.feeds1[1]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The first ``f2`` attempt stopped with ``[ERROR EST-0104] inconsistent parasitics
state`` when timing repair ran after the late clock leaf step, as ``repair_design``
had in the last session. The repair now runs before that step.

Clock pin slew step (not kept)
------------------------------

``g`` also tried a clock pin slew step on the global routes: a leaf whose clock
pins saw more than 60 ps at SS got a larger buffer, or, at BUFx24 already, a
second buffer beside those registers. It split eight leaves, all below dispatch
group gates. The extra buffer made them late, the late leaf step then fed them
from the gates' roots, and the incremental route after it ended in congestion::

    Clock slew: 0 leaf buffers upsized, 8 leaves split
    Late leaf clock_split_432612: 8 registers 72.9 ps after the mean, fed from clknet_0_dispatch.gen_group\[1\].gen_slot\[0\].control_clk
    [ERROR GRT-0116] Global routing finished with congestion.

The step was taken out again. On the second full pass the same logic, run on
the extracted database, split seven leaves and upsized two; the leaves that
miss are long routes below BUFx24 leaf buffers, which the tree has to avoid
when it clusters the sinks rather than a repair afterwards.

Grid, port buffers and the late leaf step
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - h
     - h2 (no late leaf step)
   * - setup after the tree's repair, hold there
     - -52.6 ps, +10.0 ps (641 scan input buffers, 2,140 hold buffers)
     - same tree
   * - setup at global routing before repair
     - -186.1 ps, TNS -42.4 ns, 881 endpoints
     - the same
   * - after setup repair, after hold repair
     - -76.5 ps, then -147.9 ps (1,174 hold buffers)
     - the same
   * - hold before and after repair
     - -122.3 ps, -81.8 ps
     - the same
   * - after the late leaf step (35 leaves)
     - setup -178.6 ps, hold -117.8 ps, TNS -39.6 ns
     - not run

Both runs repeat exactly up to the late leaf step, and that step now costs 31 ps
of setup and 36 ps of hold, so it was taken out of the flow. In ``h`` hold
before repair started 24 ps worse than in ``g`` on the same class (inputs into
the dispatch link registers), and the hold buffers then cost 71 ps of setup. These runs
cannot tell whether the grid or the port buffers caused that. The port buffer
move was not kept. The grid's trial alone read 45 ps worse setup and 40 ps
better hold than the main line of the last session (``power_grid_trial.rst``),
and it stays, since the specification puts the supply on M8 and M9.

Clock trunk on M6 and M7
------------------------

With the clock range at M6 to M7 the ``f2`` tree (without the write port per
pair) still had overflow after 36 extra passes of the global router and was
stopped. The ``g`` tree, with the write port per pair, finished::

    [INFO GRT-0018] Total wirelength: 1179807 um      (1,085,755 um with M4 to M7)
    M6  407003  82557  20.28%  0 / 0 / 0
    M7  405515  23930   5.90%  0 / 0 / 0
    [INFO GRT-0303] Global routing runtime = 00:27:30
    worst slack max -1181.6                            (-197.3 with M4 to M7)
    tns max -992641.9

No overflow, but the trunk nets detour around the predictor columns and every
register behind them is clocked late. This is the third attempt at the trunk
rule that misses; the row in ``signoff/pending`` keeps the routed figure of the
second pass.

Tree wire model and slew limit
------------------------------

The third full pass (3e9698d, ``third_full_pass.rst``) read its global routes
before detailed routing started. Its worst hold path at FF ran from one
dispatch slot to the next along a scan chain, and the capture clock came
through a level of the clock gate tree whose buffer drove 15 cluster buffers
over a quarter of the die::

    clkbuf_2_3_0_clk/Y (BUFx24)          fanout 15, 101.8 fF
    clkbuf_leaf_20_clk/A                 slew 291.8 ps, wire 97.8 ps
    -51.3   slack (VIOLATED)             dispatch.gen_group[0].gen_slot[5].control[13]/SI

The tree builder had sized that route with the M6 wire model and the buffer's
Liberty slew limit of 320 ps, while the router put it on M4 to M7. Two trials
started from the pass's placement (``3_place.odb``), built the tree again and
went to global routing with two threads each:

* ``k``: the M5 wire model for clock nets and a slew of 60 ps for the tree
  builder's characterization (``configure_cts_characterization -max_slew``),
  the clock pin limit at the slow corner.
* ``k2``: the same with clock gate clusters of at most 30 um in place of
  67.2 um.

.. list-table::
   :header-rows: 1

   * - figure
     - third full pass
     - k
     - k2
   * - setup after the tree's repair, hold there
     - -54.3 ps, +10.0 ps
     - -54.8 ps, -28.2 ps (repair stalled on a predictor read address)
     - -54.6 ps, +10.0 ps
   * - scan input buffers, hold buffers at the tree
     - 646 and 2,261
     - 695 and 2,360
     - 592 and 2,478
   * - global route overflow, wire length
     - 0, 1,090,919 um
     - 0, 1,091,364 um
     - 0, 1,092,364 um
   * - setup at global routing before repair
     - -227.4 ps, TNS -62.8 ns, 921 endpoints
     - -190.3 ps, TNS -47.0 ns, 839 endpoints
     - -226.0 ps, TNS -59.3 ns, 888 endpoints
   * - after setup and hold repair there
     - -103.8 ps, TNS -44.1 ns
     - -70.8 ps, TNS -16.6 ns
     - -204.8 ps, TNS -38.8 ns
   * - hold before and after repair, buffers
     - -72.3 ps, -51.3 ps, 2,921 buffers
     - -41.9 ps, -1.2 ps, 1,028 buffers
     - -85.5 ps, +1.3 ps, 1,030 buffers
   * - ``clk`` at SS: mean, latest, skew
     - 411.7, 499.5, 139.4 ps
     - 404.0, 465.5, 110.0 ps
     - not read
   * - clock pins over 60 ps at SS, worst
     - 98, 138.3 ps
     - 92, 115.3 ps
     - not read

The arrival table and the worst setup endpoints come from
``scripts/timing_snapshot.tcl`` on each ``5_1_grt.odb`` with global-route
parasitics, and the clock pin slews from a short probe of every register
clock pin on the same databases. ``k`` gains 33 ps of setup and 50 ps of hold
at global routing and meets the own skew and insertion bars there
(117.6 ps and 470.4 ps), so the flow now builds the tree that way. Smaller
gate clusters (``k2``) lengthened the gate tree and lost setup in the hold
repair, so they were not kept. The worst paths of ``k`` are D1 into
``stage_wake`` (-70.8 ps from ``dispatch.slot_ptr``) and ``lsu_cancel`` into
queue 4 (-61.9 ps, three buffer levels with fanouts of 25, 33 and 64 and
38 to 43 ps of wire each). ``k`` is still 12 ps outside the 5% rule, so it
was not detail-routed. Clock pin slew improves little. The worst pin, in
``dispatch.gen_group[1].gen_slot[2]``, sits under a dispatch slot gate.

Scan input hold and a fanout limit
----------------------------------

The third pass's hold misses at sign-off were all scan inputs in the dispatch
groups, and hold repair on its global routes had stopped at -51.3 ps on them.
Repair weighs a hold buffer against the setup slack of the whole driving net,
and the chain predecessor of each of those inputs also drives failing setup
paths. Trial ``si`` routed the tree database of ``k`` again with three threads
and, after hold repair, put a BUFx2 in front of every scan input still under
hold, in rounds (``flow/scan_hold.tcl``, now ``flow/hold_pins.tcl``)::

    [INFO RSZ-0032] Inserted 1028 hold buffers.
    Scan input hold after repair: 2 buffers
    worst slack max -70.8
    worst slack min 1.2                     (-1.2 in k)

Setup did not move, and the flow now takes the step.

Trial ``k3`` started from the third pass's global placement with a fanout
limit for repair, to give the ``lsu_cancel`` tree smaller stages. With a limit
of 16 the repair inserted 2,766 buffers on 1,481 nets, with 24 it inserted
1,184 on 711, and both stopped in detailed placement on one padding violation
left by the improver (DPL-0033). Neither reached the tree, so the limit was
not judged and not kept.

Levels across the clock gates
-----------------------------

The gated dispatch registers are the latest of the tree (465.5 ps at SS on
the global routes of ``k``) and the entry registers the earliest (355.5 ps).
Trial ``bl`` built the tree of ``k`` again from the third pass's placement with
``-balance_levels`` added to the tree builder's arguments. The builder
answered ``[WARNING CTS-0132] -balance_levels is obsolete.`` and built the
same tree: every tree message and the skew report after the tree (clk 177.0
to 411.6 ps on placement parasitics) matched ``k`` exactly. The trial was
stopped after the tree and nothing was kept.

Not run
-------

Detailed routing, extraction and sign-off of any of these trials. The
``f2`` hold repair was stopped at 320 iterations when memory ran short on the machine.
