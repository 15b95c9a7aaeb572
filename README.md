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

This is release 1.0. Its figures come from one run, the seventh full pass:
`make signoff NUM_CORES=11 RECORD=1` in one piece from a clean clone of
95845e9 (17:34 to 21:07, `runs/seventh_full_pass.rst`), which built synthesis,
scan, the clock tree, useful skew and repair on the global routes, detailed
routing, the ECO stage of threshold voltage swaps, GDS and the hand-off views,
and ran the sign-off command in full and the own checks. The hand-off views
are those that this run wrote into `build/views/`.

The design is **not signed off**. The sign-off command reports SIGNOFF FAIL
with 25 checks passed. Setup at SS misses by 27.6 ps on 86 endpoints, all on
the load cancel, clock pin slew reaches 88.5 ps at TT on one dispatch leaf, and
one pin is 2.1 ps over the slew limit at SS. Hold passes at every corner, and
so do DRC, LVS, routing, IR drop, equivalence, the bench, coverage and
mutants. Of the own checks the clock trunk rule and the views check miss. Every
miss stands in `signoff/pending` with its figure. The RTL is frozen (section
Open points of the specification), with changes since only for a reported miss
(review cases C-1 to C-4, C-17 and C-18), and the outline is frozen with it: a
core of 210.816 x 131.760 um in a die of 215.136 x 136.080 um.

Two later commits change the flow and are not routed yet. 7391bdf puts every
output buffer on its pin (C-21), after which the latest clock-to-output of
every output agrees with its view within 2.1 ps at global routing. 85dfb2d
widens useful skew to the registers within its margin, with a second round
after setup repair (C-22), which took the load cancel class from 283 failing
endpoints at -29.0 ps to 59 at -14.7 ps at global routing.

Capua-IQ is one flat level with no hardened block inside it, so the flat
timing of the sign-off command is the sign-off timing, and no separate flat
run across a hierarchy is needed.

## Targets and results

All figures are from the seventh full pass (release 1.0): a clean clone of
95845e9, `make signoff NUM_CORES=11 RECORD=1`, the sign-off command
(`signoff run signoff/capua_iq.toml --record`, build/signoff/capua_iq) and the
own checks of `scripts/signoff.sh`, except where a row names another run.

| target (specification) | limit | result | run, commit |
| --- | --- | --- | --- |
| dispatches per cycle, sustained | at least 6 | 6.0 | seventh-full-pass, 95845e9 |
| confirmed issues per cycle, burst | at least 8 | 8.0 | same |
| gap between dependent single-cycle issues | at most 1 cycle | 1 | same |
| dispatch to issue, ready sources | at most 6 edges | 6 | same |
| bench runs on RTL and both netlists | all pass | bench 16 of 16 items, gate-level 24 of 24 on the synthesised and final netlists | same |
| coverage | 90% of lines and branches | 100% of 781 lines, 100% of 214 branches | same |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (survivor: history valid reset) | same |
| counter read across a carry (review case DR-10) | high word as at the low-word read | proved on `iq_csr` (abc pdr and k-induction), fails on a copy without the latch | same, `formal.sh` |
| issue rate at `ENTRIES` 12 and 24 (review case DR-9) | 6 and 8 per cycle | 6.0 and 8.0 at both sizes | same, `entries_sim.sh` |
| four-state reset simulation | no unknown control output | passes | same, `xcheck_sim.sh` |
| core clock `clk`, setup at SS | 1176 ps, 5% OCV, 35 ps uncertainty | WNS -27.6 ps, TNS -0.86 ns, 86 of 22,555 endpoints (extracted), all from `lsu_cancel` into the queue wake state; outputs met | same, sign-off run |
| setup at TT and FF | no violation | +55.4 ps at TT, +97.1 ps at FF | same |
| hold, 8 ps uncertainty | no violation | +2.7 ps at FF, +10.1 ps at TT, +16.9 ps at SS, both modes | same |
| port register skew | 5% of the period (58.8 ps) | 54.1 ps at SS, none of 2,335 registers over | same |
| clock pin slew | 60 ps | 88.5 ps at TT on 15 of 10,513 pins (the control leaf of dispatch group 0 slot 1) | same |
| slew and capacitance | Liberty limits | one pin over at SS (322.1 ps against 320 ps), none at TT and FF; worst 21.5 fF; every port buffered | same |
| AXI clock `aclk` | 2352 ps, synchronous | port skew 2.2 ps at SS; skew 27.8 ps, insertion 380.8 to 408.6 ps at SS | same, `check_layout.tcl` and sign-off run |
| scan | 16 chains balanced within one flop | 16 chains of 657, 10,512 flops, one lockup latch; shift simulation passes on the final netlist | same, `scan_shift_sim.sh` |
| cells | about 50,000 placed | planned 85,470 after flat synthesis at `ENTRIES` = 12, the smallest legal size (Capua-IQ specification, section Sizes); 87,685 after the flow's synthesis, 101,372 placed and routed, of which 768 scan input buffers, 377 hold buffers from placement and 2,812 from the tree, 106 useful skew buffers, 740 hold buffers, 618 port input and 1 scan input buffers on the global routes | same |
| outline | 1.6:1, 46% starting utilisation, fixed at RTL freeze | core 210.816 x 131.760 um, 1.60:1, 59.7% with taps, macros, fill and decap (own bar 61%); die 29,275.7 um2 against the locked 29,276 | same, `check_layout.tcl` |
| SLVT share | at most 28% of cells | 12.4% | same |
| routing | no overflow before detailed routing, no marker after | global route 0 overflow; 0 router markers after 8 passes; routing check passes (0 opens, shorts or rule violations) | same |
| DRC and LVS | no class of error beyond a stock block's | DRC passes on 62 of 308 windows (only markers of rules that stock blocks break too); LVS passes (0 shorts, 0 opens, the GDS holds every database shape) | same, sign-off run |
| equivalence, RTL and netlists | equivalent | pass (10,512 registers, 642 outputs) | same |
| static IR drop | 3% per rail | 1.57% on VSS, 1.54% on VDD at 52.8 mW (grid on M8 and M9; 1.2 and 0.6 mW per macro as the requirements assume) | same |
| layout rules: padding | no violation | 0 of 71,572 neighbour pairs too close | same, `check_layout.tcl` |
| layout rules: every fourth M6 and M7 track free | no violation | 0 shapes on 532 M6 and 841 M7 reserved tracks; the LEF abstract keeps all open | same |
| layout rules: clock trunk on M6 and M7 | no violation | 3.0% of trunk wire on M6 and M7 (best 4.9%, sixth pass) | same |
| power on M8 and M9 only | no supply strap on M3 to M7 | 0 supply shapes on M3 to M7 besides via stack pads and jogs | same |
| skew and insertion delay (own bars 117.6 ps and 470.4 ps) | | `clk` at SS: skew 101.6 ps, insertion 351.8 to 453.4 ps; at FF 65.6 ps and up to 270.8 ps | same |
| timing views read back (own check, 5 ps) | | inputs exact on 625; clock-to-output max off on 55 (SS) and 60 (FF) of 656 outputs, min on 651 and 611 | same, `make views-check` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 passed; electrical failed (one slew pin, no pending row before this run); slack and clocks open | same, sign-off run |

## Open items

- Setup at SS misses by 27.6 ps on the seventh pass (TNS -0.86 ns, 86
  endpoints; -55.6 ps on the sixth). Every miss is `lsu_cancel` into the wake
  state registers of the queues. The kill bits per queue (C-18) cut the class
  from 360 endpoints, and the ECO swaps won back 32 of the 42 ps that
  extraction took from the global-route figure. The capture flops are clocked
  about 48 ps ahead of the arrival from which the cancel's input delay counts,
  with hundreds of ps to spare where they launch, and 85dfb2d gives them that
  time through useful skew (C-22, judged at global routing only).
- Clock pin slew reaches 88.5 ps at TT on 15 pins of one leaf, the control
  leaf of dispatch group 0 slot 1. A dispatch slot control leaf has been the
  worst on the last three passes. The tree built for 60 ps with the M5 wire
  model, the leaf step across register files, three variants of it and a split
  of slow leaves after the tree have not cured it. The latest variant, which
  also splits leaves with dummy loads at every register file, cut the clock
  pins over 50 ps at global routing from 31 to 2, but cost 27 ps of setup
  there, so it was not kept. Port register skew and the
  own `clk` bars pass.
- One pin is over the slew limit at SS (322.1 ps against 320 ps), at the end
  of a 92 um net from an SLVT buffer, so the ECO swap cannot help. Hold passes
  at every corner (+2.7 ps at FF), and the margin is thin. The capture select
  of the predictor read address is a known weak path: in one trial at global
  routing a single BUFx6f drove its 23 loads over a long wire and setup fell
  to -235.8 ps there.
- The clock trunk rule is not held, after three attempts with the trunk on M6
  and M7 (`runs/trunk_floorplan_trial.rst`, `runs/closure_grt_trials.rst`).
  The first did not finish global routing. The second, with the centre
  predictor pair split, finished but fell to -1,020 ps of setup. The third,
  with the predictor write port per pair, finished with no overflow after 50
  extra passes and 8.7% more wire, and read -1,181.6 ps before repair against
  -197.3 ps from the same tree with the clock on M4 to M7. The trunk then
  detours around the predictor columns, where M6 is the only east-west layer.
  The best figure is 4.9% of trunk wire on M6 and M7 (sixth pass); the
  release has 3.0%.
- The timing views read back exactly on their 625 inputs at SS and FF. On the
  release, clock-to-output max is more than 5 ps off on 55 (SS) and 60 (FF)
  outputs, because their buffers stood far from their pins; 7391bdf fixes the
  layout (C-21, `runs/port_buffer_trial.rst`). Clock-to-output min stays off on
  most outputs: `write_timing_model` writes one arc per output, the latest
  arrival, and the kit's pin capacitance ranges make the earliest arrival 17 to
  25 ps sooner at SS. `doc/integration.rst` asks the chip to allow for it.
- The design is about 101,000 cells at the smallest legal `ENTRIES` (12),
  above the 50,000 of the requirements; synthesis alone gives 85,470 at the
  freeze and 87,685 now (Capua-IQ specification, section Sizes). Utilisation
  is 59.7% against the own bar of 61%.
- One control mutant survives: the reset of the bus history valid bits. No
  port shows it at the minimum reset length, because every bus source is
  cleared at the first reset edge and the history is empty from the fourth
  (Capua-IQ specification, section Bus history at reset).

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
