First placement of the full design
==================================

The complete RTL at ``ENTRIES`` = 16 was synthesized and placed on the designed
floorplan (commit 6eeb727 with the RTL of 0f461a9, eight threads). Synthesis gave
79,045 cells and 12,929 um2 including the 14 macros (10,833 flops, 258 clock
gates). The core came out at 214.3 x 133.9 um for 46% utilisation at 1.6:1, and
global placement reached 48.9%.

Timing after global placement, before any repair::

    slow setup wns -532.1 ps tns -546835.2 ps, hold wns 37.1 ps
    fast setup wns -149.5 ps tns -74131.4 ps, hold wns -4.8 ps

Grouped by start and end point, the failing paths were almost all from
``lsu_cancel``::

    -532.1     5  lsu_cancel[*] -> csr.counter[*].high_gate.gate/ENA
    -528.0    30  lsu_cancel[*] -> csr.counter[*].count_low[*]/D
    -515.3   480  lsu_cancel[*] -> gen_queue[*].queue.view[*]/D
    -498.7   256  lsu_cancel[*] -> scoreboard.marked[*]/D
    -466.7    12  lsu_cancel[*] -> predictor.pending_index[*]/D
    -392.5    96  lsu_cancel[*] -> gen_queue[*].queue.ready[*]/D
    -186.7   480  dispatch.head_ptr/QN -> gen_queue[*].queue.view[*]/D

The cancel arrives at 765 ps and about 300 ps went into buffering its fanout
before any logic. It reached the event counters, the scoreboard, the training
register and every entry field through the S+2 confirm and swap decision.

Cause and fix
-------------

The decision itself has to be made in the cancel's cycle, but only the output
valid bits, the kill bits and the entries' ready bits need it then. We changed
the RTL, the reference model and the specification together:

* event counts are registered once before the 48-bit adders;
* a broadcast marks the scoreboard when it leaves the three-cycle history, so
  every set comes from registered bits;
* the queue registers the S+2 outcome and frees, releases or swaps the entry at
  the end of S+3, with the credit in S+4 and training from the S+3 register;
* the dispatch head pointer is duplicated to cut its fanout.

The cell count also settled ``ENTRIES``. At 16 the design is 79,000 cells
against the 50,000 in the requirements, and the queues are about half of it, so
we chose 12, the nearest legal value.
