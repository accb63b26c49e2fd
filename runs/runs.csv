run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
01_first_synthesis,2026-12-23,4fd2f4e,synth,-2822,,,,,22936,164443,synthesis estimate at 814 ps; 36163 registers; over the 160000 ceiling
01_latest_synthesis,2026-12-23,4fd2f4e,synth,-3119,,,,,22787,159594,synthesis estimate; 37497 registers; 11% SLVT
02a_place_func_sdc,2026-12-23,4fd2f4e,place,-91.3,-26264,12.2,,,,,functional constraints; scan_en and ports unbuffered
02b_place_flow_sdc,2026-12-23,4fd2f4e,place,-128.8,-107291,27.7,,,,,layout constraints and port buffers; rst_n assertion timed against 410 ps
02c_place_rst_bound,2026-12-23,4fd2f4e,place,-79.9,-16995,,,,,,rst_n assertion bounded; newer RTL
02d_place_latest,2026-12-23,4fd2f4e,place,-83.0,-37579,22.5,,,28016,173929,reference placement; utilization 62.4%; 10.2% SLVT; 32 chains of 1170 to 1171
02e_place_m5_grid,2026-12-23,4fd2f4e,place,-24.2,-1181,24.6,,,26325,164218,denser M5 grid; newer RTL; utilization 61.6%
02f_place_reference,2026-12-23,4fd2f4e,place,-80.7,-15652,23.6,,,27120,167244,RTL snapshot; utilization 61.6%; 8.2% SLVT; 32 chains of 1120 to 1121; early sign-off PARTIAL with sdc constrained exceptions placement passing
03a_ir_first_grid,2026-12-23,4fd2f4e,place,,,,,,,,drop at 120 mW on 02d: VDD 2.87% VSS 3.05% with M5 5.4 um M7 10.8 um mesh 10 um
03b_ir_dense_mesh,2026-12-23,4fd2f4e,place,,,,,,,,drop at 120 mW on 02d: VDD 2.47% VSS 2.64% with mesh 6 um
03c_ir_dense_m5_m7,2026-12-23,4fd2f4e,place,,,,,,,,drop at 120 mW on 02d: VDD 1.86% VSS 1.89% with M5 2.7 um M7 5.4 um
03d_ir_dense_m5,2026-12-23,4fd2f4e,place,,,,,,,,drop at 120 mW on 02d: VDD 2.07% VSS 2.05% with M5 2.7 um (chosen)
03e_ir_reference,2026-12-23,4fd2f4e,place,,,,,,,,drop at 120 mW on 02f with the chosen grid: VDD 2.12% at (226.8 179.0) VSS 1.67% at (202.8 94.0); estimate 573 mW at default activity
02g_place_high_effort,2026-12-23,4fd2f4e,place,-74.0,-11820,,,,,,as 02f with the router's high effort; same run time
02h_place_slvt_price,2026-12-23,4fd2f4e,place,-79.5,-14199,,,,,168884,as 02f with a lower SLVT price in synthesis (17% SLVT); repair brought it back to 8.2%
05a_synth_no_gating,2026-12-23,97af7b1,synth,-2676,,,,,22131,155044,current RTL without clock gates; 36192 registers
05b_synth_clock_gating,2026-12-23,97af7b1,synth,-2705,,,,,20167,133671,clock gates on sets of 32 bits or more: 496 gates over 15446 bits
05c_place_clock_gating,2026-12-23,97af7b1,place,-29.1,-804,27.3,,,24775,154334,outline 396.9 x 198.45 um; utilization 62.4%; 6.2% SLVT; 32 chains of 1129 to 1130; 520 gates with scan_en on SE; early sign-off PARTIAL with 5 passing
05d_ir_first_mesh,2026-12-23,97af7b1,place,,,,,,,,drop at 120 mW on 05c with the grid of 03d: VDD 2.65% at (225.5 177.9) VSS 1.67%
05e_ir_dense_m7,2026-12-23,97af7b1,place,,,,,,,,drop at 120 mW on 05c with M7 5.4 um: VDD 2.39% VSS 1.40%
05f_ir_mesh_6um,2026-12-23,97af7b1,place,,,,,,,,drop at 120 mW on 05c with mesh pitch 6 um: VDD 1.99% VSS 1.37% (chosen)
08a_cts_first_hang,2026-12-23,19ff243,cts,-361.6,,-196.1,,,,,macro gates ICGx1 hung back on leaves; macro clock 548 ps at SS; no repair
08b_cts_one_gate_per_buffer,2026-12-23,19ff243,cts,-383.1,-153757,0.0,,,,,macro gates ICGx4 on the nearest early tree buffer with one gate per buffer; 10795 hold buffers
08c_cts_reference,2026-12-23,19ff243,cts,-357.1,-6525,2.6,,,,,tree 1880 buffers; builder 319 to 339 ps and 19.4 ps skew at SS; 3917 hold buffers; WNS from rst_n bounds; first logic path -30.8
09a_groute_first,2026-12-23,19ff243,groute,-686.6,-148332,-15.1,24482,,,,M2-M7 with M2 0.5 M3 0.3 M4 0.2 M5-M7 0.3; overflow at the south ends of the corner-turn channels
07_equivalence,2026-12-24,12ef63b,equiv,,,,,,,142889,placed netlist of 97af7b1 proved equal to the RTL in 26 s at 8 threads; scan_en held low and scan_out off both sides; clk and tck listed; gate _142892_ changed to OR2 fails at res_tdata[16]
09b_trial_run05_placement,2026-12-24,a7c5f95,place,-29.1,-804,,23884,,,,global route of the run 05 placement alone; same layers and capacity as 09a
09c_trial_wrapper_fences,2026-12-24,a7c5f95,place,-674.3,-37637,,112155,,,,each SRAM wrapper and its compare fenced in its channel; overflow moved to the west edge of the centre
09d_trial_no_skip_io,2026-12-24,a7c5f95,place,-52.9,-67,,10705,,,,timing-driven placement pass without -skip_io so that timing and routability aims are on
09e_trial_mouths_blocked,2026-12-24,a7c5f95,place,-23.1,-23,,4239,,,,as 09d with the south channel mouths blocked up to 20 um
09f_trial_heads_and_mouths,2026-12-24,a7c5f95,place,-9.3,-9,24.4,2159,,,160467,as 09e with both fail flops of each channel held in a 10 um head at its open end (chosen)
08d_cts_reset_bounds,2026-12-24,a7c5f95,cts,-47.3,-761,4.9,,,,169666,rst_n bounds add the mean clock arrival; placement 09f; tree 2370 buffers; builder 289 to 316 ps and 27.1 ps skew at SS; 7208 hold buffers; rst_n worst slack 19.5 ps
09g_groute_channel_mouths,2026-12-24,a7c5f95,groute,-238.8,-7456,-23.3,3548,,,,on 08d; M6 2305 of the overflow; 1624 around the third page-1 channel mouth; worst paths on the corner-turn read multiplexer
12a_trial_select_flags,2026-12-24,2f3b1b3,groute,-180.0,-5830,-4.8,9699,,,,read multiplexer replaced by select flags in the buffer and a register per page; placement -30.5 ps; tree -22.6 ps with 4660 hold buffers; 2118 of the overflow in the mid-height gap
12b_trial_page_registers,2026-12-24,2f3b1b3,groute,-219.6,-11634,-1.4,5548,,,,each wrapper gates its own read word and a register per page; worst path bist_active to page-0 write data; read path -162.4 ps
12c_read_bus_place,2026-12-24,2f3b1b3,place,-35.3,-67,21.7,,,24833,,one gated 128-bit read bus registered before ch_word at one more cycle of latency; fail compare in 16-bit slices; worst paths on the pass-through inputs
12d_read_bus_cts,2026-12-24,2f3b1b3,cts,16.7,0,3.1,,,,,on 12c; tree 2085 buffers; 4844 hold buffers
12e_read_bus_groute,2026-12-24,2f3b1b3,groute,-114.3,-3169,-13.4,7641,,,,on 12d; 19 of the 20 worst endpoints on the bus register; M6 5655 of the overflow; 2795 around the third page-1 channel mouth
12f_read_bus_equiv,2026-12-24,2f3b1b3,equiv,,,,,,,,placed netlist of 12c proved equal to the RTL in 35 s at 8 threads
13_mbist_gate,2026-12-24,2f39fcc,final,,,,,,,165898,MBIST through the TAP on the final netlist of an intermediate route (before the scan-port hold change): good macros pass; stuck bits in macro 3 and on the last read of macro 21 set exactly their fail bits; reset-x and scan-shift pass on it
14a_first_route,2026-12-24,2f39fcc,final,0.5,0,6.9,7636,0,,,outline 397.44 x 198.72 um; gate in every mode with extracted parasitics; utilization 64.9%; power 106.75 mW and drop 1.00% from sign-off's power and ir checks alone
14b_frozen_outline,2026-12-24,3cd3e2b,final,2.0,0,6.2,7281,0,26912,174642,outline 400.14 x 200.07 um frozen; extracted route +2.1 ps before the ECO; utilization 63.5%; SLVT 11.7%; cells include taps
14c_eco_rounds,2026-12-24,af1ba9b,final,4.0,0,2.3,,0,26937,176956,slew repair and a second ECO round on its own extraction; 23 far SRAM clock gates buffered; worst clock-pin slew 56.8 ps at TT; utilization 63.6%; SLVT 8.0%; equivalence and the MBIST reset and scan netlist checks pass
16_signoff_first,2026-12-24,3cd3e2b,signoff,10.2,,5.9,,0,26576,,whole sign-off run on 14b in 138 min at -j 4: FAIL on structure (ch_tuser[7:6]) crossings (bist_active) electrical (2 pins at 0.3208 ns) and record; slack clocks sdc drc lvs routing ir power gatesim mutants coverage pass; 110.47 mW
17_signoff_second,2026-12-24,af1ba9b,signoff,15.5,,1.5,,0,26601,165430,whole sign-off run on 14c in 124 min at -j 6 with --record: FAIL on crossings alone (reset/rst_n in mbist; 2736 registers); every other check passes; 109.22 mW; drop VDD 1.00% VSS 0.90%
18a_two_lanes_first,2026-12-24,d56e6b4,route,-1.7,-2,6.5,46324,91,18589,,first 2-lane layout at the derived 364.50 x 182.25 um outline; growth 1.31 measured here; M6 37023 over; router markers over the north bank-0 basis-store macro; WNS and hold at global route
18b_bands,2026-12-24,d56e6b4,route,-56.1,-298,5.2,40924,0,,,aligner in a mid-height band and read-bus band 40 um tall; M6 still 0.3 kept back; WNS and hold at global route
18c_wrapper_channels,2026-12-24,d56e6b4,groute,-1059.4,-1074480,-149.8,259104,,,,every wrapper register held in its channel; rejected
18g_chain_order,2026-12-24,f73bb69,final,-4.7,,6.6,182,0,18526,123009,frozen outline; M6 keeps no capacity back; chains ordered by clock leaf (13649 to 3291 leaf changes); MBIST netlist simulation reads tdo unknown on the tree-stage netlist: chain order taken out
18k_frozen_flow,2026-12-24,08cfff8,final,-8.0,,6.9,173,0,18669,125630,frozen 365.58 x 182.79 um outline without chain order; flow gate slack at SS and hold at FF after two ECO rounds; utilization 64.0%; SLVT 7.4%; MBIST gate reset-x and scan-shift pass on the final netlist
19_function_and_crossings,2026-12-24,f73bb69,signoff-partial,,,,,,,,bench 12 runs pass with ue_cycles 12288; coverage 99.19/99.08; mutants 83.3% (25 of 30) against 85%; crossings 13 of 13 pass on the 2-lane final layout
20_signoff_slack,2026-12-24,08cfff8,signoff-partial,3.9,,6.9,,,,,signoff run --only slack -j 6 on the final layout of 18k: PASS 84 of 84 in 743 s; setup +3.9 ps at SS and hold +6.9 ps at FF in func capture and mbist; shift setup +586 ps
21_signoff_whole,2026-12-24,08cfff8,signoff,3.9,,6.9,173,0,18370,90254,whole signoff run -j 6 on the final layout of 18k in 67 min: SIGNOFF FAIL on clocks (port skew 43.0 ps at SS against 40.7 on 17 u_in input registers; 4 at TT and FF); mutants open; power 69.53 mW; drop 0.91% VDD 0.84% VSS; every other check passes
22a_leaf_order_old,2026-12-24,6ef3769,route,,,,353,79,,,working copy before this commit: chains by clock leaf with the port-buffer relink; flops of a leaf in their old order; links 85 to 154 mm; route left 79 markers and shorts stopped extraction
22b_leaf_order_nearest,2026-12-24,6ef3769,final,-1.5,,6.6,133,0,,,working copy before this commit: flops of a leaf nearest first; ECO frees marker nets (87 markers cleared on the second call); hold buffers 6539 (scan 1365); no port balancing
22c_band_and_density_trials,2026-12-24,6ef3769,groute,,,,1601,,,,working copies before this commit at 4 threads: aligner band 40x80 3370 and 40x70 1900 and 50x60 1784 tracks over; density 0.65 1601 and 0.60 1764; 200 congestion rounds 118; all rejected
22d_port_balance_trials,2026-12-24,6ef3769,final,0.6,,7.0,129,0,,,working copy before this commit: port registers moved and buffered; four port buffers on one net slowed a macro gate clock to 73.7 ps at TT; one buffer a net and none on macro-gate nets adopted; trial B (moved registers kept off macro-gate leaves) gave a port register 47.5 ps late at SS and was dropped
22_final,2026-12-24,6ef3769,signoff,13.0,,6.4,203,0,18220,90254,make signoff: SIGNOFF OPEN (27 passed; open: mutants) and every own check passed; flow gate +2.3 ps SS and +6.5 ps FF; hold buffers 7127 (scan 1591); utilization 63.5%; SLVT 8.6% of 122955 cells; power 70.68 mW; drop 0.92% VDD 0.85% VSS
22_clean_clone_test,2026-12-24,4f6ca53,final,2.3,,6.5,,0,,,make test from a clean clone with HOME unset passed in 989 s; the flow reproduced the final layout of run 22
23_signoff_pass,2026-12-24,90f8370,signoff,13.0,,6.4,203,0,18220,90254,make signoff on the layout of run 22 with the ready rule in the bench: SIGNOFF PASS (28 passed) and every own check passed; mutants 86.7% (26 of 30) and 95% of control; signoff/pending empty
24a_m2_adjustment_trial,2026-12-24,426a17c,groute,-15.3,,6.6,104,,,,working copy at 8 threads from the tree of run 22: M2 adjustment 0.4; overflow 81 before repair and 104 after; still in the gcell column at the write-back band's west edge; not kept
24b_aligner_cones_trial,2026-12-24,426a17c,final,0.8,,6.6,103,0,,,working copy at 8 threads: 6092 gates of the aligner's input cones join the band; west-edge column clear; overflow vertical at the band's north edge; flow gate +0.8 ps SS
24c_macro_gates_trial,2026-12-24,426a17c,final,3.1,,7.0,71,0,,,working copy at 8 threads: 24b and each SRAM clock gate beside its macro's clock pin; flow gate +3.1 ps SS and +7.0 ps FF; own clock report 63.0 ps at TT on clockgate$_287/CLK; kept as commit 51bce26
24d_one_gate_per_buffer_trial,2026-12-24,426a17c,final,8.3,,7.5,117,0,,,working copy at 8 threads: 24c and one moved macro gate per tree buffer; own clock report 81.6 ps at TT on a macro gate; not kept
24_final,2026-12-24,51bce26,signoff,8.1,,6.9,71,0,18175,90254,make signoff rebuilt the layout from placement: SIGNOFF PASS (28 passed) and every own check passed; flow gate +3.1 ps SS and +7.0 ps FF; hold buffers 6459; utilization 63.3%; SLVT 7.6% of 122698 cells; power 70.90 mW; drop 0.94% VDD 0.81% VSS
24_clean_clone_test,2026-12-25,51bce26,final,3.1,,7.0,71,0,,,make test from a clean clone with HOME unset passed in 951 s; the flow reproduced the final layout of run 24
25a_sparse_m5_m7_trial,2026-12-25,48677e9,route,,,,35,47,,,working copy at 8 threads: M5 and M7 at the base pitch over the centre east of 219.01 um with straps off the dense set's places; 47 router markers on M5 at north-edge pins; sparse straps then kept on the dense set's places
25b_tree_only_trial,2026-12-25,48677e9,groute,-6.1,,,136,,,,working copy at 8 threads: clock-tree changes alone on the run-24 grid; overflow 136 to 196 over the repair passes; dropped
25c_band_height_trial,2026-12-25,48677e9,groute,,,,911,,,,working copy at 8 threads: write-back band 70 um tall; overflow 911 or more; dropped
25a2_sparse_m5_m7_aligned_trial,2026-12-25,48677e9,final,0.1,,,26,0,,,working copy at 8 threads: 25a with the sparse straps on the dense set's places; flow gate +0.1 ps SS; IR trial at 120 mW VDD 3.08% VSS 2.86%; not kept (drop)
25a3_eco_slew_margin_trial,2026-12-25,48677e9,final,-17.8,,,26,,,,working copy at 8 threads: 25a2 with an ECO slew margin of 10%; flow gate -17.8 ps SS; dropped and the margin stays 0
25c3_sparse_m5_trial,2026-12-25,48677e9,groute,,,,26,,,,working copy at 8 threads: M5 alone at the base pitch east of 219.01 um; IR trial at 120 mW VDD 2.68% at (258.8; 181.2) um VSS 2.45%
25c4_clock_limit_trial,2026-12-25,48677e9,final,,,,26,0,,,working copy at 8 threads: 25c3 with the clock transition limit and the macro-gate twin drivers; own clock report failed at 71.9 ps SS on clockgate$_318/CLK (a BUFx12f driving 10 BUFx8 and an ICGx5 over 50 x 70 um)
25c5_clock_eco_trial,2026-12-25,7bbc6cf,final,8.1,,6.8,26,0,,,25c4 with the ECO clock round that upsizes drivers of clock pins over 93% of the limit at SS; flow gate +8.1 ps SS and +6.8 ps FF; own clock report PASS (64.8 ps SS; 56.4 TT; 53.7 FF at clockgate$_304/CLK); register skew 69.7/54.4/45.1 ps SS/TT/FF; kept as commit 7bbc6cf
25_record_first,2026-12-25,1698acf,signoff,8.1,,6.8,26,0,,,make signoff with --record from a fresh build (layout of trial 25c5); sign-off electrical failed port_buffers on ch_tdata[81] (setup repair had taken out its buffer); stopped before its end and its figures not kept
25_record,2026-12-25,ed4dbc9,signoff,12.4,,6.5,21,0,17958,90254,make signoff with --record from a fresh build after placement keeps the port buffers: SIGNOFF PASS (28 passed) and runs/signoff.csv written; own check equiv-final failed on the scan_out port marks and passed after commit d7a6701; flow gate +1.2 ps SS; hold buffers 4777; utilization 62.6%; SLVT 9.0% of 120841 cells; power 69.64 mW; drop 1.10% VDD 1.07% VSS
25_release,2026-12-25,133b9f8,signoff,12.4,,6.5,21,0,17958,90254,release 1.0: make signoff from a fresh clone with HOME unset and an empty build folder under --release: SIGNOFF PASS (29 passed; record within 2% of runs/signoff.csv) and every own check passed in 84.6 min; final DEF identical to 25_record; flow gate +1.2 ps SS and +6.6 ps FF; own clock report worst 60.1 ps SS and 51.6 ps TT; hold buffers 4777; power 69.64 mW; drop 1.10% VDD 1.07% VSS
26a_macro_lead_first,2026-12-25,uncommitted,eco,,,,,,,,"trial before commit 4c32770 (first pass only): macro clock moves widened to 40 ps and the hold aim to 15 ps, early repairs at -1 ps, ECO takes out spare hold chains and repairs hold at +2 ps; 11 macros still short after the tree (no second pass yet); the ECO's hold repair padded 1651 ends that met hold with 1420 buffers and the second round stopped on its own removal count check; not kept"
26b_hold_and_slvt,2026-12-25,4c32770,final,5.7,,2.4,22,0,17585,,"trial: second pass of macro clock moves after the repeaters, ECO hold margin just under 0, SLVT to LVT at 15 ps; flow gate +5.7 ps SS +2.4 ps FF; hold buffers 579 (macro 16, scan 296, port 206, other 61); SLVT 1.7%; sign-off power alone 68.57 mW; own clock report PASS (63.0 ps SS); kept as commit 4c32770"
26c_recover_power,2026-12-25,uncommitted,groute,6.1,,5.2,,,,,trial on commit 4c32770 with an uncommitted change: repair_timing -recover_power 100 at global route with a 15 ps setup margin: no cell changed (also none on the routed 26b layout); not kept
26d_downsize,2026-12-25,uncommitted,final,7.7,,2.8,22,0,17531,,trial on commit 8ed6733 with an uncommitted change: ECO sizes down logic cells that keep 25 ps (2755 in round 1); flow gate +7.7 ps SS +2.8 ps FF; sign-off power alone 68.40 mW
26e_lvt_to_rvt,2026-12-25,15b08d8,final,1.8,,3.0,22,0,17531,,"trial: 26d with LVT to RVT at 15 ps, the slack of every pin checked, changes on worst paths taken back, hold repaired after the clock sizing; flow gate +1.8 ps SS +3.0 ps FF; hold buffers 555; sign-off power alone 67.96 mW; kept as commit 15b08d8; a rerun from the same inputs gave the same layout"
26f_gating_8_bits,2026-12-25,uncommitted,floorplan,,,,,,,91427,"trial on commit 15b08d8 with an uncommitted change: synthesis gates register sets of 8 bits and more (1450 gates for 11525 bits, 350 for 10794 at 32); synthesized cell area 14462 um2 against 14185, so the floorplan refused the frozen outline (derived height 183.60 um against 182.79); stopped; not kept"
26g_tree_slew_aim,2026-12-25,uncommitted,eco,-67.2,-134,0.9,,,,,trial on commit 15b08d8 with an uncommitted change: tree built with -max_slew 76 ps (leaf aim 63.0 ps): 1093 leaves against 1409 but 93.4 ps of register clock slew at SS on estimates and 60 ps of skew; global route WNS -74.1 ps at two basis-store write-data registers; stopped in the ECO; not kept
26h_swap_margins_8,2026-12-25,uncommitted,final,,,,,,,,"trial on commit 15b08d8 with an uncommitted change: 26e with swap margins of 8 ps and a downsizing margin of 15 ps (14168 LVT to RVT against 13671); its final layout was overwritten by a rebuild at the default margins before its power was read, so it was not measured; not kept"
26i_tree_downsize,2026-12-25,uncommitted,route,,,,,58,,,trial on commit 15b08d8 with an uncommitted change: tree stage sizes down 170 of 691 tree buffers whose loads saw under 40 ps at SS; detailed routing left 58 markers and extraction found 46 shorts; stopped; not kept
26j_port_buffers,2026-12-25,cbaed51,final,5.2,,2.4,,0,,,trial: buffer on every port left on logic (58 ports) and slew repair after the swaps; the tree changed and seven north corner-turn macros missed hold after the tree stage (down to -23.1 ps); hold buffers 1542 (macro 754); kept as commit cbaed51
26k_longer_second_pass,2026-12-25,uncommitted,eco,-85.0,-1678,-0.9,,,,,trial on commit cbaed51 with an uncommitted change: second pass of macro moves with 8 rounds and a 10 ps allowance; three macros still short (down to -19.1 ps) and global route WNS -49.7 ps on the read bus; stopped; not kept
26l_hold_aim_25,2026-12-25,uncommitted,route,,,,,,,,trial on commit cbaed51 with PSU_SRAM_HOLD_MARGIN=25: four macros still short after the tree stage (down to -13.2 ps); detailed routing left shorts and extraction stopped (146 faults); not kept
26m_macro_hold_margin,2026-12-25,1eb98ea,final,10.9,,3.2,27,0,17697,,trial: ECO repairs add 10 ps of hold uncertainty at the 24 macro clock pins; flow gate +10.9 ps SS +3.2 ps FF; macro inputs +13.5 ps at FF by the flow; hold buffers 2235 (macro 1446); kept as commit 1eb98ea
26_record_first,2026-12-25,484b7d1,signoff,,,,22,0,17531,,make signoff with --record from a fresh build (layout of trial 26e): sign-off electrical failed on slew (remap28658/A 331.9 ps against 320 ps at SS) and port_buffers (ch_tdata[81] on an AO32); slack passed; stopped before its end
26_record_second,2026-12-25,cbaed51,signoff,,,-2.9,,0,,,make signoff with --record from a fresh build (layout of trial 26j): electrical passed; slack failed on hold at FF at 36 macro inputs (worst -2.9 ps at u_ctb page 0 macro 2 wd_in[117]); stopped
26_record,2026-12-25,1eb98ea,signoff,3.8,,1.6,27,0,17697,90254,make signoff with --record from a fresh build: SIGNOFF PASS (28 passed) and runs/signoff.csv written in 103.2 min; every own check passed; flow gate +10.9 ps SS +3.2 ps FF; hold buffers 2235; utilization 61.7%; SLVT 2.1% of 118425 cells; power 68.67 mW; drop 1.04% VDD 1.02% VSS
26_release,2026-12-25,eb916b0,signoff,3.8,,1.6,27,0,17697,90254,release 1.1: make signoff from a fresh clone with HOME unset and an empty build folder under --release: SIGNOFF PASS (29 passed; record within 2% of runs/signoff.csv) and every own check passed in 105.9 min; final DEF identical to 26_record; hold buffers 2235; power 68.67 mW; cell area 17696.8 um2; SLVT 2.1%
27_start,2026-12-25,5356190,final,,,,,0,17696.8,,release 1.1 rebuilt from committed files in an empty build folder by make eco-layout (26 min at 8 threads): final DEF byte for byte run 26's (SHA-256 158b9a94b4e25d84...)
27a,2026-12-25,5356190,eco,-12.2,,,,0,,,wns is the repairs' view; rank cap change trial: new leaf buffers on tree nets and scan links straight from data outputs; repairs' view -12.2 ps setup; sign-off slack PASS (+0.1 ps setup SS; +2.2 ps hold FF) and frozen PASS; replaced
27b,2026-12-25,dcbed6c,eco,5.4,,,,0,,,wns is the repairs' view; taps for new leaf buffers; scan link buffers at data drivers; threshold swaps of start cells; 5 ps aim; flow gate -3.0 ps SS
27c,2026-12-25,e7c3019,eco,10.4,,,,0,,,wns is the repairs' view; 27b with a 10 ps aim: flow gate +0.6 ps SS +1.0 ps FF; first recording attempt failed sign-off equiv on 64 cap-table registers (a start net reused by value alone); stopped
27d,2026-12-26,ee4a5ce,signoff,10.7,,-1.2,,0,,,wns is the repairs' view; start nets reused only over the same inputs: eqcheck EQUIVALENT; second recording attempt: every check reached passed but slack (hold -1.2 ps at FF at one SRAM input)
27e,2026-12-26,c622b65,eco,3.1,,0.6,,0,,,wns and hold by sign-off; 27d and a hold repair of the start nets into ends that still miss hold (4 hold buffers): sign-off slack 84/84 (+3.1 ps SS; +0.6 ps FF); equiv and frozen PASS; flow gate +1.2 ps SS +1.0 ps FF; 912 cells added 197 removed 0 moved
28_start,2026-12-26,7de2ed2,final,,,,,0,17696.8,,release 1.1 rebuilt from committed files in an empty build folder by make final: final DEF byte for byte run 26's (SHA-256 158b9a94b4e25d84...); sign-off's extraction 901 s at 8 jobs
28a,2026-12-26,2c68c33,eco,-2.3,,0.8,,0,,,wns and hold by sign-off; rank cap and MBIST mends with run 27's scripts and a 10 ps aim: flow gate +1.6 ps SS +2.3 ps FF; sign-off slack failed on one start path from the core reset synchronizer into an SRAM wrapper request register (func and mbist); equiv frozen crossings PASS; eqcheck INCONCLUSIVE until the hints took the start names
28b,2026-12-26,bbe7190,eco,-6.8,,-1.4,,0,,,wns and hold by the flow gate (hold at SS); repairs aiming at 20 ps swapped 2350 start cells; gate missed on ant_out_data[178] and a scan link; not kept
28c,2026-12-26,86df8f8,eco,13.5,,0.8,,0,,,wns and hold by sign-off; 28a and a last step of threshold swaps on sign-off's extraction timed in OpenROAD (12 cells): sign-off slack 84/84 equiv frozen PASS; flow gate +1.6 ps SS +2.3 ps FF; 1282 cells added 352 removed 599 resized 0 moved; 4886 nets rerouted
28_release_1_1,2026-12-26,236b7f1,signoff,3.8,,1.6,,0,17696.8,90254,make signoff SIGNOFF_JOBS=8 from a fresh clone with HOME unset and an empty build folder: release 1.1 rebuilt (final DEF 158b9a94b4e25d84...) and its part passed under --release (SIGNOFF PASS psu: 28 passed; lock not applicable outside the workspace) with every own check in 91.5 min; the change's part stopped (sign-off refuses --record under --release)
28_record,2026-12-26,95ea98e,signoff,13.5,,0.8,,0,17792.5,91828,make eco-signoff SIGNOFF_FLAGS=--record in the same clone on layout 28c (final DEF ccd0d6b4fc6f0b83... as in the working checkout): SIGNOFF PASS psu_eco (28 passed) and every own check passed in 94 min; power 68.95 mW; drop VDD 1.03% VSS 1.02%; 2240 hold buffers; its abstract comparison read the change's abstract against itself (views folder taken from the environment)
28_release,2026-12-26,f6112f2,signoff,13.5,,0.8,,0,17792.5,91828,release 1.2: make eco-signoff SIGNOFF_FLAGS=--release in the same clone after release 1.1's views were rebuilt: SIGNOFF PASS psu_eco (29 passed; record within 2% of runs/signoff.csv) and every own check passed (abstract and bump map as release 1.1's) in 88 min
29_start,2026-12-27,a4951f7,final,,,,,0,,,machine new: make final rebuilt release 1.1 from committed files (final DEF 158b9a94b4e25d84... as run 26); the clock report reading every pin that a clock reaches failed on it: 28 pins over 70 ps at SS (116.1 ps at sram_clock_repeater27091/A) 27 over 60 ps at TT 7 over 70 ps at FF; OpenROAD on sign-off's extraction 116.5 ps and 33 pins at SS
29a,2026-12-27,uncommitted,cts,12.0,0,-45.2,,,,,trial: SRAM gate drivers and split buffers anywhere in the tree at the tree stage: upper tree split; port registers 34.5 ps from the mean and hold -45.2 ps after the tree stage; stopped
29b,2026-12-27,uncommitted,final,,,,,0,,,trial: twins alone for tree nets at the tree stage and in the routed rounds: twins stacked on the gated net _028918_ (75.5 ps at SS on the final layout); not kept
29c,2026-12-27,uncommitted,cts,12.0,0,-45.2,,,,,trial: split buffers for slow wires in both stages: same upper-tree split as 29a; stopped
29d,2026-12-27,uncommitted,final,-44.2,,2.0,,0,,,wns and hold by the flow gate; twins at the tree stage and split wires in the routed rounds: every clock pin within 70 ps; setup -44.2 ps at SS on ch_tvalid to u_in.wr_data[179] after the second round's swaps; not kept
29e,2026-12-27,e91b58c,final,0.1,0,2.0,,0,,,wns and hold by the flow gate; 29d and a third repair-only round: clock report PASS (64.7 / 59.7 / 57.7 ps); sign-off slack 84/84 on release 1.1; an upper-tree split left register skew 111.7 ps and the change's swap step read -1.6 ps of hold at FF on ch_tdata[111]; not kept
29f,2026-12-27,uncommitted,final,0.7,0,1.7,,0,,,wns and hold by the flow gate; 29e with routed splits only on wires to leaf buffers and sinks: clock report 64.6 / 60.6 / 59.9 ps (one pin over the 60 ps bar at TT); sign-off slack failed on hold -0.4 ps at FF on a direct scan link in every mode; not kept
29g,2026-12-27,a50e1b0,final,0.8,0,3.2,,0,,,wns and hold by the flow gate; 29f with the third round padding hold to 2.5 ps (2971 hold buffers): clock report 64.6 / 60.6 / 59.9 ps with one pin over the 60 ps bar at TT; utilization 63.3%; SLVT 2.1% of 124419 cells; final DEF ea96c15c91bfb93d...
29_record_1_1,2026-12-27,a50e1b0,signoff,12.9,,1.6,,0,18183.3,90254,release 1.1 on layout 29g: make signoff-run SIGNOFF_FLAGS=--record in the working checkout: SIGNOFF PASS psu (28 passed) in 86 min at 8 jobs; power 69.29 mW; drop VDD 1.04% VSS 1.03%; own checks pass but clock-report (60.6 ps at TT against the project's 60 ps bar)
29_record,2026-12-27,a50e1b0,signoff,15.0,,1.9,,0,18280,91828,release 1.2 on layout 29g: the change's make signoff-run SIGNOFF_FLAGS=--record: SIGNOFF FAIL psu_eco (28 passed; electrical failed on 6 data pins at SS behind eco_cap_branch_261 up to 351.5 ps against 320 ps) in 85 min; slack 84/84 frozen 9/9; power 69.56 mW; own checks pass but clock-report (73.7 ps at SS behind clockgate$_32)
30t,2026-12-27,636f433,change,,,,,0,,,the change stage alone with PSU_LEAF_REACH=5: 7 leaf buffers below gates (20 tree cells against 13) placed and routed with no marker; not repaired; not kept
30,2026-12-27,636f433,final,-2.9,,3.5,,0,,,wns and hold by the change's flow gate (start port path to ant_out_data[123]; reference register with 8.4 ps of reconvergence credit against 25.9); branch buffers at the start net's cell nearest the new loads; 138 touched start nets keep their wires; clock report 65.0 / 61.4 / 60.8 ps (two pins over the 60 ps bar at TT); utilization 63.7%; SLVT 2.3% of 125355 cells
30_record,2026-12-27,636f433,signoff,15.3,,1.8,,0,18280.1,91828,release 1.2 on layout 30: make eco-signoff ECO_SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8: SIGNOFF PASS psu_eco (29 passed) in 78 min; frozen 9/9; 1285 added 349 removed 0 moved; power 69.56 mW; drop VDD 1.04% VSS 1.03%; own checks pass but clock-report (TT bar) and eco-gate (-2.9 ps; listed as route_slack)
30_release,2026-12-27,64062d6,signoff,15.3,,1.8,,0,18280.1,91828,release 1.2 on layout 30: the change's make signoff-run SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 in the working checkout: SIGNOFF PASS psu_eco (30 passed; record 16/16) in 80 min; not from a fresh clone
29_release_1_1,2026-12-28,4c4e64a,signoff,12.9,,1.6,,0,18183.3,90254,release 1.1 on layout 29g: make signoff-run SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 in the working checkout: SIGNOFF PASS psu (29 passed; record 16/16) in 83 min; not from a fresh clone
