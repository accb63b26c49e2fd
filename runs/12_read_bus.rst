Corner-turn read bus
====================

Cause
-----

After the second clock tree and global route (runs 08 and 09), the worst setup paths at SS were all
on the read multiplexer of the corner-turn buffer, at -238.8 ps::

   -238.8 ps  u_ctb.ch_word[110]/D   from  u_ctb.read_select[9]
   -171.7 ps  u_ctb.ch_word[19]/D    from  u_ctb.g_page[1].g_macro[5].u_sram.read_data[19]
   -102.1 ps  u_ctb.g_page[1].g_macro[5].u_sram.fail/D   from  ...u_sram.read_data[19]

``ch_word`` took one of 16 registered read words in a single 16:1 multiplexer, so 2,048 read wires
and the select fan-out met in the logic centre, up to 180 um from the farthest channel. The fail
flop of each wrapper also reduced all 128 compare bits in one cycle.

Change
------

Only one macro is read in a cycle, so the multiplexer is replaced by an OR:

* Each corner-turn wrapper is built with ``GATED_READ`` set. It then drives its read word only in the
  cycle after the word is loaded and zero otherwise, from a one-bit flag of its own.
* The 16 gated words are ORed into one 128-bit bus, and the bus is registered (``bus_word``) before
  ``ch_word``. This adds one cycle of read latency, from four to five cycles between ``rd_en`` and
  ``ch_word_load``.
* The sequencer sends its reads one cycle earlier (``READ_FIRST`` 2). ``grp_start`` and the anchor
  reads keep their batch cycles, so a lane still loads its first word in its ``grp_start`` cycle and
  one every 10 cycles after it, and its anchors between ``grp_start`` and cycle 300.

The fail compare of every wrapper is now registered in eight 16-bit slices (``slice_mismatch``), and
``bist_check`` is delayed one cycle to meet them (``check_late``), so the fail flop sees eight flags.
The flag is therefore set one cycle later, and the MBIST controller waits five cycles after each
group instead of four, so the fail bits are still final before ``done`` rises. A run takes 15,377
cycles in the unit test instead of 15,374. The DFT guide (MBIST section) still gives four cycles
and must follow.

Three structures were tried, each through synthesis, placement, the tree and global route:

=====  ===================================================================================
Trial  Structure
=====  ===================================================================================
1      16 select flags in the buffer gate the words, one register per page, pages ORed
2      each wrapper gates its own word, one register per page, pages ORed
3      each wrapper gates its own word, one register for the 16-word OR (kept)
=====  ===================================================================================

In trial 1 the placer put all 16 select flags in the mid-height gap (x = 55 to 108 um), where their
fan-out met, and the gap there took 2,118 tracks of overflow. Trial 2 moved the gating into the wrappers,
but the page-1 register landed among the south-row macros and its worst path at route was the BIST
request multiplexer (``u_mbist.bist_active`` to page-0 ``request_wdata``, -219.6 ps) with the read
path at -162.4 ps. Trial 3 gave the best timing and was kept.

Results
-------

The reference is the second placement (09f), the second tree (08d) and the second route (09g). Each
trial was built into its own result folder by ``make place cts groute`` with 8 threads.

===================================  ============  ============  ============  ============
Figure                               Reference     Trial 1       Trial 2       Trial 3
===================================  ============  ============  ============  ============
WNS at placement, SS                 -9.3 ps       -30.5 ps      -35.4 ps      -35.3 ps
TNS at placement, SS                 -9 ps         -478 ps       -70 ps        -67 ps
WNS after the tree, SS               -47.3 ps      -22.6 ps      3.4 ps        16.7 ps
TNS after the tree, SS               -761 ps       -23 ps        0 ps          0 ps
Worst hold after the tree, FF        4.9 ps        3.7 ps        4.7 ps        3.1 ps
Hold buffers                         7,208         4,660         3,807         4,844
Tree buffers (``clk``)               2,370         1,934         2,732         2,085
Overflow after global route          3,548         9,699         5,548         7,641
Overflow on M6                       2,305         6,828         3,987         5,655
WNS after global route, SS           -238.8 ps     -180.0 ps     -219.6 ps     -114.3 ps
TNS after global route, SS           -7,456 ps     -5,830 ps     -11,634 ps    -3,169 ps
Worst hold after global route, FF    -23.3 ps      -4.8 ps       -1.4 ps       -13.4 ps
===================================  ============  ============  ============  ============

The worst placement paths of trial 3 are pass-through inputs (``u_ant.stage1_data[331]`` from
``ant_in_data[331]``), not the read path. As in run 09, placement WNS moves by tens of picoseconds
between runs of similar structure. After global route 19 of the 20 worst endpoints are the new bus
register, and no fail flop or slice flag is among them::

   -114.3 ps  u_ctb.bus_word[93]/D   from  u_ctb.g_page[0].g_macro[1].u_sram.read_data[93]
   -113.3 ps  u_ctb.bus_word[13]/D   from  u_ctb.g_page[1].g_macro[1].u_sram.read_data[13]
    -97.1 ps  u_ctb.bus_word[39]/D   from  u_ctb.g_page[0].g_macro[3].u_sram.g_gated.read_fresh
    -63.0 ps  u_ctb.g_page[0].g_macro[1].u_sram.request_wdata[62]/D   from  u_mbist.bist_active

The register did not land at the west edge of the centre. The placer put ``bus_word`` at the south
edge east of the last page-1 channel (median at x = 194.5 um, y = 4.0 um), beside ``ch_word``, so the
OR tree and the page-0 words run down into the south row. The overflow moved with them:

================================================  ===========  ===========
Region (40 um squares)                            Reference    Trial 3
================================================  ===========  ===========
South row, x = 80 to 120 um (third channel)       1,627        2,795
South row, x = 40 to 80 um                        95           779
South row, x = 120 to 160 um                      296          656
Mid-height gap, x = 80 to 160 um                  133          805
================================================  ===========  ===========

::

   [INFO GRT-9011] Tightest area (102.6, 14.8) (104.9, 17.1) um: 120% of what detailed routing can fill; 0.5% of the die is above 100%.

The read paths that remain pass through long, unrepaired wires (an ``INVx1`` driving 25.8 fF with a
357 ps slew in trial 1), since no repair runs after global route in this flow. Holding the bus
register and its OR tree in the mid-height gap at the centre's west edge, as the fail flops are held
at the channel heads, is the next placement step. It is outside the RTL.

Checks
------

The front-end unit test (2, 3, 4 and 5 lanes), the unit tests and all twelve runs of the top-level
testbench pass, with ``ue_cycles`` 6144. The SRAM wrapper test now runs a gated wrapper beside the
plain one and checks its word in every cycle. It failed, as it should, with the gate held open.
The front-end test failed at offset 1 for every lane with the new buffer and the old read schedule,
and the MBIST unit test lost its final-read fault with the sliced compare and the old four-cycle wait.
Equivalence of the placed netlist of trial 3 with the RTL passed in 35 s.

Not checked
-----------

Repair after global route, detailed routing, antennas and the drop with this placement were not
run. The clock slew at the typical corner and the port-register skew were not measured. The SLVT
share and utilization after repair were not checked against the limits. The gate-level MBIST and
scan simulations were not run on the new netlist.
