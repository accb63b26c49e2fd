Hand-off views, clock tree and workload power
=============================================

This run built the hand-off views of the routed final database (``build/psu/9_final.odb``),
measured its clock tree at the three corners, and took the workload's power and static drop from
the sign-off command's power and ir checks. Four make targets do the work, and none of them starts
the layout flow. A missing checkpoint or sign-off output fails them.

==================  ========================================================================
Target              Result
==================  ========================================================================
``views``           ``build/psu/views/``: ``psu.lef``, ``psu.v``, ``psu.spef``, ``psu.sdc``
                    and ``psu_slow.lib``, ``psu_fast.lib``, ``psu_typical.lib``
``clock-report``    ``build/psu/reports/clock_tree.rpt``, one row a corner
``sram-access``     ``build/power/sram_access.json``, the access rate of each macro
``power-report``    ``build/psu/reports/power_ir.rpt`` from a sign-off run (``POWER_RUN``)
==================  ========================================================================

Views
-----

The abstract, netlist, SPEF and SDC are written in one session at the slow corner. Each timing
model is then written in a session with only its own corner's Liberty loaded, from a copy of the
functional SDC without its ``set_driving_cell`` lines, and with the SPEF read back. The kit has one
set of extraction rules, so one SPEF serves all three corners. ``psu.sdc`` is the functional SDC
as the timer holds it, with the port budgets resolved against the mean clock arrival at the slow
corner, so it needs neither the project's constraint files nor the sign-off command's SDC
procedures that they source.

=====================  ============  ========
View                   Size          Time
=====================  ============  ========
``psu.lef``            11.5 MB       0 s
``psu.v``              21.0 MB       0 s
``psu.spef``           263 MB        7 s
``psu.sdc``            0.7 MB        4 s
``psu_slow.lib``       3.7 MB        8 s
``psu_fast.lib``       3.8 MB        9 s
``psu_typical.lib``    3.8 MB        9 s
=====================  ============  ========

Each session also takes a few seconds to read the database, and the whole target ran in 57 s. The
abstract carries every via of the power grid as a pin shape, which is most of its size. The three
models read back into the timer, and their clock-to-output of ``res_tvalid`` orders as expected
(440 ps slow, 318 ps typical, 249 ps fast, at the smallest load).

Clock tree
----------

Arrivals are the late rising edge of ``clk`` with the functional SDC's derates, in ps::

   corner   wires         regs reg_min reg_mean reg_max   skew srams ram_min ram_mean ram_max    slew
   slow     spef         36497   296.6   338.9   380.6   84.0    24   264.7   293.6   353.7   141.3
   fast     spef         36497   175.8   207.2   248.8   73.0    24   157.1   181.1   221.2   129.9
   typical  spef         36497   219.5   254.3   296.0   76.5    24   195.6   221.3   268.4   131.7

The report was also run before the views existed, so that the session extracted the database
itself, and every figure was the same. At the slow corner the macros stand 45 ps ahead of the
registers on average, as the clock tree script intends for their hold.

The worst clock slew at every corner is at the clock pin of a wrapper's macro gate
(``u_ctb.g_page[0].g_macro[1].u_sram.macro_gate.gate/CLK``). At the typical corner 22 of the 24
gates exceed 60 ps, from 68.0 to 131.7 ps, and no other clock pin does. These are the gates that
the clock tree script hangs back on the tree after it is built and moves onto earlier tree buffers,
and their wires run along the channels unbuffered. Sign-off holds clock pins to 60 ps at the
typical corner on ASAP7, so each of these gates needs a buffer of its own near it or a stronger
driver. This is not fixed yet. An earlier final database of the same flow gave 88.8 ps at the slow
corner and eight gates over 60 ps at the typical one, so the figure moves with each build of the
tree.

Workload power and drop
-----------------------

``signoff run signoff/psu.toml --only power,ir --out build/power/try`` ran the workload on the final
netlist with extracted parasitics at the typical corner. Power took 700 s and the drop 1,070 s.
This run judged the final database before the last rebuild of the tree, the one with the smaller
clock slews above, and ``make power-report`` gives the figures of a later sign-off run from its
output folder (``POWER_RUN``, by default the whole run's). The report
recomputes each rail's worst drop from the solver's voltage files, and it found the same instances
and values as the sign-off items:

====  ========  ==========  =======  ======  =============  =================  =====================
Rail  Power     Current     Drop     Share   At 1.25 times  Place (um, M1)     Instance
====  ========  ==========  =======  ======  =============  =================  =====================
VDD   106.8 mW  152.5 mA    7.01 mV  1.00%   1.25%          263.682, 8.370     ``clkbuf_leaf_407_clk``
VSS   106.8 mW  152.5 mA    6.84 mV  0.98%   1.22%          226.962, 17.820    ``clkbuf_leaf_395_clk``
====  ========  ==========  =======  ======  =============  =================  =====================

The limit at the workload's power is 2.4% (3% at 1.25 times it). Of the 106.8 mW, the clock tree takes
18.0 mW, registers 47.7 mW, logic 35.5 mW and the macros 5.6 mW, and 3.3 mW of the total is leakage. The estimate of 120 mW that the drop
trial was scaled to lies above it. Both worst points are clock leaf buffers near the south edge.

The access rates were counted by a bench in ``tests/power/`` that runs the top-level testbench's
workload with a counter bound into every SRAM wrapper, so neither the testbench nor the RTL is
changed. An access is a clock edge at which the wrapper enables its macro. The run lasts 149,088
cycles, the same 121.36 us as sign-off's workload.

==========================  ========  ======  =========  =================  ==============
Macros                      Accesses  Rate    Count      Count, all         Liberty, all
==========================  ========  ======  =========  =================  ==============
Corner-turn buffer (16)     6,144     0.0412  0.144 mW   2.31 mW            4.39 mW
Basis store (8)             960       0.0064  0.023 mW   0.18 mW            1.20 mW
==========================  ========  ======  =========  =================  ==============

Accesses, rate and count are those of each macro of the group. By the specification's count of 3.5 mW at one access per cycle, the 24 macros draw 2.49 mW. The
sign-off power holds 5.59 mW for them from their Liberty view (leakage of 0.13 mW a macro is most
of it), so the figure that signs off already covers the count, and nothing is added.

What was not checked
--------------------

The views were not yet read by an SoC top, and the abstract was not compared with the GDS. The
power and drop rest on the SRAM's typical-only Liberty view and on activity without cell delays,
so glitch power is left out, and they are estimates in that sense. The access rates cover the whole
workload run, including its start, as sign-off's power does.
