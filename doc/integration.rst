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

The flow currently ends at placement, so the hand-off views (GDS, LEF,
Liberty, final netlist, SPEF and SDC) are not built yet. The constraints by
mode are in ``constraints/`` (``func.sdc``, ``shift.sdc``, ``capture.sdc``
and ``mbist.sdc``).
