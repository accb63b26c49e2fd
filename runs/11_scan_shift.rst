Scan shift simulation
=====================

``make scan-shift`` simulates the placed netlist in shift mode and checks every chain from
``scan_in`` to ``scan_out``. It takes the netlist that ``flow/netlist.tcl`` writes from the
placement (``build/psu/4_place.v``, without tap cells), and ``SCAN_NETLIST`` can name any later
netlist of the block. The simulator and its options are in ``tools/``.

How the check works
-------------------

The chains are not taken from the stitching report. ``tests/gate/scan_trace.py`` traces each chain
in the netlist itself, from ``scan_in[i]`` through the input buffer, each scan flop from ``SI`` to
``QN`` and every buffer or inverter that placement repair put on the links, to the output buffer
that drives ``scan_out[i]``. The trace fails when a link reaches no scan input or more than one,
when chain i ends at any port other than ``scan_out[i]``, when a flop is reached twice, when a scan
flop is on no chain, or when the chain lengths differ by more than one flop. Otherwise it writes
the length and the polarity of every chain into an include file for the bench. Every scan flop
counts as one inversion, because the kit's scan flop has only ``QN``, and so does every inverter
on a link.

``tests/gate/scan_shift_tb.sv`` holds ``test_mode``, ``scan_en`` and ``rst_n`` high, keeps the TAP
in reset, and runs ``clk`` at 10 ns. Each chain gets its own 32-bit LFSR sequence, one new bit per
cycle, for twice the longest chain plus 64 cycles (2,324 cycles). The functional inputs get new
random values every cycle, so the chains are also seen to ignore them. From the cycle in which the
first bit reaches the end of a chain, ``scan_out[i]`` is compared with the bit sent one chain length
earlier, inverted where the chain inverts. The simulator runs in four states from an unknown start,
so an output that stays unknown fails as well. The cell models are the kit's RVT models, copied
under ``build/scan_shift`` by ``tests/gate/scan_cells.py`` with the LVT and SLVT names, and the
SRAM macros run on their simulation model.

``tests/gate/scan_shift.sh`` runs the three steps, reports each chain, and fails on a missing
netlist or model, a failed trace, a simulator error, a time-out (``SCAN_TIME_LIMIT``, 1,200 s by
default), a chain without its pass line, or any mismatch.

Results
-------

The placed database in the build folder on 2026-12-24 had 142,889 cells without taps, as in the
equivalence run of the placed netlist. Its netlist was written into ``build/scan_shift`` and
checked with ``make scan-shift SCAN_NETLIST=build/scan_shift/4_place.v``. The clock tree netlist
(``5_cts``) was checked in the same way.

=========================================  =================  =================
Item                                       Placement          Clock tree
=========================================  =================  =================
Cells in the netlist                       142,889            149,065
Scan flops, all on a chain                 36,139             36,139
Chains of 1,129 flops                      21                 21
Chains of 1,130 flops                      11                 11
Inverting chains                           21                 21
Buffers and inverters on chain links       674                3,480
Inverters among them                       348                440
Shift cycles                               2,324              2,324
Bits compared                              38,261             38,261
Mismatches                                 0                  0
Simulation time                            2 s                3 s
=========================================  =================  =================

Every link carries an even number of inverters, so the 21 chains of 1,129 flops invert and the 11
of 1,130 do not. The most buffered chain is chain 12 (98 cells at placement), which crosses the
macro field. Hold repair at the clock tree stage buffers many of the short ``QN`` to ``SI`` links,
and 2,699 of the 3,480 cells on the links of that netlist are its hold buffers. The runner printed::

    scan_trace: PASS, 32 chains of 1129 to 1130 flops cover all 36139 scan flops, 2324 shift cycles
    scan_shift: chain 12 ok: 1129 flops, inverting, 1196 bits compared
    scan_shift: PASS, 32 chains, 38261 bits compared
    scan_shift: PASS, 32 chains in 2 s

The same bench was also built in Verilator 5.046 with the same models (12 min 45 s to build with
4 jobs). It failed every chain with about half of the bits wrong. A bench of three scan flops showed
the cause: in Verilator the kit's flop model lets a bit pass two flops on one clock edge, so a
chain seems shorter than it is. The check therefore runs only in the four-state simulator.

Failing cases
-------------

Copies of the placed netlist were broken on purpose and run through ``make scan-shift`` with
``SCAN_NETLIST`` set to the copy. Every one failed, and make stopped with an error.

==========================================================  ==========================================
Change to the copy                                          Outcome
==========================================================  ==========================================
``SI`` nets of two flops swapped, position 201 of chain 3   Trace fails: chain 3 ends at
and position 801 of chain 7                                 ``scan_out[7]`` and chain 7 at
                                                            ``scan_out[3]``, lengths 530 to 1,729
``SE`` of ``u_bstore.u_align.matrix[117]`` tied low         Chain 3 fails, 786 of 1,196 bits wrong
(position 501 of chain 3)
Test enable of clock gate ``clockgate$_1`` tied low         Chains 12, 13 and 16 fail, 620 to 686
                                                            bits wrong each
Netlist missing                                             No rule to make it (runner alone: FAIL)
One cell renamed to a cell that does not exist              Simulator error, FAIL
Time limit of 1 s                                           FAIL, timed out
==========================================================  ==========================================

The swap is caught by the trace before any simulation. The two tied-low cases keep the chains
intact in the netlist, so the trace passes and the simulation finds them::

    scan_shift: chain 3 cycle 1128: scan_out x, expected 1
    scan_shift: chain 3 FAIL: 1129 flops, 1196 bits compared, 786 mismatches
    scan_shift: FAIL, 1 of 32 chains
    scan_shift: FAIL, simulation exit 1 after 2 s

Two flops at the same position of two chains can have their links swapped without any effect on
shift, so such a swap passes. The chains still load and unload correctly, and the stitching report
then no longer names the right flops.

Not checked
-----------

Capture is not simulated, so nothing here shows that a captured response reaches the chains, or
that ``rst_n`` and the clock gates behave in capture. The netlist runs with zero delays and without
its timing checks, so hold and setup on the shift paths at 10 ns rest on the timing of the shift
mode in sign-off, and nothing is run at speed. No ATPG patterns were generated and no fault
coverage was measured. The synchronizer flops and the TAP flops are not on any chain and are not
looked at. The order of the flops in each chain is not compared with the stitching report.
``make scan-shift`` is not part of ``make test``.
