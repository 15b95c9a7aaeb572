# Capua-IQ

Capua-IQ is the integer and memory issue scheduler of one server core: a
tag-elimination issue queue with last-operand prediction, built as one flat
level `capua_iq` in ASAP7 for 850 MHz at the slow corner. It takes six renamed
operations per cycle, holds them in eight per-port queues of 12 entries with
their payload in eight 32x46 register files, predicts the last-arriving source
of each operation with six copies of a 4,096-counter table in 128x64 register
files, and issues up to eight operations per cycle. A 256-bit scoreboard checks
the other source at register read, and a wrong guess or a load cancel replays
the operation from the entry that it kept. Configuration and 16 event counters
sit behind an AXI4-Lite slave on a clock of half the core frequency.

![Layout](runs/layout.png)

The design is **not signed off**. The RTL is frozen (section Open points of the
specification), and the outline with it: a core of 210.816 x 131.760 um in a
die of 215.136 x 136.080 um. The last `make signoff` ran end to end from a
clean clone of 1be5357 (fifth full pass, about 3 h 50 min): synthesis, scan,
the clock tree, with leaf buffers that stood across a register file from
their flops moved to them, useful skew and repair on the global routes,
detailed routing, the ECO stage of threshold voltage swaps, GDS, the hand-off
views, the sign-off command in full and the own checks. 23 sign-off checks pass; routing and LVS now pass too
and fail only on their stale pending rows, which are removed. Setup at SS
(-91.5 ps), hold at FF and TT on dispatch port inputs (-18.7 ps), clock pin
slew on two dispatch leaves and slew on 35 pins are open. Of the layout
check, only the clock trunk misses. Every miss stands in `signoff/pending`
with its figure and in `runs/fifth_full_pass.rst`. Later commits change
documents, and one flow procedure whose tree database came out identical
(b6a8c44).

Capua-IQ is one flat level with no hardened block inside it, so the flat
timing of the sign-off command is the sign-off timing, and no separate flat
run across a hierarchy is needed.

## Targets and results

All figures are from the fifth full pass: a clean clone of 1be5357,
`make signoff NUM_CORES=11 RECORD=1`, the sign-off command
(`signoff run signoff/capua_iq.toml --record`, build/signoff/capua_iq) and the
own checks of `scripts/signoff.sh`, except where a row names another run.

| target (specification) | limit | result | run, commit |
| --- | --- | --- | --- |
| dispatches per cycle, sustained | at least 6 | 6.0 | fifth-full-pass, 1be5357 |
| confirmed issues per cycle, burst | at least 8 | 8.0 | same |
| gap between dependent single-cycle issues | at most 1 cycle | 1 | same |
| dispatch to issue, ready sources | at most 6 edges | 6 | same |
| bench runs on RTL and both netlists | all pass | bench 12 of 12 runs, gate-level 24 of 24 on the synthesised and final netlists | same |
| coverage | 90% of lines and branches | 100% of 769 lines, 100% of 206 branches | same |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (survivor: history valid reset) | same |
| counter read across a carry (review case DR-10) | high word as at the low-word read | proved on `iq_csr` (abc pdr and k-induction), fails on a copy without the latch | same, `formal.sh` |
| issue rate at `ENTRIES` 12 and 24 (review case DR-9) | 6 and 8 per cycle | 6.0 and 8.0 at both sizes | same, `entries_sim.sh` |
| four-state reset simulation | no unknown control output | passes | same, `xcheck_sim.sh` |
| core clock `clk`, setup at SS | 1176 ps, 5% OCV, 35 ps uncertainty | WNS -91.5 ps, TNS -13.5 ns, 543 of 22,555 endpoints (extracted), worst from the dispatch slot pointer into the write stage; outputs met | same, sign-off run |
| setup at TT and FF | no violation | +26.6 ps at TT, +72.8 ps at FF | same |
| hold, 8 ps uncertainty | no violation | -18.7 ps at FF on 86 endpoints and -9.5 ps at TT on 8, all dispatch port inputs into the slot control registers; +3.3 ps at SS | same |
| port register skew | 5% of the period (58.8 ps) | 44.6 ps at SS, none of 2,346 registers over | same |
| clock pin slew | 60 ps | 73.6 ps at TT on 22 of 10,513 pins (two slot 0 control leaves of the dispatch groups) | same |
| slew and capacitance | Liberty limits | 35 pins over 320 ps at SS (worst 349.8 ps), 4 at TT, 4 at FF, none over 23.04 fF; every port buffered | same |
| AXI clock `aclk` | 2352 ps, synchronous | mean arrival 384.3 ps against 390.6 ps for `clk` at SS; port skew 3.0 ps | same, `check_layout.tcl` and sign-off run |
| scan | 16 chains balanced within one flop | 16 chains of 657, 10,512 flops, one lockup latch; shift simulation passes on the final netlist | same, `scan_shift_sim.sh` |
| cells | about 50,000 placed | planned 85,470 after flat synthesis at `ENTRIES` = 12, the smallest legal size (Capua-IQ specification, section Sizes); 80,742 after the flow's synthesis, 95,357 placed and routed, of which 689 scan input buffers and 2,441 hold buffers at the tree, 284 useful skew buffers, 1,046 hold and 10 scan input buffers on the global routes, and 16 scan input port buffers | same |
| outline | 1.6:1, 46% starting utilisation, fixed at RTL freeze | core 210.816 x 131.760 um, 1.60:1, 57.2% with taps, macros, fill and decap; die 29,275.7 um2 against the locked 29,276 | same, `check_layout.tcl` |
| SLVT share | at most 28% of cells | 15.7% | same |
| routing | no overflow before detailed routing, no marker after | global route 0 overflow; 0 router markers after 13 passes; routing check passes (0 opens, shorts or rule violations) | same |
| DRC and LVS | no class of error beyond a stock block's | DRC passes on 62 of 308 windows (only markers of rules that stock blocks break too); LVS passes (0 shorts, 0 opens, the GDS holds every database shape) | same, sign-off run |
| equivalence, RTL and netlists | equivalent | pass (10,512 registers, 642 outputs) | same |
| static IR drop | 3% per rail | 1.59% on VSS, 1.90% on VDD at 51.7 mW (grid on M8 and M9; 1.2 and 0.6 mW per macro as the requirements assume) | same |
| layout rules: padding | no violation | 0 of 68,572 neighbour pairs too close | same, `check_layout.tcl` |
| layout rules: every fourth M6 and M7 track free | no violation | 0 shapes on 532 M6 and 841 M7 reserved tracks; the LEF abstract keeps all open | same |
| layout rules: clock trunk on M6 and M7 | no violation | 3.7% of trunk wire on M6 and M7 (best 4.2%, second full pass) | same |
| power on M8 and M9 only | no supply strap on M3 to M7 | 0 supply shapes on M3 to M7 besides via stack pads and jogs | same |
| skew and insertion delay (own bars 117.6 ps and 470.4 ps) | | `clk` at SS: skew 90.1 ps, insertion 346.8 to 436.9 ps; at FF 71.8 ps and up to 273.9 ps | same |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 passed; routing and lvs failed on their stale pending rows (both now pass); slack, clocks, electrical open | same, sign-off run |

## Open items

- Setup at SS misses by 91.5 ps on the fifth pass (TNS -13.5 ns, 543
  endpoints; -77.5 ps on the fourth). The worst paths are D1 steering into the
  write stage (`stage_wake` and `stage_entry` from the slot pointers), where
  the head multiplexer's tag outputs fan out to the bus compares through long
  buffer trees, and `lsu_cancel` into the entry ready bits. Setup at TT and FF
  passes. Setup repair on the global routes ends 30 to 40 ps apart from one
  tree database to the next (`runs/clock_leaf_trial.rst`), and extraction
  takes another 50 to 70 ps from the worst paths. The D1 split under the
  freeze is the next timing item.
- Hold misses by 18.7 ps at FF (86 endpoints) and 9.5 ps at TT on dispatch
  port inputs into the slot control registers. They pass on the global routes
  and lose 20 ps or more to the extracted port wires.
- Clock pin slew reaches 73.6 ps at TT on 22 pins of the two slot 0 control
  leaves of the dispatch groups, whose buffer stands across predictor copy 3
  from its flops. The leaf step skips them because the tree builder hung a
  dummy load on each; moving the dummy loads too was tried and not kept, since
  that run's global routing ended at -203.8 ps on a read address path.
  Port register skew and the own `clk` bars now pass.
- Slew is over 320 ps on 35 pins at SS (worst 349.8 ps), none on the global
  routes.
- The clock trunk rule is not held, after three attempts with the trunk on M6
  and M7 (`runs/trunk_floorplan_trial.rst`, `runs/closure_grt_trials.rst`).
  The first did not finish global routing. The second, with the centre
  predictor pair split, finished but fell to -1,020 ps of setup. The third,
  with the predictor write port per pair, finished with no overflow after 50
  extra passes and 8.7% more wire, and read -1,181.6 ps before repair against
  -197.3 ps from the same tree with the clock on M4 to M7. The trunk then
  detours around the predictor columns, where M6 is the only east-west layer.
  The best figure stays that of the second pass: 4.2% of trunk wire on M6 and
  M7.
- The design is about 96,000 cells at the smallest legal `ENTRIES` (12),
  above the 50,000 of the requirements; synthesis alone gives 85,470
  (Capua-IQ specification, section Sizes).
- One control mutant survives: the reset of the bus history valid bits. No
  port shows it at the minimum reset length, because every bus source is
  cleared at the first reset edge and the history is empty from the fourth
  (Capua-IQ specification, section Bus history at reset).
- The supply grid is on M8 and M9 alone: the rails and the register file
  stripes reach the M9 straps through via stacks that keep the reserved tracks
  open (`runs/power_grid_trial.rst`). On the fifth pass the static drop is
  1.59% on VSS and 1.90% on VDD, and the layout check finds no supply strap on
  M3 to M7.
- The timing views read back exactly on their 625 inputs at SS and FF, but
  clock-to-output max is more than 5 ps off on 65 (SS) and 73 (FF) of 656
  outputs and clock-to-output min on most outputs, because a model holds one
  clock-to-output arc per output and the long output wires are not in it
  (`runs/view_check.rst`, `runs/fifth_full_pass.rst`). Moving the port
  buffers beside their pins was tried at global routing together with the new
  grid, where hold before repair read -122.3 ps against -97.9 ps without both,
  so it was not kept.

Run records are in `runs/`. Every figure that involves the register files
rests on their typical-only Liberty with the derate of the specification, and
is an estimate.

## Layout

```
rtl/        SystemVerilog, one module per file (iq_pkg first)
models/     behavioural models of the two register-file macros, with write mask
tb/         self-checking testbench and the cycle-level reference model
protocol/   Murphi models of the replay protocol and the scheduler pipeline
formal/     proof of the split read of the event counters
sdc/        constraints for the modes func and shift
flow/       OpenROAD-flow-scripts configuration and Tcl hooks
scripts/    CI, flow gate, floorplan and layout checks, scan and four-state simulations, views
signoff/    sign-off configuration, locked limits, pending misses
doc/        specification, interface, design review
runs/       run table, run records, layout picture
tests/      test inputs written here (cases) and taken from elsewhere (fixtures)
```

## Tools

The project needs the tools of the machine image: `signoff` (the project's
sign-off command; only SIGNOFF PASS is signed off), Verilator 5, Yosys with
`read_slang`, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7
platform, KLayout's Python module (`$PYTHON_EXE`) for the layout picture, and
`rumur` from Debian for `make model`. `scripts/install.sh` checks them and
installs the Debian packages it can. The four-state simulation needs Icarus
Verilog (`iverilog`), and the proof of the split counter read needs
SymbiYosys (`sby`) with its ABC engine and `z3`.

## Use

Test command (what CI runs):

    make ci

It runs `signoff run signoff/capua_iq.toml --only
lock,design,bench,coverage,mutants`, the four-state simulation, the proof of
the split counter read of review case DR-10 (`scripts/formal.sh`), the flow
through global placement, the flow gate (unconstrained endpoints, names that
match nothing, macros, supplies), `signoff run --early` on the placed database
and the floorplan check (outline, pins, macros, padding, scan chains), and
ends with a line `N passed, N failed`.

Sign-off (hours, outside CI):

    make signoff

It builds the flow from a clean checkout to GDS, with the ECO stage of
threshold voltage swaps on the routed database (`flow/eco_extract.tcl`
extracts the wires in a session of its own, `flow/eco.tcl` swaps) before
finishing, writes the hand-off views
into `build/views/` (GDS, LEF abstract with the reserved tracks open, Liberty
at SS and FF, netlist, SPEF per corner, SDC per mode), and runs
`scripts/signoff.sh`: the register file views for power
(`scripts/macro_libs.sh`, the kit's Liberty without its clock pin energy, so
that the power and IR checks count the 1.2 mW and 0.6 mW per macro that the
requirements assume), the sign-off command in full, then the project's own
checks. Those are the scan shift simulation through every chain of the final
netlist (`scripts/scan_shift_sim.sh`), the layout report on the three layout
rules, outline, pin sides, macro orientation, SLVT share, skew and insertion
delay (`scripts/check_layout.tcl`), the four-state simulation in Icarus
(`scripts/xcheck_sim.sh`), the simulation at 12 and 24 entries of review
case DR-9 (`scripts/entries_sim.sh`), the DR-10 proof and the read-back of
the Liberty views against the routed block at SS and FF
(`scripts/view_lib_check.tcl`, `make views-check`). Each was seen to fail on a
bad input (`make views-check-test` for the views).

Other targets: `make lint`, `make bench`, `make coverage`, `make
four-state`, `make entries`, `make formal`, `make model` (Murphi, outside CI),
`make macro-libs`, `make synth`,
`make floorplan`, `make global-place`, `make place`, `make cts`, `make route`,
`make eco`, `make finish`, `make views`, `make views-check`, `make check-layout`, `make picture`. `build/` holds every result and may be a link to a cache folder.
