Load cancel tree trial
======================

Each ``lsu_cancel`` bit is ANDed with the load valid of two cycles ago
(``bus_kill[6]`` and ``bus_kill[7]``), and the AND output drives the kill pins
of every ``iq_kill_select`` in the eight queues, 571 and 2,147 pins. Placement
repair buffered both nets as chains grown from the AND at the east edge. At
global routing on the third pass's placement (closure-grt-si) the paths from
``lsu_cancel`` were the largest class of failing setup endpoints, 505 of them
with 14.1 ns of the 16.6 ns TNS (340 ``view`` and 68 ``ready`` registers, 44
``stage_wake``). The worst one reached its kill select through three buffers
with fanouts of 25, 33 and 64::

    1254.5 v _132413_/Y (AND2x6_ASAP7_75t_SL)
    1286.4 v place23888/Y (BUFx12f)        fanout 25, 47.4 fF
    1324.5 v place23877/A                  wire 38.1 ps, slew 117.7 ps
    1408.1 v place23876/Y (BUFx10)         fanout 64, 58.1 fF
    1451.0 v gen_queue[4].queue.u_wake_select/_698_/A    wire 42.9 ps
     -67.8   slack (VIOLATED)              gen_queue[4].queue.view[494]/D

Its capture flop is clocked at 340.1 ps, 59 ps ahead of the mean arrival
(399.4 ps) from which the input delay counts.

Fix
---

The trial step (``flow/cancel_tree.tcl`` on its own branch, commit 55841ee)
runs as the hook in front of setup repair after
detailed placement. For each kill net it finds the AND from the port, removes
the placement buffers behind it and buffers the kill pins again:

* Pins whose required time is more than 30 ps ahead of the net's median stay on
  the AND (58 and 89 pins, mostly in the check and steer selects). Setup repair
  buffers them next.
* The others are split by location into leaves of at most 14 pins (BUFx6f) and
  a second level of at most 12 leaves (BUFx12f), each buffer at the centre of
  its group.
* One BUFx12f root beside the AND drives the second level. It hangs on a copy of
  the AND, so that the early pins do not load the tree.
* Detailed placement with the flow's padding and a placement check follow.

The step reports::

    Cancel tree on bus_kill\[6\]: 571 kill pins, 58 early, 41 placement buffers removed, 3 levels of 42 buffers
    Cancel tree on bus_kill\[7\]: 2147 kill pins, 89 early, 130 placement buffers removed, 3 levels of 161 buffers
    Cancel tree: 203 buffers

Trial
-----

The run (commit 55841ee) started from ``3_5_place_dp.odb`` of the third full
pass and ran placement repair, the clock tree and global routing with four
threads on a shared machine. The comparison is closure-grt-si, which is the
main flow on the same placement. The cancel figures come from
``report_checks -from [get_ports lsu_cancel*]`` and ``find_timing_paths`` on
each ``5_1_grt.odb`` with global-route parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - closure-grt-si
     - cancel tree
   * - build folder
     - ``trial_si_build`` (tree of ``trial_k_build``)
     - ``ct_build``
   * - setup after placement repair (ideal clocks)
     - -13.7 ps, TNS -0.09 ns
     - -21.7 ps, TNS -1.93 ns
   * - setup after the tree's repair
     - -54.8 ps
     - -58.1 ps
   * - setup at global routing before repair
     - -190.3 ps, TNS -47.0 ns, 839 endpoints
     - -169.9 ps, TNS -44.9 ns, 842 endpoints
   * - setup after setup and hold repair there
     - -70.8 ps, TNS -16.6 ns
     - -68.2 ps, TNS -15.7 ns
   * - hold at FF after repair, hold buffers
     - +1.2 ps, 1,028
     - +3.0 ps, 1,200
   * - failing cancel endpoints, worst, TNS
     - 505, -67.8 ps, -14.1 ns
     - 375, -62.4 ps, -11.7 ns
   * - overflow, wire length
     - 0, 1,091,364 um
     - 0, 1,095,307 um
   * - cells and cell area after global routing
     - 94,948, 13,188.8 um2
     - 95,279, 13,230.7 um2

The worst cancel path now runs from ``lsu_cancel[0]``::

    1246.2 v _103434__tree/Y (AND2x4_ASAP7_75t_SL)
    1267.7 v cancel_tree27277/Y (BUFx16f)  fanout 2, 27.1 fF
    1310.8 v rebuffer27473/A               wire 43.1 ps, slew 130.0 ps
    1417.0 v rebuffer28017/Y (BUFx10)      fanout 8, 29.3 fF
    1479.0 v clone31455/Y (BUFx4)          fanout 7
     -62.4   slack (VIOLATED)              gen_queue[2].queue.view[295]/D

Repair reworks the tree at every stage. On this path the root is the only
buffer of the tree that is left, and the kill select is driven through three
buffers and a clone that repair added. The capture flop is again clocked 46 ps
ahead of the mean. We read the gain as small: 130 fewer failing cancel
endpoints and 2.6 ps of WNS at global routing, for 8 ps of WNS and 1.8 ns of TNS
lost after placement repair.

The step is not in the main line. Its 2.6 ps at global routing are small
against the 37.7 ps that the useful skew gives the same placement
(``useful_skew_trial.rst``), which also reaches the capture clocks that the
tree cannot, and it loses setup after placement repair.

Variants not kept
-----------------

All started from the same placement and were read after placement repair, two
of them also at global routing.

* All pins in one tree of leaves of 14, a second level of 12 and levels of 4 up
  to a root at the centre of the pins: -100.6 ps after placement repair. The
  check selects beside the AND, which need the cancel first, sat four levels
  down, and repair rebuffered the tree to reach them.
* Early pins in a tree of their own, rooted at their centre or beside the AND:
  -27.5 to -72.2 ps there.
* The tree of the first variant with the early pins left on the AND: -25.8 ps
  there, but -120.1 ps and TNS -32.7 ns at global routing.
* The same with the tree on a copy of the AND: -23.1 ps there, -88.6 ps and TNS
  -35.1 ns at global routing.
* The kept tree with ``repair_design`` in the hook: -73.8 ps and TNS -22.6 ns
  after placement repair.
* ``set_dont_touch`` on the tree's nets or buffers, to keep repair to sizing:
  placement repair stopped on ``ODB-0370``, ``ODB-0372`` or ``ODB-0373``, where
  it connected or disconnected a pin of a dont_touch net or instance.

Not checked
-----------

Detailed routing, extraction and sign-off of the trial were not run, and the
early-pin margin of 30 ps was not swept. The 30 ps were taken from the spread
of required times at the kill pins after placement repair. The SLVT share was
not read again (the tree's 203 buffers are SLVT). The shift mode and the fast
corner's setup were not read.
