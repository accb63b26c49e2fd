Static drop trial at placement
==============================

The grid was tried with the bump sources on the placed design of run 02 D, before the
strap pitches below M8 were fixed. Bumps sit on a 50 um pitch centred on the outline (8 by 4,
VDD and VSS in a checkerboard). Each rail is fed at four points along every M9 strap of its
own net under each bump's 16 um landing, 128 points a rail. Sheet and cut resistances of M8,
M9 and V8 are those that sign-off takes, since the kit gives none.

Power
-----

Default activity at the typical corner gave 568.8 mW, about five times the plan's 70 to
120 mW. It has no clock tree and does not know the workload, which leaves whole words idle for
long stretches, so the drop was scaled to 120 mW, the top of the plan's estimate. The solution
is linear in the current, so this equals scaling every cell's power.

Cause and fix
-------------

With the first grid the drop missed the 2.4% that sign-off allows at the workload's own power::

    VDD worst drop 20.11 mV (2.87% of 0.70 V) at _282321_ VDD M1 162.6750 112.0500
    VSS worst drop 21.33 mV (3.05% of 0.70 V) at _283164_ VSS M1 163.1070 112.8600

Both worst points lie at mid-height next to the logic centre, where the lanes spill into the
gap between the macro rows and the field's sparser straps serve them. Three variants on the
same placement showed where the drop sits:

=====================================  =================  ==========  ==========
Grid                                   M5, M7 pitch (um)  VDD drop    VSS drop
=====================================  =================  ==========  ==========
First grid, mesh pitch 10 um           5.4, 10.8          2.87%       3.05%
Mesh pitch 6 um                        5.4, 10.8          2.47%       2.64%
M5 and M7 twice as dense               2.7, 5.4           1.86%       1.89%
M5 twice as dense (chosen)             2.7, 10.8          2.07%       2.05%
=====================================  =================  ==========  ==========

The pitches are those of the fields, and the logic centre has half of each. A denser mesh
gains 14% and the lower straps 30 to 35%, so most of the drop lies below M8, in the M5 straps
and the stacks down to the rails. The grid now keeps the M8 and M9 mesh at 1.6 um straps on a
10 um pitch, halves the M5 pitch, and leaves M7 at 10.8 um, where it still has most of its
tracks for signals. The reference placement (run 02 F) was tried again with this grid::

    estimated power 573.0 mW, drop scaled by 0.21 to 120.0 mW
    VDD worst drop 14.82 mV (2.12% of 0.70 V) at TAP_TAPCELL_ROW_663_9_11486 VDD M1 226.8000 179.0100
    VSS worst drop 11.68 mV (1.67% of 0.70 V) at _270287_ VSS M1 202.7700 93.9600

Both worst points now lie in the logic centre, between bumps of their rail.

Not checked
-----------

The drop rests on an estimated power scaled to the plan. At the unscaled default-activity
estimate it would be about 10%, so the grid holds only while the peak workload stays near the
plan's 120 mW, and the per-rail power of the workload run must confirm it. Current density was
not judged, and the macros' own power is in the estimate only by their Liberty.
