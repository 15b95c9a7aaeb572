Write stage trial
=================

The first run of the RTL with the write stage (commit c6fc8c6, the same RTL as
0c22d18 on the main line), from synthesis through the tree to global routing,
with four threads, in a build folder of its own. It was stopped before detailed
routing, because it answers one question: what the D1 paths do once the entry
write has moved to D2.

Synthesis and placement
-----------------------

Synthesis gave 77,389 cells. The write stages add 856 flops (107 per queue),
so scan stitched 10,244 flops::

    Scan stitching: 10244 flops in 16 chains, 2 clocks, 1 lockup latch(es)

This synthesis was the first with ``SCAN_SHIFT_TIMED`` set, so the flow's
constraints left ``scan_en`` free with the catch-all input budget. Every scan
enable then had a setup path at the core clock, and these led the placement
reports::

    slow setup wns -112.5 ps tns -439621.0 ps     (global placement)
    gen_queue[0].queue.g_entry[0].src1_tag_q[2]$_DFF_P_/SE ... -112.49 (VIOLATED)
    slow setup wns -40.3 ps tns -120260.1 ps      (placement repair)

After the tree the first repair iteration was led by the clock gate test
enables::

    0* | ... | -283.493 | -29951.4 | -630172.8 | 10895 | dispatch.gen_group\[0\].group_gate.gate/SE

No mode has such a path: the functional mode holds ``scan_en`` low and the
shift mode times it at 100 MHz. The tree step was stopped, the flow
constraints now drop setup from ``scan_en`` (commit cb3456e), and the tree was
built again from the same placement. Timing-driven placement and placement
repair of this run had still worked on those paths, so its placement is not a
fair measure of the RTL.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass (RTL of d205c9f)
     - write stage trial
   * - setup after the tree's repair (flow constraints, placement parasitics)
     - -55.6 ps, 711 endpoints
     - -76.1 ps, 873 endpoints
   * - hold buffers, hold WNS where repair stopped
     - 6,902, -65.6 ps
     - 7,205, -63.2 ps
   * - cells after the tree
     - 94,372
     - 93,986
   * - global route overflow, usage, wire length
     - 0, 42.9%, 1,151,296 um
     - 0, 42.3%, 1,133,061 um
   * - SS setup on global-route parasitics (sign-off's func constraints)
     - WNS -317.1 ps, TNS -296.0 ns, 1,977 endpoints
     - WNS -523.5 ps, TNS -195.1 ns, 1,269 endpoints
   * - FF hold on global-route parasitics
     - WNS -73.4 ps, TNS -27.7 ns, 2,123 endpoints
     - WNS -503.8 ps, TNS -126.8 ns, 2,569 endpoints

The entry state, the entry gate enables and the age matrix no longer appear
among the misses, and the total setup miss fell by a third. The worst classes
now end at the write stage and at the scoreboard clear, both fed from the slot
pointers of the dispatch buffer::

    (endpoints, WNS ps, TNS ns, start -> end)
    256  -523.5  -100.2  dispatch.slot_ptr[*] -> scoreboard.marked[*]
     96  -366.3   -25.9  dispatch.slot_ptr[*] -> gen_queue[*].queue.stage_entry[*]
     56  -332.0   -15.4  dispatch.slot_ptr[*] -> gen_queue[*].queue.stage_wake[*]
    355  -103.4   -23.7  lsu_cancel[*] -> gen_queue[*].queue.view[*]

The worst path takes about 1,610 ps from ``dispatch.slot_ptr[1]`` through two buffer
trees of fanout 24 and 27, the same-group tag compare (XNOR, AND4, AND3) and the
scoreboard clear select, with three BUFx12 wire repeaters near its end. The
steering and readiness of D1 alone are longer than the cycle on this
placement.

The hold figure is new. The read clock of ``predictor.copy[3]`` arrives at
817.5 ps at FF against about 240 ps at the input registers, so the predictor
index inputs miss hold by up to 504 ps. The register file clock pins were
attached to leaf nets 5.7 to 22.4 um from their drivers, as in the first full
pass, where this path missed by 73 ps. The cause is not found yet.

Second trial with the corrected constraints
-------------------------------------------

The same RTL was run again from synthesis at commit 6b9b1b0, with the flow's
false path on ``scan_en`` setup in place from the start (build folder of its
own, four threads, stopped after global routing).

.. list-table::
   :header-rows: 1

   * - figure
     - first trial
     - second trial
   * - global placement, SS setup (flow constraints)
     - -112.5 ps, TNS -439.6 ns (scan enable paths)
     - -163.8 ps, TNS -45.1 ns
   * - placement repair, SS setup
     - -40.3 ps, TNS -120.3 ns (scan enable paths)
     - -16.8 ps, TNS -1.8 ns
   * - after the tree's repair (placement parasitics)
     - -76.1 ps, 873 endpoints
     - -72.6 ps, 777 endpoints
   * - hold buffers, hold WNS where repair stopped
     - 7,205, -63.2 ps
     - 7,527, -56.0 ps
   * - cells after the tree
     - 93,986
     - 93,550
   * - global route overflow, usage, wire length
     - 0, 42.3%, 1,133,061 um
     - 0, 41.96%, 1,120,947 um
   * - SS setup on global-route parasitics (sign-off's func constraints)
     - WNS -523.5 ps, TNS -195.1 ns, 1,269 endpoints
     - WNS -452.3 ps, TNS -215.1 ns, 1,300 endpoints
   * - FF hold on global-route parasitics
     - WNS -503.8 ps, TNS -126.8 ns, 2,569 endpoints
     - WNS -94.3 ps, TNS -32.6 ns, 2,065 endpoints

``scan_en`` is buffered in this run (the router no longer warns about its
fanout). The predictor read clock arrives at 388.7 ps at FF, so the 817.5 ps
of the first trial came from that run and not from the RTL; the worst hold
is now -94.3 ps, from ``scoreboard.marked`` and the ``disp_*`` inputs into the
dispatch group registers.

The setup misses are still the D1 paths, now from the dispatch group
registers::

    (endpoints, WNS ps, TNS ns, start -> end)
    256  -452.3  -104.8  dispatch.gen_group[*].data[*] -> scoreboard.marked[*]
     56  -420.9   -20.8  dispatch.gen_group[*].data[*] -> gen_queue[*].queue.stage_wake[*]
     96  -412.4   -31.2  dispatch.gen_group[*].data[*] -> gen_queue[*].queue.stage_entry[*]

The worst path starts at a group register clocked at 561.0 ps, 151 ps after
the scoreboard register that captures it (410.1 ps). The group registers sit
behind the group clock gates, whose branch the tree builder left late. The
data part takes 1,409 ps: a BUFx2 driving 38.1 fF (214.5 ps slew) ahead of
the same-group tag compare, then the readiness and clear selects with three
long buffered wires.

Conclusions
-----------

* The write stage takes the entry write out of D1, as intended. It does not
  close D1 on its own: the dispatch group registers to the scoreboard clear
  and to the write stage still miss by 410 to 450 ps at global routing in the
  clean trial.
* About 150 ps of that is clock skew: the dispatch group registers, behind
  their clock gates, are clocked 151 ps after the registers they feed. The
  rest is the steering and readiness logic with its long wires, which needs a
  further split or moving the same-group compare and the scoreboard reads
  into D0.
* The 817.5 ps predictor clock of the first trial does not return in the
  second, so it is not a property of the RTL.
