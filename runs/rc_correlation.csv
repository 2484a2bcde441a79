endpoint,global_route_slack_ns,extracted_slack_ns,difference_ns
g_lane[2].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,-0.189,-0.152,-0.037
g_lane[2].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.086,-0.112,0.197
g_lane[2].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.102,-0.096,0.198
g_lane[0].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.070,-0.082,0.151
g_lane[3].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.076,-0.043,0.119
g_lane[0].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,-0.085,-0.036,-0.048
g_lane[0].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.155,-0.032,0.187
g_lane[0].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.127,-0.022,0.149
g_lane[0].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.141,-0.019,0.160
g_lane[0].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.150,0.024,0.126
g_lane[3].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.167,0.052,0.115
g_lane[2].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.007,0.058,-0.050
g_lane[2].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.057,0.085,-0.027
g_lane[3].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.062,0.087,-0.024
g_lane[3].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.257,0.090,0.167
g_lane[1].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.192,0.099,0.093
g_lane[2].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.144,0.104,0.040
g_lane[2].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.113,0.110,0.003
g_lane[0].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.180,0.117,0.063
g_lane[3].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,0.096,0.120,-0.024
g_lane[0].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.267,0.134,0.132
g_lane[2].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.160,0.136,0.024
g_lane[3].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.166,0.139,0.027
g_lane[3].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.152,0.142,0.010
g_lane[3].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.193,0.145,0.048
g_lane[0].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.318,0.145,0.173
g_lane[1].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,0.159,0.147,0.013
g_lane[2].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.129,0.147,-0.018
g_lane[2].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.241,0.147,0.093
g_lane[3].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.149,0.152,-0.003
g_lane[2].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.150,0.152,-0.003
g_lane[0].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.298,0.158,0.141
g_lane[2].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.077,0.166,-0.089
g_lane[0].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.140,0.170,-0.029
g_lane[1].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.120,0.174,-0.055
g_lane[0].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.110,0.175,-0.065
g_lane[3].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.158,0.176,-0.018
g_lane[1].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.195,0.176,0.019
g_lane[2].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.158,0.181,-0.023
g_lane[1].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.192,0.184,0.008
u_sequencer/u_cordic/g_iteration[8].next_x[22]$_DFF_P_/D,0.072,0.185,-0.112
g_lane[0].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.184,0.190,-0.006
g_lane[3].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.179,0.192,-0.012
g_lane[1].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.079,0.195,-0.116
g_lane[3].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.292,0.197,0.095
u_sequencer/u_estimates/g_bank[0].estimate[11]$_DFFE_PN0P_/D,0.150,0.197,-0.047
g_lane[3].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.203,0.203,0.000
g_lane[0].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.173,0.203,-0.030
g_lane[0].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.272,0.204,0.069
g_lane[3].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.237,0.205,0.032
u_sequencer/u_estimates/g_bank[1].estimate[10]$_DFFE_PN0P_/D,0.157,0.206,-0.049
u_sequencer/u_estimates/g_bank[0].estimate[10]$_DFFE_PN0P_/D,0.157,0.206,-0.049
g_lane[0].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.179,0.207,-0.028
u_sequencer/u_estimates/g_bank[1].estimate[11]$_DFFE_PN0P_/D,0.182,0.208,-0.026
g_lane[3].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.241,0.211,0.031
g_lane[0].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.361,0.217,0.145
g_lane[1].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.276,0.224,0.052
u_sequencer/u_estimates/g_bank[0].estimate[0]$_DFFE_PN0P_/D,0.248,0.224,0.025
g_lane[3].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.128,0.229,-0.100
g_lane[2].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.252,0.231,0.021
u_sequencer/last_slot[8]$_DFFE_PN0P_/D,0.226,0.232,-0.006
g_lane[1].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.327,0.233,0.095
g_lane[1].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.167,0.234,-0.066
g_lane[0].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.226,0.235,-0.009
u_sequencer/hyp_freq[19]$_DFFE_PP_/D,0.215,0.235,-0.020
g_lane[2].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.266,0.237,0.030
g_lane[0].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.188,0.239,-0.050
g_lane[1].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.188,0.240,-0.052
g_lane[1].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.178,0.240,-0.062
g_lane[1].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.290,0.241,0.049
g_lane[3].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.220,0.241,-0.021
g_lane[3].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.200,0.248,-0.048
g_lane[2].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.118,0.248,-0.130
u_sequencer/last_slot[10]$_DFFE_PN0P_/D,0.259,0.249,0.009
g_lane[2].u_lane/u_farrow_q/product_first[9]$_DFF_P_/D,0.366,0.251,0.115
u_sequencer/hyp_freq[4]$_DFFE_PP_/D,0.244,0.253,-0.009
u_sequencer/hyp_freq[3]$_DFFE_PP_/D,0.251,0.254,-0.003
u_sequencer/hyp_freq[26]$_DFFE_PP_/D,0.192,0.256,-0.064
g_lane[0].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.176,0.257,-0.081
u_sequencer/hyp_freq[10]$_DFFE_PP_/D,0.253,0.257,-0.005
g_lane[0].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.232,0.258,-0.026
g_lane[3].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.238,0.258,-0.020
g_lane[0].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.171,0.259,-0.088
g_lane[3].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.250,0.260,-0.010
u_sequencer/last_slot[9]$_DFFE_PN0P_/D,0.296,0.266,0.029
g_lane[1].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.222,0.267,-0.045
u_sequencer/hyp_freq[22]$_DFFE_PP_/D,0.241,0.269,-0.028
g_lane[2].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.098,0.270,-0.172
g_lane[1].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.254,0.271,-0.017
g_lane[0].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.157,0.272,-0.114
u_sequencer/hyp_freq[2]$_DFFE_PP_/D,0.276,0.281,-0.006
g_lane[1].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.197,0.281,-0.085
u_sequencer/hyp_freq[18]$_DFFE_PP_/D,0.215,0.282,-0.067
u_sequencer/hyp_freq[30]$_DFFE_PP_/D,0.222,0.283,-0.061
g_lane[2].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.172,0.289,-0.117
u_sequencer/hyp_freq[23]$_DFFE_PP_/D,0.258,0.290,-0.032
u_sequencer/hyp_freq[24]$_DFFE_PP_/D,0.278,0.290,-0.012
u_sequencer/hyp_freq[27]$_DFFE_PP_/D,0.227,0.291,-0.064
g_lane[0].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.138,0.293,-0.155
g_lane[2].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.274,0.293,-0.019
g_lane[0].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.255,0.293,-0.038
g_lane[0].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.225,0.295,-0.070
g_lane[0].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.236,0.295,-0.060
u_sequencer/u_estimates/g_bank[0].estimate[12]$_DFFE_PN0P_/D,0.219,0.296,-0.077
u_sequencer/hyp_freq[21]$_DFFE_PP_/D,0.281,0.297,-0.016
g_lane[0].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.204,0.297,-0.093
u_sequencer/u_estimates/g_bank[1].estimate[12]$_DFFE_PN0P_/D,0.259,0.297,-0.038
u_sequencer/hyp_tap[2]$_DFFE_PP_/D,0.268,0.298,-0.030
u_sequencer/u_estimates/g_bank[0].estimate[14]$_DFFE_PN0P_/D,0.159,0.298,-0.139
u_sequencer/u_cordic/g_iteration[0].next_x[22]$_DFF_P_/D,0.355,0.299,0.057
u_sequencer/hyp_freq[20]$_DFFE_PP_/D,0.291,0.301,-0.010
u_sequencer/hyp_freq[5]$_DFFE_PP_/D,0.297,0.303,-0.006
u_sequencer/hyp_freq[11]$_DFFE_PP_/D,0.308,0.304,0.004
u_sequencer/hyp_freq[28]$_DFFE_PP_/D,0.268,0.305,-0.037
g_lane[1].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.239,0.305,-0.066
g_lane[2].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.254,0.305,-0.051
u_sequencer/last_slot[6]$_DFFE_PN0P_/D,0.292,0.310,-0.018
u_sequencer/u_estimates/g_bank[1].estimate[0]$_DFFE_PN0P_/D,0.299,0.310,-0.011
g_lane[3].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.283,0.311,-0.028
u_sequencer/hyp_freq[25]$_DFFE_PP_/D,0.292,0.311,-0.020
u_sequencer/hyp_freq[16]$_DFFE_PP_/D,0.302,0.312,-0.011
g_lane[2].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.178,0.312,-0.134
u_sequencer/hyp_freq[1]$_DFFE_PP_/D,0.310,0.316,-0.007
u_sequencer/hyp_freq[17]$_DFFE_PP_/D,0.303,0.317,-0.014
u_sequencer/hyp_freq[42]$_DFFE_PP_/D,0.358,0.317,0.040
g_lane[3].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.329,0.318,0.011
g_lane[3].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.299,0.318,-0.018
u_sequencer/u_cordic/g_iteration[1].next_x[22]$_DFF_P_/D,0.260,0.319,-0.060
g_lane[2].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.210,0.320,-0.110
u_sequencer/hyp_freq[29]$_DFFE_PP_/D,0.267,0.321,-0.054
g_lane[3].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.286,0.325,-0.038
u_sequencer/hyp_freq[14]$_DFFE_PP_/D,0.310,0.326,-0.017
g_lane[3].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.303,0.326,-0.023
g_lane[1].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.258,0.328,-0.071
g_lane[1].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.251,0.329,-0.078
g_lane[1].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.223,0.330,-0.107
u_sequencer/hyp_freq[0]$_DFFE_PP_/D,0.318,0.333,-0.016
g_lane[2].u_lane/u_correlator/q_q[15]$_DFF_P_/D,0.581,0.338,0.243
u_sequencer/hyp_freq[12]$_DFFE_PP_/D,0.335,0.339,-0.004
g_lane[1].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.265,0.340,-0.075
g_lane[0].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.488,0.340,0.148
u_sequencer/hyp_freq[9]$_DFFE_PP_/D,0.339,0.345,-0.006
g_lane[3].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.294,0.346,-0.053
g_lane[1].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.315,0.350,-0.035
g_lane[1].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.412,0.351,0.061
g_lane[1].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.368,0.352,0.016
u_sequencer/hyp_freq[47]$_DFFE_PP_/D,0.348,0.353,-0.004
u_sequencer/u_estimates/g_bank[0].estimate[16]$_DFFE_PN0P_/D,0.278,0.353,-0.075
u_sequencer/last_slot[3]$_DFFE_PN0P_/D,0.315,0.355,-0.041
u_sequencer/hyp_freq[7]$_DFFE_PP_/D,0.351,0.356,-0.005
g_lane[1].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.121,0.361,-0.239
g_lane[3].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.323,0.362,-0.038
u_sequencer/hyp_freq[6]$_DFFE_PP_/D,0.355,0.362,-0.007
g_lane[0].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.250,0.363,-0.113
g_lane[0].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.533,0.363,0.170
g_lane[3].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.370,0.363,0.007
u_sequencer/hyp_freq[13]$_DFFE_PP_/D,0.335,0.364,-0.029
g_lane[0].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.273,0.366,-0.093
g_lane[3].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.277,0.367,-0.091
u_sequencer/u_estimates/g_bank[0].estimate[13]$_DFFE_PN0P_/D,0.305,0.370,-0.065
g_lane[1].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.337,0.372,-0.035
g_lane[2].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.340,0.376,-0.036
u_sequencer/hyp_tap[15]$_DFFE_PP_/D,0.379,0.376,0.003
u_sequencer/hyp_freq[8]$_DFFE_PP_/D,0.370,0.377,-0.007
u_sequencer/hyp_freq[34]$_DFFE_PP_/D,0.431,0.381,0.050
g_lane[2].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.243,0.381,-0.139
u_sequencer/hyp_freq[32]$_DFFE_PP_/D,0.414,0.383,0.031
g_lane[1].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.328,0.384,-0.056
g_lane[0].u_lane/u_farrow_q/product_first[9]$_DFF_P_/D,0.495,0.385,0.110
u_sequencer/u_estimates/g_bank[1].estimate[13]$_DFFE_PN0P_/D,0.331,0.385,-0.054
g_lane[1].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.273,0.387,-0.114
g_lane[2].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.258,0.387,-0.129
u_sequencer/u_estimates/g_bank[0].estimate[1]$_DFFE_PN0P_/D,0.371,0.387,-0.017
g_lane[1].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.390,0.389,0.001
g_lane[2].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.382,0.393,-0.011
g_lane[2].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.258,0.395,-0.137
u_sequencer/u_cordic/g_iteration[1].next_x[21]$_DFF_P_/D,0.276,0.398,-0.122
g_lane[2].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.422,0.399,0.024
g_lane[0].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.347,0.402,-0.055
g_lane[0].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.404,0.403,0.002
u_sequencer/u_estimates/g_bank[0].estimate[18]$_DFFE_PN0P_/D,0.333,0.403,-0.071
g_lane[3].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.362,0.405,-0.043
u_sequencer/u_estimates/g_bank[1].estimate[18]$_DFFE_PN0P_/D,0.325,0.405,-0.080
g_lane[3].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.401,0.405,-0.004
u_sequencer/u_cordic/g_iteration[1].next_x[23]$_DFF_P_/D,0.329,0.410,-0.082
u_sequencer/u_estimates/g_bank[1].estimate[1]$_DFFE_PN0P_/D,0.381,0.411,-0.030
g_lane[0].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.320,0.412,-0.092
u_sequencer/u_estimates/g_bank[0].estimate[22]$_DFFE_PN0P_/D,0.357,0.422,-0.065
g_lane[3].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.430,0.426,0.004
g_lane[3].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.436,0.426,0.010
u_sequencer/u_estimates/g_bank[1].estimate[16]$_DFFE_PN0P_/D,0.363,0.430,-0.067
u_sequencer/last_slot[7]$_DFFE_PN0P_/D,0.363,0.430,-0.067
g_lane[1].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.295,0.433,-0.137
u_sequencer/u_estimates/g_bank[1].estimate[3]$_DFFE_PN0P_/D,0.417,0.433,-0.016
u_sequencer/u_estimates/g_bank[0].estimate[15]$_DFFE_PN0P_/D,0.366,0.434,-0.067
u_sequencer/u_estimates/g_bank[1].estimate[22]$_DFFE_PN0P_/D,0.375,0.435,-0.060
g_lane[2].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.557,0.435,0.122
g_lane[0].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.389,0.437,-0.049
u_sequencer/hyp_tap[14]$_DFFE_PP_/D,0.437,0.440,-0.003
u_sequencer/last_slot[0]$_DFFE_PN0P_/D,0.440,0.443,-0.002
g_lane[2].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.334,0.447,-0.113
u_sequencer/hyp_freq[35]$_DFFE_PP_/D,0.481,0.448,0.033
u_sequencer/hyp_freq[46]$_DFFE_PP_/D,0.472,0.448,0.025
g_lane[0].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.391,0.448,-0.057
u_sequencer/last_slot[5]$_DFFE_PN0P_/D,0.402,0.455,-0.053
g_lane[1].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.401,0.455,-0.054
g_lane[2].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.347,0.455,-0.109
g_lane[1].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.482,0.455,0.027
g_lane[1].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.506,0.457,0.049
u_sequencer/hyp_freq[44]$_DFFE_PP_/D,0.501,0.458,0.043
g_lane[2].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.349,0.458,-0.109
u_sequencer/hyp_tap[7]$_DFFE_PP_/D,0.365,0.463,-0.098
g_lane[1].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.407,0.464,-0.057
g_lane[2].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.263,0.464,-0.201
g_lane[1].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.410,0.465,-0.055
g_lane[2].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.465,0.466,-0.001
g_lane[0].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.354,0.466,-0.112
g_lane[1].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.395,0.469,-0.075
u_sequencer/u_estimates/g_bank[1].estimate[14]$_DFFE_PN0P_/D,0.365,0.470,-0.104
g_lane[1].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.336,0.471,-0.135
g_lane[3].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.426,0.474,-0.048
g_lane[2].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.294,0.476,-0.182
u_sequencer/u_estimates/g_bank[1].estimate[15]$_DFFE_PN0P_/D,0.399,0.479,-0.080
g_lane[2].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.458,0.482,-0.024
g_lane[2].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.371,0.482,-0.111
u_sequencer/last_slot[2]$_DFFE_PN0P_/D,0.497,0.483,0.014
u_sequencer/u_cordic/g_iteration[8].next_x[23]$_DFF_P_/D,0.396,0.483,-0.087
g_lane[2].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.404,0.486,-0.082
g_lane[3].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.474,0.487,-0.013
g_lane[2].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.519,0.487,0.031
g_lane[3].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.583,0.487,0.096
g_lane[2].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.394,0.488,-0.094
u_sequencer/last_slot[4]$_DFFE_PN0P_/D,0.432,0.489,-0.056
u_sequencer/hyp_tap[3]$_DFFE_PP_/D,0.478,0.489,-0.011
g_lane[2].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.410,0.495,-0.085
g_lane[1].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.544,0.502,0.042
g_lane[0].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.447,0.506,-0.059
u_sequencer/u_cordic/g_iteration[1].next_x[19]$_DFF_P_/D,0.388,0.507,-0.119
g_lane[3].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.587,0.507,0.080
g_lane[3].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.534,0.510,0.024
g_lane[2].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.525,0.514,0.011
g_lane[0].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.568,0.517,0.051
u_sequencer/u_estimates/g_bank[0].estimate[19]$_DFFE_PN0P_/D,0.449,0.518,-0.069
u_sequencer/u_estimates/g_bank[0].estimate[3]$_DFFE_PN0P_/D,0.501,0.519,-0.018
g_lane[3].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.476,0.522,-0.046
g_lane[2].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.393,0.522,-0.129
u_sequencer/u_cordic/g_iteration[1].g_rotate.next_y[23]$_DFF_P_/D,0.423,0.523,-0.100
g_lane[0].u_lane/u_correlator/i_i[13]$_DFF_P_/D,0.674,0.527,0.147
g_lane[1].u_lane/u_correlator/i_q[15]$_DFF_P_/D,0.569,0.536,0.032
g_lane[3].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.647,0.539,0.108
g_lane[0].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.560,0.541,0.019
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[18]$_DFF_P_/D,0.565,0.543,0.022
g_lane[3].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.516,0.543,-0.028
g_lane[2].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.615,0.550,0.065
g_lane[0].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.719,0.551,0.168
g_lane[0].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.419,0.551,-0.132
u_sequencer/u_estimates/g_bank[1].estimate[17]$_DFFE_PN0P_/D,0.485,0.553,-0.068
g_lane[3].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.535,0.556,-0.022
g_lane[3].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.475,0.557,-0.081
g_lane[1].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.707,0.557,0.150
g_lane[3].u_lane/u_derotator/soft_i[11]$_DFF_P_/D,0.640,0.560,0.081
u_sequencer/u_estimates/g_bank[0].estimate[17]$_DFFE_PN0P_/D,0.483,0.562,-0.079
g_lane[0].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.500,0.562,-0.063
u_sequencer/hyp_freq[33]$_DFFE_PP_/D,0.586,0.564,0.022
u_sequencer/u_estimates/g_bank[1].estimate[2]$_DFFE_PN0P_/D,0.519,0.564,-0.045
u_sequencer/u_estimates/g_bank[0].estimate[2]$_DFFE_PN0P_/D,0.522,0.565,-0.043
u_sequencer/hyp_tap[13]$_DFFE_PP_/D,0.553,0.571,-0.018
u_sequencer/u_estimates/g_bank[0].estimate[5]$_DFFE_PN0P_/D,0.587,0.571,0.016
u_sequencer/u_estimates/g_bank[1].estimate[20]$_DFFE_PN0P_/D,0.550,0.571,-0.022
g_lane[0].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.622,0.572,0.050
g_lane[3].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.605,0.573,0.032
g_lane[3].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.570,0.578,-0.008
g_lane[1].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.499,0.580,-0.081
g_lane[2].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.443,0.581,-0.138
g_lane[0].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.484,0.582,-0.098
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[19]$_DFF_P_/D,0.575,0.584,-0.008
u_sequencer/hyp_freq[43]$_DFFE_PP_/D,0.577,0.584,-0.007
u_sequencer/last_slot[1]$_DFFE_PN0P_/D,0.597,0.585,0.012
u_sequencer/hyp_tap[6]$_DFFE_PP_/D,0.494,0.586,-0.092
g_lane[2].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.583,0.589,-0.007
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[23]$_DFF_P_/D,0.529,0.591,-0.061
u_sequencer/u_cordic/g_iteration[7].next_x[19]$_DFF_P_/D,0.525,0.593,-0.068
u_sequencer/u_cordic/g_iteration[2].g_rotate.next_y[23]$_DFF_P_/D,0.504,0.595,-0.090
g_lane[1].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.501,0.595,-0.094
u_sequencer/u_cordic/g_iteration[1].next_x[16]$_DFF_P_/D,0.468,0.596,-0.128
u_sequencer/u_estimates/g_bank[1].estimate[24]$_DFFE_PN0P_/D,0.548,0.598,-0.050
u_sequencer/u_estimates/g_bank[0].estimate[20]$_DFFE_PN0P_/D,0.582,0.599,-0.017
g_lane[3].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.566,0.600,-0.034
g_lane[3].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.499,0.600,-0.101
g_lane[0].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.502,0.600,-0.098
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[23]$_DFF_P_/D,0.556,0.601,-0.046
g_lane[2].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.747,0.603,0.144
g_lane[1].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.577,0.604,-0.027
u_sequencer/hyp_tap[11]$_DFFE_PP_/D,0.609,0.609,-0.000
g_lane[0].u_lane/u_farrow_q/product_first[8]$_DFF_P_/D,0.744,0.610,0.134
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[20]$_DFF_P_/D,0.564,0.612,-0.048
g_lane[2].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.545,0.614,-0.069
g_lane[2].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.516,0.618,-0.101
u_sequencer/u_estimates/g_bank[0].estimate[24]$_DFFE_PN0P_/D,0.573,0.619,-0.045
g_lane[3].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.625,0.620,0.005
g_lane[2].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.645,0.625,0.020
g_lane[2].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.605,0.626,-0.021
g_lane[1].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.566,0.630,-0.064
g_lane[1].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.410,0.631,-0.221
g_lane[1].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.556,0.639,-0.083
u_sequencer/u_estimates/g_bank[0].estimate[23]$_DFFE_PN0P_/D,0.622,0.639,-0.018
u_sequencer/hyp_tap[10]$_DFFE_PP_/D,0.630,0.640,-0.009
g_lane[0].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.660,0.642,0.018
g_lane[3].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.668,0.644,0.023
u_sequencer/hyp_freq[45]$_DFFE_PP_/D,0.684,0.645,0.039
g_lane[0].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.597,0.646,-0.049
g_lane[1].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.586,0.648,-0.062
g_lane[1].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.568,0.649,-0.081
g_lane[1].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.576,0.651,-0.075
u_sequencer/u_estimates/g_bank[0].estimate[4]$_DFFE_PN0P_/D,0.695,0.651,0.044
g_lane[3].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.631,0.653,-0.022
u_sequencer/u_cordic/g_iteration[5].next_x[17]$_DFF_P_/D,0.725,0.654,0.071
g_lane[1].u_lane/u_farrow_q/c3[7]$_DFF_P_/D,0.776,0.655,0.122
g_lane[2].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.876,0.656,0.220
g_lane[0].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.785,0.656,0.129
g_lane[3].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,0.598,0.656,-0.059
u_sequencer/u_estimates/g_bank[0].estimate[21]$_DFFE_PN0P_/D,0.618,0.656,-0.038
g_lane[0].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.623,0.660,-0.037
g_lane[1].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.510,0.662,-0.152
u_sequencer/u_estimates/g_bank[1].estimate[19]$_DFFE_PN0P_/D,0.634,0.664,-0.030
g_lane[0].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.625,0.665,-0.040
u_sequencer/u_estimates/g_bank[1].estimate[5]$_DFFE_PN0P_/D,0.682,0.665,0.017
u_sequencer/u_cordic/g_iteration[5].next_x[22]$_DFF_P_/D,0.547,0.665,-0.119
g_lane[3].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.614,0.670,-0.056
g_lane[3].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.605,0.670,-0.065
u_sequencer/u_estimates/g_bank[1].estimate[23]$_DFFE_PN0P_/D,0.646,0.672,-0.025
g_lane[1].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.703,0.673,0.030
g_lane[0].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.657,0.675,-0.017
g_lane[2].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.745,0.677,0.068
u_sequencer/hyp_freq[36]$_DFFE_PP_/D,0.649,0.678,-0.029
g_lane[1].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.707,0.681,0.026
g_lane[2].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.661,0.681,-0.020
u_sequencer/u_estimates/g_bank[1].estimate[21]$_DFFE_PN0P_/D,0.651,0.682,-0.030
u_sequencer/hyp_tap[0]$_DFFE_PP_/D,0.644,0.685,-0.041
g_lane[0].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.567,0.695,-0.128
g_lane[3].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.750,0.695,0.055
u_sequencer/u_cordic/g_iteration[3].g_rotate.next_y[22]$_DFF_P_/D,0.648,0.702,-0.054
g_lane[1].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.588,0.705,-0.117
u_sequencer/u_cordic/g_iteration[2].next_x[20]$_DFF_P_/D,0.706,0.708,-0.002
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[21]$_DFF_P_/D,0.688,0.711,-0.024
g_lane[0].u_lane/u_farrow_q/product_second[10]$_DFF_P_/D,0.739,0.714,0.025
g_lane[2].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.702,0.717,-0.016
g_lane[2].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.592,0.718,-0.126
u_sequencer/u_estimates/g_bank[1].estimate[4]$_DFFE_PN0P_/D,0.760,0.722,0.038
g_lane[3].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.715,0.722,-0.007
u_sequencer/u_cordic/g_iteration[3].next_x[23]$_DFF_P_/D,0.800,0.726,0.074
g_lane[2].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.592,0.726,-0.134
g_lane[2].u_lane/u_farrow_q/product_second[10]$_DFF_P_/D,0.713,0.728,-0.015
g_lane[0].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,0.671,0.731,-0.060
g_lane[2].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.684,0.735,-0.051
u_sequencer/hyp_freq[38]$_DFFE_PP_/D,0.707,0.736,-0.030
g_lane[1].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.688,0.737,-0.049
u_sequencer/hyp_freq[37]$_DFFE_PP_/D,0.714,0.740,-0.025
g_lane[3].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.721,0.740,-0.019
g_lane[3].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.745,0.741,0.004
g_lane[0].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.802,0.748,0.054
g_lane[3].u_lane/u_derotator/q_cosine[14]$_DFF_P_/D,0.813,0.749,0.064
u_sequencer/hyp_tap[1]$_DFFE_PP_/D,0.726,0.751,-0.025
u_sequencer/hyp_freq[51]$_DFFE_PP_/D,0.866,0.753,0.113
u_sequencer/u_cordic/g_iteration[3].next_x[20]$_DFF_P_/D,0.800,0.753,0.047
g_lane[1].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.853,0.759,0.094
u_sequencer/u_cordic/g_iteration[7].next_x[23]$_DFF_P_/D,0.702,0.762,-0.060
g_lane[1].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.744,0.762,-0.018
g_lane[1].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.772,0.763,0.009
g_lane[0].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.624,0.763,-0.139
g_lane[0].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.707,0.764,-0.057
u_sequencer/hyp_freq[50]$_DFFE_PP_/D,0.795,0.766,0.029
g_lane[0].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.640,0.766,-0.126
u_sequencer/u_estimates/g_bank[0].estimate[7]$_DFFE_PN0P_/D,0.755,0.768,-0.013
u_sequencer/u_cordic/g_iteration[5].next_x[20]$_DFF_P_/D,0.687,0.771,-0.084
g_lane[2].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.854,0.782,0.072
u_sequencer/u_estimates/g_bank[0].estimate[6]$_DFFE_PN0P_/D,0.786,0.782,0.004
g_lane[1].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.638,0.783,-0.145
u_sequencer/hyp_freq[48]$_DFFE_PP_/D,0.863,0.784,0.078
u_sequencer/u_cordic/g_iteration[8].next_x[21]$_DFF_P_/D,0.674,0.786,-0.112
g_lane[2].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.756,0.786,-0.031
u_sequencer/u_cordic/g_iteration[5].next_x[21]$_DFF_P_/D,0.628,0.787,-0.159
u_sequencer/hyp_freq[49]$_DFFE_PP_/D,0.883,0.790,0.093
u_sequencer/u_cordic/g_iteration[7].next_x[22]$_DFF_P_/D,0.746,0.791,-0.045
g_lane[2].u_lane/u_farrow_q/product_first[8]$_DFF_P_/D,0.866,0.794,0.072
u_sequencer/u_cordic/g_iteration[5].g_rotate.next_y[20]$_DFF_P_/D,0.730,0.798,-0.067
g_lane[3].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.704,0.799,-0.095
g_lane[1].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.853,0.803,0.050
u_sequencer/u_cordic/g_iteration[7].next_x[20]$_DFF_P_/D,0.760,0.803,-0.043
g_lane[2].u_lane/u_correlator/i_i[13]$_DFF_P_/D,0.840,0.807,0.033
u_sequencer/u_cordic/g_iteration[7].next_x[21]$_DFF_P_/D,0.757,0.808,-0.051
g_lane[3].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.807,0.811,-0.004
g_lane[2].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.807,0.813,-0.005
g_lane[1].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.692,0.814,-0.122
u_sequencer/u_cordic/g_iteration[5].g_rotate.next_y[22]$_DFF_P_/D,0.768,0.814,-0.047
g_lane[0].u_lane/u_correlator/sum_i[24]$_DFFE_PP_/D,0.698,0.815,-0.117
g_lane[1].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.738,0.820,-0.082
g_lane[0].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.659,0.821,-0.162
g_lane[0].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.706,0.824,-0.118
g_lane[0].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,0.759,0.824,-0.065
u_sequencer/hyp_freq[39]$_DFFE_PP_/D,0.834,0.825,0.010
g_lane[0].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.844,0.825,0.019
g_lane[0].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.848,0.832,0.016
g_lane[3].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.891,0.832,0.058
u_sequencer/u_cordic/g_iteration[8].next_x[14]$_DFF_P_/D,0.813,0.834,-0.021
g_lane[3].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.891,0.835,0.056
u_sequencer/u_cordic/g_iteration[8].next_x[20]$_DFF_P_/D,0.742,0.838,-0.096
u_sequencer/u_cordic/g_iteration[1].g_rotate.next_y[22]$_DFF_P_/D,0.690,0.840,-0.150
g_lane[2].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.886,0.846,0.039
u_sequencer/u_estimates/g_bank[1].estimate[7]$_DFFE_PN0P_/D,0.839,0.848,-0.009
u_sequencer/u_estimates/g_bank[1].estimate[6]$_DFFE_PN0P_/D,0.858,0.849,0.009
g_lane[2].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.846,0.849,-0.004
u_sequencer/u_cordic/g_iteration[3].next_x[22]$_DFF_P_/D,0.935,0.850,0.085
g_lane[0].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.787,0.854,-0.068
g_lane[1].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.866,0.856,0.010
g_lane[1].u_lane/u_correlator/sum_i[24]$_DFFE_PP_/D,0.816,0.857,-0.040
g_lane[0].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.777,0.857,-0.080
g_lane[2].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.808,0.868,-0.060
g_lane[1].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.894,0.868,0.026
u_sequencer/hyp_freq[40]$_DFFE_PP_/D,0.865,0.871,-0.006
g_lane[3].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.868,0.876,-0.007
u_sequencer/hyp_freq[41]$_DFFE_PP_/D,0.873,0.877,-0.004
g_lane[3].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.974,0.880,0.094
g_lane[0].u_lane/u_correlator/q_q[15]$_DFF_P_/D,1.021,0.882,0.139
g_lane[3].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.964,0.884,0.081
g_lane[0].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.814,0.885,-0.072
g_lane[1].u_lane/u_correlator/q_q[15]$_DFF_P_/D,0.801,0.886,-0.086
u_sequencer/u_cordic/g_iteration[10].g_rotate.next_y[23]$_DFF_P_/D,0.916,0.888,0.029
g_lane[3].u_lane/u_farrow_q/product_third[9]$_DFF_P_/D,0.835,0.890,-0.055
g_lane[1].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.839,0.890,-0.051
g_lane[1].u_lane/u_farrow_i/product_third[9]$_DFF_P_/D,0.800,0.899,-0.098
u_sequencer/u_cordic/g_iteration[5].next_x[23]$_DFF_P_/D,0.878,0.903,-0.025
u_sequencer/u_cordic/g_iteration[2].g_rotate.next_y[20]$_DFF_P_/D,0.794,0.908,-0.114
g_lane[2].u_lane/u_farrow_i/product_first[8]$_DFF_P_/D,1.025,0.910,0.116
g_lane[0].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.865,0.911,-0.046
u_sequencer/hyp_tap[5]$_DFFE_PP_/D,0.813,0.912,-0.098
g_lane[1].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.782,0.913,-0.131
u_sequencer/u_cordic/g_iteration[6].next_x[22]$_DFF_P_/D,1.022,0.914,0.107
u_sequencer/u_cordic/g_iteration[3].g_rotate.next_y[23]$_DFF_P_/D,0.963,0.922,0.041
g_lane[3].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.903,0.923,-0.020
u_sequencer/u_cordic/g_iteration[7].next_x[14]$_DFF_P_/D,0.872,0.926,-0.054
g_lane[0].u_lane/u_derotator/soft_i[11]$_DFF_P_/D,0.847,0.935,-0.088
g_lane[2].u_lane/u_correlator/q_q[16]$_DFF_P_/D,1.093,0.942,0.151
g_lane[2].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.873,0.942,-0.069
g_lane[2].u_lane/u_farrow_q/c3[7]$_DFF_P_/D,0.922,0.942,-0.021
u_sequencer/u_cordic/g_iteration[10].g_rotate.next_y[22]$_DFF_P_/D,0.907,0.944,-0.037
g_lane[3].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.942,0.945,-0.003
g_lane[2].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.882,0.946,-0.064
g_lane[0].u_lane/u_correlator/q_q[16]$_DFF_P_/D,1.067,0.946,0.120
g_lane[3].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.993,0.946,0.047
u_sequencer/hyp_freq[15]$_DFFE_PP_/D,0.948,0.946,0.002
g_lane[0].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.932,0.951,-0.018
g_lane[2].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.970,0.951,0.019
u_output_stage/storage[0][14]$_DFFE_PP_/DE,1.004,0.952,0.052
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[21]$_DFF_P_/D,0.886,0.954,-0.068
g_lane[3].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.984,0.961,0.024
u_sequencer/u_cordic/g_iteration[7].g_rotate.next_y[21]$_DFF_P_/D,1.025,0.967,0.057
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[16]$_DFF_P_/D,1.011,0.972,0.040
u_sequencer/u_cordic/g_iteration[7].g_rotate.next_y[19]$_DFF_P_/D,0.983,0.973,0.010
g_lane[0].u_lane/u_correlator/q_i[16]$_DFF_P_/D,1.065,0.974,0.091
u_sequencer/u_cordic/g_iteration[8].next_x[19]$_DFF_P_/D,0.902,0.982,-0.080
u_sequencer/u_cordic/g_iteration[7].next_x[18]$_DFF_P_/D,0.914,0.982,-0.068
g_lane[2].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.963,0.985,-0.022
g_lane[3].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,0.977,0.991,-0.014
g_lane[3].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.934,0.996,-0.062
g_lane[0].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.938,0.996,-0.058
g_lane[3].u_lane/u_derotator/soft_q[10]$_DFF_P_/D,0.950,1.000,-0.049
g_lane[3].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,1.038,1.000,0.038
scan_out[7],1.058,1.001,0.057
g_lane[0].u_lane/u_farrow_i/product_first[8]$_DFF_P_/D,1.060,1.004,0.056
g_lane[3].u_lane/u_correlator/i_i[13]$_DFF_P_/D,1.009,1.006,0.004
u_output_stage/storage[0][11]$_DFFE_PP_/DE,1.036,1.006,0.030
g_lane[1].u_lane/u_correlator/i_q[14]$_DFF_P_/D,1.041,1.010,0.031
g_lane[1].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.908,1.013,-0.105
u_output_stage/storage[0][23]$_DFFE_PP_/DE,1.056,1.018,0.039
g_lane[3].u_lane/u_correlator/q_q[17]$_DFF_P_/D,1.116,1.020,0.096
g_lane[0].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.925,1.022,-0.097
u_sequencer/u_cordic/g_iteration[3].next_x[21]$_DFF_P_/D,1.167,1.023,0.144
u_sequencer/hyp_tap[9]$_DFFE_PP_/D,1.012,1.025,-0.013
g_lane[1].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.947,1.027,-0.080
u_output_stage/storage[0][1]$_DFFE_PP_/DE,1.070,1.028,0.042
u_sequencer/u_cordic/g_iteration[8].g_rotate.next_y[22]$_DFF_P_/D,0.863,1.029,-0.166
g_lane[2].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.952,1.033,-0.081
u_output_stage/storage[0][12]$_DFFE_PP_/DE,1.067,1.034,0.032
u_sequencer/u_cordic/g_iteration[8].next_x[18]$_DFF_P_/D,0.943,1.039,-0.096
u_output_stage/storage[0][22]$_DFFE_PP_/DE,1.056,1.039,0.018
u_sequencer/u_cordic/g_iteration[1].next_x[17]$_DFF_P_/D,0.906,1.039,-0.134
u_output_stage/storage[0][17]$_DFFE_PP_/DE,1.073,1.041,0.032
u_output_stage/storage[0][16]$_DFFE_PP_/DE,1.050,1.042,0.009
u_output_stage/storage[0][10]$_DFFE_PP_/DE,1.051,1.042,0.009
g_lane[2].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,1.015,1.044,-0.028
u_output_stage/storage[12][14]$_DFFE_PP_/DE,1.083,1.044,0.039
u_output_stage/storage[0][18]$_DFFE_PP_/DE,1.056,1.047,0.009
u_sequencer/hyp_mu[6]$_DFFE_PP_/D,1.013,1.050,-0.037
u_sequencer/hyp_freq[58]$_DFFE_PP_/D,1.223,1.052,0.171
g_lane[1].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.858,1.052,-0.194
u_sequencer/u_cordic/g_iteration[6].next_x[16]$_DFF_P_/D,1.084,1.053,0.031
g_lane[0].u_lane/u_correlator/i_q[15]$_DFF_P_/D,1.106,1.054,0.052
u_output_stage/storage[0][20]$_DFFE_PP_/DE,1.063,1.055,0.009
g_lane[1].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,0.994,1.055,-0.062
