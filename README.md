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

![Placed layout](runs/layout.png)

The design is **not signed off**. It has reached placement with setup repair,
within 7 ps of the core clock at the slow corner; the clock tree, routing and
the full sign-off run are the next work. Misses stand in
`signoff/pending` and `tb/pending`.

## Targets and results

| target (specification) | limit | result | run, commit |
| --- | --- | --- | --- |
| dispatches per cycle, sustained | at least 6 | 6.0 | bench `test=workload`, signoff `--only lock,design,bench,mutants`, d205c9f |
| confirmed issues per cycle, burst | at least 8 | 8.0 | same |
| gap between dependent single-cycle issues | at most 1 cycle | 1 | same |
| dispatch to issue, ready sources | at most 6 edges | 5 | same |
| bench runs on RTL | all pass | 9 of 9 | signoff `--only lock,design,bench,mutants`, d205c9f |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (one more of each proved equivalent) | signoff `--only lock,design,bench,mutants`, d205c9f with the bench of the next commit |
| core clock `clk` | 1176 ps at SS, 5% OCV, 35 ps uncertainty | setup WNS -6.8 ps, TNS -0.24 ns after placement repair, ideal clocks (open until routed) | run `third-placement`, d205c9f |
| AXI clock `aclk` | 2352 ps, synchronous | met after placement repair | run `third-placement`, d205c9f |
| cells | about 50,000 placed | 84,475 placed (79,678 after synthesis) at `ENTRIES` = 12, the smallest legal size | run `third-placement`, d205c9f |
| outline | 1.6:1, 46% starting utilisation | core 210.82 x 131.76 um, 48.4% placed; follows synthesis until RTL freeze | run `third-placement`, d205c9f |
| SLVT share | at most 28% of cells | 13.6% after placement repair | run `third-placement`, d205c9f |
| hold at FF, 8 ps uncertainty | no violation | not judged before the clock tree | |
| static IR drop | 3% per rail | not run yet | |
| layout rules (padding, reserved M6/M7 tracks, clock trunk) | no violation | padding and reserved tracks held by `scripts/check_floorplan.tcl` at placement; trunk not built yet | |

## Open items

- Placed setup timing at SS is within 7 ps, with ideal clocks. The clock tree,
  routing, GDS, hand-off views and the full sign-off run have not been built
  yet.
- The design is about 84,000 placed cells at the smallest legal `ENTRIES`
  (12), above the 50,000 of the requirements, because the ASAP7 mapping of the
  dispatch readiness logic and the 20 scoreboard read ports is larger than the
  plan's estimate.
- A counter read across a carry into bit 32 (review case DR-10) is not
  simulated; it stands in `signoff/pending`.
- One control mutant survives: the reset of the bus history valid bits. Every
  bus source is cleared at the first reset edge, so the history has emptied
  long before the first dispatch after any legal reset, and no port shows the
  difference; we found no test that could.
- In a probe with resets shorter than the 128-cycle minimum, the ready-entry
  assertion in `iq_queue` fired once (with and without that mutant). Resets
  below the minimum are outside the specification, and the case was not
  investigated further.
- The Murphi pipeline model checks the replay rules at the plan's timing; the
  S+3 entry update and the history-based scoreboard marks are covered by the
  bench and the reference model only.
- To keep every fourth M6 and M7 track free, the rails reach the M8/M9 mesh
  through narrow M5 straps placed between reserved tracks, so the grid is not
  on M8 and M9 alone.
- Coverage, gate-level simulation, the four-state reset simulation, scan
  stitching and the scan shift simulation are not run yet.

Run records are in `runs/`. Timing figures before routing are estimates
from placement parasitics, and every figure that involves the register files
rests on their typical-only Liberty with the derate of the specification.

## Layout

```
rtl/        SystemVerilog, one module per file (iq_pkg first)
models/     behavioural models of the two register-file macros, with write mask
tb/         self-checking testbench and the cycle-level reference model
protocol/   Murphi models of the replay protocol and the scheduler pipeline
sdc/        constraints for the modes func and shift
flow/       OpenROAD-flow-scripts configuration and Tcl hooks
scripts/    CI, flow gate, floorplan check, layout picture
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
installs the Debian packages it can.

## Use

Test command (what CI runs):

    make ci

It runs `signoff run signoff/capua_iq.toml --only lock,design,bench,mutants`,
the flow through global placement, the flow gate (unconstrained endpoints,
names that match nothing, macros, supplies), `signoff run --early` on the
placed database and the floorplan check, and ends with a line
`N passed, N failed`.

Other targets: `make lint`, `make bench`, `make model` (Murphi, outside CI),
`make synth`, `make floorplan`, `make global-place`, `make place`, `make
picture`. `build/` holds every result and may be a link to a cache folder.
