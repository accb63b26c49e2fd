Slew of the change on the clock tree of run 29
==============================================

Run 30 mends the two slew misses of release 1.2 on layout 29g: six data pins over Liberty's
320 ps at SS, which sign-off's ``electrical`` failed, and 23 clock pins over the constraints'
70 ps clock-path limit at SS, which ``make clock-report`` failed. Release 1.1's layout (29g),
RTL, constraints, outline, pins and bumps are unchanged; only the change's scripts
(``eco/change.tcl``, ``eco/eco.mk``) changed. Every layout here was made at 8 threads.

Faults
------

Both came from the change stage (``eco/change.tcl``) on layout 29g, as read in the run-29 record
and again in OpenROAD on sign-off's extraction of the run-29 change layout (``signoff/psu_eco``
of that run, its ``effective.sdc`` at SS):

* The branch buffer that feeds the new loads of the ``rst_n`` port net, ``eco_cap_branch_261``
  (BUFx2), stood beside the port buffer ``port_input27083`` (BUFx3) on the south edge, and drove
  five new cells near (213, 134) um over 160 um of wire (30.6 fF): 281.6 ps at its output and
  351.5 ps at ``eco_cap_652/C``. The port net itself, which the change touches, lost its wires and
  was routed again on M5 (172 um; 159 um on M7 in the start layout), and its far pin
  ``_096939_/B`` read 323.7 ps against 265.8 ps on release 1.1's layout.
* Two new registers 19.8 and 22.0 um from the queue gate ``clockgate$_32`` (``ICGx4``, abutted on
  both sides) joined its gated net, which drives 20 start registers with no buffer below the
  gate. Its wire grew from 36.5 to 59.7 um, and its output from 53.7 to 71.8 ps at SS on the
  flow's extraction (65.5 ps on sign-off's).

Fix
---

* The branch buffer of a start net sits at the start net's cell, driver or load, nearest the mean
  place of its new loads.
* A touched start net that keeps every pin of the start layout, and only gains new ones, keeps
  its wires; the router joins the new pins to them.
* A gated register more than ``PSU_LEAF_REACH`` (12 um) from its gate's leaf driver hangs on a
  new ``BUFx4`` leaf buffer beside the driver.

Layout 30
---------

The change stage kept the wires of 138 touched start nets and routed 456 others anew. The new
cells placed differently, since they follow the branch buffers: every gated register landed within
12 um of its gate (farthest 11.9 um), so the new rule added no leaf buffer, and the change has 84
new registers and 13 new tree cells, as before. The ``rst_n`` port net kept its 159 um on M7,
with a branch buffer at (218, 135) um whose net to its five loads has 6.7 fF of wire. Repair
rounds: first round +10.6 ps setup, +1.9 ps hold, 152 nets routed again; second round +10.2 ps,
+1.9 ps, none routed again. The swap step read +14.0 ps of setup and +1.8 ps of hold on
sign-off's extraction and swapped no cell. Frozen table regenerated (84 sinks, 13 tree cells, 349
removed cells; the taps and leaf buffers are numbered in another order).

OpenROAD on sign-off's extraction of the repaired layout, at SS: ``eco_cap_branch_261/Y`` 82.6 ps,
``eco_cap_652/C`` 83.6 ps, ``_096939_/B`` 273.1 ps, ``clockgate$_32/GCLK`` 56.7 ps.

``signoff run signoff/psu_eco.toml --only slack,electrical -j 8`` on the final layout::

   FAIL  electrical   25 of 29 items passed, 751 s
         fail pending/slew/func/SS: nothing fails under the pending row psu_eco:electrical:slew/func/SS: remove the row
   PASS  slack        84 of 84 items passed, 754 s
   figures: period_ns=0.8138 setup_slack_ns=0.015287 hold_slack_ns=0.001823

The four pending rows of the change's electrical slew were then removed.

``make clock-report`` under the change's make::

   slow     slew   func    worst 65.0 ps at clkbuf_4_3__f_clk/A, 0 of 30121 clock pins over 70.0 ps
   typical  slew   func    worst 61.4 ps at clkbuf_4_3__f_clk/A, 2 of 30121 clock pins over 60.0 ps
   fast     slew   func    worst 60.8 ps at clkbuf_4_3__f_clk/A, 0 of 30121 clock pins over 70.0 ps

The other modes read the same. Every clock pin keeps the constraints' 70 ps at SS and FF. The two
pins over the project's 60 ps bar at TT (``clkbuf_4_3__f_clk/A`` 61.4 ps,
``clkbuf_leaf_0__029019_/A`` 60.0 ps) hang on the upper-tree wire of release 1.1 that misses it
there by 0.6 ps; its route is the start layout's, and the new wires beside it add coupling. The
change keeps the start tree, so the miss stays in ``signoff/pending`` (row ``clock-report``).

Trial 30t
---------

The change stage alone, on the same edits, with ``PSU_LEAF_REACH`` at 5 um so that the rule for
far gated registers comes into play: it added 7 leaf buffers below gates (20 tree cells in all,
against 13), placed and legalized them with every start cell locked, and routed with no marker.
Its layout was not repaired or signed off, and is not kept.

Sign-off of release 1.2
-----------------------

``make eco-signoff ECO_SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on layout 30, scripts of commit
636f433 in the working checkout (the command 78 minutes)::

   PASS  frozen       9 of 9 items passed, 310 s
   PASS  electrical   25 of 25 items passed, 1261 s
   PASS  slack        84 of 84 items passed, 1267 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=18280 ... power_mw=69.556 period_ns=0.8138 setup_slack_ns=0.015287 hold_slack_ns=0.001823 ...
   SIGNOFF PASS psu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote the psu_eco rows of ``runs/signoff.csv``. Goals: 1,285 cells added (at most 1,479), 349
removed (at most 528), 0 moved; ``frozen`` counted 236 cells resized in place (threshold swaps)
and 4,581 nets rerouted. Static drop VDD 1.04%, VSS 1.03% (1.30% and 1.29% at 1.25 times).

Own checks in the same make: ``eco-frozen-check``, ``check_final`` (utilization 63.7%, SLVT 2.3%
of 125,355 cells), ``hold-report`` (8,185 hold buffers, 5,963 at macro inputs), ``power-report``,
``views``, ``views-check``, ``equiv-final`` (EQUIVALENT), ``reset-x``, ``scan-shift`` (32 chains
of 802 or 803 flops), ``mbist-gate`` (32 simulations), ``abstract-compare`` against release 1.1's
views and the bump map pass. ``clock-report`` fails on the TT bar as above. ``eco-gate`` failed::

   func max slow: -2.9 ps
   func min fast: 3.5 ps
   FAIL  negative slack -2.9 ps (func max slow) not listed in signoff/pending

and the same in capture and mbist. The path runs from ``u_ant.stage2_data[123]`` to the
pass-through output ``ant_out_data[123]``, start cells and start nets only; its data arrives at
739.2 ps, as on release 1.1's layout. Its required time counts from the register that the
constraints' helper picks nearest the mean clock arrival. The gate's session loads both corners,
and there the helper picks ``u_ant.stage1_data[458]`` on release 1.1's layout and
``g_lane[1].u_lane.anchor_low[482]`` on the change's, whose new registers move the mean: the new
reference arrives 0.2 ps earlier, but shares less of its clock path with the launch register, so
the clock reconvergence credit falls from 25.9 to 8.4 ps and the slack from +14.7 to -2.9 ps (the
same session on each layout). Sign-off, one corner a session on its own extraction, reads +15.3
ps. The gate's miss is listed as ``route_slack`` in ``signoff/pending``, with which the gate
passes.

Release bars
------------

``make signoff-run SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` under the change's make, in the working
checkout at commit 64062d6 on the same layout (80 minutes)::

   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=18280 ... power_mw=69.556 period_ns=0.8138 setup_slack_ns=0.015287 hold_slack_ns=0.001823 ...
   SIGNOFF PASS psu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

No run from a fresh clone was made on this layout.
