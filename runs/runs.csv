run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
nse_tile_route,tile,place,0.381,0.000,0.256,,,294473,HEAD,slow corner with ideal clocks; loops +0.464/+0.493
nse_tile_route,tile,cts,0.382,0.000,0.050,,,298861,HEAD,fast-corner hold; skew 0.059 ns at 1.03 ns insertion (slow)
nse_tile_route,tile,global_route,0.207,0.000,0.059,0,,299485,HEAD,loops +0.358/+0.329; 17 antenna diodes
nse_tile_route,tile,route,,,,,0,299539,HEAD,3 router iterations; 10 more diodes
nse_tile_route,tile,final,0.305,0.000,0.054,,0,299539,HEAD,flow extraction at nominal RC; loops +0.501/+0.468
nse_tile_route,tile,signoff,0.297,0.000,0.056,,0,299539,HEAD,slow at max RC and fast at min RC; open: rtl sync/core_rst_n and structure unread_input and record
