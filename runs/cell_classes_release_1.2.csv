# written by: scripts/cell_classes.py build/nse_tile/results/ihp-sg13g2/nse_tile/base/6_final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --power build/signoff/nse_tile/power/instances.tsv --csv build/cell_classes.csv
level,class,count,area_um2,area_pct,power_mw,power_pct
nse_tile,scan flop,1581,100477.8,33.9,7.961,46.8
nse_tile,logic,17259,171801.9,58.0,6.101,35.9
nse_tile,repair rebuffer,997,6871.1,2.3,0.323,1.9
nse_tile,repair load_slew,5,52.6,0.0,0.000,0.0
nse_tile,repair remap,324,3298.6,1.1,0.096,0.6
nse_tile,repair fanout,176,1299.1,0.4,0.062,0.4
nse_tile,hold buffer,8,58.1,0.0,0.003,0.0
nse_tile,port buffer,211,1689.2,0.6,0.239,1.4
nse_tile,tie,190,1378.9,0.5,0.000,0.0
nse_tile,clock buffer,26,758.4,0.3,0.559,3.3
nse_tile,clock inverter,358,4835.4,1.6,1.548,9.1
nse_tile,clock gate,30,925.3,0.3,0.106,0.6
nse_tile,antenna diode,57,310.3,0.1,0.000,0.0
nse_tile,spare,160,2558.3,0.9,0.000,0.0
nse_tile,fill,22015,,,0.000,0.0
nse_tile,total,21382,296315.1,100.0,16.997,100.0
# written by: scripts/cell_classes.py build/nse_top/final/nse_top.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef --lef build/nse_top/tile_views/nse_tile.lef --power build/signoff/nse_top/power/instances.tsv --block-report nse_tile=build/signoff/nse_tile/report.json --csv build/cell_classes.csv --append
nse_top,scan flop,7027,446748.8,58.1,15.327,14.1
nse_top,logic,18645,177439.2,23.1,4.426,4.1
nse_top,repair rebuffer,4342,33408.5,4.3,2.282,2.1
nse_top,repair load_slew,2890,24668.6,3.2,1.708,1.6
nse_top,repair max_cap,308,2895.8,0.4,0.500,0.5
nse_top,repair remap,771,7313.8,1.0,0.167,0.2
nse_top,repair fanout,583,4673.9,0.6,0.192,0.2
nse_top,hold buffer,1151,10665.0,1.4,0.091,0.1
nse_top,port buffer,264,2242.6,0.3,0.276,0.3
nse_top,tie,1254,9101.0,1.2,0.000,0.0
nse_top,clock buffer,1585,29665.4,3.9,8.830,8.1
nse_top,clock gate,125,3855.6,0.5,0.356,0.3
nse_top,antenna diode,1325,7212.2,0.9,0.000,0.0
nse_top,spare,560,8954.1,1.2,0.000,0.0
nse_top,sram,20,,,6.776,6.2
nse_top,block,4,,,67.989,62.4
nse_top,fill,248372,,,0.000,0.0
nse_top,total,40830,768844.7,100.0,108.919,100.0
