Clock tree and repair
=====================

The clock tree was built on the placement of run 05 (``build/psu/4_place.odb``, WNS -29.1 ps at SS
with ideal clocks) by ``make cts``, at 8 threads, with both corners loaded. ``clk`` enters at the
middle of the south edge and the builder's root buffer (``BUFx24``) sits there. The tree then
climbs the logic centre, where most of the 36,143 flops lie, and its upper branches run west along
the mid-height gap into the four corner-turn channels and east into the two basis-store channels.
Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), and the upper tree nets are
kept on M5 to M7. The skew bound given to the builder is 30 ps, which the sign-off limit for
registers on port paths sets.

SRAM clocks
-----------

The 24 macro clock pins are taken off their wrapper gates before the tree is built and hung back
afterwards, so that the builder does not put the macros on a tree of their own. Each wrapper gate
(``macro_gate.gate``) drives one macro pin.

The first build showed two faults of the gate as synthesis left it. An ``ICGx1`` took 195 ps at SS
to drive the macro pin, so the macro clock arrived at 548 ps against about 350 ps at its channel
flops. The gate is now an ``ICGx4``. Even so, a gate on a leaf makes the macro later than its
flops by the gate's own 80 to 110 ps at FF, and the first write-data path missed hold by 128 ps::

   185.5 ^ clkbuf_leaf_537_clk/Y          launch flop clock, FF
   242.3 v u_sram.macro/wd_in[71]          data arrival
   305.1 ^ u_sram.macro_gate.gate/GCLK     capture clock at the macro
   -128.5   slack (VIOLATED)

Moving each failing gate one tree level up at a time (second build) needed four to six levels and
dragged long wires onto upper trunk nets (87 fF on ``clkbuf_2_0_0``), which delays every register
below them. The script now moves a failing gate to the nearest ``clk`` tree buffer whose FF
arrival is early enough for a 10 ps hold margin, for up to four rounds. 19 of 24 macros met the
margin, and the worst missed it by 13 ps, which hold repair then covered. Allowing each buffer
only one gate (fourth build) left 11 macros without a candidate and gave 10,795 hold buffers, so
that rule was dropped.

Results
-------

==========================================  ==============  ==============
Figure                                      One gate a      Final (make)
                                            buffer
==========================================  ==============  ==============
Tree buffers (``clk``)                      1,880           1,880
Register latency, builder, SS               319 to 339 ps   319 to 339 ps
Register skew, builder, SS                  19.4 ps         19.4 ps
Register spread by the timer, derates in    69.9 ps         69.9 ps
Hold endpoints failing before repair        about 3,000     1,217
Hold buffers                                10,795          3,917
WNS at SS (setup)                           -383.1 ps       -357.1 ps
TNS at SS                                   -153,757 ps     -6,525 ps
Worst hold at FF                            0.0 ps          2.6 ps
==========================================  ==============  ==============

With the propagated tree and the macros deliberately early, the timer reads at SS a latency of
228 ps (macro pin) to 407 ps (``u_in.wr_data[61]``) and at FF 138 ps to 263 ps. The ``tck`` tree
has 9 buffers, 80 to 82 ps of latency and 2.5 ps of skew.

Of the 1,217 hold endpoints that failed before repair, 947 are scan inputs (``SI``), 199 are data
pins and the rest macro inputs. The scan inputs fail because the flow leaves ``scan_en`` free, so
the shift path from ``QN`` to the next ``SI`` has only the clock-to-output against a register
spread of about 70 ps with derates. The builder also reports that ``clk`` reaches some clock gates
108 ps before their last register (CTS-0927), which is part of that spread.

Setup after the tree
--------------------

The worst setup paths are no longer in the logic. They start at ``rst_n``::

   -357.1 ps  ch_tready                     from  rst_n
   -250.6 ps  res_tvalid                    from  rst_n
    -70.3 ps  u_in.wr_data[35]/D            from  rst_n
    -30.8 ps  g_lane[1]...stage_x[0][21]/D  from  g_lane[1].u_lane.u_qr.current[5]

Once the tree is built, the port budgets count from a reference pin at the mean register arrival
(about 390 ps at SS), so the input delay of ``rst_n`` starts 390 ps later. The two maximum delays
from ``rst_n`` (1220 ps to every register with ``-ignore_clock_latency``, and 1220 ps to
``ch_tready`` and ``res_tvalid``) do not move with it, so they lose the whole insertion delay. These
bounds need the mean latency added, or a bound written against the reference pin, in the
constraints. That is outside this stage and was not changed. The 26 worst of the 120 listed
endpoints start at ``rst_n``. The first logic path is the QR engine's ``stage_x[0]`` at -30.8 ps,
as at placement.

Not checked
-----------

Clock slew against the 60 ps limit at the typical corner was not measured (the builder reports
40.2 ps at the registers at SS). Setup repair ran into the ``rst_n`` bounds and gave up on the
logic paths behind them. The port-register skew against sign-off's limit was not measured. The
hold buffers' share of SLVT cells and the utilization after repair (76% of the core by the tool's
own count) were not checked against the limits.

Second build: reset bounds that follow the tree
-----------------------------------------------

The ``rst_n`` bounds lost the insertion delay because the input delay of ``rst_n`` counts from its
reference pin, a register near the mean clock arrival, while a maximum delay drops the clock
latency only at its end. That holds with and without ``-ignore_clock_latency``. The sign-off timer
(``openroad`` on the DEF of this tree) does the same, so it is not a quirk of the router's timer::

   410.0  775.6 ^ input external delay          reference pin reached at 365.6 ps
  1151.9        ^ ch_tready (out)               data arrival
  1220.0 1220.0   max_delay
   785.0          data required time            1220 - 25 - 410, no latency at the end
  -366.9          slack (VIOLATED)

Each bound from ``rst_n`` in the exceptions now adds ``mean_clock_arrival clk``, which is 0 before
the tree, so placement and synthesis see the same 1220 ps as before. Sign-off reads the SDC one
corner at a time. A layout session with both corners loaded takes the slow corner's mean, where
setup binds. The mean also depends on when the SDC is read. Read straight after the tree, before the
clock nets had parasitics, it came out at 219 ps against 337 ps with them. The clock tree and global
route scripts therefore read the SDC once more after the parasitics are estimated.

The early sign-off run on the new placement of run 09 (second trial) passed in every mode::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  sdc          39 of 39 items passed
   SIGNOFF PARTIAL psu (not signed off): 5 passed

The tree was then built again on that placement. The bounds from ``rst_n`` now pass after the tree,
with 19.5 ps at ``ch_tready``, 26.6 ps at ``res_tvalid`` and 89.9 ps at the worst register input
(the SDC read on the tree with placement parasitics, mean arrival 318.0 ps at SS). The worst setup
paths are in the logic again::

   -47.3 ps  u_sel.entry_mask[1][2]/D   from  u_sel.energy[0][2]
   -46.4 ps  u_sel.entry_mask[3][2]/D   from  u_sel.energy[0][2]

==========================================  ==============  ==============
Figure                                      Run 08 final    Second build
==========================================  ==============  ==============
Placement (WNS at SS, ideal clocks)         -29.1 ps        -9.3 ps
Tree buffers (``clk``)                      1,880           2,370
Register latency, builder, SS               319 to 339 ps   289 to 316 ps
Register skew, builder, SS                  19.4 ps         27.1 ps
Register spread by the timer, derates in    69.9 ps         73.7 ps
Latency by the timer, SS                    228 to 407 ps   227 to 378 ps
Latency by the timer, FF                    138 to 263 ps   138 to 236 ps
Macros short of the 10 ps hold margin       9               10
Worst macro hold slack before repair        -12.9 ps        -19.0 ps
Hold endpoints failing before repair        1,217           1,945
Hold buffers                                3,917           7,208
WNS at SS (setup)                           -357.1 ps       -47.3 ps
TNS at SS                                   -6,525 ps       -761 ps
Worst hold at FF                            2.6 ps          4.9 ps
Worst slack from ``rst_n``                  -357.1 ps       19.5 ps
==========================================  ==============  ==============

The hold buffers nearly doubled. Of the 1,945 endpoints that failed hold before repair, 1,004 are
scan inputs and 330 data pins, as before, and the other 611 are macro inputs, mostly write data
(about 70 on the first tree). After the gate moves the four north basis-store macros kept hold
slacks of -15 to -19 ps and the page-0 macros down to -17 ps, where the first tree left -13 ps at
worst. Why the moves found fewer early buffers on this tree was not looked into.

Not checked in the second build: the clock slew at the typical corner, the port-register skew
against the sign-off limit and the SLVT share after hold repair.
