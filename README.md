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
the clock tree and routing to GDS; its results and misses are below, in
`runs/first_full_pass.rst` and in `signoff/pending`.

Capua-IQ is one flat level with no hardened block inside it, so the flat
timing of the sign-off command is the sign-off timing, and no separate flat
run across a hierarchy is needed.

## Targets and results

Figures from the first full pass (`runs/first_full_pass.rst`), RTL of d205c9f
with the two-state-equivalent scoreboard edit of 4c51cea, flow of a3581e5 and
later; function figures from `signoff run --only
lock,design,bench,coverage,mutants,size` on 4c51cea (build/signoff/pass1_function).

| target (specification) | limit | result | run, commit |
| --- | --- | --- | --- |
| dispatches per cycle, sustained | at least 6 | 6.0 | bench `test=workload`, pass1_function, 4c51cea |
| confirmed issues per cycle, burst | at least 8 | 8.0 | same |
| gap between dependent single-cycle issues | at most 1 cycle | 1 | same |
| dispatch to issue, ready sources | at most 6 edges | 5 | same |
| bench runs on RTL | all pass | 9 of 9 | same |
| coverage | 90% of lines and branches | 100% of 701 lines, 100% of 188 branches | same |
| mutants caught | 26 of 30, 14 of 20 | passed; one control survivor (history valid reset) | same |
| issue rate at `ENTRIES` 12 and 24 (review case DR-9) | 6 and 8 per cycle | 6.0 and 8.0 at both sizes | `make entries`, 4c51cea |
| core clock `clk`, setup at SS | 1176 ps, 5% OCV, 35 ps uncertainty | WNS -81.8 ps, TNS -26.4 ns after the tree on placement parasitics; WNS -317.1 ps, TNS -296.0 ns on global-route parasitics (not detail-routed) | first-full-pass, 4_cts and 5_1_grt |
| hold at FF, 8 ps uncertainty | no violation | WNS -84.2 ps, TNS -67.7 ns after the tree, almost all on scan inputs | first-full-pass, 4_cts |
| AXI clock `aclk` | 2352 ps, synchronous | tree matched to `clk` by 16 root buffers (mean 422.7 against 425.4 ps) | first-full-pass, 4_cts |
| scan | 16 chains balanced within one flop | 16 chains of 586 to 587, 9,388 flops, one lockup latch; shift simulation passes on the placed netlist | first-full-pass, 3_6 |
| cells | about 50,000 placed | 94,372 after the tree (79,678 after synthesis) at `ENTRIES` = 12, the smallest legal size | first-full-pass, 4_cts |
| outline | 1.6:1, 46% starting utilisation, fixed at RTL freeze | core 210.816 x 131.760 um (46% at the floorplan, 51.2% placed) | first-full-pass |
| SLVT share | at most 28% of cells | 16.4% after the tree | first-full-pass, 4_cts |
| routing | no overflow before detailed routing | no overflow with clock nets on M4 to M7 (42.9% usage); with clock nets on M6 and M7 only it did not converge; not detail-routed | first-full-pass, global route |
| static IR drop | 3% per rail | not run (no routed database) | |
| layout rules (padding, reserved M6/M7 tracks, clock trunk) | no violation | padding holds at placement (`check_floorplan.tcl`); tracks and trunk need the routed database | |
| four-state reset simulation | no unknown control output | passes, 1,105 cycles | `make four-state`, 4c51cea |
| sign-off | SIGNOFF PASS | not run in full: no routed database | |

## Open items

- The first full pass reached global routing without overflow, but not
  detailed routing, so there is no routed database, GDS, hand-off view or full
  sign-off run yet (`runs/first_full_pass.rst`).
- The clock trunk rule (root to last buffer level on M6 and M7) is not held.
  The global router applies its clock layer range to leaf nets too, and with
  M6 and M7 alone it did not converge, so clock nets route on M4 to M7.
- Setup at SS misses by about 80 ps after the tree on placement parasitics,
  and by 317 ps on global-route parasitics. The worst paths end at the
  dispatch writes into the queue view registers, at the event count register,
  and at the clock gates of the entry fields, whose clocks come about 130 ps
  ahead of the flops. Both call for RTL changes (a registered write enable for
  the gates and a count taken after the event register), which need a reason
  under the RTL freeze; the run record gives it.
- Hold at FF misses on scan inputs, where a chain hop has no logic; hold
  repair stalled at -65.6 ps after 6,902 buffers.
- The design is about 94,000 cells after the tree at the smallest legal
  `ENTRIES` (12), above the 50,000 of the requirements.
- A counter read across a carry into bit 32 (review case DR-10) is not
  simulated; it stands in `signoff/pending`.
- One control mutant survives: the reset of the bus history valid bits, which
  no port shows, since every bus source is cleared at the first reset edge.
- To keep every fourth M6 and M7 track free, the rails reach the M8/M9 mesh
  through narrow M5 straps between reserved tracks, so the grid is not on M8
  and M9 alone.
- The outline is fixed, but the locked limits carry no outline entry; the
  frozen outline stands in `flow/config.mk` and the specification.

Run records are in `runs/`. Every figure that involves the register files
rests on their typical-only Liberty with the derate of the specification, and
is an estimate.

## Layout

```
rtl/        SystemVerilog, one module per file (iq_pkg first)
models/     behavioural models of the two register-file macros, with write mask
tb/         self-checking testbench and the cycle-level reference model
protocol/   Murphi models of the replay protocol and the scheduler pipeline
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
Verilog (`iverilog`).

## Use

Test command (what CI runs):

    make ci

It runs `signoff run signoff/capua_iq.toml --only
lock,design,bench,coverage,mutants`, the four-state simulation, the flow
through global placement, the flow gate (unconstrained endpoints, names that
match nothing, macros, supplies), `signoff run --early` on the placed database
and the floorplan check (outline, pins, macros, padding, scan chains), and
ends with a line `N passed, N failed`.

Sign-off (hours, outside CI):

    make signoff

It builds the flow from a clean checkout to GDS, writes the hand-off views
into `build/views/` (GDS, LEF abstract with the reserved tracks open, Liberty
at SS and FF, netlist, SPEF per corner, SDC per mode), and runs
`scripts/signoff.sh`: the sign-off command in full, then the project's own
checks. Those are the scan shift simulation through every chain of the final
netlist (`scripts/scan_shift_sim.sh`), the layout report on the three layout
rules, outline, pin sides, macro orientation, SLVT share, skew and insertion
delay (`scripts/check_layout.tcl`), the four-state simulation in Icarus
(`scripts/xcheck_sim.sh`) and the simulation at 12 and 24 entries of review
case DR-9 (`scripts/entries_sim.sh`). Each was seen to fail on a bad input.

Other targets: `make lint`, `make bench`, `make coverage`, `make
four-state`, `make entries`, `make model` (Murphi, outside CI), `make synth`,
`make floorplan`, `make global-place`, `make place`, `make cts`, `make route`,
`make finish`, `make views`, `make check-layout`, `make picture`. `build/` holds every result and may be a link to a cache folder.
