run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,power_mw
place-1,global placement,-1053,-58442,,0.0995,,15278,
place-1,detailed placement,-709,-37952,-14.6,,,16981,
place-2,power grid (failed),,,,,,,
place-3,global placement,-143,-3883,,0.0995,,13862,
place-3,detailed placement,-2.4,-23,-14.5,,,15701,
ci-1,global placement,10.5,0,,0.0991,,13986,
cts-1,clock tree,-214.8,-214.8,2.7,,,16857,
place-4,global placement,10.5,0,,,,,
place-4,detailed placement,-4.35,-29.6,-14.6,,,16015,
cts-2,clock tree,0.3,0,2.2,,,17167,
route-1,global route (stopped),,,,,,,
cts-3,clock tree,-1.1,-3.2,3.8,,,16690,
route-2,global route,-1.0,-3.0,-13.3,0,,16696,
signoff-1,finished layout,11.0,0,-5.9,0,0,16773,
ci-2,CI check,,,,,,,
views-1,timing model check,,,,,,,
synth-2,global placement,29.6,0,,0.0999,,13997,
cts-4,clock tree (trial 8),0.4,0,7.7,,,16545,
ci-3,CI check,,,,,,,
ir-1,grid trial on signoff-1,,,,,,,
ci-4,CI check,,,,,,,
signoff-2,finished layout,-16.4,-379.2,-46.4,0,0,13868,
cts-5,clock tree (trial 13),4.2,0,10.1,,,16627,
signoff-3,finished layout,-1.8,-3.3,-1.0,0,0,13566,
signoff-4,finished layout,-0.3,-0.6,-8.9,0,0,13656,
ci-5,CI check,,,,,,,
signoff-5,finished layout,4.0,0,-9.1,0,0,13712,
ci-6,CI check,,,,,,,
signoff-6,finished layout,3.8,0,2.9,0,0,13651,76.9
signoff-7,finished layout,3.8,0,2.9,0,0,13651,
cts-6,global route (trial 16),0.0,0,-7.7,,,16672,
cts-6,detailed route (trial 16),,,,,0,16672,
cts-7,tree stage (trial 23),1.4,0,4.3,,,16601,
signoff-8,global route,-73.8,-227.8,-4.1,0,,16606,
signoff-8,finished layout,12.0,0,7.0,0,0,13590,
ci-8,CI check,,,,,,,
signoff-9,finished layout,12.0,0,7.0,0,0,13590,76.76
ci-9,CI check,,,,,,,
power-1,tree stage (trial 1),1.5,0,4.6,,,16767,63.87
power-1,tree stage (trial 2),1.5,0,3.4,,,16702,63.92
power-1,tree stage (trial 3; stopped at padding),,,,,,,
power-1,tree stage (trial 4),0.3,0,3.3,,,16650,63.83
ci-10,CI check,,,,,,,
signoff-10,finished layout,5.1,0,2.5,0,0,13637,64.24
ci-11,CI check,,,,,,,
signoff-11,finished layout,5.1,0,2.5,0,0,13637,64.24
ci-12,CI check,,,,,,,
signoff-12,global route (stopped in detailed route),-11.8,-87.0,-14.6,,,16830,
signoff-13,finished layout,5.7,0,6.0,0,0,13789,64.29
spare-eco-1,metal-only ECO on signoff-13,5.7,0,6.0,0,0,13789,64.29
ci-13,CI check,,,,,,,
skew-1,tree stage without spare flops (clock report only),,,,,,16771,
signoff-14,finished layout (release 1.3),5.7,0,6.0,0,0,13789,64.29
spare-eco-2,metal-only ECO on signoff-14,5.69,0,6.0,0,0,13789,64.29
ci-14,CI check,,,,,,,
run15,finished layout (release 1.4 trial),,,,0,0,,
ci-16,CI check,,,,,,,
signoff-16,finished layout (release 1.4),12.2,0,0.76,0,0,13735,63.56
ci-17,CI check,,,,,,,
