Clock leaves across the register files
======================================

The fourth full pass missed the port register skew (72.2 ps at SS against
58.8 ps on 13 registers) and the clock pin slew (190.4 ps at TT against 60 ps on
38 pins), and the own clk skew bar by 1.4 ps. All three came from the gated
control clock of dispatch group 1, slot 2. We listed every leaf net of that
pass's tree database (a clock net driven by a tree buffer and loading only
flops): 70 of 1,061 leaf buffers stood more than 15 um from the centre of
their flops, up to 62.8 um, nearly all of them in the dispatch slot gates. The
tree builder places the buffers of a gated net on the branch points of an
H-tree drawn over the box of all its sinks, and the flops of one dispatch slot
spread over half the die, so its leaves are far from their flops.

Distance alone did not matter at sign-off. The leaf that failed drove 13 flops
at x 86.0 to 89.1 um from a BUFx24 at x 122.8 um, with predictor copies 2
and 3 in between::

  clknet_0_..gen_group[1].gen_slot[2].control_clk      BUFx24 (124.0, 103.7)  4 loads
    clknet_2_1__leaf_..gen_slot[2].control_clk         BUFx24 (122.8, 110.2)  13 loads x 86.0-89.1  y 117.9-127.6
    clknet_2_0__leaf_..gen_slot[2].control_clk         BUFx24 (128.1, 115.6)  10 loads x 86.3-128.1 y 116.2-123.3

The placement estimate takes that wire straight (port register skew 36.7 ps
after the tree), and the global router takes it round the macros (83.4 ps).

First version, not kept
-----------------------

Every leaf with its buffer more than 10 um from its flops moved there, and
every leaf with a gap over 10 um between its flops was split (108 splits, 158
moves, the ICG leaves of the ungated tree included). After the tree, on
placement parasitics, the latest ``clk`` arrival at SS rose from 469.7 to
572.3 ps and 473 port registers were over 58.8 ps. The long wires had moved up
one level: a BUFx24 of the tree with 18 loads then drove 65.3 fF, and the
input slew of the leaf behind it was 313.4 ps. The run was stopped before
global routing.

Kept version
------------

Only flop leaves with a register file between buffer and flops change
(``flow/leaf_place.tcl``, called in ``cts.tcl`` ahead of the register file
clocks): a leaf whose flops lie on both sides of a register file is split at
that gap with a copy of its buffer on the same net, and a leaf buffer moves to
the centre of its flops when both L-shaped connections to it cross a register
file. On the fourth pass's placement this split 2 leaves and moved 11
buffers. The tree stage and global routing then ran with eight threads
(``trial_leaf1_build``), and ``scripts/timing_snapshot.tcl`` read both global
routes with the functional constraints:

.. list-table::
   :header-rows: 1

   * - figure at global routing, SS
     - fourth full pass
     - kept version
   * - ``clk`` arrival mean, earliest, latest (ps)
     - 407.5, 358.4, 490.8
     - 408.4, 358.0, 461.9
   * - ``clk`` skew (ps)
     - 132.4
     - 103.9
   * - port registers, worst distance from the mean (ps)
     - 83.4 (13 over 58.8)
     - 53.4 (none over)
   * - clock pin slew, worst (ps)
     - 194.5 (78 pins over 60)
     - 81.5 (34 pins over 60)
   * - setup WNS, TNS
     - -38.3 ps, -3.3 ns
     - -59.5 ps, -5.4 ns
   * - hold WNS
     - -31.4 ps
     - -17.0 ps

The tree stage itself was unchanged within noise (setup -59.9 against
-56.7 ps, 689 against 687 scan input buffers, 2,441 against 2,402 hold
buffers). The clock pin slew at SS is a proxy: sign-off judges it at TT.

Setup at global routing is worse. A control run of the same commit from the
fourth pass's tree database (``trial_ctl_build``, eight threads) repeated the
fourth pass exactly (-39.3 ps after setup repair, -40.7 ps at the end, TNS
-7.7 ns; hold +1.9 ps with 4 data input buffers from the hold step), so the
difference is the leaf change and not the thread count. On the hundred worst
endpoints of the kept version, the control reads 19.1 ps better on average.
Those paths start at ``dispatch.slot_ptr[2]``, whose leaf did not change, and
run through a BUFx2 that setup repair inserted (``rebuffer31385``, 22.3 fF,
149.9 ps of slew) and never sized up::

    dispatch.slot_ptr[2]$_SDFF_PN0_/QN   ...  474.3
    rebuffer31385/Y (BUFx2_ASAP7_75t_L)   22.3 fF  149.9  54.4   685.5
    place23403/A (BUFx6f_ASAP7_75t_L)             213.8  56.1   741.6
    ...
    gen_queue[0].queue.stage_wake[3]$_DFF_P_/D                  1556.9   -55.7 slack

A second setup repair on the kept version's global routes reached -35.3 ps in
its iterations but ended at -56.9 ps, TNS -9.6 ns against -59.5 ps and
-5.4 ns (functional constraints), so it was not added.

Dummy loads, not kept
---------------------

The fifth full pass (1be5357) still showed two slot 0 control leaves with
their buffer at x 108.8 um and their flops east of predictor copy 3 (81.5 ps
of clock pin slew at SS on the kept version's global routes). The tree builder
had hung a dummy load (a BUFx2 with no output, ``clkload677``) on each, and
the step took it for a buffer and left the leaf alone. A version that ignores
dummy loads and moves them with their leaf buffer moved 13 buffers instead of
11 (``trial_leaf_build``, four threads). The tree stage was the same (setup
-59.9 ps, 691 scan input buffers), but global routing ended at -203.8 ps,
TNS -39.2 ns. Hold repair had put a buffer (``hold31923``) east of copy 3 for
a load west of it, on the net of a NAND2x1 in the ``disp_valid`` path to the
predictor read address, and the net then crossed the macro with 31.6 fF and
430.4 ps of slew::

    _120672_/Y (NAND2x1_ASAP7_75t_L)    8   31.6  409.5  167.1  1345.8
    place24041/Y (BUFx6f_ASAP7_75t_L)   6   29.6   66.4  113.6  1459.4
    predictor.copy[1].ram.memory/raddr_in[4]                    1649.1   -203.8 slack

Design repair after hold repair (``trial_leaf3b_build``) found nothing,
because the new buffer's wire is only routed by the incremental route at the
end of the hook. Design repair on those final routes, run by hand on that
database, put 28 buffers on 17 nets and cleared every slew pin, and the path
still read -165.2 ps, with 130 ps in one BUFx3 stage across the macro. Neither
change was kept; the read address paths from the dispatch ports to all six
predictor copies are wire-bound and change with every placement.

Setup margin on the global routes, not kept
-------------------------------------------

The global routes of the fourth pass read -39.3 ps after repair and the
extraction -111.4 ps, so we gave setup repair there a margin of 40 ps
(``trial_leafm_build``, from the kept version's tree). It ended at -88.4 ps
and TNS -30.1 ns against -73.7 ps and -25.0 ns without the margin, with
1,102 endpoints to repair against 900.

Slew after setup repair
-----------------------

The 80 pins over 320 ps at SS in the fourth pass sit on placement buffers
(BUFx2 and BUFx3) that drive 80 to 110 um of wire, for example ``net25164``
(BUFx2, 5 loads, 80.3 um). On that pass's global routes they read 419.4 ps
already, after design repair had found 150 violations and left none, so
setup repair had pushed them over again. Design repair now runs a second
time after setup repair and ahead of hold repair; in the kept version's run
it inserted 5 buffers on 5 nets.

Detailed router continued on the routed database, stopped
---------------------------------------------------------

To see whether the 45 markers of the fourth pass clear with more passes, the
router ran again on that pass's routed database with its guides (seven
threads). Its first pass went over the whole die again and left 1,492
markers, and the next pass took about 28 min, so a second router run costs
as much as the first passes of a new one. It was stopped. The flow instead
allows twenty passes in one run, since the late passes took 2 to 3 min each.

Not run
-------

The kept version was not detail-routed on its own. The first routed figures
come from the fifth full pass.
