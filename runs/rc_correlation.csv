endpoint,global_route_slack_ns,extracted_slack_ns,difference_ns
g_lane[0].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,-0.068,-0.073,0.005
g_lane[3].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.099,-0.005,0.104
g_lane[0].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.082,0.027,0.056
g_lane[0].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.068,0.037,0.032
g_lane[2].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,-0.016,0.045,-0.062
g_lane[0].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,-0.018,0.054,-0.072
g_lane[1].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.176,0.057,0.119
g_lane[0].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.177,0.076,0.101
g_lane[2].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.153,0.078,0.074
g_lane[2].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.095,0.081,0.014
g_lane[0].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.051,0.084,-0.034
g_lane[3].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.189,0.091,0.098
g_lane[0].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.105,0.093,0.012
g_lane[0].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.185,0.095,0.091
g_lane[2].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.106,0.099,0.007
g_lane[2].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.161,0.107,0.054
g_lane[0].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.149,0.111,0.038
g_lane[0].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.078,0.112,-0.034
g_lane[1].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.063,0.113,-0.050
g_lane[3].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.198,0.117,0.082
g_lane[3].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,0.097,0.118,-0.021
g_lane[0].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.165,0.123,0.042
g_lane[3].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.130,0.124,0.006
g_lane[1].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.129,0.127,0.002
g_lane[1].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.147,0.128,0.019
g_lane[2].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.140,0.129,0.012
g_lane[3].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.070,0.139,-0.069
g_lane[0].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.083,0.144,-0.060
g_lane[3].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.166,0.146,0.020
g_lane[0].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.158,0.147,0.011
g_lane[3].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.190,0.147,0.043
g_lane[0].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.209,0.157,0.052
g_lane[1].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,0.135,0.162,-0.027
g_lane[0].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.269,0.165,0.104
g_lane[2].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.107,0.166,-0.059
g_lane[2].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.173,0.173,0.001
u_sequencer/u_estimates/g_bank[1].estimate[12]$_DFFE_PN0P_/D,0.213,0.176,0.037
g_lane[1].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.192,0.179,0.013
g_lane[3].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.159,0.179,-0.020
g_lane[0].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.181,0.180,0.002
g_lane[3].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.203,0.180,0.023
g_lane[2].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.146,0.185,-0.038
g_lane[0].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.209,0.193,0.016
g_lane[1].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.307,0.196,0.111
u_sequencer/last_slot[8]$_DFFE_PN0P_/D,0.183,0.196,-0.014
g_lane[2].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.253,0.197,0.056
u_sequencer/hyp_freq[10]$_DFFE_PP_/D,0.208,0.204,0.004
g_lane[3].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.246,0.208,0.038
g_lane[3].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.084,0.209,-0.125
g_lane[2].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.075,0.210,-0.136
g_lane[2].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.128,0.212,-0.085
g_lane[0].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.326,0.214,0.112
u_sequencer/last_slot[10]$_DFFE_PN0P_/D,0.224,0.214,0.009
g_lane[1].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.163,0.217,-0.054
g_lane[3].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.304,0.219,0.085
g_lane[3].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.246,0.219,0.027
g_lane[3].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.144,0.219,-0.075
g_lane[2].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.271,0.220,0.052
g_lane[2].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.241,0.224,0.018
g_lane[3].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.129,0.225,-0.096
u_sequencer/u_estimates/g_bank[1].estimate[10]$_DFFE_PN0P_/D,0.244,0.229,0.014
u_sequencer/last_slot[9]$_DFFE_PN0P_/D,0.254,0.230,0.024
g_lane[3].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.271,0.230,0.040
g_lane[0].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.334,0.235,0.099
g_lane[2].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.269,0.240,0.029
g_lane[1].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.150,0.241,-0.091
g_lane[1].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.245,0.243,0.002
g_lane[2].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.179,0.244,-0.065
u_sequencer/hyp_freq[5]$_DFFE_PP_/D,0.253,0.245,0.008
u_sequencer/u_estimates/g_bank[0].estimate[10]$_DFFE_PN0P_/D,0.258,0.245,0.012
u_sequencer/hyp_freq[11]$_DFFE_PP_/D,0.264,0.248,0.016
g_lane[3].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.201,0.248,-0.047
g_lane[1].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.307,0.254,0.053
u_sequencer/u_estimates/g_bank[0].estimate[11]$_DFFE_PN0P_/D,0.246,0.255,-0.009
g_lane[3].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.240,0.256,-0.016
g_lane[0].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.368,0.257,0.111
u_sequencer/hyp_freq[1]$_DFFE_PP_/D,0.265,0.261,0.004
u_sequencer/last_slot[6]$_DFFE_PN0P_/D,0.242,0.262,-0.020
g_lane[0].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.164,0.262,-0.099
g_lane[1].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.235,0.264,-0.028
g_lane[1].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.321,0.264,0.057
g_lane[2].u_lane/u_farrow_q/product_first[9]$_DFF_P_/D,0.405,0.264,0.140
g_lane[1].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.219,0.265,-0.047
u_sequencer/hyp_freq[14]$_DFFE_PP_/D,0.265,0.268,-0.003
g_lane[0].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.233,0.268,-0.035
g_lane[0].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.170,0.269,-0.099
g_lane[2].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.102,0.273,-0.170
u_sequencer/u_estimates/g_bank[0].estimate[0]$_DFFE_PN0P_/D,0.256,0.273,-0.016
g_lane[3].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.292,0.274,0.019
g_lane[3].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.311,0.275,0.036
g_lane[2].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.280,0.276,0.004
u_sequencer/hyp_freq[0]$_DFFE_PP_/D,0.273,0.276,-0.003
u_sequencer/hyp_freq[12]$_DFFE_PP_/D,0.290,0.277,0.013
u_sequencer/u_estimates/g_bank[1].estimate[11]$_DFFE_PN0P_/D,0.278,0.283,-0.005
g_lane[0].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.138,0.287,-0.149
u_sequencer/hyp_freq[9]$_DFFE_PP_/D,0.294,0.288,0.006
g_lane[0].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.229,0.288,-0.059
u_sequencer/u_estimates/g_bank[1].estimate[14]$_DFFE_PN0P_/D,0.274,0.289,-0.015
g_lane[1].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.253,0.291,-0.038
u_sequencer/hyp_freq[42]$_DFFE_PP_/D,0.354,0.293,0.061
g_lane[2].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.197,0.294,-0.098
g_lane[0].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.259,0.296,-0.037
u_sequencer/hyp_freq[13]$_DFFE_PP_/D,0.298,0.299,-0.001
u_sequencer/hyp_freq[7]$_DFFE_PP_/D,0.307,0.300,0.006
g_lane[3].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.315,0.303,0.012
u_sequencer/hyp_freq[6]$_DFFE_PP_/D,0.310,0.304,0.007
g_lane[3].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.315,0.305,0.010
g_lane[1].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.220,0.306,-0.085
g_lane[0].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.255,0.308,-0.052
g_lane[3].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.329,0.309,0.020
g_lane[0].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.321,0.310,0.011
g_lane[0].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.253,0.310,-0.057
g_lane[2].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.255,0.312,-0.056
g_lane[1].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.268,0.312,-0.045
g_lane[0].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.249,0.316,-0.067
u_sequencer/hyp_freq[8]$_DFFE_PP_/D,0.325,0.317,0.008
g_lane[1].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.263,0.319,-0.056
u_sequencer/hyp_freq[47]$_DFFE_PP_/D,0.342,0.324,0.018
g_lane[3].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.371,0.325,0.047
g_lane[1].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.228,0.328,-0.099
u_sequencer/u_estimates/g_bank[0].estimate[14]$_DFFE_PN0P_/D,0.256,0.331,-0.076
g_lane[1].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.293,0.332,-0.039
g_lane[1].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.259,0.335,-0.076
u_sequencer/u_estimates/g_bank[0].estimate[12]$_DFFE_PN0P_/D,0.335,0.335,-0.001
g_lane[3].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.307,0.336,-0.028
u_sequencer/u_estimates/g_bank[1].estimate[0]$_DFFE_PN0P_/D,0.306,0.337,-0.030
u_sequencer/u_estimates/g_bank[0].estimate[19]$_DFFE_PN0P_/D,0.365,0.337,0.028
u_sequencer/last_slot[3]$_DFFE_PN0P_/D,0.283,0.337,-0.054
g_lane[0].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.232,0.344,-0.112
u_sequencer/u_cordic/g_iteration[0].next_x[22]$_DFF_P_/D,0.345,0.346,-0.001
g_lane[1].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.288,0.347,-0.059
g_lane[1].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.292,0.349,-0.057
g_lane[1].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.156,0.352,-0.196
g_lane[1].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.365,0.355,0.009
g_lane[3].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.290,0.356,-0.065
g_lane[0].u_lane/u_farrow_q/product_first[9]$_DFF_P_/D,0.523,0.356,0.167
u_sequencer/hyp_tap[15]$_DFFE_PP_/D,0.379,0.356,0.023
u_sequencer/hyp_tap[2]$_DFFE_PP_/D,0.311,0.357,-0.046
g_lane[3].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.441,0.362,0.079
g_lane[0].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.286,0.364,-0.078
u_sequencer/hyp_freq[4]$_DFFE_PP_/D,0.374,0.368,0.006
u_sequencer/hyp_freq[26]$_DFFE_PP_/D,0.411,0.368,0.042
u_sequencer/u_cordic/g_iteration[8].next_x[22]$_DFF_P_/D,0.215,0.370,-0.155
u_sequencer/hyp_freq[32]$_DFFE_PP_/D,0.410,0.370,0.040
u_sequencer/hyp_freq[3]$_DFFE_PP_/D,0.380,0.371,0.010
u_sequencer/hyp_freq[19]$_DFFE_PP_/D,0.440,0.371,0.070
g_lane[2].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.387,0.371,0.016
g_lane[3].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.278,0.371,-0.093
g_lane[1].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.333,0.372,-0.039
g_lane[3].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.402,0.373,0.029
g_lane[1].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.363,0.373,-0.010
u_sequencer/hyp_freq[34]$_DFFE_PP_/D,0.427,0.373,0.054
g_lane[3].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.320,0.374,-0.054
g_lane[1].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.324,0.377,-0.053
u_sequencer/u_estimates/g_bank[1].estimate[17]$_DFFE_PN0P_/D,0.400,0.379,0.021
u_sequencer/u_estimates/g_bank[0].estimate[17]$_DFFE_PN0P_/D,0.399,0.387,0.012
u_sequencer/u_estimates/g_bank[1].estimate[20]$_DFFE_PN0P_/D,0.458,0.389,0.069
u_sequencer/hyp_freq[2]$_DFFE_PP_/D,0.405,0.390,0.015
g_lane[2].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.389,0.391,-0.002
u_sequencer/u_cordic/g_iteration[1].next_x[22]$_DFF_P_/D,0.249,0.394,-0.145
g_lane[3].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.361,0.394,-0.034
g_lane[0].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.273,0.399,-0.126
u_sequencer/hyp_freq[22]$_DFFE_PP_/D,0.460,0.399,0.061
u_sequencer/hyp_freq[30]$_DFFE_PP_/D,0.440,0.399,0.041
u_sequencer/u_estimates/g_bank[1].estimate[13]$_DFFE_PN0P_/D,0.440,0.399,0.041
g_lane[2].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.290,0.400,-0.110
u_sequencer/last_slot[7]$_DFFE_PN0P_/D,0.331,0.400,-0.069
u_sequencer/u_estimates/g_bank[0].estimate[16]$_DFFE_PN0P_/D,0.374,0.401,-0.027
u_sequencer/hyp_freq[27]$_DFFE_PP_/D,0.445,0.403,0.042
u_sequencer/hyp_freq[18]$_DFFE_PP_/D,0.434,0.407,0.027
g_lane[2].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.269,0.407,-0.138
u_sequencer/u_estimates/g_bank[0].estimate[1]$_DFFE_PN0P_/D,0.389,0.409,-0.020
g_lane[2].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.284,0.409,-0.125
g_lane[1].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.368,0.410,-0.042
g_lane[3].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.431,0.412,0.018
u_sequencer/last_slot[0]$_DFFE_PN0P_/D,0.389,0.414,-0.025
g_lane[2].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.265,0.414,-0.149
g_lane[1].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.381,0.418,-0.038
g_lane[1].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.320,0.420,-0.099
u_sequencer/u_estimates/g_bank[0].estimate[13]$_DFFE_PN0P_/D,0.413,0.421,-0.007
u_sequencer/hyp_freq[23]$_DFFE_PP_/D,0.482,0.421,0.060
u_sequencer/u_estimates/g_bank[1].estimate[24]$_DFFE_PN0P_/D,0.456,0.423,0.034
u_sequencer/hyp_freq[29]$_DFFE_PP_/D,0.485,0.423,0.063
u_sequencer/u_estimates/g_bank[0].estimate[20]$_DFFE_PN0P_/D,0.491,0.424,0.067
g_lane[2].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.290,0.425,-0.135
u_sequencer/hyp_tap[14]$_DFFE_PP_/D,0.437,0.427,0.011
u_sequencer/hyp_freq[46]$_DFFE_PP_/D,0.469,0.428,0.041
u_sequencer/u_estimates/g_bank[1].estimate[1]$_DFFE_PN0P_/D,0.401,0.428,-0.027
g_lane[1].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.428,0.428,0.000
u_sequencer/hyp_freq[35]$_DFFE_PP_/D,0.462,0.429,0.032
u_sequencer/u_estimates/g_bank[0].estimate[21]$_DFFE_PN0P_/D,0.527,0.430,0.097
u_sequencer/hyp_freq[24]$_DFFE_PP_/D,0.489,0.431,0.058
g_lane[1].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.456,0.431,0.025
g_lane[2].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.267,0.432,-0.166
g_lane[3].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.539,0.434,0.105
u_sequencer/hyp_freq[28]$_DFFE_PP_/D,0.491,0.434,0.057
u_sequencer/hyp_tap[7]$_DFFE_PP_/D,0.368,0.436,-0.068
g_lane[2].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.329,0.439,-0.110
u_sequencer/u_estimates/g_bank[0].estimate[24]$_DFFE_PN0P_/D,0.482,0.440,0.042
u_sequencer/hyp_freq[20]$_DFFE_PP_/D,0.510,0.440,0.070
u_sequencer/hyp_freq[44]$_DFFE_PP_/D,0.497,0.443,0.055
u_sequencer/hyp_freq[21]$_DFFE_PP_/D,0.506,0.443,0.063
g_lane[1].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.483,0.443,0.040
u_sequencer/u_cordic/g_iteration[1].next_x[21]$_DFF_P_/D,0.266,0.444,-0.178
u_sequencer/u_estimates/g_bank[1].estimate[18]$_DFFE_PN0P_/D,0.434,0.445,-0.011
u_sequencer/u_estimates/g_bank[0].estimate[18]$_DFFE_PN0P_/D,0.441,0.448,-0.007
u_sequencer/u_estimates/g_bank[1].estimate[3]$_DFFE_PN0P_/D,0.423,0.449,-0.026
g_lane[0].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.409,0.449,-0.040
g_lane[0].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.353,0.451,-0.098
g_lane[2].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.463,0.452,0.010
u_sequencer/last_slot[5]$_DFFE_PN0P_/D,0.379,0.452,-0.074
g_lane[3].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.474,0.454,0.020
u_sequencer/last_slot[2]$_DFFE_PN0P_/D,0.456,0.456,0.000
g_lane[1].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.404,0.456,-0.051
u_sequencer/hyp_freq[16]$_DFFE_PP_/D,0.520,0.456,0.064
u_sequencer/hyp_freq[25]$_DFFE_PP_/D,0.517,0.456,0.061
g_lane[0].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.321,0.458,-0.137
u_sequencer/hyp_freq[17]$_DFFE_PP_/D,0.521,0.459,0.062
u_sequencer/u_estimates/g_bank[0].estimate[23]$_DFFE_PN0P_/D,0.530,0.461,0.070
g_lane[1].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.410,0.462,-0.052
g_lane[2].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.446,0.468,-0.021
u_sequencer/u_estimates/g_bank[1].estimate[16]$_DFFE_PN0P_/D,0.459,0.469,-0.010
g_lane[3].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.571,0.476,0.095
u_sequencer/last_slot[4]$_DFFE_PN0P_/D,0.409,0.476,-0.067
g_lane[1].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.394,0.476,-0.082
g_lane[2].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.298,0.478,-0.180
u_sequencer/u_estimates/g_bank[0].estimate[22]$_DFFE_PN0P_/D,0.465,0.479,-0.015
g_lane[3].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.428,0.480,-0.051
g_lane[2].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.524,0.482,0.042
u_sequencer/u_estimates/g_bank[0].estimate[15]$_DFFE_PN0P_/D,0.463,0.482,-0.020
g_lane[1].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.447,0.483,-0.036
u_sequencer/u_estimates/g_bank[1].estimate[19]$_DFFE_PN0P_/D,0.542,0.483,0.059
g_lane[1].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.301,0.485,-0.184
u_sequencer/u_cordic/g_iteration[1].next_x[23]$_DFF_P_/D,0.319,0.486,-0.168
g_lane[2].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.386,0.487,-0.101
g_lane[0].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.463,0.491,-0.028
g_lane[2].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.391,0.491,-0.100
u_sequencer/u_estimates/g_bank[1].estimate[22]$_DFFE_PN0P_/D,0.482,0.491,-0.009
u_sequencer/u_estimates/g_bank[1].estimate[23]$_DFFE_PN0P_/D,0.555,0.493,0.062
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[18]$_DFF_P_/D,0.565,0.494,0.071
u_sequencer/u_estimates/g_bank[1].estimate[21]$_DFFE_PN0P_/D,0.560,0.496,0.064
g_lane[3].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.475,0.499,-0.023
g_lane[0].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.430,0.499,-0.070
g_lane[3].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.534,0.501,0.033
u_sequencer/last_slot[1]$_DFFE_PN0P_/D,0.554,0.507,0.047
g_lane[3].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.516,0.515,0.000
g_lane[0].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.618,0.517,0.101
u_sequencer/u_cordic/g_iteration[1].next_x[19]$_DFF_P_/D,0.378,0.521,-0.143
g_lane[0].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.609,0.521,0.088
g_lane[1].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.520,0.522,-0.002
g_lane[3].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.572,0.525,0.047
g_lane[2].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.375,0.525,-0.150
g_lane[2].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.517,0.526,-0.009
u_sequencer/u_estimates/g_bank[1].estimate[15]$_DFFE_PN0P_/D,0.495,0.527,-0.031
g_lane[0].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.508,0.529,-0.021
g_lane[0].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.557,0.535,0.022
g_lane[2].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.567,0.537,0.030
g_lane[0].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.627,0.538,0.089
g_lane[3].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.476,0.540,-0.064
g_lane[2].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.575,0.540,0.035
g_lane[2].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.403,0.542,-0.138
g_lane[0].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.526,0.544,-0.018
g_lane[1].u_lane/u_correlator/i_q[15]$_DFF_P_/D,0.601,0.544,0.057
u_sequencer/u_cordic/g_iteration[1].g_rotate.next_y[23]$_DFF_P_/D,0.401,0.544,-0.143
g_lane[0].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.447,0.545,-0.098
u_sequencer/u_estimates/g_bank[0].estimate[3]$_DFFE_PN0P_/D,0.508,0.545,-0.037
g_lane[0].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.509,0.546,-0.037
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[23]$_DFF_P_/D,0.510,0.546,-0.036
u_sequencer/hyp_tap[3]$_DFFE_PP_/D,0.521,0.546,-0.025
u_sequencer/hyp_tap[13]$_DFFE_PP_/D,0.553,0.550,0.003
u_sequencer/hyp_freq[33]$_DFFE_PP_/D,0.582,0.551,0.031
g_lane[1].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.514,0.551,-0.038
u_sequencer/u_estimates/g_bank[0].estimate[5]$_DFFE_PN0P_/D,0.562,0.558,0.004
g_lane[0].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.587,0.562,0.026
g_lane[3].u_lane/u_derotator/soft_i[11]$_DFF_P_/D,0.652,0.562,0.090
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[23]$_DFF_P_/D,0.529,0.563,-0.034
u_sequencer/hyp_tap[6]$_DFFE_PP_/D,0.497,0.564,-0.066
g_lane[3].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.659,0.564,0.094
u_sequencer/u_cordic/g_iteration[7].next_x[19]$_DFF_P_/D,0.550,0.565,-0.015
g_lane[2].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.502,0.566,-0.064
g_lane[0].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.419,0.568,-0.148
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[19]$_DFF_P_/D,0.526,0.569,-0.043
g_lane[3].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.537,0.572,-0.035
g_lane[1].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.684,0.577,0.107
u_sequencer/u_cordic/g_iteration[2].g_rotate.next_y[23]$_DFF_P_/D,0.501,0.585,-0.084
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[20]$_DFF_P_/D,0.564,0.587,-0.023
g_lane[1].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.480,0.588,-0.109
g_lane[2].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.579,0.590,-0.011
g_lane[3].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.568,0.591,-0.023
g_lane[3].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.499,0.591,-0.092
g_lane[0].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.636,0.596,0.040
g_lane[3].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.614,0.596,0.018
g_lane[2].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.447,0.597,-0.150
u_sequencer/hyp_freq[43]$_DFFE_PP_/D,0.573,0.598,-0.025
u_sequencer/u_estimates/g_bank[1].estimate[2]$_DFFE_PN0P_/D,0.527,0.600,-0.073
u_sequencer/u_cordic/g_iteration[5].next_x[22]$_DFF_P_/D,0.571,0.601,-0.030
g_lane[2].u_lane/u_correlator/q_q[15]$_DFF_P_/D,0.674,0.604,0.070
u_sequencer/u_estimates/g_bank[0].estimate[2]$_DFFE_PN0P_/D,0.529,0.604,-0.075
g_lane[2].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.480,0.607,-0.126
u_sequencer/hyp_freq[45]$_DFFE_PP_/D,0.668,0.614,0.053
u_sequencer/u_cordic/g_iteration[1].next_x[16]$_DFF_P_/D,0.464,0.615,-0.151
g_lane[0].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.624,0.622,0.002
g_lane[1].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.563,0.624,-0.060
g_lane[2].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.521,0.627,-0.106
u_sequencer/hyp_tap[11]$_DFFE_PP_/D,0.627,0.629,-0.002
g_lane[0].u_lane/u_farrow_q/product_first[8]$_DFF_P_/D,0.774,0.630,0.144
g_lane[1].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.556,0.634,-0.078
g_lane[2].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.612,0.634,-0.022
g_lane[3].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.616,0.635,-0.019
g_lane[1].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.608,0.639,-0.031
g_lane[1].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.529,0.642,-0.113
g_lane[3].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.628,0.643,-0.015
g_lane[3].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.600,0.647,-0.047
u_sequencer/u_estimates/g_bank[0].estimate[4]$_DFFE_PN0P_/D,0.667,0.647,0.020
g_lane[1].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.583,0.648,-0.064
u_sequencer/u_cordic/g_iteration[5].next_x[17]$_DFF_P_/D,0.725,0.650,0.075
u_sequencer/u_estimates/g_bank[1].estimate[5]$_DFFE_PN0P_/D,0.656,0.651,0.005
g_lane[3].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.609,0.653,-0.044
g_lane[1].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.576,0.654,-0.078
g_lane[1].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.584,0.656,-0.072
u_sequencer/u_cordic/g_iteration[3].g_rotate.next_y[22]$_DFF_P_/D,0.654,0.657,-0.003
u_sequencer/hyp_tap[10]$_DFFE_PP_/D,0.648,0.658,-0.010
u_sequencer/u_cordic/g_iteration[2].next_x[20]$_DFF_P_/D,0.690,0.658,0.032
g_lane[2].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.736,0.662,0.074
g_lane[2].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.536,0.663,-0.128
g_lane[3].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.670,0.666,0.004
g_lane[2].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.654,0.666,-0.012
g_lane[1].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.550,0.669,-0.119
g_lane[0].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,0.663,0.670,-0.007
g_lane[0].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.566,0.672,-0.106
u_sequencer/hyp_freq[36]$_DFFE_PP_/D,0.656,0.678,-0.022
u_sequencer/u_cordic/g_iteration[3].next_x[23]$_DFF_P_/D,0.806,0.679,0.127
g_lane[2].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.599,0.680,-0.081
g_lane[2].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.560,0.680,-0.120
g_lane[2].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.688,0.683,0.005
g_lane[2].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.728,0.690,0.038
u_sequencer/hyp_freq[50]$_DFFE_PP_/D,0.736,0.692,0.044
g_lane[2].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.707,0.694,0.013
g_lane[2].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.666,0.696,-0.031
u_sequencer/u_cordic/g_iteration[3].next_x[20]$_DFF_P_/D,0.806,0.698,0.109
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[21]$_DFF_P_/D,0.688,0.698,-0.011
g_lane[3].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,0.617,0.700,-0.083
g_lane[1].u_lane/u_farrow_q/c3[7]$_DFF_P_/D,0.750,0.702,0.048
g_lane[0].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.753,0.702,0.050
g_lane[0].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.799,0.708,0.091
u_sequencer/hyp_freq[51]$_DFFE_PP_/D,0.807,0.709,0.098
u_sequencer/u_estimates/g_bank[1].estimate[4]$_DFFE_PN0P_/D,0.730,0.711,0.020
g_lane[3].u_lane/u_derotator/q_cosine[14]$_DFF_P_/D,0.819,0.715,0.104
g_lane[0].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.627,0.717,-0.090
g_lane[0].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.624,0.718,-0.094
g_lane[3].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.747,0.718,0.028
g_lane[0].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.624,0.720,-0.096
u_sequencer/u_cordic/g_iteration[8].next_x[23]$_DFF_P_/D,0.589,0.721,-0.132
u_sequencer/hyp_freq[38]$_DFFE_PP_/D,0.703,0.722,-0.019
g_lane[0].u_lane/u_correlator/i_i[13]$_DFF_P_/D,0.728,0.724,0.005
g_lane[3].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.700,0.724,-0.024
u_sequencer/hyp_freq[37]$_DFFE_PP_/D,0.711,0.725,-0.014
u_sequencer/hyp_freq[48]$_DFFE_PP_/D,0.804,0.726,0.077
u_sequencer/hyp_tap[0]$_DFFE_PP_/D,0.686,0.727,-0.041
u_sequencer/u_cordic/g_iteration[5].next_x[20]$_DFF_P_/D,0.687,0.728,-0.041
g_lane[1].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.675,0.729,-0.055
u_sequencer/hyp_freq[49]$_DFFE_PP_/D,0.824,0.735,0.090
g_lane[0].u_lane/u_farrow_q/product_second[10]$_DFF_P_/D,0.745,0.738,0.008
u_sequencer/u_cordic/g_iteration[7].next_x[23]$_DFF_P_/D,0.725,0.738,-0.013
g_lane[3].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.790,0.744,0.046
u_sequencer/u_cordic/g_iteration[5].g_rotate.next_y[20]$_DFF_P_/D,0.730,0.751,-0.020
u_sequencer/u_cordic/g_iteration[5].next_x[21]$_DFF_P_/D,0.652,0.752,-0.100
g_lane[2].u_lane/u_farrow_q/product_second[10]$_DFF_P_/D,0.762,0.752,0.010
g_lane[1].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.692,0.753,-0.060
g_lane[1].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.667,0.757,-0.090
g_lane[3].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.719,0.757,-0.038
u_sequencer/u_estimates/g_bank[0].estimate[7]$_DFFE_PN0P_/D,0.721,0.759,-0.038
g_lane[2].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.642,0.765,-0.124
g_lane[1].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.773,0.767,0.006
u_sequencer/u_cordic/g_iteration[7].next_x[22]$_DFF_P_/D,0.772,0.767,0.005
u_sequencer/u_estimates/g_bank[0].estimate[6]$_DFFE_PN0P_/D,0.752,0.767,-0.015
g_lane[0].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.835,0.767,0.067
g_lane[0].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.640,0.767,-0.128
u_sequencer/u_cordic/g_iteration[5].g_rotate.next_y[22]$_DFF_P_/D,0.768,0.769,-0.001
g_lane[2].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.643,0.769,-0.126
g_lane[3].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.691,0.776,-0.086
g_lane[2].u_lane/u_farrow_q/product_first[8]$_DFF_P_/D,0.904,0.777,0.127
u_sequencer/u_cordic/g_iteration[7].next_x[20]$_DFF_P_/D,0.786,0.779,0.007
g_lane[2].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.756,0.782,-0.026
u_sequencer/u_cordic/g_iteration[7].next_x[21]$_DFF_P_/D,0.783,0.782,0.001
g_lane[0].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.838,0.786,0.052
g_lane[1].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.767,0.788,-0.021
g_lane[0].u_lane/u_correlator/sum_i[24]$_DFFE_PP_/D,0.698,0.795,-0.097
g_lane[1].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.775,0.796,-0.022
u_sequencer/hyp_tap[1]$_DFFE_PP_/D,0.770,0.797,-0.027
g_lane[3].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.792,0.797,-0.005
g_lane[1].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.851,0.799,0.052
g_lane[0].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,0.786,0.804,-0.018
u_sequencer/hyp_freq[39]$_DFFE_PP_/D,0.831,0.804,0.027
g_lane[1].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.860,0.804,0.056
g_lane[0].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.660,0.807,-0.147
u_sequencer/u_cordic/g_iteration[3].next_x[22]$_DFF_P_/D,0.942,0.809,0.132
g_lane[0].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.805,0.812,-0.007
g_lane[0].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.742,0.813,-0.070
u_sequencer/u_cordic/g_iteration[8].next_x[14]$_DFF_P_/D,0.750,0.814,-0.064
g_lane[1].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.763,0.815,-0.052
g_lane[0].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.844,0.819,0.024
g_lane[1].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.746,0.820,-0.074
g_lane[0].u_lane/u_correlator/q_q[15]$_DFF_P_/D,0.957,0.827,0.130
g_lane[0].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.732,0.835,-0.104
g_lane[2].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.891,0.836,0.054
u_sequencer/u_estimates/g_bank[1].estimate[6]$_DFFE_PN0P_/D,0.824,0.838,-0.014
u_sequencer/u_estimates/g_bank[1].estimate[7]$_DFFE_PN0P_/D,0.805,0.839,-0.034
u_sequencer/hyp_freq[40]$_DFFE_PP_/D,0.861,0.843,0.018
u_sequencer/u_cordic/g_iteration[1].g_rotate.next_y[22]$_DFF_P_/D,0.676,0.844,-0.169
g_lane[0].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.706,0.852,-0.146
g_lane[3].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.808,0.854,-0.046
g_lane[0].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.797,0.854,-0.058
g_lane[2].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.884,0.855,0.029
u_sequencer/u_cordic/g_iteration[5].next_x[23]$_DFF_P_/D,0.878,0.855,0.023
u_sequencer/hyp_freq[41]$_DFFE_PP_/D,0.869,0.860,0.010
g_lane[2].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.850,0.860,-0.010
g_lane[0].u_lane/u_correlator/q_q[16]$_DFF_P_/D,0.975,0.862,0.112
g_lane[3].u_lane/u_farrow_q/product_third[9]$_DFF_P_/D,0.827,0.865,-0.038
g_lane[2].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.813,0.867,-0.054
g_lane[1].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.891,0.868,0.023
g_lane[2].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.938,0.883,0.054
g_lane[0].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.811,0.886,-0.075
u_sequencer/hyp_tap[5]$_DFFE_PP_/D,0.816,0.888,-0.072
g_lane[2].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.843,0.890,-0.048
g_lane[3].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.948,0.898,0.050
g_lane[3].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.943,0.902,0.041
g_lane[3].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.943,0.902,0.041
g_lane[1].u_lane/u_correlator/sum_i[24]$_DFFE_PP_/D,0.883,0.906,-0.023
u_sequencer/u_cordic/g_iteration[2].g_rotate.next_y[20]$_DFF_P_/D,0.790,0.906,-0.116
g_lane[1].u_lane/u_farrow_i/product_third[9]$_DFF_P_/D,0.800,0.910,-0.110
g_lane[1].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.844,0.911,-0.068
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[21]$_DFF_P_/D,0.842,0.914,-0.072
g_lane[1].u_lane/u_correlator/q_q[15]$_DFF_P_/D,0.825,0.916,-0.091
u_sequencer/u_cordic/g_iteration[7].next_x[14]$_DFF_P_/D,0.872,0.922,-0.050
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[16]$_DFF_P_/D,1.011,0.925,0.086
g_lane[3].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.904,0.926,-0.022
u_sequencer/u_cordic/g_iteration[3].g_rotate.next_y[23]$_DFF_P_/D,0.969,0.928,0.042
g_lane[2].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.886,0.933,-0.047
u_sequencer/u_cordic/g_iteration[10].g_rotate.next_y[23]$_DFF_P_/D,0.897,0.936,-0.039
g_lane[2].u_lane/u_farrow_q/c3[7]$_DFF_P_/D,0.930,0.939,-0.009
g_lane[2].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.857,0.940,-0.084
g_lane[0].u_lane/u_derotator/soft_i[11]$_DFF_P_/D,0.846,0.941,-0.095
g_lane[3].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.993,0.943,0.051
g_lane[2].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.975,0.950,0.025
g_lane[3].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.985,0.959,0.026
u_sequencer/u_cordic/g_iteration[7].next_x[18]$_DFF_P_/D,0.940,0.961,-0.021
g_lane[2].u_lane/u_correlator/i_i[13]$_DFF_P_/D,0.914,0.962,-0.047
g_lane[0].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.950,0.965,-0.015
g_lane[0].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.898,0.970,-0.072
u_sequencer/u_cordic/g_iteration[8].next_x[21]$_DFF_P_/D,0.817,0.973,-0.156
u_sequencer/hyp_freq[58]$_DFFE_PP_/D,1.159,0.979,0.180
g_lane[3].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.981,0.979,0.002
scan_out[7],1.041,0.981,0.060
u_sequencer/u_cordic/g_iteration[7].g_rotate.next_y[21]$_DFF_P_/D,0.999,0.984,0.015
g_lane[3].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,0.977,0.985,-0.008
u_sequencer/u_cordic/g_iteration[3].next_x[21]$_DFF_P_/D,1.173,0.985,0.188
u_sequencer/u_cordic/g_iteration[7].g_rotate.next_y[19]$_DFF_P_/D,1.010,0.988,0.023
u_sequencer/u_cordic/g_iteration[10].g_rotate.next_y[22]$_DFF_P_/D,0.888,0.988,-0.100
g_lane[2].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.963,0.991,-0.028
u_sequencer/u_cordic/g_iteration[6].next_x[22]$_DFF_P_/D,1.046,0.995,0.051
g_lane[0].u_lane/u_correlator/q_i[16]$_DFF_P_/D,1.115,0.995,0.120
g_lane[3].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.936,0.998,-0.062
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[22]$_DFF_P_/D,1.083,1.000,0.083
g_lane[2].u_lane/u_farrow_i/product_first[8]$_DFF_P_/D,1.035,1.009,0.026
g_lane[3].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,1.034,1.012,0.023
g_lane[0].u_lane/u_correlator/i_q[15]$_DFF_P_/D,1.100,1.014,0.085
u_sequencer/hyp_freq[55]$_DFFE_PP_/D,1.193,1.015,0.178
g_lane[0].u_lane/u_farrow_i/product_first[8]$_DFF_P_/D,1.101,1.018,0.083
u_sequencer/hyp_freq[61]$_DFFE_PP_/D,1.189,1.018,0.172
g_lane[3].u_lane/u_derotator/soft_q[10]$_DFF_P_/D,0.969,1.019,-0.050
g_lane[1].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.916,1.019,-0.103
u_sequencer/u_cordic/g_iteration[8].g_rotate.next_y[22]$_DFF_P_/D,0.942,1.019,-0.078
u_sequencer/hyp_freq[59]$_DFFE_PP_/D,1.194,1.022,0.172
u_sequencer/hyp_freq[62]$_DFFE_PP_/D,1.194,1.023,0.172
g_lane[3].u_lane/u_correlator/i_i[13]$_DFF_P_/D,1.034,1.024,0.009
u_sequencer/hyp_freq[63]$_DFFE_PP_/D,1.170,1.027,0.143
g_lane[3].u_lane/u_correlator/i_i[16]$_DFF_P_/D,1.041,1.029,0.012
g_lane[2].u_lane/u_correlator/i_q[16]$_DFF_P_/D,1.149,1.030,0.119
u_sequencer/u_cordic/g_iteration[5].next_x[19]$_DFF_P_/D,1.006,1.030,-0.024
g_lane[3].u_lane/u_correlator/q_q[17]$_DFF_P_/D,1.109,1.031,0.079
u_sequencer/u_cordic/g_iteration[8].next_x[20]$_DFF_P_/D,0.893,1.031,-0.138
g_lane[2].u_lane/u_correlator/q_q[16]$_DFF_P_/D,1.080,1.033,0.048
g_lane[1].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.956,1.033,-0.078
g_lane[1].u_lane/u_correlator/i_q[14]$_DFF_P_/D,1.073,1.037,0.036
u_sequencer/u_cordic/g_iteration[3].g_rotate.next_y[20]$_DFF_P_/D,1.069,1.039,0.030
g_lane[2].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.957,1.041,-0.085
g_lane[2].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,1.015,1.043,-0.028
u_sequencer/hyp_freq[15]$_DFFE_PP_/D,1.070,1.044,0.026
u_sequencer/u_cordic/g_iteration[8].g_rotate.next_y[20]$_DFF_P_/D,0.969,1.044,-0.075
u_sequencer/hyp_tap[9]$_DFFE_PP_/D,1.029,1.044,-0.015
u_sequencer/u_cordic/g_iteration[1].next_x[17]$_DFF_P_/D,0.895,1.048,-0.153
g_lane[1].u_lane/u_farrow_q/product_third[9]$_DFF_P_/D,0.985,1.049,-0.064
g_lane[1].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,1.008,1.051,-0.044
u_sequencer/u_cordic/g_iteration[8].g_rotate.next_y[19]$_DFF_P_/D,0.982,1.052,-0.070
u_sequencer/u_cordic/g_iteration[1].g_rotate.next_y[20]$_DFF_P_/D,0.918,1.053,-0.135
u_sequencer/u_cordic/g_iteration[6].next_x[16]$_DFF_P_/D,1.085,1.053,0.032
g_lane[1].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.893,1.057,-0.164
u_sequencer/hyp_tap[12]$_DFFE_PP_/D,1.039,1.061,-0.022
u_sequencer/hyp_freq[52]$_DFFE_PP_/D,1.238,1.064,0.174
