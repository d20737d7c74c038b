run,stage,setup_wns_ns,setup_tns_ns,hold_wns_slow_ns,hold_wns_fast_ns,overflow,drc,cell_area_um2,utilization_pct,record
1,3_2_dplace,-1.672,-52.225,-0.571,-0.238,0,not run,937932,50.5,place_engine_registers.rst
2,3_2_dplace,-0.761,-11.879,-0.737,-0.308,0,not run,936826,50.5,place_engine_registers.rst
3,3_2_dplace,-1.943,-28.349,-0.731,-0.305,0,not run,942452,50.6,place_read_path.rst
4,3_2_dplace,-1.311,-20.239,-0.732,-0.306,0,not run,938809,50.5,place_read_path.rst
5,3_2_dplace,-1.292,-33.417,-0.732,-0.305,0,not run,940589,50.6,place_spi_recovery.rst
6,3_2_dplace,-1.624,-32.794,-0.730,-0.305,0,not run,973411,49.9,place_pipeline.rst
7,3_2_dplace,-1.486,-26.692,-0.729,-0.304,0,not run,978676,50.0,place_pipeline.rst
8,3_2_dplace,0.256,0.000,-0.737,-0.308,0,not run,1001014,49.1,place_pipeline.rst
B1,5_2_droute,-14.572,-21.351,-0.282,-0.177,0,0 router markers,1069108,52.4,route_first.rst
B2,5_2_droute,-14.571,-21.821,-0.451,-0.183,0,0 router markers,1071082,52.4,route_clock_tree.rst
B3,5_4_droute,-14.597,-21.962,-0.515,-0.211,0,0 router markers,1141493,51.0,route_signoff.rst
9,3_2_dplace,0.256,0.000,-0.737,-0.308,0,not run,1001014,49.1,route_eco.rst
B4,6_1_final,-0.063,-0.063,0.058,0.084,0,0 counted markers,1165512,51.4,route_eco.rst
C1,3_2_dplace,-6.557,-19.500,not run,not run,not run,not run,not run,not run,place_fenced.rst
C2,3_2_dplace,0.228,0.000,-0.750,-0.313,0,not run,1005653,49.2,place_fenced.rst
C3,6_1_final,0.124,0.000,0.075,-0.032,0,0 router markers,1159039,51.3,route_fenced.rst
C4,6_1_final,-0.070,-0.070,0.152,0.050,0,0 router markers,not read,not read,route_fenced.rst
E2,5_5_eco,-1.295,-31.423,0.043,-0.008,not run,stopped (RSZ-0074),not run,not run,route_signoff_rc.rst
E3,6_1_final,0.030,0.000,0.258,0.064,0,0 router markers,1159340,51.3,route_signoff_rc.rst
E4,5_5_eco,-1.295,-31.423,0.043,-0.008,not run,stopped (EST-0104),not run,not run,route_signoff_rc.rst
S1,5_1_groute,not read,not read,not read,not read,0,not run,not read,not read,route_signoff_rc.rst
D1,6_1_final,0.004,0.000,0.164,0.052,0,0 router markers,1172563,51.5,route_signoff_rc.rst
G1,5_2_repair,0.002,0.000,0.202,0.080,0,not run,not read,not read,route_signoff_rc.rst
G2,5_2_repair,0.002,0.000,0.236,0.080,0,not run,not read,not read,route_signoff_rc.rst
H1,5_5_eco_1,-0.233,-0.874,0.164,0.052,0,0 router markers,not read,not read,route_eco_sizing.rst
F1,6_1_final,0.170,0.000,0.172,0.052,0,0 router markers (4 nets without a wire),1190127,51.7,route_eco_sizing.rst
F2,5_2_repair,not read,not read,not read,not read,not read,stopped,not read,not read,route_eco_sizing.rst
F3,1_synth,not read,not read,not read,not read,not read,stopped,not read,not read,route_eco_sizing.rst
F4,6_1_final,0.169,0.000,0.173,0.056,0,0 router markers,1190177,51.7,route_eco_sizing.rst
F5,6_1_final,0.169,0.000,0.173,0.056,0,0 router markers,1190177,51.7,release_run.rst
L1,bench only,not run,not run,not run,not run,not run,not run,not run,not run,mutants_long_history.rst
F6,6_1_final,0.169,0.000,0.173,0.056,0,0 router markers,1190177,51.7,closing_run.rst
E1,eco1 trial,not read,not read,not read,not read,0,BEOL clips as release 1.0,1190177,51.7,eco1_straps.rst
E2,6_1_final,0.169,0.000,0.173,0.056,0,0 router markers,1190177,51.7,eco1_straps.rst
E2,eco1 sign-off,0.380,0.000,0.199,0.069,0,0 DRC markers,1190177,51.7,eco1_straps.rst
E3,6_1_final,0.169,0.000,0.173,0.056,0,0 router markers,1190177,51.7,eco1_straps.rst
E3,eco1 sign-off,0.380,0.000,0.199,0.069,0,0 DRC markers,1190177,51.7,eco1_straps.rst
E4,6_1_final,0.169,0.000,0.173,0.056,0,0 router markers,1190177,51.7,release_1_2.rst
E4,eco1 sign-off,0.380,0.000,0.199,0.069,0,0 DRC markers,1190177,51.7,release_1_2.rst
E4,v1.0 sign-off,0.380,0.000,0.200,0.069,0,0 DRC markers,1190177,51.7,release_1_2.rst
P1,3_2_dplace,0.044,0.000,-0.750,-0.315,0,not run,1009547,49.3,grid_straps.rst
K1,4_2_cts,not read,not read,not read,not read,not run,not run,not read,not read,clock_gated.rst
K2,5_2_repair,-0.008,-0.008,0.156,0.080,0,not run,not read,not read,clock_gated.rst
K3,5_2_repair,0.018,0.000,0.098,0.081,0,not run,not read,not read,clock_gated.rst
W1,3_2_dplace,-0.630,-2.263,-0.750,-0.315,0,not run,1010461,49.3,power_estimate.rst
W2,4_3_repair,0.069,0.000,0.272,0.099,not run,not run,1133381,50.9,power_estimate.rst
W3,4_3_repair,0.069,0.000,0.272,0.099,not run,not run,1133381,50.9,power_estimate.rst
S1,5_2_repair,0.005,0.000,0.181,0.082,0,not run,not read,not read,release_2_0.rst
S1,6_1_final,0.105,0.000,0.241,0.073,0,0 router markers,1188131,51.7,release_2_0.rst
S1,sign-off,0.287,0.000,0.266,0.090,0,0 DRC markers,1188131,51.7,release_2_0.rst
N1,function only,not run,not run,not run,not run,not run,not run,not run,not run,function_r20_nosim.rst
R1,3_2_dplace,-0.980,-7.751,-0.750,-0.315,0,not run,1012250,49.3,release_2_1.rst
R1,5_2_repair,-0.030,-0.030,0.174,0.080,0,not run,not read,not read,release_2_1.rst
R1,6_1_final,0.035,0.000,0.218,0.057,0,0 router markers,1183901,51.6,release_2_1.rst
R1,sign-off,0.339,0.000,not read,0.081,0,0 DRC markers,1183901,51.6,release_2_1.rst
R2,6_1_final,0.035,0.000,0.218,0.057,0,0 router markers,1183765,51.6,release_2_1.rst
R2,sign-off,0.339,0.000,not read,0.081,0,0 DRC markers,1183765,51.6,release_2_1.rst
