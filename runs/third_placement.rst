Third placement with the kill selects kept
==========================================

Commit d205c9f keeps every select by the load kill bits as its own cell group
(a small module with ``keep_hierarchy``), so that ``lsu_cancel`` meets one AND
with a registered bit and then only the final multiplexer before the flops.
The flow was the same as in the second placement, with eight threads.

.. list-table::
   :header-rows: 1

   * - figure
     - second placement
     - third placement
   * - cells after synthesis
     - 71,237
     - 79,678
   * - cells placed, SLVT share
     - 75,435, 13.7%
     - 84,475, 13.6%
   * - core
     - 207.36 x 129.60 um
     - 210.82 x 131.76 um
   * - SS setup WNS / TNS, global placement
     - -235.8 ps / -117.7 ns
     - -107.2 ps / -46.7 ns
   * - SS setup WNS / TNS, after placement repair
     - -150.5 ps / -50.5 ns
     - -6.8 ps / -0.24 ns
   * - FF setup WNS, hold WNS (ideal clocks)
     - +54.5 ps, 0.0 ps
     - +124.9 ps, +0.1 ps

The placed slack is within the 59 ps (5% of the period) that the plan allows
at this stage. Paths at SS after the repair, grouped by start and end point::

    inputs:    -0.5     1  lsu_cancel[*] -> csr.event_q[*]/D
    registers: -6.8    88  dispatch.slot_ptr[*] -> gen_queue[*].queue.view[*]/D
               -5.8     3  dispatch.slot_ptr[*] -> csr.event_q[*]/D
               -4.7     3  dispatch.slot_ptr[*] -> gen_queue[*].queue.ready[*]/D

The wakeup and select loop, from a queue's grant register through the tag
multiplexer, the bus, another queue's comparators, the pick and back to a
grant register, has +64.3 ps (gen_queue[0].queue.grant_q[11] to
gen_queue[1].queue.grant_q[8]). The worst ``lsu_cancel`` paths (review case
DR-11) end at the registered event count (-0.5 ps), the copy's other-source
bit (+0.3 ps), the S+3 confirm (+1.0 ps) and the issue valid (+1.6 ps).

The keep costs about 8,400 cells and 700 um2 after synthesis (79,678 cells and
12,564 um2 with the macros, against 71,237 and 11,850). ``scripts/check_floorplan.tcl`` passed on the repaired
database (48.4% utilisation, legalised, padding on the 75 padded masters in
use). Clocks are still ideal, so hold and the port budgets against the mean
clock arrival are judged only after the tree.
