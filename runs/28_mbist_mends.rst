Release 1.2 with the MBIST mends
================================

Run 28 lays out release 1.2 again, now with three mends of the MBIST start and status logic on
top of the rank cap (design review, rows M1 to M3; ``eco/mbist.patch``). The start layout is
release 1.1 as before, and every layout here was made at 8 threads. This record replaces run 27
as the layout of release 1.2; the scripts of run 27 run unchanged inside it. Release 1.2 is
signed off at commit f6112f2 by the release run at the end of this record.

Start layout
------------

The machine was new. ``make final`` rebuilt release 1.1 from the committed files in an empty
build folder, and its final DEF was byte for byte run 26's (SHA-256 ``158b9a94b4e25d84...``).
Sign-off's extraction of that layout took 901 s at 8 jobs.

Mends and tests
---------------

================================  ==========================================  ===================================
Fault                             Mend                                        Test, before and after the mend
================================  ==========================================  ===================================
Run started after ``rst_n`` when  Start detector's reference held set for     ``tb_psu_run_start``: fails at a
the run synchronizer leaves its   three cycles after the core reset           skew of 1 and 2 edges without the
clear an edge late                (``settle_count``)                          hold, and at 2 with a one-cycle
                                                                              hold; passes with the mend
Status read across a fall of      Fail flags cleared only by the start of a   Bench run ``mbist``: 4 errors
``rst_n`` gives done with the     run                                         without the mends (done 1 with
fail bits cleared                                                             fail bits 000000 at 30.2 and
                                                                              5.0 ns), BENCH PASS with them
Run requested with ``test_mode``  ``test_mode`` stops a run and blocks its    Same run: done 1 after the request
high reports a passing run        start                                       and after ``test_mode`` falls
                                                                              without the mends, 0 with them
================================  ==========================================  ===================================

On the patched RTL the bench's twelve runs pass, ``make eco-mutant-units`` passes with the MBIST
unit tests (through ``eco/unit.patch``), and sign-off's ``coverage`` and ``mutants`` pass
(``--only coverage,mutants``, 505 s at 4 jobs) with survivors 3, 9, 28 and 101.

Netlist patch
-------------

Seven MBIST registers gain a synchronous reset, and synthesis names them after the kind of flop
(``u_mbist.state[0]$_SDFFE_PP0P_`` for ``$_DFFE_PP_``). The netlist patch failed on them as
removed registers, so it now pairs them by the rest of the name and keeps the start names. The
comparison then found 84 new registers and 35 changed inputs, and took 756 cells into the cones
and 352 out, the old cones of the 24 fail flags and the controller among them. The plan's goals
became 1,479 cells added and 528 removed (1.5 times the estimates of 986 and 352).

eqcheck ended INCONCLUSIVE after 1,089 s on the first layout: its hints named the seven registers
by their synthesized names. With the hints renamed to the start names
(``tools/rename_hints.py``) it proved the final netlist EQUIVALENT to the patched RTL in 29 s.

Trials
------

=====  ===========================================  ================  ===============  ============
Trial  Change                                       Flow gate         Sign-off         Outcome
                                                    SS setup / FF
                                                    hold ps
=====  ===========================================  ================  ===============  ============
28a    run 27's scripts with the MBIST mends,       +1.6 / +2.3       setup -2.3 ps    not kept
       repairs aiming at 10 ps                                        (func, mbist)
28b    repairs aiming at 20 ps                      -6.8 / +1.6;      not run          not kept
                                                    hold -1.4 at SS
28c    28a and a last step of threshold swaps on    +1.6 / +2.3       setup +13.5 ps,  kept
       sign-off's extraction (12 cells)                               hold +0.8 ps
=====  ===========================================  ================  ===============  ============

28a failed sign-off's ``slack`` on one start path in func and mbist at SS::

   fail setup/func/SS: -0.002283 ns (at least 0), u_rst_sync.rst_sync_stage2$_DFF_PN0_/QN to
   u_ctb.g_page[1].g_macro[1].u_sram.request_ce$_DFF_P_/D; 1 of 54963 endpoints miss

The path runs from the core reset synchronizer through the reset buffer tree into an SRAM
wrapper's request register. Its first net, the output of the AOI21 that joins the core reset and
BIST select, now also feeds the new cones through a branch buffer and was wired again. Timed in
the router with sign-off's own extraction and constraints, the path met by 19.4 ps; OpenROAD, on
the same files, gave sign-off's -2.28 ps. The router's engine put the slew at the AOI21 output at
32.9 ps and OpenROAD at 84.4 ps, so the next inverter took 54.8 ps against 75.4 ps.

A higher aim for the repairs (28b) swapped 2,350 start cells and moved the gate's worst paths to a
pass-through output (``ant_out_data[178]``, -6.8 ps) and a scan link at SS (-1.4 ps of hold),
so it was dropped. 28c keeps 28a's layout and adds a last step: sign-off extracts the layout of
the last repair round, OpenROAD times it, and the data cells of paths within 3 ps of a miss move
one threshold step lower (12 cells, none taken back for hold). The wires stay as routed.

Layout 28c
----------

Sign-off's ``slack``, ``frozen`` and ``equiv`` on the final layout
(``--only slack,frozen,equiv``, 875 s at 6 jobs)::

   PASS  equiv        6 of 6 items passed, 134 s
   PASS  frozen       9 of 9 items passed, 208 s
   PASS  slack        84 of 84 items passed, 875 s
   figures: period_ns=0.8138 setup_slack_ns=0.013486 hold_slack_ns=0.000795

==============================  =================  =================
Figure                          Run 27 (27e)       Run 28 (28c)
==============================  =================  =================
Setup at SS by sign-off         +3.1 ps            +13.5 ps
Hold at FF by sign-off          +0.6 ps            +0.8 ps
Flow gate, setup SS / hold FF   +1.2 / +1.0 ps     +1.6 / +2.3 ps
Cells added                     912                1,282
Cells removed                   197                352
Cells resized in place          410                599
Cells moved                     0                  0
Nets rerouted                   2,782              4,886
Scan chains                     32 of 802          30 of 802, 2 of 803
==============================  =================  =================

The 1,282 cells are 84 registers, 756 cone cells, 261 branch buffers, 72 scan link buffers,
13 clock taps and leaf buffers, 90 slew and setup buffers, 5 hold buffers and one inverter. The
599 resized cells are threshold swaps (371 RVT to LVT, 224 LVT to SLVT, 4 RVT to SLVT).

Sign-off runs
-------------

The sign-off runs were made in a clone of the repository under ``/var/cache`` with HOME unset and
an empty build folder. The clone was made at commit 236b7f1 and brought forward by ``git pull``
between runs, and make redid only the stages whose inputs changed in content. Its ``make signoff
SIGNOFF_JOBS=8`` rebuilt release 1.1 (final DEF again ``158b9a94b4e25d84...``) and its part for
release 1.1 passed under ``--release`` in 91.5 minutes, with every own check passing::

   signoff-run: SIGNOFF PASS psu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable outside the project's workspace; ``signoff lock`` in the working
checkout gives ``LOCK PASS``. The change's part of that make stopped at once, since sign-off
refuses ``--record`` under ``--release``::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The recording run followed in the same clone at commit 95ea98e (``make eco-signoff
SIGNOFF_FLAGS=--record``, 94 minutes with its own checks) on layout 28c, whose final DEF there was
byte for byte the working checkout's (SHA-256 ``ccd0d6b4fc6f0b83...``)::

   SIGNOFF PASS psu_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: bench_ue_cycles=12288 synth_cells=91828 die_area_um2=66824 core_area_um2=66074
   cell_area_um2=17792 wire_length_um=1.7195e+06 power_mw=68.954 period_ns=0.8138
   setup_slack_ns=0.013486 hold_slack_ns=0.000795 timed_endpoints=2.4852e+05 exceptions=19
   excepted_endpoints=816 max_delays_ns=12.358

Its own checks passed: the frozen table matched the edits, ``check_final`` (utilization 62.0%,
SLVT 2.4% of 119,355 cells), ``clock-report``, ``hold-report`` (2,240 hold buffers),
``power-report`` (68.95 mW; worst drop VDD 1.03% at (238.8, 179.6) um and VSS 1.02% at
(274.3, 182.5) um, 1.29% and 1.28% at 1.25 times), ``views-check``, ``equiv-final``, the flow
gate, ``reset-x``, ``scan-shift`` and ``mbist-gate``. The abstract comparison in that run read
the change's abstract against itself: the flow exports its views folder with ``?=``, so the
change's make took release 1.1's folder from the environment and wrote the change's views over
release 1.1's. The change's make now names its own views folder and bump map, and the release
run below rebuilt release 1.1's views first.

Release run (commit f6112f2, in the same clone): release 1.1's views were rebuilt with ``make
views``, then ``make eco-signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` ran in 88 minutes::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS psu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   abstract-compare: reference build/psu/views/psu.lef: MACRO psu, 1450 pins, 1568 pin shapes
   abstract-compare: candidate build/eco/views/psu.lef: MACRO psu, 1450 pins, 1568 pin shapes
   abstract-compare: PASS, outline and pins as in the reference
   eco-signoff: the command and every own check passed

The figures equal the recording run's (setup +13.5 ps at SS, hold +0.8 ps at FF, 68.95 mW,
17,792.5 um2), and every own check passed again: frozen table, ``check_final``, ``clock-report``,
``hold-report`` (2,240), ``power-report``, ``views-check`` on the change's own views,
``equiv-final``, the flow gate, ``reset-x``, ``scan-shift``, ``mbist-gate``, the abstract against
release 1.1's and the bump map.

Not checked in this run: ``make test`` from an empty build folder, and with it the time of the
change's part of CI.
