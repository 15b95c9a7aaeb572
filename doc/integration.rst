============================
Capua-IQ integration notes
============================

Capua-IQ is the integer and memory issue scheduler of one server core, a
tag-elimination issue queue with last-operand prediction. It is delivered to
the chip as one flat hard block, ``capua_iq``, in ASAP7 for 850 MHz at the slow
corner. Inside it are the scheduler logic and 14 register-file macros: six
``fakeregfile_128x64`` predictor copies along the north edge and eight
``fakeregfile_32x46`` payload memories along the south edge. Rename connects on
the north edge, the integer execution ports and the load writeback on the south
edge, the load/store unit on the east edge and an AXI4-Lite master on the west
edge. The ports and their transfer rules are given in the Capua-IQ interface
specification, and the behaviour behind them in the Capua-IQ specification.

Delivered views
===============

All views are written by ``make views`` from the final database of the flow
(``6_final.odb``) into ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - ``capua_iq.gds``
     - the flow's final layout, unchanged. The register files are empty cells
       (see Register files).
   * - ``capua_iq.lef``
     - abstract of class BLOCK. Signal pins on their own layers, supply pins on
       the M9 straps, and the block's shapes on M1 to M9 as obstructions, with
       the reserved M6 and M7 tracks open.
   * - ``capua_iq_slow.lib``, ``capua_iq_fast.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C), with the latest clock-to-output arcs.
   * - ``capua_iq_slow_min.lib``, ``capua_iq_fast_min.lib``
     - the same models with the earliest clock-to-output arcs, to be read with
       ``read_liberty -min`` beside the model of the same corner.
   * - ``capua_iq.v``
     - netlist without taps, fillers and decaps.
   * - ``capua_iq_slow.spef``, ``capua_iq_fast.spef``
     - parasitics extracted from the routed block.
   * - ``capua_iq_func_slow.sdc``, ``capua_iq_func_fast.sdc``,
       ``capua_iq_shift_slow.sdc``, ``capua_iq_shift_fast.sdc``
     - the block's constraints in each mode at each corner, as written by
       OpenSTA.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``clk``
     - 850 MHz (1176 ps)
     - 100 MHz
     - core clock, pin at the centre of the north edge
   * - ``aclk``
     - 425 MHz (2352 ps)
     - 100 MHz
     - AXI4-Lite clock on the west edge, divided from ``clk`` upstream
       and synchronous to it

``aclk`` must rise with every other rising edge of ``clk``. Both clocks are
timed as one synchronous pair from the same source edges, and every crossing
between them is a single-cycle path of ``clk``. Nothing in the block is
asynchronous. In scan shift both clocks run at 100 MHz with the same edges, so
the chip must then clock ``aclk`` like ``clk``.

The crossings are paths between registers inside the block: the counter clear
toggle and mask and the configuration bits into ``clk``, the core reset stages
into the AXI ready flops, and the counter values into the read data. No timing
model carries them, so the chip must hold the skew between the ``clk`` and
``aclk`` pins within the bounds below. They are the worst setup and hold slack
of those paths in ``func`` on the routed database (``make clock-pair``),
with the block's OCV and uncertainty already taken. A later ``aclk`` eats the
hold slack into ``aclk`` and the setup slack out of it, and an earlier one the
opposite.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - ``aclk`` later than ``clk`` by at most
     - ``aclk`` earlier than ``clk`` by at most
   * - SS
     - 76.0 ps
     - 89.9 ps
   * - FF
     - 50.1 ps
     - 15.2 ps

The figures are from release 1.2, the thirteenth full pass (commit 8d1efb3). At FF a later ``aclk`` is bounded by the counter values into the read
data (hold 50.1 ps) and an earlier one by the lockup latch into the first
``clk`` flop of its scan chain (hold 15.2 ps).

The constraints use 35 ps setup and 8 ps hold uncertainty and 5% OCV on cells,
nets and clock. The clock trees of the block are built and propagated in every
view, and the timing models carry their insertion delay as clock tree path arcs
on ``clk`` and ``aclk``.

Resets
======

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both
are synchronous and active low, and each clears its own domain only. ``rst_n``
must be held low for at least 128 ``clk`` cycles, because the predictor is
swept row by row during reset, and ``aresetn`` for at least 2 ``aclk`` cycles.
The reset pipeline and what each reset clears are given in the Capua-IQ
specification, section Resets.

Port budgets
============

Budgets are the delays outside the block in ``func`` mode at SS. They count
from the mean clock arrival at the block's registers, so the block's insertion
delay lies outside them. Each written functional SDC names the register
closest to the mean at its corner as the reference pin of each delay, the
register that sign-off takes there. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - ports
     - clock
     - input (ps)
     - output (ps)
     - edge
   * - ``disp_*`` inputs, the predictor index included
     - ``clk``
     - 530
     -
     - north
   * - ``disp_ready``, ``disp_credit``
     - ``clk``
     -
     - 765
     - north
   * - ``iss_*``
     - ``clk``
     -
     - 470
     - south
   * - ``wb_*``
     - ``clk``
     - 590
     -
     - south
   * - ``lsu_*`` (``lsu_cancel`` in, issue ports 6 and 7 out)
     - ``clk``
     - 765
     - 765
     - east
   * - ``axi_*``, ``aresetn``
     - ``aclk``
     - 940
     - 940
     - west
   * - ``rst_n``
     - ``clk``
     - 765
     -
     - north
   * - ``scan_en``, ``scan_in``
     - ``clk``
     - 765
     -
     - west
   * - ``scan_out``
     - ``clk``
     -
     - 765
     - west

Inputs are modelled as driven by ``BUFx2_ASAP7_75t_L`` and loaded with 10 fF,
and each output drives 10 fF. ``lsu_cancel`` is used in the cycle in which it
arrives, and its paths end at the ready bits of the queue entries. In ``shift``
mode each port has 4000 ps of the 10 ns period.

Pins
====

North and south pins are on M5 and east and west pins on M4, each on a track of
its layer and 0.192 um deep from the block edge.

* North: the dispatch slots 0 to 5 from west to east, each with its predictor
  index, and ``clk``, ``rst_n``, ``disp_ready`` and ``disp_credit`` at the
  centre.
* South: ``iss_*`` ports 0 to 5 under their queue columns, ``wb_*`` at the
  centre.
* East: ``lsu_*`` of pipe 0 in the lowest quarter and of pipe 1 in the quarter
  above it, ``lsu_cancel`` at the middle of the edge.
* West: ``aclk``, ``aresetn`` and ``axi_*`` in the middle of the edge,
  ``scan_en`` and ``scan_in`` in the top quarter, ``scan_out`` in the bottom
  quarter.

Power and reserved tracks
=========================

The block uses M1 to M7 for signals and takes its supply on M9. ``VDD`` and
``VSS`` are the M9 straps, 1.2 um wide and running from die edge to die edge,
VDD and VSS in turn every 2.304 um (each net at a 4.608 um pitch). The abstract
gives them as the supply pins. Below them lie M8 straps on the rails, the M1
and M2 rails, and single-cut via stacks that join the rails and each macro's
M4 stripes to the M9 straps. No supply strap runs on M3 to M7. Each stack
stands midway between two reserved M7 tracks and keeps clear of the reserved M6
tracks. The M8 and M9 straps appear in the abstract as obstructions too.

Every fourth M6 and M7 track is reserved for chip routing across the block.
These are the tracks 0, 4, 8 and so on of each grid, counted from the first
track of the die (M6 horizontal and M7 vertical, both at a 64 nm pitch with the
first track at 16 nm), inside the core. The flow keeps them free with routing
obstructions, which are left out of the abstract. The abstract is written with
the block's real shapes (``write_abstract_lef -bloat_factor 0``), because the
tool's default merges shapes across gaps narrower than twenty track pitches and
would close the reserved ones once M6 and M7 carry wires. Each written abstract is checked: no obstruction or pin shape
may come closer to a minimum-width wire on a reserved track than the layer's
minimum spacing, over the whole width of the block. ``make views-lef`` fails
otherwise.

The static IR-drop limit is 3% per rail. The block's own drop is given below,
and the chip's grid must keep its share within the rest.

Register files
==============

The kit ships the register files with a LEF and a typical Liberty view only,
with no layout and no power model. In the GDS each of the 14 macros is an empty
cell under its master name (``fakeregfile_128x64``, ``fakeregfile_32x46``), so
they stay black boxes. Chip DRC and LVS must treat them as such.

Their delay arcs are scaled in the constraints by the kit's own flop ratio
between TT and each corner, with the OCV on top (1.510 late and 0.900 early at
SS, 1.100 late and 0.698 early at FF). Setup checks take the late figure of
each corner. Hold checks take 1.510 at SS (75.5 ps) and keep the typical 50 ps
at FF. Every figure that rests on these macros is an estimate.

Scan
====

Every flop is a scan flop (``SDFHx1`` to ``SDFHx3``) in one of 16 chains,
balanced to within one flop. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, whose last stage is the buffer ``scan_out_buffer_<i>``. The
macros are not in the chains.

* ``scan_en`` = 1 shifts every chain and opens every clock gate through its test
  enable. ``scan_en`` must be 0 in functional operation.
* ``SDFH`` has only an inverted output, so each stage inverts the shifted bit. A
  chain with an odd number of flops delivers its input inverted.
* The ``aclk`` flops come first in the stitch order, so one chain passes from
  ``aclk`` flops to ``clk`` flops. A lockup latch ``scan_lockup_<chain>``
  (``DLLx1_ASAP7_75t_L``, transparent while its clock is low) on the launching
  ``aclk`` flop's clock sits at that point.

Timing views
============

The views are written by OpenROAD from the final database, one session for each
file.

* Parasitics are extracted by OpenRCX with the kit's rules. The rules hold one
  process corner, so the slow and fast SPEF carry the same resistance and
  capacitance.
* Each timing model is written in a session with only that corner's libraries
  (LVT and SLVT, and the register files' typical view). With both corners loaded
  the fast model would get the slow corner's clock-to-output delays, which hides
  hold misses at the chip.
* The models are written with ``write_timing_model`` from the functional
  constraints, with the clock tree marked as built, ``scan_en`` held at 0, no
  driving cell on the clock ports and no port loads. A driving cell there would
  be counted into every arc of the model. The tool is meant to set port loads
  aside, but it kept them once the port budgets had timed the block, and each
  clock-to-output table then counted its load twice.
* ``write_timing_model`` sets the derates of the constraints aside, the
  register file derates included. Each model is therefore written raw and then
  shifted port by port (``scripts/view_lib_ocv.py``). The block is timed with
  its 5% OCV and register file derates, the raw model as the chip reads it, and
  every setup, hold and clock-to-output table of a port is moved by the
  difference at that port and edge. Read without derates, the models then give
  the block's own figures. A chip that adds its OCV to the models counts it a
  second time on the clock and output arcs, which is pessimistic, and not on
  the setup and hold arcs, which it does not reach. On the release 1.2
  database (the thirteenth full pass, commit 8d1efb3) the shift is 24.1 ps of
  setup (54.9 ps at most, on ``disp_pc_index[58]``) and 23.1 ps of hold
  (55.1 ps at most) on average at the inputs at SS, 23.1 ps later on the
  latest and 20.6 ps sooner on the earliest clock-to-output. At FF it is
  14.0 ps and 13.2 ps at the inputs (28.6 ps and 18.4 ps at most), 14.2 ps and
  12.4 ps at the outputs.
  The views of release 1.1 were written without the shift.
* The shift is measured with a 60 ps input slew and a 10 fF load and applied to
  the whole table, so a clock-to-output arc at a much larger load carries less
  of the block's OCV than it should. The setup and hold arcs are single
  values and are exact.
* ``write_timing_model`` writes a single clock-to-output arc per output, the
  latest arrival. The kit gives each input pin a capacitance range, and the
  earliest arrivals are timed on its low end, up to 34 ps sooner at SS and
  21 ps at FF on the eighth full pass. The min model of each corner therefore
  takes its clock-to-output arcs from a second session on run-time copies of
  that corner's libraries with every range closed to its low end, and keeps
  every other arc of the model. Its hold arcs stay those of the model, which
  already pair the latest clock with the earliest data. The chip must read the
  min model with ``read_liberty -min`` and the model with ``-max`` for the same
  corner, or its hold checks on the outputs will be optimistic.
* The input figures include the delay of the ``BUFx2_ASAP7_75t_L`` driving cell
  into the port's own wire (11.6 ps at SS on ``disp_op[5]``), which the chip's
  real driver replaces.
* The models cover the functional mode only. Shift timing at the chip must use
  the netlist with its SPEF and the shift constraints of the corner.
* Each SDC file holds the block's constraints after OpenSTA has read them on
  the final database with that corner alone loaded, as sign-off times it. The
  files are self-contained, with the reference registers resolved, and the
  functional ones hold ``scan_en`` at 0. The register file delay derates are
  1.510 late and 0.900 early at SS, 1.100 and 0.698 at FF. Setup checks on the
  register files take the late figure of the corner. Hold checks take 1.510 at
  SS (75.5 ps) and keep the 50 ps of the typical view at FF. OpenSTA applies a
  derate to every corner loaded, so each corner must be timed with its own
  file.

Timing model check
------------------

``make views-check`` reads each model back, with its min model for the
earliest arrivals, and compares it with the routed block at its corner, and the sign-off script runs it with the project's other
checks. The model is placed as a cell in a small wrapper netlist and timed in
OpenSTA with propagated clocks, because with ideal clocks OpenSTA takes the
clock tree path arcs off every arc of the model. The block is timed from the
same database, the corner's SPEF and the functional constraints as the model
was written, with its derates and without uncertainty, which the chip adds
itself. On both sides every port gets a zero delay on its clock and every
output a 10 fF load, and the check compares, for each port and edge:

* at an input, the setup and hold requirement at the port against its clock
  port;
* at an output, the latest and the earliest delay from the clock port.

The check fails when a figure differs by more than 5 ps, when the model is
more than 0.1 ps optimistic (less setup or hold at an input, a later earliest
or a sooner latest arrival at an output), and when a port or a figure is found
on one side only. It then reads the models a second time with the chip's 5% OCV
and fails on any optimistic figure there. ``make views-check-test`` requires
the check to fail on a model with one setup arc 20 ps late and on the raw
models before the shift. The shift is measured under the check's own
conditions, so the shifted models agree with the block to within rounding, and
the check proves that every port was found, timed and shifted. A
clock-to-output arc is a table of the driving cell's delay over load, and it
leaves out the resistance of the port's own wire, which is why the flow puts
every output buffer on its pin. The shifts of each corner are summed up in
``build/views_raw/shift_<corner>.txt`` and ``shift_<corner>_min.txt``.

Status
======

These figures are those of release 1.2: the views were written by ``make
signoff`` from the routed database of the thirteenth full pass (commit
8d1efb3), and the figures come from the sign-off run on that database, which
gives SIGNOFF PASS. The block is not signed off, because the layout report
still misses the clock trunk rule. Misses stand in ``signoff/pending`` with
their figures.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - block outline (um)
     - die 215.136 x 136.080, core 210.816 x 131.760 (frozen)
   * - cells in the routed design
     - 101,642, of which 11.1% SLVT
   * - setup WNS and TNS, ``func`` at SS, extracted parasitics
     - +0.7 ps, 0
   * - hold WNS, ``func`` and ``shift`` at FF
     - +1.5 ps
   * - setup WNS, ``shift`` at SS
     - +4,702.0 ps
   * - mean ``clk`` arrival at the port registers, SS, TT and FF
     - 361.8 ps, 271.0 ps, 220.4 ps (``aclk`` 379.8, 273.5, 211.4 ps)
   * - scan flops and chain lengths
     - 10,512 flops, 16 chains of 657, one lockup latch
   * - reserved tracks (M6, M7)
     - no shape on any of 532 M6 and 841 M7 reserved tracks in the routed
       design, and the abstract keeps them open
   * - clock trunk on M6 and M7
     - 72.1% of 12,143.4 um of trunk wire (rule: all of it, not met)
   * - power of the workload at TT (gate-level activity)
     - 52.15 mW, of which 9.0 mW clock and 2.1 mW leakage
   * - static IR drop, ``VDD`` and ``VSS`` (grid on M8 and M9)
     - 1.81% and 1.39%
   * - timing models against the block with its derates (5 ps), SS and FF
     - input setup and hold and clock-to-output max and min, the latter from
       the min models, agree exactly at both corners on all 625 inputs and
       656 outputs; with the chip's 5% OCV on the models no figure is
       optimistic
   * - DRC, LVS and antenna
     - DRC passes on the deck's rules; LVS and the routing check pass
       (``runs/thirteenth_full_pass.rst``); the kit has no antenna rules
   * - sign-off verdict
     - SIGNOFF PASS, 28 checks passed
