Eleventh full pass
==================

The eleventh pass is ``make signoff NUM_CORES=14 RECORD=1`` in one piece in a
clean clone of 5552866, from 08:25 to about 14:10. It carries the AXI valids
that fall at the first ``aresetn`` sample, the setup derate on the register file
checks, the models shifted by the block's derates with the views check against
the derated block, and the clock pair report. It is not a release.

A first attempt from ccba7c4 was stopped during placement, because sign-off's
early run in CI failed the constraints check on the early check derate::

    FAIL  sdc          19 of 21 items passed, 175 s
            fail derate/func: fakeregfile_128x64 -early -cell_check, fakeregfile_32x46 -early -cell_check: the derate helps, by 10%

OpenSTA scales hold checks by the early figure, so the derate lowered the hold
checks of the register files to 34.9 ps at FF. 5552866 derates only the setup
checks. Sign-off's early run on the CI placement then passed 21 of 21 items.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 87,901 cells (sign-off's count 92,645), ``1_2_yosys.v`` 7d587a307ade
   * - tree
     - setup -54.8 ps before global routing, 2,697 hold and 770 scan input
       hold buffers
   * - global routes
     - 0 overflow, 1,098,093 um, setup -2.0 ps (TNS -4.9 ps), hold +4.7 ps,
       813 hold buffers, 101,613 cells
   * - detailed routes
     - 14,063 markers after the first pass, 12,044 after the second, 0 at the
       end; 38.4 GB peak
   * - final
     - ``6_final.odb`` 2547df97b5dd, utilisation 59.7%

Sign-off
--------

::

    FAIL  slack        33 of 36 items passed, 454 s
    SIGNOFF FAIL capua_iq (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

* setup func SS -5.8 ps, ``disp_valid[1]`` into the enable of the clock gate of
  dispatch group 1 slot 0 payload, 2 of 22,555 endpoints; TT +87.7 ps, FF
  +128.5 ps; shift +4,704.5 ps
* hold FF -3.0 ps in both modes, a dispatch payload bit into the scan input of
  ``issue.disp_credit[6]``, 2 endpoints; TT +4.0 ps, SS +12.6 ps
* port register skew 47.8 ps, clock pin slew 35.1 ps, IR drop 1.94%, power
  52.04 mW

Own checks: 7 passed, 3 failed. Four-state, DR-10 proof, entries, views check
(SS and FF), views check test and clock pair pass. The layout report fails on
the trunk rule alone (72.3% of 11,968.7 um on M6 and M7). The scan shift
simulation stopped with ``no model for: ICGx1_ASAP7_75t_SL``, a clock gate that
the ECO swapped to SLVT.

Clock pair and views
--------------------

.. list-table::
   :header-rows: 1

   * - corner
     - ``aclk`` later by at most
     - ``aclk`` earlier by at most
     - register file setup check
   * - SS
     - 80.8 ps
     - 83.9 ps
     - 75.5 ps, slack +43.3 ps
   * - FF
     - 53.7 ps
     - 12.4 ps
     - 55.0 ps, slack +271.0 ps

The shift of the models was 23.9 ps of setup (55.3 ps at most) and 21.2 ps of
hold on average at the inputs at SS, 13.8 and 13.2 ps at FF. The views check
passes at both corners, and ``views-check-test`` fails the raw models.

Not run
-------

A fix of the two slack misses and of the scan shift model list; a new pass.
DRC on the other windows. The layout picture was not renewed.
