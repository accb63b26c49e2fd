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
builds the other views of the final layout in ``build/psu/views/``:

=======================  =====================================================
File                     Contents
=======================  =====================================================
``psu.lef``              Abstract: outline 400.14 x 200.07 um, pins, and the
                         obstructions and supply shapes on M1 to M9
``psu.v``                Final netlist, without tap and filler cells
``psu.spef``             Parasitics of the final layout, one set for every
                         corner, since the kit has one set of extraction rules
``psu.sdc``              The functional constraints as the timer holds them,
                         with the port budgets resolved at the slow corner
``psu_slow.lib``         Timing model at SS, 0.63 V, 100 C
``psu_typical.lib``      Timing model at TT
``psu_fast.lib``         Timing model at FF
=======================  =====================================================

Each timing model is written in a session of its own with only its corner
loaded, from the functional constraints without their ``set_driving_cell``
lines, so that the driver of the clock port is not counted into every arc.
Note that the abstract carries every via of the power grid as a supply pin
(11.5 MB), and that no SoC top has read these views yet. The SRAM macros have
typical-only timing views, so every path through them in the timing models
is an estimate.

The constraints by mode are in ``constraints/`` (``func.sdc``,
``shift.sdc``, ``capture.sdc`` and ``mbist.sdc``). Supply enters at the bumps
described in the physical plan (Daegu-PSU floorplan and clocking, Power grid),
and the block's own static drop on the workload is about 1.0% of the supply
(run 16), which the SoC's budget must add to its own.
