Integration notes
=================

Daegu-PSU is one flat block with 24 SRAM macros inside. You place four copies
in the SoC, one per 100 MHz carrier. This page lists what the SoC must
provide and what it can rely on. Port timing, reset behaviour and the result
record are in the interface specification; the floorplan and power grid are
in the floorplan and clocking guide.

Clocks and resets
-----------------

``clk`` must run at 1228.8 MHz in function and at 100 MHz or less in scan
shift. ``tck`` runs at up to 50 MHz and has no phase relation to ``clk``.
``rst_n`` can be asserted at any time; hold it low for at least 8 ``clk``
cycles with ``clk`` running. ``trst_n`` must be low for at least 40 ns after
power-up, because the TAP has no power-on reset of its own.

Static inputs
-------------

``test_mode`` must be 0 in function and MBIST and is static in every mode.
``scan_en`` must be 0 outside scan shift. ``scan_in`` is ignored in
function; tie it off or drive it from the tester.

Pass-through bus
----------------

The antenna-data bus enters on the west edge and leaves on the east edge two
``clk`` cycles later, with 365 ps of budget outside the block on each side.
The bus has no reset and keeps running through ``rst_n`` and MBIST, so the
beamformer and equalizer see no gap when the block is reset.

Hand-off views
--------------

``make final`` builds the GDS (``build/psu/9_final.gds``) and ``make views``
builds the other views of the final layout in ``VIEWS_DIR``, which is
``build/psu/views/`` unless you set it:

=======================  =====================================================
File                     Contents
=======================  =====================================================
``psu.lef``              Abstract: outline 365.58 x 182.79 um, signal pins,
                         supply pins on M9 and obstructions on M1 to M8
``psu.v``                Final netlist, without tap and filler cells
``psu.spef``             Parasitics of the final layout, one set for every
                         corner, since the kit has one set of extraction rules
``psu.sdc``              The functional constraints as the timer holds them,
                         with the port budgets resolved at the slow corner
``psu_slow.lib``         Timing model at SS, 0.63 V, 100 C
``psu_typical.lib``      Timing model at TT
``psu_fast.lib``         Timing model at FF
=======================  =====================================================

The abstract is written by ``flow/views.tcl`` from the database itself. It
is a ``CLASS BLOCK`` macro with its origin at 0 0, and it contains the
following:

* Every signal pin as placed, on M4 and M6 at the west and east edges and on
  M5 at the north and south edges.
* ``VDD`` and ``VSS`` as the 66 M9 straps of each rail (1.6 um wide at a
  6 um pitch), which is where the SoC grid and the bumps land.
* One obstruction over the whole outline on each of M1 to M8.

M8 is obstructed as well as M1 to M7. The block keeps M8 and M9 for power,
and its M8 straps are 1.6 um wide with gaps of only 1.4 um, so a top wire
there would gain little and would tie the block's mesh to its present strap
widths. M9 and the pad layer stay open between the straps. The obstructions cover the pins too, and the router
still enters each pin from outside the outline, as the check below shows.
The abstract carries no antenna figures, because the kit's cell views have
none.

Each timing model is written in a session of its own with only its corner
loaded, from the functional constraints without their ``set_driving_cell``
lines, so that the driver of the clock port is not counted into every arc.
The SRAM macros have typical-only timing views, so every path through them
in the timing models is an estimate.

Checking the views
~~~~~~~~~~~~~~~~~~

``make views-check`` reads the views the way a SoC top does and writes
``views_check.rpt`` in the report folder. A small test top
(``tests/views/views_top.v``) holds one ``psu`` instance, four flops, four
buffers and a clock ring of four buffers. The check reads the technology
LEF, the cell LEFs and ``psu.lef``, and compares the abstract's pins with
those of each model. It places the block at 17.28 um from each edge of a
434.70 x 234.63 um die (a multiple of every pitch, so the pins stay on the
top's tracks) and the cells beside the pins that they use. It then routes
on M2 to M7 and times each corner in a session of its own. It fails when a
view cannot be read, a pin differs between the abstract and a model, the
block cannot be placed, a net is left open or has router markers, a path
through the model is unconstrained, or a section of the report is missing.

On the final 2-lane layout of run 24 (365.58 x 182.79 um), all 17 nets of the test top routed
with no router markers and no wiring faults, and the model gave these slacks in ps:

========================================  ======  ======  ======  ======  ======  ======
Path                                      SS      SS      TT      TT      FF      FF
                                          setup   hold    setup   hold    setup   hold
========================================  ======  ======  ======  ======  ======  ======
Top flop to ``ch_tdata[0]`` (north)        367.4   284.2   501.2   194.1   573.3   138.4
Top flop to ``ant_in_data[301]`` (west)    445.1   234.4   555.0   158.0   619.4   109.8
``res_tdata[0]`` (south) to top flop       405.9   286.2   505.9   221.1   565.4   177.5
``ant_out_data[300]`` (east) to top flop   418.0   284.0   511.8   216.9   570.2   174.0
========================================  ======  ======  ======  ======  ======  ======

Each corner's model is written in a session of its own, with no driving cell on the block's
ports, so the fast model carries the fast corner's clock-to-output: 265.6 to 285.1 ps on
``res_tvalid`` at the smallest load over the table's other index, against 461.3 to 501.9 ps in the
slow model (run 24).

The slacks depend on the test top's own clock ring, whose flops are clocked
100 to 360 ps after the block's clock pin at SS, so read them as a sign that
every arc is present, not as budgets. The check failed as expected on two
spoiled copies of the views. With ``ch_tdata[0]`` taken out of the
abstract, the pin comparison and the placement step failed and no corner
was timed. With the setup and hold arcs of ``ch_tdata[0]`` taken out of the
SS model, both checks of that path at SS were reported as unconstrained,
while TT and FF passed.

The check does not build a supply grid at the top, so the join of the top's
grid to the M9 pins is not checked, and it routes only a few of the 1,448
signal pins.

The constraints by mode are in ``constraints/`` (``func.sdc``,
``shift.sdc``, ``capture.sdc`` and ``mbist.sdc``). Supply enters at the bumps
described in the physical plan (Daegu-PSU floorplan and clocking, Power grid),
and the block's own static drop on the workload is 0.94% of the supply on
VDD and 0.81% on VSS at 70.9 mW (run 24), which the SoC's budget must add to
its own.
