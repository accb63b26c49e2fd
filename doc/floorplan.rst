Daegu-PSU floorplan and clocking
================================

``psu`` is one flat level of about 90,600 synthesized cells and 24 SRAM macros
(``fakeram_256x128``, 16.72 x 84.0 um, pins on one long edge in M4). The macros fill two rows
along the north and south edges, in a west field that holds the corner-turn buffer and an east
field that holds the basis store. The logic lies in a centre column between the fields and in
the gap between the rows. The outline is a 2:1 rectangle with its long edges north and south.

.. figure:: ../runs/psu_final.png
   :width: 100%

   Cell density of the final layout of run 24, the frozen 2-lane outline. The macros read as
   full. The dark square at the west side of the centre is the read-bus register's band, and the
   lighter area east of the middle is the write-back aligner's band with its gates.

Outline
-------

The outline is frozen with the RTL at **365.58 x 182.79 um (66,824 um2)**, for ``LANES`` = 2.
It was derived as follows, and the floorplan script still prints the derivation on every run and
refuses a frozen height below the derived one.

The height is the smallest multiple of the 0.27 um row at which the standard cells, grown by the
growth that scan, taps, clock tree and repair add, fill 63% of the area that the macros, their
halos and the edge strips leave free. The width is twice the height. The growth was measured on
the first routed layout at 2 lanes (run 18a, outline 364.50 x 182.25 um): 18,589 um2 of cells and
taps in the routed layout against 14,218 um2 in the synthesized netlist, a factor of 1.31.

=============================================  ===================================
Quantity                                       Frozen outline (run 18)
=============================================  ===================================
Standard-cell area of the netlist (LEF sizes)  14,185 um2
Grown by 31%, at 63%                           29,494 um2 must be free
Macros, 24 x 16.72 x 84.0 um                   33,708 um2
Outline                                        365.58 x 182.79 um (66,824 um2)
Free area, as the floorplan script counts it   29,500 um2
Mid-height gap between the macro rows          14.79 um
Logic centre width                             100.8 um
=============================================  ===================================

The final utilization is counted by ``scripts/check_floorplan.py``, which merges the halos of
abutting macros and counts tap cells but not fillers. The two macro rows alone need 2 x 84.0 um
plus a 2 um gap, so no outline can be lower than 170.0 um. A gap under 14 um would get no tap
cells, and the script would then count it as a keep-out. At 2 lanes the gap is 14.79 um, just
above that bound, so it holds rows and taps. Pin positions, bump positions and the feed points of
sign-off follow from the outline, so they are fixed with it.

Macros
------

The macros stand upright in columns. Each column pair faces across a 10 um channel: the west
macro is mirrored (``MY``, ``FN`` in DEF) so that its pins face east, and the east macro is
upright (``R0``) with its pins facing west. The channel holds the pair's wrapper logic, its clock
gate and the flops that capture its read data.

===========  ==================  =======================================================
Field        Pairs               Contents
===========  ==================  =======================================================
West         4, pitch 43.44 um   Corner-turn buffer. Pair ``j`` holds macros ``2j`` and
                                 ``2j+1``, page 0 in the north row and page 1 in the south
                                 row, so each channel takes whole beats of either page.
East         2, pitch 43.44 um   Basis store. One column per bank (banks 0 and 1 face each
                                 other, as do banks 2 and 3), depth 0 north and depth 1
                                 south.
===========  ==================  =======================================================

Every macro keeps a halo of 1 um east and west and 2 um north and south, where no cell is
placed. Rows are cut at the halos and tap cells are placed every 25 um.

Pins
----

======  ======================================  ==================================================
Edge    Placement                               Ports
======  ======================================  ==================================================
North   over the logic centre, M5               ``ch_*``
South   over the logic centre, M5               ``res_*``, ``tck``, ``trst_n``, ``tms``, ``tdi``,
                                                ``tdo``, ``tdo_en``, ``scan_*``, ``test_mode``
South   within 3 um of the centre's middle, M5  ``clk``, ``rst_n``
West    one bit every 0.378 um, M4 and M6       ``ant_in_*``
        in turn
East    at the height and layer of its input    ``ant_out_*``
======  ======================================  ==================================================

The north and south pins keep 2 um from the macro fields and at least 0.144 um from each other.
The pins are placed before the power grid, so the floorplan script closes the edge over each VDD
and VSS pair of the centre's M5 straps, with 0.2 um to spare on either side, and the router then
finds no pin against a strap. Every pin takes the least size that its layer allows, since the M4
and M6 width tables refuse a square 0.048 um pin.

Pass-through bus
----------------

Each of the 520 bus bits enters on the west edge and leaves on the east edge at the same height,
so its two flops and its wires lie on one horizontal line. Stage 1 flops are fenced in an
exclusive region 4 um wide, 1 um inside the west side of the logic centre, and stage 2 flops in a
matching region at its east side. The macros obstruct M1 to M4, so the wires cross the macro
fields on M6, and a bit pinned on M4 climbs to M6 in the edge strip. The M6 power straps are kept
to a 10.8 um pitch to leave those tracks free.

Placement regions
-----------------

Besides the bus fences, two register sets are held in bands about mid-height. The read-bus
register of the corner-turn buffer (``u_ctb.bus_word``) sits in a band 20 um wide and 40 um tall
just east of the stage-1 fence, where the read words arrive from the west field. The write-back
aligner's registers (``u_bstore.u_align``) sit in a band 40 um wide and 60 um tall just west of
the stage-2 fence, so that its write data reach both rows of the basis store without crossing the
north edge. Synthesis flattens the aligner, so only its registers keep its name; the gates that
serve the aligner alone, found as the input cones whose every load is already in the band (up to
``PSU_ALIGN_LEVELS`` = 12 gates deep), join the band too. Left out, they lay in a dense strip along
the band's west edge, and global routing overflowed in the one column of gcells there (run 24).
Each wrapper's fail flop is held at the head of its channel, and the south ends of the south
channels are kept free of cells. Run 18 gives the congestion that decided these bands.

After placement each SRAM's clock gate is set beside its macro's clock pin, just outside the
halo, and detailed placement takes the nearest free site. The placer had pulled some gates up to
40 um from their pins toward the scan flops that share their test enable, one of them across the
next macro (run 24).

Power grid
----------

Supply enters only at bumps on a 50 um pitch, VDD and VSS in a checkerboard. The array is centred
on the outline, and every bump whose 16 um landing lies inside the outline is used. The frozen
outline has 7 x 4 bumps, the first at (32.79, 16.40) um, 14 for each rail. A bump is VDD where
its column and row indices add up to an even number.

=========  ===================  ============  =================================================
Layer      Width                Pitch         Use
=========  ===================  ============  =================================================
M1, M2     0.018 um             0.54 um       rails on every row
M5         0.12 um              2.7 um        straps over the fields and the centre's east
                                              part, 1.35 um over the rest of the centre,
                                              tying the macros' M4 supply pins
M6         0.288 um             10.8 um       sparse, for the bus tracks
M7         0.544 um             10.8 um       straps over the fields, 5.4 um over the centre
M8, M9     1.6 um               6 um          mesh under the bumps, power only
=========  ===================  ============  =================================================

The pitch is that of one net, and the other net runs half a pitch away. The VDD mesh straps run a
quarter pitch west and south of each bump centre, so every landing covers two or three straps of
its own net on M8 and on M9. Via arrays join M1 to M2, M2 to M5, M5 to M6 and M7, M6 to M7,
M7 to M8 and M8 to M9. The M6 to M7 and M8 to M9 arrays use a wider cut pitch (0.078 um and 0.114 um) to keep
within the deck's spacing rules.

The grid was designed by a static drop trial on the placed design, with each rail fed at four
points on every M9 strap of its net under each landing. The specification's limit of 3% at 1.25
times the peak power is checked as 2.4% at the peak power itself, 16.8 mV at 0.7 V. The trial
scales the drop to 120 mW, the top of the peak-power estimate, because the power of the workload
run is not yet known. M5 and M7 are twice as dense over the logic centre, where the lanes draw
most of the current, except M5 over the centre's east part (``PSU_CENTRE_SPARSE``, 60 um, which
the grid script rounds to the 57.6 um east of 219.01 um). That part holds the write-back band and
the stage-2 fence, and in run 24 global route overflowed there on M3, M5 and M7 at the band's
north edge. Every M5 strap has an M2 to M5 via stack under it at each rail, which blocks M3 as
well, so the base pitch there gives back M3 and M5 tracks. The sparse straps are every other one
of the dense set, since the floorplan keeps the north and south pins off the dense set's places.

================================================  ==========  ==========
Trial                                             VDD drop    VSS drop
================================================  ==========  ==========
Run 03, reference placement, mesh pitch 10 um     2.12%       1.67%
Run 05, current RTL, mesh pitch 10 um             2.65%       1.67%
Run 05, M7 at 5.4 um (2.7 um over the centre)     2.39%       1.40%
Run 05, mesh pitch 6 um (this grid)               1.99%       1.37%
Run 18, 2 lanes, frozen outline                   1.86%       1.49%
Run 25, M5 and M7 at the base pitch east of        3.08%       2.86%
219.01 um
Run 25, M5 alone at the base pitch there (this     2.68%       2.45%
grid)
================================================  ==========  ==========

The worst point lies at the north edge of the centre, (258.8, 181.2) um on this grid, between
the north row of bumps and the edge, where the nearest VDD bumps are 50 um away. Thinning M7 as
well gave no further overflow relief at global route and raised the drop, so M7 stays dense. A
denser M7 elsewhere would take tracks that signals need, while the 6 um mesh costs none and lets
each landing feed three straps (168 points a rail on the 2-lane outline). The trial figures are
estimates, since the power comes from default activity and the SRAM view is typical only.
Sign-off measures the drop on the workload's own activity, and the integration notes give its
figures.

Clocks
------

``clk`` enters at the middle of the south edge and the tree runs north up the logic centre. It
branches west along the mid-height gap into the corner-turn channels and east into the
basis-store channels. The tree is built after placement with a skew bound of 30 ps
(``PSU_CTS_SKEW``), and the port budgets and ``rst_n`` bounds are read again on the built tree.
On the final layout of release 1.1 (``make clock-report``, run 29, layout 29g):

=======  ==================================  ====================  ==========================================
Corner   Register arrival, min / mean / max  Register skew         Worst clock-pin slew (limit)
=======  ==================================  ====================  ==========================================
SS       325.7 / 354.1 / 434.4 ps            108.6 ps              64.6 ps (70), ``clkbuf_leaf_0__029019_/A``
TT       248.2 / 269.3 / 328.2 ps            80.0 ps               60.6 ps (60), ``clkbuf_4_3__f_clk/A``
FF       201.1 / 221.0 / 268.1 ps            67.0 ps               59.9 ps (70), ``clkbuf_4_3__f_clk/A``
=======  ==================================  ====================  ==========================================

The pin ``clkbuf_4_3__f_clk/A`` misses the 60 ps bar at TT by 0.6 ps, a miss that the README
lists. It hangs on a long wire of the upper tree, whose slew is nearly the same at every corner,
and the routed rounds give such nets a twin beside the driver only (Clock transition, below).
Run 26 read 80.2, 62.7 and 54.1 ps of skew and a mean arrival of 349.7 ps at SS, but it had not
read the slew at the pins of the tree buffers, and 28 of them were over 70 ps at SS (run 29). The
buffers that mend slow leaf wires clock their leaves one stage later, which raised the skew. The
report also splits the arrivals by group. The SRAM clock pins arrive 53.5 ps before the mean at SS
on average, on purpose, for the macros' input hold. The port registers lie within 18.5 ps of the
mean at SS (337.9 to 372.6 ps).

The skew is the spread of every register's arrival, gated and ungated.

Clock transition
~~~~~~~~~~~~~~~~

Sign-off's clock check holds the register clock pins to 60 ps of slew at TT, the kit's bar for a
clock edge. The tree is built to that figure at every pin, buffers, gates and macro clock pins
included. The constraints carry it to the slow corner as a clock-path limit
(``set_max_transition -clock_path``).
On the layout of run 24 the slew at SS was 1.16 to 1.52 times that at TT over the 56 pins above
40 ps at TT. The ratio is lowest on long leaf wires, whose RC is the same at every corner, and
highest next to a driver, whose cell delay scales fully. A pin at 60 ps on a long wire at TT
therefore reads about 70 ps at SS, and the limit is 70 ps. It binds the wire-dominated pins at
SS, and the 60 ps bar binds the pins next to their drivers at TT. ``make clock-report`` reads the
slew at every pin of the ``clk`` and ``tck`` trees at SS, TT and FF in each of the four modes and
fails where a pin is over its corner's limit.

Every pin that the clock reaches counts: tree buffers, twins, repeaters and gates, their inputs
and their outputs, and the sink pins. The tree is held to the limits in three places:

* Each SRAM gate drives its macro through a BUFx16f beside it (``sram_clock_driver*``). The
  macro's clock pin is 25 fF, and even an ``ICGx5`` drove it at 69 to 71 ps at SS (run 28), so the
  gate, now an ``ICGx2``, drives only the buffer.
* After the macro branches are built, the tree stage repairs every clock pin over 55 ps at SS on
  estimated wires (``PSU_CTS_CLOCK_SLEW``), since the estimates read some routed tree nets up to
  24 ps low. A driver that has a larger size takes it. At the largest size the far loads move on:
  in the balanced tree to a twin of the driver placed beside it, so that every sink keeps its
  number of stages, and on a macro branch to a new BUFx24 half way to each group of far loads
  within 30 um of each other (``PSU_CLOCK_GROUP``). In run 28 one twin drove nine repeaters up to
  120 um away, whose inputs read 116 ps once routed.
* Each routed ECO round repairs the pins over 93% of the limit (65.1 ps) at SS in the same way on
  its extraction, and also splits a slow wire to a leaf buffer or sink (a load more than 10 ps
  slower than its driver's output) with a buffer half way, whose leaves then come one stage
  later. The upper tree gets twins alone: a buffer there clocked a quarter of the registers one
  stage later and made a channel input register miss hold at FF by 1.6 ps (run 29, trial 29e). A
  twin gets no twin of its own. The third round checks what the second one changed, and pads
  hold to 2.5 ps (``PSU_ECO_LAST_HOLD_MARGIN``), since sign-off's extraction read a scan link
  2.1 ps worse than the flow's; on the layout of run 29 it put in 2,971 hold buffers.

The constraints set no transition limit on data paths. Liberty's own limits hold them in the
flow's repair and in sign-off's electrical check, and the ECO stage repairs data slew to 10%
inside those limits. A data edge only sets a cell's delay, which the timing checks already count,
while a slow clock edge also widens the spread of the capture times that the skew budget and the
macros' hold depend on.

``clk`` reaches its 36,497 flops directly or through one of 524 clock gates (``ICGx1``, and
``ICGx2`` with a BUFx16f at the macros):

* 24 gates in the SRAM wrappers (``psu_icg``), one in each macro's channel, which open only in a
  cycle with an access.
* 500 gates that synthesis puts in place of the enable multiplexers of register sets of 32 bits
  or more, which clock 15,574 flops.

The library's clock-gating checks time the enable of every gate. The gate is clocked earlier than
its flops, so its enable loses the insertion delay behind the gate. Sign-off's gating checks pass
on the final layout (run 16).

``tck`` reaches only the TAP's flops and gets a tree of its own.

Port registers
~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival, and sign-off holds every register on a port
path within 5% of the period (40.7 ps) of that mean at each corner. The tree builder balances its
leaves only against each other, and the channel input registers in the channel heads beside the
north corner-turn macros came out 43 ps late at SS (run 21). After the tree stage's repair, each
of the 1,422 port registers further than 20 ps from the mean (``PSU_PORT_SKEW_AIM``) is moved to
the leaf within 40 um (``PSU_PORT_REACH``) that brings it nearest the mean, at most three to a
leaf in each round. The registers that no leaf serves, since every leaf near them is late, get a
BUFx4 of their own at their centre, fed from the tree net within 80 um whose arrival brings them
to the mean. No tree net feeds two such buffers or also feeds a macro's clock gate, whose clock
edge would then slow past 60 ps.

The SRAM clock pins are taken off their gates while the register tree is built and hung back
after it. Each macro's clock must then lead the wrapper registers that drive its inputs, since
those paths hold no logic but an inverter and the macro needs 50 ps of hold.

SRAM clock lead
~~~~~~~~~~~~~~~

The hold check at a macro input at FF asks for

* the macro's hold of 50 ps, read as 55 ps with the 10% check derate of its typical-only view,
* the 8 ps of hold uncertainty,
* the on-chip variation on the two clock paths below their common tree buffer (5% late on the
  macro's branch, 5% early on the register's), which comes to 11 to 12 ps on the final layout,

in all about 75 ps, against the shortest launch, which is the register's clock-to-QN and the inverter or
wire to the macro pin: 57 to 64 ps at FF with the early derate on the final layout. The macro's
clock must therefore lead the launching register by at least 75 - 57 = 18 ps at FF. The tree stage
aims at 15 ps of hold slack at every macro on estimated wires (``PSU_SRAM_HOLD_MARGIN``), which asks
for a lead of about 30 ps, and the route keeps most of it.

The lead is built in two passes. The first moves each macro gate that misses the aim to the
nearest ``clk`` tree buffer whose early arrival is up to 40 ps ahead of what the aim needs, so that
the upper tree keeps its balance. A gate more than 20 um from its new driver
(``PSU_CLOCK_REACH``) then gets a BUFx16f of its own half way along the wire, since such wires
slewed by up to 132 ps at TT. That repeater's delay takes back part of the lead, so the second
pass moves the repeater's input to an earlier tree buffer where the aim is still missed, and the
repeater to half way along the new wire. A macro gate without a repeater is moved within twice
the reach only. Release 1.0 had the first pass alone: 11 of its 24 macros still missed hold on
estimated wires after the tree stage, and hold repair put 2,402 buffers on the macro inputs.
Since run 29 each macro branch also holds the gate's BUFx16f driver, and the west corner-turn
macros, whose branches are the longest, lead their wrapper registers by as little as 1.6 ps at
SS: the final layout has 5,963 hold buffers at macro inputs, against 1,446 in run 26.

A lead costs the write paths into the macro its own size in setup slack, and gives it to the
read paths out of it. Both have room at SS: the flop-to-macro paths are a register, an inverter
and a short wire against the 813.8 ps period, and the read paths start with the macro's 240 ps
clock-to-output. ``make macro-report`` gives, for each macro, the lead over the register that
launches its worst hold path, that path's launch delay and hold slack at FF, and the worst setup
slack into and out of the macro at SS.
Scan chains
-----------

Every ``clk`` flop is swapped for its scan twin after the floorplan, except the four flops of
the run synchronizer and of the reset synchronizer. The test enable of every clock gate and scan
flop is ``scan_en``. Synthesis ties the test enable of the gates that it infers low, so the scan
stage connects each of them to ``scan_en``, and the floorplan check confirms this on the placed
design.

The chains are stitched after the first global placement:

1. The scan flops are sorted from west to east and cut into 32 strips of equal count.
2. Each strip forms one chain. It runs north through the west half of the strip and back south
   through the east half.
3. The strips are given to the ``scan_in`` ports in the order of their pins from west to east,
   and the last flop of each chain drives its ``scan_out`` port buffer.
4. Once the tree is built, each chain keeps its flops and ports but is relinked leaf by leaf: the
   leaves in the order of their mean position along the first chain, and the flops of one leaf
   nearest first. Only scan inputs and the ``scan_out`` port buffer's input are moved, and a link
   buffer is taken out only when nothing else uses it.

A link from QN to SI has no logic on it, so it misses hold wherever the capturing flop's leaf is
later than the launching one's. Ordered by placement alone, the chains changed leaf at 13,649 of
their links and the tree stage added about 5,700 hold buffers. Ordered by leaf, they change leaf
3,291 times. The final layout of run 26 holds 578 hold buffers on scan links, against 1,210 in
run 25, since the repairs before routing no longer pad links that meet hold. The relinked
chains are about 1.8 times as long (154 mm of links against 85 mm).

The final layout has 25,582 scan flops in 32 chains of 799 or 800. The scan flop has only an inverted
output, so the data inverts from flop to flop, and the expected response of each chain must count
the inversions along it.

Power
-----

On the workload activity, sign-off puts the block at 69.64 mW (run 25, release 1.0, the typical
corner in the functional mode). You can read where that power goes in the table below, built from
sign-off's power of each instance. Each cell counts in the first class that takes it, in the
table's order, and the classes add up to sign-off's figure. The clock tree class holds the tree
buffers of ``clk`` and ``tck``, their ``_macro`` twins, the SRAM clock repeaters and every clock
gate; this layout has no port clock buffer. The hold buffers take the class of their chain in
``make hold-report`` (macro, scan, bus, port, other). Most of the registers' internal power
is that of their clock pins, but sign-off gives each instance's internal power whole, with no split
by pin, so you cannot read the clock's full share from the table. The SRAM figure is Liberty's
typical one (the integration notes give the specification's count beside it). Figures in mW.

==============================================  =======  ========  =========  =======  ======  =====
Class                                           Cells    Internal  Switching  Leakage  Total   Share
==============================================  =======  ========  =========  =======  ======  =====
**Clock tree buffers and gates**                2,055    4.156     7.995      0.017    12.168  17.5%
Tree buffers (``clkbuf_*``)                     1,655    3.605     7.724      0.007    11.336  16.3%
Macro twins (``clkbuf_*_macro``)                7        0.054     0.072      0.000    0.127   0.2%
SRAM clock repeaters                            19       0.182     0.101      0.000    0.283   0.4%
Register clock gates (``clockgate$_*``)         350      0.301     0.092      0.010    0.403   0.6%
SRAM wrapper macro gates                        24       0.013     0.005      0.000    0.019   0.0%
**Registers (flops)**                           25,635   27.748    3.709      0.038    31.495  45.2%
**Hold buffers**                                4,777    0.266     0.083      0.000    0.349   0.5%
Hold buffers, macro                             2,402    0.049     0.021      0.000    0.070   0.1%
Hold buffers, scan                              1,210    0.085     0.023      0.000    0.109   0.2%
Hold buffers, bus                               0        0.000     0.000      0.000    0.000   0.0%
Hold buffers, port                              394      0.015     0.005      0.000    0.021   0.0%
Hold buffers, other                             771      0.117     0.034      0.000    0.150   0.2%
**Setup and slew repair**                       15,301   0.882     5.113      0.043    6.039   8.7%
Buffers and inverters (``rebuffer*``)           12,012   0.564     3.637      0.031    4.233   6.1%
Slew and load repair buffers (``load_slew*``)   888      0.211     1.289      0.002    1.502   2.2%
Gates rebuilt by setup repair (``remap*``)      2,401    0.107     0.187      0.010    0.304   0.4%
**Port buffers** (``input*``, ``output*``)      1,235    0.665     1.682      0.013    2.360   3.4%
**Other logic**                                 61,581   4.730     8.107      0.054    12.892  18.5%
**SRAMs** (``fakeram_256x128``)                 24       1.198     0.047      3.094    4.339   6.2%
**Total**                                       110,608  39.645    26.736     3.260    69.641  100%
==============================================  =======  ========  =========  =======  ======  =====

The total leaves out the 10,257 tap cells and 360,054 fillers, which draw nothing. Of the
3.260 mW of leakage, the SRAMs draw 3.094 mW and the standard cells 0.166 mW, by threshold flavour:

============  =======  =============  ==================================
Flavour       Cells    Leakage (mW)   Share of standard-cell leakage
============  =======  =============  ==================================
SLVT (_SL)    10,854   0.130          78.2%
LVT (_L)      17,615   0.025          14.9%
RVT (_R)      82,115   0.011          6.9%
============  =======  =============  ==================================

``make power-report`` prints both tables after each sign-off run with ``scripts/power_classes.py``,
from the run's ``power/instances.tsv`` and the hold report's ``hold_buffers.tsv`` of the same
layout, into ``build/psu/reports/power_classes.rpt``.

Recovery plan
~~~~~~~~~~~~~

Release 1.1 keeps the function, outline, pins and bumps of 1.0 and recovers power and area in the
layout alone. The registers (31.5 mW) and the SRAMs (4.3 mW) are fixed by the RTL and the macro's
Liberty, and so is most of the tree's switching, which is the clock pins of the registers. The
plan ranks what is left by the gain expected from the table above:

1. Threshold flavour. An SLVT cell spends about a third more energy in each switching edge than its
   LVT twin, and an LVT cell about a tenth more than its RVT twin (the kit's internal power tables
   for BUFx8 at TT), and the SLVT cells draw 0.130 of the 0.166 mW of standard-cell leakage. Cells
   on paths with slack move to the slower flavour in the ECO stage, where the routed slack is
   known, and the twins share a layout, so no wire changes. Expected 0.5 to 1 mW.
2. Hold buffers. 3,054 of the 3,546 chains still met hold on the routed layout with their own
   delay taken off, and the macros' 2,402 buffers come from their clocks arriving late. A tree
   built to the lead that the macro hold needs, repairs before routing that pad no end which
   meets hold, and an ECO step that takes out chains the route no longer needs remove most of
   them. Expected 0.3 mW and about 350 um2.
3. Cell sizes. Setup repair before routing sizes cells up on estimated wires, and many keep 50 ps
   of slack on the route. Sizing them down in the ECO stage saves area and the input capacitance
   that their drivers switch. Expected 0.1 to 0.3 mW and 50 to 100 um2.
4. Clock tree. The leaf buffers spend 2.5 mW of internal power. A higher slew aim for the tree, or
   smaller buffers where the loads see sharp edges, would cut that, but it moves every capture
   time, so it comes last. Expected up to 0.5 mW.
5. Clock gating in synthesis of register sets under 32 bits (1,105 bits at 2 lanes). Expected up
   to 0.5 mW, against more cells.

Each step was judged at placement, after the tree or on the routed trial with the flow's own slack
and hold figures, and its power with sign-off's power check alone (``signoff run --only power``).
The run record of release 1.1 gives the trials and their figures. No step changes the power grid,
so the drop trial was not run again.

Result
~~~~~~

Release 1.1 (run 26) took the workload power from 69.64 to 68.67 mW and the cell area from
17,958.4 to 17,696.8 um2. The table gives the classes whose figures moved, in mW:

=========================================  =============  =============
Class                                      Run 25         Run 26
=========================================  =============  =============
Clock tree buffers and gates               12.168         12.491
Registers                                  31.495         31.170
Hold buffers                               0.349 (4,777)  0.102 (2,235)
Setup and slew repair                      6.039          5.688
Port buffers                               2.360          2.145
Other logic                                12.892         12.735
SRAMs                                      4.339          4.338
Leakage, standard cells                    0.166          0.070
Leakage, SLVT cells                        0.130 (10854)  0.038 (2534)
**Total**                                  **69.641**     **68.669**
=========================================  =============  =============

The flavour swaps gave most of the gain, in the registers, the repair buffers, the port buffers
and the leakage. The hold buffers gave 0.25 mW. The tree of run 26 costs 0.32 mW more than run 25's:
the macro branches reach further up the tree for their lead. The goal of 67.5 mW was not reached;
trial 26e read 67.96 mW before the port buffers and the extra hold buffers at the macro inputs,
which sign-off then asked for. Steps 4 and 5 of the plan were tried and not kept (run record of
release 1.1, Trials).


Checks
------

``make check_floorplan`` holds the placed design to this plan: the 2:1 outline, the macro rows,
orientations and channels, the halos, the utilization, the pin edges and layers, the bus pin
heights, the top routing layer (M7), the chains and their balance, the absence of synchronizer
flops from the chains, and ``scan_en`` on the test enable of every gate and scan flop.


Rank cap change (release 1.2)
-----------------------------

Release 1.2 adds the per-UE rank cap of the specification (section Configuration packets and
section Capacity) to the routed layout of release 1.1 as an engineering change. The release 1.1
RTL, layout scripts and settings are left as they are, so ``make`` still rebuilds that layout
exactly, and the change is applied to its final database by the scripts in ``eco/``. This
section is the plan of the change. The figures in it come from the synthesis of the patched RTL
and from the trial of the change on the layout of run 26, and they are estimates until the
change's own run record replaces them.

Registers and cones
~~~~~~~~~~~~~~~~~~~

The RTL patch (``eco/rtl.patch``) keeps every register of release 1.1 under its name and bit
index, and adds the new state in registers of its own, so that synthesis pairs the two netlists
register by register.

=========  ===============================  =====  ==================================================
Unit       Registers                        Flops  Function
=========  ===============================  =====  ==================================================
psu_in     ``cap_table[32][1:0]``           64     rank cap code of each UE, written by every
                                                   configuration beat from bits 34:33, cleared by
                                                   reset; free clock, since its sets of 2 bits stay
                                                   below the 32 bits that get a clock gate
psu_in     ``queue_cap[4][1:0]``            8      the code beside each sounding queue entry, taken
                                                   with the snapshot at the last beat, 0 for a
                                                   malformed sounding; behind the queue entries'
                                                   clock gates
psu_seq    ``ctx_cap[1:0]``                 2      the code of the context pushed to the selector;
                                                   behind the context register's clock gate
psu_sel    ``entry_cap[4][1:0]``            8      the code of each record entry; behind the record
                                                   store's clock gates
psu_sel    ``chosen_rank[1:0]``             (2)    next state changes: the rank comparison stops at
                                                   the cap of the entry being processed
=========  ===============================  =====  ==================================================

Every other register keeps its function. The change is computed, not written by hand: the patched
RTL is synthesized with the release's script and settings, and ``eco/netlist_patch.py`` evaluates
every register input of both syntheses on the same random register and port values through the
cells' Liberty functions. Synthesis maps unchanged logic differently from run to run, so the
netlists are compared by function and not by structure. The comparison finds the 82 new
registers and the two inputs of ``chosen_rank`` of the rank cap, and the registers of the MBIST
mends below, and nothing else. The fan-in cones of those inputs are copied from the new synthesis
into the routed database down to the registers, ports and macros where they start, which exist in
both under the same names. The cells of the old cones that then drive nothing are removed, with
any buffer on them.

MBIST control mends
~~~~~~~~~~~~~~~~~~~

The change also carries three mends of the MBIST start and status logic (``eco/mbist.patch``;
design review rows M1 to M3). They add two registers and change the next state of 33.

=========  ======================================  =====  ==========================================
Unit       Registers                               Flops  Function
=========  ======================================  =====  ==========================================
psu_mbist  ``settle_count[1:0]``                   2      counts three cycles after the core reset,
                                                          while the start detector's reference
                                                          stays set
psu_mbist  ``run_reference``, ``state``,           (9)    next state changes: the reference waits
           ``bist_active``, ``bist_group``,               for ``settle_count``, and ``test_mode``
           ``bist_clear``, ``done``                       stops a run and blocks its start
psu_sram   ``fail`` of each of the 24 wrappers     (24)   next state changes: only ``bist_clear``
                                                          clears the flag, no longer the core reset
=========  ======================================  =====  ==========================================

Synthesis names a register after the kind of flop that it infers, and seven of the MBIST registers
gain a synchronous reset, so their names in the patched synthesis differ from the start layout's
in that suffix alone. The netlist patch pairs them by the rest of the name and keeps the start
names. The old cones of the 24 fail flags and of the controller die, 155 cells with their repair
buffers.

Cells
~~~~~

The estimate is the plan's, from the synthesis of the patched RTL and the first trials of the
change, with the MBIST mends counted by the netlist patch on the start layout before any layout
step; the goals of the change's sign-off configuration hold the cells added and removed to 1.5
times it. The last column is the layout of run 27 (run record of release 1.2), counted against
the start layout with fill aside.

==========================================  ==========  ===========================================
Item                                        Estimate    Run 27
==========================================  ==========  ===========================================
New registers (``SDFHx1``)                  84          82
Cells of the copied cones                   751         602
Branch buffers on start nets                (none)      72
Scan link buffers                           (none)      74
Clock taps and leaf buffers                 (none)      9 (4 taps, 5 leaf buffers)
Repair, slew and hold buffers               about 150   73: 69 slew and setup, 4 hold
**Cells added**                             **986**     **912**; goal at most 1,479
Cells removed                               352         197, the old ``chosen_rank`` cone of the
                                                        start layout; goal at most 528
Cells moved                                 0           0, every start cell locked; goal 0
Start cells swapped to a lower threshold    (none)      410 (245 RVT to LVT, 165 LVT to SLVT)
==========================================  ==========  ===========================================

Placement against the data flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every start cell is locked, and fill is taken out and put back at the end. Each new cell is first
put at the mean place of the cells that it connects to, in rounds from the start cells inward.
A gated register is then taken to the leaf driver of its clock gate that lies nearest that
place, and the rounds are repeated so that its logic follows it. The legalizer puts each new cell
on the nearest free site. The cells therefore land where the data flows:

* the cap table and its write and read logic beside the sounding queue, which the start layout
  holds in the middle channel west of the logic centre (x 136 to 148 um, y 90 to 96 um): the
  registers landed at x 137 to 160 um and y 86 to 155 um in run 27, mostly in the column channel
  above the queue, where free sites were left (picture ``runs/psu_eco_layout.png``, the change's
  cells in orange);
* the queue codes beside the sounding queue (x 141 to 152 um, y 87 to 91 um), the context code
  beside the sequencer's context registers, and the record codes beside the selector's record
  store in the south-east of the centre (x 223 to 246 um, y 47 to 62 um);
* the new ``chosen_rank`` cone beside the selector's capacity registers (x 245 to 256 um, y 18 to
  45 um), which it reads.

A start net that takes more than three new loads, or one more than ``PSU_BRANCH_REACH`` (10 um)
from its driver, feeds them through a branch buffer of its own (``BUFx2``), so that its start paths
see one small new load. The buffer sits at the cell of the start net, driver or load, that lies
nearest the mean place of the new loads, where the start wire already runs, so that its own wire to
them is short; the new loads, placed at the mean of their neighbours, then follow it. On the
``rst_n`` port net, whose start wire runs 160 um on M7 from the port buffer to the reset logic, a
buffer at the driver would drive a second wire of that length.

The logic centre is full near the input stage, so the legalizer moved 345 new cells more than
12 rows from their first place in run 27, the farthest (a cap-table register) 36.1 um. The repairs after placement and after
routing bring those paths back (section Timing of the change).

Clock and scan
~~~~~~~~~~~~~~

The release 1.1 tree keeps its cells, places and sinks; the change adds new branches
below it and no start sink moves to another leaf.

* Each of the 64 cap-table registers on the free clock first finds the nearest leaf of the free
  tree that drives start registers and has room (fewer sinks than the largest leaf, 64). The new
  registers whose leaf drivers share one tree net are pooled: that net gets one tap buffer
  (``BUFx4``, 0.53 fF of input) beside the pool's nearest start leaf driver, and the tap drives
  new leaf buffers of the start leaf driver's cell, at most 24 registers each
  (``PSU_LEAF_SINKS``), placed among their registers. The tree net thus takes one small input on
  a short stub. A first version hung the new leaf buffers on the tree net directly: their wires
  added 7.8 fF to one level-7 tree net, and the start registers below it launched 11.8 ps later.
  The new registers arrive one tap later than their start neighbours, which helps the paths into
  them and costs the paths out of them, all of which run through new logic that the repairs mend.
* Each of the 18 gated registers joins the clock net below the gate that its sibling registers of
  the same enable use in the start layout (the queue gates, the context gate and the record store
  gates), up to ``PSU_LEAF_NEW_SINKS`` (4) on one net; more would get a tap and leaf buffer as
  above. A gated register that lies more than ``PSU_LEAF_REACH`` (12 um) from that net's driver
  hangs instead on a new leaf buffer (``BUFx4``) beside the driver, shared by the far registers of
  that net, so the net takes one small input on a short stub. The queue gates drive their 20
  registers each directly, with no buffer below the gate, and are abutted on both sides, so they
  cannot grow in place, and their slew grows with every micron of new wire on their nets: about
  0.8 ps a micron at SS for ``clockgate$_32`` (``ICGx4``) in release 1.2 of run 29. In run 30 every gated register landed
  within 12 um of its gate (the farthest 11.9 um), so the rule added no buffer.

Each new register is the scan twin ``SDFHx1`` of the synthesized ``DFFHQNx1``, with its test
enable on the ``scan_en`` net of the nearest start scan flop. It is stitched into one of the
shortest chains, so that the 32 chains stay within one flop of each other (799 or 800 flops
before, 802 after), at the link of that chain whose detour it lengthens least. Where that link
is a start flop's data output, which also feeds logic, the new flop takes it through a buffer
beside the driver, so the data paths see one small input instead of the wire to the new flop: in
a first version without it, one such output in the QR engine took 1.9 fF more and its path lost
13.8 ps. A link that carries only scan data takes a buffer beside the chain where the new flop
lies more than ``PSU_SCAN_REACH`` (20 um) from its successor. The chains' inversions change
with the new flops' ``QN`` outputs; the integration notes give them from the trace of the final
netlist.

Timing of the change
~~~~~~~~~~~~~~~~~~~~

The change is timed with sign-off's own extraction of the start layout for every net that it
leaves alone, and with an estimate (before routing) or the flow's own extraction (after routing)
for the nets that it touches and for the start nets that the router wired again (those whose
extracted capacitance moved by more than 0.5%). A start net that the change touches but that keeps
every pin of the start layout, and only gains new ones (a branch buffer, a tap, a new clock sink),
keeps its wires, and the router joins the new pins to them, so its start paths keep their wire and
layers; the other touched nets lose their wires and are routed anew. A start net routed anew can
come back on lower, more resistive layers: the ``rst_n`` port net, 159 um on M7 in the start
layout, came back 172 um on M5 in run 29, and its far pin read 323.7 ps of slew at SS against
Liberty's 320 ps. The router also rewires and moves start nets beside the new wires even where
they are marked to stay: about 12,500 of 115,000 nets in the runs of the change. The flow's extraction sets no resistance on the vias, and sign-off's does, which is the
likely cause of the up to 7.3 ps of macro input hold by which release 1.1's flow read kinder than
sign-off.

Repairs size and buffer only new cells and the new branches of the nets that they join, and keep
the macro clock pins' 10 ps of extra hold uncertainty of release 1.1. A start path that still
misses the repairs' setup margin (``PSU_CHANGE_SETUP_MARGIN``, 10 ps) has its start cells of the
data path, logic cells and scan flops outside the clock network, swapped one step to a lower
threshold in place (RVT to LVT, LVT to SLVT), as the flow's own threshold swaps do in the other
direction: the twins share their layout, so no wire changes. A swap on a path that then misses
hold at FF is taken back. The net into each end that still misses hold after that, a start net
too where a start flop now launches earlier, is freed for one more hold repair (4 hold buffers in
run 27: a start flop whose scan link now feeds a new flop through a buffer drives 10 fF less
wire and launched 1.2 ps early into an SRAM input at FF in a recording run). Two repair rounds follow the routed change, each on the previous
round's extraction. The margin of 10 ps covers the gap between the repairs' view and the flow
gate's, which reads the flow's extraction for every net: at 5 ps the repairs read +5.4 ps and the
gate -3.0 ps on the same layout.

With the MBIST mends, the last repair round left the flow gate at +1.6 ps and sign-off at
-2.3 ps, on a start path from the core reset synchronizer into an SRAM wrapper's request register
whose reset net now feeds new cones through a branch buffer. The gap is in the timing engine and
not in the wires: with sign-off's own extraction, the router's engine put the slew at the output
of that net's AOI21 driver at 33 ps where OpenROAD and sign-off put it at 84 ps, and read the path
21.5 ps faster. A higher margin does not serve: at 20 ps the repairs swapped 2,350 start cells and
the gate read -6.8 ps on a pass-through output and -1.4 ps of hold at SS on a scan link.

Sign-off therefore extracts the layout of the last repair round (a copy of the change's
configuration names it), and a last step times that extraction in OpenROAD and swaps the data
cells of every path within 3 ps of a miss (``PSU_SIGNOFF_SWAP_MARGIN``) one threshold step lower,
in rounds, taking back any swap on a path that then misses hold at either corner
(``eco/signoff_swap.tcl``). The router applies the list to its database (``eco/apply_swaps.tcl``).
The twins share their layout, so the final layout keeps the routed wires of the repair round.

Frozen layout
~~~~~~~~~~~~~

The sign-off configuration of the change (``signoff/psu_eco.toml``) compares the final layout of
the change with the final layout of release 1.1:

=============  ==============================================================================
Kept           What it holds
=============  ==============================================================================
pins           pin shapes
pin_order      pin edges and order
outline        die and core
placement      no start cell moved or removed
clock_tree     tree cells, places and sinks
layers         M8, V8 and M9, the mesh under the bumps
except         by name, as ``eco/frozen_table.py`` writes them from the change's edits
               (``signoff/psu_eco_frozen.toml``): the 82 new registers, which are new sinks
               of the tree, the 9 new tree cells (4 taps and 5 leaf buffers) that they need,
               and the 197 removed cells
=============  ==============================================================================

The goals of the configuration hold the cells added and removed to 1.5 times the estimates above,
the cells moved to none, and record the nets routed again.
