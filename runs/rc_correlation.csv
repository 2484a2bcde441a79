endpoint,global_route_slack_ns,extracted_slack_ns,difference_ns
g_lane[3].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,-0.523,-0.211,-0.313
g_lane[2].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,-0.577,-0.205,-0.373
g_lane[2].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,-0.661,-0.156,-0.505
g_lane[1].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,-0.470,-0.093,-0.376
g_lane[2].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,-0.538,-0.050,-0.488
g_lane[3].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,-0.328,-0.036,-0.292
g_lane[1].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,-0.411,-0.024,-0.387
g_lane[1].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,-0.440,-0.021,-0.420
g_lane[2].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,-0.479,0.007,-0.486
g_lane[3].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,-0.674,0.053,-0.727
g_lane[2].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,-0.359,0.058,-0.416
g_lane[0].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,-0.188,0.063,-0.251
g_lane[0].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,-0.391,0.096,-0.487
g_lane[1].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,-0.144,0.134,-0.278
g_lane[3].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,-0.307,0.137,-0.444
g_lane[3].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,-0.366,0.147,-0.513
g_lane[0].u_lane/u_correlator/i_i[18]$_DFF_P_/D,-0.612,0.148,-0.760
g_lane[1].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,-0.245,0.168,-0.414
g_lane[0].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,-0.357,0.223,-0.580
g_lane[2].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,-0.266,0.228,-0.495
g_lane[3].u_lane/u_correlator/i_i[18]$_DFF_P_/D,-0.287,0.246,-0.533
g_lane[0].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,-0.014,0.249,-0.263
g_lane[1].u_lane/u_correlator/i_q[17]$_DFF_P_/D,-0.374,0.249,-0.623
g_lane[3].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,-0.169,0.254,-0.423
g_lane[0].u_lane/u_correlator/q_q[18]$_DFF_P_/D,-0.365,0.267,-0.633
g_lane[2].u_lane/u_correlator/q_q[18]$_DFF_P_/D,-0.347,0.269,-0.616
g_lane[1].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,-0.001,0.276,-0.276
g_lane[2].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,-0.195,0.281,-0.476
g_lane[0].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,-0.318,0.284,-0.603
g_lane[0].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,-0.248,0.298,-0.547
g_lane[1].u_lane/u_correlator/i_i[18]$_DFF_P_/D,-0.546,0.309,-0.855
g_lane[2].u_lane/u_correlator/q_q[19]$_DFF_P_/D,-0.371,0.310,-0.681
g_lane[0].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,-0.224,0.315,-0.540
g_lane[0].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,-0.186,0.323,-0.509
g_lane[1].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,-0.018,0.356,-0.374
g_lane[1].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,-0.281,0.372,-0.653
u_sequencer/hyp_freq[3]$_DFFE_PP_/D,0.016,0.373,-0.357
u_sequencer/hyp_freq[4]$_DFFE_PP_/D,0.061,0.376,-0.316
g_lane[2].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,-0.100,0.395,-0.495
u_sequencer/u_cordic/g_iteration[8].next_x[22]$_DFF_P_/D,-0.330,0.396,-0.725
g_lane[0].u_lane/u_correlator/q_q[19]$_DFF_P_/D,-0.180,0.406,-0.586
u_sequencer/hyp_freq[5]$_DFFE_PP_/D,0.089,0.409,-0.320
g_lane[2].u_lane/u_correlator/i_i[18]$_DFF_P_/D,-0.184,0.409,-0.593
g_lane[0].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,-0.021,0.412,-0.434
g_lane[0].u_lane/u_correlator/i_q[17]$_DFF_P_/D,-0.147,0.419,-0.566
g_lane[3].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.132,0.440,-0.309
g_lane[2].u_lane/u_correlator/i_q[19]$_DFF_P_/D,-0.091,0.447,-0.538
u_sequencer/u_estimates/g_bank[0].estimate[16]$_DFFE_PN0P_/D,-0.035,0.448,-0.483
g_lane[1].u_lane/u_correlator/i_q[18]$_DFF_P_/D,-0.158,0.453,-0.611
g_lane[2].u_lane/u_correlator/i_q[18]$_DFF_P_/D,-0.025,0.453,-0.478
g_lane[0].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,-0.035,0.454,-0.490
g_lane[2].u_lane/u_correlator/i_i[15]$_DFF_P_/D,-0.060,0.463,-0.523
g_lane[2].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,-0.117,0.471,-0.587
g_lane[3].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.048,0.482,-0.434
g_lane[3].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.103,0.497,-0.393
g_lane[2].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.086,0.497,-0.411
g_lane[0].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.015,0.504,-0.489
u_sequencer/u_estimates/g_bank[0].estimate[15]$_DFFE_PN0P_/D,-0.018,0.506,-0.524
g_lane[0].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.183,0.509,-0.326
g_lane[1].u_lane/u_correlator/i_q[19]$_DFF_P_/D,-0.119,0.512,-0.631
g_lane[0].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.005,0.524,-0.519
g_lane[2].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,-0.022,0.528,-0.550
u_sequencer/hyp_freq[10]$_DFFE_PP_/D,0.266,0.529,-0.262
g_lane[1].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,-0.108,0.529,-0.637
g_lane[0].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.019,0.537,-0.519
g_lane[3].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.046,0.537,-0.491
g_lane[0].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.150,0.538,-0.388
g_lane[3].u_lane/u_correlator/i_i[19]$_DFF_P_/D,-0.017,0.538,-0.555
g_lane[2].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.065,0.541,-0.476
u_sequencer/u_estimates/g_bank[1].estimate[12]$_DFFE_PN0P_/D,0.034,0.542,-0.509
g_lane[2].u_lane/u_correlator/i_i[17]$_DFF_P_/D,-0.047,0.543,-0.591
g_lane[3].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.005,0.546,-0.541
g_lane[1].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.011,0.550,-0.538
u_sequencer/u_estimates/g_bank[0].estimate[11]$_DFFE_PN0P_/D,0.137,0.551,-0.414
g_lane[3].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,-0.016,0.553,-0.568
g_lane[2].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.014,0.553,-0.539
u_sequencer/hyp_freq[0]$_DFFE_PP_/D,0.297,0.556,-0.259
g_lane[0].u_lane/u_farrow_q/product_second[10]$_DFF_P_/D,0.020,0.561,-0.541
u_sequencer/u_estimates/g_bank[0].estimate[12]$_DFFE_PN0P_/D,0.022,0.565,-0.542
g_lane[2].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.033,0.565,-0.532
g_lane[0].u_lane/u_correlator/i_q[18]$_DFF_P_/D,-0.034,0.567,-0.601
u_sequencer/hyp_freq[2]$_DFFE_PP_/D,0.273,0.571,-0.298
g_lane[0].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.097,0.574,-0.478
g_lane[1].u_lane/u_farrow_q/c3[7]$_DFF_P_/D,0.287,0.580,-0.292
g_lane[2].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,-0.044,0.582,-0.626
u_sequencer/hyp_freq[1]$_DFFE_PP_/D,0.259,0.582,-0.324
g_lane[3].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.034,0.594,-0.559
g_lane[3].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.002,0.595,-0.593
u_sequencer/u_estimates/g_bank[1].estimate[16]$_DFFE_PN0P_/D,0.063,0.596,-0.533
g_lane[0].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.005,0.597,-0.591
g_lane[2].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.091,0.597,-0.505
g_lane[1].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,-0.023,0.597,-0.620
g_lane[0].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.226,0.599,-0.374
u_sequencer/hyp_freq[6]$_DFFE_PP_/D,0.307,0.603,-0.296
u_sequencer/u_estimates/g_bank[0].estimate[20]$_DFFE_PN0P_/D,0.140,0.610,-0.470
u_sequencer/hyp_freq[29]$_DFFE_PP_/D,0.040,0.614,-0.574
g_lane[1].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.031,0.615,-0.584
u_sequencer/u_estimates/g_bank[1].estimate[18]$_DFFE_PN0P_/D,0.125,0.616,-0.492
g_lane[0].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.037,0.617,-0.580
g_lane[1].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.201,0.619,-0.418
g_lane[1].u_lane/u_correlator/q_q[18]$_DFF_P_/D,-0.030,0.619,-0.649
g_lane[1].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.066,0.621,-0.555
g_lane[3].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.009,0.623,-0.613
g_lane[0].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,-0.046,0.627,-0.672
u_sequencer/u_estimates/g_bank[1].estimate[11]$_DFFE_PN0P_/D,0.147,0.629,-0.482
g_lane[0].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.010,0.631,-0.621
g_lane[2].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,-0.006,0.633,-0.639
g_lane[0].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.070,0.634,-0.564
g_lane[3].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.016,0.634,-0.618
g_lane[1].u_lane/u_correlator/i_i[17]$_DFF_P_/D,-0.130,0.634,-0.765
g_lane[2].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,-0.005,0.640,-0.645
g_lane[3].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.028,0.646,-0.619
g_lane[3].u_lane/u_correlator/i_q[18]$_DFF_P_/D,-0.060,0.648,-0.708
u_sequencer/hyp_freq[21]$_DFFE_PP_/D,0.083,0.652,-0.569
g_lane[1].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.128,0.652,-0.525
u_sequencer/u_estimates/g_bank[0].estimate[14]$_DFFE_PN0P_/D,0.088,0.653,-0.565
g_lane[0].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.023,0.654,-0.631
u_sequencer/hyp_freq[30]$_DFFE_PP_/D,0.085,0.656,-0.572
u_sequencer/hyp_freq[22]$_DFFE_PP_/D,0.061,0.658,-0.597
g_lane[1].u_lane/u_correlator/i_i[19]$_DFF_P_/D,-0.136,0.658,-0.795
g_lane[0].u_lane/u_correlator/i_i[19]$_DFF_P_/D,-0.017,0.663,-0.679
g_lane[3].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,-0.001,0.663,-0.664
g_lane[2].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.005,0.664,-0.660
g_lane[2].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.229,0.667,-0.438
g_lane[1].u_lane/u_correlator/q_q[19]$_DFF_P_/D,-0.033,0.669,-0.702
u_sequencer/hyp_freq[19]$_DFFE_PP_/D,0.088,0.671,-0.583
g_lane[0].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.052,0.674,-0.623
u_sequencer/hyp_freq[12]$_DFFE_PP_/D,0.416,0.679,-0.263
g_lane[1].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.276,0.680,-0.404
u_sequencer/hyp_freq[18]$_DFFE_PP_/D,0.112,0.681,-0.569
u_sequencer/hyp_freq[9]$_DFFE_PP_/D,0.390,0.683,-0.293
u_sequencer/hyp_freq[14]$_DFFE_PP_/D,0.407,0.693,-0.287
u_sequencer/hyp_freq[8]$_DFFE_PP_/D,0.400,0.693,-0.293
g_lane[0].u_lane/u_farrow_q/product_first[9]$_DFF_P_/D,0.005,0.695,-0.690
u_sequencer/hyp_freq[20]$_DFFE_PP_/D,0.142,0.695,-0.553
u_sequencer/u_estimates/g_bank[1].estimate[14]$_DFFE_PN0P_/D,0.104,0.695,-0.592
g_lane[0].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.045,0.696,-0.650
u_sequencer/u_estimates/g_bank[1].estimate[10]$_DFFE_PN0P_/D,0.226,0.697,-0.471
u_sequencer/u_estimates/g_bank[0].estimate[23]$_DFFE_PN0P_/D,0.187,0.697,-0.510
u_sequencer/hyp_freq[7]$_DFFE_PP_/D,0.407,0.700,-0.293
g_lane[1].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.114,0.702,-0.588
g_lane[1].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.159,0.704,-0.545
u_sequencer/u_estimates/g_bank[1].estimate[20]$_DFFE_PN0P_/D,0.155,0.704,-0.549
g_lane[1].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.344,0.705,-0.361
u_sequencer/hyp_freq[26]$_DFFE_PP_/D,0.162,0.706,-0.544
g_lane[0].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.002,0.708,-0.706
g_lane[2].u_lane/u_farrow_q/c3[7]$_DFF_P_/D,0.136,0.709,-0.572
g_lane[0].u_lane/u_farrow_q/c3[7]$_DFF_P_/D,0.199,0.710,-0.511
u_sequencer/u_estimates/g_bank[0].estimate[24]$_DFFE_PN0P_/D,0.241,0.712,-0.471
u_sequencer/hyp_freq[11]$_DFFE_PP_/D,0.430,0.713,-0.283
u_sequencer/u_estimates/g_bank[0].estimate[13]$_DFFE_PN0P_/D,0.169,0.715,-0.546
g_lane[2].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.035,0.716,-0.681
u_sequencer/hyp_freq[13]$_DFFE_PP_/D,0.487,0.720,-0.233
g_lane[2].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.188,0.721,-0.533
g_lane[0].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.105,0.722,-0.616
g_lane[2].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.132,0.724,-0.592
g_lane[0].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.155,0.725,-0.570
u_sequencer/u_estimates/g_bank[0].estimate[22]$_DFFE_PN0P_/D,0.244,0.734,-0.490
g_lane[3].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.291,0.735,-0.444
u_sequencer/u_estimates/g_bank[0].estimate[10]$_DFFE_PN0P_/D,0.228,0.739,-0.510
u_sequencer/u_estimates/g_bank[1].estimate[13]$_DFFE_PN0P_/D,0.198,0.739,-0.542
g_lane[1].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.442,0.743,-0.300
u_sequencer/hyp_freq[28]$_DFFE_PP_/D,0.202,0.743,-0.541
g_lane[3].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.156,0.744,-0.587
g_lane[2].u_lane/u_farrow_q/product_first[9]$_DFF_P_/D,0.075,0.745,-0.669
g_lane[1].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.337,0.745,-0.408
g_lane[0].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.029,0.745,-0.716
u_sequencer/hyp_freq[16]$_DFFE_PP_/D,0.252,0.746,-0.494
g_lane[1].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,-0.001,0.747,-0.747
g_lane[0].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.266,0.747,-0.481
g_lane[3].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.106,0.747,-0.641
u_sequencer/u_estimates/g_bank[0].estimate[19]$_DFFE_PN0P_/D,0.296,0.748,-0.452
g_lane[3].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.004,0.750,-0.746
u_sequencer/hyp_freq[25]$_DFFE_PP_/D,0.241,0.754,-0.513
u_sequencer/hyp_freq[23]$_DFFE_PP_/D,0.220,0.758,-0.538
u_sequencer/u_estimates/g_bank[1].estimate[23]$_DFFE_PN0P_/D,0.189,0.758,-0.569
u_sequencer/last_slot[2]$_DFFE_PN0P_/D,0.053,0.761,-0.708
g_lane[3].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.018,0.762,-0.745
u_sequencer/u_estimates/g_bank[1].estimate[22]$_DFFE_PN0P_/D,0.289,0.765,-0.476
g_lane[0].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.080,0.765,-0.685
g_lane[0].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.126,0.765,-0.639
u_sequencer/u_cordic/g_iteration[3].g_rotate.next_y[22]$_DFF_P_/D,0.060,0.766,-0.706
g_lane[2].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.061,0.766,-0.704
g_lane[1].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.043,0.769,-0.726
g_lane[1].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.275,0.770,-0.495
g_lane[1].u_lane/u_correlator/q_i[13]$_DFF_P_/D,-0.000,0.771,-0.771
g_lane[0].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.100,0.775,-0.675
g_lane[2].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.069,0.775,-0.706
g_lane[3].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.018,0.778,-0.760
u_sequencer/last_slot[8]$_DFFE_PN0P_/D,0.121,0.778,-0.657
u_sequencer/hyp_freq[24]$_DFFE_PP_/D,0.298,0.779,-0.481
g_lane[2].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.266,0.779,-0.513
u_sequencer/hyp_tap[14]$_DFFE_PP_/D,0.065,0.779,-0.714
u_sequencer/last_slot[6]$_DFFE_PN0P_/D,0.050,0.779,-0.729
u_sequencer/hyp_freq[27]$_DFFE_PP_/D,0.240,0.781,-0.541
g_lane[3].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.206,0.783,-0.577
u_sequencer/last_slot[9]$_DFFE_PN0P_/D,0.160,0.786,-0.626
g_lane[3].u_lane/u_farrow_i/product_third[9]$_DFF_P_/D,0.022,0.789,-0.768
g_lane[1].u_lane/u_correlator/i_i[15]$_DFF_P_/D,-0.041,0.790,-0.831
g_lane[3].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.014,0.791,-0.777
u_sequencer/u_estimates/g_bank[1].estimate[24]$_DFFE_PN0P_/D,0.333,0.792,-0.459
u_sequencer/u_estimates/g_bank[0].estimate[17]$_DFFE_PN0P_/D,0.266,0.795,-0.529
u_sequencer/u_cordic/g_iteration[8].next_x[23]$_DFF_P_/D,0.037,0.795,-0.757
g_lane[3].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.126,0.796,-0.670
g_lane[1].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.293,0.797,-0.503
g_lane[0].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.068,0.798,-0.730
g_lane[2].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.217,0.799,-0.581
u_sequencer/hyp_freq[63]$_DFFE_PP_/D,0.146,0.799,-0.652
u_sequencer/u_estimates/g_bank[0].estimate[18]$_DFFE_PN0P_/D,0.388,0.802,-0.414
g_lane[0].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,0.244,0.805,-0.561
u_sequencer/last_slot[4]$_DFFE_PN0P_/D,0.070,0.807,-0.738
g_lane[3].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.134,0.808,-0.674
g_lane[0].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.142,0.808,-0.667
u_sequencer/last_slot[1]$_DFFE_PN0P_/D,0.138,0.810,-0.672
g_lane[1].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.294,0.810,-0.516
g_lane[3].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.073,0.814,-0.740
g_lane[1].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.416,0.814,-0.398
g_lane[3].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.051,0.815,-0.764
g_lane[3].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.008,0.815,-0.807
g_lane[2].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.233,0.818,-0.585
g_lane[2].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.103,0.818,-0.715
g_lane[2].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.342,0.825,-0.483
u_sequencer/last_slot[10]$_DFFE_PN0P_/D,0.179,0.825,-0.647
u_sequencer/u_estimates/g_bank[1].estimate[15]$_DFFE_PN0P_/D,0.374,0.826,-0.452
g_lane[2].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.124,0.828,-0.704
g_lane[2].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.110,0.831,-0.722
u_sequencer/u_estimates/g_bank[1].estimate[17]$_DFFE_PN0P_/D,0.385,0.832,-0.447
g_lane[3].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.185,0.833,-0.647
u_sequencer/hyp_freq[15]$_DFFE_PP_/D,0.475,0.833,-0.358
u_sequencer/u_estimates/g_bank[1].estimate[21]$_DFFE_PN0P_/D,0.366,0.833,-0.467
g_lane[3].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.344,0.833,-0.490
u_sequencer/u_cordic/g_iteration[1].g_rotate.next_y[23]$_DFF_P_/D,-0.068,0.833,-0.901
g_lane[2].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.086,0.835,-0.749
g_lane[0].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.100,0.836,-0.736
g_lane[2].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.324,0.837,-0.513
u_sequencer/last_slot[5]$_DFFE_PN0P_/D,0.179,0.837,-0.658
u_sequencer/hyp_freq[17]$_DFFE_PP_/D,0.396,0.837,-0.441
u_sequencer/hyp_tap[15]$_DFFE_PP_/D,0.177,0.839,-0.663
u_sequencer/last_slot[3]$_DFFE_PN0P_/D,0.127,0.841,-0.715
g_lane[0].u_lane/u_correlator/i_i[13]$_DFF_P_/D,0.135,0.842,-0.706
g_lane[1].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.091,0.842,-0.752
g_lane[3].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.347,0.842,-0.496
u_sequencer/u_estimates/g_bank[0].estimate[25]$_DFFE_PN0P_/D,0.247,0.843,-0.596
u_sequencer/u_estimates/g_bank[1].estimate[19]$_DFFE_PN0P_/D,0.356,0.843,-0.487
g_lane[0].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.081,0.843,-0.763
u_sequencer/u_cordic/g_iteration[0].next_x[22]$_DFF_P_/D,0.006,0.847,-0.840
g_lane[0].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.146,0.849,-0.703
g_lane[3].u_lane/u_derotator/soft_i[11]$_DFF_P_/D,0.411,0.849,-0.438
g_lane[1].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.363,0.850,-0.487
g_lane[2].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.302,0.850,-0.548
u_sequencer/u_estimates/g_bank[1].estimate[25]$_DFFE_PN0P_/D,0.236,0.854,-0.619
g_lane[1].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.478,0.855,-0.377
g_lane[3].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.217,0.855,-0.638
g_lane[0].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.032,0.856,-0.824
g_lane[3].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,0.249,0.857,-0.608
g_lane[1].u_lane/u_correlator/i_q[15]$_DFF_P_/D,0.154,0.859,-0.705
u_sequencer/u_estimates/g_bank[0].estimate[21]$_DFFE_PN0P_/D,0.339,0.860,-0.522
g_lane[1].u_lane/u_farrow_q/product_third[9]$_DFF_P_/D,0.061,0.861,-0.800
g_lane[1].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.214,0.864,-0.650
g_lane[0].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.229,0.864,-0.635
g_lane[1].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.183,0.867,-0.684
g_lane[0].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.195,0.869,-0.675
u_sequencer/hyp_freq[58]$_DFFE_PP_/D,0.140,0.870,-0.731
g_lane[0].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.277,0.871,-0.593
g_lane[2].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.161,0.878,-0.717
g_lane[1].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.046,0.878,-0.833
g_lane[3].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.143,0.879,-0.735
u_sequencer/last_slot[7]$_DFFE_PN0P_/D,0.120,0.879,-0.759
u_sequencer/u_cordic/g_iteration[7].next_x[19]$_DFF_P_/D,0.169,0.886,-0.717
g_lane[2].u_lane/u_farrow_i/product_third[9]$_DFF_P_/D,0.171,0.887,-0.716
g_lane[1].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.229,0.889,-0.659
u_sequencer/hyp_tap[7]$_DFFE_PP_/D,0.243,0.889,-0.647
u_sequencer/u_estimates/g_bank[0].estimate[41]$_DFFE_PN0P_/D,0.176,0.891,-0.715
u_sequencer/u_estimates/g_bank[1].estimate[41]$_DFFE_PN0P_/D,0.154,0.895,-0.741
u_sequencer/hyp_tap[2]$_DFFE_PP_/D,0.172,0.895,-0.723
g_lane[3].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.199,0.896,-0.696
g_lane[3].u_lane/u_farrow_q/product_second[10]$_DFF_P_/D,0.288,0.896,-0.608
u_sequencer/u_cordic/g_iteration[6].next_x[16]$_DFF_P_/D,0.229,0.900,-0.671
g_lane[2].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.201,0.900,-0.699
u_sequencer/hyp_freq[62]$_DFFE_PP_/D,0.226,0.902,-0.676
g_lane[2].u_lane/u_correlator/q_q[15]$_DFF_P_/D,0.038,0.902,-0.864
u_sequencer/u_cordic/g_iteration[1].next_x[19]$_DFF_P_/D,-0.019,0.905,-0.924
g_lane[1].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.184,0.907,-0.723
g_lane[2].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.313,0.908,-0.595
g_lane[2].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.443,0.909,-0.466
u_sequencer/hyp_freq[32]$_DFFE_PP_/D,0.174,0.910,-0.735
u_sequencer/u_cordic/g_iteration[2].g_rotate.next_y[23]$_DFF_P_/D,0.097,0.910,-0.813
u_sequencer/u_cordic/g_iteration[7].g_rotate.next_y[19]$_DFF_P_/D,0.016,0.911,-0.895
u_sequencer/u_cordic/g_iteration[1].next_x[21]$_DFF_P_/D,0.003,0.912,-0.909
g_lane[2].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.381,0.916,-0.535
g_lane[3].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.247,0.917,-0.670
g_lane[3].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.398,0.917,-0.520
g_lane[2].u_lane/u_correlator/i_i[13]$_DFF_P_/D,0.342,0.919,-0.577
g_lane[3].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.108,0.921,-0.813
g_lane[2].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.184,0.924,-0.740
u_sequencer/hyp_freq[33]$_DFFE_PP_/D,0.203,0.925,-0.721
u_sequencer/u_estimates/g_bank[0].estimate[2]$_DFFE_PN0P_/D,0.084,0.925,-0.841
g_lane[2].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.395,0.927,-0.532
g_lane[3].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.115,0.927,-0.812
u_sequencer/hyp_freq[46]$_DFFE_PP_/D,0.243,0.930,-0.687
g_lane[0].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.119,0.932,-0.813
u_sequencer/u_cordic/g_iteration[7].next_x[23]$_DFF_P_/D,0.126,0.932,-0.806
g_lane[0].u_lane/u_farrow_q/product_first[8]$_DFF_P_/D,0.122,0.935,-0.813
g_lane[2].u_lane/u_farrow_q/product_second[10]$_DFF_P_/D,0.034,0.937,-0.902
g_lane[0].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.399,0.937,-0.539
g_lane[1].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.267,0.937,-0.670
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[23]$_DFF_P_/D,0.013,0.937,-0.925
g_lane[3].u_lane/u_correlator/pair_i[17]$_SDFF_PN0_/D,0.578,0.939,-0.361
g_lane[1].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.287,0.942,-0.655
u_sequencer/u_cordic/g_iteration[8].g_rotate.next_y[23]$_DFF_P_/D,0.164,0.943,-0.778
u_sequencer/u_cordic/g_iteration[1].next_x[16]$_DFF_P_/D,0.226,0.945,-0.719
g_lane[0].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.312,0.945,-0.633
g_lane[3].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.334,0.947,-0.614
g_lane[2].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.119,0.951,-0.832
u_sequencer/hyp_tap[6]$_DFFE_PP_/D,0.274,0.952,-0.679
g_lane[0].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.299,0.953,-0.654
u_sequencer/u_estimates/g_bank[0].estimate[3]$_DFFE_PN0P_/D,0.124,0.955,-0.832
g_lane[1].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.308,0.957,-0.649
u_sequencer/hyp_freq[47]$_DFFE_PP_/D,0.250,0.958,-0.708
u_sequencer/u_cordic/g_iteration[8].next_x[21]$_DFF_P_/D,0.227,0.958,-0.731
u_sequencer/hyp_freq[44]$_DFFE_PP_/D,0.257,0.962,-0.705
u_sequencer/u_estimates/g_bank[0].estimate[40]$_DFFE_PN0P_/D,0.140,0.966,-0.826
u_sequencer/hyp_tap[11]$_DFFE_PP_/D,0.352,0.967,-0.615
g_lane[3].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,0.422,0.970,-0.548
g_lane[0].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.517,0.972,-0.455
u_sequencer/u_estimates/g_bank[1].estimate[3]$_DFFE_PN0P_/D,0.136,0.979,-0.843
u_sequencer/u_estimates/g_bank[1].estimate[2]$_DFFE_PN0P_/D,0.108,0.981,-0.873
g_lane[1].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.302,0.984,-0.682
g_lane[2].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.472,0.985,-0.513
u_sequencer/u_cordic/g_iteration[3].g_rotate.next_y[23]$_DFF_P_/D,0.315,0.988,-0.672
g_lane[0].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,0.327,0.989,-0.661
g_lane[2].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.029,0.990,-0.961
g_lane[3].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.166,0.990,-0.824
u_sequencer/hyp_freq[34]$_DFFE_PP_/D,0.271,0.993,-0.722
u_sequencer/u_estimates/g_bank[0].estimate[1]$_DFFE_PN0P_/D,0.167,0.994,-0.827
g_lane[2].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.344,0.994,-0.650
g_lane[3].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.010,0.994,-0.984
u_sequencer/last_slot[0]$_DFFE_PN0P_/D,0.412,0.995,-0.583
g_lane[3].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.581,0.998,-0.416
g_lane[2].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.222,0.999,-0.778
u_sequencer/u_cordic/g_iteration[6].next_x[22]$_DFF_P_/D,0.202,1.001,-0.799
g_lane[0].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.350,1.004,-0.654
u_sequencer/u_estimates/g_bank[0].estimate[0]$_DFFE_PN0P_/D,0.082,1.006,-0.924
g_lane[1].u_lane/u_farrow_i/product_third[9]$_DFF_P_/D,0.007,1.008,-1.002
g_lane[3].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.425,1.010,-0.585
g_lane[3].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.297,1.012,-0.715
u_sequencer/hyp_freq[42]$_DFFE_PP_/D,0.328,1.012,-0.684
u_sequencer/hyp_freq[52]$_DFFE_PP_/D,0.340,1.013,-0.672
g_lane[1].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.333,1.013,-0.680
u_sequencer/u_estimates/g_bank[1].estimate[1]$_DFFE_PN0P_/D,0.234,1.016,-0.782
u_sequencer/u_cordic/g_iteration[1].next_x[23]$_DFF_P_/D,0.071,1.019,-0.948
g_lane[2].u_lane/u_farrow_q/product_first[8]$_DFF_P_/D,0.272,1.019,-0.748
g_lane[1].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.280,1.020,-0.740
u_sequencer/hyp_freq[50]$_DFFE_PP_/D,0.347,1.023,-0.675
g_lane[3].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.157,1.025,-0.867
u_output_stage/storage[5][3]$_DFFE_PP_/DE,0.727,1.026,-0.299
u_output_stage/storage[5][11]$_DFFE_PP_/DE,0.734,1.030,-0.296
u_output_stage/storage[5][10]$_DFFE_PP_/DE,0.749,1.030,-0.281
u_output_stage/storage[5][20]$_DFFE_PP_/DE,0.749,1.030,-0.281
u_output_stage/storage[5][23]$_DFFE_PP_/DE,0.750,1.031,-0.281
g_lane[3].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.141,1.031,-0.890
u_sequencer/u_cordic/g_iteration[7].next_x[22]$_DFF_P_/D,0.229,1.032,-0.804
g_lane[2].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.418,1.033,-0.615
g_lane[0].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.320,1.034,-0.714
u_sequencer/u_cordic/g_iteration[7].next_x[21]$_DFF_P_/D,0.255,1.039,-0.784
g_lane[1].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.732,1.043,-0.311
g_lane[0].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.495,1.044,-0.549
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[23]$_DFF_P_/D,0.046,1.048,-1.002
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[19]$_DFF_P_/D,0.075,1.048,-0.972
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[18]$_DFF_P_/D,0.081,1.048,-0.967
g_lane[1].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.314,1.052,-0.738
g_lane[3].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.447,1.053,-0.606
u_sequencer/u_cordic/g_iteration[9].g_rotate.next_y[23]$_DFF_P_/D,0.146,1.054,-0.907
g_lane[2].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,0.381,1.056,-0.675
u_sequencer/u_cordic/g_iteration[7].next_x[14]$_DFF_P_/D,0.335,1.059,-0.724
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[21]$_DFF_P_/D,0.164,1.061,-0.897
g_lane[0].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.446,1.066,-0.620
g_lane[2].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.275,1.066,-0.791
u_sequencer/u_cordic/g_iteration[5].g_rotate.next_y[20]$_DFF_P_/D,0.115,1.066,-0.951
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[20]$_DFF_P_/D,0.112,1.067,-0.955
g_lane[0].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.371,1.067,-0.696
u_sequencer/u_cordic/g_iteration[1].next_x[22]$_DFF_P_/D,0.153,1.068,-0.915
g_lane[0].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.467,1.069,-0.602
g_lane[0].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.596,1.069,-0.473
u_sequencer/u_cordic/g_iteration[9].g_rotate.next_y[21]$_DFF_P_/D,0.002,1.070,-1.068
g_lane[0].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.318,1.071,-0.753
u_sequencer/hyp_freq[55]$_DFFE_PP_/D,0.457,1.073,-0.616
g_lane[2].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.548,1.074,-0.526
g_lane[0].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.596,1.080,-0.485
g_lane[2].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.556,1.082,-0.526
u_sequencer/hyp_tap[10]$_DFFE_PP_/D,0.454,1.084,-0.630
g_lane[2].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.493,1.085,-0.592
g_lane[2].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.369,1.090,-0.721
u_sequencer/hyp_tap[5]$_DFFE_PP_/D,0.442,1.091,-0.649
g_lane[0].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.610,1.092,-0.482
g_lane[0].u_lane/u_derotator/q_sine[14]$_DFF_P_/D,0.552,1.093,-0.540
u_sequencer/u_cordic/g_iteration[6].next_x[23]$_DFF_P_/D,0.288,1.093,-0.805
g_lane[0].u_lane/u_correlator/sum_i[24]$_DFFE_PP_/D,0.388,1.096,-0.708
u_sequencer/hyp_freq[54]$_DFFE_PP_/D,0.428,1.096,-0.668
u_sequencer/u_cordic/g_iteration[5].next_x[22]$_DFF_P_/D,0.033,1.100,-1.067
g_lane[2].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.354,1.101,-0.747
g_lane[2].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.337,1.102,-0.766
g_lane[3].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.507,1.104,-0.597
g_lane[3].u_lane/u_farrow_q/product_third[9]$_DFF_P_/D,0.247,1.106,-0.858
g_lane[3].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.471,1.107,-0.636
g_lane[3].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.202,1.108,-0.905
g_lane[1].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.088,1.109,-1.021
u_sequencer/u_cordic/g_iteration[3].g_rotate.next_y[20]$_DFF_P_/D,0.385,1.114,-0.729
u_sequencer/u_cordic/g_iteration[7].g_rotate.next_y[20]$_DFF_P_/D,0.238,1.115,-0.877
u_output_stage/storage[12][12]$_DFFE_PP_/DE,0.804,1.118,-0.314
u_sequencer/hyp_tap[3]$_DFFE_PP_/D,0.576,1.118,-0.542
g_lane[3].u_lane/u_farrow_q/c3[7]$_DFF_P_/D,0.621,1.123,-0.503
u_output_stage/storage[5][21]$_DFFE_PP_/DE,0.812,1.124,-0.313
u_output_stage/storage[12][2]$_DFFE_PP_/DE,0.843,1.127,-0.284
u_output_stage/storage[5][2]$_DFFE_PP_/DE,0.802,1.127,-0.324
u_output_stage/storage[5][4]$_DFFE_PP_/DE,0.802,1.127,-0.325
u_output_stage/storage[5][22]$_DFFE_PP_/DE,0.805,1.127,-0.323
u_output_stage/storage[12][17]$_DFFE_PP_/DE,0.821,1.129,-0.308
u_sequencer/u_cordic/g_iteration[6].g_rotate.next_y[16]$_DFF_P_/D,0.221,1.132,-0.911
u_sequencer/u_estimates/g_bank[1].estimate[40]$_DFFE_PN0P_/D,0.249,1.133,-0.884
u_sequencer/hyp_freq[59]$_DFFE_PP_/D,0.514,1.133,-0.618
g_lane[3].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.533,1.133,-0.600
g_lane[3].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.491,1.134,-0.643
g_lane[2].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.531,1.135,-0.603
u_sequencer/u_cordic/g_iteration[1].g_rotate.next_y[22]$_DFF_P_/D,0.014,1.137,-1.123
u_sequencer/hyp_freq[61]$_DFFE_PP_/D,0.471,1.138,-0.667
g_lane[3].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.528,1.139,-0.612
u_sequencer/hyp_freq[49]$_DFFE_PP_/D,0.515,1.139,-0.624
u_output_stage/storage[12][16]$_DFFE_PP_/DE,0.849,1.140,-0.292
u_sequencer/u_cordic/g_iteration[5].next_x[17]$_DFF_P_/D,0.134,1.142,-1.008
g_lane[1].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.578,1.143,-0.565
u_sequencer/u_cordic/g_iteration[7].next_x[20]$_DFF_P_/D,0.446,1.144,-0.698
g_lane[3].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.269,1.146,-0.876
u_sequencer/hyp_freq[41]$_DFFE_PP_/D,0.575,1.146,-0.571
u_sequencer/hyp_freq[60]$_DFFE_PP_/D,0.491,1.150,-0.659
g_lane[1].u_lane/u_correlator/sum_i[24]$_DFFE_PP_/D,0.411,1.150,-0.739
g_lane[1].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.806,1.150,-0.344
u_sequencer/u_cordic/g_iteration[2].g_rotate.next_y[20]$_DFF_P_/D,0.404,1.151,-0.747
u_sequencer/u_estimates/g_bank[1].estimate[0]$_DFFE_PN0P_/D,0.221,1.153,-0.932
g_lane[3].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.601,1.154,-0.553
g_lane[2].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.230,1.156,-0.926
g_lane[3].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.217,1.157,-0.939
g_lane[1].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.369,1.157,-0.787
u_sequencer/u_cordic/g_iteration[5].g_rotate.next_y[22]$_DFF_P_/D,0.229,1.157,-0.928
u_sequencer/hyp_freq[45]$_DFFE_PP_/D,0.468,1.161,-0.693
g_lane[1].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.615,1.163,-0.548
g_lane[1].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.310,1.168,-0.858
g_lane[2].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.540,1.176,-0.636
u_output_stage/storage[12][14]$_DFFE_PP_/DE,0.847,1.178,-0.331
u_sequencer/u_cordic/g_iteration[7].g_rotate.next_y[18]$_DFF_P_/D,0.268,1.179,-0.911
g_lane[0].u_lane/u_farrow_i/product_third[9]$_DFF_P_/D,0.498,1.179,-0.681
u_sequencer/hyp_freq[43]$_DFFE_PP_/D,0.466,1.180,-0.715
g_lane[0].u_lane/u_farrow_i/h1[11]$_DFF_P_/D,0.649,1.182,-0.534
g_lane[1].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.472,1.182,-0.710
u_sequencer/u_cordic/g_iteration[2].next_x[20]$_DFF_P_/D,0.037,1.183,-1.146
g_lane[3].u_lane/u_derotator/soft_q[10]$_DFF_P_/D,0.560,1.183,-0.623
u_sequencer/u_cordic/g_iteration[8].next_x[20]$_DFF_P_/D,0.434,1.183,-0.749
g_lane[1].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.372,1.183,-0.811
g_lane[2].u_lane/u_farrow_i/product_first[8]$_DFF_P_/D,0.547,1.184,-0.637
u_sequencer/hyp_freq[51]$_DFFE_PP_/D,0.616,1.186,-0.570
u_sequencer/u_cordic/g_iteration[5].g_rotate.next_y[21]$_DFF_P_/D,0.116,1.188,-1.072
u_sequencer/u_cordic/g_iteration[5].next_x[21]$_DFF_P_/D,0.062,1.189,-1.128
u_sequencer/hyp_freq[35]$_DFFE_PP_/D,0.500,1.190,-0.690
g_lane[2].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.606,1.193,-0.587
u_sequencer/u_cordic/g_iteration[6].next_x[19]$_DFF_P_/D,0.421,1.193,-0.772
g_lane[0].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.810,1.194,-0.384
u_sequencer/u_cordic/g_iteration[8].g_rotate.next_y[22]$_DFF_P_/D,0.261,1.195,-0.934
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[21]$_DFF_P_/D,0.417,1.196,-0.779
g_lane[1].u_lane/u_correlator/q_q[15]$_DFF_P_/D,0.282,1.198,-0.916
g_lane[2].u_lane/u_correlator/sum_i[24]$_DFFE_PP_/D,0.448,1.199,-0.751
g_lane[1].u_lane/u_farrow_q/product_second[10]$_DFF_P_/D,0.481,1.199,-0.718
u_sequencer/u_estimates/g_bank[0].estimate[4]$_DFFE_PN0P_/D,0.414,1.201,-0.787
u_sequencer/u_estimates/g_bank[0].estimate[9]$_DFFE_PN0P_/D,0.524,1.201,-0.677
u_sequencer/u_cordic/g_iteration[7].g_rotate.next_y[21]$_DFF_P_/D,0.356,1.211,-0.855
u_sequencer/hyp_freq[53]$_DFFE_PP_/D,0.590,1.211,-0.621
u_output_stage/storage[12][18]$_DFFE_PP_/DE,0.885,1.213,-0.327
g_lane[0].u_lane/u_farrow_q/product_second[9]$_DFF_P_/D,0.704,1.214,-0.510
u_output_stage/storage[12][1]$_DFFE_PP_/DE,0.876,1.214,-0.338
g_lane[1].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.353,1.214,-0.861
g_lane[1].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.603,1.216,-0.613
g_lane[3].u_lane/u_correlator/i_i[13]$_DFF_P_/D,0.434,1.217,-0.783
u_sequencer/u_cordic/g_iteration[9].g_rotate.next_y[19]$_DFF_P_/D,0.225,1.221,-0.995
g_lane[3].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.425,1.221,-0.796
u_sequencer/hyp_freq[36]$_DFFE_PP_/D,0.542,1.221,-0.679
u_sequencer/u_cordic/g_iteration[6].next_x[17]$_DFF_P_/D,0.435,1.222,-0.787
g_lane[3].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.318,1.223,-0.905
u_sequencer/hyp_freq[48]$_DFFE_PP_/D,0.651,1.223,-0.573
u_sequencer/u_estimates/g_bank[0].estimate[6]$_DFFE_PN0P_/D,0.460,1.225,-0.765
u_sequencer/u_cordic/g_iteration[6].next_x[18]$_DFF_P_/D,0.473,1.226,-0.752
g_lane[2].u_lane/u_correlator/pair_i[17]$_SDFF_PN0_/D,0.878,1.227,-0.349
u_sequencer/u_cordic/g_iteration[2].next_x[19]$_DFF_P_/D,0.081,1.234,-1.153
u_sequencer/u_cordic/g_iteration[2].g_rotate.next_y[22]$_DFF_P_/D,0.525,1.235,-0.710
u_sequencer/hyp_tap[1]$_DFFE_PP_/D,0.662,1.236,-0.574
g_lane[0].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.659,1.239,-0.580
u_sequencer/hyp_freq[40]$_DFFE_PP_/D,0.552,1.244,-0.692
u_sequencer/u_cordic/g_iteration[8].g_rotate.next_y[20]$_DFF_P_/D,0.318,1.245,-0.927
g_lane[0].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.714,1.248,-0.533
g_lane[0].u_lane/u_correlator/pair_i[17]$_SDFF_PN0_/D,0.939,1.249,-0.310
u_output_stage/storage[12][0]$_DFFE_PP_/DE,0.947,1.249,-0.302
u_output_stage/storage[12][15]$_DFFE_PP_/DE,0.948,1.249,-0.301
