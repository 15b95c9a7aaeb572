Second full pass
================

The second full pass is the first run of ``make signoff`` end to end, in one
piece, from a clean clone. The clone was of commit 134eef9 (RTL with the write
stage, flow constraints of cb3456e, register file views for power), and the
run used ten threads::

    make signoff NUM_CORES=10 RECORD=1
    real    216m53.436s        (09:56 to 13:33)
    4 passed, 2 failed         (own checks after the sign-off command)

It built the flow from synthesis to GDS, wrote the hand-off views, ran the
sign-off command in full with ``--record``, and ran the own checks. ``make``
ended with status 2, because the sign-off command and the layout check fail.
Nothing was run by hand in between.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 7 min 41 s
     - 77,389 cells
   * - global placement
     - 9 min 37 s
     - SS setup -163.8 ps (flow constraints)
   * - placement repair
     - 4 min 9 s
     - -16.8 ps, TNS -1.8 ns; 10,244 flops in 16 chains, one lockup latch
   * - clock tree and repair
     - 25 min 29 s
     - setup -72.6 ps on 777 endpoints; 7,527 hold buffers, hold stalled at
       -56.0 ps on the predictor read address; 93,550 cells
   * - global routing and slew repair
     - 12 min 9 s
     - 0 overflow after 17 extra passes, 41.96%, 1,120,947 um; 528 buffers on
       275 nets
   * - detailed routing
     - 1 h 56 min
     - 0 violations after 8 passes (43,690, 10,815, 8,608, 458, 32, 4, 4,
       0), 921,531 um, 1,221,961 vias, 35.9 GB peak
   * - fill, final report, GDS
     - about 5 min
     - 94,078 cells
   * - views, sign-off command, own checks
     - about 35 min
     - below

The scan enable net was buffered in this pass. The router took 1 h 53 min 51 s
and the whole step 1 h 55 min 59 s, so its antenna checks and the database
write took about two minutes together, against 16 minutes for each antenna
check on the unbuffered net of the first pass.

Sign-off
--------

``signoff run signoff/capua_iq.toml --record`` (build/signoff/capua_iq)::

    SIGNOFF FAIL capua_iq (not signed off): 24 passed; failed: ir; open: slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - second full pass
   * - setup ``func`` SS
     - -370.7 ps, TNS -389.1 ns, 2,381 endpoints
     - -525.1 ps, TNS -268.9 ns, 1,536 of 21,997 endpoints
   * - setup ``func`` TT, FF
     - -66.1 ps, -21.2 ps
     - -168.5 ps (550 endpoints), +11.7 ps
   * - hold FF, TT, SS
     - -70.2 ps at FF
     - -81.9, -75.9, -65.2 ps (1,804, 1,135, 678 endpoints)
   * - port register skew at SS, clock pin slew at TT
     - 73.6 ps, 238.9 ps
     - 83.5 ps (62 of 2,192 registers), 242.5 ps (30 pins)
   * - slew and capacitance
     - 9,977 slew pins (unbuffered scan enable), 1 capacitance pin
     - 555 slew pins at SS (worst 476.2 ps), 2 capacitance pins
   * - power of the workload at TT
     - 111.6 mW (register files by their Liberty)
     - 49.1 mW (register files by the requirements' 12 mW)
   * - static IR drop, VSS and VDD
     - 8.42%, 7.77%
     - 1.19%, 1.50%
   * - DRC, LVS, routing
     - pass
     - pass (258 rules on 62 of 308 windows, 28,153 markers in 15 stock rules
       not judged), pass, 0 router violations

``ir`` fails only on its pending row, which nothing fails under any more; the
row is removed. The worst setup path is the one the dispatch split removes::

    fail setup/func/SS: -0.52505 ns (at least 0), dispatch.gen_group[0].data[526]$_DFF_P_/QN
         to scoreboard.marked[4]$_SDFF_PN1_/D; 1536 of 21997 endpoints miss, by 268.9 ns in all

The worst hold path is a scan input of the dispatch buffer::

    fail hold/func/FF: -0.081864 ns (at least 0), scoreboard.marked[212]$_SDFF_PN1_/QN
         to dispatch.gen_group[0].data[438]$_DFF_P_/SI; 1804 of 21997 endpoints miss

Own checks
----------

* Scan shift simulation on the final netlist: PASS, 16 chains of 640 and 641,
  10,244 of 10,244 flops.
* Four-state simulation: PASS. Simulation at 12 and 24 entries: PASS, 6.0
  dispatches and 8.0 issues per cycle at both.
* Layout check (build/check_layout.rpt): 11 of 13 pass. Padding, reserved
  tracks (0 shapes on 532 M6 and 841 M7 tracks, so the die-margin fix of
  5431214 holds), aspect ratio, utilisation (56.0%), pin sides, macro
  orientation, SLVT share (11.6%) and the ``aclk`` and fast ``clk`` clock
  figures pass. The clock trunk fails (4.2% of the trunk wire on M6 and M7),
  and ``clk`` at SS fails with 134.3 ps of skew and up to 552.7 ps of
  insertion delay against the own bars of 117.6 and 470.4 ps.
* The LEF abstract keeps every reserved track open (515 on M6, 823 on M7, 0
  blocked, 1,306 pins).

Since this run
--------------

The dispatch split, a leaf buffer for each register file, buffers in front of
scan inputs that miss hold, and the late clock leaf step after global routing
went in after 134eef9. Each was judged at the tree or at global routing only
(``dispatch_split_trial.rst``), so no routed figure stands for them yet.
