run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
top_place_01,place,-2.532,-3767.737,-0.018,-,-,214479
top_place_02,place,2.082,0.000,-0.018,-,-,218338
top_place_03,place,1.076,0.000,-0.018,-,-,215734
top_place_04,place,0.895,0.000,0.091,-,-,218211
top_place_05,place,0.551,0.000,0.078,-,-,215556
pair_place_01,place,0.859,0.000,-0.626,-,-,384407
pair_place_02,place,0.599,0.000,-0.632,-,-,385121
pair_place_03,place,0.609,0.000,-0.631,-,-,285404
pair_place_04,place,0.592,0.000,-0.630,-,-,334531
pair_bad_macro,floorplan (stopped by the macro check),-,-,-,-,-,-
pair_bad_pdn,floorplan (stopped by the supply check),-,-,-,-,-,-
pair_place_05,place,0.712,0.000,-0.632,-,-,285685
pair_place_06,place,0.808,0.000,-0.639,0,-,285298
pair_place_07,place,0.685,0.000,-0.638,-,-,285109
top_place_06,place,1.386,0.000,0.082,-,-,212363
pair_place_08,place,0.422,0.000,-0.638,-,-,284877
pair_cts_01,cts (gates moved back by the tree builder),0.022,0.000,0.100,-,-,295726
pair_cts_02,cts (delay behind every gate),-0.334,-0.669,0.100,-,-,298170
pair_cts_03,cts,0.507,0.000,0.100,-,-,296802
pair_grt_01,global route,0.756,0.000,0.122,2,-,302231
pair_route_01,detailed route,0.710,0.000,-,-,0,302230
pair_signoff_01,sign-off (extracted),0.627,0.000,0.042,-,0,302230
pair_bad_advance,cts (stopped by the SRAM advance check),-,-,-,-,-,-
pair_grt_02,global route,0.751,0.000,0.126,2,-,302203
pair_route_02,detailed route,0.720,0.000,-,-,0,302203
pair_signoff_02,sign-off (extracted),0.633,0.000,0.021,-,0,302203
top_place_07,place,1.193,0.000,0.053,-,-,211024
pair_signoff_03,sign-off (extracted),0.633,0.000,0.021,-,0,302203
top_place_08,place,1.376,0.000,0.057,-,-,211267
top_cts_01,cts,0.076,0.000,0.059,-,-,220368
top_grt_01,global route,0.326,0.000,0.065,8325,-,221957
top_route_01,detailed route,0.340,0.000,-,-,0,221957
top_signoff_01,sign-off (extracted),0.579,0.000,0.069,-,0,226998
top_grt_02,global route (port buffers),0.174,0.000,0.090,8144,-,224220
top_route_02,detailed route,0.200,0.000,-,-,0,224220
top_signoff_02,sign-off (extracted),0.460,0.000,0.099,-,0,229483
top_grt_03,global route (PCS port buffers),0.423,0.000,0.094,6355,-,229179
top_route_03,detailed route,0.500,0.000,-,-,0,229179
top_signoff_03,sign-off (extracted),0.978,0.000,0.099,-,0,237480
top_signoff_04,sign-off (extracted),0.978,0.000,0.099,-,0,237480
top_grt_04,global route (column at full capacity),0.425,0.000,0.095,0,-,229017
top_route_04,detailed route,-,-,-,-,0,229017
top_gating_01,synthesis (estimate),0.380,-,-,-,-,173221
pair_route_03,detailed route (chains end on flops with reset),0.750,0.000,-,0,0,300310
pair_signoff_04,sign-off (extracted),0.649,0.000,0.039,-,0,300310
top_route_05,detailed route (chains end on flops with reset; south pins from the pin order),0.360,0.000,-,-,0,236330
top_signoff_05,sign-off (extracted),1.078,0.000,0.083,-,0,236330
top_route_06,detailed route (units behind their own gates; column at full capacity),0.310,0.000,0.059,0,0,239810
top_signoff_06,sign-off (extracted; fanout and port skew of clk_fabric and the netlist bench failed),0.465,0.000,0.040,-,0,239810
top_route_07,detailed route (fabric registers behind a gate held open),0.390,0.000,-,0,0,-
top_route_08,detailed route (fabric clock buffered at its port),0.530,0.000,-,0,0,239450
top_signoff_07,sign-off (extracted; levels and record open),1.065,0.000,0.069,-,0,239450
eco_pair_01,ECO detailed route,0.550,0.000,0.101,-,0,344734
eco_pair_signoff_01,ECO sign-off subset (extracted),0.529,0.000,0.109,-,0,345545
eco_top_01,ECO detailed route,0.590,0.000,0.096,-,0,253336
eco_top_signoff_01,ECO sign-off subset (extracted),0.460,0.000,0.079,-,0,261647
closure_clean_01,clean-checkout sign-off (frozen; both levels SIGNOFF PASS),1.065,0.000,0.039,0,0,300307
eco_pair_02,ECO detailed route on pair_route_03,0.595,0.000,0.109,-,0,342209
eco_pair_signoff_02,ECO sign-off (extracted; SIGNOFF PASS),0.445,0.000,0.102,-,0,343020
eco_top_02,ECO detailed route on top_route_08,0.684,0.000,0.050,-,0,255199
eco_top_signoff_02,ECO sign-off (extracted; SIGNOFF PASS),0.657,0.000,0.058,-,0,263505
release_1_0,release sign-off from a clean checkout (all four SIGNOFF PASS),0.445,0.000,0.039,0,0,-
pair_1_1_trial_01,1.1 partition change as whole copied enable cones (not kept),-0.235,-,0.111,-,0,-
pair_1_1_trial_02,1.1 partition change with loads on the reset tree's nearest copies (not kept),-2.635,-,0.111,-,0,-
pair_1_1_01,1.1 netlist change and spares routed on eco_pair_02,0.561,0.000,0.110,-,0,346273
top_1_1_01,1.1 netlist change and spares routed on eco_top_02,0.439,0.000,0.049,-,0,260372
pair_1_1_signoff_01,1.1 sign-off (extracted; SIGNOFF PASS),0.411,0.000,0.102,-,0,347084
top_1_1_signoff_01,1.1 sign-off (extracted; SIGNOFF PASS),0.319,0.000,0.057,-,0,268678
release_1_1,release sign-off from a clean checkout (all six SIGNOFF PASS),0.319,0.000,0.039,0,0,-
top_1_2_try_01,1.2 metal-only change on 1.1's routed top (sign-off logic timing layout),0.319,0.000,0.057,-,0,268678
top_1_2_signoff_01,1.2 sign-off (extracted; SIGNOFF PASS),0.319,0.000,0.057,-,0,268678
release_1_2,release sign-off from a clean checkout (all seven SIGNOFF PASS; rmh_top_1_1 after a rerun for a full disk),0.319,0.000,0.039,0,0,-
pair20_01,2.0 partition to detailed route (Metal1 rails shorted at the turned SRAMs' edges),0.48,0.000,-,40,4,-
pair20_02,2.0 partition to detailed route (rows cut across the side halos),0.57,0.000,-,40,0,-
top20_01,2.0 top to global route (stopped: die-edge strips overflowed beside packed PCS pins),-,-,-,failed,-,-
pair20_03,2.0 partition to detailed route (PCS pins spread over the outer edge),0.48,0.000,-,-,0,-
top20_02,2.0 top to detailed route,0.48,0.000,-,7,0,-
pair20_04,2.0 partition to detailed route (don't-use list in every repair; TopMetal1 straps at 37.8 um; top-side pins six tracks apart),0.30,0.000,-,358,0,-
top20_03,2.0 top to detailed route,0.35,0.000,-,0,0,-
pair20_05,2.0 partition to detailed route (input ports buffered again; hold margin 0.15 ns),0.54,0.000,-,313,0,315499
top20_04,2.0 top to detailed route,0.41,0.000,-,0,0,259760
rmh_port_pair_2_0_01,2.0 partition sign-off (extracted; SIGNOFF PASS),0.499,0.000,0.027,-,0,315499
rmh_top_2_0_01,2.0 top sign-off (extracted; SIGNOFF PASS; faults 17 of 17),0.624,0.000,0.098,-,0,259760
release_2_0,release sign-off from a clean checkout with the lock beside it (all nine SIGNOFF PASS; exit 0),0.319,0.000,0.027,0,0,-
rmh_2_1_baseline_01,2.0's layout timed at 7.69 ns with 2.0's budgets (sign-off timing only; partition 18 and top 1 endpoints miss),-0.281,-1.990,0.027,-,-,-
pair21_01,2.1 partition to global route (2.1 budgets and slew limit),0.395,0.000,0.103,130,-,-
pair21_02,2.1 partition to global route (column density caps kept through legalization),0.179,0.000,0.101,2057,-,-
pair21_03,2.1 partition to global route (caps removed before legalization),0.371,0.000,0.113,64,-,-
pair21_04,2.1 partition to detailed route (rail-to-strap stacks two cuts wide),0.567,0.000,0.110,2,0,-
pair21_06,2.1 partition to detailed route (stacks one cut wide; sign-off slew over on 3 pins),0.371,0.000,0.122,0,0,-
pair21_07,2.1 partition to detailed route (slew margin 20%),0.421,0.000,0.122,1,0,-
pair21_08,2.1 partition to detailed route (caps at 50%; a hold delay cell at 0.78 ns),0.581,0.000,0.120,0,0,-
pair21_09,2.1 partition to detailed route (design repair after timing repair; sign-off slew 0.81 ns on the same net),0.278,0.000,0.120,0,0,-
pair21_10,2.1 partition to detailed route (wire-length bound of 400 um; dropped for -0.12 ns),-0.021,-0.021,0.101,0,0,-
pair21_11,2.1 partition to detailed route (no drive-1 cell on a net over 350 um),0.278,0.000,0.083,0,0,324077
top21_01,2.1 top to detailed route on pair21_04 (six pins over the slew limit at sign-off),0.121,0.000,0.097,0,0,-
top21_02,2.1 top to detailed route (slew margin 20%),0.193,0.000,0.092,0,0,-
top21_03,2.1 top to detailed route on pair21_06,0.172,0.000,0.084,0,0,-
top21_04,2.1 top to detailed route on pair21_09,0.056,0.000,0.086,0,0,-
top21_05,2.1 top to detailed route on pair21_11 (no drive-1 cell on a net over 350 um),0.162,0.000,0.119,0,0,268205
rmh_port_pair_2_1_01,2.1 partition sign-off at 7.69 ns (extracted; SIGNOFF PASS),0.452,0.000,0.094,-,0,324077
rmh_top_2_1_01,2.1 top sign-off at 7.69 ns (extracted; SIGNOFF PASS; faults 17 of 17),0.494,0.000,0.106,-,0,268205
release_2_1,release sign-off from a clean checkout with the lock beside it (all eleven SIGNOFF PASS; exit 0),0.319,0.000,0.027,0,0,-
rmh_2_2_baseline_01,2.1's signed-off layouts broken down by power group unit clock branch and bank (no timing),-,-,-,-,-,-
pair22_01,2.2 partition to the tree stage (bank clock gates; 2.1's tree hook),0.063,0.000,0.100,-,-,-
pair22_02,2.2 partition to GDS (delay stages behind every gate; SDC read again after them),0.130,0.000,0.104,0,-,-
pair22_03,pair22_02 again with the test-pin join in a file of its own (same layout),0.130,0.000,0.104,0,-,-
pair22_04,2.2 partition to GDS (tie cells left by the join removed),0.114,0.000,0.088,0,0,293980
pair22_05,trial: sizing down at global route on pair22_04 (left out),0.022,0.000,0.090,0,-,-
top22_01,2.2 top stopped in the floorplan (the join refused a gate on a buffered scan_en),-,-,-,-,-,-
top22_02,2.2 top with scan_en's fabric launch reaching core flops (placement -2.317 ns; detailed route stopped),-2.317,-,-,-,-,-
top22_03,2.2 top to GDS (sign-off: 4 unmatched exceptions and a 0.756 ns slew),0.316,0.000,0.095,0,-,-
top22_04,2.2 top (scan_en exceptions with free test pins only; drivers of large cells sized up),0.316,0.000,0.095,0,-,-
top22_05,2.2 top (scan_en's fabric delay from the clock edge at the pin),0.090,0.000,0.095,0,0,265233
rmh_port_pair_2_2_01,2.2 partition sign-off at 7.69 ns (extracted; SIGNOFF PASS; 28.82 mW),0.145,0.000,0.056,-,0,293980
rmh_top_2_2_01,2.2 top sign-off at 7.69 ns (extracted; SIGNOFF PASS; faults 17 of 17; 123.35 mW),0.520,0.000,0.098,-,0,265233
release_2_2,release sign-off from a clean checkout with the lock beside it (all thirteen SIGNOFF PASS; exit 0),0.145,0.000,0.027,0,0,-
pair30_01,3.0 partition trial to global route on the 52% outline (2.2's settings; 1 Metal2 edge over),0.158,0.000,0.117,1,-,-
pair30_02,3.0 partition trial (pin-edge keep-out; 1 Metal3 edge over),-0.071,0.000,0.091,1,-,-
pair30_03,3.0 partition trial (delay stages stepped towards their loads),0.168,0.000,0.093,0,-,-
pair30_04,3.0 partition to GDS (sign-off figures: the inverter-pair tree failed gatesim),-0.061,-0.119,0.078,0,0,296337
pair30_05,3.0 partition (sign-off figures: buffer tree; 0.3 ns setup kept; power 28.95 mW over the goal),0.678,0.000,0.088,0,0,294791
pair30_06,3.0 partition (sign-off figures: short delay cell pads; power 28.68 mW),0.316,0.000,0.068,0,0,293682
top30_01,3.0 top trial to global route (27 Metal2 edges over along the east strip),0.386,0.000,0.060,27,-,-
top30_02,3.0 top trial (strips and partition edges uncut; routed),0.391,0.000,0.059,0,0,-
top30_03,3.0 top on pair30_05's views (routed),0.660,0.000,-,0,0,-
top30_04,3.0 top with the gated synthesis (column 192.00 um; sign-off electrical 39 pins over),0.450,0.000,-,0,0,-
top30_05,3.0 top with the column at 198.24 um,0.270,0.000,0.088,0,0,-
top30_06,3.0 top (trees below the bank gates; wire-length bound; flow setup and sign-off hold),0.490,0.000,0.0496,0,0,-
top30_07,3.0 top (drive 8 on nets over 900 um; 0.08 ns hold kept; flow setup and sign-off hold),0.490,0.000,0.074,0,0,-
release_3_0,release sign-off from a clean checkout with the lock beside it (all fifteen SIGNOFF PASS; exit 0 in 206.1 min),0.316,0.000,0.068,0,0,-
top30r_01,3.0 top (balance through the bank gates; six scan_en delay cells sized at the tree stage; detailed routing stopped on a pin without access; flow setup at global route),0.400,0.000,-,0,-,-
top30r_02,3.0 top (first row under the south pins blocked; six scan_en delay cells; flow setup and sign-off hold),0.060,0.000,0.083,0,0,-
top30r_03,3.0 top (five scan_en delay cells fixed; flow setup and sign-off hold),0.180,0.000,0.083,0,0,265695
signoff_3_0_b,make signoff-3-0 on the second 3.0 top (both SIGNOFF PASS with the release bars; own checks all 33 with one listed miss),0.446,0.000,0.083,0,0,265695
