# Daegu-PSU

Daegu-PSU is the uplink non-codebook precoder selector of a massive-MIMO
baseband SoC, one block per 100 MHz carrier. It takes sounding channel
estimates on a 256-bit AXI4-Stream, refines each UE's four-dimensional signal
subspace by one step of subspace iteration (Gram matrix, interpolated basis,
CORDIC Givens QR) in four lanes, chooses the rank with the best post-MMSE
capacity and the SRS resources with the most energy, and reports them on a
64-bit AXI4-Stream. A 520-bit antenna-data bus passes through in two cycles.
It is one flat block in ASAP7 at 1228.8 MHz with 24 SRAM macros.

![Placed layout](runs/psu_place.png)

**Status: not signed off.** The design is at placement. Clock tree, routing,
GDS and a whole sign-off run are not done yet. The figures below were
measured on commit 97af7b1 (the RTL has not changed since b031610); the last
column names the run record in `runs/` or the make target that gave each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 813.8 ps, WNS >= 0 | WNS -29.1 ps, TNS -804 ps at placement (ideal clocks); -357 ps after a first clock tree, from constraints that miss the tree | 05_clock_gating, 08_clock_tree |
| Hold at FF | >= 0 | not measured (no clock tree yet) | |
| Throughput (`bench_ue_cycles`) | <= 6,144 cycles a UE | 6,144 | bench `test=workload` |
| Cells | about 80,000 (ceiling 160,000) | 133,671 synthesized, 4 lanes | 05_clock_gating, 06_lane_count |
| Utilization of area free of macros and halos | 63% | 62.4% at placement (before tree and repair) | 05_clock_gating |
| SLVT share | <= 25% of cells | 6.2% at placement | 05_clock_gating |
| Static IR drop per rail at peak | <= 2.4% (3% at 1.25x) | 1.99% VDD, 1.37% VSS, on an estimated power scaled to 120 mW (estimate) | 05_clock_gating |
| Scan chains | 32, balanced | 32 chains of 1,129 to 1,130 flops | 05_clock_gating |
| Routing layers | signal M1-M7 | global route trial on M2-M7 overflows by 24,482 tracks | 09_global_route |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `make function` |
| Coverage of the RTL | 90% of lines and branches | 99.2% of lines, 99.0% of branches | `make function` |

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact reference
model, the RTL of every unit at full size with 4 lanes, the self-checking
testbench (twelve runs, all pass, throughput 6,144 cycles), the mutant bars,
the constraints of the four modes (the early sign-off passes on the placed
design), the flow through floorplan, scan insertion, power grid and
placement, and the proof that the placed netlist equals the RTL.

Open, each listed in `signoff/pending`:

- Placed timing at SS misses the period by 29 ps with ideal clocks; after a
  first clock tree the `rst_n` bounds miss by 357 ps because they do not
  follow the tree (run 08).
- Global routing overflows at the south mouths of the corner-turn channels
  (run 09), so detailed routing has not started.
- The IR figures rest on an estimated power scaled to the plan's 120 mW; the
  default-activity estimate is five times that, and the workload's own
  power has not been measured.
- The cell count is above the plan's 80,000 at the 4 lanes that the locked
  throughput goal needs (`runs/06_lane_count.rst`).
- Clock tree, routing, GDS, hand-off views, sign-off in every mode, gate
  simulation, equivalence, power and IR on the extracted design, and the
  MBIST netlist simulation are not run yet.

## Using the repository

You need the installed `signoff` command (the project's sign-off; see
`signoff help`), Verilator, Yosys, OpenROAD, Python 3 and the team's
synthesis, place-and-route, simulation and equivalence tools described in
`tools/README.rst`. The kit is the ASAP7 platform of the OpenROAD flow
scripts (`$FLOW_HOME/platforms/asap7`); nothing of it is copied here.

The test command, which continuous integration runs, is:

    make test

It runs the model tests, the unit benches, the sign-off function checks
(lock, design, bench, coverage and mutants), the flow at full size through placement,
the equivalence proof of the placed netlist, the early sign-off on the placed
design and the floorplan check, in about 12 minutes. Single
stages are `make synth`, `make floorplan`, `make scan`, `make pdn`,
`make place`, `make ir_trial` and `make picture`; results go to `build/`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/model/` the macro's simulation model |
| `tb/`, `tests/` | top-level bench, unit benches, model tests, bench cases and their generator |
| `model/` | bit-exact reference model in Python |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one per stage, and their make rules |
| `tools/` | tool commands, synthesis script and tool versions |
| `signoff/` | sign-off configuration (`psu.toml`), the specification's limits (`psu.limits.toml`) and open items (`pending`) |
| `doc/` | specification, interface, design for test, floorplan, integration notes, design review |
| `runs/` | run table, run records and the layout picture |
