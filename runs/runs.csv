run,date,commit,stage,lanes,instances,utilization_pct,wns_core_ns,wns_pix_ns,wns_ctl_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
ties-stock,2026-12-21,a85a662+,place,4,78261,56.2,-3.410,-2.290,3.695,-14.027,-0.276,,,1373192,ties.rst
lanes-3,2026-12-21,1acec96+,place,3,59845,56.2,-0.589,1.011,4.134,-4.062,-0.293,,,1080571,lanes.rst
lanes-4,2026-12-21,1acec96+,place,4,75865,55.8,-3.521,-2.313,2.677,-25.386,-0.278,,,1355239,lanes.rst
lanes-5,2026-12-21,1acec96+,place,5,91344,54.3,-3.051,-2.606,2.654,-59.226,-0.269,,,1626802,lanes.rst
cts-first,2026-12-21,1acec96+,cts,3,64391,57.2,0.266,1.286,3.974,0.000,0.100,,,1113162,clock_trees.rst
grt-first,2026-12-21,1acec96+,grt,3,,,,,,,,11891,,,lanes.rst
grt-channel160,2026-12-21,1acec96+,grt,3,,,,,,,,8001,,,lanes.rst
grt-bus150,2026-12-21,1acec96+,grt,3,65947,58.1,-3.893,1.965,2.532,-100.458,-1.492,6612,,1146307,lanes.rst
grt-density055,2026-12-21,1acec96+,grt,3,66871,58.1,-1.829,1.333,2.542,-84.351,-0.924,9693,,1145912,lanes.rst
grt-bus150-partial,2026-12-21,1acec96+,grt,3,64446,57.6,0.698,2.040,5.086,0.000,0.100,73,,1128058,lanes.rst
grt-released,2026-12-21,1acec96+,grt,3,,,0.826,1.942,5.024,0.000,0.099,51,,,lanes.rst
grt-iterations100,2026-12-21,25d4609+,grt,3,64108,57.3,0.773,2.112,4.371,0.000,0.099,51,,1116970,lanes.rst
grt-west12,2026-12-21,25d4609+,grt,3,62661,56.7,0.895,1.594,3.743,0.000,0.100,0,,1096201,lanes.rst
grt-west12b,2026-12-21,ab87c38+,grt,3,,,,,,,,17,,,lanes.rst
full-2,2026-12-21,ab87c38+,place,3,60408,56.2,-1.184,0.147,3.635,-23.721,-0.279,,,1078432,first_pass.rst
full-2,2026-12-21,ab87c38+,cts,3,62501,56.7,0.896,1.042,3.543,0.000,0.100,,,1095738,first_pass.rst
full-2,2026-12-21,ab87c38+,grt,3,63868,57.0,1.060,1.300,3.589,0.000,0.100,0,,1106026,first_pass.rst
full-2,2026-12-21,ab87c38+,final,3,63878,57.0,0.996,1.592,3.787,0.000,0.054,0,0,1106080,first_pass.rst
lanes-4-final,2026-12-21,ab87c38+,place,4,76134,53.7,-3.353,-3.007,3.641,-39.445,-0.267,,,1354161,lanes.rst
lanes-5-final,2026-12-21,ab87c38+,place,5,91820,43.7,-3.149,-2.499,3.624,-9.821,-0.271,,,1629170,lanes.rst
signoff-first,2026-12-21,e6da94c,signoff,3,63878,57.0,0.935,,,0.000,0.069,0,0,1106080,signoff_first.rst
full-3,2026-12-21,6186367,place,3,60456,55.9,0.984,1.827,3.708,0.000,-0.280,,,1068870,placement_repair.rst
full-3,2026-12-21,6186367,cts,3,64531,57.4,0.846,0.141,3.449,0.000,0.100,,,1122874,placement_repair.rst
full-3,2026-12-21,6186367,grt,3,64848,57.5,0.970,1.073,3.562,0.000,0.102,7,,1125198,placement_repair.rst
full-3,2026-12-21,6186367,final,3,64860,57.5,0.949,0.782,3.729,0.000,0.094,7,0,1125264,placement_repair.rst
signoff-3,2026-12-21,eda6610,signoff,3,63878,57.0,0.935,,,0.000,0.069,0,0,1106080,signoff_outline.rst
full-4,2026-12-21,5ae367a+,place,3,60132,55.8,0.522,1.820,3.260,0.000,-0.280,,,1064046,placement_repair.rst
full-4,2026-12-21,5ae367a+,final,3,63504,57.0,0.831,1.628,3.158,0.000,0.066,,,1108769,placement_repair.rst
a1-trial,2026-12-21,2593fc8+,signoff,3,63878,57.0,-2.206,,,-51.170,0.069,0,0,1106080,a1_eco.rst
a1-eco,2026-12-21,58601c9,final,3,63868,57.0,0.996,1.592,3.787,0.000,0.054,0,0,1106080,a1_eco.rst
release-A0,2026-12-21,5e3deb1,signoff,3,63868,57.0,0.935,,,0.000,0.069,0,0,1106080,release.rst
release-A1,2026-12-21,5e3deb1,signoff,3,63868,57.0,0.935,,,0.000,0.069,0,0,1106080,release.rst
d16-trial-1,2026-12-22,e0ff847+,place,4,76072,55.6,-1.028,0.824,0.965,-6.375,-0.303,,,1354952,msk16_floorplan.rst
d16-trial-2,2026-12-22,e0ff847+,place,4,76191,55.6,-0.440,0.572,3.737,-13.132,-0.276,,,1357053,msk16_floorplan.rst
d16-trial-3,2026-12-22,e0ff847+,place,4,,55.6,-0.330,1.016,2.270,,-0.299,1,,,msk16_floorplan.rst
d16-trial-4,2026-12-22,e0ff847+,place,4,75837,56.0,-0.416,0.911,4.395,,-0.276,,,1354098,msk16_floorplan.rst
d16-trial-5,2026-12-22,e0ff847+,place,4,76405,56.4,-0.375,0.902,3.042,,-0.271,4,,1370137,msk16_floorplan.rst
d16-trial-6,2026-12-22,e0ff847+,grt,4,79652,57.1,0.881,1.691,4.061,0.000,0.100,0,,1402698,msk16_floorplan.rst
d16-trial-7,2026-12-22,e9634d7+,place,4,,56.4,-1.756,0.843,8.447,,,,,,msk16_floorplan.rst
release-1.1-msk16,2026-12-22,73586e1,place,4,,,0.690,2.416,8.475,0.000,,,,,msk16_floorplan.rst
release-1.1-msk16,2026-12-22,73586e1,grt,4,79308,57.1,1.131,2.532,3.031,0.000,0.100,0,,1400935,msk16_floorplan.rst
release-1.1-A0,2026-12-22,73586e1,signoff,3,63868,57.0,0.935,1.469,8.566,0.000,0.069,0,0,1106080,release_1_1.rst
release-1.1-A1,2026-12-22,73586e1,signoff,3,63868,57.0,0.935,1.469,8.579,0.000,0.069,0,0,1106080,release_1_1.rst
release-1.1-msk16,2026-12-22,73586e1,signoff,4,79323,57.1,1.180,2.421,8.485,0.000,0.067,0,0,1401016,release_1_1.rst
release-1.1-A0-release,2026-12-22,45e8776,signoff,3,63868,57.0,0.935,1.469,8.566,0.000,0.069,0,0,1106080,release_1_1.rst
release-1.1-A1-release,2026-12-22,45e8776,signoff,3,63868,57.0,0.935,1.469,8.579,0.000,0.069,0,0,1106080,release_1_1.rst
release-1.1-msk16-release,2026-12-22,45e8776,signoff,4,79323,57.1,1.180,2.421,8.485,0.000,0.067,0,0,1401016,release_1_1.rst
r2-eco-trial,2026-12-22,c3103a8+,signoff-partial,4,79323,57.1,1.180,2.421,8.485,0.000,0.067,,0,1401016,r2_eco.rst
r2-signoff-trial,2026-12-22,d9bee26+,signoff,4,79323,57.1,1.179,2.421,8.485,0.000,0.067,0,0,1401016,r2_eco.rst
r2-record,2026-12-22,388110b+,signoff,4,79323,57.1,1.179,2.421,8.485,0.000,0.067,0,0,1401016,release_1_2.rst
release-1.2-A0,2026-12-22,779dd63,signoff,3,63868,57.0,0.935,1.468,8.566,0.000,0.069,0,0,1106080,release_1_2.rst
release-1.2-A1,2026-12-22,779dd63,signoff,3,63868,57.0,0.935,1.468,8.579,0.000,0.069,0,0,1106080,release_1_2.rst
release-1.2-msk16,2026-12-22,779dd63,signoff,4,79323,57.1,1.179,2.421,8.485,0.000,0.067,0,0,1401016,release_1_2.rst
release-1.2-r2,2026-12-22,779dd63,signoff,4,79323,57.1,1.179,2.421,8.485,0.000,0.067,0,0,1401016,release_1_2.rst
release-1.2.1-A0,2026-12-22,1169bca,signoff,3,63868,57.0,0.935,1.468,8.566,0.000,0.069,0,0,1106080,release_1_2_1.rst
release-1.2.1-A1,2026-12-22,1169bca,signoff,3,63868,57.0,0.935,1.468,8.579,0.000,0.069,0,0,1106080,release_1_2_1.rst
release-1.2.1-msk16,2026-12-22,1169bca,signoff,4,79323,57.1,1.179,2.421,8.485,0.000,0.067,0,0,1401016,release_1_2_1.rst
release-1.2.1-r2,2026-12-22,1169bca,signoff,4,79323,57.1,1.179,2.421,8.485,0.000,0.067,0,0,1401016,release_1_2_1.rst
b0-options,2026-12-22,a69df72+,final,4,79556,57.1,1.061,2.281,2.549,0.000,0.044,0,0,1401433,b0.rst
b0-d,2026-12-23,04b2bfb+,final,4,80091,57.4,0.646,2.076,2.438,0.000,0.078,0,0,1416537,b0.rst
b0-ad,2026-12-23,9412dae,final,4,82532,58.1,1.263,2.057,2.142,0.000,0.078,0,0,1448510,b0.rst
b0-abd,2026-12-23,dfebc5a,final,4,82370,58.3,1.162,2.637,4.535,0.000,0.062,0,0,1455376,b0.rst
b0-record,2026-12-23,1812428,final,4,82503,58.3,1.222,2.825,2.991,0.000,0.087,0,0,1455416,b0.rst
release-1.3-A0,2026-12-23,e187378,signoff,3,63868,57.0,0.935,1.468,8.566,0.000,0.069,0,0,1106080,release_1_3.rst
release-1.3-A1,2026-12-23,e187378,signoff,3,63868,57.0,0.935,1.468,8.579,0.000,0.069,0,0,1106080,release_1_3.rst
release-1.3-msk16,2026-12-23,e187378,signoff,4,79323,57.1,1.179,2.421,8.485,0.000,0.067,0,0,1401016,release_1_3.rst
release-1.3-r2,2026-12-23,e187378,signoff,4,79323,57.1,1.179,2.421,8.485,0.000,0.067,0,0,1401016,release_1_3.rst
release-1.3-b0,2026-12-23,e187378,signoff,4,82503,58.3,1.228,2.746,8.408,0.000,0.077,0,0,1455416,release_1_3.rst
b0-speed-7518,2026-12-23,586e3e7+,timing,4,,,1.228,2.745,8.401,0.000,0.077,,,,b0_166.rst
b0-speed-6000,2026-12-23,586e3e7+,timing,4,,,-0.244,2.745,8.401,-8.399,0.077,,,,b0_166.rst
b0-speed-6253,2026-12-23,586e3e7+,timing,4,,,0.001,2.745,8.401,0.000,0.077,,,,b0_166.rst
release-1.3.1-A0,2026-12-23,7841ef0,signoff,3,63868,57.0,0.935,1.468,8.566,0.000,0.069,0,0,1106080,release_1_3_1.rst
release-1.3.1-A1,2026-12-23,7841ef0,signoff,3,63868,57.0,0.935,1.468,8.579,0.000,0.069,0,0,1106080,release_1_3_1.rst
release-1.3.1-msk16,2026-12-23,7841ef0,signoff,4,79323,57.1,1.179,2.421,8.485,0.000,0.067,0,0,1401016,release_1_3_1.rst
release-1.3.1-r2,2026-12-23,7841ef0,signoff,4,79323,57.1,1.179,2.421,8.485,0.000,0.067,0,0,1401016,release_1_3_1.rst
release-1.3.1-b0,2026-12-23,7841ef0,signoff,4,82503,58.3,1.228,2.746,8.408,0.000,0.077,0,0,1455416,release_1_3_1.rst
release-1.3.2-A0,2026-12-23,640493d,signoff,3,63868,57.0,0.935,1.468,8.566,0.000,0.069,0,0,1106080,release_1_3_2.rst
release-1.3.2-A1,2026-12-23,640493d,signoff,3,63868,57.0,0.935,1.468,8.579,0.000,0.069,0,0,1106080,release_1_3_2.rst
release-1.3.2-msk16,2026-12-23,640493d,signoff,4,79323,57.1,1.179,2.421,8.485,0.000,0.067,0,0,1401016,release_1_3_2.rst
release-1.3.2-r2,2026-12-23,640493d,signoff,4,79323,57.1,1.179,2.421,8.485,0.000,0.067,0,0,1401016,release_1_3_2.rst
release-1.3.2-b0,2026-12-23,640493d,signoff,4,82503,58.3,1.228,2.746,8.408,0.000,0.077,0,0,1455416,release_1_3_2.rst
release-1.3.2-grade,2026-12-23,640493d,signoff,4,82766,58.2,0.247,2.243,8.542,0.000,0.071,0,0,1452961,b0_166_pass.rst
pin-registers-first,2026-12-24,734898e,signoff,3,63868,57.0,0.935,1.468,8.566,0.000,0.069,0,0,1106080,release_1_3_3.rst
release-1.3.3-A0,2026-12-24,275913d,signoff,3,63868,57.0,0.935,1.468,8.566,0.000,0.069,0,0,1106080,release_1_3_3.rst
release-1.3.3-A1,2026-12-24,275913d,signoff,3,63868,57.0,0.935,1.468,8.579,0.000,0.069,0,0,1106080,release_1_3_3.rst
release-1.3.3-msk16,2026-12-24,275913d,signoff,4,79323,57.1,1.179,2.421,8.485,0.000,0.067,0,0,1401016,release_1_3_3.rst
release-1.3.3-r2,2026-12-24,275913d,signoff,4,79323,57.1,1.179,2.421,8.485,0.000,0.067,0,0,1401016,release_1_3_3.rst
release-1.3.3-b0,2026-12-24,275913d,signoff,4,82503,58.3,1.228,2.746,8.408,0.000,0.077,0,0,1455416,release_1_3_3.rst
release-1.3.3-grade,2026-12-24,275913d,signoff,4,82766,58.2,0.247,2.243,8.542,0.000,0.072,0,0,1452961,release_1_3_3.rst
