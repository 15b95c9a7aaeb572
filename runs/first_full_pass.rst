First full pass
===============

The first run of the whole flow, from the synthesis of the third placement
(RTL of d205c9f, 79,678 cells) through scan, the clock tree and routing to GDS,
with eight threads up to the tree. The scoreboard edit of commit 4c51cea came
after synthesis; it selects on the valid instead of shifting it, which is the
same logic in two states, so the netlist was not synthesized again.

Scan
----

``flow/scan_replace.tcl`` turned the 9,388 flops into SDFH after the
floorplan, and ``flow/scan_stitch.tcl`` stitched 16 chains after global
placement::

    Scan stitching: 9388 flops in 16 chains, 2 clocks, 1 lockup latch(es)

Twelve chains hold 587 flops and four hold 586. ``scripts/scan_shift_sim.sh``
flushed every chain of the netlist written from the repaired placement
(3_6): 16 chains pass, 586 to 587 flops, 9,388 of 9,388. The lockup net of
this run carries the name of its latch (``scan_lockup_0``), which Verilog tools
reject; the stitch script now names it ``scan_lockup_0_q``, and the net was
renamed to that in this run's database before global routing.

The SDFH flops cost timing at global placement (WNS -218.0 ps against -107.2 ps
without scan). Placement repair brought it to -32.8 ps (TNS -6.7 ns, 427
endpoints), worst at ``dispatch.slot_ptr`` to ``gen_queue[*].queue.view`` and
``csr.event_q``, the same paths as in the third placement.

Clock tree
----------

The stock tree builder gives the 202 clock gates a tree of their own::

    [INFO CTS-0011]  Clock net "clk" for macros has 202 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 3677 sinks.

It balances the flops behind the gates against the free flops well. A trial
tree on the global placement gave arrivals at the flop clock pins of 404 to 472 ps
behind gates and 447 to 490 ps for free flops (SS, placement parasitics). The
gates themselves are clocked at 237 to 384 ps, so a gate's enable has about
130 ps less than a flop's data. The enables of the entry field gates come from
the dispatch write selection, the longest path of the design, and after the
tree they missed by up to 201 ps.

A trial moved every gate onto the nearest net one level above the leaf
buffers. The gates were then clocked at 373 to 403 ps, but the added load
slowed those nets, the flops behind gates arrived at up to 597 ps, and the
worst slack fell to -241 ps. The trial was dropped (not committed).

``aclk`` clocks 107 flops and its tree came out about 300 ps shorter than
that of ``clk``. ``flow/cts.tcl`` now adds buffers at its root until the mean
arrivals agree (16 stages, 422.7 ps against 425.4 ps). The register file clock
pins are taken off before the tree and join the nearest leaf net after it, 3.5
to 19 um from its driver.

Repair after the tree
---------------------

The tree was built three times, with the same tree and different repair.

1. Unbounded setup repair, then hold. The setup pass ran for 35 minutes and
   was stopped at iteration 1,708, with the worst slack stuck near -54 ps::

          0* | ... | -201.559 |   -67610.4 |   -37235.4 |    871 | gen_queue\[2\].queue.g_entry\[11\].u_field_gate.gate/ENA
        1708* | ... |  -53.794 |   -32611.2 |   -23184.6 |    871 | csr.event_q\[28\]$_SDFF_PN0_/D

2. Setup bounded at 600 iterations. The pass ended by itself (final WNS
   -55.6 ps, 711 endpoints left). Hold repair then found 5,804 endpoints,
   nearly all scan inputs, where a chain hop has no logic and any skew at FF is
   a miss. It stalled at -65.6 ps on ``predictor.pred_index[68]/SI`` after 6,300
   buffers and was stopped.
3. Hold bounded at 2,000 iterations as well. The bound did not act, and the
   pass ran to its end::

          final | ... |  -55.623 |   -31224.3 |   -21657.8 |    711 | ...swap_q$_DFF_P_/D
          final |       0 |    6902 |            0 |    +3.4% | -65.623 | -10796.810 | predictor.pred_index[68]$_DFF_P_/SI
        [WARNING RSZ-0064] Unable to repair all hold checks within margin.
        [INFO RSZ-0032] Inserted 6902 hold buffers.

Timed afterwards in a session of its own, with the functional constraints as
sign-off reads them (``scan_en`` at 0) and placement parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - hold TNS (ns)
   * - SS
     - -81.8
     - -26.4
     - -69.7
     - -19.5
   * - FF
     - +38.6
     - 0.0
     - -84.2
     - -67.7

The worst setup paths end at ``csr.event_q[48..50]`` and at the queue view and
ready registers, from the dispatch slot pointers. The worst hold paths end at
scan inputs of the dispatch group registers, which sit behind their clock gates
and so are clocked later than the flops that feed their chain hops. After the
tree there are 94,372 cells (16.4% SLVT) and 12,740 um2 of standard cells,
against 85,444 cells and 11,586 um2 after placement repair.

Global routing
--------------

The first global route kept clock nets on M6 and M7 (``set_routing_layers
-clock M6-M7``). The router applies that range to every one of the 1,482 clock
nets, leaf nets included, and after 90 extra passes, with the non-default rules
taken off one clock net after another, it had not removed the overflow; it was
stopped. The same database with clock nets on M4 to M7 routed in 12.5 minutes
with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              690450        420957           60.97%             0 /  0 /  0
    M3              909809        520776           57.24%             0 /  0 /  0
    M4              709493        323017           45.53%             0 /  0 /  0
    M5              694614        223686           32.20%             0 /  0 /  0
    M6              412391        112827           27.36%             0 /  0 /  0
    M7              411121         40975            9.97%             0 /  0 /  0
    Total          3827878       1642238           42.90%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1151296 um

``flow/route_pre.tcl`` now sets M4 to M7 for clock nets. Keeping the trunk
alone on M6 and M7 needs a layer range for the trunk nets only, which the
router does not offer as a setting; until then the trunk rule stands open and
``scripts/check_layout.tcl`` judges it.

On global-route parasitics, without repair at this stage, the slow corner fell
to WNS -529.6 ps (TNS -727.7 ns); FF hold was -73.4 ps. The worst path starts at
``scoreboard.marked[115]``, whose SDFHx1 drives 60.4 fF with a 791 ps slew.
Repair of slew and capacitance on the global routes (``flow/route_post.tcl``)
was added, and the route was run again through the flow::

    [INFO RSZ-0034] Found 249 slew violations.
    [INFO RSZ-0036] Found 8 capacitance violations.
    [INFO RSZ-0038] Inserted 416 buffers in 249 nets.

It again reached zero overflow. On its global-route parasitics the slow corner
is at WNS -317.1 ps, TNS -296.0 ns, against -81.8 ps on placement parasitics
after the tree; FF setup is +16.1 ps and FF hold -73.4 ps (TNS -32.0 ns). The
worst path runs from ``dispatch.gen_group[0].data`` to
``gen_queue[0].queue.view``, the dispatch write, with gates of 70 to 370 ps on
loaded nets. Placement estimates were thus some 235 ps optimistic for these
paths; the next pass needs timing repair on global-route parasitics and the
RTL changes below.

What was not done
-----------------

Detailed routing was started from this global route with 14 threads and ten
passes at most. Its first pass took about 20 minutes and left markers::

    [INFO DRT-0199]   Number of violations = 46950.

The second pass took 25 minutes, ran at up to 35 GB and left 12,323 markers.
The run was stopped there, before the session's work was landed, so
there is no routed database, GDS, extraction, hand-off view or full sign-off
run from this pass. ``make signoff`` and the views were therefore not run end
to end; the own checks ran on their development inputs only (scan shift
simulation on the placed netlist of this pass, layout checks on earlier
databases).

Next steps
----------

* RTL, with this record as the reason under the freeze: give the entry field
  clock gates an enable that is registered a cycle ahead of the write, and take
  the event counts after the event register instead of before it, so that
  neither the gates' early clock nor the count adders sit on the dispatch
  write path.
* Clock trunk nets on M6 and M7 by a per-net layer range, leaf nets on the
  signal layers.
* Setup and hold repair on global-route parasitics; hold on scan hops by
  ordering the chains with the clock-gate groups in mind.
