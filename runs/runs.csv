run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct
base-1,routed,-4.100,-4.10,-0.258,789,0,641628,42.07
base-2,gds,0.570,0.00,0.080,,0,645219,43.70
reduced-2,gds,1.056,0.00,-0.019,,0,653714,48.03
base-3,gds,1.003,0.00,0.087,446,0,639730,43.72
reduced-3,gds,0.904,0.00,0.074,848,0,646471,48.03
regions-1,global route,-1.567,-174.05,0.051,2069,,662679,44.10
base-4,gds,0.996,0.00,0.073,951,0,644313,43.66
reduced-4,gds,0.954,0.00,0.067,1081,0,637644,47.60
base-5,gds,0.995,0.00,0.072,571,0,643468,43.64
reduced-5,gds,0.935,0.00,0.081,1067,0,638173,47.62
base-6,gds,0.963,0.00,0.078,1051,0,641496,43.60
reduced-6,gds,0.796,0.00,0.077,942,0,639585,47.65
signoff-2-base,signed off,0.974,0.00,0.057,,0,641496,43.60
signoff-2-reduced,signed off,0.327,0.00,0.048,,0,639585,47.65
base-7,gds,0.948,0.00,0.082,,,643994,43.66
reduced-7,gds,1.000,0.00,0.085,,,643528,47.76
base-8,gds,0.962,0.00,0.071,659,0,643992,43.66
reduced-8,gds,1.023,0.00,0.078,989,0,644007,47.77
signoff-3-base,signed off,0.959,0.00,0.063,,0,643992,43.66
signoff-3-reduced,signed off,1.028,0.00,0.053,,0,644007,47.77
base-10,gds,0.970,0.00,0.071,184,0,643450,43.64
reduced-10,gds,1.023,0.00,0.081,186,0,644335,47.78
signoff-4-base,signed off,0.968,0.00,0.068,,0,643450,43.64
signoff-4-reduced,signed off,1.028,0.00,0.051,,0,644335,47.78
release-1.0-base,signed off,0.968,0.00,0.068,,0,643450,43.64
release-1.0-reduced,signed off,1.028,0.00,0.051,,0,644335,47.78
liberty-1-base,placed,0.874,0.00,-0.476,,,610509,42.86
liberty-1-reduced,placed,0.794,0.00,-0.502,,,612785,46.96
spares-0-base,routed,0.921,0.00,0.076,14,0,640739,43.58
spares-0-reduced,routed,1.035,0.00,0.071,615,0,642559,47.73
spares-1-base,routed,0.934,0.00,0.074,,,654015,43.89
spares-1-reduced,routed,0.985,0.00,0.062,,,650785,47.94
spares-2-base,routed,0.987,0.00,0.074,,,646982,43.73
spares-2-reduced,routed,1.051,0.00,0.067,,,650943,47.95
spares-3-base,routed,0.984,0.00,0.082,17,0,647427,43.74
spares-3-reduced,routed,0.952,0.00,0.087,635,0,652250,47.98
congestion-2-base,routed,1.172,0.00,0.076,10,0,644569,43.67
congestion-2-reduced,routed,1.076,0.00,0.077,11,0,650109,47.93
signoff-5-base,signed off,1.186,0.00,0.045,10,0,644569,43.67
signoff-5-reduced,signed off,1.106,0.00,0.064,11,0,650109,47.93
signoff-6-base,signed off,1.090,0.00,0.027,8,0,645703,43.70
signoff-6-reduced,signed off,1.140,0.00,0.065,11,0,649780,47.92
release-1.1-base,signed off,1.090,0.00,0.027,8,0,645703,43.70
release-1.1-reduced,signed off,1.140,0.00,0.065,11,0,649780,47.92
eco1-1-base,eco routed,1.083,0.00,0.073,,0,645703,43.70
eco1-1-reduced,eco routed,1.130,0.00,0.080,,0,649780,47.92
signoff-7-base-eco1,signed off,1.090,0.00,0.027,,0,645703,43.70
signoff-7-reduced-eco1,signed off,1.140,0.00,0.065,,0,649780,47.92
release-1.2-base-eco1,signed off,1.090,0.00,0.027,,0,645703,43.70
release-1.2-reduced-eco1,signed off,1.140,0.00,0.065,,0,649780,47.92
power-2-c1,gds,1.182,0.00,0.085,9,,648091,43.75
power-2-c12,gds,1.095,0.00,0.076,64,,632431,43.38
power-2-c123,gds,1.063,0.00,0.079,62,,639647,43.55
power-2-c1234,gds,1.331,0.00,0.078,179,,640382,43.57
power-2-c124,gds,1.144,0.00,0.075,8,,634846,43.44
clock-tree-3-base,gds,1.531,0.00,0.082,6,0,642532,43.62
clock-tree-3-reduced,gds,1.322,0.00,0.085,9,0,644527,47.78
signoff-8-base,signed off,1.595,0.00,0.076,8,0,634358,43.43
signoff-8-reduced,signed off,1.695,0.00,0.069,135,0,643290,47.75
release-1.3-base,signed off,1.595,0.00,0.076,8,0,634358,43.43
release-1.3-reduced,signed off,1.695,0.00,0.069,135,0,643290,47.75
trunk-rule-1-base,signed off,1.595,0.00,0.076,8,0,634358,43.43
trunk-rule-1-reduced,signed off,1.695,0.00,0.069,135,0,643290,47.75
strip-1-a-reduced,global route,0.764,0.00,0.098,69,,643949,47.77
strip-1-b-reduced,global route,1.838,0.00,0.089,77,,642760,47.74
strip-1-c-reduced,global route,1.770,0.00,0.085,8,,636778,47.58
strip-1-c-reduced-seed2,global route,1.126,0.00,0.090,14,,633783,47.50
strip-1-c-base,global route,1.702,0.00,0.094,9,,631099,43.35
strip-1-d-reduced,global route,1.725,0.00,0.087,10,,635866,47.56
strip-1-d-reduced-seed2,global route,0.426,0.00,0.095,14,,634692,47.53
strip-1-e-reduced,global route,1.729,0.00,0.090,84,,636424,47.57
strip-1-e-base,global route,-0.017,-0.02,0.081,11,,631471,43.36
strip-1-kept-base,global route,1.642,0.00,0.096,6,,630918,43.35
strip-1-kept-reduced,global route,1.725,0.00,0.093,4,,636121,47.56
signoff-9-base,signed off,1.586,0.00,0.087,6,0,632030,43.37
signoff-9-reduced,signed off,1.269,0.00,0.049,4,0,639623,47.65
clock-tree-5-cm5,routed,1.602,0.00,0.060,124,0,719317,43.69
floorplan-5-f1-cm5,global route,1.611,0.00,0.084,124,,719065,43.69
floorplan-5-f2-cm5,routed,1.849,0.00,0.076,47,0,738446,44.07
floorplan-5-f3-cm5,routed,1.704,0.00,0.072,92,0,725170,43.81
floorplan-5-f4-cm5,routed,1.656,0.00,0.086,13,0,724613,43.80
floorplan-5-f5-cm5,routed,1.624,0.00,0.081,8,0,719506,43.69
floorplan-5-f6-cm5,routed,1.653,0.00,0.068,6,0,724174,43.79
signoff-cm5-1,drc failed,1.551,0.00,0.068,8,260,719506,43.69
signoff-10-base,signed off,1.586,0.00,0.087,6,0,632030,43.37
signoff-10-reduced,signed off,1.269,0.00,0.049,4,0,639623,47.65
signoff-10-cm5,signed off,1.457,0.00,0.068,6,0,724174,43.79
spares-2-a-cm5,routed,1.553,0.00,0.036,14,0,728592,43.87
spares-2-b-cm5,routed,1.462,0.00,0.064,8,0,727856,43.86
spares-2-c-cm5,routed,1.593,0.00,0.090,14,0,728948,43.88
signoff-11-base,signed off,1.586,0.00,0.087,6,0,632030,43.37
signoff-11-reduced,signed off,1.269,0.00,0.049,4,0,639623,47.65
signoff-11-cm5,clock report failed,1.471,0.00,0.068,8,0,727856,43.86
release-1.5-base,signed off,1.586,0.00,0.087,6,0,632030,43.37
release-1.5-reduced,signed off,1.269,0.00,0.049,4,0,639623,47.65
release-1.5-cm5,signed off,1.457,0.00,0.068,6,0,724174,43.79
utilization-1-base,routed,1.660,0.00,0.088,6,0,632030,43.37
