Gate-level simulation of the synthesized netlist
================================================

The netlist of ``make synth`` (``build/psu/1_synth.v``, RTL of commit 722ff97 with clock gating)
was simulated three ways: by the gate-level check of sign-off, by the top-level testbench in the
four-state simulator with the kit's cell models, and by the new reset check ``make reset-x``. The
netlist holds 133,647 cells, 36,192 flops (53 of them with an asynchronous reset, in the TAP and
the synchronizers), 520 clock gates and the 24 SRAM macros.

Sign-off's check
----------------

``signoff run signoff/psu.toml --only gatesim -v -j 8`` ran every bench run on the synthesized
netlist from three random start states and from all ones, 48 runs in 263 s. It does not stop for
the missing final netlist but reports it as an error, so the verdict is FAIL for that item alone::

    ERROR gatesim      12 of 13 items passed, 263 s
            error final/build: files.def: there is no file build/psu/6_final.def
            pass synth/test=workload: passes from seed1, seed2, seed3, ones
            ...
            pass synth/test=mbist,fakeram_fault=16: passes from seed1, seed2, seed3, ones
            pass synth/test=mbist_traffic: passes from seed1, seed2, seed3, ones

The synthesized netlist therefore passes the check. Its other half has to be run again once
``6_final.def`` exists.

Testbench in four states
------------------------

The same twelve runs were repeated in the four-state simulator, with the kit's RVT cell models
from the platform folder (the LVT and SLVT cells mapped onto them, as the reset check does), the
project's macro model and no timing, from an all-X start. Every run passed, the MBIST run
with the fail bits ``010000`` that its fault calls for, and the workload run with
``FIGURE ue_cycles 6144``. Each run took 3 to 7 s.

The earlier Verilator trial
---------------------------

A first gate-level trial, in Verilator with the kit's RVT models renamed for the other threshold
voltages, had failed with every MBIST fail bit set and wrong records in the TAP run. It was
rebuilt here with the same models and reproduced both faults::

    ERROR at 6262.5 ns, cycle 7694: segment 0 record 0 differs: got 000000000002f403 ...
    ERROR at 15797.3 ns, cycle 19407: MBIST fail bits ffffff, expected 010000

Because the same netlist and models pass in the four-state simulator and in sign-off, the fault
lies in how Verilator runs the kit's models and not in the netlist. To find the model, single
kinds of cell were replaced by plain behavioural ones (a flop as ``always @(posedge CLK)``, the
clock gate as an ``always_latch``) and the netlist was built again:

===========  ============  ===========  ====================  ======================================
Flops        Async flops   Clock gate   TAP run               MBIST run (fault in macro 16)
===========  ============  ===========  ====================  ======================================
kit          kit           kit          fail, wrong records   fail, fail bits ``ffffff``
kit          behavioural   kit          fail, wrong records   fail, fail bits ``ffffff``
behavioural  kit           kit          pass                  fail, ``ch_tready`` high while held
behavioural  behavioural   kit          pass                  pass
behavioural  behavioural   behavioural  pass                  pass
===========  ============  ===========  ====================  ======================================

The kit's clock gate runs correctly in Verilator, so the gated clocks are not the cause. Both
sequential models of the kit fail there, and the plain flop (``DFFHQNx1``) alone gives the wrong
records and the fail bits that were seen. These models are tables of user-defined primitives,
and in Verilator they do not always sample their input before the flop ahead of them changes at
the same edge. A small case shows
the effect for the flop with asynchronous reset (``DFFASRHQNx1``): two of them in series as a
synchronizer, with the input at 1, pass the 1 through in one ``clk`` edge after the reset is
released in Verilator, and in two in the four-state simulator. The reset and run bit
synchronizers of the netlist are built from that flop. No equally small case was found for the
plain flop, so the exact order of events behind the wrong records is not known.

The synthesis settings and the RTL need no change. A gate-level run in Verilator must take its
flops from their Liberty functions, as sign-off does. The kit's models are safe in the four-state
simulator, which the reset check uses.

Reset check
-----------

``make reset-x`` simulates the synthesized netlist in four states from an all-X start. Both
resets are asserted at time zero and held for their minimum lengths from the interface
specification: ``rst_n`` for 8 ``clk`` cycles and ``trst_n`` for 40 ns, with both clocks running,
``tms`` high and every other input at a defined value. The pass-through bus carries random data.
From the release of ``rst_n`` on, ``ch_tready``, ``res_tvalid``, ``res_tlast`` and ``tdo_en``
are sampled at every falling ``clk`` edge for 200 cycles, and ``ant_out_valid`` from the second
cycle on. The check fails on any unknown value, a missing input file, a simulator error, a crash
or a time-out. The simulation itself takes under a second::

    RESET-X: rst_n low for 6.512 ns, checking from cycle 8
    RESET-X: trst_n released at 40.000 ns
    RESET-X: 200 of 200 cycles checked, 0 unknown values
    RESET-X: at the end ch_tready 1, res_tvalid 0, res_tlast 0, tdo_en 0, ant_out_valid 0
    RESET-X PASS
    reset-x: PASS in 1 s

To see it fail, ``RESET_X_ARGS=+reset=x`` holds ``rst_n`` at X and ``+reset=none`` never asserts
either reset:

=================  ==================================================  ==============
Run                Unknown outputs                                     Unknown values
=================  ==================================================  ==============
reset pulse        none                                                0
``+reset=x``       ``ch_tready``, ``res_tvalid``, ``res_tlast``        600
``+reset=none``    the same and ``tdo_en``                             800
=================  ==================================================  ==============

In both failing runs the outputs are unknown from the first checked cycle to the last, and the
make target stops with an error::

    RESET-X: ch_tready is x at cycle 9 (7.326 ns)
    RESET-X FAIL: 600 unknown values
    reset-x: FAIL: the simulator exited with 1 after 1 s

A first version of the bench declared ``rst_n`` with an initial value of 0 and then drove it
high at time zero. That change from X to 0 acted as a reset of zero length, so the run without a
reset passed. The resets are now left unknown until the test drives them.

Not checked
-----------

The reset check reads only the control outputs, not ``res_tdata``, ``tdo`` or the bus data, and
not during the reset itself. It runs without timing, so glitches and the recovery of the
asynchronous resets are left to static timing. Only the synthesized netlist was checked: the
final netlist does not exist yet, and both sign-off's check and the reset check must be run on
it, and again after every change of the RTL or of the synthesis settings. Scan shift and capture
are covered by the scan-shift simulation, not here.
