run,netlist,stage,func_wns_ns,func_tns_ns,func_hold_ns,func_recovery_ns,func_removal_ns,shift_wns_ns,shift_tns_ns,shift_hold_ns,shift_recovery_ns,shift_removal_ns,overflow,drc,area_um2,utilization_pct
place_trial,synthesized 126961 cells,global_place,-719.88,-11773346,-0.71,,,,,,,,not routed,not run,2359890,56.5
place_trial,synthesized 126961 cells,detail_place,0.946,0,-0.71,,,,,,,,10069 gcells,not run,2441313,58.5
place_grid,synthesized 126961 cells,global_place,-3.283,-516.80,-0.70,,,,,,,,not routed,not run,2454128,61.0
place_grid,synthesized 126961 cells,detail_place,1.138,0,-0.70,,,,,,,,1 gcell,not run,2446291,60.8
place_buffers,synthesized 126961 cells,global_place,-4.684,-7389.68,-0.70,,,,,,,,not routed,not run,2426460,60.3
place_buffers,synthesized 126961 cells,detail_place,0.556,0,-0.70,,,,,,,,4 gcells,not run,2432488,60.4
place_timing,synthesized 126961 cells,global_place,0.221,0,-0.70,,,,,,,,not routed,not run,2428315,60.3
place_timing,synthesized 126961 cells,detail_place,1.380,0,-0.70,,,,,,,,3 gcells,not run,2434594,60.5
place_final,synthesized 126883 cells,global_place,0.710,0,-0.70,,,,,,,,not routed,not run,2426750,60.3
place_final,synthesized 126883 cells,detail_place,1.260,0,-0.70,,,,,,,,1 gcell,not run,2433562,60.4
synth_first,ENGINES=3 first engine,synthesis,,,,,,,,,,,,,2550000,
synth_engine,ENGINES=3 shared multipliers,synthesis,,,,,,,,,,,,,2041314,
route_first,synthesized 126883 cells,final,0.760,0,0.066,,,,,,,,0 (1 gcell edge over adjusted capacity),0,2557900,63.5
route_ports,synthesized 126883 cells,detail_place,1.369,0,-0.699,,,,,,,,2 gcell edges over adjusted capacity,not run,2435603,60.5
route_ports,synthesized 126883 cells,cts,1.103,0,0.100,,,,,,,,not routed,not run,2535350,63.0
route_ports,synthesized 126883 cells,global_route,1.112,0,0.100,,,,,,,,0 (1 gcell edge over adjusted capacity),not run,2544854,63.2
route_ports,synthesized 126883 cells,detail_route,1.120,0,0.082,,,,,,,,0 (1 gcell edge over adjusted capacity),0,2544854,63.2
route_ports,synthesized 126883 cells,final,1.264,0,0.061,,,,,,,,0 (1 gcell edge over adjusted capacity),0,2545150,63.2
route_gate,synthesized 126883 cells,cts,0.885,0,0.100,,,,,,,,not routed,not run,2541143,63.1
route_gate,synthesized 126883 cells,global_route,0.971,0,0.100,,,,,,,,0 (3 gcell edges over adjusted capacity),not run,2552799,63.4
route_gate,synthesized 126883 cells,detail_route,0.963,0,0.072,,,,,,,,0 (3 gcell edges over adjusted capacity),0,2552799,63.4
route_gate,synthesized 126883 cells,final,,,-0.054,,,,,,,,0 (3 gcell edges over adjusted capacity),0,2553000,63.4
next,synthesized 126920 cells (bdbc856),final (sign-off slack),1.055,0,0.069,,,,,,,,0,0,,
route_gate_pin,synthesized 126920 cells (bdbc856),detail_place,1.091,0,-0.698,,,,,,,,not routed,not run,2430930,58.8
route_gate_pin,synthesized 126920 cells (bdbc856),cts,1.181,0,0.100,,,,,,,,not routed,not run,,
route_gate_pin,synthesized 126920 cells (bdbc856),global_route,1.071,0,0.100,,,,,,,,0 (3 gcell edges over adjusted capacity),not run,,
route_gate_pin,synthesized 126920 cells (bdbc856),final,1.012,0,0.064,,,,,,,,0 (3 gcell edges over adjusted capacity),0,2545845,61.6
gate_quick,synthesized 126920 cells (bdbc856),final (sign-off slack),1.239,0,0.057,,,,,,,,0,0,,
final,synthesized 126920 cells (bdbc856),final (sign-off slack),1.239,0,0.057,,,,,,,,0,0,2545845,61.6
modes_joint,synthesized 126920 cells (bdbc856),cts,0.845,0,0.100,0.241,0.210,4.518,0,0.100,7.275,0.180,not routed,not run,,
modes_joint,synthesized 126920 cells (bdbc856),global_route,1.005,0,0.100,1.398,0.194,4.849,0,0.100,8.147,0.132,0 (3 gcell edges over adjusted capacity),not run,,
modes_joint,synthesized 126920 cells (bdbc856),detail_route,0.981,0,0.075,0.974,0.193,4.772,0,0.075,8.139,0.130,0,0,,
modes_joint,synthesized 126920 cells (bdbc856),final,0.981,0,0.075,0.974,0.193,4.772,0,0.075,8.139,0.130,0,0,2546080,61.6
modes_joint,synthesized 126920 cells (bdbc856),final (sign-off slack),1.138,0,0.075,3.604,0.196,4.610,0,0.075,7.891,0.155,0,0,,
modes_split,synthesized 126920 cells (bdbc856),cts,1.181,0,0.100,0.818,0.209,4.512,0,0.100,6.411,0.181,not routed,not run,,
modes_split,synthesized 126920 cells (bdbc856),global_route,1.088,0,0.100,0.935,0.194,4.848,0,0.100,7.578,0.131,0 (1 gcell edge over adjusted capacity),not run,,
modes_split,synthesized 126920 cells (bdbc856),detail_route,1.088,0,0.068,0.934,0.193,4.715,0,0.068,7.459,0.137,0,0,,
modes_split,synthesized 126920 cells (bdbc856),final,1.088,0,0.068,0.934,0.193,4.715,0,0.068,7.459,0.137,0,0,2543698,61.5
modes_split,synthesized 126920 cells (bdbc856),final (sign-off slack),1.253,0,0.082,3.042,0.196,4.550,0,0.082,7.197,0.161,0,0,,
sample_control,synthesized 126920 cells (bdbc856),final,1.088,0,0.068,0.934,0.193,4.715,0,0.068,7.459,0.137,0 (1 gcell edge over adjusted capacity),0,2543698,61.5
sample_fence,synthesized 126920 cells (bdbc856),final,0.469,0,0.062,0.878,0.201,3.082,0,0.062,8.871,0.271,0 (601 gcell edges over adjusted capacity),0,2562724,62.0
sample_region,synthesized 126920 cells (bdbc856),final,0.782,0,0.080,1.158,0.208,4.224,0,0.080,10.109,0.072,0 (4 gcell edges over adjusted capacity),0,2553610,61.8
sample_region,synthesized 126920 cells (bdbc856),final (sign-off slack),0.223,0,0.077,1.876,0.209,3.856,0,0.077,9.895,0.134,0,0,,
metal5_straps,synthesized 126920 cells (bdbc856),final,0.523,0,0.064,0.526,0.205,3.676,0,0.064,8.871,0.051,0 (6 gcell edges over adjusted capacity),0,2550776,61.7
sample_ports,synthesized 126920 cells (bdbc856),final,0.934,0,0.076,1.695,0.207,4.338,0,0.077,10.189,0.089,0 (2 gcell edges over adjusted capacity),0,2554648,61.8
sample_ports,synthesized 126920 cells (bdbc856),final (sign-off slack),0.389,0,0.075,1.564,0.208,3.995,0,0.075,9.978,0.145,0,0,,
fixed_first,synthesized 127297 cells (9c3d24c),final,0.284,0,0.062,0.615,0.210,4.670,0,0.062,10.845,0.116,0,0,2552919,61.75
layout_via,synthesized 127297 cells (9c3d24c),final,0.086,0,0.083,0.823,0.204,4.648,0,0.084,10.177,0.096,0,0,2551012,61.7
layout_margin,synthesized 127297 cells (9c3d24c),final,0.034,0,0.128,1.185,0.204,4.634,0,0.128,10.072,0.227,0,0,2567318,62.09
layout_margin2,synthesized 127297 cells (9c3d24c),final,0.428,0,0.092,1.540,0.204,4.264,0,0.092,10.322,0.167,0,0,2555346,61.8
layout_m3,synthesized 127297 cells (9c3d24c),final,0.181,0,0.087,1.416,0.203,3.981,0,0.087,10.198,0.167,0,0,2555668,61.81
fixed_first,synthesized 127297 cells (9c3d24c),final (sign-off slack),-0.319,-0.400,0.064,,,,,,,,0,0,,
layout_margin2,synthesized 127297 cells (9c3d24c),final (sign-off slack),-0.117,-0.117,0.092,,,,,,,,0,0,,
layout_m3,synthesized 127297 cells (9c3d24c),final (sign-off slack),0.320,0,0.092,,,,,,,,0,0,,
rel10_after,synthesized 127297 cells (9c3d24c),final (release2 layout re-timed on sign-off's extraction),0.240,0,0.086,1.455,0.201,3.972,0,0.086,10.223,0.165,0,0,2555668,61.81
scan_balanced,synthesized 127297 cells (9c3d24c),final,0.528,0,0.053,1.126,0.205,4.282,0,0.053,10.013,0.104,0 (1 gcell edge over adjusted capacity),0,2588225,62.6
scan_leaf,synthesized 127297 cells (9c3d24c),final,0.384,0,0.062,1.768,0.204,4.542,0,0.062,10.450,0.229,0 (2 gcell edges over adjusted capacity),0,2562867,61.99
scan_leaf,synthesized 127297 cells (9c3d24c),final (sign-off slack),0.451,0,0.071,2.937,0.207,4.565,0,0.071,10.514,0.287,0,0,,
scan_rcx,synthesized 127297 cells (9c3d24c),final,0.395,0,0.127,1.780,0.203,4.540,0,0.127,10.468,0.231,0 (2 gcell edges over adjusted capacity),0,2574077,62.26
scan_rcx,synthesized 127297 cells (9c3d24c),final (sign-off slack),0.450,0,0.135,2.941,0.207,4.565,0,0.135,10.513,0.288,0,0,,
cg1,synthesized 113968 cells with 1047 clock gates (1d7f611),final,0.221,0,0.127,0.640,0.212,4.047,0,0.127,9.766,0.161,0 (6 gcell edges over adjusted capacity),0,2546764,61.60
cg1,synthesized 113968 cells with 1047 clock gates (1d7f611),final (sign-off slack),0.312,0,0.140,,,,,,,,0,0,,
cg2,synthesized 113968 cells with 1047 clock gates (1d60cf0),final,0.420,0,0.125,1.715,0.207,3.696,0,0.125,9.422,0.172,0 (2 gcell edges over adjusted capacity),0,2545754,61.57
cg2,synthesized 113968 cells with 1047 clock gates (1d60cf0),final (sign-off slack),0.533,0,0.142,,,,,,,,0,0,,
cg3,synthesized 113968 cells with 1047 clock gates (625ec39),final,0.226,0,0.132,1.028,0.200,4.673,0,0.132,9.809,0.183,0 (3 gcell edges over adjusted capacity),0,2539739,61.43
cg3,synthesized 113968 cells with 1047 clock gates (625ec39),final (sign-off slack),0.320,0,0.139,,,,,,,,0,0,,
l16,synthesized 114300 cells with 1047 clock gates and revision straps (d5492e6),final,0.399,0,0.129,0.506,0.193,4.389,0,0.129,9.755,0.163,1 track on 1 gcell edge,0,2553893,61.77
l16,synthesized 114300 cells with 1047 clock gates and revision straps (d5492e6),final (sign-off slack),0.561,0,0.134,,,,,,,,0,0,,
l12r,synthesized 113968 cells with 1047 clock gates (4a081ef rebuilt; timing and area equal to cg3),final,0.226,0,0.132,1.028,0.2,4.673,0,0.132,9.809,0.183,3 tracks on 3 gcell edges,0,2539739,61.43
l16n,synthesized 114300 cells with 1047 clock gates and revision straps (SPARE_STAGE=0),final,0.366,0,0.124,1.003,0.192,4.346,0,0.124,9.964,0.138,1 track on 1 gcell edge,0,2521865,60.99
l18,synthesized 114181 cells with 1047 clock gates and revision straps (3b54c56),final,0.289,0,0.131,1.000,0.190,3.403,0,0.131,10.075,0.170,2 tracks on 2 gcell edges,0,2555167,61.8
l18,synthesized 114181 cells with 1047 clock gates and revision straps (3b54c56),final (sign-off slack),0.292,0,0.131,,,,,,,,0,0,,
l19,synthesized 114642 cells with 1047 clock gates and revision straps (8a97a7c),final,0.160,0,0.130,1.758,0.195,3.393,0,0.130,9.461,0.138,11 tracks on 9 gcell edges,0,2581880,62.45
l19,synthesized 114642 cells with 1047 clock gates and revision straps (8a97a7c),final (sign-off slack),0.159,0,0.130,,,,,,,,0,0,,
l20,synthesized 111906 cells with 1272 clock gates and revision straps (6324d4f),final,0.380,0,0.131,1.335,0.202,2.018,0,0.131,9.742,0.143,2 tracks on 2 gcell edges,0,2574977,62.28
l20,synthesized 111906 cells with 1272 clock gates and revision straps (6324d4f),final (sign-off slack),0.381,0,0.131,,,,,,,,0,0,,
l21,synthesized 111994 cells with 1285 clock gates and revision straps (b2325d8),final,0.223,0,0.116,1.079,0.192,4.149,0,0.116,9.366,0.178,1 tracks on 1 gcell edges,0,2566741,62.08
l21,synthesized 111994 cells with 1285 clock gates and revision straps (b2325d8),final (sign-off slack),0.223,0,0.116,,,,,,,,0,0,,
