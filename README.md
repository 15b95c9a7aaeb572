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
die of 215.136 x 136.080 um. The first full pass took the block through scan,
the clock tree and detailed routing to GDS, and the sign-off command ran on it
in full. Its misses are below, in `runs/first_full_pass.rst` and in
`signoff/pending`. Under the freeze, that run's report gave the reason for one
RTL change since: a write stage (D2) between steering and the entry write,
which takes the spare cycle of the plan. The write stage has passed the bench,
coverage, mutants, the four-state simulation and the Murphi models, and two
trials of the flow to global routing (`runs/write_stage_trial.rst`), but no
routed pass yet.

Capua-IQ is one flat level with no hardened block inside it, so the flat
timing of the sign-off command is the sign-off timing, and no separate flat
run across a hierarchy is needed.

## Targets and results

Function figures are from `signoff run --only lock,design,bench,coverage,mutants`
on the RTL with the write stage (commit 0c22d18, build/signoff/function; bench
and mutants again after the bench cases of b6e336f). Layout figures are from
the first full pass, RTL of d205c9f with the scoreboard edit of 4c51cea,
routed by the flow of 5cb64eb, and from the full sign-off run on it
(`signoff run signoff/capua_iq.toml`, build/signoff/capua_iq, structure and
crossings again in build/signoff/pass1_struct after the configuration fix of
ffcd130).

| target (specification) | limit | result | run, commit |
| --- | --- | --- | --- |
| dispatches per cycle, sustained | at least 6 | 6.0 | bench `test=workload`, 0c22d18 and b6e336f |
| confirmed issues per cycle, burst | at least 8 | 8.0 | same |
| gap between dependent single-cycle issues | at most 1 cycle | 1 | same |
| dispatch to issue, ready sources | at most 6 edges | 6 (5 before the write stage) | same |
| bench runs on RTL | all pass | 9 of 9 | same |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches | 0c22d18 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (survivor: history valid reset) | b6e336f |
| issue rate at `ENTRIES` 12 and 24 (review case DR-9) | 6 and 8 per cycle | 6.0 and 8.0 at both sizes | `make entries`, 0c22d18 |
| four-state reset simulation | no unknown control output | passes, 1,105 cycles | `make four-state`, 0c22d18 |
| core clock `clk`, setup at SS | 1176 ps, 5% OCV, 35 ps uncertainty | WNS -370.7 ps, TNS -389.1 ns, 2,381 of 20,285 endpoints (extracted parasitics) | first-full-pass, sign-off run |
| hold at FF, 8 ps uncertainty | no violation | WNS -70.2 ps, TNS -26.4 ns, 1,936 endpoints | same |
| setup at TT and FF | no violation | WNS -66.1 ps (TT), -21.2 ps (FF), at `lsu_cancel` | same |
| port register skew | 5% of the period (58.8 ps) | 73.6 ps at SS, 9 of 2,207 registers over | same |
| clock pin slew | 60 ps | 238.9 ps at TT on 32 of 9,389 pins | same |
| AXI clock `aclk` | 2352 ps, synchronous | mean arrival 421.3 ps against 424.5 ps for `clk` at SS; skew within `aclk` 9.4 ps | first-full-pass, sign-off run and `check_layout.tcl` |
| scan | 16 chains balanced within one flop | 16 chains of 586 to 587, 9,388 flops, one lockup latch; shift simulation passes on the final netlist | first-full-pass, `scan_shift_sim.sh` |
| cells | about 50,000 placed | 94,788 placed in the routed design (79,664 after synthesis, 71,914 logic cells) at `ENTRIES` = 12, the smallest legal size | first-full-pass, sign-off run |
| outline | 1.6:1, 46% starting utilisation, fixed at RTL freeze | core 210.816 x 131.760 um, 1.60:1, 55.7% with taps and macros | first-full-pass, `check_layout.tcl` |
| SLVT share | at most 28% of cells | 16.3% | same |
| routing | no overflow before detailed routing, no marker after | global route 0 overflow (clock nets on M4 to M7); detailed route 0 markers; sign-off routing check passes | first-full-pass |
| DRC and LVS | no class of error beyond a stock block's | pass (62 of 308 windows; 28,667 markers in 15 rules that stock blocks break too); LVS passes with the register files as black boxes | first-full-pass, sign-off run |
| equivalence, RTL and netlists | equivalent | pass, with `scan_en` at 0 | same |
| static IR drop | 3% per rail | 8.42% on VSS, 7.77% on VDD, worst at the payload register files; power 111.6 mW, of which 77.9 mW in the register files (their Liberty's clock pin energy plus the 12 mW the requirements assume) | first-full-pass, build/signoff/pass1_gates with the bench of 16b55ee |
| layout rules: padding | no violation | 0 of 65,490 neighbour pairs too close | first-full-pass, `check_layout.tcl` |
| layout rules: every fourth M6 and M7 track free | no violation | 81 shapes on reserved M6 tracks, all in the die margins (obstructions span the die from 5431214 on) | same |
| layout rules: clock trunk on M6 and M7 | no violation | 2.5% of trunk wire on M6 and M7, 215 of 525 trunk nets off them | same |
| skew and insertion delay (own bars 117.6 ps and 470.4 ps) | | `clk` skew 116.4 ps, insertion up to 534.9 ps at SS | same |
| gate-level simulation | every run on both netlists | 18 of 18 after the bench fix of 16b55ee (failed before on two bench faults) | first-full-pass, build/signoff/pass1_gates |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: ir, clocks, electrical fail, slack open; gatesim and power pass after the bench fix, structure, crossings and routing after the configuration fix | first-full-pass, sign-off runs |

## Open items

- Setup at SS misses by 371 ps on the routed first pass. Most misses are the
  D1 dispatch write (steering, readiness and the write into 16 entries). The
  write stage takes the entry write out of D1, but in its second trial, with
  the corrected flow constraints, the paths from the dispatch group registers
  to the scoreboard clear and the write stage still missed by 410 to 450 ps at
  global routing. About 150 ps of that is skew: the group registers sit behind
  their clock gates and are clocked 151 ps late. D1 needs that skew removed and
  a further split (`runs/write_stage_trial.rst`).
- Hold at FF misses by 70 ps on scan inputs and dispatch registers. In the
  first pass the flow held `scan_en` at 0 throughout (its constraints came
  from a synthesis before `SCAN_SHIFT_TIMED` was set), so `scan_en` was never
  buffered; that also gives the 9,977 slew misses under `electrical`.
- Static IR drop is 8.4% against 3%, worst at the payload register files. Their
  Liberty draws about 66 mW of clock pin power on top of the 12 mW that the
  requirements assume for the 14 macros, so the figure overstates the
  macros. With that power removed from a run-time copy of their Liberty, the
  same run gives 1.63% on VSS and 1.15% on VDD at 47.5 mW; the configuration
  does not use that copy yet.
- The clock trunk rule is not held: clock nets route on M4 to M7, because with
  M6 and M7 alone the global router overflowed over the predictor pair at the
  north centre, where only M6 runs east-west. Clock pin slew, port register
  skew and insertion delay miss too.
- The design is about 95,000 cells at the smallest legal `ENTRIES` (12),
  above the 50,000 of the requirements.
- One control mutant survives: the reset of the bus history valid bits, which
  no port shows, since every bus source is cleared at the first reset edge.
- Two RTL assertions (`iq_queue.sv` and `iq_issue.sv`) are gated by the
  reset flop, so in an RTL simulation from a random power-up state they fire
  before the first reset edge. Netlists carry no assertions, so the
  gate-level runs are not affected.
- To keep every fourth M6 and M7 track free, the rails reach the M8/M9 mesh
  through narrow M5 straps between reserved tracks, so the grid is not on M8
  and M9 alone.
- The outline is fixed, but the locked limits carry no outline entry; the
  frozen outline stands in `flow/config.mk` and the specification.
- `make signoff` has not yet run end to end from a clean checkout in one
  piece. The first pass ran its stages one by one on the same scripts, and its
  routed database was written out of the router's process after detailed
  routing, because the router's antenna checks spent 16 minutes a call on the
  unbuffered scan enable net (`runs/first_full_pass.rst`).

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

It builds the flow from a clean checkout to GDS, writes the hand-off views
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
case DR-9 (`scripts/entries_sim.sh`) and the DR-10 proof. Each was seen to
fail on a bad input.

Other targets: `make lint`, `make bench`, `make coverage`, `make
four-state`, `make entries`, `make formal`, `make model` (Murphi, outside CI),
`make macro-libs`, `make synth`,
`make floorplan`, `make global-place`, `make place`, `make cts`, `make route`,
`make finish`, `make views`, `make check-layout`, `make picture`. `build/` holds every result and may be a link to a cache folder.
