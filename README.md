# Daegu-PSU

Daegu-PSU is the uplink non-codebook precoder selector of a massive-MIMO
baseband SoC, one block per 100 MHz carrier. It takes sounding channel
estimates on a 256-bit AXI4-Stream, refines each UE's four-dimensional signal
subspace by one step of subspace iteration (Gram matrix, interpolated basis,
CORDIC Givens QR) in two lanes, chooses the rank with the best post-MMSE
capacity and the SRS resources with the most energy, and reports them on a
64-bit AXI4-Stream. A 520-bit antenna-data bus passes through in two cycles.
It is one flat block in ASAP7 at 1228.8 MHz with 24 SRAM macros.

![Final layout](runs/psu_final.png)

**Status: not signed off.** The block is laid out at 2 lanes to GDS in
ASAP7 at 1228.8 MHz, with no router marker. Sign-off's slack check passes
all 84 items on it (setup +3.9 ps at SS, hold +6.9 ps at FF, every mode),
while the flow's own timing reads 8.0 ps short at SS. No whole sign-off run
has been made on the 2-lane layout. The reset crossing that failed the last whole run
(run 17, 4 lanes) is fixed in the RTL, and sign-off's crossing check passes
on the 2-lane final layout. The mutant score is 83.3% against 85%. Both
misses stand in `signoff/pending` with their figures.

The RTL is frozen at `LANES` = 2 with the outline 365.58 x 182.79 um
(66,824 um2); the derivation is in `doc/floorplan.rst` (Outline). The
figures below come from the final layout of commit 08cfff8 (run 18k) and from run 19 unless the last
column names an earlier run; `runs/runs.csv` names the commit of each run.
The picture is the cell density of the final layout of run 18k.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 813.8 ps, slack >= 0 in every mode | sign-off `slack` PASS, 84 of 84: +3.9 ps worst setup at SS in func, capture and mbist (shift +586 ps); the flow gate reads -8.0 ps on its own extraction | 20, 18k |
| Hold at FF (and every corner) | >= 0 | +6.9 ps worst hold at FF by sign-off, every mode | 20 |
| Port budgets | 325 / 410 / 365 ps from the mean clock arrival | the worst setup path is the channel input `ch_tdata[35]` to its input register | 18 |
| Throughput (`bench_ue_cycles`) | <= 12,288 cycles a UE at 2 lanes | 12,288 | 19 |
| Cells | about 80,000 at 2 to 5 lanes, nearest count chosen | 90,594 synthesized at 2 lanes; 125,630 on the final layout without taps and fill | 18 |
| Utilization of the area free of macros and halos | 63% | 64.0% of 29,176 um2 on the final layout | 18 |
| SLVT share | <= 25% of cells | 7.4% of 125,630 cells | 18 |
| Signal routing | M1 to M7, M8 and M9 power only | routed on M2 to M7, no router marker; global route 173 tracks over the adjusted capacity, all with free tracks | 18 |
| Clock-domain crossings | sign-off `crossings` | PASS, 13 of 13 items, on the 2-lane final layout | 19 |
| Coverage of the RTL | 90% of lines and branches | 99.2% of lines, 99.1% of branches | 19 |
| Mutants | 85% of all, 70% of control | 83.3% (25 of 30) of all, 95% of control: open | 19 |
| Workload power and static IR drop | reported per rail; <= 2.4% at peak | not measured on the 2-lane layout; run 17 (4 lanes) gave 109.22 mW and 1.00% / 0.90% | 17 |
| MBIST, four-state reset and scan shift on the final netlist | pass | MBIST through the TAP passes with good macros and sets exactly the faulty macro's bit (32 simulations); no control output unknown after reset; 32 chains of 799 or 800 flops shift | 18 |
| Clock tree | 60 ps clock-pin slew at TT | register skew 92.5 ps at SS, 78.1 at TT, 73.8 at FF; worst clock-pin slew 59.0 ps at TT (82.2 ps at SS); the SRAM clocks lead their wrapper registers by design | 18k |
| Hold buffers | as few as the plan allows | 10,016 on the final layout: 5,660 on scan links, 2,979 at macro inputs, 305 at ports, 1,072 others | 18k |
| Equivalence of the final netlist to the RTL | proof | proved EQUIVALENT in 17 s | 18 |

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact reference
model, the RTL of every unit at full size with 2 lanes (frozen), the
self-checking testbench (twelve runs at 2 lanes, throughput 12,288 cycles),
coverage, the constraints of the four modes, and the flow from synthesis
through floorplan, scan, power grid, placement, clock tree, global and
detailed routing, two ECO rounds and the GDS merge at 2 lanes. The reset
crossing of the mbist mode is fixed at its cause: synthesis built the
reset synchronizer's test mux with a consensus term, a cell arc from `rst_n`
to the core reset with `test_mode` low, and the reset is now an OR of the
synchronized reset and `test_mode & rst_n`. The hand-off abstract has its
supply pins on the M9 straps and obstructions on M1 to M8, and
`make views-check` reads the views as a top would.

Open, each listed in `signoff/pending`:

- Setup at SS by the flow gate's own extraction, -8.0 ps in every clk mode
  (`route_slack`); sign-off's slack check on the same layout gives +3.9 ps
  (run 20).
- Mutants, 83.3% against 85% (`psu:mutants:all`). No survivor changes what
  the specification fixes at the ports at 2 lanes; the reasons are in the
  row.

Not done:

- No whole sign-off run on the 2-lane layout, and `make signoff` was not
  run as one command. Under sign-off at 2 lanes only the function checks
  (bench, coverage, mutants) and the crossing check (run 19), the early
  checks, and the slack check on the final layout (run 20) ran.
- Global route does not reach zero overflow: 173 tracks over the adjusted
  capacity remain, all with free tracks (run 18).
- Scan links remain the largest class of hold buffers (the tree stage added
  5,648 hold buffers at 2 lanes). Ordering the chains by clock leaf cut the
  leaf changes by three quarters but broke the MBIST netlist simulation, and
  it was taken out (run 18).
- The power and IR figures of sign-off and the per-rail report were not
  made on the 2-lane layout; the last are from the 4-lane layout (run 17).
  The drop trial on the 2-lane placement gives 1.86% on VDD and 1.49% on VSS
  at 120 mW (run 18).
- The SRAM model has a typical view only, so the timing through the macros,
  their power and the IR figure are estimates.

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
passed in 16 minutes from a clean clone of commit 08cfff8 with HOME unset;
the commits after it change documents and run records only.

`make signoff` rebuilds the layout to GDS and the hand-off views, runs the
whole sign-off command, and then the project's own checks of what the
command does not measure; it fails at the end if any of them failed.

| Target | What it does |
|---|---|
| `make synth` ... `make final` | one layout stage (`floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `final`); results in `build/psu/` |
| `make views` | hand-off views in `build/psu/views/`: LEF abstract, netlist, SPEF, SDC and Liberty at SS, FF and TT (GDS is `build/psu/9_final.gds`) |
| `make gate` | the flow gate of continuous integration on the final layout |
| `make check_final` | floorplan, pin, orientation, routing-layer, scan, utilization and SLVT rules on the final layout |
| `make clock-report` | insertion delay and skew by register group, and worst clock-pin slew, at SS, TT and FF |
| `make hold-report` | hold buffers of the final layout by the endpoint class that they serve |
| `make views-check` | reads the views in a small top, places and routes the block's pins and times a path into and out of it at each corner |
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
