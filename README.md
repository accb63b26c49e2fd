# Daegu-PSU

Daegu-PSU is the uplink non-codebook precoder selector of a massive-MIMO
baseband SoC, one block per 100 MHz carrier. It takes sounding channel
estimates on a 256-bit AXI4-Stream, refines each UE's four-dimensional signal
subspace by one step of subspace iteration (Gram matrix, interpolated basis,
CORDIC Givens QR) in four lanes, chooses the rank with the best post-MMSE
capacity and the SRS resources with the most energy, and reports them on a
64-bit AXI4-Stream. A 520-bit antenna-data bus passes through in two cycles.
It is one flat block in ASAP7 at 1228.8 MHz with 24 SRAM macros.

![Final layout](runs/psu_final.png)

**Status: not signed off.** The block is routed to GDS in ASAP7 at
1228.8 MHz and meets setup and hold in all four modes at SS, TT and FF by
the sign-off command, with no router, DRC or LVS marker and 1.00% of static
drop against the 2.4% limit. The whole sign-off run (run 17) fails on one
item, the reset crossing in the mbist mode, which stands in
`signoff/pending` with its figure and is not resolved (see below).

The RTL is frozen at `LANES` = 4 with the outline 400.14 x 200.07 um
(80,056 um2); the derivation is in `doc/floorplan.rst` (Outline). The
figures below come from commit af1ba9b (the final layout of run 14c, judged by the whole sign-off run 17) unless the run in the last column
says otherwise; `runs/runs.csv` names the commit that holds each run's
inputs. The picture is the cell density of the final layout (run 14c).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 813.8 ps, slack >= 0 in every mode | +15.5 ps worst setup by sign-off over func, shift, capture and mbist at SS, TT and FF | 17 |
| Hold at FF (and every corner) | >= 0 | +1.5 ps worst hold by sign-off | 17 |
| TCK, scan shift | 20 ns asynchronous; 10 ns shift on `clk` | both timed by sign-off in every mode; shift setup +591 ps | 17 |
| Port budgets | 325 / 410 / 365 ps from the mean clock arrival | met within the slack above; port-register skew 35.5 ps | 17 |
| Throughput (`bench_ue_cycles`) | <= 6,144 cycles a UE | 6,144 | 17 |
| Cells | about 80,000 (ceiling 160,000) | 133,754 synthesized at 4 lanes; 165,430 placed without taps or fill | 17 |
| Utilization of the area free of macros and halos | 63% | 63.6% of 42,372 um2 on the final layout | 14c |
| SLVT share | <= 25% of cells | 8.0% of 176,956 cells | 14c |
| Signal routing | M1 to M7, M8 and M9 power only | routed on M2 to M7, no router marker, sign-off `routing`, `drc` and `lvs` pass | 17 |
| Workload power (TT, extracted) | reported per rail | 109.22 mW per rail; SRAMs 5.60 mW by Liberty against 2.49 mW by the specification's count | 17 |
| Static IR drop per rail at peak | <= 2.4% (3% at 1.25x) | VDD 1.00% (6.99 mV) at (269.4, 6.8) um, VSS 0.90% (6.30 mV) at (231.7, 18.9) um; 1.25% and 1.12% at 1.25 times the power | 17 |
| Clock tree | 60 ps clock-pin slew at TT | skew 76.0 ps at SS; worst clock-pin slew 56.8 ps at TT (sign-off: skew 67.0 ps, slew 50.1 ps) | 14c, 17 |
| Scan chains | 32, balanced | 32 chains of 1,140 or 1,141 flops; shift simulation passes on the final netlist | 14c |
| MBIST on the final netlist through the TAP | passes, fails the right bit | good macros pass; stuck bits in macro 3 and on the last read of macro 21 set exactly their fail bits | 14c, 13 |
| Coverage of the RTL | 90% of lines and branches | 99.2% of lines, 99.0% of branches | 17 |
| Mutants | sign-off bars | 86.7% of all and 90.0% of control mutants | 17 |
| Equivalence of the final netlist to the RTL | proof | proved in 41 s | 14c |

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact reference
model, the RTL of every unit at full size with 4 lanes (frozen), the
self-checking testbench (twelve runs, throughput 6,144 cycles), coverage and
mutants at the sign-off bars, the constraints of the four modes, and the
flow from synthesis through floorplan, scan, power grid, placement, clock
tree, global and detailed routing, two ECO rounds and the GDS merge. In the
whole sign-off run every check but one passes: the testbench and gate
simulation on the synthesized and final netlists, equivalence, structure,
placement, macros, grid, routing, DRC, LVS, parasitics, electrical rules,
slack in every mode and corner, clocks, constraints and exceptions, power
and IR drop. The project's own checks pass on the final layout: the flow
gate, the floorplan and SLVT check, the clock-tree report, the per-rail
power report, the MBIST netlist simulation through the TAP with good and
faulty macros, the four-state reset check, the scan shift through all 32
chains, and the equivalence proof. The hand-off views are built.

Open, each listed in `signoff/pending` with its figure:

- The reset crossing in the mbist mode (`psu:crossings:reset/rst_n`): the
  check takes 2,736 registers behind the synchronized core reset as first
  stages of reset synchronizers and rejects the BIST logic after them
  (run 17). Three listings under `gated_by` and a change to the run-bit
  synchronizer in a scratch build did not resolve it.
- The cell count is above the plan's 80,000 at the 4 lanes that the locked
  throughput goal needs (`runs/06_lane_count.rst`).

Not done or only in part:

- `make signoff` was not run as one command. Its parts were run one by one on
  the final layout of af1ba9b: the whole sign-off run (run 17), `views`,
  `gate`, `check_final`, `clock-report`, `power-report`, `equiv-final`,
  `mbist-gate`, `reset-x` and `scan-shift`.
- Run 17 ended SIGNOFF FAIL on the crossing item alone; its pending row was
  written while the run was going, after the run had read the list.
- The macro clocks are hung early on the tree, but macro input hold still
  takes hold buffers (5,587 at the tree stage), and the tree is the tree
  builder's own under the project's macro handling, not a trunk of the
  project's own.
- The SRAM model has a typical view only, so the timing through the macros,
  their power and the IR figure are estimates.
- No SoC top has read the hand-off views; the abstract carries every grid via
  as a supply pin.

## Using the repository

You need the installed `signoff` command (the project's sign-off; see
`signoff help`), Verilator, Yosys, OpenROAD, KLayout's Python module,
Python 3 and the team's synthesis, place-and-route, simulation and
equivalence tools described in `tools/README.rst`. The kit is the ASAP7
platform of the OpenROAD flow scripts (`$FLOW_HOME/platforms/asap7`);
nothing of it is copied here.

The test command, which continuous integration runs, is:

    make test

It runs the model tests, the unit benches, the sign-off function checks
(lock, design, bench, coverage and mutants), the layout flow at full size
through detailed routing, both ECO rounds and the GDS, the early sign-off on
the placed design, the floorplan check on the placed and the final layout,
the flow gate (`make gate`: unconstrained endpoints, constraints that match
nothing, illegal placement or macros, unconnected supplies, unrouted nets,
router markers and negative slack in every mode, against
`signoff/pending`), and the equivalence proof of the final netlist. It
takes about 21 minutes, and passed from a clean clone of commit 4bfc137 with
HOME unset; the commits after it change documents, run records and the
`signoff-run` target only.

`make signoff` rebuilds the layout to GDS and the hand-off views, runs the
whole sign-off command, and then the project's own checks of what the
command does not measure; it fails at the end if any of them failed.

| Target | What it does |
|---|---|
| `make synth` ... `make final` | one layout stage (`floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `final`); results in `build/psu/` |
| `make views` | hand-off views in `build/psu/views/`: LEF abstract, netlist, SPEF, SDC and Liberty at SS, FF and TT (GDS is `build/psu/9_final.gds`) |
| `make gate` | the flow gate of continuous integration on the final layout |
| `make check_final` | floorplan, pin, orientation, routing-layer, scan, utilization and SLVT rules on the final layout |
| `make clock-report` | insertion delay, skew and worst clock-pin slew at SS, FF and TT |
| `make power-report` | per-rail power and worst drop with its place from a sign-off run, and the SRAM power by the specification's count |
| `make mbist-gate` | MBIST through the TAP on the final netlist, good and faulty macros |
| `make reset-x` | four-state check that no control output is unknown after the minimum resets |
| `make scan-shift` | a pattern through every scan chain of a netlist |
| `make equiv-final` | equivalence of the final netlist with the RTL |

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/model/` the macro's simulation model |
| `tb/`, `tests/` | top-level bench, unit benches, gate-level benches, model tests, bench cases and their generator |
| `model/` | bit-exact reference model in Python |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one per stage, and their make rules |
| `scripts/` | floorplan check, flow gate, GDS merge, power report and other analysis |
| `tools/` | tool commands, synthesis script and tool versions |
| `signoff/` | sign-off configuration (`psu.toml`), the specification's limits (`psu.limits.toml`) and open items (`pending`) |
| `doc/` | specification, interface, design for test, floorplan, integration notes, design review |
| `runs/` | run table, run records and the layout picture |
