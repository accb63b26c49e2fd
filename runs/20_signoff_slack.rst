Sign-off slack at two lanes
===========================

``signoff run signoff/psu.toml --only slack -j 6`` read the final layout of run 18k (commit
08cfff8), extracted it and timed every mode at SS, TT and FF. It took 743 s::

   PASS  slack        84 of 84 items passed, 743 s

==========  =============  ============  =============  ============
Mode        Setup at SS    Hold at SS    Setup at FF    Hold at FF
==========  =============  ============  =============  ============
func        +3.9 ps        +21.7 ps      +177.8 ps      +6.9 ps
shift       +586.4 ps      +21.7 ps      +702.8 ps      +6.9 ps
capture     +3.9 ps        +21.7 ps      +177.8 ps      +6.9 ps
mbist       +3.9 ps        +21.7 ps      +177.8 ps      +6.9 ps
==========  =============  ============  =============  ============

The flow gate reads -8.0 ps of setup on the same layout with the flow's own extraction, so the
flow stays 12 ps pessimistic against sign-off, as it was 11 ps at 4 lanes (runs 14c and 17). The
``route_slack`` row of ``signoff/pending`` stands for the flow gate's figure. The other checks of
a whole run (power, IR, DRC, LVS, electrical, clocks and the rest) were not run on this layout.
