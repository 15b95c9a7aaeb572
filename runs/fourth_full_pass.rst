Fourth full pass
================

The fourth pass is the first routed run of the tree built with the M5 wire
model and a 60 ps slew, the scan input hold buffers after repair, the ECO stage
with its extraction in a session of its own, the scan input port buffers and
the useful skew ahead of setup repair on the global routes. It ran from a
clean clone of 6128d95 with eleven threads::

    make signoff NUM_CORES=11 RECORD=1
    02:12 to 05:51 (the own checks' end)

It built the flow from synthesis to GDS, wrote the hand-off views, ran the
sign-off command in full with ``--record`` and ran the own checks. Nothing was
run by hand in between. A pass of 97f02e9 (without the useful skew and the
scan input port buffers) had started at 00:59 and was stopped in detailed
routing at 02:11, once the useful skew trial had reached global routing, so
that one routed pass carried every change.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4 min 56 s
     - 80,742 cells
   * - global placement
     - 6 min 27 s
     - SS setup -126.4 ps (flow constraints); 10,512 flops in 16 chains of
       657, one lockup latch, 16 scan input port buffers
   * - placement repair
     - 1 min 50 s
     - -13.2 ps, TNS -0.1 ns
   * - clock tree and repair
     - 10 min 10 s
     - setup -56.7 ps; 687 scan input buffers after the chains were stitched
       again by leaf, 2,402 hold buffers, hold -16.1 ps (register file write
       data); 93,638 cells
   * - global routing and repair
     - 20 min 40 s
     - 0 overflow, 1,090,514 um; useful skew on 711 registers (187 chains,
       267 buffers); setup -169.5 ps before repair, -39.3 ps after; hold
       -58.7 ps before, -23.9 ps after 1,482 hold buffers and 6 scan input
       buffers, on two dispatch link data inputs; final -40.7 ps, TNS
       -7.5 ns, hold -24.5 ps
   * - detailed routing
     - 2 h 0 min
     - 45 markers left after the tenth pass (62,478, 20,979, 19,020, 2,584,
       875, 386, 230, 149, 124, 105, 45), 1,319,670 vias, 37.0 GB peak
   * - ECO (threshold voltage swaps)
     - 1 min extraction, 2 min swaps
     - extracted: setup -111.4 ps before, -77.5 ps after 1,844 swaps (TNS
       -16.2 to -5.0 ns), SLVT share 15.8%; hold -22.6 ps, -22.9 ps after
   * - fill, final report, GDS, views
     - 16 min
     - 95,732 standard cells, 57.3% utilisation with taps, macros, fill and
       decap
   * - sign-off command, own checks
     - 20 min, 12 min
     - below

Sign-off
--------

``signoff run signoff/capua_iq.toml --record`` (build/signoff/capua_iq)::

    SIGNOFF FAIL capua_iq (not signed off): 22 passed; failed: drc; open:
    routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

DRC fails only on its pending row, which no longer has a miss under it: the
deck ran 258 rules on 62 of 308 windows with no marker outside the 16 rules
that stock blocks break too, and the GDS holds every wire, via and cell of the
database. The row is removed.

.. list-table::
   :header-rows: 1

   * - figure
     - third full pass (3e9698d)
     - fourth full pass (6128d95)
   * - setup ``func`` SS
     - -124.5 ps, TNS -27.1 ns, 667 of 22,555 endpoints
     - -77.5 ps, TNS -8.8 ns, 505 of 22,555 endpoints
   * - setup ``func`` TT, FF
     - +5.2 ps, +49.6 ps
     - +29.0 ps, +72.6 ps
   * - output setup at SS
     - ``scan_out[14]`` -11.1 ps
     - met (+86.6 ps)
   * - hold FF, TT, SS (both modes)
     - -50.4, -35.5, -16.6 ps (165, 15 and 5 endpoints)
     - -17.9 ps at FF on one endpoint, +4.9 ps at TT, +14.2 ps at SS
   * - port register skew at SS, clock pin slew at TT
     - 85.2 ps (590 of 2,345), 147.2 ps (72 of 10,513 pins)
     - 72.2 ps (13 of 2,346), 190.4 ps (38 of 10,513 pins)
   * - slew and capacitance
     - 57 slew pins at SS (worst 418.4 ps), no capacitance pin; two scan
       inputs without a port buffer
     - 80 slew pins at SS (worst 487.3 ps), 36 at TT, 33 at FF, no
       capacitance pin; every port buffered
   * - power of the workload at TT, static IR drop VSS and VDD
     - 51.7 mW; 1.57%, 1.76%
     - 51.8 mW; 1.58%, 1.93%
   * - routing check
     - fail, 53,484 markers (patches lost in the ECO stage)
     - open, 45 router markers in one window
   * - DRC, LVS
     - fail in 8 rules; 11 shorts and 5 missing shapes
     - pass (stale pending row); 5 shorts at the router markers

The worst setup path is now the steering chain from the slot pointer into the
write stage entry select::

    fail setup/func/SS: -0.077476 ns (at least 0),
         dispatch.slot_ptr[3]$_SDFF_PN0_/QN to gen_queue[2].queue.stage_entry[7]$_SDFF_PN0_/D;
         505 of 22555 endpoints miss, by 8.823 ns in all

The single hold miss is the dispatch link register that hold repair on the
global routes left at -23.9 ps::

    fail hold/func/FF: -0.017897 ns (at least 0),
         disp_dst_tag[8] to dispatch.gen_group[1].gen_slot[2].gen_links.feeds1[1]$_DFF_P_/D

Repair weighs a hold buffer against the setup slack of the whole driving net,
and the port net also feeds failing setup paths, the same stall that C-12
describes for scan inputs. The step after hold repair now buffers data inputs
too where their own setup slack exceeds 60 ps. On this pass's global routes
(``s7/hold_test.tcl`` on a copy of ``5_1_grt.odb``) it gives +0.8 ps with 6
buffers against -31.4 ps in that session, with setup unchanged.

The port register skew, the clock pin slew, the ``clk`` skew bar and the
latest arrival all point at one gated leaf. The control gate of slot 2 in
group 1 drives, through two BUFx24 levels, a leaf net of 14 flops that spans
x 85.9 to 122.8 um and y 110.2 to 127.4 um, around and between the centre
predictor pair, from a buffer at its east end. The number of port registers
over the window fell from 590 to 13.

Router markers
--------------

The router again stopped with markers in one place. The 45 markers of the
tenth pass lie at x 113.3 to 124.3 um and y 85.2 to 107.9 um (19 in the 10 um
square at x 110, y 90, 17 at x 110, y 80), on M1 to M3 (41 of 45) and a few
vias: 18 end-of-line keep-out, 13 spacing, 6 shorts, 5 end-of-line spacing and
3 cut markers. The third pass's 54 markers lay at x 97 to 130 um and y 86 to
108 um. The window is the south edge of predictor copy 3 (x 112.3 to 120.7 um,
from y 99.4 um) and the rows below it. It is not crowded: 40.3% cell area and
21 pins per um2, against 55.7 to 62.4% and 19 to 23 pins per um2 in three
windows of the same size in the queue columns, so cell density is not the
cause. The register file's pins are on M4 along one side edge, and we have not
yet read which logic the marker nets belong to. The count was still falling
at the tenth pass (124, 105, 45), so more passes and a keep-out around the
south end of that macro are the candidates; neither has been tried. The late gated
leaf above lies just north of the window.

Own checks
----------

* Scan shift simulation on the final netlist: PASS, 16 chains of 657, 10,512
  of 10,512 flops.
* Four-state simulation, DR-10 proof, simulation at 12 and 24 entries: PASS.
* Layout check (build/check_layout.rpt): FAIL, 12 of 14 pass. Padding (0 of
  68,562 pairs), reserved tracks (0 shapes on 532 M6 and 841 M7 tracks),
  supply shapes on M3 to M7 (0 besides stack pads and jogs), aspect ratio,
  utilisation (57.3%), pin sides, macro orientation, SLVT share (15.7%) and the
  ``aclk`` and fast ``clk`` figures pass. The clock trunk fails (3.6% of
  11,818.9 um of trunk wire on M6 and M7), and ``clk`` at SS fails on skew
  alone, 119.0 ps against the bar of 117.6 ps, with insertion delay from
  345.0 to 464.0 ps (bar 470.4 ps).
* Views check (``make -k views-check``, both corners now): FAIL. Input setup
  and hold agree exactly on 625 inputs at SS and FF. Clock-to-output max is
  more than 5 ps off on 61 of 656 outputs at SS and 70 at FF (worst
  ``scan_out[14]``, 39.6 and 40.2 ps), and clock-to-output min on 654 and 608
  (worst 24.4 ps at ``disp_ready`` and 25.7 ps at ``scan_out[14]``). A model
  holds one clock-to-output arc per output, the latest, and the long output
  wires are not in it (``view_check.rst``).

The own checks ended with 5 passed, 3 failed (sign-off, layout rules, views
check).

Cells
-----

80,742 after synthesis, 93,638 after the tree (687 scan input buffers and 2,402
hold buffers), 95,732 placed and routed: 267 useful skew buffers, 1,482 hold
buffers and 6 scan input buffers from the global routes, 16 scan input port
buffers. SLVT 15.7% after 1,844 ECO swaps.

Not run
-------

A routed pass with the data input hold buffers, and DRC on windows other than
the 62 that the deck draws.
