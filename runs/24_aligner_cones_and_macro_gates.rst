Aligner cones, macro clock gates and the final layout
=====================================================

Run 23 signed off the layout of run 22, whose global route ended 203 tracks over the adjusted
capacity after repair. This run found the cause of most of that overflow, changed the placement
stage (commit 51bce26), rebuilt the layout from placement and signed it off again. RTL,
constraints, the bench and the stages after placement are unchanged. Every layout run here was
made at 8 threads.

Where the overflow was
----------------------

In run 22 the overflowing gcell edges were horizontal and lay in one column of gcells,
x 230.85 to 231.42 um, from y 80 to 110 um: the west edge of the write-back band
(x 230.6 to 270.6 um, y 61.4 to 121.4 um). Cell area in 2 um columns at that height read
0.5 to 0.8 west of the edge and 0.2 to 0.3 inside it, all of it the aligner's registers. The nets
named on those edges each joined an aligner register's D or QN inside the band to OA22, OA332
and INV gates 1 to 10 um west of the edge. Synthesis flattens the aligner, so only its registers
keep the ``u_bstore.u_align`` name and join the band; the gates of their input cones sat in a
dense strip outside, and every register input and output crossed the band's west edge.

The SRAM clock gates were also checked: the gate of corner-turn macro 2 of page 0 stood
40.3 um from the macro's clock pin, across macro 1 of its row, and three more stood 17 to 28 um
from theirs. That long clock wire gave the 61.9 ps clock-pin slew at TT that the own clock report
read in run 22.

Trials
------

Each trial rebuilt the layout from the stage named, in a working copy.

=======  ===================================  ==========  ========================  ===========
Trial    Change                               From        Global route, tracks      Kept
                                                          over after repair
=======  ===================================  ==========  ========================  ===========
base     run 22                               -           203                       -
24a      M2 adjustment 0.4 instead of 0.5     tree        104, still in the west    no
                                                          column
24b      the aligner's input cones join the   placement   103, west column clear;   in 24c
         band                                             vertical, at the band's
                                                          north edge
24c      24b, and each SRAM clock gate set    placement   71                        yes
         beside its macro's clock pin
24d      24c, and one moved macro gate per    tree        117                       no
         tree buffer
=======  ===================================  ==========  ========================  ===========

24a changed only a setting and left the overflow where it was, so it was not kept. In 24b a gate
joins the band when every load of its output is already in it, level by level: 6,092 gates over
the 12 levels allowed (``PSU_ALIGN_LEVELS``), which fill the band to about 0.53. The west column
then carried no overflow; what remained was vertical, on M3, M5 and M7, where the selector's word
register north of the band (``u_sel.work_q``) feeds the cones. 24b's flow gate read +0.8 ps at
SS. 24c put each macro's clock gate just outside the halo beside the clock pin before detailed
placement: every gate then stood within 13.1 um of its pin, the overflow fell to 71, and the flow
gate read +3.1 ps at SS and +7.0 ps at FF. Its own clock report read 63.0 ps at TT on one pin,
the clock pin of the register clock gate ``clockgate$_287``. That pin sits on the leaf net
``clknet_leaf_4_clk``, whose BUFx16f also drives four SRAM clock repeaters and one macro gate
over about 70 um. 24d let each tree buffer take one moved macro gate at most; gates then went to
farther buffers, the macro gate of corner-turn macro 1 of page 0 read 81.6 ps at TT, and the
overflow rose to 117, so it was dropped.

The final layout
----------------

``make signoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record MBIST_GATE_JOBS=4`` at commit 51bce26
rebuilt the layout from placement. Its stage figures were the same as trial 24c's, which shows
that the stages repeat at a fixed thread count. It then ran the whole sign-off command and every
own check, 67 minutes in all::

   PASS  slack        84 of 84 items passed
   PASS  clocks       32 of 32 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS psu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed

=====================================  ==========================  ==========================
Figure                                 Run 22 (23)                 Run 24
=====================================  ==========================  ==========================
Global route, tracks over (after       203                         71
repair)
Setup at SS, sign-off                  +13.0 ps                    +8.1 ps (shift +543.0 ps)
Hold at FF, sign-off                   +6.4 ps                     +6.9 ps
Flow gate, SS setup / FF hold          +2.3 / +6.5 ps              +3.1 / +7.0 ps
Register skew, SS / TT / FF            120.4 / 95.0 / 85.2 ps      83.4 / 66.6 / 56.9 ps
Port registers from the mean at SS     within 34.8 ps              within 25.3 ps
Clock-pin slew, sign-off               43.9 ps                     38.6 ps
Clock slew, own report at TT           61.9 ps on 2 macro pins     63.0 ps on 1 pin of a
                                                                   register clock gate
Hold buffers                           7,127                       6,459 (macro 3,122, scan
                                                                   1,578, port 319, other
                                                                   1,440)
Workload power                         70.68 mW                    70.90 mW
Static drop, VDD / VSS                 0.92% / 0.85%               0.94% at (232.3, 179.0) um /
                                                                   0.81% at (201.2, 179.3) um;
                                                                   1.18% / 1.01% at 1.25x
Utilization of the free area           63.5%                       63.3%
SLVT share                             8.6% of 122,955 cells       7.6% of 122,698 cells
Router markers, DRC                    0, 0                        0, 0
=====================================  ==========================  ==========================

The own checks passed on the new layout: flow gate, floorplan rules, clock report, hold report,
power report (SRAMs 1.251 mW by the specification's count against 4.339 mW from Liberty), views
check, equivalence (EQUIVALENT in 18 s), four-state reset, scan shift through 32 chains, and MBIST
through the TAP (32 simulations). ``runs/signoff.csv`` holds the command's figures of this run.

Still open
----------

Global route still ends 71 tracks over the adjusted capacity, every edge with free tracks. The
edges are vertical, at the band's north edge. The project's clock report reads 63.0 ps at TT on
one register clock gate's clock pin, above the 60 ps that sign-off's clock check allows at clock
pins; sign-off's own check passes at 38.6 ps. The SRAM model still has a typical view only.
