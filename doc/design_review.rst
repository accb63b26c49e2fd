Design review
=============

Faults in the plan were found by working concrete cases through it against
the requirements: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. The table keeps each fault that was shown with its failing case,
the fix that the plan took, and the test or run that now covers it. Rows
R1 to R14 come from the first review of the plan and rows S1 to S3 from a
second reading of the plan and the requirements, in which nothing was run;
S1 to S3 were each worked through the design as built.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Two 84 um macro rows and a 14 um channel need 182 um, while 80,000
       cells at 63% give an outline 165 to 180 um tall.
     - The rows meet at mid-height with a keep-out under 14 um counted as
       halo. The outline comes from the first placement; below about 170 um
       the smallest outline that holds the macros is used and the
       utilization is listed as a miss.
     - First placement with ``scripts/check_floorplan.py``; the floorplan
       check in CI
   * - R2
     - serious
     - The checkerboard gives each rail one bump per 5,000 um2, half the
       density of a measured 1.3% case, and 70 to 120 mW with three
       quarters over the lanes can use most of the 2.4% budget in the mesh.
     - Power estimate added; M8/M9 mesh sized for the bump density with feed
       points under each landing; a static IR trial with bump sources on the
       first placement before the M5 to M7 straps are fixed.
     - ``flow/ir_trial.tcl`` on the first placement; sign-off ``ir`` on the
       first full pass
   * - R3
     - serious
     - The last Gram product issues at cycle 319 and lands 3 to 5 cycles
       later, so the product could not start at cycle 320; a sounding took
       6,208 cycles.
     - Diagonal products first in each beam slot, the shift from the
       diagonal alone, the product's diagonal terms first, MAC latency at
       most 5 cycles.
     - Bench run ``test=workload`` (``ue_cycles`` against the locked goal);
       the lane assertion of a 384-cycle group period
   * - R4
     - serious
     - Lockstep lanes finish their QRs a cycle apart while the selector
       reads lane 3 only 288 cycles later, so results of two groups mix.
     - A result hold register in each lane; the selector takes one group
       every floor(384 / LANES) cycles.
     - Every bench run checks each record against the model; the lane's
       overrun assertion
   * - R5
     - moderate
     - Lockstep batches round up at 3 and 5 lanes (8,448 and 4,992 cycles
       a sounding).
     - Groups numbered continuously across soundings with a sounding tag.
     - Bench run ``test=workload`` at the shipped 2 lanes (``ue_cycles``
       against the locked 12,288); the sequencer's unit test at 2 to 5
       lanes; top-level runs at 3 and 5 lanes are not made
   * - R6
     - moderate
     - The basis that a second sounding of one UE used depended on when the
       first one's write-backs landed.
     - Valid set at the snapshot of each complete sounding, cleared by reset
       or a basis-reset configuration, in stream order.
     - Bench run ``test=ordering``
   * - R7
     - serious
     - MBIST started during traffic lost accepted beats, gave records without
       an error flag and left anchors holding test patterns.
     - While BIST is selected the core is held in reset with ready and valid
       low; soundings in flight give no record; the block leaves MBIST in its
       reset state.
     - Bench run ``test=mbist``
   * - R8
     - serious
     - ``rst_n`` alone after a passing MBIST released the core with the run
       bit still 1, and a level start re-ran March C- on live traffic.
     - A run starts only on a 0-to-1 change seen by a reference flop that
       ``rst_n`` sets; ``rst_n`` aborts a run; ``trst_n`` clears the run bit.
     - Bench run ``test=mbist``; sign-off's gate simulation of the
       synthesized netlist from all ones and three random starts (run 10)
   * - R9
     - moderate
     - ``rst_n`` falling just after an edge left ``ch_tready`` high until the
       next edge, so a beat completed into logic in reset.
     - ``ch_tready`` and ``res_tvalid`` gated by the asynchronously asserted
       reset, with a bounded maximum delay.
     - Bench run ``test=reset``; the bench's handshake monitor in every run
   * - R10
     - moderate
     - ``scan_out`` had delays only in shift, and in capture the reset bypass
       drove 20,000 synchronous resets unbounded.
     - Scan ports carry delays in every mode, with a false path and reason
       outside shift; ``rst_n`` held at 1 by case analysis in shift and
       capture.
     - ``signoff run --early`` in CI, every mode
   * - R11
     - minor
     - BIST select was constant in every mode, so its 3,300-pin net was
       never timed.
     - BIST select free in ``mbist`` and gated by ``test_mode``.
     - ``mbist`` mode in sign-off timing
   * - R12
     - minor
     - Done and a fail bit rising on one edge crossed through separate
       synchronizers, so a capture could read done with a clear fail bit.
     - Fail bits final before done, read as data qualified by the
       synchronized done.
     - MBIST unit test with a fault on the last word; bench run
       ``test=mbist +fakeram_fault=16``; ``make mbist-gate`` on the final
       netlist, through the TAP, with a fault on the last read of a basis-store
       macro (run 13)
   * - R13
     - minor
     - Chains stitched by placement could end on a synchronizer's first
       stage.
     - Synchronizer flops kept out of the chains.
     - ``scripts/check_floorplan.py`` (no synchronizer flop on a chain) in
       CI; ``make scan-shift``; sign-off ``crossings`` on the first full pass
   * - R14
     - minor
     - A 0.2 mW top-up on each macro counted 6 to 8 mW of SRAM power where
       the requirements count 2.4 mW.
     - No top-up; the Liberty figure stays in sign-off as an upper bound, and
       the power report gives the requirements' count beside it.
     - The per-rail power report of the first full pass
   * - S1
     - serious
     - Anchors share no phase reference: a rank-one channel whose port vector
       turns from (0.1, 0.995) to (-0.1, 0.995) over four groups stores the
       first column with opposite signs in neighbouring anchors, and the
       next sounding's interpolation cancels it, 10 dB low, until a basis
       reset.
     - Before a write-back each column is turned so that its inner product
       with the same column of the previous new anchor is real and not
       negative (specification, Write-back and phase alignment), in the
       model and the RTL.
     - Model test of the case in ``tests/model`` (the dominant eigenvalue
       falls to 0 without the turn and stays at 0.995 with it); the
       basis-store unit test against the model's aligned anchors
   * - S2
     - serious
     - By the plan's own figures the lanes under two bump columns draw 3.0 to
       5.1 W/mm2, which scales to 2.4 to 4.2% drop against the 2.4% limit.
     - The IR trial on the first placement decides the floorplan as well as
       the straps. At the plan's 120 mW it gave 2.87% and 3.05%, mostly
       below M8; doubling the M5 straps brought it to 2.12% and 1.67% with
       the lanes left in the centre. The default-activity estimate is five
       times higher, so the floorplan stayed open until the workload's power
       was measured. Sign-off's power check on the first final layout gave
       106.75 mW on the workload and its ir check 1.00% of drop, so the lanes
       stay in the centre.
     - ``flow/ir_trial.tcl`` (run 03); sign-off ``power`` and ``ir`` on the
       final layout (run 14)
   * - S3
     - moderate
     - At 3 or 5 lanes a sounding's last batch waits for a next sounding that
       may never come, so the block hangs.
     - The last batch runs with its unused lanes idle, and the next sounding
       starts at lane 0 of a new batch (specification, Lane arithmetic).
     - The sequencer's unit test at 2, 3, 4 and 5 lanes, which fails unless
       idle lanes occur. Every top-level bench run is at the shipped 2
       lanes, where a sounding fills 32 batches exactly, so the case does
       not arise at the top level
