Daegu-PSU interface specification
=================================

This is what you see at the ports of ``psu``, release 1.2. Release 1.2
adds a per-UE rank cap to release 1.1 through a new field of the
configuration packet (bits 34:33 of its first beat, section Configuration
packets of the Daegu-PSU specification). The ports and their timing are
those of release 1.1. Together with the arithmetic
and record layout of the Daegu-PSU specification it is enough to verify the
block from outside. Every port is synchronous to ``clk`` unless the table
says otherwise.

Ports
-----

===================  ====  =====  ====  ===============================================
Port                 Dir   Width  Edge  Function
===================  ====  =====  ====  ===============================================
``clk``              in    1      S     core clock, 1228.8 MHz (100 MHz in scan shift)
``rst_n``            in    1      S     core reset, active low, asynchronous assertion
``ch_tdata``         in    256    N     channel stream data
``ch_tuser``         in    8      N     packet kind and UE index
``ch_tlast``         in    1      N     last beat of a packet
``ch_tvalid``        in    1      N     channel stream valid
``ch_tready``        out   1      N     channel stream ready
``res_tdata``        out   64     S     result record beat
``res_tlast``        out   1      S     last beat of a record
``res_tvalid``       out   1      S     result valid
``res_tready``       in    1      S     result ready
``ant_in_data``      in    512    W     pass-through bus data
``ant_in_valid``     in    1      W     pass-through bus valid
``ant_in_side``      in    7      W     pass-through bus sideband
``ant_out_data``     out   512    E     ``ant_in_data`` two cycles later
``ant_out_valid``    out   1      E     ``ant_in_valid`` two cycles later
``ant_out_side``     out   7      E     ``ant_in_side`` two cycles later
``tck``              in    1      S     TAP clock, 50 MHz, asynchronous to ``clk``
``trst_n``           in    1      S     TAP reset, active low, asynchronous
``tms``, ``tdi``     in    1      S     TAP mode select and data in (``tck``)
``tdo``, ``tdo_en``  out   1      S     TAP data out and its enable (``tck`` falling)
``scan_en``          in    1      S     scan shift enable
``test_mode``        in    1      S     scan test mode, static
``scan_in``          in    32     S     scan chain inputs
``scan_out``         out   32     S     scan chain outputs
===================  ====  =====  ====  ===============================================

Port timing
-----------

Budgets count from the mean arrival of ``clk`` at the block's registers;
every minimum delay is 0 ps. Each port is driven by a BUFx4_ASAP7_75t_L and
loaded with 5 fF.

=========================================  ======================  ===========
Ports                                      External delay          Mode
=========================================  ======================  ===========
``ch_t*`` inputs                           325 ps                  all
``ch_tready``                              410 ps                  all
``res_t*``                                 410 ps                  all
``ant_in_*``, ``ant_out_*``                365 ps                  all
``tms``, ``tdi``, ``tdo``, ``tdo_en``      30% of ``tck`` period   all
``scan_*``                                 40% of 10 ns            shift
=========================================  ======================  ===========

Streams
-------

Both streams follow AXI4-Stream: a beat moves on a rising edge of ``clk``
with valid and ready both high. ``ch_tready`` may fall at any packet start
and stays high within a packet unless a reset or MBIST intervenes. The
block never withdraws ``res_tvalid`` or changes ``res_tdata`` before the
beat is taken, except when ``rst_n`` falls or MBIST starts.

``ch_tready`` is low at the start of a sounding while both pages of the
corner-turn buffer hold soundings that the lanes have not finished reading,
and at the start of any packet while four soundings wait for the lanes. With
``res_tready`` held high and soundings offered back to back, ``ch_tready``
is high in at least 1024 of every 12,288 cycles at 2 lanes, and one record
leaves every 12,288 cycles. The workload figure ``ue_cycles`` is the mean
interval between the last beats of consecutive records once the first two
records have left.

The result buffer holds four records, so when ``res_tready`` stays low, four
records wait in the block. A sounding's lanes do not start until its record
has room, so ``ch_tready`` then falls once both pages are full.

Between packets, ``ch_tready`` is registered from the pages and the
sounding queue: it is high in a cycle exactly when, counting the beat
accepted in the cycle before, a page is free and fewer than four soundings
wait for the lanes. A sounding holds a page from the cycle in which its
first beat is accepted; a configuration packet holds none. A malformed
sounding holds its page through the cycle after the beat that ends it (an
early ``ch_tlast``, or beat 1023 without ``ch_tlast``), so where it held
the last free page, ``ch_tready`` is low in the two cycles after that beat
and high in the third, unless four soundings wait. A complete sounding
holds its page until the lanes have issued its last read: that is at least
(64 / LANES - 1) x 384 cycles after its last beat (11,904 at 2 lanes), and
before its record's first beat is offered. A sounding waits for the lanes
from its first beat until the lanes start it, or until its error record is
queued; it never waits once its record has left.

Where requests meet
-------------------

=================================================  ==============================================
Case                                               Outcome
=================================================  ==============================================
Configuration of UE u while a sounding of u is     The configuration, noise variance and rank cap
queued or in the lanes                             alike, affects only soundings whose last beat
                                                   is accepted after it.
Basis reset of u between two soundings of u        The second sounding uses the identity basis and
                                                   reports the identity flag.
Two soundings of one UE back to back               The second interpolates the anchors that the
                                                   first wrote, with any gap or stall between them.
Write-back of an anchor and a read of the basis    Reads of a batch precede write-backs of the
store in one cycle                                 previous batch; the result does not depend on
                                                   the order in the cycle.
Malformed sounding between good ones               Its error record keeps its place in the order.
``rst_n`` falls during a beat                      The beat is not accepted: ``ch_tready`` falls
                                                   with ``rst_n``.
``rst_n`` falls during a record                    The record is lost; ``res_tvalid`` falls with
                                                   ``rst_n``. No partial record follows the reset.
MBIST started during traffic                       ``ch_tready`` and ``res_tvalid`` fall as the DFT
                                                   guide gives (Daegu-PSU design for test, Running
                                                   MBIST, step 3). Soundings in flight and waiting
                                                   records are lost without a record, and after
                                                   MBIST the core is as after ``rst_n``.
=================================================  ==============================================

Resets
------

===========  ==========================  ===================================================
Reset        Minimum length              Effect
===========  ==========================  ===================================================
``rst_n``    8 ``clk`` cycles, ``clk``   Core state: pages free, queues and records empty,
             running                     every noise variance ``0x0001_0000``, every rank
                                         cap code 0 (no cap), every valid flag clear, MBIST
                                         aborted with done clear. The TAP and its run bit are
                                         untouched; a run bit left at 1 does not start MBIST.
``trst_n``   40 ns                       TAP in Test-Logic-Reset with IDCODE selected, run
                                         bit clear. A running MBIST is not stopped; the core
                                         is untouched.
===========  ==========================  ===================================================

``ch_tready`` and ``res_tvalid`` fall asynchronously when ``rst_n`` falls.
The first beat after ``rst_n`` rises can be offered in the first cycle:
``ch_tready`` rises within 4 cycles of the release and the beat is then
taken. The pass-through bus runs through every reset and MBIST.

Test and MBIST
--------------

The TAP, its instructions and registers, MBIST and scan are described in
the DFT guide (Daegu-PSU design for test).
