Flow changes trial
==================

A run of the main line to global routing, to see the dispatch split and the
flow changes after the second full pass together: the RTL of 5ee210c, the flow
of 73e1a2f (register file leaf buffers, scan input hold buffers, late clock
leaves), the predictor pairs as in the plan and clock nets on M4 to M7. It ran
from a clean clone with eight threads and stopped after global routing.

The first attempt stopped in global routing::

    Late leaf clkbuf_leaf_40_dispatch.gen_group\[0\].group_clk: 7 registers 68.9 ps after the mean, ...
    repair_design -verbose
    [ERROR EST-0104] inconsistent parasitics state

The late leaf step ran ahead of the slew repair, and ``repair_design`` could not
work on the parasitics that its incremental routes left. Its second round also
took 28 leaves of one dispatch group gate up to the gate's root net. The step
now runs once, after the slew repair (commit of this record), and the second
attempt from the same tree finished.

.. list-table::
   :header-rows: 1

   * - figure
     - dispatch split trial
     - this trial
   * - placement repair, SS setup
     - -29.1 ps, TNS -4.3 ns
     - -22.7 ps, TNS -2.1 ns
   * - after the tree's repair (placement parasitics)
     - -78.9 ps, 535 endpoints
     - -79.8 ps, 547 endpoints
   * - hold buffers, hold WNS where repair stopped
     - 6,571, -32.0 ps (a scan input)
     - 8,481 in front of scan inputs and 2,104 from hold repair, -27.2 ps (TNS
       -0.5 ns, predictor read address)
   * - cells after global-route repair
     - 96,568
     - 100,678
   * - late clock leaves fed from one level higher
     - none (step not in that flow)
     - 86
   * - global route overflow, wire length
     - 0, 1,137,743 um
     - 0, 1,120,877 um
   * - SS setup on global-route parasitics (sign-off's func constraints)
     - WNS -454.7 ps, TNS -137.8 ns, 941 endpoints
     - WNS -363.1 ps, TNS -68.1 ns, 890 endpoints
   * - FF hold on global-route parasitics
     - WNS -140.4 ps, TNS -31.4 ns
     - WNS -101.4 ps, TNS -78.6 ns, 1,757 endpoints

The worst classes::

    (endpoints, WNS ps, TNS ns, start -> end)
    slow max
     56  -363.1  -15.8  dispatch.gen_group[*].data[*] -> gen_queue[*].queue.stage_wake[*]
      8  -321.4   -1.7  dispatch.gen_group[*].data[*] -> csr.event_q[*]
     96  -241.7  -14.5  dispatch.gen_group[*].data[*] -> gen_queue[*].queue.stage_entry[*]
    fast min
    177  -101.4   -8.2  predictor.pred_index[*] -> dispatch.gen_group[*].data[*]
    552   -95.7  -30.9  disp_op[*] -> dispatch.gen_group[*].data[*]
     94   -96.3   -5.3  disp_src1_tag[*] -> dispatch.gen_group[*].data[*]

Setup is the best of any run so far at global routing, and every setup miss
starts at the dispatch buffer. Hold now misses mostly at the dispatch group
registers, which the tree still clocks late on the global routes: the inputs
and the predictor index registers that feed them arrive too early for those
registers. The scan input buffers cost 8,481 cells, about twice what they took
when tried after the general hold repair (4,495), so their order against the
general repair should be judged again.
