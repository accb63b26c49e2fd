Release 1.1
===========

Release 1.0 (run 25, commit 133b9f8) signed off. Release 1.1 recovers power and area in the layout
with the RTL, the testbench, the outline, every pin and the bump landings exactly as released, so
that the SoC's floorplan and grid need no change. The RTL, ``tb/psu_tb.sv`` and ``tests/cases/``
are unchanged, and the final netlist is proved equivalent to the RTL. The layout stages changed as
described below, and no timing exception was added. Every layout here was made at 8 threads.

Abstract against release 1.0
----------------------------

The abstract of release 1.0 was built from a clone of 133b9f8 (the release run of run 25) and that
of this release by the recording run below. ``make abstract-compare`` (``scripts/compare_abstract.py``,
new) compared them::

   make abstract-compare ABSTRACT_REFERENCE=<release 1.0 build>/psu/views/psu.lef
   abstract-compare: outline: same (CLASS BLOCK, FOREIGN psu 0 0, ORIGIN 0 0, SIZE 365.58 BY 182.79, SYMMETRY X Y)
   abstract-compare: pins: 1450 of 1450 same
   abstract-compare: supply pins: VDD and VSS shapes same
   abstract-compare: shapes: same, 1568 of 1568
   abstract-compare: obstructions: 8 shapes on 8 layers in the reference, 8 on 8 in the candidate, not compared
   abstract-compare: PASS, outline and pins as in the reference

The bump map (``bumps.txt``) of the two builds is byte for byte the same. The script failed, as it
must, on three spoiled copies of the 1.0 abstract (one pin shape moved by one grid step, one pin
renamed, the size changed), and stops with exit 2 on a missing file, a missing macro or an
unreadable statement.

What changed
------------

The flow changed in four stages. The trials that decided each change are in the table below, and
every one of them rebuilt the layout in a working copy from the stage that changed.

* **Tree stage: SRAM clock lead.** The floorplan and clocking guide (Clocks, SRAM clock lead)
  derives the lead that the macro hold needs at FF: at least 18 ps over the launching register,
  from the 55 ps check, 8 ps of uncertainty, 11 to 12 ps of variation below the common buffer and
  a shortest launch of 57 ps. After the repeaters, a second pass now moves each macro branch that
  misses the 15 ps aim again, the repeater's input to an earlier tree buffer and the repeater to
  half way. The tree stage's hold repair no longer pads ends that meet hold (margin -1 ps).
* **Global route.** Hold repair keeps the tree stage's margin of -1 ps. Its margin of 5 ps had put
  3,152 hold buffers into run 25, most on ends that already met hold.
* **Placement.** Every port that repair left on a logic gate gets a buffer beside its pin,
  kept from later repairs (58 ports). Release 1.0 had left ``ch_tdata[81]`` on the B1 pin of an
  AO32 since run 24 and passed sign-off's ``port_buffers`` item only because a hold buffer sat on
  that net; with fewer hold buffers the first recording run below failed on it.
* **ECO stage, both rounds.** In order: hold chains whose bare slack keeps 5 ps at FF are taken
  out; logic cells that keep 25 ps of setup slack at SS are sized down one step; slew and setup
  are repaired; the clock drivers near the slew limit are sized up; hold is repaired just under
  0 ps, with 10 ps more uncertainty at the 24 macro clock pins; cells move from SLVT to LVT and
  from LVT to RVT where every pin keeps 15 ps of setup slack; changes on a path under the setup
  margin are taken back; slew is repaired again. A threshold swap keeps the cell's layout and
  frees no wire.

Trials
~~~~~~

Power is sign-off's figure from ``signoff run --only power`` on the trial's layout; the flow gate
gives the setup slack at SS and the hold slack at FF on the flow's own extraction.

=======  ===============================================  ========  =========  ========  ===========  =========
Trial    Change                                           Hold      Cell area  Power     Flow gate    Outcome
                                                          buffers   um2        mW        SS / FF ps
=======  ===============================================  ========  =========  ========  ===========  =========
25       release 1.0                                      4,777     17,958.4   69.64     +1.2 / +6.6  --
26a      wider macro moves, early margins -1 ps, ECO      --        --         --        --           not kept
         removes spare chains and repairs hold at +2 ps
26b      second pass of macro moves, ECO hold margin      579       17,584.5   68.57     +5.7 / +2.4  kept
         just under 0 ps, SLVT to LVT at 15 ps
26c      power recovery command at global route           --        --         --        --           not kept
26d      26b and ECO downsizing at 25 ps                  --        17,530.6   68.40     +7.7 / +2.8  kept
26e      26d and LVT to RVT at 15 ps, changes on worst    555       17,530.7   67.96     +1.8 / +3.0  kept
         paths taken back, hold after clock sizing
26f      synthesis gates sets of 8 bits and more          --        --         --        --           not kept
26g      tree slew aim 76 ps                              --        --         --        --           not kept
26h      26e with swap margins of 8 ps                    --        --         --        --           not kept
26i      tree buffers sized down at the tree stage        --        --         --        --           not kept
26j      26e and a buffer on every port left on logic,    1,542     --         --        +5.2 / +2.4  kept
         slew repair after the swaps
26k      26j with a longer second pass of macro moves     --        --         --        --           not kept
26l      26j with a 25 ps macro hold aim                  --        --         --        --           not kept
26m      26j and 10 ps more hold at the macro inputs      2,235     17,696.8   68.67     +10.9 /      release
         in the ECO                                                                       +3.2
=======  ===============================================  ========  =========  ========  ===========  =========

* 26a: eleven macros still missed hold after the tree stage, and the ECO's hold repair at +2 ps
  padded 1,651 ends that met hold with 1,420 buffers. Any hold margin of 0 or more pads such
  ends, which is why the margin is now just under 0.
* 26c: ``repair_timing -recover_power 100`` changed no cell, at global route or on the routed
  26b layout.
* 26f: 1,450 clock gates for 11,525 bits, against 350 for 10,794; the synthesized cell area grew
  from 14,185 to 14,462 um2, and the floorplan refused the frozen outline (derived height
  183.60 um against 182.79 um). Stopped.
* 26g: 1,093 leaf buffers against 1,409, but 93.4 ps of register clock slew at SS on estimated
  wires and 60 ps of skew; global route read -74.1 ps at two basis-store write-data registers.
  Stopped in the ECO.
* 26h: 14,168 cells went from LVT to RVT against 13,671 in 26e. Its layout was overwritten by a
  rebuild at the default margins before its power was read, so it was not measured.
* 26i: 170 of 691 tree buffers were sized down; detailed routing left 58 markers and extraction
  found 46 shorts. Stopped.
* 26j: the port buffers changed placement, and with it the tree. Seven north corner-turn macros
  then missed hold on estimated wires after the tree stage (down to -23.1 ps), and hold repair
  put 754 buffers on macro inputs.
* 26k: with eight rounds of the second pass and a 10 ps allowance, three macros still missed hold
  (down to -19.1 ps), and the moved repeaters loaded the tree buffers of the read-data registers:
  global route read -49.7 ps on the read bus. Stopped.
* 26l: with a 25 ps hold aim, four macros still missed hold after the tree stage (down to
  -13.2 ps), and detailed routing left shorts that stopped extraction. Stopped.

The release run
---------------

Commit eb916b0 was cloned from the repository into an empty folder, with ``build`` a link to an
empty folder, and run with HOME unset::

   git clone REPOSITORY rel && cd rel && git checkout eb916b0 && ln -s EMPTY_FOLDER build
   env -u HOME make signoff SIGNOFF_JOBS=8 MBIST_GATE_JOBS=4

``make signoff`` passes ``--release`` and no ``--record``, so nothing may be open and the
``record`` check compares the run's figures with ``runs/signoff.csv``. It took 105.9 minutes.
The flow rebuilt the layout from synthesis, and its final DEF was byte for byte the recording
run's (SHA-256 ``158b9a94b4e2...`` for both). The command's last line and the target's verdict::

   SIGNOFF PASS psu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: the command and every own check passed

``make test`` was not run in this clone; it ran in the recording clone (above).

Recording runs
--------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 MBIST_GATE_JOBS=4`` with HOME unset, each in a
fresh clone with an empty build folder:

* At commit 484b7d1 (trial 26e's layout). Sign-off's ``electrical`` check failed on two items: a
  pin at 331.9 ps of slew against Liberty's 320 ps at SS (``remap28658/A``, after the second
  round's threshold swaps), and ``port_buffers`` on ``ch_tdata[81]``, which met the B1 pin of an
  AO32 with no buffer between. The slack check passed. The run was stopped once every check but
  the exception audit had ended.
* At commit cbaed51 (trial 26j's layout, with the port buffers and the late slew repair). The
  ``electrical`` check passed, and the ``slack`` check failed on hold at FF in every mode: 36 macro
  inputs, worst -2.9 ps at ``u_ctb.g_page[0].g_macro[2].u_sram.macro/wd_in[117]``, 36.8 ps in all.
  The ECO's own timing read +4.4 ps on that pin. The run was stopped.
* At commit 1eb98ea (trial 26m's layout, with 10 ps more hold uncertainty at the macro clock pins
  in the ECO's repairs). The command ended ``SIGNOFF PASS psu: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record`` after 5,066 s and wrote ``runs/signoff.csv``; the
  target took 103.2 minutes, and every own check passed. The release commit eb916b0 adds that file
  to 1eb98ea, and no layout stage reads it. ``make test`` then passed in the same clone in 15.1
  minutes with HOME unset, reusing the layout, while the release run took the other cores.

The command's lines of the recording run at 1eb98ea::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 33 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  bench        16 of 16 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  coverage     3 of 3 items passed, 189 s
   PASS  crossings    13 of 13 items passed, 241 s
   PASS  grid         7 of 7 items passed, 573 s
   PASS  macros       7 of 7 items passed, 698 s
   PASS  lvs          7 of 7 items passed, 718 s
   PASS  rtl          7 of 7 items passed, 1020 s
   PASS  power        4 of 4 items passed, 1052 s
   PASS  parasitics   3 of 3 items passed, 1194 s
   PASS  electrical   25 of 25 items passed, 1195 s
   PASS  corners      17 of 17 items passed, 1203 s
   PASS  slack        84 of 84 items passed, 1204 s
   PASS  gatesim      24 of 24 items passed, 1293 s
   PASS  ir           2 of 2 items passed, 1543 s
   PASS  routing      5 of 5 items passed, 2127 s
   PASS  drc          3 of 3 items passed, 2156 s
   PASS  mutants      2 of 2 items passed, 2251 s
   PASS  exceptions   3 of 3 items passed, 5063 s
   PASS  clocks       32 of 32 items passed, 5065 s
   PASS  constrained  33 of 33 items passed, 5065 s
   PASS  sdc          39 of 39 items passed, 5066 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared

Worst paths
~~~~~~~~~~~

The three worst paths of sign-off's setup report at SS and of its hold report at FF in each mode
(``build/signoff/psu/timing/MODE/CORNER/``), slack first, from the recording run at 1eb98ea. Shift
times ``clk`` at 100 MHz, where the worst paths are the bounded crossings between the TAP and
``clk``.

::

   setup SS func: 15 paths
     +3.8 ps  u_rst_sync.rst_sync_stage2$_DFF_PN0_ -> u_ctb.g_page[1].g_macro[1].u_sram.request_ce$_DFF_P_  [clk]
     +13.3 ps  ant_in_data[150] (input port clocked by clk) -> u_ant.stage1_data[150]$_DFF_P_  [clk]
     +14.2 ps  ant_in_data[169] (input port clocked by clk) -> u_ant.stage1_data[169]$_DFF_P_  [clk]
   setup SS shift: 15 paths
     +431.9 ps  u_tap.run_bit$_DFFE_NN0P_ -> u_run_sync.sync_stage1$_DFF_PN0_  [path]
     +575.3 ps  u_bstore.g_bank[3].g_depth[1].u_sram.fail$_DFFE_PP_ -> u_tap.dr_shift[24]$_DFFE_PN0P_  [path]
     +576.0 ps  u_ctb.g_page[1].g_macro[2].u_sram.fail$_DFFE_PP_ -> u_tap.dr_shift[11]$_DFFE_PN0P_  [path]
   setup SS capture: 15 paths
     +13.3 ps  ant_in_data[150] (input port clocked by clk) -> u_ant.stage1_data[150]$_DFF_P_  [clk]
     +14.2 ps  ant_in_data[169] (input port clocked by clk) -> u_ant.stage1_data[169]$_DFF_P_  [clk]
     +17.3 ps  g_lane[1].u_lane.u_qr.u_engine.last_ahead$_DFF_P_ -> g_lane[1].u_lane.u_qr.ring[3][0][16]$_DFF_P_  [clk]
   setup SS mbist: 15 paths
     +3.8 ps  u_rst_sync.rst_sync_stage2$_DFF_PN0_ -> u_ctb.g_page[1].g_macro[1].u_sram.request_ce$_DFF_P_  [clk]
     +4.6 ps  u_rst_sync.rst_sync_stage2$_DFF_PN0_ -> u_ctb.g_page[0].g_macro[1].u_sram.check_late$_SDFF_PP0_  [clk]
     +13.3 ps  ant_in_data[150] (input port clocked by clk) -> u_ant.stage1_data[150]$_DFF_P_  [clk]
   hold FF func: 10 paths
     +1.6 ps  g_lane[0].u_lane.anchor_high[155]$_DFFE_PP_ -> g_lane[1].u_lane.anchor_high[155]$_DFFE_PP_  [clk]
     +2.0 ps  u_bstore.anc_data[253]$_DFFE_PP_ -> u_bstore.g_bank[1].g_depth[0].u_sram.read_data[123]$_DFFE_PP_  [clk]
     +2.9 ps  g_lane[1].u_lane.u_cmac.u_re_re.stage_carry[8]$_DFF_P_ -> g_lane[1].u_lane.u_cmac.u_im_re.stage_sum[1]$_DFF_P_  [clk]
   hold FF shift: 10 paths
     +1.6 ps  g_lane[0].u_lane.anchor_high[155]$_DFFE_PP_ -> g_lane[1].u_lane.anchor_high[155]$_DFFE_PP_  [clk]
     +2.0 ps  u_bstore.anc_data[253]$_DFFE_PP_ -> u_bstore.g_bank[1].g_depth[0].u_sram.read_data[123]$_DFFE_PP_  [clk]
     +2.9 ps  g_lane[1].u_lane.u_cmac.u_re_re.stage_carry[8]$_DFF_P_ -> g_lane[1].u_lane.u_cmac.u_im_re.stage_sum[1]$_DFF_P_  [clk]
   hold FF capture: 10 paths
     +1.6 ps  g_lane[0].u_lane.anchor_high[155]$_DFFE_PP_ -> g_lane[1].u_lane.anchor_high[155]$_DFFE_PP_  [clk]
     +2.0 ps  u_bstore.anc_data[253]$_DFFE_PP_ -> u_bstore.g_bank[1].g_depth[0].u_sram.read_data[123]$_DFFE_PP_  [clk]
     +2.9 ps  g_lane[1].u_lane.u_cmac.u_re_re.stage_carry[8]$_DFF_P_ -> g_lane[1].u_lane.u_cmac.u_im_re.stage_sum[1]$_DFF_P_  [clk]
   hold FF mbist: 10 paths
     +1.6 ps  g_lane[0].u_lane.anchor_high[155]$_DFFE_PP_ -> g_lane[1].u_lane.anchor_high[155]$_DFFE_PP_  [clk]
     +2.0 ps  u_bstore.anc_data[253]$_DFFE_PP_ -> u_bstore.g_bank[1].g_depth[0].u_sram.read_data[123]$_DFFE_PP_  [clk]
     +2.9 ps  g_lane[1].u_lane.u_cmac.u_re_re.stage_carry[8]$_DFF_P_ -> g_lane[1].u_lane.u_cmac.u_im_re.stage_sum[1]$_DFF_P_  [clk]

Figures against run 25
~~~~~~~~~~~~~~~~~~~~~~

Run 26's figures come from the recording run at 1eb98ea, whose layout the release run rebuilt
(below).

=====================================  ==========================  ==========================
Figure                                 Run 25                      Run 26
=====================================  ==========================  ==========================
Setup at SS, sign-off                  +12.4 ps (shift +470.2 ps)  +3.8 ps (shift +431.9 ps)
Hold at FF, sign-off                   +6.5 ps                     +1.6 ps
Flow gate, SS setup / FF hold          +1.2 / +6.6 ps              +10.9 / +3.2 ps
Hold buffers                           4,777                       2,235
  at macro inputs                      2,402                       1,446
  on scan links                        1,210                       578
  at ports                             394                         142
  others                               771                         69
Workload power (sign-off)              69.64 mW                    68.67 mW
  clock tree buffers and gates         12.168 mW                   12.491 mW
  registers                            31.495 mW                   31.170 mW
  hold buffers                         0.349 mW                    0.102 mW
  setup and slew repair                6.039 mW                    5.688 mW
  port buffers                         2.360 mW                    2.145 mW
  other logic                          12.892 mW                   12.735 mW
  SRAMs (Liberty)                      4.339 mW                    4.338 mW
Leakage, all / standard cells          3.260 / 0.166 mW            3.164 / 0.070 mW
Leakage of SLVT cells                  0.130 mW                    0.038 mW
SLVT share (floorplan check)           9.0% of 120,841 cells       2.1% of 118,425 cells
Cell area (sign-off)                   17,958.4 um2                17,696.8 um2
Utilization of the free area           62.6%                       61.7%
Global route, tracks over after        21                          27
repair
Worst clock-pin slew, SS / TT / FF     60.1 / 51.6 / 48.7 ps       60.1 / 48.3 / 43.6 ps
Register skew, SS / TT / FF            70.6 / 47.6 / 43.1 ps       80.2 / 62.7 / 54.1 ps
Port registers from the mean at SS     within 20.2 ps              within 23.8 ps
Clock insertion, registers, mean SS    340.3 ps                    349.7 ps
SRAM clock lead over the worst hold    --                          17.9 to 55.6 ps at FF
launch (``make macro-report``)
Static drop, VDD / VSS                 1.10% / 1.07%               1.04% at (238.8, 179.6) um /
                                                                   1.02% at (274.3, 182.5) um
Drop at 1.25 times, VDD / VSS          1.37% / 1.34%               1.30% / 1.28%
Wire length (sign-off)                 1,688,122 um                1,684,580 um
=====================================  ==========================  ==========================

``make macro-report`` on the same layout gives hold slacks of 13.5 to 37.7 ps at the macro inputs
at FF on the flow's extraction, a write setup of at least 207.4 ps into the macros at SS and a
read setup of at least 436.5 ps out of them, with leads of 31.7 to 87.5 ps at SS. Of the 26
overflowing edges of global route (27 tracks), 20 lie at the north edge of the write-back band
(x 200 to 300 um, y 114 to 126 um), 3 in the corner-turn field at y 25 to 34 um, 2 in the east
channel at x 337 to 343 um and one at (157, 168) um; every one has free tracks, and the detailed
router leaves no marker.

Goals of release 1.1
~~~~~~~~~~~~~~~~~~~~

* Hold buffers at most 2,400: met (2,235). At most 600 at macro inputs: missed (1,446). Trial 26e
  had 17 there, before the port buffers changed the tree; trials 26k and 26l did not give seven
  north corner-turn macros their lead back, and sign-off's extraction reads the macro input hold
  up to 7.3 ps worse than the flow's, which the ECO's 10 ps margin covers with more buffers.
* Workload power at most 67.5 mW: missed (68.67 mW; 26e read 67.96 mW). Trials 26f, 26g and 26i
  tried the tree and the gating and were not kept.
* Cell area at most 17,600 um2: missed (17,696.8 um2; 26e read 17,530.7 um2). No further attempt
  was made after the port buffers and the macro hold margin.
* Global route: 27 tracks over, not zero.
* Every 1.0 target holds: SIGNOFF PASS, setup and hold in every mode with no new timing
  exception, the clock report's limits, port-register skew, the drop at 1.25 times (1.30%
  against 3%), SLVT at most 25%, and every own check.

Mutants
-------

The sign-off draw is that of run 25: 26 of 30 over the design and 19 of 20 in control logic, with
survivors 3, 9, 14 and 28 and control survivor 101. ``make mutant-units`` now catches all five and
runs in ``make test`` (2.5 minutes at 4 threads): the lane test replays the equivalence checker's
counterexample of 9, and a new basis-store test counts each macro's enabled cycles against the
requested accesses and catches 14 (each macro 448 or 464 accesses in 113,226 cycles on the RTL).
The counterexample of 9 needs a lane reset of one cycle, which the top cannot give, since
``rst_n`` lasts at least 8 cycles and MBIST holds the core for 15,376. The proof of the lane with
that rule as a wrapper, and the proof of 101 in the checker's one-way mode, stayed undecided, so
rows 9 and 101 of ``make mutant-proofs`` stay listed misses (Surviving mutants, in
``tests/mutants/``).

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The SRAM macro has a typical timing view only, so every path into or out of a macro is timed
  with its typical arcs, and its power is Liberty's typical figure.
* The flow gate reads the macro input hold better than sign-off does, by up to 7.3 ps on the
  second recording layout, and the cause in the two extractions was not found. The ECO's 10 ps
  margin stands in for it.
* Trial 26h's power was not measured (its layout was overwritten).
* The views check builds no supply grid at its test top, so the join of a top's grid to the
  block's M9 pins is not checked.
* The activity for power and drop comes from a zero-delay simulation, so glitch power is left out.
