Clock slew at every pin of the tree
===================================

Run 29 rebuilds the layouts of release 1.1 and release 1.2 with a clock tree that keeps every pin
that the clock reaches within the constraints' clock-path limit (70 ps at SS and FF) and the
kit's 60 ps bar at TT. The RTL, constraints, outline, pins and bumps are unchanged. Every layout
here was made at 8 threads.

Fault
-----

The layout of run 28 broke the clock-path limit at the inputs of the SRAM clock repeaters and
at some tree buffers and macro gates. ``make clock-report`` had passed it, because it chose the
pins to read by the timer's ``is_clock`` property, which marks only the sink pins (register and
gate clock inputs, macro clock pins). The pins of tree buffers, repeaters and gate outputs were
never read. The ECO stage's clock repair chose its pins the same way. The report now reads every
pin that a clock reaches, and on the layout of run 28 (release 1.1 part, final DEF
``158b9a94b4e25d84...``) it fails::

   slow     slew   func    worst 116.1 ps at sram_clock_repeater27091/A, 28 of 29899 clock pins over 70.0 ps
   typical  slew   func    worst 112.6 ps at sram_clock_repeater27091/A, 27 of 29899 clock pins over 60.0 ps
   fast     slew   func    worst 115.2 ps at sram_clock_repeater27091/A, 7 of 29899 clock pins over 70.0 ps
   clock-report: FAIL, clock pins over the limit

OpenROAD on sign-off's extraction of the same layout read 116.5 ps at the same pin and 33 pins
over 70 ps at SS. The slow pins were of three kinds:

* Nine repeater inputs behind the twin ``clkbuf_3_1_0_clk_macro`` (BUFx24), which drove nine
  repeaters and a macro gate up to 120 um away: 75.5 to 116.5 ps at every corner, since the wire
  makes the slew.
* The 24 macro gate outputs (``ICGx5`` into the macro's 25 fF clock pin): 68.8 to 71.3 ps at SS.
* The inputs of a few tree buffers on long nets: up to 77.9 ps at SS (``clkbuf_4_3__f_clk/A``).

Fix
---

* Each SRAM gate drives its macro through a BUFx16f beside it (``sram_clock_driver*``), and the
  gate, now an ``ICGx2``, drives only the buffer.
* A clock slew repair (``flow/clock_slew.tcl``) reads every clock pin. A driver that has a larger
  size takes it. At the largest size, a driver whose own edge is slow gets a twin beside it that
  takes the far loads, and a slow wire (load more than 10 ps slower than the driver's output) gets
  a buffer half way to each group of far loads. The tree stage runs it at 55 ps on estimated wires
  with twins alone in the balanced tree, and the routed rounds at 65.1 ps (93% of the limit).
* A third ECO round repairs on the second round's extraction, without the recovery steps (hold
  chains, downsizing, threshold swaps).

Trials
------

=====  =================================================  ==================================  ========
Trial  Change                                             Result                              Kept
=====  =================================================  ==================================  ========
29a    gate drivers; split buffers anywhere in the tree   upper tree split; port registers    no
       at the tree stage                                  34.5 ps from the mean, hold -45.2
                                                          ps after the tree stage; stopped
29b    twins alone for tree nets in both stages           final: twins stacked on one gated   no
                                                          net, 75.5 ps at SS
29c    split buffers for slow wires in both stages        same upper-tree split as 29a at     no
                                                          the tree stage; stopped
29d    twins at the tree stage, split wires in the        every clock pin within 64.5 ps on   no
       routed rounds                                      the round's view; flow gate -44.2
                                                          ps at SS (``ch_tvalid`` into
                                                          ``u_in.wr_data[179]``, behind an
                                                          AO32x1 of the second round's
                                                          swaps)
29e    29d and a third, repair-only round                 flow gate +0.1 ps SS, +2.0 ps FF;   no
                                                          clock report PASS; sign-off slack
                                                          84 of 84 (release 1.1); the
                                                          change's swap step read -1.6 ps of
                                                          hold at FF on sign-off's
                                                          extraction (``ch_tdata[111]`` into
                                                          ``u_in.wr_data[111]``)
29f    29e, with the routed rounds splitting only the     flow gate +0.7 ps SS, +1.7 ps FF;   no
       wires to leaf buffers and sinks                    sign-off hold -0.4 ps at FF on one
                                                          scan link in every mode
29g    29f, with the third round padding hold to 2.5 ps   see below                           yes
=====  =================================================  ==================================  ========

Trial 29e split one net of the upper tree (``clkbuf_3_1_0_clk``) in the routed rounds, which put
a quarter of the registers one stage later: register skew 111.7 ps at SS, port registers up to
41.1 ps after the mean, and the channel input register ``u_in.wr_data[111]``, clocked behind the
new buffer, missed hold by 1.6 ps at FF in the change's sign-off view. 29f splits only the wires
to leaf buffers and sinks and gives the upper tree twins beside the driver, and a twin gets no
twin of its own.

29f failed sign-off's ``slack``, 80 of 84 items::

   fail hold/func/FF: -0.000437 ns (at least 0), g_lane[0].u_lane.anchor_high[268]$_DFFE_PP_/QN to g_lane[1].u_lane.anchor_low[204]$_DFFE_PP_/SI; 1 of 54791 endpoints miss, by 0.000437 ns in all

and the same in shift, capture and mbist. The link has no cell between the two flops, and the flow
gate read it at +1.7 ps, 2.1 ps better than sign-off. 29g keeps 29f's layout up to the second
round and has the third round pad hold to 2.5 ps (``PSU_ECO_LAST_HOLD_MARGIN``) instead of 0.

Layout 29g
----------

The tree stage added 10 buffers on macro branches, 3 twins and 14 larger drivers, and hold repair
there put in 5,548 cells against 2,168 in run 28, since the gate drivers make the macro branches
longer and the west corner-turn macros lost lead. The routed rounds added 17 buffers on slow leaf
wires, most in the gated trees of the basis-store channels, and one twin in the upper tree. The
third round put in 2,971 hold buffers and routed 7,049 nets again. Flow gate: setup +0.8 ps at SS,
hold +3.2 ps at FF in every mode. Utilization 63.3% of the area free of macros and halos (61.7% in
run 26), SLVT 2.1% of 124,419 cells. Final DEF SHA-256 ``ea96c15c91bfb93d...``.

``make clock-report`` on the final layout::

   slow     slew   func    worst 64.6 ps at clkbuf_leaf_0__029019_/A, 0 of 30011 clock pins over 70.0 ps
   typical  slew   func    worst 60.6 ps at clkbuf_4_3__f_clk/A, 1 of 30011 clock pins over 60.0 ps
   fast     slew   func    worst 59.9 ps at clkbuf_4_3__f_clk/A, 0 of 30011 clock pins over 70.0 ps
   clock-report: FAIL, clock pins over the limit

The other modes read the same. Every pin is within the constraints' 70 ps at every corner, but
``clkbuf_4_3__f_clk/A`` misses the project's own 60 ps bar at TT by 0.6 ps. It hangs on a long
wire of the upper tree behind the twin ``clkbuf_3_1_0_clk_twin1``, whose slew is nearly the same
at every corner, so the SS aim of the routed rounds (65.1 ps) does not see it, and the rules above
give that net no further twin. OpenROAD on sign-off's extraction of layout 29f (the clock tree of
29g is the same) read 65.2 ps at SS, 59.9 ps at FF, and at TT 60.6 ps at
``clkbuf_leaf_0__029019_/A`` and 60.4 ps at ``clkbuf_4_3__f_clk/A``. The miss stands in
``signoff/pending``.

=================================  ===================  ===================
Figure                             Run 28 (release 1.1  Run 29 (29g)
                                   part)
=================================  ===================  ===================
Clock pins over 70 ps at SS        28                   0
Worst clock-pin slew SS / TT / FF  116.1 / 112.6 /      64.6 / 60.6 / 59.9
                                   115.2 ps             ps
Register skew at SS                80.2 ps              108.6 ps
Port registers from the mean, SS   within 23.8 ps       within 18.5 ps
=================================  ===================  ===================

Sign-off of release 1.1
-----------------------

``make signoff-run SIGNOFF_FLAGS=--record`` on layout 29g (8 jobs, 86 minutes; the constraint
audits took most of it)::

   PASS  electrical   25 of 25 items passed, 1325 s
   PASS  slack        84 of 84 items passed, 1334 s
   PASS  clocks       32 of 32 items passed, 5143 s
   figures: ... cell_area_um2=18183 ... power_mw=69.29 period_ns=0.8138 setup_slack_ns=0.012921 hold_slack_ns=0.001574 ...
   SIGNOFF PASS psu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks on the same layout: ``check_final``, ``gate``, ``hold-report``, ``power-report``
(VDD 1.04%, VSS 1.03%; 1.30% and 1.29% at 1.25 times), ``views``, ``views-check``,
``equiv-final`` (EQUIVALENT), ``reset-x``, ``scan-shift`` and ``mbist-gate`` pass;
``clock-report`` fails on the TT bar as above.

==========================  ===================  ===================
Figure by sign-off          Run 26 (release      Run 29 (29g)
                            1.1)
==========================  ===================  ===================
Setup at SS                 +3.8 ps              +12.9 ps
Hold at FF                  +1.6 ps              +1.6 ps
Workload power              68.67 mW             69.29 mW
Cell area                   17,696.8 um2         18,183.3 um2
Hold buffers                2,235                8,183 (5,963 at
                                                 macro inputs)
==========================  ===================  ===================

Release 1.2 on layout 29g
-------------------------

The change ran unchanged on the new start layout (``make eco-layout``). Its repaired layout read
+15.0 ps of setup and +1.9 ps of hold on sign-off's extraction in the swap step, which swapped no
cell. Flow gate +1.1 ps SS, +2.8 ps FF; frozen table regenerated (84 sinks, 13 tree cells, 349
removed cells); ``eco-frozen-check``, ``check_final`` (utilization 63.7%), ``hold-report``,
``views``, ``views-check``, ``equiv-final``, ``abstract-compare`` against release 1.1's views, the
bump map, ``reset-x``, ``scan-shift`` and ``mbist-gate`` pass. ``make clock-report`` fails::

   slow     slew   func    worst 73.7 ps at u_in.queue_cap[2][1]$_DFFE_PP_/CLK, 23 of 30121 clock pins over 70.0 ps
   typical  slew   func    worst 60.6 ps at clkbuf_4_3__f_clk/A, 2 of 30121 clock pins over 60.0 ps
   fast     slew   func    worst 59.9 ps at clkbuf_4_3__f_clk/A, 0 of 30121 clock pins over 70.0 ps

The change hangs two new rank cap registers of queue entry 2 on the gated net of
``clockgate$_32`` (an ``ICGx4`` that drives its registers directly), whose output then reads
71.8 ps at SS, and 20 of its start registers and the two new ones 71.9 to 73.7 ps. The
change's scripts have no clock slew repair, and sizing that gate or giving it a twin would change
release 1.1's clock tree, which the frozen table keeps; no layout of it was made in this run.
Timed in OpenROAD on the change's own extraction with the gate swapped to an ``ICGx5`` and the
wires unchanged, its output read 60.7 ps and ``u_in.queue_cap[2][1]$_DFFE_PP_/CLK`` 63.0 ps at
SS.

Sign-off of release 1.2
-----------------------

``make signoff-run SIGNOFF_FLAGS=--record`` under the change's make (8 jobs, 85 minutes)::

   FAIL  electrical   21 of 25 items passed, 1716 s
         fail slew/func/SS: 6 pins over; worst eco_cap_652/C 0.3515 ns (at most 0.32), eco_cap_inverse_0/A 0.3511 ns (at most 0.32)
   PASS  slack        84 of 84 items passed, 1728 s
   PASS  frozen       9 of 9 items passed, 376 s
   figures: ... cell_area_um2=18280 ... power_mw=69.56 ... setup_slack_ns=0.014987 hold_slack_ns=0.001878 ...
   SIGNOFF FAIL psu_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

The same six pins fail in shift, capture and mbist. They are the loads of the change's branch
buffer ``eco_cap_branch_261`` (a BUFx2 at 181.1, 1.6 um), which the change puts beside the
``rst_n`` port buffer on the south edge, about 160 um from its loads near (213, 134) um. The
change's slew repair times that net on the router's engine, which reads resistive nets fast (run
28), and its last step, timed on sign-off's extraction, swaps thresholds only, so neither saw it.
Run 28 passed the same check on the old start layout. The run wrote the psu_eco rows of
``runs/signoff.csv``; they come from this failing run. ``make power-report`` on it: 69.56 mW, VDD
1.04% and VSS 1.03% (1.30% and 1.29% at 1.25 times). No further layout of the change was made in
this run.

Release bars
------------

``make signoff-run SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on release 1.1's layout 29g, in the
working checkout at commit 4c4e64a (83 minutes)::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS psu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No run from a fresh clone was made on this layout. Release 1.2 on it is in the run-30 record.
