Design review
=============

Faults in the plan were found by working concrete cases through it against
the requirements: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. The table keeps each fault that was shown with its failing case,
the fix that the plan took, and the test or run of release 1.1 (run 26: the
recording and release runs of ``make signoff`` from clean clones, and ``make
test`` in the recording clone) that now covers it. Rows
R1 to R14 come from the first review of the plan and rows S1 to S3 from a
second reading of the plan and the requirements, in which nothing was run;
S1 to S3 were each worked through the design as built. Row S4 comes from
the clock plan of release 1.1, worked through the release 1.0 layout.

Rows E1 to E6 come from one review of the release 1.2 rank cap change and
its plan (floorplan and clocking guide, Rank cap change), worked through
the RTL patch, the change's scripts and the trial layouts of the change,
with its own lint, netlist traces and timing sessions. The review found no
fault in the RTL patch. Rows E7 and E8 come from the trial layouts of the
change itself, and rows E9 and E10 from the change on the clock tree of run
29. Each of these rows names the check that covers it.

Rows M1 to M3 come from a review of the MBIST start and status logic of
release 1.2, worked through the RTL with unit-level simulations. Their mends
are part of the change's RTL patch, and each row names the test that fails
before the mend and passes after it.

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
     - Release run 26: ``make check_final`` on the final layout and sign-off
       ``size`` and ``placement``
   * - R2
     - serious
     - The checkerboard gives each rail one bump per 5,000 um2, half the
       density of a measured 1.3% case, and 70 to 120 mW with three
       quarters over the lanes can use most of the 2.4% budget in the mesh.
     - Power estimate added; M8/M9 mesh sized for the bump density with feed
       points under each landing; a static IR trial with bump sources on the
       first placement before the M5 to M7 straps are fixed.
     - Release run 26: sign-off ``grid``, ``power`` and ``ir``; the static IR
       trial of the grid (trial 25c3)
   * - R3
     - serious
     - The last Gram product issues at cycle 319 and lands 3 to 5 cycles
       later, so the product could not start at cycle 320; a sounding took
       6,208 cycles.
     - Diagonal products first in each beam slot, the shift from the
       diagonal alone, the product's diagonal terms first, MAC latency at
       most 5 cycles.
     - Release run 26: sign-off ``bench``, run ``test=workload``
       (``bench_ue_cycles`` 12,288 against the locked goal), with the lane
       assertion of a 384-cycle group period in every run
   * - R4
     - serious
     - Lockstep lanes finish their QRs a cycle apart while the selector
       reads lane 3 only 288 cycles later, so results of two groups mix.
     - A result hold register in each lane; the selector takes one group
       every floor(384 / LANES) cycles.
     - Release run 26: every run of sign-off ``bench`` checks each record
       against the model, with the lane's overrun assertion
   * - R5
     - moderate
     - Lockstep batches round up at 3 and 5 lanes (8,448 and 4,992 cycles
       a sounding).
     - Groups numbered continuously across soundings with a sounding tag.
     - Release run 26: sign-off ``bench``, run ``test=workload`` at the
       shipped 2 lanes; ``make test`` in the release clone, the sequencer's
       unit test at 2 to 5 lanes. Top-level runs at 3 and 5 lanes are not
       made
   * - R6
     - moderate
     - The basis that a second sounding of one UE used depended on when the
       first one's write-backs landed.
     - Valid set at the snapshot of each complete sounding, cleared by reset
       or a basis-reset configuration, in stream order.
     - Release run 26: sign-off ``bench``, run ``test=ordering``
   * - R7
     - serious
     - MBIST started during traffic lost accepted beats, gave records without
       an error flag and left anchors holding test patterns.
     - While BIST is selected the core is held in reset with ready and valid
       low; soundings in flight give no record; the block leaves MBIST in its
       reset state.
     - Release run 26: sign-off ``bench``, runs ``test=mbist`` and
       ``test=mbist_traffic``
   * - R8
     - serious
     - ``rst_n`` alone after a passing MBIST released the core with the run
       bit still 1, and a level start re-ran March C- on live traffic.
     - A run starts only on a 0-to-1 change seen by a reference flop that
       ``rst_n`` sets; ``rst_n`` aborts a run; ``trst_n`` clears the run bit.
     - Release run 26: sign-off ``bench``, run ``test=mbist``, and sign-off
       ``gatesim`` on the synthesized netlist
   * - R9
     - moderate
     - ``rst_n`` falling just after an edge left ``ch_tready`` high until the
       next edge, so a beat completed into logic in reset.
     - ``ch_tready`` and ``res_tvalid`` gated by the asynchronously asserted
       reset, with a bounded maximum delay.
     - Release run 26: sign-off ``bench``, run ``test=reset``, and the
       bench's handshake monitor in every run
   * - R10
     - moderate
     - ``scan_out`` had delays only in shift, and in capture the reset bypass
       drove 20,000 synchronous resets unbounded.
     - Scan ports carry delays in every mode, with a false path and reason
       outside shift; ``rst_n`` held at 1 by case analysis in shift and
       capture.
     - Release run 26: sign-off ``sdc``, ``constrained``, ``exceptions`` and
       ``slack`` in every mode; ``make early`` in ``make test`` in the
       release clone
   * - R11
     - minor
     - BIST select was constant in every mode, so its 3,300-pin net was
       never timed.
     - BIST select free in ``mbist`` and gated by ``test_mode``.
     - Release run 26: the ``mbist`` mode of sign-off ``slack``
   * - R12
     - minor
     - Done and a fail bit rising on one edge crossed through separate
       synchronizers, so a capture could read done with a clear fail bit.
     - Fail bits final before done, read as data qualified by the
       synchronized done.
     - Release run 26: ``make mbist-gate`` on the final netlist through the
       TAP, with a fault on the last read of a basis-store macro; sign-off
       ``bench``, run ``test=mbist +fakeram_fault=16``; the MBIST unit test
       in ``make test`` in the release clone
   * - R13
     - minor
     - Chains stitched by placement could end on a synchronizer's first
       stage.
     - Synchronizer flops kept out of the chains.
     - Release run 26: ``make check_final`` (no synchronizer flop on a
       chain), ``make scan-shift`` and sign-off ``crossings``
   * - R14
     - minor
     - A 0.2 mW top-up on each macro counted 6 to 8 mW of SRAM power where
       the requirements count 2.4 mW.
     - No top-up; the Liberty figure stays in sign-off as an upper bound, and
       the power report gives the requirements' count beside it.
     - Release run 26: ``make power-report`` (the specification's count
       beside Liberty's figure)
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
     - ``make test`` in the recording clone of run 26 (commit 1eb98ea): the model test of the
       case in ``tests/model`` and the basis-store unit test against the
       model's aligned anchors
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
     - Release run 26: sign-off ``power`` and ``ir`` on the final layout;
       ``flow/ir_trial.tcl`` (run 03, trial 25c3)
   * - S3
     - moderate
     - At 3 or 5 lanes a sounding's last batch waits for a next sounding that
       may never come, so the block hangs.
     - The last batch runs with its unused lanes idle, and the next sounding
       starts at lane 0 of a new batch (specification, Lane arithmetic).
     - ``make test`` in the recording clone of run 26 (commit 1eb98ea): the sequencer's unit
       test at 2, 3, 4 and 5 lanes, which fails unless idle lanes occur.
       Every top-level bench run is at the shipped 2 lanes, where a sounding
       fills 32 batches exactly, so the case does not arise at the top level
   * - S4
     - moderate
     - The tree stage moved each late macro gate to an earlier tree buffer
       and then gave every gate more than 20 um from it a BUFx16f repeater,
       whose delay took back part of the lead. After the tree stage of
       release 1.0, 11 of the 24 macros missed hold at FF on estimated wires
       (down to -9.5 ps), and hold repair before routing, with a 5 ps margin
       and padding of ends that met hold, put 2,402 buffers on the macro
       inputs. On the routed layout 1,429 of their 1,713 chains met hold
       without them.
     - A second pass after the repeaters moves each repeater's input to an
       earlier tree buffer and the repeater half way to it, until every
       macro meets a 15 ps hold aim on estimated wires (floorplan and
       clocking guide, SRAM clock lead).
     - Release run 26: ``make macro-report`` (the lead, launch delay and
       hold slack of every macro at FF, and the write and read setup at SS)
       and ``make hold-report`` (hold buffers at macro inputs)
   * - E1
     - serious
     - The change copied each new register's fan-in cone from the patched
       synthesis down to the ports, so the core reset was rebuilt as
       ``(rst_n | stage2) & ((stage2 & ~bist_active) | test_mode)``. In
       the functional and MBIST modes ``rst_n`` then reached the D pins of
       all 64 ``cap_table`` registers without the reset synchronizer, a
       path that release 1.1 blocks, and sign-off timed it as the worst
       setup path of the trial.
     - Logic of the patched synthesis that reaches an input port other than
       the clocks, with at most four inputs behind it (the core reset), is
       taken from the start layout's net of the same value or its inverse
       over the same inputs instead of being copied
       (``eco/netlist_patch.py``), so the new registers use the start
       layout's core reset nets; logic between registers is still copied,
       so that it can be placed and sized for the new registers (602 cells
       and 2 reused nets in run 27). The first version matched values
       alone, on 2,048 random words, and took a start net of the lanes'
       cycle counters that differs from the reset only in rare states;
       the first recording run's sign-off ``equiv`` found the 64 cap-table
       registers wrong, and the match now also needs equal inputs.
     - Run 27: sign-off ``crossings`` (13 of 13) and ``equiv`` of the
       change, and ``make equiv-final`` on its final netlist
   * - E2
     - serious
     - The copied reset cone added a load to the ``test_mode`` port buffer's
       net, which the repairs could not size, and three pins on it read
       325 to 333 ps of slew at SS against Liberty's 320 ps.
     - As E1; a start net that feeds more than one new load does so through
       a branch buffer of its own, so the start paths see one new load.
     - Run 27: sign-off ``electrical`` of the change
   * - E3
     - serious
     - The new registers were created without the escapes of the database's
       names (``u_in.cap_table[0][0]`` against ``u_sel.capacity\[0\]``),
       and the repair rounds read the start cells' names unescaped, so they
       saw no start cell and resized six start flops, and sign-off read 410
       nets of the trial without their wires (a false -19.3 ps of hold).
     - Every register name of the edits is escaped as the database holds it,
       and the repair rounds take the start cells' names from the start DEF
       as written. The change stops with an error if any start cell leaves
       its place.
     - Run 27: sign-off ``parasitics`` and ``frozen`` (placement) of the
       change
   * - E4
     - moderate
     - The frozen table's ``u_sel.entry_cap*`` also matched the 384
       registers ``u_sel.entry_capacity*``, so a move or a new clock of one
       of them would have passed.
     - The table lists every new sink and removed cell by name, written by
       ``eco/frozen_table.py`` from the change's edits, and the change's
       sign-off fails where the committed table differs from them.
     - Run 27: sign-off ``frozen`` (82 sinks, 9 tree cells and 197 removed
       cells allowed) and ``make eco-frozen-check``
   * - E5
     - moderate
     - The integration notes gave the chain lengths and inversions of
       release 1.1, while each new flop adds one inversion to its chain:
       the 18 chains of 799 flops gain three flops each and stop inverting.
     - The integration notes give the chains of release 1.2 from the trace
       of the change's final netlist.
     - Run 27: ``make scan-shift`` on the change's final netlist
   * - E6
     - minor
     - The plan's cell figures did not add up (82 + 597 + 150 is 829, not
       830) and its places and scan detours did not match the trial.
     - The plan's figures are taken from the run of the change.
     - Run 27: sign-off ``goals`` of the change (cells added, removed and
       moved)
   * - E7
     - serious
     - With the cap, the rank choice compared and selected in a chain of
       three 24-bit steps, and on the routed change the path from
       ``u_sel.capacity`` to ``u_sel.chosen_rank`` missed setup by 33 ps
       at SS. The start flops that launch it could not grow in place.
     - The RTL patch compares the four capacities pairwise, side by side,
       and picks the rank that beats every lower allowed rank and ties or
       beats every higher one (section Capacity of the specification is
       unchanged).
     - Run 27: sign-off ``slack`` of the change; the bench's tie cases
       (``edges``) and the capped ranks of ``ordering``
   * - E8
     - serious
     - On a routed trial of the change, the new leaf buffers hung on a
       level-7 tree net with their wires (7.8 fF more), and a new scan flop
       took its link from a QR engine flop's data output (1.9 fF more). The
       start path from ``stage_x[2][6]`` to ``stage_y[3][20]`` launched
       11.8 ps later and its first stage took 13.8 ps longer: -12.2 ps in
       the repairs' view, which the repairs could not mend since start
       cells keep their size (sign-off read +0.1 ps).
     - One small tap buffer per tree net feeds the new leaf buffers; a scan
       link that also carries data feeds the new flop through a buffer
       beside its driver; start cells of the data path on a path that
       still misses are swapped to a lower threshold in place, and the
       repairs aim at 10 ps (floorplan and clocking guide, Rank cap change).
     - Run 27: sign-off ``slack`` and ``frozen`` of the change, and the
       change's flow gate
   * - E9
     - serious
     - On the layout of run 29, the branch buffer that feeds the new loads
       of the ``rst_n`` port net stood beside the port buffer and drove
       five new cells 160 um away, and the router wired the start net
       again on M5 (172 um) where the start layout had it on M7 (159 um).
       Sign-off read 351.5 ps of slew at SS on the new loads and 323.7 ps
       at a start pin of that net, against Liberty's 320 ps. The repairs
       read the branch net within the limit.
     - The branch buffer sits at the start net's cell nearest the new
       loads, and a touched start net that keeps every start pin keeps its
       wires (floorplan and clocking guide, Rank cap change).
     - Run 30: sign-off ``electrical`` of the change
   * - E10
     - serious
     - On the layout of run 29, two new registers 20 and 22 um from the
       queue gate ``clockgate$_32``, which drives its 20 registers with no
       buffer below it and cannot grow in place, added 23 um of wire to its
       net; its clock pins read up to 73.7 ps at SS against the
       constraints' 70 ps clock-path limit (``make clock-report``).
     - A gated register beyond ``PSU_LEAF_REACH`` (12 um) of its gate's
       leaf driver hangs on a new leaf buffer beside the driver.
     - Run 30: ``make clock-report`` of the change (65.0 ps at SS). In run
       30 every gated register landed within 12 um of its gate, so the
       rule added no buffer there; trial 30t ran the change stage with a
       reach of 5 um to exercise it (run record)
   * - M1
     - serious
     - A run has finished, so the run bit is 1, and ``rst_n`` is held low
       and released. The run synchronizer takes the ``rst_n`` pin as its
       clear and the start detector's reference is set by the core reset,
       so when the run synchronizer leaves its clear one edge after the
       reset synchronizer, the reference loads a run bit of 0 and the next
       edge sees a rising run bit. March C- runs for 12.5 us, the first beat
       taken after the release is lost, and MBIST_STATUS shows a run that
       was never requested. A zero-delay simulation of the block cannot
       show it.
     - The start detector keeps its reference set for three cycles after
       the core reset ends. The ``rst_n`` bound puts the run synchronizer's
       release at most two edges after the reset synchronizer's.
     - Unit test ``tb_psu_run_start`` (``make eco-mutant-units``), which
       releases the run synchronizer's clear 0, 1 and 2 edges late: it
       fails at 1 and 2 without the mend
   * - M2
     - moderate
     - A run with a faulty macro ends, MBIST_STATUS is loaded, and ``rst_n``
       falls within the two ``tck`` edges before the capture. The core
       reset clears done and every fail flag at the next ``clk`` edge while
       the synchronized done still reads 1, so the capture gives done with
       the faulty macro's bit clear.
     - Only the start of a run clears the fail flags. Done 0 masks them, so
       MBIST_STATUS still reads 0 after ``rst_n``.
     - The bench's ``mbist`` run with faulty macro 16, which captures the
       status about 30 ns and about 5 ns after a fall of ``rst_n``; unit
       test ``tb_psu_sram`` on the patched RTL
   * - M3
     - moderate
     - With ``test_mode`` high (scan capture) a 0-to-1 change of the run
       bit starts the controller, which runs to the end with every wrapper
       deselected and sets done with no fail bit, so MBIST_STATUS reads
       "all 24 macros pass" for macros that were never tested.
     - ``test_mode`` high stops a run and blocks its start; a run bit that
       rose while it was high starts nothing when it falls.
     - The bench's ``mbist`` run, which requests a run in scan capture
       mode and then lowers ``test_mode`` with the run bit at 1; unit test
       ``tb_psu_run_start``
