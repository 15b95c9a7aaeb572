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

The picture is the final layout of release 1.2: predictor register files
along the north edge, payload register files along the south edge.

Release 1.2 is the thirteenth full pass (`runs/thirteenth_full_pass.rst`):
`make signoff NUM_CORES=14 RECORD=1` in one piece in a clean clone of
8d1efb3. Its hand-off views are those that this run wrote into
`build/views/`. The sign-off command gives **SIGNOFF PASS** (28 checks
passed). Setup passes at every corner (+0.7 ps at SS, TNS 0), and hold at
every corner in both modes (+1.5 ps at FF). Against release 1.1 it carries the
AXI valids that fall at the first `aresetn` sample, the register file check
derates (setup at each corner, hold at SS in `sdc/capua_iq_corner.sdc`),
timing models shifted by the block's own derates with the views check against
the derated block, the clock pair report with the `clk` to `aclk` skew that
the block tolerates, the flow's port budgets counted at SS from the register
that sign-off takes, and ECO hold swaps that walk up the capture clock path
(review cases R-1 to R-5 and C-27). The hand-off constraints are one file per
mode and corner. No ECO or metal-change script outside the flow is kept in the
tree. Release 1.1 was the tenth full pass (`runs/tenth_full_pass.rst`) and
release 1.0 the seventh (`runs/seventh_full_pass.rst`).

The design is **not signed off**: of the own checks, the layout report misses
the clock trunk rule. 72.1% of the trunk wire is on M6 and M7 (3.6% on the
eighth pass), against a rule of all of it, and the row stays in
`signoff/pending` after three attempts. The other own checks pass, the timing
views with a min model per corner. The RTL is frozen (section Open points of
the specification), with changes since only for a reported miss (review cases
C-1 to C-4, C-17, C-18 and R-1), and the outline is frozen with it: a core of
210.816 x 131.760 um in a die of 215.136 x 136.080 um.

Capua-IQ is one flat level with no hardened block inside it, so the flat
timing of the sign-off command is the sign-off timing, and no separate flat
run across a hierarchy is needed.

## Targets and results

All figures are from the thirteenth full pass: `make signoff NUM_CORES=14
RECORD=1` in the clone, the sign-off command (`signoff run
signoff/capua_iq.toml --record`, build/signoff/capua_iq) and the own checks of
`scripts/signoff.sh`, except where a row names another run.

| target (specification) | limit | result | run, commit |
| --- | --- | --- | --- |
| dispatches per cycle, sustained | at least 6 | 6.0 | thirteenth-full-pass, 8d1efb3 |
| confirmed issues per cycle, burst | at least 8 | 8.0 | same |
| gap between dependent single-cycle issues | at most 1 cycle | 1 | same |
| dispatch to issue, ready sources | at most 6 edges | 6 | same |
| bench runs on RTL and both netlists | all pass | bench 16 of 16 items, gate-level 24 of 24 on the synthesised and final netlists | same |
| coverage | 90% of lines and branches | 100% of 781 lines, 100% of 214 branches | same |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (survivor: history valid reset) | same |
| counter read across a carry (review case DR-10) | high word as at the low-word read | proved on `iq_csr` (abc pdr and k-induction), fails on a copy without the latch | same, `formal.sh` |
| issue rate at `ENTRIES` 12 and 24 (review case DR-9) | 6 and 8 per cycle | 6.0 and 8.0 at both sizes | same, `entries_sim.sh` |
| four-state reset simulation | no unknown control output | passes | same, `xcheck_sim.sh` |
| core clock `clk`, setup at SS | 1176 ps, 5% OCV, 35 ps uncertainty | WNS +0.7 ps, TNS 0 (extracted), worst `issue.load_valid[1]` into `gen_queue[5].queue.view[346]`; outputs +66.9 ps | same, sign-off run |
| setup at TT and FF | no violation | +90.1 ps at TT, +128.7 ps at FF | same |
| hold, 8 ps uncertainty | no violation | +1.5 ps at FF, +9.3 ps at TT, +16.2 ps at SS, both modes | same |
| port register skew | 5% of the period (58.8 ps) | 45.8 ps at SS, 35.4 ps at TT, 29.4 ps at FF, none of 2,344 registers over | same |
| clock pin slew | 60 ps | 35.7 ps at TT, none of 10,513 pins over | same |
| slew and capacitance | Liberty limits | none over at any corner (worst 300.4 ps at FF, 19.2 fF at FF); every port buffered | same |
| AXI clock `aclk` | 2352 ps, synchronous | port skew 4.2 ps at SS; skew 9.6 ps, insertion 401.4 to 411.0 ps at SS | same, `check_layout.tcl` and sign-off run |
| skew between `clk` and `aclk` at the pins (integration notes, section Clocks) | stated for both signs at SS and FF | `aclk` later by up to 76.0 ps and earlier by up to 89.9 ps at SS, 50.1 ps and 15.2 ps at FF | same, `make clock-pair` |
| scan | 16 chains balanced within one flop | 16 chains of 657, 10,512 flops, one lockup latch; shift simulation passes on the final netlist | same, `scan_shift_sim.sh` |
| cells | about 50,000 placed | planned 85,470 after flat synthesis at `ENTRIES` = 12, the smallest legal size (Capua-IQ specification, section Sizes); 87,901 after the flow's synthesis, 101,642 placed and routed (2,998 hold buffers in the tree stage) | same |
| outline | 1.6:1, 46% starting utilisation, fixed at RTL freeze | core 210.816 x 131.760 um, 1.60:1, 59.7% with taps, macros, fill and decap (own bar 61%); die 29,275.7 um2 against the locked 29,276 | same, `check_layout.tcl` |
| SLVT share | at most 28% of cells | 11.1% (831 setup and 10 hold swaps in the ECO) | same |
| routing | no overflow before detailed routing, no marker after | global route 0 overflow; 0 router markers after the stubborn-tile pass; routing check: 0 opens, 0 shorts, 0 rule violations | same |
| DRC and LVS | no class of error beyond a stock block's | DRC passes (258 rules of the deck, 0 violations, only markers of rules that stock blocks break too); LVS passes (0 shorts, 0 of 103,042 nets open, the GDS holds every database shape) | same, sign-off run |
| equivalence, RTL and netlists | equivalent | pass (10,512 registers, 642 outputs, 1,724 macro inputs) | same |
| static IR drop | 3% per rail | 1.39% on VSS, 1.81% on VDD at 52.15 mW (grid on M8 and M9; 1.2 and 0.6 mW per macro as the requirements assume) | same |
| layout rules: padding | no violation | 0 of 71,963 neighbour pairs too close | same, `check_layout.tcl` |
| layout rules: every fourth M6 and M7 track free | no violation | 0 shapes on 532 M6 and 841 M7 reserved tracks; the LEF abstract keeps all open | same |
| layout rules: clock trunk on M6 and M7 | no violation | 72.1% of 12,143.4 um of trunk wire on M6 and M7; 485.3 um beyond pin access elsewhere, on 125 of 696 trunk nets | same |
| power on M8 and M9 only | no supply strap on M3 to M7 | 0 supply shapes on M3 to M7 besides via stack pads and jogs | same |
| skew and insertion delay (own bars 117.6 ps and 470.4 ps) | | `clk` at SS: skew 109.5 ps, insertion 328.0 to 437.5 ps; at FF 70.2 ps and up to 258.2 ps | same |
| timing views read back (own check, 5 ps) | | without derates, inputs and clock-to-output max and min exact on 625 inputs and 656 outputs at SS and FF, the earliest arrivals read from the min models; with the chip's 5% OCV on the models, no figure optimistic | same, `make views-check` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | same, sign-off run |

## Open items

- The clock trunk rule is not held. Three attempts with the trunk forced onto
  M6 and M7 failed (`runs/trunk_floorplan_trial.rst`,
  `runs/closure_grt_trials.rst`): the first did not finish global routing, the
  second fell to -1,020 ps of setup, and the third read -1,181.6 ps before
  repair against -197.3 ps with the clock on M4 to M7, because the trunk
  detours around the predictor columns, where M6 is the only east-west layer.
  Resistance-aware global routing (C-25) takes 72.1% of the trunk wire to M6
  and M7 on release 1.2 (73.4% at best, on the ninth pass, and 3.6% on the
  eighth) without forcing it. Beyond pin access, 485.3 um on 125 nets runs on
  M2 to M5, and the nets with the most shapes there are the roots of `clk` and
  of the dispatch slot clock gates.
- The margins are thin. Setup at SS holds by 0.7 ps (a load valid into a
  queue's view), after the ECO's last hold swap took 2.0 ps from it, and hold
  at FF by 1.5 ps, on the scan input of `issue.disp_credit[6]` that the ECO
  meets by swapping its leaf buffer and four buffers above it to SLVT (C-27).
  The register file clock buffers swapped to SLVT for hold (C-26) are the worst
  drop points of the IR report (1.81% on VDD at `regfile_clock_buffer_10`).
- The design is about 100,000 cells at the smallest legal `ENTRIES` (12),
  above the 50,000 of the requirements; synthesis alone gives 85,470 at the
  freeze and 87,901 now (Capua-IQ specification, section Sizes). Utilisation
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
sdc/        constraints for the modes func and shift, and what a session at one corner adds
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
finishing, and runs `scripts/signoff.sh`. That writes the hand-off views
into `build/views/` (GDS, LEF abstract with the reserved tracks open, Liberty
at SS and FF with a min model for each, shifted by the block's own derates at
each port, netlist, SPEF per corner, SDC per mode and corner) beside the sign-off
command, which reads none of them. It also runs the register file views for
power (`scripts/macro_libs.sh`, the kit's Liberty without its clock pin energy, so
that the power and IR checks count the 1.2 mW and 0.6 mW per macro that the
requirements assume), the sign-off command in full, then the project's own
checks. Those are the scan shift simulation through every chain of the final
netlist (`scripts/scan_shift_sim.sh`), the layout report on the three layout
rules, outline, pin sides, macro orientation, SLVT share, skew and insertion
delay (`scripts/check_layout.tcl`), the four-state simulation in Icarus
(`scripts/xcheck_sim.sh`), the simulation at 12 and 24 entries of review
case DR-9 (`scripts/entries_sim.sh`), the DR-10 proof, the read-back of
the Liberty views against the routed block with its derates at SS and FF
(`scripts/view_lib_check.tcl`, `make views-check`), and the clock pair report
(`scripts/clock_pair.tcl`, `make clock-pair`): the skew between `clk` and
`aclk` that the crossings allow, and the derated check times at the register
files. Each check was seen to fail on a bad input (`make views-check-test` for
the views, which sign-off also runs).

Other targets: `make lint`, `make bench`, `make coverage`, `make
four-state`, `make entries`, `make formal`, `make model` (Murphi, outside CI),
`make macro-libs`, `make synth`,
`make floorplan`, `make global-place`, `make place`, `make cts`, `make route`,
`make eco`, `make finish`, `make views`, `make views-check`, `make clock-pair`,
`make check-layout`, `make picture`. `build/` holds every result and may be a link to a cache folder.
