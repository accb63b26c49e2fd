# Daegu-PSU

**Release 1.0.** Daegu-PSU is the uplink non-codebook precoder selector of a
massive-MIMO baseband SoC, one block per 100 MHz carrier. It takes sounding
channel estimates on a 256-bit AXI4-Stream, refines each UE's
four-dimensional signal subspace by one step of subspace iteration (Gram
matrix, interpolated basis, CORDIC Givens QR) in two lanes, chooses the rank
with the best post-MMSE capacity and the SRS resources with the most energy,
and reports them on a 64-bit AXI4-Stream. A 520-bit antenna-data bus passes
through in two cycles. It is one flat block in ASAP7 at 1228.8 MHz with 24
SRAM macros.

![Final layout of run 25: SRAM macros in tan, placed cells in blue, pins in red; north is up](runs/psu_layout.png)

**Status: released as 1.0 at commit 133b9f8 (run 25).** `make signoff`
from a fresh clone of 133b9f8, with an empty build folder, HOME unset and the
layout stages at 8 threads, rebuilt the block from RTL to GDS and the
hand-off views, ran the whole sign-off command under `--release` and then
every own check, in 84.6 minutes. The command ended `SIGNOFF PASS psu: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`: every check
passes in every mode at SS, TT and FF, nothing is open, and the `record`
check found the run's figures within 2% of `runs/signoff.csv`. Every own
check passed, the clock-transition limit included. The run's record is in
`runs/` (Release 1.0).

The RTL is frozen at `LANES` = 2 with the outline 365.58 x 182.79 um
(66,824 um2, the locked `die_area_um2` goal of at most 66,825); the
derivation is in the floorplan and clocking guide (Daegu-PSU floorplan and
clocking, Outline). The figures below come from
run 25 (commit 133b9f8). `runs/runs.csv` names the commit of every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 813.8 ps, slack >= 0 in every mode | sign-off `slack` PASS, 84 of 84: +12.4 ps worst setup at SS in func, capture and mbist (shift +470.2 ps) | 25 |
| Hold at FF (and every corner) | >= 0 | +6.5 ps worst hold at FF by sign-off, every mode | 25 |
| Port budgets and port-register skew | 325 / 410 / 365 ps from the mean clock arrival; port registers within 5% of the period of the mean | sign-off `clocks` PASS, 32 of 32; port registers within 20.2 ps of the mean at SS by `make clock-report` | 25 |
| Throughput (`bench_ue_cycles`) | <= 12,288 cycles a UE at 2 lanes | 12,288 | 25 |
| Cells | about 80,000 at 2 to 5 lanes, nearest count chosen | 90,254 synthesized at 2 lanes; 120,841 on the final layout without taps and fill | 25 |
| Utilization of the area free of macros and halos | 63% | 62.6% of 29,176 um2 on the final layout | 25 |
| SLVT share | <= 25% of cells | 9.0% of 120,841 cells | 25 |
| Signal routing | M1 to M7, M8 and M9 power only | routed on M2 to M7, no router marker, sign-off DRC and LVS pass; global route 21 tracks over the adjusted capacity after repair (71 in run 24), all with free tracks | 25 |
| Clock-domain crossings | sign-off `crossings` | PASS, 13 of 13 items | 25 |
| Coverage of the RTL | 90% of lines and branches | 99.2% of lines, 99.1% of branches | 25 |
| Mutants | 85% of all, 70% of control | 86.7% (26 of 30) of all, 95% (19 of 20) of control | 25 |
| Workload power and static IR drop | per rail; <= 3% at 1.25 times the peak workload (2.4% at it) | 69.64 mW; VDD 1.10% at (240.0, 180.1) um, VSS 1.07% at (274.3, 182.5) um; 1.37% and 1.34% at 1.25 times; SRAMs 1.251 mW by the specification's count against 4.339 mW by Liberty | 25 |
| MBIST, four-state reset and scan shift on the final netlist | pass | MBIST through the TAP passes with good macros and sets exactly the faulty macro's bit (32 simulations); no control output unknown after reset; 32 chains of 799 or 800 flops shift | 25 |
| Clock tree | 60 ps clock slew at TT; the constraints' 70 ps clock-path limit at SS and FF | every pin of the `clk` and `tck` trees within its limit in every mode by `make clock-report`: worst 60.1 ps at SS, 51.6 ps at TT, 48.7 ps at FF; sign-off `clocks` and `electrical` PASS (worst register clock-pin slew 42.7 ps); register skew 70.6 ps at SS, 47.6 at TT, 43.1 at FF; the SRAM clocks lead their wrapper registers by design | 25 |
| Hold buffers | as few as the plan allows | 4,777 on the final layout (6,459 in run 24): 1,210 on scan links, 2,402 at macro inputs, 394 at ports, 771 others | 25 |
| Equivalence of the final netlist to the RTL | proof | proved EQUIVALENT | 25 |

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact reference
model, the RTL of every unit at full size with 2 lanes (frozen), the
self-checking testbench (twelve runs at 2 lanes, throughput 12,288 cycles),
coverage, the constraints of the four modes, and the flow from synthesis
through floorplan, scan, power grid, placement, clock tree, global and
detailed routing, two ECO rounds and the GDS merge at 2 lanes. Release 1.0
adds these (run 25):

- The locked limits carry the frozen outline as the `die_area_um2` goal.
- `make signoff` runs the command with `--release` and fails unless its last
  line is SIGNOFF PASS; it failed as it must on a run that ended SIGNOFF
  PARTIAL.
- The constraints hold the clock tree to a transition limit of 70 ps at SS
  and FF (`set_max_transition -clock_path`), derived in the floorplan and
  clocking guide (Clocks, Clock transition) from the 60 ps bar at TT; the
  tree gives each tree net with macro clock loads a twin driver for them, the macro gates are
  `ICGx5`, and the ECO stage sizes up the drivers of clock pins near the
  limit. `make clock-report` checks every pin of both trees at SS, TT and FF
  in every mode and fails over the limit; it failed as it must on the run-24
  layout (76.1 ps at SS, 63.0 ps at TT).
- M5 over the centre's east part runs at the base pitch, which took
  global-route overflow from 71 to 21 tracks; the workload drop on VDD rose
  from 0.94% to 1.10% (1.37% at 1.25 times, against the 3% limit and the
  block's 1.5% share).
- Placement keeps a buffer on every port, after setup repair had left one
  port on a logic gate, which sign-off's electrical check failed.
- The integration notes give the clock insertion delay, per-rail power with
  both SRAM figures, the drop budget split, the bump map, MBIST through the
  TAP, the scan protocol and the resets' minimum lengths; `make
  views-check` holds every bump landing to a supply pin of its own rail.
- Survivors 28 and 101 are caught by the selector's unit test and 3 by the
  front unit test at 3 and 5 lanes (`make mutant-units`); 3 is proved
  equivalent at 2 lanes (`make mutant-proofs`). The sign-off score does not
  count unit tests and stays 26 of 30.

Open in `signoff/pending`: nothing.

Not done:

- Global route does not reach zero overflow: 21 tracks over the adjusted
  capacity remain after repair, all with free tracks and vertical; the
  repair report places all but 2 of its edges at the north edge of the
  write-back band (y 119 to 123 um, x 215 to 294 um), where the selector's
  word register feeds the aligner, and 2 at y 25 um in the corner-turn
  field; the detailed router leaves no marker
  (run 25). Trials that also thinned M7 or made the band taller are in the
  run-25 record.
- Mutants 9, 14, 28 and 101 are caught by unit tests only, and only 3 is
  proved. The checker's counterexample of 9, which the lane test replays,
  needs a lane reset of one cycle, which the top never gives, since `rst_n`
  is held for 8 cycles or more and MBIST holds the core longer; its proof
  under those rules stays undecided, as does that of 101,
  so `make mutant-proofs` fails on rows 9 and 101, which stay in as listed
  misses. 14 is caught by the basis-store access test and not proved, since
  the check compares the macros at their pins (Surviving mutants, in
  `tests/mutants/`).
- The SRAM model has a typical view only, so the timing through the macros,
  their power and the IR figure are estimates.
- The views check does not build a supply grid at a top, so the join of a
  top's grid to the block's M9 pins is not checked.

## Using the repository

You need the installed `signoff` command (the project's sign-off; see
`signoff help`), Verilator, Yosys, OpenROAD, KLayout's Python module,
Python 3 and the team's synthesis, place-and-route, simulation and
equivalence tools described in the tools notes (`tools/`). The kit is the ASAP7
platform of the OpenROAD flow scripts (`$FLOW_HOME/platforms/asap7`);
nothing of it is copied here.

The test command, which continuous integration runs, is:

    make test

It runs the model tests, the unit benches, the survivors' unit tests
(`make mutant-units`, about 2.5 minutes), the sign-off function checks
(lock, design, bench, coverage and mutants), the layout flow at full size
through detailed routing, both ECO rounds and the GDS, the early sign-off on
the placed design, the floorplan check on the placed and the final layout,
the flow gate (`make gate`: unconstrained endpoints, constraints that match
nothing, illegal placement or macros, unconnected supplies, unrouted nets,
router markers and negative slack in every mode, against
`signoff/pending`), and the equivalence proof of the final netlist. It
passed in 10.5 minutes in the release clone of commit 133b9f8 with HOME
unset, after `make signoff` there had built the layout (run 25). From an
empty build folder it runs the flow too: the whole target took 15.9 minutes
in the clean-clone test of commit 51bce26 (run 24).

`make signoff` rebuilds the layout to GDS and the hand-off views, runs the
whole sign-off command with `--release`, and then the project's own checks
of what the command does not measure; it fails at the end if any of them
failed, or if the command's last line is not SIGNOFF PASS. The `record`
check compares the run's main figures with `runs/signoff.csv`; after a
change that moves them, `make signoff SIGNOFF_FLAGS=--record` renews that
file.

| Target | What it does |
|---|---|
| `make synth` ... `make final` | one layout stage (`floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `final`); results in `build/psu/` |
| `make views` | hand-off views in `build/psu/views/`: LEF abstract, netlist, SPEF, SDC and Liberty at SS, FF and TT (GDS is `build/psu/9_final.gds`) |
| `make gate` | the flow gate of continuous integration on the final layout |
| `make check_final` | floorplan, pin, orientation, routing-layer, scan, utilization and SLVT rules on the final layout |
| `make clock-report` | insertion delay and skew by register group, and worst clock-pin slew, at SS, TT and FF |
| `make hold-report` | hold buffers of the final layout by the endpoint class that they serve, and a table of every hold buffer with its class (`hold_buffers.tsv`) |
| `make views-check` | reads the views in a small top, places and routes the block's pins and times a path into and out of it at each corner |
| `make abstract-compare` | the abstract in `build/psu/views/` (or `ABSTRACT_CANDIDATE`) against a released one named by `ABSTRACT_REFERENCE`, which must match in outline, pin names, each pin's direction, use and shapes, and supply pins (obstructions are only counted) |
| `make power-report` | per-rail power and worst drop with its place from a sign-off run, the SRAM power by the specification's count, and the power by class of cell and the leakage by threshold flavour (`scripts/power_classes.py`, after `make hold-report`) |
| `make mbist-gate` | MBIST through the TAP on the final netlist, good and faulty macros |
| `make reset-x` | four-state check that no control output is unknown after the minimum resets |
| `make scan-shift` | a pattern through every scan chain of a netlist |
| `make equiv-final` | equivalence of the final netlist with the RTL |
| `make picture` | the layout picture `runs/psu_layout.png` from the final DEF; `make density-map` draws the cell density |
| `make mutant-units` | each survivor of `tests/mutants/unit.csv` applied to a copy; its unit test must fail |
| `make mutant-proofs` | each survivor of `tests/mutants/proofs.csv` against the frozen RTL in the equivalence check; rows 9 and 101 fail as listed misses |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/model/` the macro's simulation model |
| `tb/`, `tests/` | top-level bench, unit benches, gate-level benches, model tests, bench cases and their generator, surviving mutants as patches |
| `model/` | bit-exact reference model in Python |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one per stage, and their make rules |
| `scripts/` | floorplan check, flow gate, GDS merge, power report and other analysis |
| `tools/` | tool commands, synthesis script and tool versions |
| `signoff/` | sign-off configuration (`psu.toml`), the specification's limits (`psu.limits.toml`) and open items (`pending`) |
| `doc/` | specification, interface, design for test, floorplan, integration notes, design review |
| `runs/` | run table, run records and the layout picture |
