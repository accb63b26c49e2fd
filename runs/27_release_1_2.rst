Release 1.2
===========

Release 1.1 (run 26, commit eb916b0) signed off. Release 1.2 adds the per-UE rank cap of the
specification (section Configuration packets and section Capacity) as a functional ECO on the
routed database of release 1.1. The release 1.1 RTL, ``tb/psu_tb.sv``, ``tests/cases/`` and the
layout scripts are unchanged, and ``make`` rebuilds release 1.1 as before; the change lives in
``eco/`` and its sign-off configuration is ``signoff/psu_eco.toml``. Every layout here was made
at 8 threads. The plan is in the floorplan and clocking guide (Rank cap change), and the review
rows of the change in the design review (rows E1 to E8).

Status of this record: the recording attempts of the change are described below.
The release run of ``make signoff`` from a fresh clone of the release commit has not been made,
so release 1.2 is not signed off.

Start layout
------------

The machine was new, so the whole of release 1.1 was rebuilt from the committed files by ``make
eco-layout`` in an empty build folder: synthesis to the final layout in 26 minutes at 8 threads.
Its final DEF is byte for byte run 26's (SHA-256
``158b9a94b4e25d84...``, the same as the recording and release runs of run 26). Sign-off's
extraction of that layout (``signoff run signoff/psu.toml --only parasitics``) is the start
extraction that the change's timing reads.

Plan against the change
-----------------------

=======================================  ============  ==========================================
Item                                     Plan          Run 27
=======================================  ============  ==========================================
Registers added                          82            82: ``cap_table`` 64, ``queue_cap`` 8,
                                                       ``ctx_cap`` 2, ``entry_cap`` 8
Register inputs changed                  2             2: ``u_sel.chosen_rank[1:0]``
Cells of the copied cones                597           602, and 2 start nets (the core reset and
                                                       its inverse) reused
Branch buffers on start nets             --            72
Scan link buffers                        --            74
Clock taps and leaf buffers              none          9: 4 taps, 5 leaf buffers
Repair buffers                           about 150     73: 69 slew and setup, 4 hold
Cells added                              830           912 (goal at most 1,245)
Cells removed                            197           197 (goal at most 295)
Cells moved                              0             0 (goal 0)
Cells resized                            --            410 start cells swapped to a lower
                                                       threshold in place (245 RVT to LVT, 165
                                                       LVT to SLVT)
Nets rerouted                            recorded      2,782 (sign-off's ``frozen`` figure, 27e)
Scan chains                              799 or 800    802 flops in each of the 32 chains
                                         before, 802
                                         after
New sinks                                82            82: 64 on 5 new leaf buffers behind 4
                                                       taps, 18 gated registers on the nets of
                                                       their gates, 2 on each of 9 nets
=======================================  ============  ==========================================

The cap table landed beside the sounding queue, mostly in the column channel west of the logic
centre above it, since the centre had no free site there: the legalizer moved 345 new cells more
than 12 rows, the farthest 36.1 um (``runs/psu_eco_layout.png``, the change's cells in orange).
The longest scan detour of a new flop is 372 um of shift wire; shift timing keeps over 400 ps.

Trials
------

Each trial ran the change from its edits on the rebuilt start layout. The repairs' view is the
change's own timing (sign-off's start extraction for untouched nets, the flow's for the others);
the flow gate reads the flow's extraction for every net.

=====  ===============================================  ===============  ===============  =========
Trial  Change                                           Repairs' view    Flow gate        Outcome
                                                        setup SS ps      setup SS ps
=====  ===============================================  ===============  ===============  =========
27a    leaf buffers on tree nets, scan links straight   -12.2            --               sign-off
       from data outputs, start nets marked                                               +0.1 ps
       dont_touch through routing                                                         setup
27b    taps, scan link buffers at data drivers,         +5.4             -3.0             not kept
       threshold swaps of start cells, 5 ps aim
27c    27b with a 10 ps aim                             +10.4            +0.6             sign-off
                                                                                          equiv
                                                                                          failed
27d    27c with start nets reused only over the same    +10.7            not run          sign-off
       inputs                                                                             hold
                                                                                          -1.2 ps
27e    27d and a hold repair of the start nets into     +10.7            +1.2 / +1.0 FF   sign-off
       ends that still miss hold (4 hold buffers)                                         slack
                                                                                          passed
=====  ===============================================  ===============  ===============  =========

* 27a: sign-off's run of the timing, frozen and goals checks on this layout passed ``slack``
  (84 of 84, worst setup +0.1 ps at SS on ``stage_x[2][6]`` to ``stage_y[3][20]`` of lane 1's QR
  engine, worst hold +2.2 ps at FF) and ``frozen`` (9 of 9). On the same path the repairs read
  -12.2 ps: four new leaf buffers on ``clknet_7_31__f_clk`` with their wires (7.8 fF) made the
  launch 11.8 ps later, and a scan link from the launching flop's output to a new flop (1.9 fF)
  added 13.8 ps. The router wired about 14,300 start nets again despite their ``dont_touch``
  mark, as `signoff help closing` warns. Threshold swaps by ``repair_timing -sequence vt_swap``
  changed no start cell, so the change swaps by its own procedure.
* 27b: the flow gate's worst path ran from ``g_lane[1].u_lane.cycle[0]`` into
  ``u_in.cap_table[5][0]`` through a branch buffer and 64 fan-outs of a slew buffer; the repairs'
  view read it 8.4 ps kinder than the gate.
* 27c: the first recording run of ``make eco-signoff SIGNOFF_FLAGS=--record`` failed sign-off's
  ``equiv`` on the next state of all 64 cap-table registers (the layout was that of 27c, rebuilt
  after a move of its folder). ``eco/netlist_patch.py`` had matched the core reset of the patched
  synthesis, by its value on 2,048 random words, to a start net behind the lanes' cycle counters
  that differs from it only in rare states. The run was stopped; the match now also needs the
  same inputs (design review, row E1), and the rebuilt change was proved EQUIVALENT to the
  patched RTL by eqcheck before the next recording run.

Recording run
-------------

First recording attempt (layout 27c, commit e7c3019): ``make eco-signoff SIGNOFF_FLAGS=--record``
was stopped after sign-off's ``equiv`` failed (above).

Second recording attempt (layout 27d, commit ee4a5ce): ``make eco-signoff SIGNOFF_FLAGS=--record``
in the working checkout, with the release 1.1 layout rebuilt as above and ``SIGNOFF_JOBS`` at its
default of 4. The command failed ``slack`` on one hold end at FF in every mode and passed every
other check that had ended when this record was written::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 130 s
   PASS  structure    7 of 7 items passed, 174 s
   PASS  design       14 of 14 items passed, 179 s
   PASS  placement    4 of 4 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 409 s
   PASS  grid         7 of 7 items passed, 670 s
   PASS  crossings    13 of 13 items passed, 680 s
   PASS  frozen       9 of 9 items passed, 704 s
   PASS  coverage     3 of 3 items passed, 977 s
   PASS  lvs          7 of 7 items passed, 1024 s
   PASS  bench        16 of 16 items passed, 1515 s
   PASS  macros       7 of 7 items passed, 2567 s
   PASS  parasitics   3 of 3 items passed, 3390 s
   PASS  electrical   25 of 25 items passed, 3392 s
   FAIL  slack        80 of 84 items passed, 3410 s
           fail hold/func/FF: -0.001228 ns (at least 0), u_ctb.g_page[0].g_macro[5].u_sram.request_wdata[41]$_DFF_P_/QN
           to u_ctb.g_page[0].g_macro[5].u_sram.macro/wd_in[41]; 1 of 54955 endpoints miss (the same in shift,
           capture and mbist)
   PASS  corners      17 of 17 items passed, 3410 s
   PASS  rtl          7 of 7 items passed, 3507 s
   PASS  power        4 of 4 items passed, 4143 s
   PASS  ir           2 of 2 items passed, 4644 s
   PASS  routing      5 of 5 items passed, 6341 s
   PASS  drc          3 of 3 items passed, 9050 s
   PASS  mutants      2 of 2 items passed, 9415 s

The run was stopped in its last checks, the constraint audit (``exceptions``, ``clocks``,
``constrained`` and ``sdc``), 2.8 hours after it started, since the layout that it judged had
already been replaced by 27e; its verdict, the figures of its report and the own checks that
``make eco-signoff`` runs after the command are not recorded for 27d, and it wrote nothing to
``runs/signoff.csv``.


On that path the start flop ``request_wdata[41]`` drove 11.8 fF in release 1.1, its scan link
among it; the change took that link for a new flop through a buffer beside the flop, so its
output drove 1.8 fF and the path launched 16 ps earlier than in release 1.1 (+24.1 ps there).
The repairs could not pad the start net. Layout 27e frees the net into each end that still misses
hold for one more hold repair.

Layout 27e (commit c622b65): sign-off's ``slack``, ``equiv`` and ``frozen`` checks on it, by a
configuration equal to ``signoff/psu_eco.toml`` but for the folder of the layout (outside the
repository)::

   PASS  equiv        6 of 6 items passed, 214 s
   PASS  frozen       9 of 9 items passed, 370 s
           note: placement: frozen.except allows 197 changes
           note: clock_tree: frozen.except allows 91 changes
   PASS  slack        84 of 84 items passed, 1611 s
   figures: period_ns=0.8138 setup_slack_ns=0.003075 hold_slack_ns=0.000645
   SIGNOFF PARTIAL psu_eco_h (not signed off): 3 passed

and the flow gate (``make eco-gate``) passed: setup +1.2 ps at SS and hold +1.0 ps at FF in
func, capture and mbist, shift +419.2 ps, no router marker. The eqcheck proof of the
change's final netlist against the patched RTL (``equiv-final`` in the change's make, as ``make
eco-ci`` runs it) ended EQUIVALENT in 40 s on 27d and again on 27e.

Own checks on 27e, run one by one in the change's make with its folder set to that of 27e
(``make views check_final clock-report hold-report scan-shift reset-x views-check mbist-gate``
and ``abstract-compare`` against release 1.1's abstract), all passed:

* ``check_final``: floorplan, pins, routing layers, scan (every scan flop on a chain, no
  synchronizer on one, every clock gate and scan flop takes ``scan_en``), utilization 62.0% of the
  29,176 um2 free of macros and halos, SLVT 2.3% of 119,140 cells.
* ``clock-report``: every clock pin within its corner's limit in every mode; worst clock-pin slew
  62.9 ps at SS (``u_in.queue[3][28]``, a start register on a queue gate that took two new
  sinks), 48.3 ps at TT, 43.6 ps at FF; mean register insertion 350.0 ps at SS, register skew
  80.3 / 62.8 / 54.2 ps at SS / TT / FF; port registers 334.1 to 373.5 ps at SS, within 16 ps of
  the mean; the 24 SRAM clocks lead their wrapper registers by 39.6 to 117.0 ps at SS.
* ``hold-report``: 2,239 hold buffers (release 1.1's 2,235 and the change's 4), 1,450 at macro
  inputs.
* ``scan-shift``: 32 chains of 802 flops, none inverting, 27,744 bits compared.
* ``reset-x``: no control output unknown in 200 cycles after the minimum resets.
* ``views-check``: the change's views read, placed, routed and timed in the test top at each
  corner, every path met (setup 354.2 to 400.5 ps and hold 232.7 to 345.5 ps at SS), the bump
  landings on the right rails.
* ``mbist-gate``: MBIST through the TAP on the final netlist, 32 simulations in 165 s, each
  faulty macro's bit set and no other.
* ``abstract-compare``: outline, 1,450 pins, 1,568 pin shapes and the supply pins the same as
  release 1.1's; the bump map (``bumps.txt``) byte for byte the same. Correction, found in
  run 28: the change's make took release 1.1's views folder from the environment, so the
  change's views were written over release 1.1's and this comparison read the change's abstract
  against itself. It proved nothing here; run 28 compares the two abstracts.

``make power-report`` reads a sign-off run with the ``power`` and ``ir`` checks, which has not
been made on 27e.

Worst paths of 27e
~~~~~~~~~~~~~~~~~~

The three worst paths of sign-off's setup report at SS and hold report at FF in each mode
(``timing/MODE/CORNER/`` of the run above), slack first::

   setup SS func:
     +3.1 ps  u_rst_sync.rst_sync_stage2$_DFF_PN0_ -> u_ctb.g_page[1].g_macro[1].u_sram.request_ce$_DFF_P_  [clk]
     +16.9 ps  g_lane[1].u_lane.u_qr.u_engine.last_ahead$_DFF_P_ -> g_lane[1].u_lane.u_qr.ring[3][0][16]$_DFF_P_  [clk]
     +17.3 ps  g_lane[1].u_lane.u_qr.u_engine.stage_y[13][7]$_DFF_P_ -> g_lane[1].u_lane.u_qr.u_engine.u_gain_v.held_sum[12]$_DFF_P_  [clk]
   hold FF func:
     +0.6 ps  u_ctb.g_page[1].g_macro[1].u_sram.request_wdata[44]$_DFF_P_ -> u_ctb.g_page[1].g_macro[1].u_sram.read_data[121]$_DFFE_PP_  [clk]
     +0.9 ps  g_lane[1].u_lane.u_qr.u_engine.stage_y[3][21]$_DFF_P_ -> u_sel.u_log2.out_log[7]$_DFF_P_  [clk]
     +1.4 ps  g_lane[0].u_lane.anchor_high[155]$_DFFE_PP_ -> g_lane[1].u_lane.anchor_high[155]$_DFFE_PP_  [clk]
   setup SS shift:
     +431.7 ps  u_tap.run_bit$_DFFE_NN0P_ -> u_run_sync.sync_stage1$_DFF_PN0_  [path]
     +575.3 ps  u_bstore.g_bank[3].g_depth[1].u_sram.fail$_DFFE_PP_ -> u_tap.dr_shift[24]$_DFFE_PN0P_  [path]
     +576.0 ps  u_ctb.g_page[1].g_macro[2].u_sram.fail$_DFFE_PP_ -> u_tap.dr_shift[11]$_DFFE_PN0P_  [path]
   hold FF shift:
     +0.6 ps  u_ctb.g_page[1].g_macro[1].u_sram.request_wdata[44]$_DFF_P_ -> u_ctb.g_page[1].g_macro[1].u_sram.read_data[121]$_DFFE_PP_  [clk]
     +0.9 ps  g_lane[1].u_lane.u_qr.u_engine.stage_y[3][21]$_DFF_P_ -> u_sel.u_log2.out_log[7]$_DFF_P_  [clk]
     +1.4 ps  g_lane[0].u_lane.anchor_high[155]$_DFFE_PP_ -> g_lane[1].u_lane.anchor_high[155]$_DFFE_PP_  [clk]
   setup SS capture:
     +16.9 ps  g_lane[1].u_lane.u_qr.u_engine.last_ahead$_DFF_P_ -> g_lane[1].u_lane.u_qr.ring[3][0][16]$_DFF_P_  [clk]
     +17.3 ps  g_lane[1].u_lane.u_qr.u_engine.stage_y[13][7]$_DFF_P_ -> g_lane[1].u_lane.u_qr.u_engine.u_gain_v.held_sum[12]$_DFF_P_  [clk]
     +17.7 ps  g_lane[0].u_lane.u_cmac.product_im[25]$_DFF_P_ -> g_lane[0].u_lane.u_qr.ring[0][7][28]$_DFF_P_  [clk]
   hold FF capture:
     +0.6 ps  u_ctb.g_page[1].g_macro[1].u_sram.request_wdata[44]$_DFF_P_ -> u_ctb.g_page[1].g_macro[1].u_sram.read_data[121]$_DFFE_PP_  [clk]
     +0.9 ps  g_lane[1].u_lane.u_qr.u_engine.stage_y[3][21]$_DFF_P_ -> u_sel.u_log2.out_log[7]$_DFF_P_  [clk]
     +1.4 ps  g_lane[0].u_lane.anchor_high[155]$_DFFE_PP_ -> g_lane[1].u_lane.anchor_high[155]$_DFFE_PP_  [clk]
   setup SS mbist:
     +3.1 ps  u_rst_sync.rst_sync_stage2$_DFF_PN0_ -> u_ctb.g_page[1].g_macro[1].u_sram.request_ce$_DFF_P_  [clk]
     +3.4 ps  u_rst_sync.rst_sync_stage2$_DFF_PN0_ -> u_ctb.g_page[0].g_macro[1].u_sram.check_late$_SDFF_PP0_  [clk]
     +16.9 ps  g_lane[1].u_lane.u_qr.u_engine.last_ahead$_DFF_P_ -> g_lane[1].u_lane.u_qr.ring[3][0][16]$_DFF_P_  [clk]
   hold FF mbist:
     +0.6 ps  u_ctb.g_page[1].g_macro[1].u_sram.request_wdata[44]$_DFF_P_ -> u_ctb.g_page[1].g_macro[1].u_sram.read_data[121]$_DFFE_PP_  [clk]
     +0.9 ps  g_lane[1].u_lane.u_qr.u_engine.stage_y[3][21]$_DFF_P_ -> u_sel.u_log2.out_log[7]$_DFF_P_  [clk]
     +1.4 ps  g_lane[0].u_lane.anchor_high[155]$_DFFE_PP_ -> g_lane[1].u_lane.anchor_high[155]$_DFFE_PP_  [clk]

Before and after
~~~~~~~~~~~~~~~~

=================================  ==========================  ==========================
Figure                             Release 1.1 (run 26)        Change (run 27)
=================================  ==========================  ==========================
Setup at SS, sign-off              +3.8 ps                     +3.1 ps (27e)
Hold at FF, sign-off               +1.6 ps                     +0.6 ps (27e)
Flow gate SS / FF                  +10.9 / +3.2 ps             +1.2 / +1.0 ps (27e)
Workload power                     68.67 mW                    68.89 mW (27d: the sum of the
                                                               ``total_w`` column of sign-off's
                                                               per-instance power table; the
                                                               command's own figure not read)
Static drop VDD / VSS              1.04% / 1.02%               1.03% / 1.02% (27d: from sign-off's
                                                               voltage files at 0.7 V; ``ir``
                                                               PASS)
Cells                              118,425                     119,140 (27e, check_final)
Cell area, sign-off                17,696.8 um2                not read (27e: 18,075 um2 of
                                                               cells and taps by check_final)
Utilization                        61.7%                       62.0% (27e)
SLVT share                         2.1%                        2.3% (27e)
Hold buffers                       2,235                       2,239 (27e)
Worst clock-pin slew SS/TT/FF      60.1 / 48.3 / 43.6 ps       62.9 / 48.3 / 43.6 ps (27e)
Register skew SS/TT/FF             80.2 / 62.7 / 54.1 ps       80.3 / 62.8 / 54.2 ps (27e)
Mean register insertion at SS      349.7 ps                    350.0 ps (27e)
Scan chains                        799 or 800 flops            802 flops (27e)
=================================  ==========================  ==========================

What was not checked
--------------------

* The whole sign-off command on 27e: only ``slack``, ``equiv`` and ``frozen`` ran on it. The
  other checks ran on 27d, which differs by the 4 hold buffers and their wires.
* ``make power-report`` on 27e, and the power and drop of 27e (those above are 27d's).
* The recording run that writes the change's rows of ``runs/signoff.csv``, and the release run
  of ``make signoff`` from a fresh clone: release 1.2 is not signed off.
* ``make test`` with the change's CI target from an empty build folder, and its time.
* The sign-off configuration's goals were read from the ``frozen`` figures of 27e (cells added
  912, removed 197, moved 0, rerouted 2,782 nets); sign-off's ``goals`` check ran on 27d only.
