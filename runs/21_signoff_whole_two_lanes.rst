Whole sign-off run on the first 2-lane layout
=============================================

``make signoff-run SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record`` ran the whole sign-off command on the
final layout of run 18k (commit 08cfff8, configuration of commit f7f9f0c). It took 67 minutes::

   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
   FAIL  clocks       23 of 32 items passed
   SIGNOFF FAIL psu (not signed off): 26 passed; failed: clocks; open: mutants

Every check other than ``clocks`` passed or stood open on its pending row. Setup is +3.9 ps at
SS and hold +6.9 ps at FF in func, capture and mbist, as in run 20.

Port skew
---------

The nine failing items are the port-register skew of func, capture and mbist at SS, TT and FF::

   fail port_skew/func/SS/clk: 0.042992 ns (at most 0.04069), u_in.wr_data[53]$_DFFE_PP_/CLK at
        0.3493, mean 0.3063; 17 of 1421 port registers over
   fail port_skew/func/TT/clk: 0.041306 ns (at most 0.04069), ... 4 of 1421 port registers over
   fail port_skew/func/FF/clk: 0.041456 ns (at most 0.04069), ... 4 of 1421 port registers over

Sign-off holds every register on a port path within 5% of the period (40.7 ps) of the mean clock
arrival at each corner. The channel input registers of ``u_in`` sit in the channel heads beside
the north corner-turn macros, where every leaf of the tree arrives 35 to 43 ps after the mean. The
tree builder balances its leaves only against each other, and the 4-lane layout had met the bar
with its larger outline. The tree stage now moves port registers to nearer-the-mean leaves and
gives the rest an early buffer of their own (run 22).

Power and drop
--------------

``make power-report POWER_RUN=build/signoff/whole21``:

====  =========  ==========  =======  ======  ==========  ==================================
Rail  Power mW   Current mA  Drop mV  Drop %  At 1.25x %  Worst place (um, M1)
====  =========  ==========  =======  ======  ==========  ==================================
VDD   69.53      99.32       6.35     0.91    1.13        238.2, 168.8 (``clkbuf_leaf_376_clk``)
VSS   69.53      99.32       5.88     0.84    1.05        198.2, 178.7 (``clkbuf_leaf_339_clk``)
====  =========  ==========  =======  ======  ==========  ==================================

The 24 SRAMs count 1.251 mW by the specification's 3.5 mW at one access a cycle on the workload's
access rates (0.0207 a cycle for a corner-turn macro, 0.0032 for a basis-store macro), against
4.342 mW from Liberty in sign-off's figure. Both rest on the typical-only SRAM view and are
estimates.
