Global route trial
==================

The clock tree of run 08 was routed globally by ``make groute``, at 8 threads, with signals on M2
to M7 (M1 holds the cell pins and rails, and M8 and M9 only the power mesh) and the clock trunks on
M5 to M7. Capacity was held back by 50% on M2, 30% on M3, 20% on M4 and 30% on M5 to M7, since M5
to M7 lose tracks to the straps and the via stacks from M8. The route took 19 s and did not
converge. It was stopped by the router's own early end with congestion allowed, so that the map
could be seen.

Overflow
--------

===========  ===========  ==========  ==========  ==========
Layer        Resource     Demand      Usage       Overflow
===========  ===========  ==========  ==========  ==========
M2           602,118      232,094     38.6%       944
M3           1,307,530    674,116     51.6%       5,996
M4           1,101,594    528,903     48.0%       711
M5           1,434,621    501,835     35.0%       5,702
M6           1,309,130    809,057     61.8%       6,667
M7           1,181,259    479,682     40.6%       4,462
Total        6,936,252    3,225,687   46.5%       24,482
===========  ===========  ==========  ==========  ==========

::

   [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to 291%
   near (102.6, 0.0) um.

The die as a whole uses under half its tracks. The overflow sits in four spots at the south ends
of the four corner-turn channels, from the south edge up to about 15 um. The cells there belong to
the page-1 macro wrappers: AND3 to AND5, OA332 and XOR2 gates, which form the 128-bit compare of
the BIST fail flag. Its 128 read-data flops run the whole 84 um of the channel, and the placer
gathers the reduction at the channel's south end, where the macros meet the die edge and no wire
can leave except up the 10 um channel. In the north row the same logic sits in the 30 um
mid-height gap, and there it routes.

Timing with route parasitics
----------------------------

==========================  ============  ==================
Figure                      Run 08        Global route
==========================  ============  ==================
WNS at SS                   -357.1 ps     -686.6 ps
TNS at SS                   -6,525 ps     -148,332 ps
Worst hold at FF            2.6 ps        -15.1 ps
==========================  ============  ==================

The worst paths now cross the congested channels::

   -686.6 ps  u_ctb.ch_word[92]/D                        from  u_ctb.read_select[9]
   -438.8 ps  u_ctb.ch_word[53]/D                        from  u_ctb.g_page[1].g_macro[0].u_sram.read_data[53]
   -427.9 ps  u_ant.stage1_data[1]/D                     from  ant_in_data[1]
   -421.0 ps  u_ctb.g_page[0].g_macro[2].u_sram.fail/D   from  u_ctb.g_page[0].g_macro[2].u_sram.read_data[111]

The hold misses at FF are scan inputs in the lanes, by up to 15 ps, where route wires changed the
clock arrivals.

Next run
--------

The congestion comes from the placement, not from the layer settings, so no adjustment sweep was
run. The fail compare should be spread along each channel or registered per slice of the word, or
the channel mouths at the south edge kept free of logic by soft blockages. The ``rst_n`` bounds of
run 08 must follow the tree before setup repair can be judged. Neither was in reach of this stage's
scripts.

Not checked
-----------

No repair ran after global route, and detailed routing was not started. Antennas, the clock slew at
the typical corner and the effect of the route on the drop were not checked.

Second trial: channel mouths kept free
--------------------------------------

The placement of run 05 was read again around the four hot spots. Each macro has its 128 read-data
pins (``rd_out``) on the lowest 37 um of its pin edge, and the macro blocks M1 to M4, so M6 is the
only horizontal layer over it. Several page-1 wrappers did not keep their read-data and fail flops
in their own channel:

===========  ===================  ==========================  ====================
Wrapper      Channel of its pins  Read-data flops (median x)  Fail flop
===========  ===================  ==========================  ====================
page 1, 0    18.8 to 28.8 um      154.5 um                    (180.8, 10.0) um
page 1, 2    62.2 to 72.2 um      64.4 um                     (106.8, 7.3) um
page 1, 4    105.7 to 115.7 um    107.1 um                    (151.6, 5.7) um
page 1, 6    149.1 to 159.1 um    112.8 um                    (112.3, 4.0) um
page 1, 7    149.1 to 159.1 um    154.5 um                    (180.8, 4.3) um
===========  ===================  ==========================  ====================

The placer sees a straight line under the macros from the read pins to the TAP (at about x = 184 um
on the south edge) and to the read multiplexer in the logic centre. The fail flops move toward the
TAP, their compares follow, and the only free sites along that line are the channel mouths. The
router then takes the same line on M6 over the macros.

Placement also ran its timing-driven pass with ``-skip_io``, which turns off the placer's timing and
routability aims. The pins are fixed by the floorplan, so the option is now left out of that pass.

Each setting was tried on the placement alone, routed globally with the same layers and capacity as
above (the run 05 placement gives 23,884 tracks over in this way, against 24,482 after its tree):

===================================================  ===========  ================
Placement                                            Overflow     WNS at placement
===================================================  ===========  ================
Run 05                                               23,884       -29.1 ps
Each wrapper and its compare fenced in its channel   112,155      -674.3 ps
The same, timing pass without ``-skip_io``           111,911      -500.5 ps
Timing pass without ``-skip_io``                     10,705       -52.9 ps
That, at density 0.60                                8,513        -67.0 ps
That, with fail flops held at the channel heads      8,621        -56.2 ps
That, with the south mouths blocked up to 20 um      4,239        -23.1 ps
That, with the mouths at 25% density                 5,013        -37.4 ps
Heads and mouths blocked up to 20 um (chosen)        2,159        -9.3 ps
Heads and mouths blocked up to 30 um                 2,223        -73.3 ps
===================================================  ===========  ================

Fencing whole wrappers made matters far worse. The read words then leave every channel for the read
multiplexer in the centre, and the overflow moved to the west edge of the centre. The chosen
placement holds both fail flops of each channel in a 10 um head at its open end (``PSU_FAIL_HEAD``)
and blocks the lowest 20 um of each south-row channel (``PSU_MOUTH``), the basis-store channels
included. Placement WNS moved by up to 60 ps between trials of similar overflow, so the overflow
decided. With the timing aims on, placement repair left 160,467 placed cells (154,334 in run 05)
at 63.0% of the free area by the floorplan check, with 6.3% SLVT cells.

The clock tree (second build of run 08) and the route were then run again by ``make groute`` at 8
threads. The route still ends over the derated capacity, after 24 of its 50 extra passes, but every
one of the 3,241 gcell edges over it still has free tracks, where the first trial left 1,210 edges
short of tracks::

   [INFO GRT-9010] 3241 gcell edges exceed the adjusted capacity by 3548 tracks; all have free tracks.

===========  ====================  ====================
Layer        Overflow, first       Overflow, second
===========  ====================  ====================
M2           944                   333
M3           5,996                 272
M4           711                   179
M5           5,702                 236
M6           6,667                 2,305
M7           4,462                 223
Total        24,482                3,548
===========  ====================  ====================

.. figure:: psu_congestion.png
   :width: 100%

   Overflowing gcells of the second trial (yellow to red) over the macros (blue). The colours scale
   with the worst gcell, which is 16 tracks over here against 42 in the first trial.

Of the 3,548 tracks over, 1,624 lie around the blocked mouth of the third page-1 channel (x = 100
to 120 um, below 40 um), mostly on M6 over the macro edges where the 256 read pins of its two
macros come out. The basis-store channels hold 819 and the rest is scattered. The south mouths as a
whole went from 22,943 to 1,841.

==========================  ============  ==================
Figure                      First trial   Second trial
==========================  ============  ==================
WNS at SS                   -686.6 ps     -238.8 ps
TNS at SS                   -148,332 ps   -7,456 ps
Worst hold at FF            -15.1 ps      -23.3 ps
Total overflow              24,482        3,548
==========================  ============  ==================

The worst paths are all on the read multiplexer of the corner-turn buffer::

   -238.8 ps  u_ctb.ch_word[110]/D   from  u_ctb.read_select[9]
   -171.7 ps  u_ctb.ch_word[19]/D    from  u_ctb.g_page[1].g_macro[5].u_sram.read_data[19]
   -125.8 ps  u_ctb.ch_word[63]/D    from  u_ctb.g_page[1].g_macro[0].u_sram.read_data[63]
   -102.1 ps  u_ctb.g_page[1].g_macro[5].u_sram.fail/D   from  ...u_sram.read_data[19]

``ch_word`` takes one of the 16 read words of 128 bits (``macro_rdata[read_select[2]]``) in the
logic centre, so 2,048 wires and the select fan-out meet there, and the farthest channel is about
180 um away. The placement of this trial still puts the read-data flops of page 1, macro 0 at the
south edge of the centre (median x = 188 um), 170 um from their pins, and those wires cross the
whole south row on M6. The layout cannot remove that traffic. An RTL change would: since one word is
read a cycle, each wrapper can gate its read word with its own select in its channel, and the words
of each row can be ORed into one 128-bit bus along the mid-height gap, registered where it enters
the centre, at one more cycle of read latency in the sequencer. Only 256 read wires would then reach
the centre. The fail compare can likewise be registered in eight 16-bit slices beside the read-data
flops, with ``bist_check`` delayed by one more cycle, so that only eight flags meet at the fail
flop. Neither was made here. The hold misses at FF are scan inputs in the lanes, as in the first
trial.

Not checked in the second trial: repair after the route, antennas, the drop with the new placement,
and detailed routing, which was not started.
