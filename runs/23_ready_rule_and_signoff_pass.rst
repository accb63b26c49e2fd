Ready rule between packets and the first SIGNOFF PASS
====================================================

Run 22 ended SIGNOFF OPEN on the mutant score alone: 25 of 30 mutants of the whole design were
caught, against 26. This run made no change to the RTL, the constraints or the layout flow. It
changed the interface specification and the top-level bench (commit 90f8370) and ran
``make signoff`` on the final layout of run 22, which the flow reproduced from its stamps without
running a layout stage again.

Survivor 6
----------

Survivor 6 holds bit 1 of ``~page_take`` at 1 in ``u_in.page_available``. The channel input then
stops masking page 1 in the cycle after the page is taken, before the corner-turn buffer shows it
busy. The page choice reads bit 0 alone, so the only effect is on the registered ``ch_tready``.
After a malformed sounding of one or two beats that took the last free page, ``ch_tready`` rises
in the second or first cycle after the sounding's last beat instead of the third. The page is free
by then in both designs, so no beat or record differs.

The interface specification only said when ``ch_tready`` must be low, so the bench could not tell
the two apart. The specification (Daegu-PSU interface specification, section Streams) now gives
the ready rule between packets as the design has always behaved:

- between packets ``ch_tready`` is registered: it is high in a cycle exactly when, counting the
  beat accepted in the cycle before, a page is free and fewer than four soundings wait;
- a sounding holds a page from the cycle in which its first beat is accepted;
- a malformed sounding holds it through the cycle after the beat that ends it;
- a complete sounding holds it at least (64 / LANES - 1) x 384 cycles after its last beat, and
  releases it before its record's first beat is offered.

The Daegu-PSU specification, section Corner-turn buffer, says the same about the release of a
malformed sounding's page. The bench now counts, from the ports alone, the pages that soundings
hold and the soundings whose record has not left. In every cycle between packets where that count
is certain, it checks ``ch_tready`` against the rule. The check stands down while ``rst_n`` is
low, and while MBIST may hold the core: from any write of 1 to the run bit until ``rst_n`` falls
with no such write going. It starts again once ``ch_tready`` is high. A run in which the check
never acted fails.

The first version stood down only in the bench's own MBIST windows, and ``test=tap`` failed on
the original design: its resets in each cycle of the run-bit transfer let MBIST start briefly
without such a window. The stand-down was then widened to the design-for-test guide's rule above.

The check acted in 6,120 to 42,248 cycles a run over the twelve runs. With survivor 6 built by
hand into a copy of the RTL, ``test=malformed`` failed::

   ERROR at 1381.0 ns, cycle 1697: ch_tready is 1 between packets, expected 0 (3 soundings outstanding)
   ERROR at 21654.4 ns, cycle 26603: ch_tready is 1 between packets, expected 0 (3 soundings outstanding)

and ``test=workload``, ``ordering``, ``backpressure``, ``edges`` and ``reset`` passed on it. On
the original RTL all twelve runs passed.

``signoff run --only bench,coverage,mutants`` then caught mutant 6 in ``test=malformed``:
86.7% (26 of 30) of all mutants and 95% (19 of 20) of control. It asked for the
``psu:mutants:all`` row to be removed, and ``signoff/pending`` is now empty. The survivors are
3, 9, 14 and 28 of the whole draw and 101 of the control draw. The reasons that the run 19 and
run 22 records give for 3, 9, 14 and 28 still stand; the bench does not catch them.

Sign-off
--------

``make signoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record MBIST_GATE_JOBS=4`` at commit 90f8370
(70 minutes, 67 of them in the command)::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        84 of 84 items passed
   PASS  clocks       32 of 32 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS psu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: the command and every own check passed

The layout is the one of run 22, so its figures are the same: setup +13.0 ps at SS in func,
capture and mbist (shift +545.4 ps), hold +6.4 ps at FF in every mode, power 70.68 mW, static
drop 0.92% on VDD. The own checks ran again on it: flow gate, floorplan rules, clock report, hold
report, power report, views check, equivalence (EQUIVALENT in 17 s), four-state reset, scan shift
through 32 chains, and MBIST through the TAP (32 simulations). Each passed.

The command's figures went to ``runs/signoff.csv`` with ``--record``, unchanged from run 22.

Still open
----------

Global route still ends 203 tracks over its adjusted capacity. The own clock report still reads
61.9 ps of slew at TT on two clock pins of corner-turn macro 2 of page 0. The SRAM model still
has a typical view only.
