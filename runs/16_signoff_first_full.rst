First whole sign-off run
========================

``make signoff-run`` ran ``signoff run signoff/psu.toml -j 4`` on the final layout of run 14b
(commit 3cd3e2b, outline 400.14 x 200.07 um, 174,642 cells with taps). It is the first run of every
check on a routed design in all four modes. It took 138 minutes, with at most about 23 GB of the
machine's memory in use. Most of the time went to the timing audits at SS, one session a mode on one
thread each, of 44 to 50 minutes, two at a time.

Result
------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 35 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 71 s
   FAIL  structure    5 of 6 items passed, 78 s
   PASS  placement    4 of 4 items passed, 169 s
   PASS  grid         7 of 7 items passed, 273 s
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  lvs          7 of 7 items passed, 549 s
   PASS  bench        16 of 16 items passed, 649 s
   PASS  macros       7 of 7 items passed, 744 s
   FAIL  crossings    12 of 14 items passed, 898 s
   PASS  coverage     3 of 3 items passed, 921 s
   PASS  rtl          7 of 7 items passed, 1866 s
   PASS  power        4 of 4 items passed, 2126 s
   PASS  parasitics   3 of 3 items passed, 2422 s
   FAIL  electrical   21 of 25 items passed, 2422 s
   PASS  slack        84 of 84 items passed, 2431 s
   PASS  corners      17 of 17 items passed, 2431 s
   PASS  ir           2 of 2 items passed, 2645 s
   PASS  gatesim      24 of 24 items passed, 2871 s
   PASS  drc          3 of 3 items passed, 5578 s
   PASS  mutants      2 of 2 items passed, 5988 s
   PASS  exceptions   3 of 3 items passed, 7952 s
   PASS  constrained  33 of 33 items passed, 7953 s
   PASS  clocks       32 of 32 items passed, 7953 s
   PASS  sdc          39 of 39 items passed, 7955 s
   PASS  routing      5 of 5 items passed, 8266 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL psu (not signed off): 25 passed; failed: structure, crossings, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Failures and fixes
------------------

``structure``: ``ch_tuser[6]`` and ``ch_tuser[7]`` are read by no logic. The specification
reserves them as zero, so they are listed under ``[[allow]]`` with that reason.

``crossings``: in the mbist mode, ``rst_n`` reaches the functional core through logic that also
takes ``u_mbist.bist_active``, since BIST holds the core in reset. That register is now named
under ``gated_by`` of the reset crossing. The second entry for ``rst_n`` (scheme other, in the
scan modes) matched nothing, because ``rst_n`` is held at 1 there, and was removed.

``electrical``: two pins of one input path were over the slew limit at SS::

   fail slew/func/SS: 2 pins over; worst _180941_/A3 0.3208 ns (at most 0.32), _180941_/A2 0.3208 ns (at most 0.32)

An input buffer at the north edge drove a 75 um wire to the stage's gate in a channel of the
corner-turn field. The ECO now repairs slew with a 10% margin. In its first round that made the
path faster, and hold at FF fell to -14.6 ps on ``u_in.wr_data[126]``, because the changed nets
are only estimated while the ECO repairs. A second ECO round on its own extraction repairs it, and
the flow gate reads +2.3 ps of hold.

``record``: the run had no row in ``runs/signoff.csv`` to compare with. The next run is made with
``--record`` (``make signoff-run SIGNOFF_RECORD=--record``), and the file is committed.

The ``clocks`` check passed, but the project's clock report found 22 of the 24 SRAM clock gates
with 68 to 132 ps of slew at their clock pins at the typical corner, against the kit's 60 ps. The
tree stage now gives each gate more than 20 um from its driver a buffer half way along the wire,
and the worst clock pin is then at 56.8 ps.

The main figures of the run: setup slack +10.2 ps, hold slack +5.9 ps over every mode and corner,
power 110.47 mW on the workload, 346,530 timed endpoints, and 6,144 cycles a UE.

The layout with these fixes (run 14c, commit af1ba9b) gives in the flow gate +4.0 ps of setup at SS
and +2.3 ps of hold at FF in every mode, no router marker, 63.6% utilization and 8.0% SLVT cells.
The final netlist is proved equal to the RTL, and the MBIST, reset and scan netlist checks pass on
it.

Not checked
-----------

The run judged the layout of 3cd3e2b. The fixes above were checked by the flow gate, the clock
report and the gate-level checks on the new final layout, not by this run.
