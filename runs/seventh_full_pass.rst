Seventh full pass (release 1.0)
===============================

The seventh pass is the first routed run with the load kill bits in each queue
(C-18) and the stock placement improvement off, and it is the run of release
1.0. It ran in one piece from a clean clone of 95845e9, with eleven threads and
nothing else changed or run by hand in the clone::

    make signoff NUM_CORES=11 RECORD=1
    17:34 to 21:07

Trials ran beside it at global routing in build folders of their own, on four
threads and with their own memory limit (below and
``runs/port_buffer_trial.rst``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 6 min 38 s
     - 87,685 cells (sign-off's count 92,429)
   * - global placement
     - 6 min 0 s
     - 10,512 flops in 16 chains of 657, one lockup latch
   * - placement repair
     - 2 min 43 s
     - setup -3.6 ps with ideal clocks, 377 hold buffers
   * - clock tree and repair
     - 13 min 44 s
     - 3 leaves split and 2 leaf buffers moved to their flops; 768 scan input
       buffers, 2,812 hold buffers; 99,838 cells
   * - global routing and repair
     - 17 min 25 s
     - 0 overflow, 1,083,660 um; useful skew on 464 registers (106 buffers);
       setup -15.1 ps after repair; 740 hold buffers; the hold step at the
       pins put 618 buffers on port inputs and 1 on a scan input; final
       -17.9 ps, TNS -0.8 ns, hold +9.5 ps (flow constraints), the same figures
       as the trial ``lk`` from the same commit
   * - detailed routing
     - 1 h 58 min
     - 0 markers after the eighth pass (58,062, 15,839, 13,104, 806, 58, 5,
       5, 0), 38.0 GB peak
   * - ECO (threshold voltage swaps)
     - a few minutes
     - extracted: setup -60.0 ps before, -27.5 ps after 1,347 swaps (TNS -5.6
       to -0.9 ns in the flow's session), SLVT 12.4%; one pin over the slew
       limit, whose driver is SLVT already, so no slew swap; hold +2.7 ps
   * - fill, final report, GDS, views
     - about 25 min
     - 101,372 standard cells, 59.7% utilisation with taps, macros, fill and
       decap
   * - sign-off command, own checks
     - about 17 min and 20 min
     - below

Global routing to extraction cost 42 ps on the cancel class this time (-17.9
to -60.0 ps before the swaps), against 26 ps on the sixth pass, and the 1,347
swaps won back 32 ps of it.

Sign-off
--------

``signoff run signoff/capua_iq.toml --record`` (build/signoff/capua_iq)::

    SIGNOFF FAIL capua_iq (not signed off): 25 passed; failed: electrical;
    open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

Electrical fails on one pin with no pending row: ``_108562_/D`` (an AND5x1
input) reads 322.1 ps of slew at SS against 320 ps. Its driver,
``place23567`` (BUFx6f, SLVT), stands at (142.1, 88.8) um and the pin at (49.9,
80.5) um, at the far end of a net to about twenty loads. The ECO stage can only
swap threshold voltages, and this driver has none left to gain.

.. list-table::
   :header-rows: 1

   * - figure
     - sixth full pass (7240ef9)
     - seventh full pass (95845e9)
   * - setup ``func`` SS
     - -55.6 ps, TNS -9.5 ns, 362 of 22,555 endpoints
     - -27.6 ps, TNS -0.9 ns, 86 of 22,555 endpoints
   * - setup ``func`` TT, FF
     - +28.0 ps, +66.4 ps
     - +55.4 ps, +97.1 ps
   * - output setup at SS
     - +85.5 ps
     - +69.6 ps
   * - hold FF, TT, SS (both modes)
     - +1.7 ps, +5.0 ps, +13.5 ps
     - +2.7 ps, +10.1 ps, +16.9 ps
   * - port register skew at SS, TT, FF
     - 49.2 ps (none of 2,341 over 58.8 ps)
     - 54.1, 43.3, 37.4 ps (none of 2,335 over); ``aclk`` 2.2 ps
   * - clock pin slew at TT
     - 66.9 ps (15 of 10,513 pins)
     - 88.5 ps (15 of 10,513 pins)
   * - own ``clk`` bars at SS (skew 117.6 ps, insertion 470.4 ps)
     - 99.7 ps, 348.1 to 447.8 ps
     - 101.6 ps, 351.8 to 453.4 ps; FF 65.6 ps, up to 270.8 ps
   * - ``aclk`` at SS, FF
     - skew 12.4 ps, 11.2 ps
     - skew 27.8 ps (380.8 to 408.6 ps), 26.2 ps
   * - slew and capacitance
     - none over (worst 311.0 ps at SS, 18.7 fF)
     - one pin over at SS (322.1 ps), none at TT and FF; worst 21.5 fF
   * - power of the workload at TT, static IR drop VSS and VDD
     - 53.2 mW; 1.24%, 1.71%
     - 52.8 mW; 1.57%, 1.54%
   * - routing check, DRC, LVS
     - pass; pass (62 of 308 windows); pass
     - pass; pass (62 of 308 windows; 36,017 markers in rules that stock
       blocks break too, not judged); pass
   * - bench, gate level, coverage, mutants, equivalence
     - pass
     - bench 16 of 16 items, gate level 24 of 24, 100% of 781 lines and 214
       branches, 30 of 30 and 19 of 20 mutants, equivalence on 10,512
       registers and 642 outputs

The setup misses are one class, the load cancel into the wake state registers
of the queues::

    fail setup/func/SS: -0.027593 ns (at least 0),
         lsu_cancel[0] to gen_queue[4].queue.view[396]$_DFF_P_/D;
         86 of 22555 endpoints miss, by 0.8635 ns in all

On the global routes their capture flops are clocked about 48 ps ahead of the
clock arrival from which the cancel's input delay counts (373 ps against 421
ps at SS on the worst path), and they launch with hundreds of ps to spare: on
the global routes of the trial ``ob2`` the worst twelve had 507 to 794 ps of
slack at their outputs. The useful skew step had passed over most of them,
because it only took registers that failed before setup repair and rounded
their delay down to whole buffer stages. The trials ``us2`` and ``us3`` below
change that, and are not routed yet.

The clock pin slew left is on one leaf again, now the control leaf of dispatch
group 0 slot 1 (``dispatch.gen_group[0].gen_slot[1].control[10]`` worst, 88.5
ps at TT on 15 pins). The same leaf was the worst at global routing on the
trial ``lk`` (99.7 ps at SS with the sign-off constraints), so the estimate
sees this miss before routing.

Own checks
----------

* Scan shift simulation on the final netlist: PASS.
* Four-state simulation, DR-10 proof, simulation at 12 and 24 entries: PASS.
* Layout check (build/check_layout.rpt): FAIL, 13 of 14 pass. Only the clock
  trunk fails (3.0% of 11,708.6 um of trunk wire on M6 and M7, 267 of 656
  trunk nets with wires off them). The ``clk`` and ``aclk`` bars, padding (0 of
  71,572 pairs), reserved tracks (0 shapes), supply on M3 to M7 (0 beyond stack
  pads and jogs), outline, pin sides, macro orientation and SLVT share (12.4%)
  pass. Utilisation is 59.7% against a bar of 43% to 61%.
* Views check (``make -k views-check``): FAIL. Input setup and hold agree
  exactly on 625 inputs at SS and FF. At SS clock-to-output max is more than 5
  ps off on 55 of 656 outputs (worst ``scan_out[12]``, 26.4 ps) and
  clock-to-output min on 651 (worst ``iss_dst_tag[40]``, 25.9 ps). At FF the
  figures are 60 outputs (``scan_out[12]``, 27.7 ps) and 611 (16.4 ps). The
  causes are those that ``port_buffer_trial.rst`` gives: this pass still has
  the output buffers where placement left them.

The own checks ended with 5 passed, 3 failed (sign-off, layout rules, views
check).

Cells
-----

87,685 after synthesis (sign-off's count 92,429), 99,838 after the tree (768
scan input buffers, 377 hold buffers from placement and 2,812 from the tree),
101,372 placed and routed: 106 useful skew buffers, 740 hold buffers, 618 port
input and 1 scan input buffers from the hold step on the global routes. SLVT
12.4% after 1,347 ECO swaps.

Trials beside the pass
----------------------

Both ran global routing with four threads from ``4_cts.odb`` of ``ob2``, which
is the flow of 7391bdf up to the tree (``runs/port_buffer_trial.rst``), so
``ob2`` is their comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ob2``
     - ``us2``
     - ``us3``
   * - change
     - none at global routing
     - useful skew also for registers within its 10 ps margin, the delay
       rounded up to whole stages within the room, and a second round after
       setup repair
     - ``us2`` and scan inputs held to the flow's hold margin at the pins
   * - useful skew, first and second round
     - 360 registers, 97 buffers
     - 669 registers, 144 buffers; 19 registers, 11 buffers
     - the same
   * - setup after setup repair
     - -28.9 ps, TNS -2.5 ns, 335 endpoints
     - -15.8 ps, TNS -0.4 ns, 70 endpoints
     - the same
   * - final setup, TNS, hold at FF (flow constraints)
     - -29.0 ps, -2.5 ns, +6.5 ps
     - -14.7 ps, -0.3 ns, +2.1 ps
     - -14.7 ps, -0.3 ns, +6.5 ps
   * - load cancel class
     - 283 endpoints, -29.0 ps
     - 59 endpoints, -14.7 ps
     - not read
   * - hold buffers on the global routes; at the pins
     - 692; 651 data, 1 scan
     - 782; 651 data, 1 scan
     - 782; 651 data, 17 scan

In ``us2`` hold repair stopped at +2.4 ps on scan inputs of the queue view
registers, whose capture clocks the skew had moved later, and the pin step then
acted only on negative slack. In ``us3`` the pin step also buffers scan inputs
up to the flow's margin (17 buffers), and hold at FF returned to +6.5 ps. Both
changes are in the flow from the commit after this record.

After the pass, main as it then stood (4669af5, both flow changes) ran from
synthesis to global routing on six threads (``m10``): setup -14.7 ps, TNS
-0.3 ns, hold +6.5 ps, the figures of ``us3``. On its global routes, with the
sign-off constraints, 31 clock pins read over 50 ps at SS, the worst 63.1 ps
on the slot 0 control leaves of the dispatch groups.

From the placement of ``m10``, the trial ``lf`` (four threads) tried the
leaf step on the leaves that it had passed over. The worst leaf of this pass,
the slot 1 control leaf of dispatch group 0, drove flops west of predictor copy
2, between copies 2 and 3 and east of copy 3 from a buffer east of copy 3, and
the step had skipped it because the tree builder had hung a dummy load on it.
In ``lf`` the step leaves dummy loads out of the sinks, moves them with their
buffer, and splits each part again at every further register file. It split
24 leaves and moved 29 buffers (3 and 2 in ``m10``). On the global routes only
2 clock pins read over 50 ps (worst 61.9 ps, the scan lockup latch, which
``m10`` also has), but setup fell to -42.1 ps (TNS -0.9 ns) and hold to +1.9 ps
against -14.7 ps and +6.5 ps. The change was not kept, and the slew miss
stays open.

Not run
-------

DRC on the 246 windows that the command does not draw, the views check of a routed database with the output buffers at their pins,
and detailed routing of any trial.
