Function and crossing checks at two lanes
=========================================

The sign-off command ran its function checks on commit 28780a6 and its crossing check on the
final layout of run 18 (commit f73bb69). No whole sign-off run was made at 2 lanes.

Function
--------

``signoff run --only lock,design,bench,coverage,mutants -j 4``::

   PASS  bench      bench_ue_cycles 12288 (at most 12,288)
   PASS  coverage   99.19% of lines, 99.08% of branches
   FAIL  mutants    all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
                    control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

At 4 lanes the draw gave 86.7% (run 17). The 2-lane netlist gives another draw, and five mutants
survive. Each was traced through the RTL and run on the mutant netlist against extra seeds of the
ordering, backpressure, reset, malformed and edges runs, and none changes a record, a handshake or
a cycle that the specification fixes:

* 3 (``psu_seq`` ``lane_idle``) and 28 (``psu_sel`` ``take_group`` in RANK) act only when a lane
  idles or a group waits at the rank step, which never happens at 2 lanes, since a sounding fills
  32 batches exactly and the selector needs about 112 of every 384 cycles.
* 9 moves the QR start of lane 1 two cycles earlier; the QR waits for its ring phase, which is the
  same in both cases.
* 14 reads a basis-store macro in idle cycles; a read never meets a write, and the held word is
  used only after a real read.
* 6 raises ``ch_tready`` one cycle earlier after a 1- or 2-beat sounding, into a page that is
  really free; the interface allows both timings.

The command's equivalence proofs of all five ran out of their 20 s limit undecided. The edges case
gained one sounding, a rank-3 near-tie of the SRS choice, which caught one survivor of the first
draw (24 of 30 before). The miss is listed as ``psu:mutants:all`` in ``signoff/pending``.

Crossings
---------

``signoff run --only crossings -j 2`` on the 2-lane final layout::

   PASS  crossings    13 of 13 items passed, 137 s

Before the reset change of commit a3ac873, run 17 failed ``reset/rst_n`` in the mbist mode with
2,736 registers. A trace of the 4-lane final netlist under the mbist case analysis found the path
``rst_n`` -> input buffer -> inverter -> ``OA222x2`` pin C1 -> core reset -> ``check_late`` of
every SRAM wrapper. The OA222 was synthesis's form of ``test_mode ? rst_n : rst_sync_stage2`` with
the consensus term ``(~rst_n + ~stage2)``, whose pin stays sensitive to ``rst_n`` with
``test_mode`` low. In the func mode the BIST flags hold ``check_late``'s data constant, so only the
mbist mode saw it. The reset is now ``rst_sync_stage2 | (test_mode & rst_n)``, equal in every
reachable state because a low ``rst_n`` clears stage 2 at once. ``rst_n`` then reaches only the
four synchronizer flops, and the ``gated_by`` listing was dropped.
