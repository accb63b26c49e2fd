Clock gating and placement of the current RTL
=============================================

The current RTL (the QR gain compensation split over the last two CORDIC stages, the lane's
basis blend and the selector's energy sum pipelined, 556 registers fewer in each lane) was taken
at ``LANES`` = 4 through synthesis with clock gating, floorplan, scan swap, power grid and
placement with 8 threads. The outline was derived again from this synthesis.

Clock gating
------------

Every enable that synthesis leaves as a multiplexer costs one cell per bit. Synthesis now puts an
``ICGx1`` gate on each set of at least 32 register bits that share an enable. Trial builds of
the same RTL chose the set size:

===========  ========  ============  ==================  =========
Fewest bits  Gates     Gated bits    Bits left on muxes  Cells
===========  ========  ============  ==================  =========
none         0         0             all                 155,044
16           1,019     16,102        577                 134,325
24           682       15,477        1,202               135,092
32           496       15,446        1,233               133,671
48           335       15,019        1,660               134,934
64           244       15,019        1,660               134,582
===========  ========  ============  ==================  =========

Below 32 bits the sets split into many small gates and the cell count does not fall. Above it,
430 bits go back to multiplexers. A set of 32 flops puts about 15 fF of clock pins on an ``ICGx1``,
whose limit is 46 fF, so most gates need no buffer of their own in the clock tree, which keeps
the time that the enable loses to the gate's earlier clock small. 32 was chosen.

Synthesis ties the test enable (SE) of the gates that it infers to a ``TIELO`` net, which also
feeds data pins. With that, the flops behind 496 gates would see no clock during scan shift. The
scan stage now moves each such pin to ``scan_en`` by a query of the database and stops on a gate
whose SE is neither ``scan_en`` nor a low tie::

    scan: 36143 registers on clk
    scan: swapped 36139 flops, left 4 plain
    scan: 520 clock gates, 496 test enables moved from a low tie to scan_en

On a copy of the floorplan with one gate's SE moved to its own enable net, the scan stage stopped::

    scan: clock gate clockgate$_1 takes its test enable from _040453_, neither scan_en nor a low tie

The floorplan check now also follows ``scan_en`` through its buffer tree to the SE pin of every
gate and scan flop. On a copy of the placed DEF with one gate's SE taken off the net it failed::

    FAIL  every clock gate takes scan_en on SE (520 gates, 1 astray: clockgate$_1)
    check_floorplan: FAIL, 1 rule(s) broken

The gates are timed by the library's clock-gating checks. At placement every one of the 520 enable
pins has a setup check. The worst setup slack on an enable is 304.7 ps and the worst hold slack
104.0 ps, with ideal clocks.
The early sign-off run on the placed DEF passed in every mode::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          39 of 39 items passed
    SIGNOFF PARTIAL psu (not signed off): 5 passed

Bump count
----------

The first run of the new outline gave only 7 by 3 bumps, because the grid script counted a bump
only where a whole 50 um pitch fitted (``floor(width / pitch)``). At 396.9 x 198.45 um, 8 by 4
bumps fit with their 16 um landings inside the outline when the array is centred, as in the
reference placement. The grid script now counts every bump whose landing lies inside the outline,
which gives 8 by 4 bumps for both outlines.

Results
-------

=================================  ==========================  ======================
Figure                             Reference (runs 01, 02 F)   This run
=================================  ==========================  ======================
Synthesized cells                  159,594                     133,671
Standard-cell area in synthesis    22,787 um2                  20,167 um2
Outline                            407.70 x 203.85 um          396.90 x 198.45 um
Logic centre width                 143.0 um                    132.2 um
Placed cells, taps included        167,244                     154,334
Placed cell area, taps included    27,120 um2                  24,775 um2
Utilization (floorplan check)      61.6%                       62.4%
SLVT share of cells                8.2%                        6.2%
WNS at SS                          -80.7 ps                    -29.1 ps
TNS at SS                          -15,652 ps                  -804 ps
Worst hold (ideal clocks)          23.6 ps                     27.3 ps
Scan chains                        32 of 1,120 to 1,121        32 of 1,129 to 1,130
=================================  ==========================  ======================

The reference placement used older RTL without gates, so the gain in slack is mostly the RTL's.
The cell area share that the outline is derived from (63% with 25% growth) left the placed design
at 62.4% of the area free of macros and halos. The outline edges shrank by 2.6%, its area by 5.2%.
The placed design holds 520 clock gates (24 in the SRAM wrappers), 36,139 scan flops and 11,469
tap cells. Without taps the SLVT share is 6.7%.

Worst endpoints
---------------

These are the ten worst ``clk`` endpoints at SS with ideal clocks and placement parasitics::

    -29.1 ps  g_lane[1].u_lane.u_cmac.u_im_re.product[31]            from  ...u_cmac.u_im_re.stage_carry[0]
    -27.7 ps  g_lane[1].u_lane.u_qr.u_engine.stage_x[0][21]          from  g_lane[1].u_lane.u_qr.current[3]
    -27.0 ps  u_sel.u_umul.partial[0][22]                            from  u_sel.u_umul.operand_b[1]
    -26.0 ps  g_lane[0].u_lane.u_qr.u_engine.u_gain_v.held_sum[19]   from  ...u_engine.stage_y[13][12]
    -25.9 ps  g_lane[0].u_lane.u_qr.u_engine.stage_x[6][18]          from  ...u_engine.stage_y[5][6]
    -25.3 ps  g_lane[0].u_lane.u_qr.u_engine.last_ahead              from  ...u_engine.stage_vector[13]
    -24.7 ps  g_lane[2].u_lane.u_qr.u_engine.u_gain_u.held_sum[17]   from  ...u_engine.stage_x[13][13]
    -20.3 ps  g_lane[1].u_lane.u_qr.u_engine.u_gain_v.held_sum[18]   from  ...u_engine.stage_y[13][8]
    -20.0 ps  g_lane[0].u_lane.u_qr.u_engine.stage_x[6][16]          from  ...u_engine.stage_y[5][6]
    -19.6 ps  g_lane[1].u_lane.u_cmac.u_im_re.product[30]            from  ...u_cmac.u_im_re.stage_carry[0]

=========  ===============  ==========================================================================
Rank       Module           Logic between start and end
=========  ===============  ==========================================================================
1, 10      psu_booth16      The final carry-propagate add, ``product <= stage_sum + stage_carry + ...``
                            (23 cells).
2          psu_qr,          The step register selects the ring words by kind and column (``engine_u``,
           psu_cordic       ``engine_v``, fan-out 28), and iteration 0 negates and adds them into
                            ``stage_x[0]`` (``first_x``) in the same cycle (20 cells).
3          psu_umul         One slice product, ``partial[slice] <= operand_a * padded_b[...]``, with
                            ``operand_b`` driving 29 loads (18 cells).
4, 7, 8    psu_cordic_gain  The partner word from stage 13 is scaled and joined to the value's
                            product, five full-adder rows into ``held_sum`` (12 to 15 cells).
5, 9       psu_cordic       Iteration 6, ``x = x - y_shifted`` (or ``+``), a 22-bit add that
                            synthesis left as a ripple of full adders (28 cells).
6          psu_cordic       ``last_ahead`` takes the sign of iteration 14's full-width add
                            (``total_y``), whose direction drives 49 loads (25 cells).
=========  ===============  ==========================================================================

The misses are all small and spread over five modules. The gain compensation, which held 147 of
the 200 worst endpoints in run 02 F, now holds three of the ten.

Static drop
-----------

The outline area moved by 5.2%, and the bump array now sits 5.4 um further west and 2.7 um further
south relative to the logic centre, so the drop trial was run again with the grid of run 03 D. The
logic centre is 7.6% narrower for the same lanes, and the worst VDD point lies under a VSS bump at
the north end of the centre, where the nearest VDD bumps are 50 um away::

    estimated power 428.2 mW, drop scaled by 0.28 to 120.0 mW
    VDD worst drop 18.57 mV (2.65% of 0.70 V) at _237987_ VDD M1 225.4770 177.9300, fed at 128 points
    VSS worst drop 11.71 mV (1.67% of 0.70 V) at _208195_ VSS M1 161.0280 104.2200, fed at 128 points

That is over the 2.4% that sign-off allows at the workload's own power. Two variants were tried on
the same placement:

=================================================  ==========  ==========
Grid                                               VDD drop    VSS drop
=================================================  ==========  ==========
Grid of run 03 D (mesh 10 um, M7 10.8 um)          2.65%       1.67%
M7 twice as dense (5.4 um, 2.7 um in the centre)   2.39%       1.40%
Mesh pitch 6 um (chosen)                           1.99%       1.37%
=================================================  ==========  ==========

The denser M7 only just meets the limit and takes M7 tracks that signals and the bus need. The
denser mesh costs no signal track, since M8 and M9 carry power only, and each landing now covers
three straps of its own net, so each rail is fed at 192 points. The mesh pitch is now 6 um. The
flow's own trial on the final placement confirmed the figures::

    estimated power 428.2 mW, drop scaled by 0.28 to 120.0 mW
    VDD worst drop 13.91 mV (1.99% of 0.70 V) at _237987_ VDD M1 225.4770 177.9300, fed at 192 points
    VSS worst drop 9.56 mV (1.37% of 0.70 V) at _232408_ VSS M1 162.9720 104.7600, fed at 192 points

The sign-off power sources in ``signoff/psu.toml`` were replaced by those that this trial wrote
for the new outline and mesh.

Run times
---------

These are the times of the steps that continuous integration runs, on this machine with the flow at
8 threads, about 10 minutes together. The bench and mutants ran in a separate copy of the checkout,
so that they could not disturb other runs.

=========================================================  ==========
Step                                                       Time
=========================================================  ==========
``make model-test``                                        2 s
``make unit-test``                                         1 min 40 s
``make function`` (lock, design, bench, mutants)           4 min 5 s
``make place`` from a clean build, synthesis included      43 s
``make early``, four modes at three corners                3 min 33 s
``make check_floorplan``                                   4 s
The drop trial (``make ir_trial``, not in CI)              5 min 45 s
=========================================================  ==========

Not checked
-----------

Timing is before the clock tree, with ideal clocks, so the enable paths of the gates have not
yet lost the gate's insertion delay, and hold was not repaired. No equivalence check was run on
the gated netlist, and the bench was not run on it. The drop rests on the default-activity
estimate scaled to the plan's 120 mW, as in run 03. The denser mesh has not been routed yet, so its
cost in M7 via stacks under the M8 straps is not known.
