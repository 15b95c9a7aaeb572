Fifth full pass
===============

The fifth pass is the first routed run with the clock leaves across a
register file split and moved (C-15), design repair again after setup repair
on the global routes (C-16), the hold step for data inputs (C-12) and up to
twenty detailed-router passes. It ran from a clean clone of 1be5357 with
eleven threads::

    make signoff NUM_CORES=11 RECORD=1
    07:38 to 11:27 (the own checks' end)

It built the flow from synthesis to GDS, wrote the hand-off views, ran the
sign-off command in full with ``--record`` and ran the own checks. Nothing was
run by hand in between. Commit b6a8c44 later replaced two copies of the same
buffer-copy code by one procedure; its tree database is the same as this
pass's (``4_1_cts`` sha1 f5390b39 in both).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 5 min 14 s
     - 80,742 cells
   * - global placement
     - 4 min 35 s
     - 10,512 flops in 16 chains of 657, one lockup latch
   * - placement repair
     - 1 min 56 s
     - as the fourth pass (same placement database)
   * - clock tree and repair
     - 10 min 0 s
     - 2 leaves split and 11 leaf buffers moved to their flops; setup
       -59.9 ps; 689 scan input buffers, 2,441 hold buffers; 93,682 cells
   * - global routing and repair
     - 19 min 24 s
     - 0 overflow, 1,087,696 um; useful skew on 768 registers (284
       buffers); setup -147.3 ps before repair, -74.5 ps after; the second
       design repair found 5 slew pins and put 5 buffers on them, and none
       was left at the end; 1,046 hold buffers, 10 scan input
       buffers from the hold step; final -73.7 ps, TNS -25.0 ns, hold
       +0.9 ps (flow constraints)
   * - detailed routing
     - 2 h 18 min
     - 0 markers after the thirteenth pass (61,830, 20,707, 18,466, 2,399,
       694, 360, 159, 98, 90, 18, 10, 4, 0), 1,310,286 vias, 35.7 GB peak
   * - ECO (threshold voltage swaps)
     - a few minutes
     - extracted: setup -141.7 ps before, -91.5 ps after 2,428 swaps (TNS
       -22.5 to -6.8 ns in the flow's session), SLVT share 15.7%; hold
       -26.7 ps, -28.0 ps after
   * - fill, final report, GDS, views
     - about 20 min
     - 95,357 standard cells, 57.2% utilisation with taps, macros, fill and
       decap
   * - sign-off command, own checks
     - 16 min, about 15 min
     - below

Sign-off
--------

``signoff run signoff/capua_iq.toml --record`` (build/signoff/capua_iq)::

    SIGNOFF FAIL capua_iq (not signed off): 23 passed; failed: routing, lvs;
    open: slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Routing and LVS fail only on their pending rows, which no longer have a miss
under them: 0 opens, 0 shorts and 0 rule violations on 96,023 signal nets, and
no shape of the database missing from the GDS. Both rows are removed, and so
is the row of the own ``clk`` skew bar.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth full pass (6128d95)
     - fifth full pass (1be5357)
   * - setup ``func`` SS
     - -77.5 ps, TNS -8.8 ns, 505 of 22,555 endpoints
     - -91.5 ps, TNS -13.5 ns, 543 of 22,555 endpoints
   * - setup ``func`` TT, FF
     - +29.0 ps, +72.6 ps
     - +26.6 ps, +72.8 ps
   * - output setup at SS
     - +86.6 ps
     - +63.2 ps
   * - hold FF, TT, SS (both modes)
     - -17.9 ps at FF on one endpoint, +4.9 ps, +14.2 ps
     - -18.7 ps at FF on 86 endpoints (TNS -0.37 ns), -9.5 ps at TT on 8,
       +3.3 ps at SS
   * - port register skew at SS
     - 72.2 ps (13 of 2,346 over 58.8 ps)
     - 44.6 ps (none over)
   * - clock pin slew at TT
     - 190.4 ps (38 of 10,513 pins)
     - 73.6 ps (22 of 10,513 pins)
   * - own ``clk`` bars at SS (skew 117.6 ps, insertion 470.4 ps)
     - 119.0 ps, 345.0 to 464.0 ps
     - 90.1 ps, 346.8 to 436.9 ps
   * - slew and capacitance
     - 80 slew pins at SS (worst 487.3 ps), 36 at TT, 33 at FF
     - 35 slew pins at SS (worst 349.8 ps), 4 at TT, 4 at FF; no
       capacitance pin
   * - power of the workload at TT, static IR drop VSS and VDD
     - 51.8 mW; 1.58%, 1.93%
     - 51.7 mW; 1.59%, 1.90%
   * - routing check, DRC, LVS
     - 45 router markers; DRC pass; 5 shorts
     - pass; pass (258 rules on 62 of 308 windows); pass

The worst setup path is still D1 steering into the write stage::

    fail setup/func/SS: -0.091503 ns (at least 0),
         dispatch.slot_ptr[4]$_SDFF_PN0_/QN to gen_queue[0].queue.stage_wake[0]$_DFF_P_/D;
         543 of 22555 endpoints miss, by 13.51 ns in all

It is 14 ps worse than on the fourth pass. The leaf step changed the tree
database, and setup repair on the global routes then ended 35 ps lower
(-74.5 against -39.3 ps) on paths from the slot pointers through a BUFx2 that
it had inserted itself. A control run from the fourth pass's tree with the
same scripts repeated the fourth pass exactly (``clock_leaf_trial.rst``). The
leaves of the slot pointers and of the write stage registers were not moved,
so we read the loss as an outcome of setup repair on the new tree rather than
as a clock effect on those paths.

The hold misses are dispatch port inputs into the slot control registers::

    fail hold/func/FF: -0.018719 ns (at least 0),
         disp_src2_tag[9] to dispatch.gen_group[0].gen_slot[1].control[1]$_DFF_P_/D;
         86 of 22555 endpoints miss, by 0.3676 ns in all

Every hold endpoint read +0.9 ps or better on the global routes, where repair
aims at a margin of 10 ps, so extraction takes 20 ps or more from these port
paths. The hold
step at the pins did not act, because nothing missed on the global routes.

The clock pin slew left is on the two slot 0 control leaves of the dispatch
groups, whose buffer stands west of predictor copy 3 and whose flops are east
of it. The leaf step passed over them because the tree builder had hung a
dummy load on each. Moving the dummy loads too was tried after this pass and
not kept (``clock_leaf_trial.rst``).

The slew pins are fewer and lower: design repair left none over the limit on
the global routes, and the 35 pins at SS come from the routed wires (worst
``_096776_/A``, 349.8 ps).

Router
------

The router finished clean at its thirteenth pass, 2 h 16 min in, where the
fourth pass stopped at its tenth with 45 markers south of predictor copy 3.
The count fell faster from the fourth pass on (694, 360, 159 against 875,
386, 230), and no window kept markers. Twenty passes are now the limit.

Own checks
----------

* Scan shift simulation on the final netlist: PASS.
* Four-state simulation, DR-10 proof, simulation at 12 and 24 entries: PASS.
* Layout check (build/check_layout.rpt): FAIL, 13 of 14 pass. Only the clock
  trunk fails (3.7% of 12,258.6 um of trunk wire on M6 and M7). The ``clk``
  bars pass at SS (skew 90.1 ps, insertion 346.8 to 436.9 ps) and FF (71.8 ps,
  up to 273.9 ps), padding (0 of 68,572 pairs), reserved tracks (0 shapes),
  supply on M3 to M7 (0 beyond stack pads and jogs), outline, utilisation
  (57.2%), pin sides, macro orientation and SLVT share (15.7%) too.
* Views check (``make -k views-check``): FAIL. Input setup and hold agree
  exactly on 625 inputs at SS and FF. Clock-to-output max is more than 5 ps
  off on 65 of 656 outputs at SS and 73 at FF (worst ``scan_out[12]``, 30.4
  and 33.1 ps), and clock-to-output min on 651 and 609 (worst ``disp_ready``
  24.3 ps and ``scan_out[12]`` 20.9 ps), for the cause that
  ``view_check.rst`` gives.

The own checks ended with 5 passed, 3 failed (sign-off, layout rules, views
check).

Cells
-----

80,742 after synthesis, 93,682 after the tree (689 scan input buffers and
2,441 hold buffers), 95,357 placed and routed: 284 useful skew buffers, 1,046
hold buffers and 10 scan input buffers from the global routes, 16 scan input
port buffers. SLVT 15.7% after 2,428 ECO swaps.

Not run
-------

DRC on windows other than the 62 that the deck draws. A routed run of the
dummy load change, which was not kept.
