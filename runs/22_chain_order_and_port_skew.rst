Chain order, port skew and the final 2-lane layout
==================================================

Run 21 failed sign-off on port-register skew alone, and the 2-lane layout still spent 5,660 of
its 10,016 hold buffers on scan links. This run changed the tree stage and the ECO stage of the
frozen flow (commit 6ef3769) and rebuilt the layout from placement, which is unchanged. All layout
runs were made at 8 threads unless the table says otherwise.

Chain order by clock leaf
-------------------------

The relink of run 18g had broken the MBIST netlist simulation. It was repeated on the tree-stage
netlist in a working copy::

   mbist-gate: good FAIL: tdo is x ... fail bits X04082, expected 000000

The equivalence check of the same netlist found a difference at ``ant_out_data[152]`` (the
checker's message is kept under ``tools/logs/``). ``ant_out_data[152]``'s port buffer was fed from ``stage2_data[222]``. The last flop of chain 4 is
``u_ant.stage2_data[152]``, and its QN drove an inverter that served both the bus output and, by
way of repair buffers, the ``scan_out[4]`` port buffer. The relink moved that inverter's input
to the new last flop, which rewired the bus output. The relink now moves only the input of the
cell that drives the ``scan_out`` port, and removes a link cell only when nothing else uses it.
With that, the equivalence check proves the tree-stage netlist equal to the RTL and the MBIST
simulation passes.

Within each leaf the flops are now taken nearest first. The first working order kept their old
order, which took the links from 85 mm to 154 mm and the global-route wire from 1,893 mm to
2,037 mm, and its routed layout left 79 router markers and shorts that stopped extraction. Nearest
first gave 2,026 mm and a clean route.

Router markers in the ECO
-------------------------

With the new order the first ECO round left 87 markers on M6 north of the centre (150 to 180 um
east, 160 to 180 um north) through three router calls that went on from their own wires. The
ECO stage now frees the wires of every net that the markers name before the next call. The
second call then ended with no marker (96 nets freed).

Port skew
---------

Sign-off holds each port register within 40.7 ps of the mean clock arrival. After the tree
stage's repair, port registers further than 20 ps from the mean move to a nearer-the-mean leaf
within 40 um, at most three to a leaf a round, and those with no such leaf get a BUFx4 of their
own, fed from a tree net that brings them to the mean. The estimates at the tree stage::

   cts: round 1, 1422 port registers about a mean of 323.0 ps, 125 beyond 20 ps (worst 42.2 ps), 64 moved
   cts: round 6, 1422 port registers about a mean of 323.2 ps, 74 beyond 20 ps (worst 38.8 ps), 9 moved
   cts: 9 port clock buffers; port registers now within 32.2 ps of the mean of 323.6 ps

Three tries decided the details:

* Moving to any leaf without a legalization between rounds read the moves' effect from the old
  placement. After legalizing, 65 registers were again more than 20 ps from the mean, the
  worst 37.4 ps late.
* Four own buffers fed from one tree net slowed the clock edge of a corner-turn macro gate on
  that net to 73.7 ps at TT, against sign-off's 60 ps. A tree net now feeds at most one such
  buffer and never one that also feeds a macro gate. The SRAM clock repeater became a BUFx16f.
* Keeping the moved registers off leaves that clock a macro gate as well (trial B) gave a worse
  spread, a port register 47.5 ps after the mean at SS, and was dropped.

Global-route overflow
---------------------

Global route does not reach zero overflow. The overflow sits on M2 and M4 at the west edge of the
write-back aligner's band (x 220 to 240 um, y 80 to 120 um), where the lanes' write-back words
enter it. Every change to that band or to the placement density made it worse:

=======================================  =======  ======================  =================
Trial (global route after repair)        Threads  Tracks over (adjusted)  Slack at global
                                                                          route
=======================================  =======  ======================  =================
Chains by leaf, band 40 x 60 um          8        133                     -50.9 ps
Band 40 x 80 um                          4        3,370                   -30.2 ps
Band 40 x 70 um                          4        1,900                   -335.5 ps
Band 50 x 60 um                          4        1,784                   -67.4 ps
Placement density 0.65                   4        1,601                   -57.2 ps
Placement density 0.60                   4        1,764                   -155.9 ps
200 congestion rounds                    4        118                     -76.4 ps
Final flow (port registers balanced)     8        203                     -185.7 ps
=======================================  =======  ======================  =================

Every edge over the adjusted capacity still has free tracks, and the detailed router leaves no
marker. Runs at 4 threads do not repeat the 8-thread placement exactly, so those rows compare
settings only roughly. Zero overflow stays open.

Results
-------

=====================================  ==============  ==============
Figure                                 Run 18k         Run 22
=====================================  ==============  ==============
Hold buffers (tree stage)              5,720           4,043
Hold buffers (final layout)            10,016          7,127
  on scan links                        5,660           1,591
  at macro inputs                      2,979           3,794
  at ports                             305             325
  others                               1,072           1,417
Clock-leaf changes along the chains    13,649          3,291
Global-route wire                      1,893 mm        2,031 mm
Global-route overflow (after repair)   173             203
Router markers                         0               0
Flow gate (extracted, every mode)      -8.0 / +6.9 ps  +2.3 / +6.5 ps
Utilization of the free area           64.0%           63.5%
SLVT share                             7.4%            8.6%
=====================================  ==============  ==============

The flow gate's setup figure is at SS and its hold figure at FF. The layout has 122,955 cells
without taps and fill, 25,582 of them scan flops in 32 chains of 799 or 800.

Sign-off
--------

``make signoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record MBIST_GATE_JOBS=4`` rebuilt the layout from
the tree stage at commit 6ef3769, wrote the views, ran the whole sign-off command (66 minutes)
and then every own check::

   PASS  slack        84 of 84 items passed
   PASS  clocks       32 of 32 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN psu (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   signoff: the command and every own check passed

=============================  ================================================================
Figure                         Run 22
=============================  ================================================================
Setup at SS                    +13.0 ps worst, func, capture and mbist (shift +545.4 ps)
Hold at FF                     +6.4 ps worst, every mode
Port-register skew             within 40.7 ps of the mean at SS, TT and FF (34.8 ps at SS by
                               ``make clock-report``)
Workload power                 70.68 mW (macros 4.343 mW by Liberty, 1.251 mW by the count)
Static drop                    VDD 0.92% at (238.2, 168.8) um, VSS 0.85% at (198.2, 178.7) um
                               on M1; 1.15% and 1.06% at 1.25 times the power
Router markers, DRC            0, 0
Own checks                     flow gate, floorplan rules, clock report, hold report, power
                               report, views check, equivalence (EQUIVALENT, 17 s), four-state
                               reset, scan shift (32 chains), MBIST through the TAP (32 runs)
=============================  ================================================================

The mutant score stays 25 of 30 against 26, on the same five survivors as run 19, which is why
the verdict is OPEN and not PASS. The project's clock report reads 61.9 ps of slew at TT on the
clock pin and the gate clock of corner-turn macro 2 of page 0, where sign-off's clock check,
which passes, reports a worst clock-pin slew of 43.9 ps. Global route still ends over its adjusted
capacity, and zero overflow is not reached.
