Second placement after the timing restructure
=============================================

The RTL of commit 06c18aa (entries updated from an S+3 register, event counts
registered, scoreboard marks from the bus history, a dispatch pointer copy per
slot, kill-dependent results worked out for the four kill cases) was taken
through synthesis, global placement, repair_design, detailed placement and a
setup repair after placement (commit cc06611, eight threads). Synthesis needed
``-noshare``, because Yosys's SAT-based sharing pass ran for over 20 minutes on
the kill-case multiplexers.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement (16 entries)
     - second, global placement
     - second, after placement repair
   * - cells
     - 79,045 (synthesis)
     - 71,237 (synthesis)
     - 75,435 placed, 13.7% SLVT
   * - SS setup WNS
     - -532.1 ps
     - -235.8 ps
     - -150.5 ps
   * - SS setup TNS
     - -546.8 ns
     - -117.7 ns
     - -50.5 ns
   * - FF setup WNS
     - -149.5 ps
     - +31.5 ps
     - +54.5 ps

The core is 207.36 x 129.60 um (44.8% at the floorplan, 47.1% after repair),
and ``scripts/check_floorplan.tcl`` passed on the repaired database:
utilisation, pin sides, macro orientation, 506 reserved M6 tracks and 810 M7
tracks, and padding on the 75 padded masters in use.

The worst path is still the cancel::

    lsu_cancel[0] (765.0) -> input buffer -> NAND2 with load_own -> AND2 -> AND2
    -> AO21 -> AO33 -> OA21 -> AO21 -> AO222 -> OR3 -> OR5 -> 2 buffers
    -> AO21 -> OA21 -> gen_queue[1].queue.view[247]/D (1283.4)   slack -150.5

The RTL selects each kill-dependent value last, but abc folds those selects
into the logic ahead of them, so the cancel passes about ten gates. The worst
register path (dispatch.slot_ptr to a queue entry field) was about -82 ps. Hold was
not judged, because the clocks are still ideal.

Next: keep each kill select as its own cells so that the cancel meets only the
final multiplexer, then the clock tree.
