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

**Status: signed off.** The block is laid out at 2 lanes to GDS in ASAP7
at 1228.8 MHz. `make signoff` at commit 51bce26 (run 24) rebuilt the
layout from placement, ran the whole sign-off command and then every own
check. The command ended SIGNOFF PASS: 28 checks pass in every mode at SS,
TT and FF (setup +8.1 ps at SS, hold +6.9 ps at FF, mutants 86.7%),
`signoff/pending` is empty, and every own check passed.

The RTL is frozen at `LANES` = 2 with the outline 365.58 x 182.79 um
(66,824 um2); the derivation is in `doc/floorplan.rst` (Outline). The
figures below come from run 24 (commit 51bce26) unless the last column
names another run; `runs/runs.csv` names the commit of each run. The
picture is the cell density of the final layout of run 24.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 813.8 ps, slack >= 0 in every mode | sign-off `slack` PASS, 84 of 84: +8.1 ps worst setup at SS in func, capture and mbist (shift +543.0 ps); the flow gate reads +3.1 ps on its own extraction | 24 |
| Hold at FF (and every corner) | >= 0 | +6.9 ps worst hold at FF by sign-off, every mode | 24 |
| Port budgets and port-register skew | 325 / 410 / 365 ps from the mean clock arrival; port registers within 5% of the period of the mean | sign-off `clocks` PASS, 32 of 32; port registers within 25.3 ps of the mean at SS by `make clock-report` | 24 |
| Throughput (`bench_ue_cycles`) | <= 12,288 cycles a UE at 2 lanes | 12,288 | 24 |
| Cells | about 80,000 at 2 to 5 lanes, nearest count chosen | 90,254 synthesized at 2 lanes; 122,698 on the final layout without taps and fill | 24 |
| Utilization of the area free of macros and halos | 63% | 63.3% of 29,176 um2 on the final layout | 24 |
| SLVT share | <= 25% of cells | 7.6% of 122,698 cells | 24 |
| Signal routing | M1 to M7, M8 and M9 power only | routed on M2 to M7, no router marker, sign-off DRC and LVS pass; global route 71 tracks over the adjusted capacity after repair (203 in run 22), all with free tracks | 24 |
| Clock-domain crossings | sign-off `crossings` | PASS, 13 of 13 items | 24 |
| Coverage of the RTL | 90% of lines and branches | 99.2% of lines, 99.1% of branches | 24 |
| Mutants | 85% of all, 70% of control | 86.7% (26 of 30) of all, 95% (19 of 20) of control | 24 |
| Workload power and static IR drop | per rail; <= 3% at 1.25 times the peak workload (2.4% at it) | 70.90 mW; VDD 0.94% at (232.3, 179.0) um, VSS 0.81% at (201.2, 179.3) um; 1.18% and 1.01% at 1.25 times; SRAMs 1.251 mW by the specification's count against 4.339 mW by Liberty | 24 |
| MBIST, four-state reset and scan shift on the final netlist | pass | MBIST through the TAP passes with good macros and sets exactly the faulty macro's bit (32 simulations); no control output unknown after reset; 32 chains of 799 or 800 flops shift | 24 |
| Clock tree | 60 ps clock-pin slew at TT | sign-off `clocks` PASS (worst clock-pin slew 38.6 ps); the own report, which counts gate and macro clock pins too, reads 63.0 ps at TT on the clock pin of one register clock gate; register skew 83.4 ps at SS, 66.6 at TT, 56.9 at FF; the SRAM clocks lead their wrapper registers by design | 24 |
| Hold buffers | as few as the plan allows | 6,459 on the final layout (7,127 in run 22, 10,016 in run 18k): 1,578 on scan links, 3,122 at macro inputs, 319 at ports, 1,440 others | 24 |
| Equivalence of the final netlist to the RTL | proof | proved EQUIVALENT in 18 s | 24 |

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact reference
model, the RTL of every unit at full size with 2 lanes (frozen), the
self-checking testbench (twelve runs at 2 lanes, throughput 12,288 cycles),
coverage, the constraints of the four modes, and the flow from synthesis
through floorplan, scan, power grid, placement, clock tree, global and
detailed routing, two ECO rounds and the GDS merge at 2 lanes. The whole
sign-off command ends SIGNOFF PASS on the final layout, and every own check
passes on it (run 24). The interface specification gives the cycle in
which `ch_tready` rises between packets, and the bench checks it in every
run; that caught the last mutant that the score needed. The reset crossing of
the mbist mode is fixed at its cause in the reset synchronizer. The tree
stage orders the scan chains by clock leaf, which cut the hold buffers on
scan links from 5,660 to 1,591, and it brings the port registers within
the port-skew bar that failed the whole run of the first 2-lane layout
(run 21). The gates that feed the write-back aligner's registers are
placed in its band with them, and each SRAM clock gate beside its macro's
clock pin, which took global-route overflow from 203 to 71 tracks (run 24).
The hand-off abstract has its supply pins on the M9 straps and
obstructions on M1 to M8, each corner's timing model is written in a
session of its own, and `make views-check` reads the views as a top would.

Open in `signoff/pending`: nothing.

- The mutants that survive are 3, 9, 14 and 28 of the whole draw and 101
  of the control draw. The bench does not catch them; the records of runs
  19, 22 and 23 give the reasons found for 3, 9, 14 and 28, none of which
  shows a difference at the ports at 2 lanes. Survivor 101 was not
  analysed.

Not done:

- Global route does not reach zero overflow: 71 tracks over the adjusted
  capacity remain after repair, all with free tracks, vertical, at the
  north edge of the write-back band where the selector's word register
  feeds the aligner; the detailed router leaves no marker (run 24).
- The project's clock report reads 63.0 ps of clock slew at TT on the clock
  pin of one register clock gate (`clockgate$_287`), whose leaf buffer also
  drives four SRAM clock repeaters; sign-off's clock check passes at
  38.6 ps. A trial that gave each tree buffer one moved macro gate at most
  made it 81.6 ps and was dropped (run 24).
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
passed in 15.9 minutes from a clean clone of commit 51bce26 with HOME unset,
and its flow reproduced the final layout of run 24 (global route 71 tracks
over after repair, flow gate +3.1 ps).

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
