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

**Status: not signed off.** The flow is committed through placement and
runs in CI; a clock tree and global route have been tried but not closed.
Detailed routing, GDS, the hand-off views and a whole sign-off run are not
done yet. The figures were measured on commit 2f3b1b3 unless the run named
in the last column says otherwise (see `runs/runs.csv`, whose commit column
names the commit that holds each run's inputs). The picture is the cell
density of the placement of run 05.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 813.8 ps, slack >= 0 | placement -35.3 ps, TNS -67 ps (ideal clocks); clock tree +16.7 ps; global route -114.3 ps | 12c (and `make test` on 2f3b1b3), 12d, 12e |
| Hold at FF | >= 0 | +3.1 ps after the tree with 4,844 hold buffers; -13.4 ps after global route, not repaired | 12d, 12e |
| Throughput (`bench_ue_cycles`) | <= 6,144 cycles a UE | 6,144 | bench `test=workload` |
| Cells | about 80,000 (ceiling 160,000) | 133,671 synthesized at 4 lanes (run 05 RTL) | 05, 06 |
| Utilization of the area free of macros and halos | 63% | 63.0% at placement | `make test` on 2f3b1b3 |
| SLVT share | <= 25% of cells | 6.3% at placement | 09f |
| Static IR drop per rail at peak | <= 2.4% (3% at 1.25x) | 1.99% VDD, 1.37% VSS on an estimated power scaled to 120 mW (estimate) | 05 |
| Scan chains | 32, balanced | 32 chains of 1,129 to 1,130 flops; shift simulation passes | 05, 11 |
| Routing layers | signal M1 to M7 | global route on M2 to M7 overflows by 7,641 tracks | 12e |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `make test` on 2f3b1b3 |
| Coverage of the RTL | 90% of lines and branches | 99.2% of lines, 99.0% of branches | `make test` on 2f3b1b3 |
| Equivalence of the placed netlist to the RTL | proof | proved in 35 s | 12f |

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact reference
model, the RTL of every unit at full size with 4 lanes, the self-checking
testbench (twelve runs, all pass, throughput 6,144 cycles), the mutant and
coverage bars, the constraints of the four modes (the early sign-off passes
on the placed design), the flow through floorplan, scan insertion, power
grid and placement, the proof that the placed netlist equals the RTL,
sign-off's gate simulation of the synthesized netlist, the four-state reset
check and the scan shift simulation through every chain.

Open, each listed in `signoff/pending` where it is a miss:

- The cell count is above the plan's 80,000 at the 4 lanes that the locked
  throughput goal needs (`runs/06_lane_count.rst`).
- Global routing overflows by 7,641 tracks, mostly on M6 around the
  corner-turn channel mouths and where the new read-bus register sits at the
  south edge (run 12), so detailed routing has not started. Setup after
  global route misses by 114 ps on that register.
- The IR figures rest on an estimated power scaled to the plan's 120 mW; the
  default-activity estimate is five times that, and the workload's own power
  has not been measured.
- Detailed routing, GDS, hand-off views, a whole sign-off run in every mode,
  power and IR on the extracted design, and the MBIST netlist simulation on
  the final netlist are not run. RTL freeze is not declared.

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
design and the floorplan check, in about 15 minutes; it passed from a clean
clone of commit 2f3b1b3. Single
stages are `make synth`, `make floorplan`, `make scan`, `make pdn`,
`make place`, `make cts`, `make groute`, `make ir_trial` and
`make picture`; results go to `build/`. The project's own gate-level checks
are `make reset-x` (no control output unknown after the minimum resets, four
states, synthesized netlist) and `make scan-shift` (a pattern through every
chain of the placed netlist).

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
