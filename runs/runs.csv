run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
first_synthesis,tile,synthesis,,,,,,261506,cdc39d4,20227 cells at 14 micro-rotations; 22062 at 16 (ac2e80c)
nse_tile_signoff,tile,signoff,0.297,0.000,0.056,,0,299539,417dac1,whole run SIGNOFF PASS (29 passed)
nse_tile_route,tile,place,0.381,0.000,0.256,,,294473,5b112d0,slow corner with ideal clocks; loops +0.464/+0.493
nse_tile_route,tile,cts,0.382,0.000,0.050,,,298861,5b112d0,fast-corner hold; skew 0.059 ns at 1.03 ns insertion (slow)
nse_tile_route,tile,global_route,0.207,0.000,0.059,0,,299485,5b112d0,loops +0.358/+0.329; 17 antenna diodes
nse_tile_route,tile,route,,,,,0,299539,5b112d0,3 router iterations; 10 more diodes
nse_tile_route,tile,final,0.305,0.000,0.054,,0,299539,5b112d0,flow extraction at nominal RC; loops +0.501/+0.468
nse_tile_route,tile,signoff,0.297,0.000,0.056,,0,299539,5b112d0,slow at max RC and fast at min RC; open: rtl sync/core_rst_n and structure unread_input and record
nse_top_channels,top,place,0.491,0.000,,24467,,,d0c90ce,as placed before: 80 um channels and density 0.60; 4523 tracks over in the channels
nse_top_channels,top,place,0.654,0.000,,65,,623758,417dac1,channels 130/140/200 um and density 0.30; 2 tracks over in the channels
nse_top_clock,top,cts,0.480,0.000,0.150,,,701462,417dac1,placement parasitics; core_clk latency 1.22-2.37 ns; shift then func repair
nse_top_route,top,global_route,0.930,0.000,0.150,385,,716869,417dac1,22 tracks over in the channels; 1057 tile antenna diodes
nse_top_route,top,route,,,,,0,716869,417dac1,no router violations; 70 diodes from antenna repair
nse_top_route,top,final,0.522,0.000,0.048,,0,716869,417dac1,flow extraction; shift setup +1.432; slow-corner hold +0.016
nse_top_signoff,top,signoff,0.192,0.000,0.078,,0,798540,417dac1,slow at max RC and fast at min RC; open: crossings and sdc (passed with --only since) and levels and record
nse_top_congestion,top,global_route,0.930,0.000,0.150,428,,716869,a9a6685,rebuild before the change: Metal2/3/4-5 reserves 0.65/0.50/0.15; 338 tracks on Metal2 between the EB and WB stacks
nse_top_congestion,top,place,,,,3,,,f354a48,reserves 0.50/0.30/0.05
nse_top_congestion,top,global_route,,,,3,,,f354a48,after clock tree and repair; setup margin 0.4
nse_top_congestion,top,signoff,-0.013,,,,,,f354a48,slack only: tile output through a buf_1 carrying 0.17 pF; flow read +0.475 at nominal RC
nse_top_congestion,top,global_route,,,,13,,,f354a48,setup margin 0.6
nse_top_congestion,top,route,,,,,0,,f354a48,detailed route clean
nse_top_congestion,top,signoff,0.145,,0.057,,,,f354a48,slack and electrical only
nse_top_views,top,signoff,0.093,,0.088,18,0,,8f88d0a,top on the tile's views from corner parasitics; slack electrical levels antenna routing
nse_tile_signoff,tile,signoff,0.297,0.000,0.056,0,0,299539,8f88d0a,make signoff in a clean clone: whole run --record SIGNOFF PASS (28 passed)
nse_top_signoff,top,signoff,0.093,0.000,0.088,13,0,807850,8f88d0a,make signoff in a clean clone: whole run --record SIGNOFF PASS (30 passed); flat +0.099/+0.082
nse_top_eco,top,signoff,0.089,0.000,0.094,,0,828010,30d05d4,release 1.1 ECO of 1.0's routed top: 24 checks pass in parts (drc lvs gatesim mutants not in them); goals cells_added 1330 and nets_rerouted 2098 missed; flat +0.095/+0.075
nse_top_eco_signoff,top,signoff,0.093,0.000,0.090,,0,822981,e331c40,release 1.1: make signoff in a clean clone: whole run --record SIGNOFF PASS (31 passed); 871 cells added; 1467 nets rerouted; flat +0.099/+0.074
nse_top_respin,top,final,0.709,0.000,0.065,,,828285,d39eb20,release 1.2 run 2: sign-off's RC and chains joined to the tiles; sign-off slack 0.709/0.065 equal to the flow's final timing in the open timer
nse_top_respin,top,final,0.658,0.000,0.104,,,827630,d39eb20,setup margin 0.25
nse_top_respin,top,final,0.438,0.000,0.047,16,,820853,b70eac6,P1: no setup repair on the placement
nse_top_respin,top,final,0.675,0.000,0.056,18,,813357,b70eac6,R1: P1 and SRAM clock taps
nse_top_respin,top,final,0.929,0.000,0.049,16,,793310,b70eac6,R2: shared ties (1237) and 33 spare clusters
nse_top_respin,top,final,0.747,0.000,0.046,19,,800328,7a83d20,R3: read-data gating and reset input delay at the ideal edge
nse_top_respin,top,final,0.748,0.000,0.080,18,,795658,7a83d20,R5: shift repair by sizing; tree margin 0
nse_top_respin,top,final,0.440,0.000,0.093,15,,786668,7a83d20,R6: tree margin -0.3 and route margin 0.2 (released settings)
nse_top_respin,top,final,0.513,0.000,0.046,22,,781586,7a83d20,R8: hold margin 0.05; worst SRAM input +0.046 at fast; not taken
nse_top_grid,top,global_route,,,,25,,,7a83d20,Metal5 core straps as blockages (R3 settings): 25 tracks on 21 edges against 19 on 16; Metal5 capacity -3.1%
nse_tile_signoff,tile,signoff,0.238,0.000,0.044,,0,296315,f361a8a,release 1.2: make signoff in a clean clone: whole run --record SIGNOFF PASS (28 passed); 17.00 mW
nse_top_signoff,top,signoff,0.391,0.000,0.062,15,0,774845,f361a8a,release 1.2: make signoff in a clean clone: whole run --record SIGNOFF PASS (30 passed); 109.29 mW; flat +0.354/+0.062; loops +0.384/+0.443
nse_top_respin,top,final,0.481,0.000,0.030,5,0,777523,c4fd7ce,S1: tree rules on root nets and spare bound 390 um; 35 clusters; 1856 hold buffers; not taken
nse_top_respin,top,final,0.502,0.000,0.077,8,0,770512,c4fd7ce,S2: tree rules on root nets; port buffer 400.4 um from its cluster; not taken
nse_top_respin,top,final,0.292,0.000,0.080,8,0,814334,c4fd7ce,S3: S2 and ports 10 um inside the spare bound; tree of inverters; 3856 hold buffers; not taken
nse_top_respin,top,final,0.546,0.000,0.079,1,0,781896,c4fd7ce,S4: S3 and a tree of buffers only; 2188 hold buffers (1709 after the tree); not taken
nse_top_respin,top,final,0.606,0.000,0.074,6,0,768845,308b8d1,S5: S4 and hold repaired on the global routes only; 1151 hold buffers; taken
nse_tile_signoff,tile,signoff,0.238,0.000,0.044,,0,296315,eebd9f0,release 1.2: make signoff in a clean clone: whole run --record SIGNOFF PASS (28 passed); 17.00 mW; layout as at f361a8a
nse_top_signoff,top,signoff,0.606,0.000,0.074,6,0,768845,eebd9f0,release 1.2: make signoff in a clean clone: whole run --record SIGNOFF PASS (30 passed); 108.92 mW; flat +0.354/+0.073; loops +0.384/+0.443
nse_top_respin,top,final,0.562,0.000,0.005,5,0,769160,b0bbc87,F1: core via stacks Metal1 to TopMetal1 at most two cut columns; overflow moved to the tiles' north edge; hold +0.005; not taken
nse_top_eco_first,top_eco,route,,,,,42,768845,,release 1.3 ECO (scripts before 2f66b20): branches ended on the tapped nets' old pins; 42 violations in the router's check of the spliced layout; RCX-0577 in the final report; 4 antenna faults on long Metal3 branches
nse_top_eco,top_eco,final,0.606,0.000,0.074,,0,768845,04fd9f6,release 1.3 ECO: branches end on wire segments; 0 violations; partial sign-off runs: timing; frozen (48 nets rerouted; no cell added; Via4 and above unchanged); equiv; routing; antenna
nse_top_overflow,top,final,0.185,0.000,-0.037,14,,786796,0418708,release 1.4a: first top run at 6.667 ns; 14 tracks on 13 edges after the tree (later global routes 14/21/16/14); tightest area 108%
nse_top_overflow,top,global_route,,,,497,,,27fbbcc,O1: strap_blockages.tcl as PRE_GLOBAL_PLACE_SKIP_IO_TCL; read-select logic moved into the u_mb0-u_mb1 channel; not taken
nse_top_overflow,top,global_route,,,,458,,,27fbbcc,O2: O1 with the columns stopping at the SRAM channels; not taken
nse_top_overflow,top,final,-0.226,,0.057,7,,774123,27fbbcc,O3: strap_blockages.tcl at the end of POST_GLOBAL_PLACE_TCL; later global routes 10/20/13/10; setup lost on tile 2 and 3 to matrix feeder write data; not taken
nse_top_overflow,top,final,0.099,0.000,0.061,0,0,780190,27fbbcc,O4: O3 and no reserve on Metal4 and Metal5; later global routes 3/6/6/9; setup lost on output bf_wt_data[43]; not taken
nse_top_overflow,top,final,0.152,0.000,0.053,0,0,783015,27fbbcc,O5: no reserve on Metal4 and Metal5; later global routes 13/10/4/14; tightest area 109%; taken
nse_top_overflow,top,final,0.210,0.000,0.084,6,0,,e08506b,P0: release 1.2's pins; reserves 0.50/0.30/0.05; later global routes 6/9/6/6
nse_top_overflow,top,final,0.289,0.000,0.076,1,0,,2e02c29,P1: P0 and no reserve on Metal4 and Metal5; one edge over on the strap column at x = 1092 um beside the read-select multiplexers; later global routes 1/2
nse_top_overflow,top,final,0.189,0.000,0.069,0,0,779606,,P2: P1 and Metal2 reserve 0.45; later global routes 2/2/2/2 (tile 0 corner, strap column at x = 147 um); taken
scan_restitch,tile,final,0.200,0.000,0.053,0,0,316304,0d88bec,chains stitched again on the detailed placement: mean hop 13.4 to 14.2 um (21.7 to 41.5 as stitched after global placement); no hold buffer on scan links; 0418708 gave +0.186/+0.054
scan_restitch,top,final,0.320,0.000,0.034,15,0,4150274,0d88bec,top segments 17.8 to 27.8 um mean hop (24.9 to 66.1); 546 hold buffers on scan links (559); setup +0.026 and -0.066 with other chain orders; 0418708 gave +0.185/-0.037 and 14 tracks of overflow
nse_top_overflow,top,final,0.034,0.000,-0.003,1,0,,5e0a58c,P3: P2 on the placement with chains stitched after detailed placement; one horizontal edge at x = 2255 um; before the post-route repair
nse_top_overflow,top,route,,,,1,0,,5e0a58c,P4: P3 and Metal3 reserve 0.25; the edge moved to the strap column at x = 2377 um; not taken
nse_top_overflow,top,route,,,,10,0,,5e0a58c,P5: P3 and region adjustments without a Metal2 reserve on the 91 strap columns; capacity fell by 111000 tracks; not taken
nse_tile_signoff,tile,signoff,0.217,0.000,0.056,,0,311977,edab3a4,release 1.4 nse_tile_150 (6.667 ns): make signoff in a clean clone: whole run --record SIGNOFF PASS (28 passed); 19.81 mW
nse_top_signoff,top,signoff,0.098,0.000,0.102,1,0,787232,edab3a4,release 1.4 nse_top_150 (6.667 ns): whole run --record SIGNOFF PASS (31 passed); 126.29 mW; flat +0.106/+0.077; loops +0.268/+0.308
nse_tile_signoff,tile,signoff,1.050,0.000,0.056,,0,311977,edab3a4,release 1.4 nse_tile (7.5 ns) on the same layout: whole run --record SIGNOFF PASS (28 passed); 17.61 mW
nse_top_signoff,top,signoff,0.931,0.000,0.102,1,0,787232,edab3a4,release 1.4 nse_top (7.5 ns) on the same layout: whole run --record SIGNOFF PASS (31 passed, main DRC rules); 112.42 mW; flat +0.939/+0.077; loops +1.101/+1.141
nse_top_wide_w4,top_wide,route,-0.379,,0.103,638,,,,compact derivative first routed arrangement (70 um west gap): final timing at sign-off's RC; overflow after the tree in tracks (runs/nse_top_wide.rst)
nse_top_wide_w16,top_wide,route,0.186,,0.101,7,0,,9aa5130,derivative: west pair raised to the strip; projection region 58%; whole run stopped in DRC after 26 checks passed; spare report failed (713 um)
nse_top_wide_w21,top_wide,route,0.215,,0.094,1,0,,cdc4cfa,derivative: 140 um channels opened after global placement; Metal2 reserve 0.40; electrical failed (u_eb0 A_CLK slew 0.639 ns)
nse_top_wide_signoff,top_wide,signoff,0.230,0.000,0.094,1,0,788261,fe58633,release 1.5 nse_top_wide_150 (6.667 ns): whole run --record SIGNOFF PASS (31 passed); 126.93 mW; flat +0.245/+0.094; loops +0.268/+0.308
nse_top_wide_signoff,top_wide,signoff,1.064,0.000,0.094,1,0,788261,fe58633,release 1.5 nse_top_wide (7.5 ns) on the same layout: whole run --record SIGNOFF PASS (31 passed, main DRC rules); 112.98 mW; flat +1.078/+0.094; loops +1.101/+1.141
nse_top_signoff,top,signoff,0.098,0.000,0.102,1,0,787232,fe58633,release 1.5 nse_top_150 on release 1.4's layout (same DEF): whole run --record SIGNOFF PASS (31 passed); mutants 27/30 and 18/20 with the BIST length check
wb512_B1,top_wb512,placement,-4.605,-3084.205,-0.646,,,,2d67010,memory derivative placed at the Makefile's 6.667 ns by mistake; discarded before the tree
wb512_B2,top_wb512,final,0.252,0.000,0.086,1,0,711539,f22a4c1,main top's arrangement at 7.5 ns; 1 track overflow after the tree at the MB2-MB3 channel mouth; kept
wb512_B3,top_wb512,global_route,,,,1,,,de0932e,B2 with Metal2 reserve 0.40: still 1 track (moved one gcell)
wb512_B4,top_wb512,global_route,,,,474,,,de0932e,B2 with matrix stack 49 um west (west 8% corridor 55%): 474 tracks on 213 edges at the core's west edge
wb512_B5,top_wb512,global_route,,,,1,,,de0932e,B2 with 140 um channels: still 1 track (moved 38 um west)
nse_top_wb512_signoff,top_wb512,signoff,0.252,0.000,0.086,1,0,711539,9e922a6,release 1.6 nse_top_wb512 (7.5 ns): whole run --record SIGNOFF PASS (31 passed, DRC with the extra rules); 112.68 mW; flat +0.261/+0.062; loops +1.101/+1.141
nse_top_signoff,top,signoff,0.181,0.000,0.105,1,0,771543,9e922a6,release 1.6 nse_top_150 on the new layout: whole run --record SIGNOFF PASS (31 passed); 125.62 mW; flat +0.184/+0.105
nse_top_wide_signoff,top_wide,signoff,0.178,0.000,0.098,1,0,784989,9e922a6,release 1.6 nse_top_wide_150 on the new layout: whole run --record SIGNOFF PASS (31 passed); 127.11 mW; flat +0.213/+0.095
nse_top_signoff,top,signoff,0.200,0.000,0.095,3,0,776614,e901226,release 1.7 nse_top_150: whole run --record SIGNOFF PASS (31 passed); 126.28 mW; flat +0.200/+0.095 with the top-register port reference (dae3877); -0.077 with the tiles averaged in (e901226's own check)
nse_top_wide_signoff,top_wide,signoff,0.198,0.000,0.102,3,0,782899,e901226,release 1.7 nse_top_wide_150: whole run --record SIGNOFF PASS (31 passed); 126.10 mW
nse_top_wb512_signoff,top_wb512,signoff,0.235,0.000,0.110,0,0,709191,e901226,release 1.7 nse_top_wb512 (7.5 ns): whole run --record SIGNOFF PASS (31 passed, DRC with the extra rules), run by hand in the clone; 112.60 mW
nse_top_signoff,top,signoff,0.200,0.000,0.095,3,0,776614,4230915,release 1.7 nse_top_150 in the clean-clone make -k signoff of 4230915 (exit 0): whole run --record SIGNOFF PASS (31 passed); 126.28 mW; flat +0.200/+0.095; same DEF as e901226's clone
nse_top_wide_signoff,top_wide,signoff,0.198,0.000,0.102,3,0,782899,4230915,release 1.7 nse_top_wide_150 in the clean-clone make -k signoff of 4230915: whole run --record SIGNOFF PASS (31 passed); 126.10 mW; flat +0.198/+0.102
nse_top_wb512_signoff,top_wb512,signoff,0.235,0.000,0.110,0,0,709191,4230915,release 1.7 nse_top_wb512 (7.5 ns) in the clean-clone make -k signoff of 4230915: whole run --record SIGNOFF PASS (31 passed, DRC with the extra rules); 112.60 mW; flat +0.235/+0.110
nse_top_signoff,top,signoff,0.356,0.000,0.095,0,0,776670,1bd8f5e,release 1.8 nse_top_150 in the clean-clone make -k signoff of 1bd8f5e: whole run --record SIGNOFF PASS (31 passed); 126.14 mW; flat +0.245/+0.095; up_valid to up_ready +1.440 ns on the flow's parasitics
nse_top_wide_signoff,top_wide,signoff,0.216,0.000,0.105,3,0,777516,1bd8f5e,release 1.8 nse_top_wide_150 in the clean-clone make -k signoff of 1bd8f5e: whole run --record SIGNOFF PASS (31 passed); 125.94 mW; flat +0.216/+0.105
nse_top_wb512_signoff,top_wb512,signoff,0.362,0.000,0.092,0,0,702343,1bd8f5e,release 1.8 nse_top_wb512 (7.5 ns) in the clean-clone make -k signoff of 1bd8f5e: whole run --record SIGNOFF PASS (31 passed, DRC with the extra rules); 112.41 mW; flat +0.387/+0.092
