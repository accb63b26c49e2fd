Layout at two lanes
===================

With ``LANES`` = 2 the synthesized netlist has 90,594 cells and 14,185 um2 of standard cells
(14,218 um2 before the reset-synchronizer change of commit a3ac873). The outline was derived
again from it, the layout was run to GDS, and the congestion, hold and crossing findings below
decided the settings of the frozen flow. All runs were made at 8 threads.

Outline
-------

Run 18a used the floorplan's growth of 1.28 from the 4-lane layout, which gave 364.50 x
182.25 um. Its routed layout held 18,290 um2 of cells and 299 um2 of taps, 1.31 times the
synthesized 14,218 um2, so the growth became 1.31 and the outline 365.58 x 182.79 um with a
mid-height gap of 14.79 um. The gap stays above the 14 um at which rows lose their taps, so it is
not a keep-out.

Congestion
----------

Run 18a ended global routing with 46,324 tracks over the derated capacity, 37,023 of them on M6,
and the detailed router stopped with 91 markers over the north basis-store macro of bank 0. The
congestion map and the nets in the worst gcells showed two causes:

* The write-back aligner (``u_bstore.u_align``) was placed at the north end of the centre, so the
  write data of banks 2 and 3 crossed banks 0 and 1 on the few M6 tracks along the north edge.
* The read-bus register was held in the mid-height gap, and at 14.8 um instead of the 4-lane
  32 um the gap could not carry the read words that converge on it.

The aligner's registers are now held in a band 60 um tall about mid-height, just west of the
stage-2 fence, and the read-bus register in a band 40 um tall. Holding every wrapper register in
its macro's channel was tried as well and made it far worse (259,104 tracks over, WNS -538 ps at
placement), because the 128-bit words then left every channel separately; it was dropped.

The M6 adjustment of 0.3 came from the first 4-lane trial. M6 carries no cell pin, and its straps
and via stacks are obstructions that the global router already takes off. With 0.3 kept back the
global router reported 32,000 tracks over on M6 while reporting every edge as having free tracks,
and the detailed router routed the same layout with no marker in 10 s. A route trial on one tree
gave 6,167 tracks over with 0.15 on M6 and 132 with none, so M6 keeps none back. The aligner's
band was then widened where the rest of the overflow sat, against its west edge.

=====================================  ==============  ============  =====================
Run                                    Global route    Route         Slack at global route
=====================================  ==============  ============  =====================
18a, free aligner, bus in the gap      46,324 over     91 markers    -1.7 ps
18b, aligner and bus bands, M6 0.3     40,924 over     0 markers     -56.1 ps
18c, every wrapper in its channel      259,104 over    not run       -1059 ps
18e, M6 0, aligner band 30 um wide     604 over        0 markers     -36.1 ps
18g, M6 0, aligner band 40 um wide     182 over        0 markers     -49.5 ps
=====================================  ==============  ============  =====================

The frozen flow is 18g without the chain order of the next section (run 18k). Global routing
does not reach zero overflow: in 18k 173 tracks stay over the adjusted capacity on 168 gcell
edges, all with free tracks, and the detailed router leaves no marker.

Hold buffers
------------

On the 4-lane final layout, ``make hold-report`` classed 8,445 of 13,440 hold buffers as scan
links. Chains stitched by location before the tree change clock leaf at most links, and a link
with nothing between QN and SI misses hold wherever the capture leaf is later. A stage that
ordered each chain leaf by leaf after the tree was tried in this run: it cut the leaf changes
along the chains from 13,649 to 3,291 and took out 206 link buffers, but the MBIST netlist
simulation through the TAP then read an unknown ``tdo`` on the netlist of the tree stage, while
the placed netlist passed. The relinking broke the function, and there was no time left to find
how, so it was taken out again and the chains stay as placement stitched them. Scan links remain
the largest class of hold buffers.

Timing
------

In 18g the routed layout ended -99.1 ps at the slow corner and the two ECO rounds brought it to
-4.7 ps after extraction (flow gate, every mode). A setup margin of 10 ps in the ECO rounds ended
at -16.2 ps, since the larger repair moved more cells and lengthened input-port paths on the
reroute, so the margin stays 0. The second ECO round's router call stopped with 91 markers over a
corner-turn macro, and a second call from its wires closed it; the ECO stage now calls the router
up to three times.

The frozen flow of 18k (no chain order) routes to -94.8 ps, and the ECO rounds end at -8.0 ps at
SS and +6.9 ps of hold at FF after extraction, in func, capture and mbist; shift has +584 ps.
The worst path is ``ch_tdata[35]`` to ``u_in.wr_data[35]``, an input port register. The final
layout holds 64.0% of the free area and 7.4% SLVT cells of 125,630. On its netlist the MBIST
simulation through the TAP (32 runs), the four-state reset check and the scan shift through all 32
chains pass.

Not done
--------

No whole sign-off run was made on this layout, so setup, hold, IR drop and power have no sign-off
figure at 2 lanes. A sign-off slack run was started on 18g and stopped when 18g was found broken.
