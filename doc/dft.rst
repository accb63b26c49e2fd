Daegu-PSU design for test
=========================

The block is tested in three ways. An IEEE 1149.1 TAP on ``tck`` gives an
identification code and controls the memory BIST. The memory BIST runs March
C- at core speed over all 24 SRAM macros. Every ``clk`` flop of the core sits
on one of 32 scan chains, which are stitched in layout.

Modes
-----

===========  =============  ===========  =========  ===========  ==========
Mode         ``test_mode``  ``scan_en``  ``rst_n``  BIST select  ``clk``
===========  =============  ===========  =========  ===========  ==========
``func``     0              0            free       0            813.8 ps
``shift``    1              free         1          0            10 ns
``capture``  1              0            1          0            813.8 ps
``mbist``    0              0            free       free         813.8 ps
===========  =============  ===========  =========  ===========  ==========

``test_mode`` must be held constant within a mode. It forces BIST select to
0 and stops a run in progress, so MBIST can run only with ``test_mode`` low.
A run bit set while ``test_mode`` is high starts no run, and done stays as
it was. A run bit still 1 when ``test_mode`` falls starts no run either.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The
instruction register captures ``0101`` in Capture-IR. Test-Logic-Reset,
entered by ``trst_n`` or by five ``tck`` cycles with ``tms`` high, selects
IDCODE. Data shift in at ``tdi`` and out at ``tdo`` LSB first. ``tdo`` and
``tdo_en`` change on the falling edge of ``tck``, and ``tdo_en`` is high only
in Shift-IR and Shift-DR. ``trst_n`` sets ``tdo_en`` low at once. The
instruction and the run bit are updated on the falling edge of ``tck`` in
Update-IR and Update-DR.

=========  ================  ============  ===========================================
Code       Instruction       Register      Use
=========  ================  ============  ===========================================
``0001``   IDCODE            32 bits       Identification, selected after reset
``1000``   MBIST_CTRL        1 bit         Reads and writes the run bit
``1001``   MBIST_STATUS      25 bits       Reads MBIST done and the fail bits
``1111``   BYPASS            1 bit         Bypass, captures 0
any other  BYPASS            1 bit         Bypass, captures 0
=========  ================  ============  ===========================================

IDCODE
^^^^^^

The identification code is ``0x1D5C0001`` (parameter ``IDCODE`` of
``psu_tap``).

=======  ========  ============  =============================================
Bits     Field     Value         Note
=======  ========  ============  =============================================
31:28    version   ``0x1``
27:12    part      ``0xD5C0``
11:1     maker     0             Assigned by the SoC integrator
0        marker    1             Required by IEEE 1149.1
=======  ========  ============  =============================================

MBIST_CTRL
^^^^^^^^^^

Capture-DR loads the present run bit, and Update-DR writes the shifted bit
into the run bit. ``trst_n`` and Test-Logic-Reset clear it. Clearing the run
bit does not stop a run in progress. A run bit cleared by ``trst_n`` within
two ``clk`` cycles of the Update-DR that set it may or may not start a run;
a run that starts completes.

MBIST_STATUS
^^^^^^^^^^^^

The register is read only. Bits shifted in are discarded at Update-DR.

=======  =============================================================
Bits     Value captured in Capture-DR
=======  =============================================================
0        done, synchronized to ``tck``
24:1     fail bits 23 to 0 when done is 1, zero when done is 0
=======  =============================================================

The fail bits are final before done rises and are read as plain data behind
the synchronized done. Only the start of a run clears them, so they stay
final while a done that ``rst_n`` has cleared still reads 1 in ``tck``. A
capture with bit 0 set therefore always gives the final fail bits.

Running MBIST
-------------

A run starts only on a 0-to-1 change of the run bit, seen in the ``clk``
domain after ``rst_n`` and ``trst_n`` have both been released, with
``test_mode`` low. A 0-to-1 change within six ``clk`` cycles of the release
of ``rst_n`` may or may not start a run. To run MBIST and read its result:

1. Hold ``test_mode`` and ``scan_en`` low, with ``clk`` running at speed.
2. Load MBIST_CTRL and shift in 0, so the run bit is 0.
3. Shift in 1. The run starts at Update-DR, and ``ch_tready`` and
   ``res_tvalid`` fall by the fourth rising ``clk`` edge after the falling
   ``tck`` edge in Update-DR.
4. Wait at least 15,400 ``clk`` cycles (12.5 µs at 1228.8 MHz) and four
   ``tck`` cycles.
5. Load MBIST_STATUS and shift out 25 bits. Bit 0 (done) is then 1.
6. Read the fail bits from bits 24:1. A macro has passed when its bit is 0.
7. Shift 0 into MBIST_CTRL before you start another run.

While a run is in progress the functional core is held in reset, with
``ch_tready`` and ``res_tvalid`` low, both pages free and every UE's flags
cleared. Soundings in flight are lost without a record. The block leaves
MBIST in its reset state, and the pass-through bus keeps running throughout.

Every start of a run clears done and the fail bits. A new 0-to-1 change of
the run bit during a run starts the run again from the beginning.

March sequence
^^^^^^^^^^^^^^

The macros are tested in three groups of 8, one group at a time, so the BIST
power stays below the functional peak. Each group runs March C- once with the
solid background and once with the checkerboard, one operation per ``clk``
cycle over addresses 0 to 255:

   up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0)

The solid background writes all zeros for 0. The checkerboard writes
``0x5555...`` on even addresses and ``0xAAAA...`` on odd ones for 0, and 1 is
the inverse of 0 in both. A group takes 5,120 cycles and the run 15,360, with
five more cycles after each group for its last compares. Each wrapper
compares its own read data, which arrives three cycles after the read
request, with the expected word in eight 16-bit slices, registers the slice
results one cycle later and keeps a sticky fail bit.

Fail-bit numbering
^^^^^^^^^^^^^^^^^^

=========  ===========  ==============================================
Fail bit   Group        Macro
=========  ===========  ==============================================
0 to 7     0            Corner-turn page 0, macro m = bit
8 to 15    1            Corner-turn page 1, macro m = bit - 8
16 to 23   2            Basis store, bit = 16 + 2 × bank + depth
=========  ===========  ==============================================

Macro m of a corner-turn page holds the groups with g mod 8 = m. In the basis
store, bank is the column bank (0 to 3) and depth selects the lower (0) or
upper (1) macro of the bank. Bit n of the fail bits is bit n + 1 of
MBIST_STATUS.

Resets
------

============  ==========================================  ==================================
Reset         Minimum length                              Effect on test logic
============  ==========================================  ==================================
``rst_n``     8 ``clk`` cycles, with ``clk`` running      Aborts a run and clears done, so
                                                          MBIST_STATUS reads 0 two ``tck``
                                                          edges later. The fail bits and the
                                                          run bit are kept.
``trst_n``    40 ns                                       TAP to Test-Logic-Reset, IDCODE
                                                          selected, run bit cleared. A run
                                                          in progress goes on.
============  ==========================================  ==================================

A run bit left at 1 across ``rst_n`` does not start a run, because the start
detector takes the run bit as 1 until three ``clk`` cycles after the core
reset ends. By then the run synchronizer, which ``rst_n`` clears directly,
has left its clear and settled. Neither reset can start a run on its own.
After either reset you must write 0 and then 1 to the run bit to start a
run.

Scan
----

=================  =====  ===========================================================
Port               Width  Use
=================  =====  ===========================================================
``test_mode``      1      Scan modes. Takes the core reset from ``rst_n`` directly,
                          forces BIST select to 0 and stops MBIST.
``scan_en``        1      Shift enable. Also opens every clock gate, the SRAM clock
                          gates included.
``scan_in``        32     Chain inputs
``scan_out``       32     Chain outputs
=================  =====  ===========================================================

The 32 chains are balanced to within one flop and are stitched by placement
after global placement, then ordered by clock leaf once the clock tree is
built, so that fewer links need hold buffers. Each chain keeps its flops and
its ports through the reordering. In the RTL ``scan_out`` is tied low, and after
stitching each bit is driven by the last flop of its chain. A chain can
invert its data, because the scan flop of the PDK has only an inverted
output, so the expected response of each chain must count the inversions
along it.

Every ``clk`` flop of the core is on a chain except the two stages of each
synchronizer (``psu_sync``) and of the reset synchronizer (``psu_rst_sync``).
The TAP flops on ``tck`` are not scanned. Shift runs at 10 ns on ``clk`` with
``rst_n`` held high.

Simulation model of the macro
-----------------------------

``rtl/model/fakeram_256x128.sv`` is the simulation model of the macro. It is
never synthesized. A write overwrites the word, and a write cycle returns the
old word on ``rd_out``. ``rd_out`` holds while ``ce_in`` is low.

A testbench can inject a stuck-at-1 fault by hierarchical reference to the
model's ``fault_mask``, ``fault_addr`` and ``fault_on``. While ``fault_on`` is
high, every read of ``fault_addr`` returns the bits of ``fault_mask`` as 1.
The stored word is not changed, so the fault can be switched on for a single
read, such as the last read of a run.

A simulation run can also fault one macro without a hierarchical reference.
With ``+fakeram_fault=N`` the macro whose fail bit is N (numbered as in the
MBIST status register) returns bit ``+fakeram_fault_bit`` (default 0) of
address ``+fakeram_fault_addr`` (default 255) stuck at 1. Each model finds its
own number from its instance path, in the RTL and in the netlists. The
top-level bench's ``+test=mbist`` run uses it to check that MBIST sets exactly
the faulty macro's fail bit.
