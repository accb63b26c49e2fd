Equivalence of the placed netlist
=================================

``make equiv`` writes the netlist of the placed design from ``4_place.odb`` and proves it equal to
the RTL. It runs after ``make place`` and is part of ``make test``, so continuous integration
fails on a placed netlist that the check cannot prove. ``EQUIV_STAGE`` names another checkpoint
(``6_groute``, for example) once later stages exist. The settings of the check and its own lines
from this run are in ``tools/``.

What was proved
---------------

The RTL of commit 97af7b1 at ``LANES`` = 4 was taken through synthesis with clock gating and the
layout flow to placement, in a build folder of its own, and checked with 8 threads.

=========================================  ==========================================
Item                                       Value
=========================================  ==========================================
Cells in the checked netlist (no taps)     142,889
Flops                                      36,192
Scan flops among them                      36,139
Clock gates                                520
SRAM macros, compared at their pins        24
Outputs compared                           589 bits, every output but ``scan_out``
Macro input pins compared                  3,336
Clocks                                     ``clk``, ``tck``
Inputs held                                ``scan_en`` = 0
Result                                     equal, exit 0
=========================================  ==========================================

The RTL ties ``scan_out`` low, while in the netlist the chains drive it, so the port is taken off
the reference and off a copy of the netlist. The chains stay in that copy, and with ``scan_en``
held low every scan flop must act as the register that it replaced. The registers are not paired
by name. The check shows that every power-up state of the netlist acts as some state of the RTL,
and a certificate of that proof was checked independently. The hints that synthesis writes guide
the search, and nothing in them is taken on trust.

A stricter check that pairs each flop of the netlist with one register of the RTL gave no answer
(exit 2 after 4 minutes), because most flops of the kit have only an inverted output and could not
be paired by name. The free form was kept.

Time
----

=================================================  ===========
Step                                               Time
=================================================  ===========
``make place`` from a clean build                  43 s
Reference written from the RTL                     under 1 s
Proof                                              25 to 26 s
``make equiv`` after a new placement, in all       27 to 45 s
``make equiv`` again on the same placement         26 s
=================================================  ===========

The proof peaked at 3.9 GB. Continuous integration gains about half a minute.

Failing case
------------

To see the check fail, the netlist was copied into a folder of its own and one gate of the copy
was changed. ``_142892_``, an ``AND2x2`` in the selector's push pointer logic that reads
``u_sel.push_pointer[0]``, became an ``OR2x2`` with the same pins. ``make equiv`` with
``EQUIV_DIR`` set to that folder found a difference at ``res_tdata[16]``, 51 cycles after power-up,
after 2 min 22 s, and stopped::

    equiv: proving build/equiv/bad/in/netlist.v against the RTL
    equiv: FAIL, no full proof (see build/equiv/bad/check.log)
    make: *** [flow/flow.mk:177: equiv] Error 1

The netlist step also stops where a scan output to be taken off is missing, as seen with
``SCAN_OUTPUTS=scan_output``::

    netlist: no port scan_output to take off
    make: *** [flow/flow.mk:164: build/equiv/noport/in/netlist.v] Error 1

A run that ends without an answer (exit 2, for example at the budget of 1,800 s) fails in the same
way as a difference.

Not checked
-----------

Both clocks are listed, so pulses on clocks and resets (glitches) are not looked for, and the
crossings between ``clk`` and ``tck`` are not judged. The crossing check of sign-off covers the
second. With ``scan_en`` held low, nothing is proved about scan shift or the order of the chains,
which needs the scan-shift simulation. The SRAM macros are compared at their pins, so their
contents rest on the bench. The clock tree, hold repair and routing come later, and the check has
to be run again on the routed netlist with ``EQUIV_STAGE`` set to its checkpoint.
