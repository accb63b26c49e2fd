Second whole sign-off run
=========================

``make signoff-run SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record`` ran the whole sign-off on the final
layout of run 14c (commit af1ba9b: slew repair, two ECO rounds, buffered SRAM clock gates) with the
configuration of commit 005aaad (``ch_tuser[7:6]`` allowed as unread, ``u_mbist.bist_active``
under ``gated_by`` of the reset crossing). It took 124 minutes at ``-j 6``.

Result
------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 35 s
   PASS  design       14 of 14 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 76 s
   PASS  bench        16 of 16 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 245 s
   PASS  grid         7 of 7 items passed, 693 s
   PASS  placement    4 of 4 items passed, 1246 s
   PASS  gatesim      24 of 24 items passed, 1687 s
   PASS  lvs          7 of 7 items passed, 1819 s
   PASS  rtl          7 of 7 items passed, 1885 s
   PASS  macros       7 of 7 items passed, 2117 s
   FAIL  crossings    12 of 13 items passed, 2213 s
   PASS  parasitics   3 of 3 items passed, 2364 s
   PASS  electrical   25 of 25 items passed, 2365 s
   PASS  slack        84 of 84 items passed, 2384 s
   PASS  power        4 of 4 items passed, 2384 s
   PASS  corners      17 of 17 items passed, 2386 s
   PASS  ir           2 of 2 items passed, 2809 s
   PASS  drc          3 of 3 items passed, 2882 s
   PASS  mutants      2 of 2 items passed, 2976 s
   PASS  exceptions   3 of 3 items passed, 6786 s
   PASS  clocks       32 of 32 items passed, 6789 s
   PASS  constrained  33 of 33 items passed, 6789 s
   PASS  sdc          39 of 39 items passed, 6790 s
   PASS  routing      5 of 5 items passed, 7422 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL psu (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

The fixes of run 16 hold: ``structure`` and ``electrical`` pass, and ``record`` wrote its 14
figures to ``runs/signoff.csv``. The main figures: setup slack +15.5 ps and hold slack +1.5 ps over
every mode and corner, 109.22 mW on the workload, 1.00% of static drop (6.99 mV), clock skew
67.0 ps, port-register skew 35.5 ps, 165,430 placed cells. ``make power-report`` on this run gives
the drop per rail: VDD 1.00% at (269.4, 6.8) um and VSS 0.90% at (231.7, 18.9) um, both on M1.

The row for the crossing item was added to ``signoff/pending`` while the run was going, after it
had read the list, so the verdict is FAIL rather than OPEN.

The reset crossing in the mbist mode
------------------------------------

The crossing check follows ``rst_n`` into every register that the synchronized core reset clears,
takes each such register as the first stage of a reset synchronizer, and asks that the logic to
the next register be gated only by resets, static signals and the names under ``gated_by``. In the
functional mode that holds, since the BIST select is constant there. In the mbist mode the BIST
controller and the wrappers' compare logic are live, and 2,736 registers fail. Each listing tried
moved the failure to the next signal without lowering the count:

==========================================================================  ================================================================
``gated_by`` (run)                                                          First failure and count
==========================================================================  ================================================================
``u_mbist.bist_active`` (this run)                                          ``check_late`` to ``fail`` takes ``slice_mismatch``; 2,736
``u_mbist.*`` and the wrappers' ``slice_mismatch`` (``--only crossings``)   ``u_mbist.bist_active`` must feed one flop alone; 2,712
``u_mbist.bist_active`` and the wrappers' ``slice_mismatch`` (``--only``)   ``check_late`` to ``fail`` takes ``u_mbist.bist_clear``; 2,736
==========================================================================  ================================================================

A scratch build that reset the run-bit synchronizer from the synchronized reset instead of
``rst_n`` gave the same failure, so that synchronizer is not the cause, and the change was not
kept. The item stays open in ``signoff/pending`` with this figure. Listing every BIST register as a
gate would silence the check without a reason that holds for each, so it was not done.

Not checked
-----------

A whole run of the landed commit was not made. The commits after af1ba9b change documents, run
records, ``signoff/pending`` and the Makefile's sign-off target, not the design, the flow or the
sign-off configuration.
