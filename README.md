# Daegu-PSU

**Release 1.2 on the clock tree of run 29 with the change's slew mends of run 30: both layouts pass the sign-off command, also under the release bars in the working checkout; no run from a fresh clone was made, so neither is released (status below).** Daegu-PSU is the uplink
non-codebook precoder selector of a massive-MIMO baseband SoC, one block per
100 MHz carrier. It takes sounding channel estimates on a 256-bit
AXI4-Stream, refines each UE's four-dimensional signal subspace by one step
of subspace iteration (Gram matrix, interpolated basis, CORDIC Givens QR) in
two lanes, chooses the rank with the best post-MMSE capacity within the UE's
rank cap and the SRS resources with the most energy, and reports them on a
64-bit AXI4-Stream. A 520-bit antenna-data bus passes through in two cycles.
It is one flat block in ASAP7 at 1228.8 MHz with 24 SRAM macros.

![Layout of release 1.2 (run 30): SRAM macros in tan, release 1.1's cells in blue, the change's cells in orange, pins in red; north is up](runs/psu_eco_layout.png)

## Runs 29 and 30: slew at every pin of the clock tree, and the change's slew

The layouts of release 1.1 and release 1.2 signed off in runs 26 and 28
broke the constraints' clock-path slew limit (70 ps,
`set_max_transition -clock_path`) at up to 33 pins of the clock tree at
SS and 7 at TT and FF, worst 116.5 ps at `sram_clock_repeater27091/A`.
`make clock-report` reads every pin that a clock reaches, and the tree is
built and repaired to the limit at every pin: the SRAM gates drive their
macros through a buffer, and the tree stage and the routed repair rounds
size, twin or split the clock nets whose pins are slow (floorplan and
clocking guide, Clocks, Clock transition). The RTL, constraints, outline,
pins and bumps are unchanged. The record is `runs/29_clock_slew.rst`.

Release 1.2 on that layout (run 30) feeds the new loads of a start net
from a branch buffer at the start net's cell nearest them, keeps the wires
of every touched start net that keeps its start pins, and hangs a new gated
register more than 12 um from its gate's leaf driver on a leaf buffer of
its own (floorplan and clocking guide, Rank cap change). Release 1.1's
layout and scripts are unchanged. The record is `runs/30_eco_slew.rst`.

The figures below come from layout 29g (release 1.1, built by the scripts
of commit a50e1b0, which are unchanged since) and layout 30 (release 1.2,
built by the scripts of commit 636f433), both in the working checkout. Their
sign-off runs were recording runs, since the figures moved:

- Release 1.1: `signoff run signoff/psu.toml --record` (`make signoff-run
  SIGNOFF_FLAGS=--record`, 86 minutes at 8 jobs) ended `SIGNOFF PASS psu:
  28 passed`, and wrote the psu rows of `runs/signoff.csv`. Every own check
  passed but `make clock-report`, which misses the project's 60 ps bar at
  TT by 0.6 ps at one pin (listed in `signoff/pending`).
- Release 1.2: `make eco-signoff ECO_SIGNOFF_FLAGS=--record
  SIGNOFF_JOBS=8` ended `SIGNOFF PASS psu_eco: 29 passed` (78 minutes for
  the command), and wrote the psu_eco rows of `runs/signoff.csv`. Every own check passed but two: `make clock-report`, which misses the project's 60 ps bar at TT at two pins (61.4 ps), and the change's flow gate, which reads -2.9 ps of setup on a start path to a pass-through output that the change leaves alone (both listed in `signoff/pending`; see the open items).

Release 1.2's part then passed under the release bars in the working
checkout at commit 64062d6 (`make signoff-run SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8` under the change's make, 80 minutes): `SIGNOFF PASS
psu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`, the
`record` check finding its figures within 2% of the recording run's.
Release 1.1's part passed under the release bars in the same checkout at
commit 4c4e64a (`make signoff-run SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`,
83 minutes): `SIGNOFF PASS psu: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`, `record` 16 of 16. No run from a fresh clone was
made on either layout, so neither is released.

| Target | Limit or goal | Release 1.1, run 29 (29g) | Release 1.2, run 30 |
|---|---|---|---|
| Clock-pin slew, every pin of the tree | 70 ps at SS and FF (constraints' clock-path limit); the project's 60 ps at TT | 64.6 / 60.6 / 59.9 ps at SS / TT / FF; one pin over 60 ps at TT | 65.0 / 61.4 / 60.8 ps; two pins over 60 ps at TT |
| Data slew | Liberty's limit (320 ps at SS) | sign-off `electrical` PASS | sign-off `electrical` PASS |
| Setup at SS, every mode | slack >= 0 | +12.9 ps by sign-off; flow gate +0.8 ps | +15.3 ps by sign-off; flow gate -2.9 ps (listed in `signoff/pending`) |
| Hold at FF, every mode | slack >= 0 | +1.6 ps by sign-off; flow gate +3.2 ps | +1.8 ps by sign-off; flow gate +3.5 ps |
| Frozen layout and change size | release 1.1's pins, outline, placement, clock tree and M8/M9 grid; at most 1,479 cells added and 528 removed, 0 moved | (start layout) | sign-off `frozen` PASS (9 of 9); 1,285 added, 349 removed, 0 moved, 236 resized in place; 4,581 nets rerouted |
| Utilization and SLVT share | 63%; at most 25% | 63.3%; 2.1% of 124,419 cells | 63.7%; 2.3% of 125,355 cells (`make check_final`) |
| Register skew at SS | as measured | 108.6 ps (80.2 ps in run 26) | 108.7 ps |
| Workload power and static IR drop | <= 3% per rail at 1.25 times the peak workload | 69.29 mW; VDD 1.04%, VSS 1.03%; 1.30% and 1.29% at 1.25 times | 69.56 mW; VDD 1.04%, VSS 1.03%; 1.30% and 1.29% at 1.25 times |
| Cell area and hold buffers | as recorded | 18,183.3 um2; 8,183 hold buffers, 5,963 at macro inputs | 18,280.1 um2; 8,185 hold buffers, 5,963 at macro inputs |
| MBIST, four-state reset and scan shift on the final netlist | pass | pass | pass (32 MBIST simulations, four-state reset, 32 chains of 802 or 803 flops) |
| Equivalence | final netlist equal to the RTL | eqcheck EQUIVALENT; sign-off `equiv` PASS | eqcheck EQUIVALENT; sign-off `equiv` PASS |

## Release 1.2: the per-UE rank cap and the MBIST control mends, as an ECO

Release 1.2 adds a rank cap code to each UE (bits 34:33 of a configuration
packet's first beat; 0 is no cap): a sounding takes its UE's code with its
noise variance, and the rank is chosen among 1 to the cap (specification,
section Configuration packets and section Capacity). It also mends three
faults of the MBIST control (design review, rows M1 to M3; DFT guide,
sections Modes, MBIST_STATUS and Resets): a run bit left at 1 no longer
starts a run after `rst_n` alone when the run synchronizer leaves its clear
an edge late, `rst_n` no longer clears the fail flags (MBIST_STATUS still
reads 0 after it, since done is cleared), and `test_mode` high stops MBIST,
so no run is reported in a scan mode.

It is built the way a block team makes a late change: as an engineering
change on release 1.1's signed-off routed database. The release 1.1 RTL,
testbench, cases and layout scripts are unchanged, so `make` still rebuilds
release 1.1 exactly (its final DEF was byte for byte run 26's in run 28);
the change is a set of patches in `eco/` (RTL, MBIST mends, model,
testbench, MBIST unit tests) applied to a copy under `build/eco/`, its
layout is computed and placed on the locked start layout by the scripts in
`eco/` (floorplan and clocking guide, Rank cap change), and its sign-off
configuration is `signoff/psu_eco.toml`, with a `[frozen]` table whose start
is release 1.1's final layout. Nothing changes at the pins.

**Released as 1.2 at commit f6112f2 (run 28, layout 28c); its clock tree
breaks the clock-path slew limit, which run 29 mends.** In a fresh
clone with HOME unset and an empty build folder, `make signoff
SIGNOFF_JOBS=8` rebuilt release 1.1 and passed its part under `--release`
(`SIGNOFF PASS psu: 28 passed`, every own check passing). The change's
first figures were then written by `make eco-signoff SIGNOFF_FLAGS=--record`
(`SIGNOFF PASS psu_eco: 28 passed`), since sign-off refuses `--record`
under `--release`, and the release run `make eco-signoff
SIGNOFF_FLAGS=--release` at f6112f2, with release 1.1's views rebuilt first,
ended:

    SIGNOFF PASS psu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    eco-signoff: the command and every own check passed

The `record` check found the figures within 2% of `runs/signoff.csv`, and
every own check passed, the comparison of the change's abstract and bump map
with release 1.1's included (88 minutes). The clone was made at 236b7f1 and
brought forward by `git pull` between the runs; make redid only the stages
whose inputs changed in content, and the change's final DEF there was byte
for byte the working checkout's. `lock` is not applicable outside the
project's workspace; `signoff lock` here gives LOCK PASS. The run record is
`runs/28_mbist_mends.rst`.

`make signoff` here builds and signs off release 1.1 on the clock tree of
run 29 first, then the change on that layout. To rebuild release 1.1 as
signed off in run 26, check out eb916b0; release 1.2 as signed off in run
28, check out f6112f2; release 1.0, check out 133b9f8; and run `make
signoff` there. The layouts of those commits break the clock-path slew
limit at tree-buffer pins (run 29). The layout of release 1.2 without the MBIST mends (run 27) is built
by `make eco-layout` at commit c622b65. The hand-off views of release 1.2
are the change's, in `build/eco/views/` (`make eco-signoff` writes them);
the integration notes say what changed for the SoC.

Release 1.2 as signed off in run 28, on the clock tree that run 29 replaced:

| Target | Limit or goal | Release 1.2 (run 28) | Layout |
|---|---|---|---|
| Data slew | Liberty's limit (320 ps at SS) | sign-off `electrical` PASS | 28c |
| Setup at SS, every mode | slack >= 0 | +13.5 ps by sign-off (release 1.1: +3.8 ps); flow gate +1.6 ps | 28c |
| Hold at FF, every mode | slack >= 0 | +0.8 ps by sign-off (release 1.1: +1.6 ps); flow gate +2.3 ps | 28c |
| Equivalence | final netlist equal to the patched RTL | sign-off `equiv` PASS; eqcheck EQUIVALENT | 28c |
| Frozen layout | pins, pin order, outline, placement, clock tree and the M8/M9 grid of release 1.1 | sign-off `frozen` PASS (9 of 9) | 28c |
| Cells added, removed, moved | at most 1,479 and 528 (1.5 times the plan); 0 moved | 1,282 added, 352 removed, 0 moved; 599 cells swapped to a lower threshold in place; 4,886 nets rerouted | 28c |
| Scan chains | 32 chains within one flop | 30 of 802 flops, 2 of 803 | 28c |
| Utilization and SLVT share | 63%; at most 25% | 62.0%; 2.4% of 119,355 cells (`make check_final`) | 28c |
| Clock tree | 70 ps clock-pin slew at SS and FF, 60 ps at TT | 64.2 / 48.3 / 43.6 ps at SS / TT / FF at the sink pins, the only pins that the report then read; run 29 found up to 116 ps at tree-buffer pins of this tree; register skew 79.3 ps at SS (`make clock-report`) | 28c |
| MBIST, four-state reset and scan shift on the final netlist | pass | 32 MBIST simulations pass; no control output unknown; 32 chains shift | 28c |
| Workload power and static IR drop | <= 3% per rail at 1.25 times the peak workload | 68.95 mW (release 1.1: 68.67 mW); VDD 1.03%, VSS 1.02%; 1.29% and 1.28% at 1.25 times (`make power-report` on the recording run) | 28c |
| Cell area and hold buffers | as recorded | 17,792.5 um2 (release 1.1: 17,696.8 um2); 2,240 hold buffers, 1,448 at macro inputs | 28c |

## Release 1.1

**Released as 1.1 at commit eb916b0 (run 26); its clock tree breaks the
clock-path slew limit at tree-buffer pins, which run 29 mends.** `make signoff`
from a fresh clone of eb916b0, with an empty build folder, HOME unset and the
layout stages at 8 threads, rebuilt the block from RTL to GDS and the
hand-off views, ran the whole sign-off command under `--release` and then
every own check, in 105.9 minutes. The command ended `SIGNOFF PASS psu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`:
every check passes in every mode at SS, TT and FF, nothing is open, and the
`record` check found the run's figures within 2% of `runs/signoff.csv`,
which the recording run at commit 1eb98ea wrote. Every own check passed. The release
build's final DEF is byte for byte the recording run's. The run's record is
in `runs/` (Release 1.1).

Release 1.1 recovers power and area in the layout of release 1.0 with the
RTL, the testbench, the outline, every pin and the bump landings unchanged:
the abstract of this release has the same outline, pins, pin shapes and
supply pins as that of 1.0 (`make abstract-compare`), and the bump map is
the same. To rebuild release 1.0, check out commit 133b9f8 and run `make
signoff` there. What changed from 1.0:

- Hold buffers fell from 4,777 to 2,235. The tree stage builds each SRAM
  clock's lead over its wrapper registers in two passes (floorplan and
  clocking guide, Clocks, SRAM clock lead), the repairs before routing pad
  no end that meets hold, and the ECO stage takes out the hold chains that
  the route no longer needs.
- The ECO stage sizes down cells with spare setup slack and moves cells from
  SLVT to LVT and from LVT to RVT where every pin keeps 15 ps of slack: the
  SLVT share fell from 9.0% to 2.1%. With the hold buffers, the workload
  power fell from 69.64 to 68.67 mW and the cell area from 17,958.4 to
  17,696.8 um2.
- Placement buffers every port that repair left on logic (58 ports), and the
  ECO stage repairs slew again after its changes.
- New reports: `make macro-report` (the SRAM clock lead and the timing into
  and out of each macro), the power by class of cell in `make power-report`,
  and `make abstract-compare`. `make mutant-units` runs in `make test` and
  catches all five surviving mutants.

The figures below come from run 26 (the recording run at commit 1eb98ea, whose layout the release run rebuilt byte for byte). `runs/runs.csv` names the
commit of every run.

| Target | Specification or release goal | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV | 813.8 ps, slack >= 0 in every mode | sign-off `slack` PASS, 84 of 84: +3.8 ps worst setup at SS in func and mbist (shift +431.9 ps) | 26 |
| Hold at FF (and every corner) | >= 0 | +1.6 ps worst hold at FF by sign-off, every mode | 26 |
| Port budgets and port-register skew | 325 / 410 / 365 ps from the mean clock arrival; port registers within 5% of the period of the mean | sign-off `clocks` PASS; port registers within 23.8 ps of the mean at SS (334.2 to 373.5 ps about 349.7 ps) by `make clock-report` | 26 |
| Throughput (`bench_ue_cycles`) | <= 12,288 cycles a UE at 2 lanes | 12,288 | 26 |
| Utilization of the area free of macros and halos | 63% | 61.7% of 29,176 um2 on the final layout | 26 |
| SLVT share | <= 25% of cells | 2.1% of 118,425 cells | 26 |
| Signal routing | M1 to M7, M8 and M9 power only | routed on M2 to M7, no router marker, sign-off DRC and LVS pass; global route 27 tracks over the adjusted capacity after repair (21 in run 25), all with free tracks | 26 |
| Coverage and mutants | 90% of lines and branches; 85% of all mutants, 70% of control | 99.2% of lines, 99.1% of branches; 86.7% (26 of 30) of all mutants, 95% (19 of 20) of control | 26 |
| Workload power and static IR drop | per rail; <= 3% at 1.25 times the peak workload (2.4% at it) | 68.67 mW; VDD 1.04% at (238.8, 179.6) um, VSS 1.02% at (274.3, 182.5) um; 1.30% and 1.28% at 1.25 times; SRAMs 1.251 mW by the specification's count against 4.338 mW by Liberty | 26 |
| MBIST, four-state reset and scan shift on the final netlist | pass | MBIST through the TAP passes with good macros and sets exactly the faulty macro's bit (32 simulations); no control output unknown after reset; 32 chains of 799 or 800 flops shift | 26 |
| Clock tree | 60 ps clock slew at TT; the constraints' 70 ps clock-path limit at SS and FF | every sink pin of the `clk` and `tck` trees within its limit in every mode by `make clock-report`, which then read no other pin (run 29 found 28 tree-buffer pins over 70 ps at SS on this layout): worst 60.1 ps at SS, 48.3 ps at TT, 43.6 ps at FF; sign-off `clocks` and `electrical` PASS; register skew 80.2 ps at SS, 62.7 at TT, 54.1 at FF; the SRAM clocks lead their wrapper registers by design | 26 |
| Hold buffers (release 1.1 goal) | at most 2,400, at most 600 at macro inputs | 2,235: 1,446 at macro inputs (goal missed), 578 on scan links, 142 at ports, 69 others | 26 |
| Workload power (release 1.1 goal) | at most 67.5 mW | 68.67 mW (goal missed; 69.64 mW in run 25) | 26 |
| Cell area (release 1.1 goal) | at most 17,600 um2 | 17,696.8 um2 (goal missed; 17,958.4 um2 in run 25) | 26 |
| Equivalence of the final netlist to the RTL | proof | proved EQUIVALENT | 26 |

## What is closed and what is open

Closed: the specification and interface documents, the bit-exact reference
model, the RTL of every unit at full size with 2 lanes (frozen), the
self-checking testbench (twelve runs at 2 lanes, throughput 12,288 cycles),
coverage, the constraints of the four modes, and the flow from synthesis
through floorplan, scan, power grid, placement, clock tree, global and
detailed routing, three ECO rounds (the third since run 29) and the GDS merge at 2 lanes. Release 1.0
(run 25, commit 133b9f8) signed off; release 1.1 keeps its outline, pins,
bumps and constraints, and adds no timing exception. The record of each
release is in `runs/` (Release 1.0, Release 1.1).

Release 1.2 (the rank cap and the MBIST mends): closed are the
specification, interface and DFT text, the RTL, MBIST, model, testbench and
unit-test patches in `eco/` (the bench's twelve runs pass on the patched
RTL with the nine cap cases and 12,288 cycles a UE; the MBIST tests fail
without the mends and pass with them), the ECO plan and its review (design
review, rows E1 to E10 and M1 to M3), and the change's layout scripts
through routing, repair, the sign-off-view threshold swaps, GDS and views.
On the patched RTL, sign-off's `coverage` and `mutants` pass with survivors
3, 9, 28 and 101, and `make eco-mutant-units` runs the MBIST unit tests and
catches the survivors of `tests/mutants/unit.csv`.

Run 29 (clock slew at every pin of the tree): closed are the clock report,
which reads every pin that a clock reaches and fails on the layouts of runs
26 and 28, and the tree scripts that hold release 1.1's layout within the
constraints' 70 ps clock-path limit at every pin, mode and corner. Run 30
(the change's slew): closed are the change's branch buffers, kept start
wires and gated leaf rule, with which release 1.2's layout passes sign-off's
`electrical` and keeps the 70 ps clock-path limit at every pin (design
review, rows E9 and E10).

Open in `signoff/pending`: `clock-report`, the project's 60 ps bar at TT
(see the known issues below), and `route_slack`: release 1.2's flow gate
reads -2.9 ps of setup at SS on the start path from
`u_ant.stage2_data[123]` to `ant_out_data[123]`, which the change leaves
alone, while sign-off reads +15.3 ps in every mode. The port budgets count
from the register that the constraints' helper picks nearest the mean clock
arrival. The change's new registers move that mean, and in the gate's
session, which loads both corners, the helper then picks a register that
arrives 0.2 ps earlier but shares less of its clock path with the launch
register, so the clock reconvergence credit of that path falls from 25.9
to 8.4 ps. Port paths near their budget can thus move by some 17 ps with the
choice of reference register; sign-off makes its own choice one corner a
session.

Known issues of runs 29 and 30:

- `psu:electrical:slew/MODE/CORNER` and `psu_eco:electrical:slew/MODE/CORNER`
  (the constraints' 70 ps clock-path limit) are met in every mode at SS,
  TT and FF by `make clock-report`: worst 64.6 / 60.6 / 59.9 ps at SS / TT
  / FF on release 1.1's layout, and 65.0 / 61.4 / 60.8 ps on release 1.2's.
  OpenROAD on sign-off's extraction read 65.2 ps at SS on release 1.1's.
- The project's 60 ps bar at TT, which `make clock-report` holds at every
  clock-tree pin, is missed at `clkbuf_4_3__f_clk/A`: 60.6 ps on release
  1.1's layout, and 61.4 ps on release 1.2's, where
  `clkbuf_leaf_0__029019_/A` reads 60.0 ps too (on sign-off's extraction
  of release 1.1's layout it reads 60.6 ps there). The pin hangs on a long
  wire of the upper tree, whose slew is nearly the same at every corner;
  the routed rounds aim at SS and give the upper tree twins only, since a
  buffer there clocked a quarter of the registers a stage later (run 29,
  trial 29e). The change keeps that tree and its route; the new wires
  beside it add coupling.
- The change's rule for gated registers far from their gate (a leaf buffer
  beside the gate) added no buffer in run 30, where every gated register
  landed within 12 um of its gate; trial 30t, with a reach of 5 um, shows
  that it places and routes such buffers, but no repaired or signed-off
  layout has one.
- Hold buffers rose from 2,235 (run 26) to 8,183, 5,963 of them at macro
  inputs: the buffer behind each SRAM gate makes the macro branches longer,
  and the west corner-turn macros lost their clock lead. The third ECO round
  adds 2,971 of them to pad hold to 2.5 ps. Utilization rose from 61.7% to
  63.3% of the area free of macros and halos.
- The flow's ECO rounds are three now, and the time of `make test` grows by
  the third round (about 6 minutes on this machine).

Not done:

- The time of the change's part of `make test` from an empty build folder
  has not been measured; on this machine its steps took about 15 minutes
  for sign-off's extraction of the start layout, 15 for sign-off's
  extraction of the repaired change, 6 for the change, 2 for the swaps, 1
  for its gate, under 1 for eqcheck and 1 for the bench, against about 30
  minutes asked for the whole of CI.
- The router's timing engine reads some resistive nets faster than
  sign-off and OpenROAD do (a driver slew of 33 ps against 84 ps on the
  worst start path of 28a), so the flow gate and the repairs can pass a
  path that sign-off fails. The change's last step therefore times
  sign-off's extraction in OpenROAD; release 1.1's flow has no such step,
  and its release run passed sign-off. Hold at FF keeps only 0.8 ps by
  sign-off.
- The bench checks that `ch_tready` falls within 8 cycles of the start of
  MBIST, while the DFT guide gives the fourth `clk` edge after Update-DR;
  it does not test a status capture more than two `tck` edges after a fall
  of `rst_n` (done 0), nor that `test_mode` leaves a done of 1 as it was.

- Three goals of release 1.1 are missed (the run-26 record gives the
  trials):
  - Workload power is 68.67 mW against the goal of 67.5 mW. The threshold
    swaps, the downsizing and the hold buffers saved 0.97 mW. A trial with
    smaller register sets gated in synthesis grew the cell area past the
    frozen outline, a higher slew aim for the tree broke setup by 74 ps at
    global route, and smaller tree buffers left shorts in the route.
    Trial 26e reached 67.96 mW before the two fixes that sign-off then
    asked for.
  - Cell area is 17,696.8 um2 against 17,600 um2. Trial 26e reached
    17,530.7 um2; the buffers of 58 ports and the extra hold buffers at the
    macro inputs cost the rest. No further attempt on the area was made
    after those two fixes, for lack of time in this release.
  - 1,446 hold buffers sit at macro inputs against the goal of 600 (17 in
    trial 26e). With the port buffers, the tree changed and seven north
    corner-turn macros could no longer be given their lead on estimated
    wires; a longer second pass and a higher hold aim did not settle it,
    and sign-off's extraction reads the macro input hold up to 7.3 ps worse
    than the flow's, so the ECO keeps 10 ps more there.
- Global route does not reach zero overflow: 27 tracks over the adjusted
  capacity remain after repair (21 in run 25), all with free tracks; 21 of
  them lie at the north edge of the write-back band (y 114 to 126 um,
  x 200 to 300 um), and the detailed router leaves no marker.
- Mutants 9, 14, 28 and 101 are caught by unit tests only (`make
  mutant-units`), and only 3 is proved. The checker's counterexample of 9,
  which the lane test replays, needs a lane reset of one cycle, which the
  top never gives, since `rst_n` is held for 8 cycles or more and MBIST
  holds the core longer; its proof under those rules stays undecided, as
  does that of 101, so `make mutant-proofs` fails on rows 9 and 101, which
  stay in as listed misses. 14 is caught by the basis-store access test and
  not proved, since the check compares the macros at their pins (Surviving
  mutants, in `tests/mutants/`). Sign-off's score counts only the top-level
  bench and stays 26 of 30.
- The flow gate reads the hold at the macro inputs better than sign-off
  does (see above); the gate is not held to that difference.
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
through detailed routing, the three ECO rounds and the GDS, the early sign-off on
the placed design, the floorplan check on the placed and the final layout,
the flow gate (`make gate`: unconstrained endpoints, constraints that match
nothing, illegal placement or macros, unconnected supplies, unrouted nets,
router markers and negative slack in every mode, against
`signoff/pending`), and the equivalence proof of the final netlist. It
passed in 15.1 minutes in the recording clone of commit 1eb98ea with HOME
unset, after `make signoff` there had built the layout (run 26), while the
release run took the other cores; all five surviving mutants were caught.
From an empty build folder it runs the flow too: the whole target took 15.9
minutes in the clean-clone test of commit 51bce26 (run 24), before the
mutant unit tests joined it.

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
| `make clock-report` | insertion delay and skew by register group at SS, TT and FF, and the slew at every pin that a clock reaches in each mode, against 70 ps at SS and FF and 60 ps at TT |
| `make macro-report` | each SRAM's clock lead over the register of its worst hold path, that path's launch delay and hold slack at FF, and the worst setup slack into and out of the macro at SS |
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
| `make eco-layout` | release 1.2's change on release 1.1's final layout (`eco/eco.mk`): patched sources, their synthesis, the edits, placement, clock and scan hook-up, routing, two repair rounds, threshold swaps timed on sign-off's extraction of the repaired layout, GDS and SPEF in `build/eco/` |
| `make eco-gate` | the flow gate on the change's final layout, with the router markers of its last round |
| `make eco-bench`, `make eco-mutant-units`, `make eco-cases` | the patched bench as sign-off runs it; the unit tests, MBIST ones included, and the survivors' unit tests on the patched RTL; the cap cases from the patched model |
| `make eco-frozen-table` | writes `signoff/psu_eco_frozen.toml` from the change's edits and new tree cells; the change's sign-off fails where the committed table differs |
| `make eco-signoff` | the change's views, the sign-off command on `signoff/psu_eco.toml`, and the own checks on the change's layout, its abstract and bump map against release 1.1's |
| `make eco-picture` | the picture `runs/psu_eco_layout.png`, the change's cells in orange |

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
