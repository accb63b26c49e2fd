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

.. figure:: psu_congestion.png
   :width: 100%

   Overflowing gcells (yellow to red) over the macros (blue) of the route trial.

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
