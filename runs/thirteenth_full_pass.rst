Thirteenth full pass
====================

The thirteenth pass is ``make signoff NUM_CORES=14 RECORD=1`` in one piece in
a clean clone of 8d1efb3, from 04:09 to 08:07, with nothing copied into its
build and no fast-forward. It is release 1.2. Against the twelfth pass it
changes only the ECO's hold swaps, which now walk up the capture clock path
from the leaf buffer (C-27), and the slack row of ``signoff/pending``, which it
drops.

Flow
----

Synthesis, placement, the tree and the detailed routes have the SHA-1 of the
twelfth pass's. The global route database differs in its bytes but not in its
log, so the ECO starts from the same routed wires.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - ``1_2_yosys.v`` 7d587a307ade
   * - placement
     - ``3_place.odb`` 62cd914ab625
   * - tree
     - ``4_cts.odb`` db9764499c0f, 2,998 hold buffers
   * - global routes
     - 0 overflow, 1,100,160 um, setup +0.5 ps, TNS 0, hold +3.8 ps
   * - detailed routes
     - ``5_2_route.odb`` 378cf99ec7d6, markers 50,332, 13,742, 12,006, 718,
       75, 42, 40, 40, 0
   * - ECO
     - 831 setup swaps, setup +0.3 ps; hold -7.3 ps before and +1.5 ps after
       10 hold swaps
   * - final
     - ``6_final.odb`` 249e9cb61f50, 101,642 cells, 11.1% SLVT, utilisation
       59.7%

The hold swaps of the ECO::

    Hold swap clkbuf_leaf_87_clk_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL for issue.disp_credit[6]$_SDFF_PN0_/SI at -7.3 ps
    Hold swap clkbuf_5_26__f_clk_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL for issue.disp_credit[6]$_SDFF_PN0_/SI at -7.3 ps
    Hold swap clkbuf_4_13_0_clk_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL for issue.disp_credit[6]$_SDFF_PN0_/SI at -7.3 ps
    Hold swap clkbuf_2_3_0_clk_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL for issue.disp_credit[6]$_SDFF_PN0_/SI at -7.3 ps
    Hold swap clkbuf_leaf_62_clk_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL for predictor.pred_index[0]$_DFFE_PP_/SI at -1.8 ps
    Hold swap clkbuf_5_11__f_clk_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL for predictor.pred_index[0]$_DFFE_PP_/SI at -1.8 ps
    Hold swap clkbuf_4_5_0_clk_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL for predictor.pred_index[0]$_DFFE_PP_/SI at -1.8 ps
    Hold swap regfile_clock_buffer_6 BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL for gen_queue[6].payload.memory/wdata_in[25] at -0.4 ps
    Hold swap regfile_clock_buffer_2 BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL for gen_queue[2].payload.memory/waddr_in[2] at 1.9 ps
    Hold swap clkbuf_1_1_0_clk_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL for issue.disp_credit[6]$_SDFF_PN0_/SI at 0.3 ps

Cause and fix
-------------

The scan input of ``issue.disp_credit[6]`` is launched by dispatch group 1
slot 3 payload bit 6, behind the slot's clock gate, and captured on the
register tree 55 ps later at FF. Its data path is two LVT hold buffers and the
launch flop, so no swap could slow it, and its leaf buffer in SLVT gave only
2.8 ps. A probe on the twelfth pass's final database at FF alone gave 1.4 to
1.8 ps for each buffer above the leaf, with setup at SS unchanged for the
first three and 2.0 ps lower for the fourth. A trial of the new ECO stage on
the twelfth pass's routed database, in a build folder of its own, gave the
ECO figures above, and ``signoff run --only lock,slack`` on its final database
passed 36 of 36 items.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 527 s
    SIGNOFF PASS capua_iq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock was compared (2 of 2 items).

.. list-table::
   :header-rows: 1

   * - figure
     - twelfth pass
     - thirteenth pass
   * - setup, ``func`` at SS
     - +2.7 ps, TNS 0
     - +0.7 ps, TNS 0, ``issue.load_valid[1]`` into
       ``gen_queue[5].queue.view[346]``
   * - setup at TT and FF
     - +89.9 ps, +128.0 ps
     - +90.1 ps, +128.7 ps
   * - hold at FF, both modes
     - -4.5 ps, 1 endpoint
     - +1.5 ps, the same scan input
   * - hold at TT and SS
     - +8.4 ps, +16.1 ps
     - +9.3 ps, +16.2 ps
   * - port register skew at SS
     - 44.3 ps
     - 45.8 ps
   * - clock pin slew
     - 35.7 ps
     - 35.7 ps
   * - IR drop, ``VDD``
     - 1.81%
     - 1.81%
   * - power (TT workload)
     - 52.13 mW
     - 52.15 mW

Setup at SS lost 2.0 ps to the swap of ``clkbuf_1_1_0_clk_regs``, which moves
the capture edge of half of the register tree earlier. The ECO accepts a
swap while setup stays at or above zero.

Own checks: 10 passed, 1 failed. Sign-off, scan shift (16 chains of 657,
10,512 flops), four-state, the DR-10 proof, entries, the views, the views check
at SS and FF, its test and the clock pair report pass. The layout report fails
on the trunk rule alone (72.1% of 12,143.4 um of trunk wire on M6 and M7).

Register files, clock pair and views
------------------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - ``aclk`` later by at most
     - ``aclk`` earlier by at most
     - register file setup
     - register file hold
   * - SS
     - 76.0 ps
     - 89.9 ps
     - 75.5 ps, slack +13.9 ps
     - 75.5 ps, slack +37.0 ps
   * - FF
     - 50.1 ps
     - 15.2 ps
     - 55.0 ps, slack +266.8 ps
     - 50.0 ps, slack +2.0 ps

The model shift at SS is 24.1 ps of setup (54.9 ps at most) and 23.1 ps of
hold (55.1 ps at most) at the inputs, 14.0 and 13.2 ps at FF.

Not run
-------

DRC beyond the windows of the sign-off deck. A pass at another thread count.
