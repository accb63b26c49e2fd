Integration notes
=================

Daegu-PSU is one flat block with 24 SRAM macros inside. You place four copies
in the SoC, one per 100 MHz carrier. This page lists what the SoC must
provide and what it can rely on. Port timing, reset behaviour and the result
record are in the interface specification, and the floorplan and power grid
are in the floorplan and clocking guide. The figures below come from the
layouts of run 26 and run 29 (release 1.1), and each table names its run. Tables that
name run 25 (release 1.0) describe the block's boundary, scan and test
access, which release 1.1 keeps, and were not measured again.

Changes in release 1.2
----------------------

Release 1.2 adds the per-UE rank cap, made as an engineering change on the routed layout of
release 1.1. Bits 34:33 of a configuration packet's first beat are the UE's rank cap code (0 no
cap, 1 to 3 the highest rank); every configuration packet writes it, ``rst_n`` clears it, and a
sounding takes it with its noise variance when its last beat is accepted (interface
specification, Configuration packets). Software that leaves those bits at 0 sees release 1.1's
behaviour. The record's format does not change.

Release 1.2 also changes the MBIST control in three ways that a test program can see (Daegu-PSU
design for test, sections Modes, MBIST_STATUS and Resets). A run bit set within six ``clk`` cycles
of the release of ``rst_n`` may or may not start a run, and a run bit left at 1 across ``rst_n``
never does. ``rst_n`` clears done but no longer the fail bits, so MBIST_STATUS reads 0 after it
as before. ``test_mode`` high stops a run and blocks its start, so run MBIST with ``test_mode``
low, as before.

Nothing changes at the boundary: the outline, every pin and its shapes, the supply pins and the
bump map are release 1.1's, so your floorplan and grid need no change. The cells inside changed,
so take the new netlist, SPEF, GDS and timing models of the change (``build/eco/views/``). The
scan chains changed: 30 hold 802 flops and 2 hold 803, and none inverts (the chain table further
down is release 1.0's). The figures of release 1.2 are in its run records (runs 28 to 30); the tables
further down that name run 26 describe release 1.1.

On the change's layout of run 30, by the project's own reports: the mean clock insertion delay
to the registers is 354.8 ps at SS (354.1 ps in release 1.1 on the same tree), the register skew
108.7 ps at SS, 80.0 ps at TT and 67.1 ps at FF, and the port registers' insertion delays lie
from 338.5 to 373.2 ps at SS (``make clock-report``). The worst clock-pin slew is 65.0 ps at SS,
61.4 ps at TT and 60.8 ps at FF, within the constraints' 70 ps clock-path limit at every pin; at TT
two pins of release 1.1's upper tree are over the project's own 60 ps bar, which the README lists.
The tables further down give release 1.1's figures.

Changes in release 1.1
----------------------

Release 1.1 changes nothing at the block's boundary: the outline, every pin and its shapes, the
supply pins and the bump map are those of release 1.0, so your floorplan and grid need no change.
The layout inside is new, so take the new timing models, netlist, SPEF and GDS. The mean clock
insertion delay to the registers is 9.4 ps longer at SS (349.7 ps against 340.3 ps), so balance
your tree against the new figure below. The workload power fell from 69.64 to 68.67 mW, and the
block's drop with it.

Clocks and resets
-----------------

``clk`` must run at 1228.8 MHz in function and at 100 MHz or less in scan
shift. ``tck`` runs at up to 50 MHz and has no phase relation to ``clk``.
``rst_n`` can be asserted at any time. Hold it low for at least 8 ``clk``
cycles with ``clk`` running. ``trst_n`` must be low for at least 40 ns after
power-up, because the TAP has no power-on reset of its own.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The block's clock tree starts at the ``clk`` pin. The port budgets of the
interface specification count from the mean arrival of ``clk`` at the
block's registers, so balance the SoC tree against that mean. Give it to your
tree builder as the insertion delay behind the pin. The timing models
already carry the delay in their arcs, so do not add it again when you time
with them.

.. table:: Insertion delay from the ``clk`` pin in ps, release 1.1 layout of run 29

   ======  =========================  =========================
   Corner  Registers (25,586 pins)    SRAM clock pins (24)
           min / mean / max           min / mean / max
   ======  =========================  =========================
   SS      325.7 / 354.1 / 434.4      254.7 / 300.6 / 360.3
   TT      248.2 / 269.3 / 328.2      192.9 / 231.1 / 278.2
   FF      201.1 / 221.0 / 268.1      158.1 / 191.5 / 230.9
   ======  =========================  =========================

The figures are late rising arrivals with the functional constraints'
derates and the extracted parasitics of the final layout. The SRAM clocks
arrive early on purpose, to give the macros' inputs hold margin. ``make
clock-report`` times the final layout at each corner and writes these
figures, with the skew of each group of registers, to ``clock_tree.rpt`` in
the report folder (``build/psu/reports/``).

Static inputs
-------------

``test_mode`` must be 0 in function and MBIST and is static in every mode.
``scan_en`` must be 0 outside scan shift. ``scan_in`` is ignored in
function, so you can tie it off or drive it from the tester.

Pass-through bus
----------------

The antenna-data bus enters on the west edge and leaves on the east edge two
``clk`` cycles later, with 365 ps of budget outside the block on each side.
The bus has no reset and keeps running through ``rst_n`` and MBIST, so the
beamformer and equalizer see no gap when the block is reset.

Power and bumps
---------------

The block has one supply, ``VDD`` and ``VSS``, and each rail carries the
whole power of the block. Sign-off measures the power on the sustained
workload run of the testbench at TT and 0.70 V, with the activity of that run
on every net of the extracted design.

.. table:: Power on the workload, run 26

   ===========================================  ============  ==============
   Figure                                       Workload      1.25 times it
   ===========================================  ============  ==============
   Power, each rail                             68.67 mW      85.84 mW
   Current, each rail                           98.10 mA      122.63 mA
   SRAMs, from the macros' Liberty              4.338 mW
   SRAMs, by the specification's count          1.251 mW
   Clock network                                12.49 mW
   Leakage                                      3.16 mW
   ===========================================  ============  ==============

Sign-off's power and drop analyses take the SRAM power from the macros'
Liberty, 4.338 mW on the workload. The specification counts each SRAM at
3.5 mW at one access per cycle, scaled by its access rate in the workload,
which gives 1.251 mW. The drop analysis uses the Liberty figure because it
is the larger, so the drop below is an upper bound as far as the SRAMs go.
``make power-report`` reads sign-off's power and drop results and writes both
SRAM figures, macro by macro, with the drop of each rail to ``power_ir.rpt``
in the report folder. The macro model (``fakeram_256x128``) has typical
timing only and no power of its own beyond its Liberty, and the activity
comes from a simulation without cell delays, so every power and drop figure
here is an estimate that leaves out glitch power.

Static drop budget
~~~~~~~~~~~~~~~~~~

The specification allows a static drop of 3% on each rail at 1.25 times the
peak workload power, from the supply to the cells. The drops of the block
and of the SoC above its bumps add, so the 3% is split between them. The
block takes 1.5% of each rail and leaves 1.5% (10.5 mV at 0.70 V) to the SoC
grid, the bumps and the package, which must hold it while each rail of every
copy of the block carries 122.6 mA.

.. table:: Static drop per rail in % of 0.70 V, run 26

   ====  ===========  =============  ===========  =====================  =========================
   Rail  Workload     1.25 times it  Block share  SoC share above bumps  Worst point of the block
   ====  ===========  =============  ===========  =====================  =========================
   VDD   1.04         1.30           1.5          1.5                    (238.8, 179.6) um, M1
   VSS   1.02         1.28           1.5          1.5                    (274.3, 182.5) um, M1
   ====  ===========  =============  ===========  =====================  =========================

The block's drop is measured with its bumps as ideal sources. Sign-off's ir
check feeds each rail at four points on each M9 strap of that rail under
each of its 14 landings, 168 points a rail. Note that the block's own
sign-off checks the drop against the whole 3% (2.4% at the workload), not
against its 1.5% share, so check the share yourself when you take a new
layout of the block.

Bump map
~~~~~~~~

Supply enters only at bumps on a 50 um pitch, ``VDD`` and ``VSS`` in a
checkerboard over the whole outline, 7 columns by 4 rows and 14 bumps a
rail. Each landing is a 16 um square. The table gives the rail at each
centre, in um from the block's origin with the block in R0, north row first.

.. table:: Bump landings by centre, run 25

   ========  =====  =====  ======  ======  ======  ======  ======
   y \\ x    32.79  82.79  132.79  182.79  232.79  282.79  332.79
   ========  =====  =====  ======  ======  ======  ======  ======
   166.395   VSS    VDD    VSS     VDD     VSS     VDD     VSS
   116.395   VDD    VSS    VDD     VSS     VDD     VSS     VDD
   66.395    VSS    VDD    VSS     VDD     VSS     VDD     VSS
   16.395    VDD    VSS    VDD     VSS     VDD     VSS     VDD
   ========  =====  =====  ======  ======  ======  ======  ======

``make pdn`` writes the same map, one landing a line (rail, x, y), to
``bumps.txt`` in the result folder (``build/psu/bumps.txt``). The power grid
script (``flow/pdn.tcl``) derives it from the outline alone and lays the
M8 and M9 mesh under it. Every landing spans three M9 straps of each rail,
so the via stack from a bump down to M9 must land only on the straps of the
bump's own rail.

Test access
-----------

MBIST through the TAP
~~~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and shifts
data LSB first. MBIST runs March C- over all 24 macros at ``clk`` speed.

=========  ================  ========  ===========================================
Code       Instruction       Length    Use
=========  ================  ========  ===========================================
``0001``   IDCODE            32        ``0x1D5C0001``, selected after reset
``1000``   MBIST_CTRL        1         The run bit, read and written
``1001``   MBIST_STATUS      25        Bit 0 done, bits 24:1 fail bits 23 to 0
``1111``   BYPASS            1         Also taken for every other code
=========  ================  ========  ===========================================

To run MBIST and read its result:

1. Hold ``test_mode`` and ``scan_en`` low, with ``clk`` running at speed and
   both resets released.
2. Load MBIST_CTRL and shift in 0, then shift in 1. The run starts at the
   Update-DR of the 1.
3. Wait at least 15,400 ``clk`` cycles and four ``tck`` cycles.
4. Load MBIST_STATUS and shift out 25 bits. Bit 0 (done) is then 1.
5. Read the fail bits from bits 24:1. A macro has passed when its bit is 0.
6. Shift 0 into MBIST_CTRL before you start another run.

While a run lasts, the functional core is held in reset with ``ch_tready``
and ``res_tvalid`` low, and the pass-through bus keeps running. On the final
netlist of run 25 (``make mbist-gate``), the core was held for 15,376
``clk`` cycles and released 15,379 cycles (12.5 us) after the Update-DR that
set the run bit. The register layouts, the fail-bit numbering by macro and
the effect of each reset on a run are in the DFT guide (Daegu-PSU design for
test, sections TAP and Running MBIST).

Scan
~~~~

Every ``clk`` flop of the core, except the synchronizer stages, is on one of
32 chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.

===========================  =================================================
Signal                       Shift and capture
===========================  =================================================
``test_mode``                1 and static in both
``scan_en``                  1 in shift, 0 in capture
``rst_n``                    1 in both
``clk``                      Up to 100 MHz (10 ns) in shift, 813.8 ps in
                             capture
``scan_in``, ``scan_out``    40% of the 10 ns shift period outside the block
===========================  =================================================

The PDK's scan flop (``SDFHx1``) has only an inverted output, so a chain can
invert its data. A load or unload takes as many shift cycles as the longest
chain, 800 (8 us at 100 MHz) in run 25. The chains are stitched and ordered
in layout, so their order changes with every layout. Take them for your
pattern generator from the final netlist (``psu.v``).

.. table:: Scan chains of the final netlist, run 25

   =====  =========  ==============================================================
   Flops  Inverting  Chains
   =====  =========  ==============================================================
   800    no         0, 3, 5, 7, 9, 12, 14, 16, 19, 20, 22, 27, 29, 30
   799    yes        1, 2, 4, 6, 8, 10, 11, 13, 15, 17, 18, 21, 23, 24, 25, 26, 28, 31
   =====  =========  ==============================================================

The 32 chains hold 25,582 flops. ``make scan-shift
SCAN_NETLIST=build/psu/9_final.v`` traces the chains from the netlist into
``scan_trace.rpt`` in ``build/scan_shift/`` and shifts a pattern through
every chain in simulation.

Hand-off views
--------------

``make final`` builds the GDS (``build/psu/9_final.gds``) and ``make views``
builds the other views of the final layout in ``VIEWS_DIR``, which is
``build/psu/views/`` unless you set it. The constraints by mode are in
``constraints/`` (``func.sdc``, ``shift.sdc``, ``capture.sdc`` and
``mbist.sdc``).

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
* ``VDD`` and ``VSS`` as the M9 straps of each rail (60 a rail in run 25,
  1.6 um wide at a 6 um pitch), which is where the SoC grid and the bumps
  land.
* One obstruction over the whole outline on each of M1 to M8.

M8 is obstructed as well as M1 to M7. The block keeps M8 and M9 for power,
and its M8 straps are 1.6 um wide with gaps of only 1.4 um, so a top wire
there would gain little and would tie the block's mesh to its present strap
widths. M9 and the pad layer stay open between the straps. The obstructions
cover the pins too, and the router still enters each pin from outside the
outline, as the check below shows. The abstract carries no antenna figures,
because the kit's cell views have none.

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
those of each model. It places the block at 17.28 um from each edge of a die
34.56 um wider and higher than the block (a multiple of every pitch, so the
pins stay on the top's tracks) and the cells beside the pins that they use.
It then routes on M2 to M7 and times each corner in a session of its own. It
fails when a view cannot be read, a pin differs between the abstract and a
model, the block cannot be placed, a net is left open or has router markers,
a path through the model is unconstrained, or a section of the report is
missing.

On the final 2-lane layout of run 26 (365.58 x 182.79 um, in a 400.14 x
217.35 um die), the nets of the test top routed with no router markers and no
wiring faults, and the model gave these slacks in ps:

========================================  ======  ======  ======  ======  ======  ======
Path                                      SS      SS      TT      TT      FF      FF
                                          setup   hold    setup   hold    setup   hold
========================================  ======  ======  ======  ======  ======  ======
Top flop to the channel input (north)     394.5   258.3   536.1   155.6   614.6   93.3
Top flop to the bus input (west)          400.5   232.7   532.3   159.5   605.6   111.1
Result output (south) to top flop         354.4   338.1   474.0   253.1   542.5   200.5
Bus output (east) to top flop             358.8   345.6   461.5   273.4   522.2   227.9
========================================  ======  ======  ======  ======  ======  ======

Each corner's model is written in a session of its own, with no driving cell
on the block's ports, so the fast model carries the fast corner's
clock-to-output: 277.5 to 310.1 ps on ``res_tvalid`` at the smallest load
over the table's other index (rise and fall of its first arc), against
472.2 to 527.3 ps in the slow model (run 25, not read again in run 26).

The slacks depend on the test top's own clock ring, whose flops are clocked
100 to 360 ps after the block's clock pin at SS, so read them as a sign that
every arc is present, not as budgets. The check failed as expected on two
spoiled copies of the views. With ``ch_tdata[0]`` taken out of the
abstract, the pin comparison and the placement step failed and no corner
was timed. With the setup and hold arcs of ``ch_tdata[0]`` taken out of the
SS model, both checks of that path at SS were reported as unconstrained,
while TT and FF passed.

The last step before the report holds the bump map (``VIEWS_CHECK_BUMPS``,
``build/psu/bumps.txt`` by default) to the abstract. ``scripts/check_bumps.py``
reads the supply pins of ``psu.lef`` itself, takes a 16 um square at each
centre of the map and writes one line a landing with the number of M9 shapes
of each rail under it. It fails on a missing map or an unreadable line, on a
landing off the 50 um grid or out of the checkerboard, on a landing outside
the outline, and on a landing that overlaps no M9 shape of its own rail.
Every landing spans straps of both rails, so only the checkerboard test can
find a landing named for the wrong rail. On run 25 all 28 landings passed,
each over three M9 straps of its own rail and three of the other.

The bump step failed as expected on four spoiled inputs, each run through
``make views-check`` with every other section passing. With the three
``VDD`` straps cut under the landing at (132.79, 116.395) um in a copy of the
abstract, that landing was reported with no ``VDD`` shape. With that landing
named ``VSS`` in a copy of the map, it was reported as breaking the
checkerboard, while its overlap test passed on three ``VSS`` straps. A line
with an extra word and a missing map were each reported as such.

The check does not build a supply grid at the top, so the join of the top's
grid to the M9 pins is not checked, and it routes only a few of the 1,448
signal pins.
