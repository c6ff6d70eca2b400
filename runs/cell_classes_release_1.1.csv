# written by: scripts/cell_classes.py build/release-1.1/build/eco/final/nse_top.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef --lef build/release-1.1/build/nse_top/tile_views/nse_tile.lef --power build/release-1.1/build/signoff/power-top/power/instances.tsv --block-report nse_tile=build/release-1.1/build/signoff/power-tile/report.json --csv runs/cell_classes_release_1.1.csv
level,class,count,area_um2,area_pct,power_mw,power_pct
nse_top,scan flop,7007,445660.2,54.2,20.967,17.5
nse_top,logic,18687,178546.0,21.7,4.826,4.0
nse_top,repair rebuffer,6474,49019.6,6.0,2.438,2.0
nse_top,repair load_slew,2345,20363.0,2.5,1.223,1.0
nse_top,repair max_cap,277,2429.5,0.3,0.462,0.4
nse_top,repair remap,1465,13849.3,1.7,0.360,0.3
nse_top,repair fanout,467,3989.9,0.5,0.174,0.1
nse_top,repair wire,1,9.1,0.0,0.000,0.0
nse_top,repair eco_crossing,71,607.8,0.1,0.110,0.1
nse_top,repair eco_fanout,2,14.5,0.0,0.000,0.0
nse_top,hold buffer,3511,40032.9,4.9,0.311,0.3
nse_top,port buffer,250,2044.8,0.2,0.223,0.2
nse_top,tie,3351,24320.2,3.0,0.000,0.0
nse_top,clock buffer,1826,32606.6,4.0,12.209,10.2
nse_top,clock gate,105,3238.7,0.4,0.292,0.2
nse_top,antenna diode,1148,6248.8,0.8,0.000,0.0
nse_top,sram,20,,,6.794,5.7
nse_top,block,4,,,69.427,57.9
nse_top,fill,249179,,,0.000,0.0
nse_top,total,46987,822981.0,100.0,119.815,100.0
# written by: scripts/cell_classes.py build/release-1.1/build/nse_tile/results/ihp-sg13g2/nse_tile/base/6_final.def --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --power build/release-1.1/build/signoff/power-tile/power/instances.tsv --csv runs/cell_classes_release_1.1.csv --append
nse_tile,scan flop,1581,100537.7,33.6,7.990,46.0
nse_tile,logic,18123,180081.0,60.1,6.401,36.9
nse_tile,repair rebuffer,1017,7210.4,2.4,0.335,1.9
nse_tile,repair load_slew,4,39.9,0.0,0.000,0.0
nse_tile,repair fanout,196,1476.9,0.5,0.090,0.5
nse_tile,hold buffer,83,602.4,0.2,0.043,0.2
nse_tile,port buffer,211,1535.0,0.5,0.306,1.8
nse_tile,tie,218,1582.2,0.5,0.000,0.0
nse_tile,clock buffer,18,531.6,0.2,0.429,2.5
nse_tile,clock inverter,383,4869.8,1.6,1.657,9.5
nse_tile,clock gate,30,925.3,0.3,0.106,0.6
nse_tile,antenna diode,27,147.0,0.0,0.000,0.0
nse_tile,fill,22376,,,0.000,0.0
nse_tile,total,21891,299539.3,100.0,17.357,100.0
