run,level,rtl,stage,lanes,cells,cells_no_buffers_ties,flops,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,slvt_pct,record
engine-synth-1,tf_engine,98c680b,synthesis,8,22097,22087,3871,8818.3,-89.5,-9010.8,,,,4.6,tf_engine_synthesis.rst
engine-synth-lanes9,tf_engine,98c680b,synthesis,9,23989,23979,4074,9067.8,-82.6,,,,,4.6,tf_engine_synthesis.rst
engine-synth-lanes10,tf_engine,98c680b,synthesis,10,25714,25704,4277,9317.9,-87.5,,,,,4.0,tf_engine_synthesis.rst
engine-synth-lanes12,tf_engine,98c680b,synthesis,12,29106,29096,4683,9831.5,-77.8,,,,,3.8,tf_engine_synthesis.rst
engine-place-1,tf_engine,98c680b,placement,8,,,3871,,-138.7,-4106.9,-3.8,,,,tf_engine_synthesis.rst
engine-place-2,tf_engine,e190761,placement (setup repaired),9,26343,25310,4074,,21.1,0.0,0.8,,,10.2,tf_engine_placement.rst
engine-cts-2,tf_engine,e190761,clock tree,9,28691,,4074,,17.8,0.0,9.9,,,4.6,tf_engine_placement.rst
engine-grt-2,tf_engine,e190761,global route,9,29309,25794,4074,,10.1,0.0,11.5,63,,3.8,tf_engine_placement.rst
engine-route-1,tf_engine,draft of b1838bc,GDS (sign-off: hold fails on unannotated scan nets),9,,,5424,,,0.0,-9.6,13,0,,tf_engine_route.rst
engine-route-2,tf_engine,draft of b1838bc,GDS (sign-off passes but static drop 0.54%),9,33604,,5424,5142.7,21.2,0.0,8.7,25,0,1.8,tf_engine_route.rst
engine-route-3,tf_engine,50044d7,GDS (sign-off of layout passes; drop 0.33%),9,34361,,5413,5160.5,24.2,0.0,11.7,130,0,3.0,tf_engine_route.rst
