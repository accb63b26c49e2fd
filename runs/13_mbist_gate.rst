MBIST netlist simulation
========================

``make mbist-gate`` runs the memory BIST of a netlist of ``psu`` through the TAP alone, in the
four-state simulator. It takes the final netlist by default (``build/psu/9_final.v``), and
``MBIST_GATE_NETLIST`` can name any other. The netlist is no prerequisite of the target, so the
check never starts the layout flow, and a missing netlist fails it. The same run also covers the
reset check and the scan shift simulation on the same netlist, which now both take their netlist
from a variable (``RESET_X_NETLIST``, ``SCAN_NETLIST``).

How the check works
-------------------

``tests/gate/mbist_gate_tb.sv`` runs ``clk`` at 813.8 ps and ``tck`` at 20 ns, with ``tck`` started
at an odd phase (7.3 ns). Both resets are asserted at time zero from an unknown start and released
after their minimum lengths (``rst_n`` after 8 ``clk`` cycles, ``trst_n`` after 40 ns), with
``test_mode`` and ``scan_en`` low and every other input defined. From then on the bench acts only
through ``tms`` and ``tdi``:

1. It reads IDCODE as selected by the reset, then loads ``0001`` and reads it again. Both must
   give ``0x1D5C0001``, and every Capture-IR must give ``0101``.
2. It writes 0 and then 1 into MBIST_CTRL, and checks that each capture gave the run bit as it
   stood before. The run starts at the Update-DR of the second write.
3. It loads MBIST_STATUS and reads its 25 bits back to back until bit 0 is 1. Every read with
   done at 0 must give fail bits of zero. The first read with done at 1 must give exactly the
   expected fail bits, and a second read must give the same.
4. It writes 0 into MBIST_CTRL and reads IDCODE once more.

``tdo`` is sampled on the rising edge of ``tck`` in every shift state, and an unknown value there
fails the run, as does ``tdo_en`` other than 1 in a shift state and 0 outside one. The run length is
taken from ``ch_tready``, which is low while the core is held for MBIST. The bench counts ``clk``
cycles from the Update-DR that set the run bit to the rise of ``ch_tready``, and requires at least
the 15,360 March operations between its fall and rise. The cell models are the kit's RVT models,
copied with their LVT and SLVT names by ``tests/gate/scan_cells.py``, and the macros run on the
project's model.

Three cases are run:

==============  ====================================================================  ==============
Case            Fault                                                                 Fail bits
==============  ====================================================================  ==============
``good``        none                                                                  ``000000``
``group0``      corner-turn page 0 macro 3, bit 77 of address 128 stuck at 1          ``000008``
``store_last``  basis store bank 2 depth 1, bit 0 of address 255 read as 1 on the     ``200000``
                last read of the run only
==============  ====================================================================  ==============

``group0`` uses the fault plusargs of the macro model. ``store_last`` covers row R12 of the
design review, a fail flag that is set in the last compare of the run, close to the rise of done.
``tests/gate/mbist_gate_probe.sv`` is bound into every macro model. In the chosen macro it counts
the reads of address 255 from the start of the run and switches the stuck bit on after the ninth,
so that only the tenth and last read sees it. March C- reads that address once in each of the five
reading elements of both backgrounds. The bench then checks that the faulted read was the last
read of that macro in the run. One status read takes 30 ``tck`` cycles from capture to capture, so
``store_last`` is run 30 times, each time with the polling delayed by one more ``tck`` cycle
(``+poll_phase``). Across the 30 runs a capture falls on every ``tck`` edge after done rises.

``tests/gate/run_mbist_gate.py`` runs the 32 simulations, two at a time with one simulator thread
each, because each simulation was seen to keep a second thread busy. It reports each run as it
ends and fails on a missing file, a simulator exit other than 0, a time-out (600 s for each run by
default), a missing verdict or result line, any error line, or fail bits other than the expected
ones, which it checks again from the bench's result line.

Results
-------

The checks were run on two netlists, each copied to ``build/gates/netlists`` first so that the
layout runs going on beside could not change it:

* the placed netlist that ``flow/netlist.tcl`` had written (``build/psu/4_place.v``, SHA-256
  beginning ``fbcca97c``). It predates the sliced BIST compare of run 12 and has no
  ``slice_mismatch`` or ``check_late`` flops, so its groups drain for four cycles.
* the final netlist that ``flow/final.tcl`` wrote from the ECO database (``build/psu/9_final.v``,
  SHA-256 beginning ``e4ff07da``), with the sliced compare.

Both are without tap and fill cells.

======================================  ========================  ========================
Item                                    Placement                 Final
======================================  ========================  ========================
Cells, without the 24 macros            148,998                   165,898
IDCODE, after reset, loaded, after run  ``0x1D5C0001``            ``0x1D5C0001``
``good``                                fail bits ``000000``      fail bits ``000000``
``group0``                              fail bits ``000008``      fail bits ``000008``
``store_last``, 30 polling phases       ``200000`` in each        ``200000`` in each
Run, run bit to ``ch_tready`` rise      15,376 cycles             15,379 cycles (12.52 µs)
``ch_tready`` low                       15,373 cycles             15,376 cycles
Last capture without done               cycle 15,421              cycle 15,421
First capture with done                 cycle 15,446              cycle 15,446
One simulation                          6 to 9 s                  6 to 8 s
``make mbist-gate``, 32 simulations     99 s                      118 s
``make reset-x``                        pass, 1 s                 pass, 1 s
``make scan-shift``                     pass, 38,261 bits, 5 s    pass, 38,611 bits, 5 s
======================================  ========================  ========================

Cycles count from the Update-DR that set the run bit. The final run is three cycles longer than
the placed one, one more drain cycle after each of the three groups, and agrees with three groups
of 5,120 operations and five drain cycles after each (15,375 cycles). ``reset-x`` found no unknown
value in its 200 cycles on either netlist, and ``scan-shift`` traced 32 chains of 1,140 and 1,141
flops in the final netlist and shifted every one without a mismatch. The runner's summary for
``store_last`` on the final netlist reads::

    store_last: 30 polling phases, last capture without done at cycle 15421, first with done at 15446, 25 cycles apart
    mbist-gate: PASS, 32 simulations in 118 s

The two captures are one ``tck`` cycle apart, so in one phase the capture fell on the first
``tck`` edge with done visible, and it read the fail bit of macro 21 together with done. The fail
bits are therefore final before done reaches the TAP.

The commands were (with ``4_place`` in place of ``9_final`` for the placed netlist)::

    make mbist-gate MBIST_GATE_NETLIST=build/gates/netlists/9_final.v
    make reset-x RESET_X_NETLIST=build/gates/netlists/9_final.v RESET_X_DIR=build/gates/reset_x/9_final
    make scan-shift SCAN_NETLIST=build/gates/netlists/9_final.v SCAN_DIR=build/gates/scan_shift/9_final

Failing runs
------------

Each failure was provoked once on purpose, and each stopped ``make`` with an error:

======================================================  ===============================================
Input                                                   Result
======================================================  ===============================================
``MBIST_GATE_ARGS="--cases group0 --expect group0=4"``  ``fail bits 000008, expected 000010``, exit 1
A copy of the netlist with the ``tdo`` driver cut       ``tdo is z when sampled``, 20 errors, exit 1
``MBIST_GATE_ARGS="--cases good --timeout 2"``          ``good FAIL in 2 s: no result after 2 s``
No netlist (before the flow wrote ``9_final.v``)        ``missing or empty build/psu/9_final.v``
``RESET_X_ARGS=+reset=x`` on the placed netlist         600 unknown values, exit 1
======================================================  ===============================================

The cut ``tdo`` was made by renaming the output net of the cell that drives ``tdo`` in a copy of
the placed netlist (``build/gates/netlists/broken_tdo.v``).

Not checked
-----------

The simulation runs without timing, so setup and hold at speed, the crossings of
the run bit and of done, and the recovery of the resets are left to static timing and the
crossings check. Only stuck-at-1 bits on the read path of the model were injected, in two macros
of the 24. Each fault exercises one slice compare of one wrapper, so a broken compare elsewhere
would show only as a missing fail bit for a fault placed there. A new run started during a run,
``rst_n`` during a run and ``trst_n`` during a run are covered by the top-level testbench on RTL
and on the synthesized netlist, not here. The checks must be run again
on every new final netlist.
