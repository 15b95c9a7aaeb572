Twelfth full pass
=================

The twelfth pass is ``make signoff NUM_CORES=14 RECORD=1`` in one piece in a
clean clone of 33a6d9a, from 21:19 to 01:04. The clone was fast-forwarded
to a2ad20c at 21:46, during placement. a2ad20c adds the register files' hold
check at SS in ``sdc/capua_iq_corner.sdc``, which the flow does not read, and
changes the sign-off configuration, the view scripts and documents, so no
stage had read a changed file and the pass is one of a2ad20c. It carries the
slow-corner port reference of the flow and the leaf hold swaps of the ECO
(C-27), and the SS hold check of the register files (R-5). It is not a
release: sign-off misses hold at FF by 4.5 ps on one endpoint.

Flow
----

Placement has the SHA-1 of the eleventh pass's, and the tree and the global
routes give the figures of the trial ``slow-reference-grt``
(``runs/eleventh_pass_closure_trials.rst``).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - ``1_2_yosys.v`` 7d587a307ade, as on the eleventh pass
   * - placement
     - ``3_place.odb`` 62cd914ab625, as on the eleventh pass
   * - tree
     - ``4_cts.odb`` db9764499c0f, 2,998 hold buffers
   * - global routes
     - 0 overflow, 1,100,160 um, setup +0.5 ps, TNS 0, hold +3.8 ps
   * - detailed routes
     - markers 50,332, 13,742, 12,006, 718, 75, 42, 40, 40, 0
   * - ECO
     - setup +0.2 ps; hold -7.3 ps before and -4.5 ps after 4 hold swaps
       (register file clock buffers to SLVT among them)
   * - final
     - ``6_final.odb`` 97ddd16085a3, 101,642 cells, 11.1% SLVT, utilisation
       59.7%

Sign-off
--------

::

    OPEN  slack        34 of 36 items passed, 457 s
            fail hold/func/FF: -0.004493 ns (at least 0), dispatch.gen_group[1].gen_slot[3].payload[6]$_DFF_P_/QN to issue.disp_credit[6]$_SDFF_PN0_/SI; 1 of 22555 endpoints miss
    SIGNOFF OPEN capua_iq (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock was compared (2 of 2 items). Every other check passed, bench 16 of
16 and gate-level 24 of 24 among them.

.. list-table::
   :header-rows: 1

   * - figure
     - eleventh pass
     - twelfth pass
   * - setup, ``func`` at SS
     - -5.8 ps, TNS -11.1 ps
     - +2.7 ps, TNS 0
   * - setup at TT and FF
     - +87.7 ps, +128.5 ps
     - +89.9 ps, +128.0 ps
   * - hold at FF, both modes
     - -3.0 ps, 2 endpoints
     - -4.5 ps, 1 endpoint
   * - hold at TT and SS
     - +4.0 ps, +12.6 ps
     - +8.4 ps, +16.1 ps
   * - port register skew
     - 47.8 ps
     - 44.3 ps
   * - clock pin slew
     - 35.1 ps
     - 35.7 ps
   * - IR drop
     - 1.94%
     - 1.81%
   * - power (TT workload)
     - 52.04 mW
     - 52.13 mW

The hold miss is the scan input of ``issue.disp_credit[6]`` behind dispatch
group 1 slot 3 payload bit 6, the endpoint of the eleventh pass. The ECO's hold
swaps took other endpoints and did not reach it.

Own checks: 9 passed, 1 failed besides the sign-off step. Scan shift (16 chains
of 657, 10,512 flops), four-state, the DR-10 proof, entries, the views, the
views check at SS and FF, its test, and the clock pair report pass. The layout
report fails on the trunk rule alone (72.1% of 12,143.4 um of trunk wire on M6
and M7).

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
     - 85.4 ps
     - 75.5 ps, slack +23.3 ps
     - 75.5 ps, slack +37.0 ps
   * - FF
     - 50.1 ps
     - 15.2 ps
     - 55.0 ps, slack +269.0 ps
     - 50.0 ps, slack +2.0 ps

Sign-off's SS constraints of both modes carry the early check derate of 1.510
on both register files. The model shift at SS was 24.1 ps of setup (55.3 ps at
most) and 23.1 ps of hold (55.6 ps at most) at the inputs, 14.0 and 13.2 ps at
FF.

Not run
-------

A fix of the hold miss and a new pass. DRC on the other windows. The layout
picture was not renewed.
