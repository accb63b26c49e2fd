First placement
===============

The first placed runs took the netlist through the floorplan, the scan swap (37,444 flops),
the power grid, global placement, stitching of 32 chains, timing-driven placement, repair
and detailed placement, all at the slow corner with 5% OCV and 25 ps of setup uncertainty.

Cause and fix
-------------

The first run timed placement with the functional constraints. Those hold ``scan_en`` at 0,
so its 37,000-pin net got no buffer tree, and the ports had no buffers, so ``ch_tready``
reached the north edge with a 660 ps slew::

    RSZ-9982 588 output port(s) have no buffer and no limit of slew; the slowest is ch_tready at 659.973

The flow now places against ``constraints/flow.sdc``, which leaves ``scan_en`` free (with its
setup at the functional clock cut, since the shift mode times it), and buffers every port
before repair. The assertion of ``rst_n`` also reached every core register through the
asynchronous clear of the reset synchronizer, timed against a 410 ps input budget. That path
is now bounded by a maximum delay with its reason, which took 20 ns off TNS.

=============================================  ========  ==========  ========================
Run                                            WNS ps    TNS ps      Notes
=============================================  ========  ==========  ========================
A: functional constraints, no port buffers     -91.3     -26,264     scan_en unbuffered
B: layout constraints, port buffers            -128.8    -107,291    rst_n assertion timed
C: as B, rst_n assertion bounded, newer RTL    -79.9     -16,995
D: as C, newer RTL                             -83.0     -37,579
E: as D, denser M5 grid, newer RTL             -24.2     -1,181
F: as E, RTL of the final snapshot             -80.7     -15,652     reference, 61.6% used
=============================================  ========  ==========  ========================

From C on, the figures move mostly with the RTL, which was being edited between runs; the
flow itself did not change timing between D and F. Run F is the reference. Its five worst
endpoints are all in the gain compensation of the CORDIC engine::

    -80.7 ps  g_lane[3].u_lane.u_qr.u_engine.u_gain_u.held_sum[15]   from  g_lane[3].u_lane.u_qr.u_engine.stage_vector[13]
    -79.5 ps  g_lane[2].u_lane.u_qr.u_engine.u_gain_u.held_sum[9]    from  g_lane[2].u_lane.u_qr.u_engine.stage_vector[13]
    -78.1 ps  g_lane[3].u_lane.u_qr.u_engine.u_gain_u.held_sum[9]    from  g_lane[3].u_lane.u_qr.u_engine.stage_vector[13]
    -77.0 ps  g_lane[3].u_lane.u_qr.u_engine.u_gain_u.held_sum[14]   from  g_lane[3].u_lane.u_qr.u_engine.stage_vector[13]
    -75.2 ps  g_lane[3].u_lane.u_qr.u_engine.u_gain_u.held_carry[16] from  g_lane[3].u_lane.u_qr.u_engine.stage_vector[13]

Of the 200 worst endpoints of run F, 147 are in the gain compensation (``u_gain_u`` and
``u_gain_v``), 27 elsewhere in the lanes, 21 in ``u_sel``, 3 in the CORDIC stages and 2 in
``u_bstore.u_align``. The worst path takes the stage's direction flag (``stage_vector[13]``),
fans it out to a conditional negation (an XNOR driving 11 loads), and then passes five rows of
full adders into ``held_sum`` in the same cycle, 22 cells deep. A register on the negated
operand, or the negation moved behind the compressor rows, would take it inside the clock.

In run D the worst paths were the last CORDIC stage with the whole gain compensation and the
rounding into the ring register in one cycle (24 cells), and the lane's interpolation, which
decodes the cycle counter, weights two anchors and rounds into the basis register in one
cycle (33 cells). The RTL has since split the compensation into held sum and carry words, and
the interpolation no longer leads.

Two more tries on run F's grid showed that the miss is in the logic, not in the cells. The
high effort setting of the place-and-route tool gave -74.0 ps and -11,820 ps in the same time,
and a lower SLVT price in synthesis (17% SLVT) gave -79.5 ps, since repair brought the share
back to 8.2%. Both keep the same worst path.

Not checked
-----------

Timing is before the clock tree, with ideal clocks and placement parasitics. Hold was not
repaired (worst hold slack 23.6 ps before the tree in run F). The SLVT share after repair is
8.2% of 167,244 cells in run F.
