Release 1.0
===========

Run 24 signed off the 2-lane block at commit 51bce26. This run closes what was still owed before
hand-off and releases the block as 1.0 from a clean checkout. The RTL is unchanged. The
constraints gain a clock transition limit; the grid, the tree, the placement and the ECO stages
change as described below; and the project gains checks of its own: the release gate of ``make
signoff``, the clock report's limit, the bump step of the views check, and the mutant tests and
proofs. Every layout here was made at 8 threads.

The release run
---------------

Commit 133b9f8 was cloned from the repository into an empty folder, with ``build`` a link to an
empty folder, and run with HOME unset::

   git clone REPOSITORY rel && cd rel && ln -s EMPTY_FOLDER build
   env -u HOME make signoff SIGNOFF_JOBS=6 MBIST_GATE_JOBS=4
   env -u HOME make test

``make signoff`` passes ``--release`` and no ``--record`` to the command, so nothing may be open
and the ``record`` check compares the run's figures with ``runs/signoff.csv``. That file was
written by the recording run of this release at commit ed4dbc9 (below), whose layout stages are
the same as 133b9f8's.

``make signoff`` took 84.6 minutes (05:42 to 07:07 UTC), 74 of them in the command, with a peak
of 12.9 GB. The flow rebuilt the layout from synthesis, and its final DEF was byte for byte the
recording run's (SHA-256 ``2851dcf97a70...`` for both), as were the own reports of the clock
tree, hold buffers, power and drop, and the views check. The command's lines and the target's
last line::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  placement    4 of 4 items passed, 75 s
   PASS  bench        16 of 16 items passed, 172 s
   PASS  crossings    13 of 13 items passed, 266 s
   PASS  lvs          7 of 7 items passed, 452 s
   PASS  coverage     3 of 3 items passed, 500 s
   PASS  equiv        6 of 6 items passed, 576 s
   PASS  power        4 of 4 items passed, 1130 s
   PASS  grid         7 of 7 items passed, 1169 s
   PASS  macros       7 of 7 items passed, 1368 s
   PASS  rtl          7 of 7 items passed, 1394 s
   PASS  parasitics   3 of 3 items passed, 1441 s
   PASS  electrical   25 of 25 items passed, 1442 s
   PASS  slack        84 of 84 items passed, 1450 s
   PASS  corners      17 of 17 items passed, 1450 s
   PASS  ir           2 of 2 items passed, 1818 s
   PASS  gatesim      24 of 24 items passed, 1941 s
   PASS  routing      5 of 5 items passed, 2246 s
   PASS  drc          3 of 3 items passed, 2710 s
   PASS  mutants      2 of 2 items passed, 2895 s
   PASS  exceptions   3 of 3 items passed, 4444 s
   PASS  constrained  33 of 33 items passed, 4445 s
   PASS  clocks       32 of 32 items passed, 4445 s
   PASS  sdc          39 of 39 items passed, 4447 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS psu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: the command and every own check passed

The ``record`` check compared 16 figures with ``runs/signoff.csv`` and found each within 2%. The
own checks that followed the command all passed: the flow gate (+1.2 ps setup at SS, +6.6 ps hold
at FF on the flow's own extraction, no router marker), the floorplan rules (utilization 62.6%,
SLVT 9.0%), the clock report (worst clock pin 60.1 ps at SS, 51.6 ps at TT, 48.7 ps at FF, none
over its limit in any mode), the hold report, the power report, the views check (every landing
on its own rail), equivalence of the final netlist (EQUIVALENT), the four-state reset check, scan
shift through 32 chains and MBIST through the TAP (32 simulations).

``make test`` then ran in the same clone, HOME unset, and passed in 10.5 minutes: the 9 model
tests, the unit benches (wrappers, TAP, MBIST, Booth multiplier, the lane against the model, the
selector at 2, 4 and 5 lanes and the front at 2 to 5 lanes, with each must-fail run failing),
the function checks of the sign-off command, the early sign-off on the placed design, the
floorplan check, the flow gate and the equivalence of the final netlist (EQUIVALENT in 18 s). It
reused the layout that ``make signoff`` had built, since every stage's inputs were unchanged.

Worst paths
~~~~~~~~~~~

The three worst paths of sign-off's setup report at SS and of its hold report at FF in each mode
(``build/signoff/psu/timing/MODE/CORNER/``), slack first. Func, capture and mbist time the same
functional paths at speed, and shift times ``clk`` at 100 MHz, where the worst paths are the
bounded crossings between the TAP (``tck``) and ``clk``. The setup reports hold 15 paths and the
hold reports 10 in each mode.

::

   setup SS func: 15 paths
     +12.4 ps  g_lane[0].u_lane.u_qr.u_engine.stage_y[0][21]$_DFF_P_ -> g_lane[0].u_lane.u_qr.u_engine.stage_y[1][21]$_DFF_P_  [clk]
     +17.4 ps  ch_tvalid (input port clocked by clk) -> u_in.wr_data[12]$_DFFE_PP_  [clk]
     +17.8 ps  u_sel.round[2]$_DFFE_PP_ -> u_sel.u_umul.operand_b[14]$_DFF_P_  [clk]
   setup SS shift: 15 paths
     +470.2 ps  u_tap.run_bit$_DFFE_NN0P_ -> u_run_sync.sync_stage1$_DFF_PN0_  [path delay]
     +572.8 ps  u_ctb.g_page[1].g_macro[2].u_sram.fail$_DFFE_PP_ -> u_tap.dr_shift[11]$_DFFE_PN0P_  [path delay]
     +575.2 ps  u_bstore.g_bank[3].g_depth[1].u_sram.fail$_DFFE_PP_ -> u_tap.dr_shift[24]$_DFFE_PN0P_  [path delay]
   setup SS capture: 15 paths
     +12.4 ps  g_lane[0].u_lane.u_qr.u_engine.stage_y[0][21]$_DFF_P_ -> g_lane[0].u_lane.u_qr.u_engine.stage_y[1][21]$_DFF_P_  [clk]
     +17.4 ps  ch_tvalid (input port clocked by clk) -> u_in.wr_data[12]$_DFFE_PP_  [clk]
     +17.8 ps  u_sel.round[2]$_DFFE_PP_ -> u_sel.u_umul.operand_b[14]$_DFF_P_  [clk]
   setup SS mbist: 15 paths
     +12.4 ps  g_lane[0].u_lane.u_qr.u_engine.stage_y[0][21]$_DFF_P_ -> g_lane[0].u_lane.u_qr.u_engine.stage_y[1][21]$_DFF_P_  [clk]
     +17.4 ps  ch_tvalid (input port clocked by clk) -> u_in.wr_data[12]$_DFFE_PP_  [clk]
     +17.8 ps  u_sel.round[2]$_DFFE_PP_ -> u_sel.u_umul.operand_b[14]$_DFF_P_  [clk]
   hold FF func: 10 paths
     +6.5 ps  u_sel.energy[12][14]$_DFFE_PP_ -> u_sel.energy[1][14]$_DFFE_PP_  [clk]
     +8.1 ps  g_lane[0].u_lane.u_qr.u_engine.record_direction[14]$_DFF_P_ -> g_lane[0].u_lane.u_qr.u_engine.top_y[7]$_DFF_P_  [clk]
     +8.1 ps  u_bstore.u_align.mul_a[17]$_DFF_P_ -> u_bstore.u_align.mul_a[15]$_DFF_P_  [clk]
   hold FF shift: 10 paths
     +6.5 ps  u_sel.energy[12][14]$_DFFE_PP_ -> u_sel.energy[1][14]$_DFFE_PP_  [clk]
     +8.1 ps  g_lane[0].u_lane.u_qr.u_engine.record_direction[14]$_DFF_P_ -> g_lane[0].u_lane.u_qr.u_engine.top_y[7]$_DFF_P_  [clk]
     +8.1 ps  u_bstore.u_align.mul_a[17]$_DFF_P_ -> u_bstore.u_align.mul_a[15]$_DFF_P_  [clk]
   hold FF capture: 10 paths
     +6.5 ps  u_sel.energy[12][14]$_DFFE_PP_ -> u_sel.energy[1][14]$_DFFE_PP_  [clk]
     +8.1 ps  g_lane[0].u_lane.u_qr.u_engine.record_direction[14]$_DFF_P_ -> g_lane[0].u_lane.u_qr.u_engine.top_y[7]$_DFF_P_  [clk]
     +8.1 ps  u_bstore.u_align.mul_a[17]$_DFF_P_ -> u_bstore.u_align.mul_a[15]$_DFF_P_  [clk]
   hold FF mbist: 10 paths
     +6.5 ps  u_sel.energy[12][14]$_DFFE_PP_ -> u_sel.energy[1][14]$_DFFE_PP_  [clk]
     +8.1 ps  g_lane[0].u_lane.u_qr.u_engine.record_direction[14]$_DFF_P_ -> g_lane[0].u_lane.u_qr.u_engine.top_y[7]$_DFF_P_  [clk]
     +8.1 ps  u_bstore.u_align.mul_a[17]$_DFF_P_ -> u_bstore.u_align.mul_a[15]$_DFF_P_  [clk]

Figures against run 24
~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==========================  ==========================
Figure                                 Run 24                      Run 25
=====================================  ==========================  ==========================
Global route, tracks over (after       71                          21
repair)
Setup at SS, sign-off                  +8.1 ps (shift +543.0 ps)   +12.4 ps (shift +470.2 ps)
Hold at FF, sign-off                   +6.9 ps                     +6.5 ps
Flow gate, SS setup / FF hold          +3.1 / +7.0 ps              +1.2 / +6.6 ps
Register skew, SS / TT / FF            83.4 / 66.6 / 56.9 ps       70.6 / 47.6 / 43.1 ps
Port registers from the mean at SS     within 25.3 ps              within 20.2 ps
Clock slew, own report, worst pin      76.1 ps SS, 63.0 ps TT      60.1 ps SS, 51.6 ps TT,
                                       (no limit)                  48.7 ps FF (limits 70, 60,
                                                                   70)
Register clock-pin slew, sign-off      38.6 ps                     42.7 ps
Clock insertion, registers, mean SS    321.3 ps                    340.3 ps
Hold buffers                           6,459                       4,777 (macro 2,402, scan
                                                                   1,210, port 394, other 771)
Workload power                         70.90 mW                    69.64 mW (clock network
                                                                   12.17 mW)
Static drop, VDD / VSS                 0.94% / 0.81%               1.10% at (240.0, 180.1) um /
                                                                   1.07% at (274.3, 182.5) um;
                                                                   1.37% / 1.34% at 1.25x
Utilization of the free area           63.3%                       62.6%
SLVT share                             7.6% of 122,698 cells       9.0% of 120,841 cells
Cell area (sign-off)                   18,175.3 um2                17,958.4 um2
Wire length                            1,685,860 um                1,688,122 um
Router markers, DRC                    0, 0                        0, 0
=====================================  ==========================  ==========================

The thinner M5 over the write-back band costs drop: 1.10% against 0.94% on VDD, still within
the block's 1.5% share of the 3% budget at 1.25 times the workload (1.37%), and within sign-off's
2.4%. The twin drivers and the larger macro gates add a stage's worth of insertion delay, 19 ps at
SS, and cut the skew by 13 ps.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The SRAM macro has a typical timing view only. Every path into or out of a macro is timed at
  SS and FF with its typical arcs, and its power is Liberty's typical figure; sign-off notes both.
* The views check builds no supply grid at its test top, so the join of a top's grid to the
  block's M9 pins is not checked; it routes only the few signal pins that its test paths use.
* The activity for power and drop comes from a zero-delay simulation, so glitch power is left
  out.
* Mutants 9 and 14 are neither caught by a test nor proved (below).

Lock and release gate
---------------------

The locked limits gained the frozen outline as the ``die_area_um2`` goal, at most 66,825 um2;
``signoff/psu.limits.toml`` was copied from them (commit f985818), and the layout measures
66,824.4 um2. ``make signoff`` now passes ``--release`` to the command by default, keeps its
output in ``build/signoff/psu.log``, and fails unless the command's last line starts with
``SIGNOFF PASS`` (commit 1698acf), since the command exits 0 on SIGNOFF OPEN and SIGNOFF PARTIAL
too. It was seen to fail on a run that ends otherwise, at commit d7a6701::

   make signoff-run SIGNOFF_FLAGS="--only lock,design" SIGNOFF_DIR=build/signoff/gate_demo
   SIGNOFF PARTIAL psu (not signed off): 2 passed; not run: bench, coverage, ...
   signoff-run: FAIL, the command ended with 'SIGNOFF PARTIAL psu (not signed off): ...',
   not SIGNOFF PASS

and make exited 2.

Clock transition
----------------

The constraints now set ``set_max_transition -clock_path`` at 70 ps on both clocks (commit
7bbc6cf). The floorplan guide (Clocks, Clock transition) derives it: the tree is built to 60 ps
at every pin at TT, the bar of sign-off's clock check at register clock pins, and the smallest
SS to TT ratio over the run-24 tree's 56 pins above 40 ps was 1.16, so a wire-dominated pin at
60 ps at TT reads about 70 ps at SS. Sign-off's electrical check applies the limit at SS and FF.
``make clock-report`` reads every pin of the ``clk`` and ``tck`` trees, buffers, gates, muxes,
macro and register clock pins, in each of the four modes at SS, TT and FF, holds them to 60 ps
at TT and to the constraints' limit at SS and FF, and fails where a pin is over. On the run-24
layout it failed, as it must: 76.1 ps at SS and 63.0 ps at TT on ``clockgate$_287/CLK``.

The slow pin's cause was the leaf ``clknet_leaf_4_clk``, whose BUFx16f drove four SRAM clock
repeaters, one macro gate, four register clock gates and four tree buffers over about 48 x 67 um.
The tree stage now gives each tree net that carries two or more macro clock loads and other
loads a twin of its driver, fed from the same net and placed beside it, which takes the macro
loads; 7 tree buffers got one in run 25. The macro gates are ``ICGx5``. Trial 25c4 showed one
more slow pin after routing (71.9 ps at SS on ``clockgate$_318/CLK``), so the ECO stage sizes up
the driver of each clock pin above 93% of the limit at SS, in up to three rounds. The constraints
set no data transition limit; the floorplan guide gives the reason.

Global route and the grid
-------------------------

Run 24 ended global route 71 tracks over the adjusted capacity after repair, vertical on M3, M5
and M7 at the write-back band's north edge, where the selector's word register ``u_sel.work_q``
feeds the aligner's cones. The congestion map put every such edge over the centre's east part,
where the grid spent an M5 strap every 1.35 um and an M7 strap every 5.4 um. Each M5 strap has an
M2 to M5 via stack at each rail, which blocks M3 too, so the trials thinned the grid there and
ran the static IR trial (``flow/ir_trial.tcl``, 120 mW) again on each. Each trial rebuilt the
layout from the stage named, in a working copy, at 8 threads. The machine that ran the trials was later replaced, and their logs went with it; the figures are
those read from the logs at the time and entered in ``runs/runs.csv``.

=======  ==========================================  ========  =========  ===========  ======
Trial    Change                                      Overflow  IR trial   Outcome      Kept
                                                               VDD / VSS
=======  ==========================================  ========  =========  ===========  ======
25a      M5 and M7 at the base pitch east of         35        --         47 router    no
         219.01 um, straps off the dense set                              markers on
                                                                          M5 at north
                                                                          pins
25a2     25a with the sparse straps on the dense     26        3.08% /    flow gate    no
         set's places                                          2.86%      +0.1 ps SS
25a3     25a2 with an ECO slew margin of 10%         26        --         flow gate    no
                                                                          -17.8 ps SS
25b      clock-tree changes alone, run-24 grid       136       --         groute WNS   no
                                                                          -6.1 ps
25c      write-back band 70 um tall                  911       --         overflow     no
25c3     M5 alone at the base pitch east of          26        2.68% /    --           yes
         219.01 um                                             2.45%
25c4     25c3 with the clock transition limit and    26        --         own clock    --
         twin drivers for macro clocks                                    report 71.9
                                                                          ps SS
25c5     25c4 with the ECO clock round               26        --         flow gate    yes
                                                                          +8.1 ps SS
=======  ==========================================  ========  =========  ===========  ======

A dash in the IR column means that the trial was not run on that layout, and 25c4 was a step
towards 25c5 rather than a candidate. Thinning M7 as well gave no overflow relief over 25c3 and raised the trial drop to 3.08% against
the 2.4% that the grid is designed to at the peak estimate, so M7 stays dense. A taller band
spread the aligner's cones and overflowed far more. The overflow that remains in 25c5 sat at
the band's north edge (about 12 tracks at x 236 to 270 um, y 120 um), in the west channel
beside macro column 7 (about 12 at x 149 to 159 um, y 157 to 171 um) and 2 at x 301 um, y 75 um.
The release layout, whose placement also keeps the port buffers, ends at 21 tracks after repair,
all vertical. The congestion report of the repair lists 22 edges, all but 2 of them at the band's
north edge (y 119 to 123 um, x 215 to 294 um) and 2 at y 25 um in the corner-turn field (x 106
and 115 um). Zero overflow was not reached; every overflowing edge has
free tracks, and the detailed router leaves no marker.
Port buffers
------------

The first recording run of this release, on the layout of trial 25c5 (commit 1698acf), failed
sign-off's ``electrical`` check on one item: ``ch_tdata[81]`` met logic with no buffer between,
the ``B1`` pin of an ``AO32x2``. Placement's setup repair had taken out the buffer that
``buffer_ports`` put there. Run 24 had passed the same check only because no port buffer happened
to be taken out. Placement now marks each port buffer and the net between it and its port to be
left alone by every later repair (commits 08b64c2, 53ce8ac); the scan-chain relink of the tree
stage lifts the mark for the one pin that it moves on a ``scan_out`` buffer and sets it again
(commit ed4dbc9). Marking the net alone did not stop the repair, which is why the mark is on the
buffer too. The other stages are unchanged. That recording run was stopped once the check had
failed, and the layout was rebuilt from placement.

Mutants
-------

``signoff run --only design,mutants`` at commit 1698acf gave the same draw as run 24: 26 of 30
over the whole design and 19 of 20 in control logic, with survivors 3, 9, 14 and 28 and control
survivor 101. Each survivor is now written as a patch of the RTL in ``tests/mutants/``, and
``make mutant-proofs`` compares the patched RTL with the frozen RTL at the module that holds the
change, in the equivalence check from a reset with registers free and every input of the module
free. The checker's verdict lines are kept in ``tools/logs/25_mutant_proofs.txt``.

* 3 (``psu_seq``): a lane allocated with no work is not marked idle. At 2 lanes a sounding's 64
  groups fill 32 batches exactly, so lane 1 is always allocated with work. Proved equivalent at
  ``psu_seq`` with ``LANES`` = 2 in 7 s, so no test at 2 lanes can catch it. The front unit test
  at 3 and 5 lanes, where lanes do idle, fails on it.
* 101 (``psu_sel``, control): ``round < ROUND_LAST`` stuck at 1 in the multiplier's issue. The
  selector then issues squares in rounds 16 and 17 and in every cycle that a group waits at step
  54 for the write-back. Their results write only ``square_hold`` and ``q2``. The round-16
  product reads ``q2`` as it issues, before those results land, and the next group's own squares,
  issued two or more cycles after the last extra one, write both registers again before its
  first product reads ``q2``. No output changes, so no test at the ports can catch it. The
  selector's unit test catches it: the RTL's assertion that the group's arithmetic has drained at
  the rank step fails in every run, since the extra squares are still in the multiplier then. The
  proof at ``psu_sel`` stayed undecided after 1,289 s, and again after 1,186 s when registers
  without a reset may power up to any value after the reset, so its proof row is a listed miss.
* 9 (``psu_lane``): the QR start comes two cycles earlier. The check at ``psu_lane`` found a
  difference on ``res_index`` after 5,040 cycles of free inputs at the lane's ports, so the
  earlier record's reason (the QR waits for the same ring phase) does not hold for every input
  sequence. Whether the sequencer can drive a lane that way was not analysed, and no test catches
  it. 9 is a listed miss.
* 14 (``psu_bstore``): bank 3 depth 1 reads in every idle cycle. The check compares macros at
  their pins, and the mutant changes that macro's enable pin, so no module-level proof is
  possible with the macro as a box. Not proved; no test catches it.
* 28 (``psu_sel``): a group can be taken in the rank step. The selector alone differs when a group
  waits at the head lane during the rank step; at 2 lanes the next sounding's first group comes
  about 270 cycles after the rank step, so only the whole design's timing keeps it from
  happening. The selector's unit test catches it: its lanes offer groups at other times than the
  top's, and the RTL's assertion that a group's tag matches its context fails. Not proved at the
  top.
* The control row, caught mutant 6 (``psu_in``), is found to differ in 1 s, and a spoiled copy of
  the list that expects 6 to be equivalent makes the target fail.

``make mutant-units`` (``tests/mutants/run_unit.sh``) applies each of 3, 28 and 101 to a copy of
the sources and requires the row's unit test to fail: run at commit 803ce44, all three were
caught (``run_front.sh`` failed at 3 and 5 lanes on 3; ``run_sel.sh`` failed in its runs at 2, 4
and 5 lanes on 28 and on 101). With a spoiled list that gave 101 to the lane's unit test, the
lane test passed and the target failed, as it must. The unit tests run with the RTL's assertions,
which the sign-off command's draw reads without, and the command counts only the top-level bench,
so the score stays 26 of 30 and 19 of 20. The lane unit test passes on 9 and the front unit test
on 14 (run on copies with their patches): those two stay misses. Neither target is part of ``make
test`` or ``make signoff``; they were not run in the release clone.
Recording runs
--------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6 MBIST_GATE_JOBS=4`` with HOME unset:

* At commit 1698acf (layout of trial 25c5), in a fresh build folder. Sign-off's ``electrical``
  check failed on ``port_buffers`` (``ch_tdata[81]``); every other check that had ended passed.
  The run was stopped before its end and its figures were not kept.
* At commit ed4dbc9, after the port-buffer change, in a fresh build folder: the layout was rebuilt
  from synthesis and the command ended ``SIGNOFF PASS psu: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record`` after 4,921 s, and wrote ``runs/signoff.csv``. Of
  the own checks, ``equiv-final`` failed: the netlist script could not take the ``scan_out``
  ports off its copy, since placement now marks their nets. The script lifts the mark on the copy
  (commit d7a6701), and ``make equiv-final`` on the same layout then passed (EQUIVALENT in 25 s).
  Every other own check passed on that run.

The release commit 133b9f8 adds ``runs/signoff.csv`` and the design-review table to d7a6701;
neither is an input of a layout stage.

Hand-off notes and views
------------------------

The integration notes give, from run 25: the clock insertion delay from the ``clk`` pin to the
registers and to the SRAM clock pins at SS, TT and FF; the per-rail power, with the SRAM figure
from Liberty (4.339 mW), which the drop analysis uses because it is the larger, beside the
specification's count (1.251 mW); the block's 1.5% share of the 3% drop budget and the 1.5% left
to the SoC; the bump map of each rail; the TAP instructions that run MBIST and read its result;
the scan protocol; and each reset's minimum length. ``make views-check`` now also holds every
bump landing of the map to a supply pin of its own rail in the abstract and to the checkerboard
(``scripts/check_bumps.py``), and failed as it must on four spoiled inputs (commit f3a449f). The
README's picture is the layout itself (``make picture``, ``scripts/layout_picture.py``), drawn
from the final DEF of run 25; the density map of run 24 stays in ``runs/psu_final.png``.

The run-22 record no longer names the equivalence checker; its message is in
``tools/logs/22_chain_order.txt`` (commits 797787d and 0324172).

