Dispatch split trial
====================

The first run of the RTL with the slot comparisons in D0 and the scoreboard
clear register (branch commit 1e3d9bf, merged as 5ee210c), from synthesis to
global routing, four threads, in a build folder of its own. The flow was that
of 134eef9 with two changes under trial at the time: the centre predictor pair
split to the outer ends of its slot bands, and a leaf buffer of its own for
each register file (kept as d99439b). Clock nets were routed on M4 to M7. The
run was stopped after global routing.

Synthesis gave 80,690 cells against 77,389 for the write stage alone, and scan
stitched 210 more flops::

    Scan stitching: 10454 flops in 16 chains, 2 clocks, 1 lockup latch(es)

.. list-table::
   :header-rows: 1

   * - figure
     - write stage trial 2
     - dispatch split trial
   * - placement repair, SS setup (flow constraints)
     - -16.8 ps, TNS -1.8 ns
     - -29.1 ps, TNS -4.3 ns
   * - after the tree's repair (placement parasitics)
     - -72.6 ps, 777 endpoints
     - -78.9 ps, 535 endpoints, worst at ``issue.kill_q``
   * - hold buffers, hold WNS where repair stopped
     - 7,527, -56.0 ps (predictor read address)
     - 6,571, -32.0 ps (a scan input)
   * - global route overflow, usage, wire length
     - 0, 41.96%, 1,120,947 um
     - 0, 42.46%, 1,137,743 um (23 extra passes)
   * - SS setup on global-route parasitics (sign-off's func constraints)
     - WNS -452.3 ps, TNS -215.1 ns, 1,300 endpoints
     - WNS -454.7 ps, TNS -137.8 ns, 941 endpoints
   * - FF hold on global-route parasitics
     - WNS -94.3 ps, TNS -32.6 ns
     - WNS -140.4 ps, TNS -31.4 ns

The scoreboard clear is gone from the misses, and the D1 paths into the write
stage lost about 60 to 90 ps. The worst paths are now::

    (endpoints, WNS ps, TNS ns, start -> end)
     8  -454.7   -2.4  dispatch.slot_ptr[*] -> csr.event_q[*]
    48  -363.3  -15.3  dispatch.slot_ptr[*] -> gen_queue[*].queue.stage_wake[*]
     4  -363.0   -1.4  issue.set_tag[*] -> gen_queue[*].queue.stage_wake[*]
    96  -317.6  -22.4  dispatch.slot_ptr[*] -> gen_queue[*].queue.stage_entry[*]
    45  -235.4   -6.4  issue.set_tag[*] -> gen_queue[*].queue.issued[*]

The worst class counts the operations steered in D1 into the event registers,
an adder behind the whole steering chain. The D1 write-stage paths still
start at the head multiplexer and run through readiness and the steering
chain. The hold misses are at the register file inputs (the predictor write
port, -140.4 ps) and on scan inputs into the dispatch buffer.

Tree on the M5 wire model
-------------------------

The tree of this trial was built again from the same placement with the clock
wire estimated on M5 (``set_wire_rc -clock -layer M5``) instead of M6, since
clock nets route on M4 to M7, and taken to global routing the same way. It did
not help D1: setup -440.5 ps (TNS -100.6 ns), D1 into the write stage -440.4
ps, hold -197.2 ps at FF, and the latest dispatch group register clocked at
703.9 ps against a mean of 514.4 ps. The flow keeps the M6 model.

Conclusions
-----------

* The split removes the scoreboard clear from D1 and a third of the setup TNS.
  It does not close D1: the steering chain into the write stage still misses
  by 320 to 360 ps on global-route parasitics.
* The event count of steered operations should be taken from a register of
  the steered slots, one cycle later, rather than from the steering chain.
* The register file inputs miss hold by 140.4 ps here on global-route
  parasitics. On the write stage trial placement, with the tree built again
  and placement parasitics, the leaf buffers took the worst hold at the
  register file inputs from -88.1 ps (98 pins) to -49.7 ps (53 pins), and
  feeding them one level higher in the tree gave -33.4 ps but -46.2 ps of
  setup at the same inputs. Why the figure is so much worse at global routing
  in this run is not found yet.
