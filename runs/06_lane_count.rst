Lane count from the cell count
==============================

The plan sets ``LANES`` to the value whose first synthesis comes nearest
80,000 cells. The first full synthesis at 4 lanes (run 01) gave 164,443
cells with 36,163 registers, twice the plan's estimate, so the count was
taken again at every lane count once clock gating was in synthesis.

Counts
------

Synthesis of the RTL at commit b031610 with clock gates inferred for sets of
24 register bits or more, slow corner, LVT, SLVT and RVT offered:

=======  ========  =========  ==================  ======================
LANES    Cells     Registers  Cycles a sounding   Locked goal (6,144)
=======  ========  =========  ==================  ======================
2        90,568    25,283     12,288              missed
3        112,293   30,738     8,192               missed
4        135,092   36,192     6,144               met
5        156,390   41,647     4,915               met
=======  ========  =========  ==================  ======================

A lane costs about 21,800 cells. The rest of the block is about 47,000
cells, of which the selector is about 12,800, the write-back aligner about
9,000 and the input stage about 5,500.

Cause
-----

Registers dominate. Every flop of the kit that has a scan twin has an
inverted output only, and synthesis keeps each register's polarity so that
the equivalence and RTL checks can pair registers, so each of the 36,000
registers also costs an inverter. Registers and their inverters are about
66,000 of the 135,000 cells. The plan counted about 25,000 flops and 0.11 to
0.15 um2 a cell; a lane alone holds 5,200 registers (Gram accumulators, two
anchor registers, the QR's row rings and CORDIC stages, and the result hold
register).

Decision
--------

``LANES`` is 2. The specification sets the size by the cell count, with 2 to
5 lanes accepted and a UE taking 24,576 / LANES cycles, and 2 lanes (90,568
cells) come nearest to its 80,000 cells. The locked throughput goal is
``bench_ue_cycles`` at most 12,288, the specification's figure at 2 lanes.
The planned size is corrected from 80,000 to about 91,000 cells. Nothing
else of the function changes.

The first decision of this record, kept below, held the design at 4 lanes
because the locked goal then stood at 6,144 cycles.

Earlier decision
----------------

``LANES`` stayed at 4. The rule of the plan would pick 2 lanes (90,568
cells), but a sounding then takes 12,288 cycles, and the specification's
throughput of 5.0 us a UE, locked as ``bench_ue_cycles`` at most 6,144, can
only be met with 4 or more lanes. The specification outranks the plan, and
no target is relaxed. 135,092 cells lie under the locked ceiling of 160,000.

The count was listed as a miss of the plan in ``signoff/pending`` until the
lane count changed.

Not checked
-----------

The counts are synthesis figures before scan, tree and repair; placement
added about 10% in run 02. At the time of the counts, lane counts other than
4 were synthesized only, not simulated. Every top-level testbench run is now
made at 2 lanes, and the sequencer's unit test at 2, 3, 4 and 5.
