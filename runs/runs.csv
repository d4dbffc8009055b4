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
top-grt-1,tf_top,29c8aca,global route (provisional engine; scan pins at chain ends),9,,,4094,,-30.3,-160.0,6.3,1,,,tf_top_scan_pins.rst
top-grt-2,tf_top,29c8aca,global route (engine route-2 views),9,,,4094,,-421.5,-8695.5,2.1,1,,,tf_top_layout.rst
top-grt-3,tf_top,29c8aca,global route (drop buffers and result pickups),9,,,4094,,-170.0,-2826.1,1.4,0,,,tf_top_layout.rst
top-grt-4,tf_top,29c8aca,global route (control repeaters; clock skew bound),9,,,4094,,-17.6,-23.3,10.0,0,,,tf_top_layout.rst
top-route-1,tf_top,29c8aca,detailed route (edge pins against VSS via stacks),9,,,4094,,19.0,0.0,7.7,,7,,tf_top_layout.rst
top-gds-1,tf_top,29c8aca,GDS (sign-off: setup -1.2 ps; one slew 325 ps),9,,,4094,3902.4,-1.2,-1.2,10.6,,0,,tf_top_layout.rst
top-gds-2,tf_top,29c8aca,GDS (sign-off of layout passes; route-2 views),9,26219,,4094,4005.6,13.3,0.0,9.1,,0,,tf_top_layout.rst
top-gds-3,tf_top,86d2d62,detailed route (engine route-3 views; 64 violations left),9,,,4096,,,,,1,64,,tf_top_layout.rst
top-gds-4,tf_top,86d2d62,GDS (sign-off: 49 endpoints from reg_rst_n miss),9,,,4096,,-154.0,-5337.0,,1,0,,tf_top_layout.rst
top-gds-5,tf_top,86d2d62,GDS (sign-off of layout passes; route-3 views),9,25509,12190,4096,3919.9,23.4,0.0,9.9,1,0,4.3,tf_top_layout.rst
top-flat-1,tf_top and tf_engine,86d2d62 and 50044d7,flat timing of both routed levels (both modes; SS and FF),9,,,,,24.0,0.0,9.9,,,3.1,tf_top_layout.rst
top-flat-2,tf_top and tf_engine,14905f8 and 2e0bdb8,flat timing of both signed-off layouts (both modes; SS and FF),9,,,,,24.0,0.0,8.8,,,3.3,signoff_first_pass.rst
engine-signoff-2,tf_engine,2e0bdb8,whole sign-off (SIGNOFF PASS),9,34361,,5413,5160.5,24.2,0.0,11.7,,0,3.0,signoff_first_pass.rst
top-signoff-1,tf_top,14905f8,whole sign-off (SIGNOFF PASS),9,25509,12086,4096,3959.8,9.4,0.0,8.7,,0,4.3,signoff_first_pass.rst
clean-1,tf_engine,16925c0,make signoff in a fresh clone (stopped: the new flat reset check failed on the signed-off top),9,,,5413,,,,,,,,clean_signoff.rst
top-reset-fix,tf_top,c22741e,GDS on the flow's extraction (reg_ack gate in the north band; clear arcs in the layout timer),9,,,4096,,,,,,,,clean_signoff.rst
clean-2,tf_engine,c22741e,make signoff in a fresh clone (SIGNOFF PASS with --record; stopped to run without it),9,34361,,5413,5160.5,24.2,0.0,11.7,,0,,clean_signoff.rst
clean-3,tf_engine,f692df3,make signoff in a fresh clone (SIGNOFF PASS),9,34361,,5413,5160.5,24.2,0.0,11.7,,0,,clean_signoff.rst
clean-3,tf_top,f692df3,make signoff in a fresh clone (slack FAIL: -21.0 ps into engine 7's res_ready),9,,12119,4096,,-21.0,-23.6,,,,,clean_signoff.rst
top-engine-clock,tf_top,e0ff769,GDS (two tree buffers at each engine's clock pin; sign-off slack only),9,,12119,4096,,25.3,0.0,8.4,,,,clean_signoff.rst
clean-4,tf_engine,e0ff769,make signoff in a fresh clone (SIGNOFF PASS),9,34361,27748,5413,5160.5,24.2,0.0,11.7,,0,3.0,clean_signoff.rst
clean-4,tf_top,e0ff769,make signoff in a fresh clone (SIGNOFF PASS; levels included),9,25746,12119,4096,3941.6,25.3,0.0,8.4,,0,6.6,clean_signoff.rst
clean-4-flat,tf_top and tf_engine,e0ff769,flat timing of both levels (both modes; SS and FF; reset paths),9,,,,,24.0,0.0,8.5,,,3.3,clean_signoff.rst
eco-engine-1,tf_engine,a48ba60,ECO (cut muxed behind the context selects; timed without parasitics at first),9,34361,,5413,,-22.5,,,,0,,tf_engine_eco.rst
eco-engine-2,tf_engine,c1d6f67,ECO (per-entry effective cut in front of the selects; 44 spares; 80 nets rerouted),9,34361,,5413,5160.5,19.4,0.0,10.2,,0,,tf_engine_eco.rst
clean-4-eco,tf_engine_eco,8e3220f,ECO engine release run on the clean run's databases (SIGNOFF PASS),9,34361,27793,5413,5160.5,24.2,0.0,11.2,,0,,clean_signoff.rst
clean-4-eco,tf_top_eco,b216d49,ECO top release run on the clean run's databases with the changed engine (SIGNOFF PASS; levels included),9,25746,12119,4096,3941.6,25.0,0.0,8.4,,0,6.6,clean_signoff.rst
clean-4-eco-flat,tf_top_eco and tf_engine_eco,a9906b0,flat timing of the ECO build (both modes; SS and FF; reset paths),9,,,,,24.1,0.0,8.5,,,3.3,clean_signoff.rst
r11-stage-engine,tf_engine,23cca04,final layout with the scan chains ordered along the clock tree and delay cells as data port buffers (SIGNOFF PASS),9,31950,27754,5413,4971.1,29.3,0.0,13.8,,0,2.3,hold_cells.rst
r11-stage-eco-engine,tf_engine_eco,c7f5ba9,ECO on the re-laid-out engine (44 spares; 78 nets rerouted; SIGNOFF PASS as a release),9,31950,27799,5413,4971.1,29.2,0.0,13.8,,0,2.3,tf_engine_eco.rst
r11-stage-top-1,tf_top,1615392,final layout with the scan chains along the tree and three engine clock buffers (figure checks; flat inside the top +7.5 ps),9,23551,12105,4096,3760.3,29.6,0.0,12.2,,,6.6,hold_cells.rst
r11-stage-top-2,tf_top,0aa05cf,final layout with the link ports closed against the whole design's mean arrival (figure checks),9,23392,12105,4096,3747.4,55.7,0.0,12.5,,,5.6,hold_cells.rst
r11-stage-flat,tf_top and tf_engine,c7f5ba9,flat timing of the stage-by-stage build (both modes; SS and FF; reset paths),9,,,,,32.3,0.0,12.5,,,2.5,engine_model.rst
release-1-1,tf_engine,65b9997,release run in a fresh clone (SIGNOFF PASS; lock not applicable in that clone),9,31950,27754,5413,4971.1,29.3,0.0,13.8,,0,2.3,release_1_1.rst
release-1-1,tf_top,65b9997,release run in a fresh clone (SIGNOFF PASS; levels and record included),9,23392,12105,4096,3747.4,55.7,0.0,12.5,,0,5.6,release_1_1.rst
release-1-1-eco,tf_engine_eco,65b9997,ECO engine in the release run (SIGNOFF PASS as a release; 78 nets rerouted),9,31950,27799,5413,4971.1,29.2,0.0,13.8,,0,2.3,release_1_1.rst
release-1-1-eco,tf_top_eco,65b9997,ECO top in the release run (SIGNOFF PASS as a release; levels included),9,23392,12105,4096,3747.4,55.3,0.0,12.5,,0,5.6,release_1_1.rst
release-1-1-flat,tf_top and tf_engine,65b9997,flat timing of the frozen build in the release run (both modes; SS and FF; reset paths),9,,,,,32.3,0.0,12.5,,,2.5,release_1_1.rst
release-1-1-eco-flat,tf_top_eco and tf_engine_eco,65b9997,flat timing of the ECO build in the release run,9,,,,,32.1,0.0,12.5,,,2.5,release_1_1.rst
grade-engine-1,tf_engine_1250mhz,8f146e5,routed; SLVT in repair (flow at SS; sign-off parasitics and slack),9,33718,,,,+4.4,0.0,14.2,,0,10.6,grade_1250mhz.rst
grade-engine-2,tf_engine_1250mhz,a0a0092,routed with the grade's RTL (flow at SS; repair stopped on scan_en),9,34224,,,,-8.5,,14.6,,0,10.2,grade_1250mhz.rst
grade-engine-3,tf_engine_1250mhz,6ceb5b5,routed with scan_en's setup out of the layout flow (sign-off slack; electrical failed on one slew),9,33431,,,,+33.1,0.0,14.0,,0,8.6,grade_1250mhz.rst
grade-engine-4,tf_engine_1250mhz,a33c372,whole sign-off with --record (SIGNOFF PASS; 28 passed),9,33342,28929,5415,5054.5,+42.8,0.0,14.6,,0,9.5,grade_1250mhz.rst
grade-top-levers,tf_top_1250mhz,8f146e5,routed without the grade's define (flow at SS; top's own view),9,,,,,-3.5,-3.5,4.9,,0,,grade_1250mhz.rst
grade-top-t1,tf_top_1250mhz,734c565,routed; merge head from tail or res_data (flow at SS),9,,,,,-41.4,-267.4,8.2,,0,,grade_1250mhz.rst
grade-top-t3,tf_top_1250mhz,88f10cf,routed; head gates clocked earlier (flow at SS),9,,,,,+16.8,0.0,5.7,,0,,grade_1250mhz.rst
grade-top-g5,tf_top_1250mhz,88f10cf,routed on the fourth engine's views (flow at SS; grant cone detoured),9,,,,,-400.6,-31526.1,-3.3,,0,,grade_1250mhz.rst
grade-top-g6,tf_top_1250mhz,8d46f48,routed; merge input and head entries (sign-off slack passed; flat timing passed; electrical failed on rst_n),9,,,,,+1.2,0.0,10.0,,0,,grade_1250mhz.rst
grade-top-g7,tf_top_1250mhz,ed98d77,routed; repair kept off rst_n's port net (flow at SS),9,,,,,-42.1,-254.1,10.8,,0,,grade_1250mhz.rst
grade-top-g9,tf_top_1250mhz,e461a99,routed with SLVT swaps after detailed routing (flow at SS; ten rounds),9,,,,,+2.6,0.0,10.8,,0,,grade_1250mhz.rst
grade-top-h1,tf_top_1250mhz,draft of b9cacbb,routed; hold repair with HB1xp67 to HB4xp67 (flow at SS; 894 hold cells),9,,,,,-15.9,,11.4,,0,,grade_1250mhz.rst
grade-top-hB,tf_top_1250mhz,draft of b9cacbb,routed; hold repair with HB4xp67 (flow at SS; 948 hold cells inserted),9,,,,,-2.0,,8.3,,0,,grade_1250mhz.rst
grade-top-hA,tf_top_1250mhz,draft of b9cacbb,routed; hold repair with HB3xp67 and HB4xp67 (flow at SS; 818 hold cells; a hold cell swapped to SLVT),9,,,,,+14.2,0.0,4.4,,0,,grade_1250mhz.rst
grade-top-hA2,tf_top_1250mhz,b9cacbb,routed; as hA with hold cells out of the SLVT swaps (sign-off slack +12.1 and +9.0 ps; 818 hold cells),9,26484,,5010,,+11.0,0.0,13.1,,0,,grade_1250mhz.rst
grade-release-2,tf_top_1250mhz and tf_engine_1250mhz,0d65315,make release-1-2 in a fresh clone (SIGNOFF PASS at both levels; every project check passed),9,26484,,5010,4248.0,+12.1,0.0,9.0,,0,9.5,release_1_2.rst
sram256-engine-1,tf_engine_sram256,draft of 3ef8ac3,global route; SRAM clock pins on the flops' latency as in release 1.1 (1004 hold cells: 884 after the tree and 120 at global route),9,,28137,5519,,+18.7,0.0,,0,,,tf_engine_sram256.rst
sram256-engine-2,tf_engine_sram256,draft of 3ef8ac3,global route; SRAM clock one tree level up (619 hold cells),9,,28137,5519,,+10.2,0.0,,0,,,tf_engine_sram256.rst
sram256-engine-3,tf_engine_sram256,draft of 3ef8ac3,routed and GDS; SRAM clock two tree levels up (295 hold cells; sign-off slack and electrical passed),9,32330,28137,5519,5120.0,+27.5,0.0,14.5,0,0,1.8,tf_engine_sram256.rst
sram256-engine-final,tf_engine_sram256,7761a96,signed off (release run at 87bd0cc); quarter replace at constant indexes; DEF 3cc36d36,9,32653,28149,5519,5074.8,+31.0,0.0,13.9,0,0,1.7,release_1_4.rst
sram256-top,tf_top_sram256,7761a96,signed off (release run at 87bd0cc); release 1.1's frozen top with the derivative engine,9,23392,12105,,3747.4,+12.7,0.0,5.0,0,0,1.7,release_1_4.rst
sram256-top-fourth,tf_top_sram256,3b35c3d,signed off (record run then release run at 3b35c3d); base top of the fourth build (DEF 25e94877) with the derivative engine 0ba453ed,9,23706,12460,4128,3768.8,+39.3,0.0,9.4,0,0,1.8,reply_scan_repair.rst
