First routes to GDS
===================

Run 12 stopped at global route with 7,641 tracks of overflow and -114.3 ps, most of it on the
read-bus register ``bus_word``, which the placer had put at the south edge. This run took the
design through repair at global route, detailed route, a post-route ECO, the final netlist and
the GDS merge, and then froze the outline.

Changes
-------

* ``bus_word`` is held in an inclusive region of the mid-height gap, 20 um wide, just east of the
  stage-1 fence (``PSU_BUS_REGION``). Its 128 flops sat there in every run after it.
* Global route is followed by ``repair_design`` and setup and hold repair on the routed wires,
  with incremental global routing around them. This took the worst setup from -90.0 ps before
  repair to +5.5 ps in the first trial.
* New stages: ``flow/route.tcl`` (detailed route on M2 to M7, fillers), ``flow/extract.tcl``,
  ``flow/eco.tcl`` (setup and hold repair on the extracted route, the touched nets rerouted),
  ``flow/final.tcl`` and ``scripts/def2gds.py`` (GDS merge with KLayout).
* ``flow/gate.tcl`` and ``scripts/flow_gate.py``: the gate of continuous integration on the final
  layout, in every mode.

Router markers
--------------

The first detailed route ended with 1,888 markers::

   1042 violation type: Width Table     (bus pins, M4 and M6)
    782 violation type: Rect Only       (bus pins)
     23 violation type: Short           (north and south pins against M5 VSS straps)
     21 violation type: Metal Spacing
     20 violation type: Lef58EolKeepOut

The bus pins had a square 0.048 um shape, which the width tables of M4 (0.024, 0.12, ...) and M6
(0.032, 0.16, ...) refuse, and the north and south pins were placed before the power grid, on top
of its M5 straps. The bus pins now take the least size of their layer, the north and south pins
use M5 alone, and the floorplan script closes the edge over every M5 strap pair of the centre.
With a 0.1 um margin 13 spacing markers were left, every eighth pair, where the grid's snapping
moved the strap 0.06 um; with 0.2 um and pins 0.144 um apart, the router ends with none.

In shift mode the gate then found -30.4 ps of hold at FF from ``scan_in[9]`` to the first flop of
its chain. The layout SDC had set the scan ports false, so hold repair never saw them. It now sets
only their setup false::

   Startpoint: scan_in[9] (input port clocked by clk)
   Endpoint: u_bstore.anc_data[431]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
                             -30.4   slack (VIOLATED)

Outline
-------

Run 14a kept the outline of the earlier runs (397.44 x 198.72 um). Its final layout holds
26,800 um2 of cells and taps against 20,958 um2 synthesized, 1.28 times, and came to 64.9% of
the free area. Run 14b sets the floorplan's growth to the measured 1.28, which gives the frozen
outline of 400.14 x 200.07 um.

Results
-------

Each run was made by ``make final`` at 8 threads, then ``make gate check_final``. The gate times
the final layout with parasitics extracted from it, in each mode at SS and FF.

====================================  ===============  ===============
Figure                                14a              14b (frozen)
====================================  ===============  ===============
Outline                               397.44 x 198.72  400.14 x 200.07
WNS at placement, SS                  -143.4 ps        -73.7 ps
WNS after the tree, SS                +2.5 ps          +18.7 ps
Hold buffers from the tree stage      6,536            5,587
Overflow after global route           7,636            7,281
WNS after global route and repair     -29.3 ps         +20.4 ps
Router markers after detailed route   0                0
WNS of the extracted route, SS        -24.2 ps         +2.1 ps
Cells touched by the ECO              2,282            1,112
Gate: worst setup, every mode, SS     +0.5 ps          +2.0 ps
Gate: worst hold, every mode, FF      +6.9 ps          +6.2 ps
Utilization of the free area          64.9%            63.5%
SLVT share of cells                   not read         11.7% of 174,642
====================================  ===============  ===============

The overflow that global routing reports is measured against the derated capacity of
``PSU_GRT_ADJUST``, and its worst spot (102.6, 19.4) um is at 111%. The detailed router closed it
in 16 s on 8 threads with no marker, so the overflow is not listed as a miss any more.

On the final layout of 14a a run of sign-off's power and ir checks alone gave 106.75 mW on the
workload and 1.00% (7.0 mV) of static drop, against the limit of 2.4%. Its SRAM power is only what
the macro's Liberty states, so that figure is an estimate.

Own checks seen to fail
-----------------------

``scripts/flow_gate.py`` failed on a copy of the functional gate log with an added
``[WARNING STA-0363] pin 'nosuch/D' not found.`` line and a setup figure of -3.0 ps (two problems,
one for each), and on a router report with one marker, since ``signoff/pending`` lists neither.
``flow/gate.tcl`` itself failed on the real layout at first, on the 34 expected unconstrained
endpoints and a power-grid check that wanted terminals, which is how the rules for reserved inputs
and chain heads came in. ``scripts/check_floorplan.py`` failed with ``--slvt-max 0.01`` (6.0% of
160,598 cells) on the placed design.

Not checked
-----------

The whole sign-off run, the clock-tree and per-rail power reports and the hand-off views were not
run on these layouts. The gate's slack is the flow's own timing with one extraction for both
corners and the functional derates, not sign-off's.
