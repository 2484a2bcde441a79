endpoint,global_route_slack_ns,extracted_slack_ns,difference_ns
g_lane[1].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,-0.088,-0.169,0.081
g_lane[2].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,-0.166,-0.148,-0.018
g_lane[2].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,-0.138,-0.145,0.007
g_lane[2].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.113,-0.097,0.209
g_lane[1].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,-0.011,-0.093,0.082
g_lane[1].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.025,-0.090,0.115
g_lane[0].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,-0.000,-0.028,0.028
g_lane[0].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.006,-0.022,0.028
g_lane[2].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.024,-0.018,0.042
g_lane[3].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,-0.084,-0.014,-0.070
g_lane[0].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.033,-0.004,0.037
g_lane[2].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.068,0.001,0.067
g_lane[0].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,-0.007,0.009,-0.016
g_lane[3].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.042,0.016,0.026
g_lane[0].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.055,0.033,0.022
g_lane[2].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.021,0.034,-0.014
g_lane[0].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.021,0.039,-0.018
g_lane[3].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.029,0.041,-0.012
g_lane[1].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.141,0.042,0.100
g_lane[1].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,0.023,0.045,-0.022
g_lane[0].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.019,0.058,-0.039
g_lane[2].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.034,0.060,-0.026
g_lane[2].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.022,0.067,-0.045
g_lane[3].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.063,0.072,-0.009
g_lane[0].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.055,0.077,-0.022
g_lane[0].u_lane/u_correlator/i_i[18]$_DFF_P_/D,-0.054,0.078,-0.131
g_lane[2].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.269,0.079,0.190
g_lane[0].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.106,0.079,0.027
g_lane[0].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.088,0.080,0.008
g_lane[2].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.051,0.084,-0.033
g_lane[0].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.100,0.084,0.015
g_lane[3].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.076,0.094,-0.018
g_lane[0].u_lane/u_correlator/i_i[15]$_DFF_P_/D,-0.073,0.094,-0.167
g_lane[3].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.072,0.096,-0.024
g_lane[0].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.002,0.099,-0.096
g_lane[2].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.079,0.099,-0.020
g_lane[2].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.131,0.103,0.028
g_lane[0].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.068,0.103,-0.035
u_sequencer/u_estimates/g_bank[0].estimate[16]$_DFFE_PN0P_/D,0.058,0.103,-0.045
u_sequencer/hyp_freq[29]$_DFFE_PP_/D,0.066,0.109,-0.043
g_lane[3].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.114,0.116,-0.002
g_lane[3].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.151,0.116,0.035
u_sequencer/u_cordic/g_iteration[7].next_x[19]$_DFF_P_/D,0.071,0.117,-0.046
g_lane[3].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.179,0.118,0.061
g_lane[0].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.029,0.122,-0.094
g_lane[3].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.021,0.124,-0.103
u_sequencer/hyp_freq[4]$_DFFE_PP_/D,0.050,0.128,-0.077
u_sequencer/hyp_freq[3]$_DFFE_PP_/D,0.022,0.128,-0.106
g_lane[0].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.158,0.129,0.029
u_sequencer/hyp_freq[10]$_DFFE_PP_/D,0.059,0.133,-0.074
g_lane[3].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.059,0.143,-0.084
g_lane[1].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.099,0.148,-0.049
u_sequencer/u_estimates/g_bank[0].estimate[11]$_DFFE_PN0P_/D,0.085,0.148,-0.063
u_sequencer/u_estimates/g_bank[0].estimate[15]$_DFFE_PN0P_/D,0.045,0.149,-0.103
g_lane[0].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.204,0.153,0.051
g_lane[3].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.037,0.155,-0.118
g_lane[2].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.040,0.156,-0.115
g_lane[0].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.190,0.157,0.033
u_sequencer/hyp_freq[0]$_DFFE_PP_/D,0.084,0.159,-0.075
g_lane[1].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.023,0.159,-0.136
g_lane[1].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.034,0.161,-0.127
u_sequencer/hyp_freq[5]$_DFFE_PP_/D,0.076,0.163,-0.087
u_sequencer/hyp_freq[2]$_DFFE_PP_/D,0.069,0.164,-0.095
g_lane[0].u_lane/u_farrow_q/product_first[9]$_DFF_P_/D,0.354,0.165,0.189
g_lane[1].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.074,0.168,-0.094
u_sequencer/hyp_freq[30]$_DFFE_PP_/D,0.115,0.171,-0.056
u_sequencer/hyp_freq[1]$_DFFE_PP_/D,0.051,0.173,-0.121
g_lane[2].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.134,0.178,-0.044
u_sequencer/u_estimates/g_bank[0].estimate[14]$_DFFE_PN0P_/D,0.085,0.180,-0.095
g_lane[1].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.028,0.185,-0.158
g_lane[1].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.093,0.188,-0.095
g_lane[2].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.260,0.189,0.071
g_lane[3].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.197,0.190,0.007
g_lane[2].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.147,0.191,-0.044
g_lane[2].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.087,0.192,-0.105
u_sequencer/u_estimates/g_bank[0].estimate[20]$_DFFE_PN0P_/D,0.172,0.192,-0.020
g_lane[1].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.147,0.194,-0.046
g_lane[3].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.163,0.195,-0.033
g_lane[2].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.133,0.198,-0.065
u_sequencer/hyp_freq[6]$_DFFE_PP_/D,0.103,0.199,-0.096
u_sequencer/hyp_freq[21]$_DFFE_PP_/D,0.166,0.204,-0.038
u_sequencer/hyp_freq[18]$_DFFE_PP_/D,0.156,0.204,-0.048
u_sequencer/u_estimates/g_bank[1].estimate[16]$_DFFE_PN0P_/D,0.140,0.205,-0.065
u_sequencer/hyp_freq[22]$_DFFE_PP_/D,0.158,0.211,-0.052
g_lane[3].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.207,0.211,-0.004
g_lane[0].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.124,0.218,-0.094
u_sequencer/hyp_freq[26]$_DFFE_PP_/D,0.177,0.219,-0.042
g_lane[3].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.048,0.219,-0.171
g_lane[1].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.194,0.220,-0.025
g_lane[0].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.130,0.222,-0.092
u_sequencer/u_estimates/g_bank[1].estimate[11]$_DFFE_PN0P_/D,0.143,0.224,-0.081
g_lane[0].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.243,0.224,0.019
g_lane[1].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.065,0.225,-0.159
g_lane[0].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.151,0.228,-0.077
g_lane[0].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.082,0.231,-0.149
u_sequencer/u_estimates/g_bank[1].estimate[14]$_DFFE_PN0P_/D,0.129,0.231,-0.102
u_sequencer/u_estimates/g_bank[0].estimate[13]$_DFFE_PN0P_/D,0.126,0.231,-0.105
g_lane[1].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.258,0.232,0.025
g_lane[1].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.244,0.236,0.008
g_lane[0].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.428,0.239,0.189
g_lane[3].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.185,0.241,-0.056
u_sequencer/hyp_freq[19]$_DFFE_PP_/D,0.207,0.241,-0.034
g_lane[1].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.136,0.242,-0.106
g_lane[2].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.197,0.242,-0.045
g_lane[2].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.135,0.244,-0.109
g_lane[2].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.254,0.244,0.010
g_lane[2].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.072,0.244,-0.172
g_lane[3].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.260,0.245,0.016
u_sequencer/hyp_freq[9]$_DFFE_PP_/D,0.142,0.248,-0.106
u_sequencer/hyp_freq[12]$_DFFE_PP_/D,0.158,0.248,-0.090
u_sequencer/u_estimates/g_bank[0].estimate[10]$_DFFE_PN0P_/D,0.146,0.252,-0.105
g_lane[3].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.183,0.253,-0.069
g_lane[3].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.187,0.253,-0.066
u_sequencer/hyp_freq[13]$_DFFE_PP_/D,0.182,0.253,-0.071
u_sequencer/hyp_freq[8]$_DFFE_PP_/D,0.154,0.254,-0.101
u_sequencer/hyp_freq[20]$_DFFE_PP_/D,0.230,0.254,-0.025
g_lane[2].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.122,0.255,-0.133
g_lane[2].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.132,0.261,-0.129
u_sequencer/hyp_freq[7]$_DFFE_PP_/D,0.157,0.262,-0.105
u_sequencer/hyp_freq[14]$_DFFE_PP_/D,0.160,0.262,-0.102
g_lane[0].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.215,0.263,-0.048
g_lane[1].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.223,0.265,-0.041
u_sequencer/u_cordic/g_iteration[7].next_x[21]$_DFF_P_/D,0.290,0.268,0.021
g_lane[2].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.132,0.269,-0.137
g_lane[0].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.169,0.269,-0.101
g_lane[0].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.127,0.270,-0.144
u_sequencer/hyp_freq[16]$_DFFE_PP_/D,0.225,0.271,-0.046
g_lane[3].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.150,0.271,-0.122
g_lane[0].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.322,0.274,0.048
u_sequencer/u_estimates/g_bank[1].estimate[13]$_DFFE_PN0P_/D,0.181,0.274,-0.092
u_sequencer/u_estimates/g_bank[0].estimate[12]$_DFFE_PN0P_/D,0.177,0.276,-0.098
u_sequencer/u_estimates/g_bank[1].estimate[10]$_DFFE_PN0P_/D,0.199,0.277,-0.078
u_sequencer/hyp_freq[11]$_DFFE_PP_/D,0.174,0.279,-0.104
g_lane[3].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.308,0.279,0.028
u_sequencer/hyp_freq[24]$_DFFE_PP_/D,0.197,0.280,-0.083
g_lane[0].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.147,0.281,-0.134
u_sequencer/hyp_freq[28]$_DFFE_PP_/D,0.219,0.282,-0.062
u_sequencer/u_estimates/g_bank[0].estimate[18]$_DFFE_PN0P_/D,0.247,0.284,-0.037
u_sequencer/u_cordic/g_iteration[7].next_x[23]$_DFF_P_/D,0.287,0.286,0.002
u_sequencer/u_estimates/g_bank[1].estimate[12]$_DFFE_PN0P_/D,0.222,0.287,-0.064
g_lane[0].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.115,0.288,-0.173
g_lane[1].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.206,0.288,-0.082
g_lane[1].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.177,0.289,-0.112
u_sequencer/u_estimates/g_bank[1].estimate[20]$_DFFE_PN0P_/D,0.203,0.291,-0.088
g_lane[0].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.243,0.295,-0.052
u_sequencer/hyp_freq[23]$_DFFE_PP_/D,0.273,0.295,-0.022
u_sequencer/u_estimates/g_bank[1].estimate[15]$_DFFE_PN0P_/D,0.244,0.297,-0.054
u_sequencer/hyp_freq[25]$_DFFE_PP_/D,0.282,0.300,-0.018
g_lane[3].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.247,0.300,-0.054
u_sequencer/u_cordic/g_iteration[7].next_x[22]$_DFF_P_/D,0.313,0.310,0.003
g_lane[3].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.365,0.312,0.054
g_lane[3].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.186,0.312,-0.126
u_sequencer/hyp_freq[17]$_DFFE_PP_/D,0.261,0.312,-0.051
g_lane[3].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.325,0.312,0.013
u_sequencer/u_estimates/g_bank[0].estimate[23]$_DFFE_PN0P_/D,0.215,0.314,-0.099
g_lane[0].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.214,0.314,-0.100
u_sequencer/hyp_freq[27]$_DFFE_PP_/D,0.284,0.315,-0.031
u_sequencer/u_estimates/g_bank[0].estimate[24]$_DFFE_PN0P_/D,0.242,0.319,-0.077
g_lane[3].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.242,0.320,-0.078
g_lane[2].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.085,0.320,-0.236
u_sequencer/u_cordic/g_iteration[8].next_x[22]$_DFF_P_/D,0.315,0.321,-0.006
g_lane[1].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.238,0.321,-0.083
g_lane[0].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.129,0.322,-0.193
u_sequencer/last_slot[8]$_DFFE_PN0P_/D,0.247,0.323,-0.076
g_lane[2].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.395,0.325,0.070
u_sequencer/u_estimates/g_bank[0].estimate[17]$_DFFE_PN0P_/D,0.198,0.325,-0.127
g_lane[1].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.221,0.327,-0.106
g_lane[0].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.237,0.334,-0.098
g_lane[1].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.255,0.335,-0.079
u_sequencer/u_cordic/g_iteration[7].next_x[20]$_DFF_P_/D,0.341,0.338,0.003
g_lane[3].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.287,0.339,-0.052
g_lane[1].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.151,0.344,-0.193
g_lane[3].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.285,0.344,-0.059
u_sequencer/u_estimates/g_bank[0].estimate[22]$_DFFE_PN0P_/D,0.247,0.346,-0.099
u_sequencer/u_estimates/g_bank[1].estimate[21]$_DFFE_PN0P_/D,0.283,0.348,-0.065
u_sequencer/u_estimates/g_bank[0].estimate[19]$_DFFE_PN0P_/D,0.275,0.353,-0.079
g_lane[1].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.185,0.356,-0.170
u_sequencer/u_estimates/g_bank[1].estimate[17]$_DFFE_PN0P_/D,0.285,0.359,-0.074
u_sequencer/u_estimates/g_bank[1].estimate[18]$_DFFE_PN0P_/D,0.305,0.359,-0.054
u_sequencer/u_estimates/g_bank[0].estimate[21]$_DFFE_PN0P_/D,0.231,0.361,-0.131
g_lane[0].u_lane/u_farrow_q/product_second[10]$_DFF_P_/D,0.449,0.368,0.081
u_sequencer/u_estimates/g_bank[1].estimate[19]$_DFFE_PN0P_/D,0.279,0.368,-0.089
g_lane[0].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.251,0.375,-0.124
g_lane[1].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.232,0.377,-0.146
u_sequencer/u_estimates/g_bank[0].estimate[41]$_DFFE_PN0P_/D,0.500,0.378,0.123
g_lane[2].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.481,0.382,0.099
g_lane[1].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.323,0.382,-0.060
g_lane[0].u_lane/u_farrow_q/product_first[8]$_DFF_P_/D,0.613,0.382,0.231
u_sequencer/u_estimates/g_bank[1].estimate[22]$_DFFE_PN0P_/D,0.311,0.384,-0.074
g_lane[1].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.289,0.385,-0.097
g_lane[0].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.460,0.386,0.074
g_lane[3].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.323,0.386,-0.063
g_lane[3].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.390,0.388,0.002
u_sequencer/u_estimates/g_bank[1].estimate[23]$_DFFE_PN0P_/D,0.256,0.388,-0.132
g_lane[3].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.351,0.389,-0.038
g_lane[0].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.356,0.389,-0.033
g_lane[0].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.350,0.390,-0.040
g_lane[3].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.377,0.390,-0.013
g_lane[0].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.236,0.402,-0.167
u_sequencer/u_estimates/g_bank[1].estimate[41]$_DFFE_PN0P_/D,0.492,0.404,0.087
g_lane[1].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.367,0.406,-0.039
u_sequencer/u_estimates/g_bank[1].estimate[24]$_DFFE_PN0P_/D,0.316,0.407,-0.091
g_lane[3].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.418,0.407,0.010
g_lane[3].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.242,0.410,-0.168
g_lane[1].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.263,0.411,-0.148
g_lane[0].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.402,0.413,-0.010
g_lane[2].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.411,0.414,-0.003
g_lane[0].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.327,0.414,-0.087
g_lane[3].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.418,0.414,0.003
g_lane[2].u_lane/u_farrow_q/product_first[9]$_DFF_P_/D,0.406,0.415,-0.009
g_lane[2].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.346,0.417,-0.070
g_lane[0].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.346,0.418,-0.072
g_lane[2].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.274,0.422,-0.148
g_lane[1].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.319,0.429,-0.110
u_sequencer/last_slot[1]$_DFFE_PN0P_/D,0.282,0.429,-0.147
g_lane[0].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.490,0.434,0.057
g_lane[3].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.394,0.437,-0.043
u_sequencer/u_cordic/g_iteration[0].next_x[22]$_DFF_P_/D,0.382,0.437,-0.054
g_lane[2].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.611,0.440,0.170
g_lane[2].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.212,0.444,-0.232
g_lane[0].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.449,0.448,0.001
g_lane[2].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.329,0.453,-0.124
g_lane[1].u_lane/u_correlator/q_q[15]$_DFF_P_/D,0.225,0.453,-0.228
g_lane[0].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.483,0.456,0.026
g_lane[2].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.401,0.459,-0.058
g_lane[2].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.428,0.467,-0.039
g_lane[1].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.276,0.471,-0.195
g_lane[2].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.513,0.472,0.042
u_sequencer/last_slot[9]$_DFFE_PN0P_/D,0.381,0.475,-0.093
g_lane[1].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.421,0.475,-0.054
u_sequencer/u_cordic/g_iteration[1].next_x[21]$_DFF_P_/D,0.439,0.476,-0.037
g_lane[0].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.300,0.478,-0.178
g_lane[1].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.459,0.485,-0.026
g_lane[3].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.439,0.486,-0.047
g_lane[2].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.255,0.491,-0.235
u_sequencer/hyp_freq[63]$_DFFE_PP_/D,0.607,0.491,0.117
u_sequencer/u_estimates/g_bank[0].estimate[40]$_DFFE_PN0P_/D,0.581,0.499,0.081
u_sequencer/last_slot[2]$_DFFE_PN0P_/D,0.322,0.503,-0.181
g_lane[1].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.365,0.504,-0.139
g_lane[3].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.435,0.507,-0.072
g_lane[1].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.364,0.508,-0.143
g_lane[0].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.607,0.510,0.098
g_lane[0].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.587,0.512,0.075
u_sequencer/last_slot[6]$_DFFE_PN0P_/D,0.325,0.512,-0.187
g_lane[1].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.439,0.516,-0.077
g_lane[2].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.253,0.522,-0.269
g_lane[1].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.423,0.525,-0.101
g_lane[2].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.381,0.526,-0.145
u_sequencer/u_cordic/g_iteration[3].g_rotate.next_y[22]$_DFF_P_/D,0.401,0.527,-0.126
g_lane[0].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.542,0.529,0.013
g_lane[1].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.336,0.533,-0.197
g_lane[3].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.536,0.538,-0.002
u_sequencer/last_slot[10]$_DFFE_PN0P_/D,0.414,0.541,-0.127
g_lane[2].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.346,0.542,-0.196
u_sequencer/u_cordic/g_iteration[1].g_rotate.next_y[23]$_DFF_P_/D,0.335,0.543,-0.208
g_lane[2].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.508,0.546,-0.038
g_lane[1].u_lane/u_farrow_q/c3[7]$_DFF_P_/D,0.598,0.546,0.052
g_lane[2].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.554,0.548,0.006
g_lane[3].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.548,0.548,-0.000
u_sequencer/last_slot[4]$_DFFE_PN0P_/D,0.345,0.550,-0.204
g_lane[3].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.427,0.550,-0.124
g_lane[0].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.482,0.556,-0.074
g_lane[2].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.298,0.559,-0.262
g_lane[2].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.353,0.560,-0.208
g_lane[2].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.447,0.560,-0.113
g_lane[1].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.516,0.562,-0.046
u_sequencer/hyp_freq[58]$_DFFE_PP_/D,0.604,0.566,0.038
u_sequencer/u_cordic/g_iteration[1].next_x[19]$_DFF_P_/D,0.523,0.566,-0.043
u_sequencer/last_slot[5]$_DFFE_PN0P_/D,0.459,0.566,-0.107
g_lane[3].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.642,0.568,0.074
g_lane[3].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.664,0.568,0.095
g_lane[0].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.518,0.572,-0.054
g_lane[2].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.367,0.574,-0.207
g_lane[2].u_lane/u_farrow_q/c3[7]$_DFF_P_/D,0.481,0.575,-0.094
g_lane[2].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.506,0.577,-0.071
u_sequencer/u_cordic/g_iteration[1].next_x[23]$_DFF_P_/D,0.473,0.579,-0.105
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[23]$_DFF_P_/D,0.429,0.582,-0.153
g_lane[2].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.379,0.584,-0.205
g_lane[0].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.485,0.585,-0.100
g_lane[1].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.565,0.585,-0.020
g_lane[2].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.643,0.594,0.049
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[18]$_DFF_P_/D,0.012,0.596,-0.584
u_sequencer/u_cordic/g_iteration[1].next_x[16]$_DFF_P_/D,0.647,0.596,0.050
g_lane[1].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.538,0.597,-0.059
u_sequencer/hyp_freq[32]$_DFFE_PP_/D,0.563,0.598,-0.036
u_sequencer/hyp_tap[2]$_DFFE_PP_/D,0.400,0.603,-0.203
u_sequencer/u_cordic/g_iteration[2].g_rotate.next_y[23]$_DFF_P_/D,0.504,0.604,-0.100
u_sequencer/u_estimates/g_bank[1].estimate[40]$_DFFE_PN0P_/D,0.635,0.605,0.030
g_lane[2].u_lane/u_correlator/q_q[15]$_DFF_P_/D,0.540,0.609,-0.069
g_lane[1].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.603,0.609,-0.006
u_sequencer/hyp_freq[47]$_DFFE_PP_/D,0.544,0.611,-0.067
u_sequencer/u_estimates/g_bank[0].estimate[25]$_DFFE_PN0P_/D,0.603,0.615,-0.012
u_sequencer/hyp_freq[33]$_DFFE_PP_/D,0.601,0.616,-0.015
u_sequencer/hyp_freq[46]$_DFFE_PP_/D,0.609,0.621,-0.012
g_lane[0].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.565,0.622,-0.057
g_lane[1].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.705,0.622,0.083
g_lane[3].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.525,0.625,-0.100
g_lane[2].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.403,0.626,-0.223
g_lane[2].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.537,0.626,-0.089
u_sequencer/u_cordic/g_iteration[1].next_x[22]$_DFF_P_/D,0.506,0.627,-0.121
g_lane[2].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.493,0.628,-0.135
g_lane[0].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.467,0.629,-0.162
g_lane[3].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.683,0.629,0.054
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[19]$_DFF_P_/D,0.761,0.630,0.131
g_lane[1].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.505,0.635,-0.130
g_lane[1].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.761,0.637,0.124
g_lane[0].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.563,0.640,-0.076
u_sequencer/hyp_freq[55]$_DFFE_PP_/D,0.711,0.643,0.068
g_lane[3].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.651,0.645,0.006
g_lane[2].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.499,0.646,-0.147
g_lane[0].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.557,0.646,-0.090
u_sequencer/u_estimates/g_bank[1].estimate[25]$_DFFE_PN0P_/D,0.633,0.650,-0.017
g_lane[3].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.590,0.652,-0.062
g_lane[2].u_lane/u_correlator/i_i[13]$_DFF_P_/D,0.717,0.652,0.065
u_sequencer/hyp_tap[14]$_DFFE_PP_/D,0.519,0.659,-0.140
g_lane[2].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.613,0.665,-0.052
g_lane[0].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.612,0.667,-0.055
g_lane[1].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.602,0.669,-0.067
u_sequencer/hyp_freq[44]$_DFFE_PP_/D,0.624,0.671,-0.046
u_sequencer/u_cordic/g_iteration[7].next_x[14]$_DFF_P_/D,0.574,0.671,-0.097
g_lane[1].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.563,0.672,-0.108
g_lane[1].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.690,0.672,0.018
u_sequencer/hyp_tap[7]$_DFFE_PP_/D,0.645,0.675,-0.029
g_lane[2].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.625,0.675,-0.050
g_lane[1].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.544,0.679,-0.135
g_lane[0].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.738,0.681,0.058
u_sequencer/hyp_freq[42]$_DFFE_PP_/D,0.678,0.687,-0.010
g_lane[1].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.605,0.689,-0.084
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[23]$_DFF_P_/D,0.709,0.697,0.012
g_lane[2].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.453,0.698,-0.245
g_lane[2].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.708,0.699,0.010
g_lane[1].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.576,0.700,-0.124
g_lane[2].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.670,0.702,-0.032
u_sequencer/u_cordic/g_iteration[2].next_x[20]$_DFF_P_/D,0.464,0.702,-0.238
g_lane[1].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.676,0.704,-0.028
g_lane[3].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,0.719,0.705,0.015
u_sequencer/last_slot[0]$_DFFE_PN0P_/D,0.659,0.711,-0.052
u_sequencer/hyp_freq[15]$_DFFE_PP_/D,0.673,0.712,-0.039
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[20]$_DFF_P_/D,0.514,0.713,-0.199
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[21]$_DFF_P_/D,0.564,0.714,-0.150
g_lane[2].u_lane/u_farrow_i/product_third[9]$_DFF_P_/D,0.671,0.716,-0.045
g_lane[0].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.705,0.718,-0.013
u_sequencer/hyp_freq[62]$_DFFE_PP_/D,0.826,0.719,0.107
u_sequencer/hyp_tap[6]$_DFFE_PP_/D,0.686,0.726,-0.040
u_sequencer/last_slot[3]$_DFFE_PN0P_/D,0.542,0.726,-0.184
g_lane[1].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.629,0.728,-0.099
u_sequencer/u_cordic/g_iteration[5].next_x[22]$_DFF_P_/D,0.613,0.731,-0.117
u_sequencer/u_cordic/g_iteration[8].next_x[23]$_DFF_P_/D,0.811,0.732,0.079
u_sequencer/u_cordic/g_iteration[8].g_rotate.next_y[23]$_DFF_P_/D,0.959,0.732,0.227
g_lane[2].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.475,0.733,-0.258
g_lane[0].u_lane/u_correlator/sum_i[24]$_DFFE_PP_/D,0.585,0.733,-0.149
g_lane[2].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.633,0.739,-0.106
g_lane[3].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.716,0.739,-0.023
g_lane[2].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.727,0.740,-0.013
g_lane[0].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.697,0.745,-0.048
g_lane[0].u_lane/u_farrow_q/c3[7]$_DFF_P_/D,0.612,0.746,-0.134
u_sequencer/hyp_freq[49]$_DFFE_PP_/D,0.838,0.747,0.091
u_sequencer/last_slot[7]$_DFFE_PN0P_/D,0.559,0.750,-0.191
u_sequencer/hyp_tap[15]$_DFFE_PP_/D,0.649,0.750,-0.101
g_lane[3].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.704,0.751,-0.047
g_lane[3].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.697,0.751,-0.054
g_lane[1].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.683,0.757,-0.074
u_sequencer/hyp_freq[51]$_DFFE_PP_/D,0.853,0.768,0.085
g_lane[3].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.755,0.769,-0.014
u_sequencer/u_cordic/g_iteration[5].g_rotate.next_y[20]$_DFF_P_/D,0.691,0.769,-0.078
g_lane[0].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.824,0.770,0.054
u_sequencer/u_cordic/g_iteration[3].g_rotate.next_y[23]$_DFF_P_/D,0.716,0.773,-0.056
g_lane[2].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.849,0.775,0.074
g_lane[2].u_lane/u_farrow_i/product_first[8]$_DFF_P_/D,0.632,0.778,-0.146
g_lane[1].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.759,0.783,-0.024
g_lane[3].u_lane/u_derotator/soft_i[11]$_DFF_P_/D,0.897,0.787,0.110
g_lane[2].u_lane/u_correlator/sum_i[24]$_DFFE_PP_/D,0.587,0.787,-0.200
u_sequencer/u_cordic/g_iteration[6].next_x[16]$_DFF_P_/D,0.806,0.788,0.018
g_lane[0].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.741,0.788,-0.047
g_lane[1].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.684,0.788,-0.104
g_lane[1].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.622,0.789,-0.168
g_lane[0].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,0.852,0.798,0.053
g_lane[0].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.806,0.799,0.007
u_sequencer/hyp_freq[52]$_DFFE_PP_/D,0.852,0.801,0.051
g_lane[3].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.686,0.803,-0.116
g_lane[0].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.749,0.805,-0.056
u_sequencer/hyp_freq[60]$_DFFE_PP_/D,0.890,0.805,0.085
u_sequencer/hyp_freq[34]$_DFFE_PP_/D,0.778,0.805,-0.027
g_lane[3].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.807,0.806,0.001
u_sequencer/hyp_tap[11]$_DFFE_PP_/D,0.620,0.807,-0.187
g_lane[2].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.654,0.809,-0.155
u_sequencer/hyp_freq[50]$_DFFE_PP_/D,0.878,0.809,0.069
g_lane[2].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.635,0.810,-0.175
u_sequencer/hyp_freq[48]$_DFFE_PP_/D,0.880,0.814,0.066
g_lane[2].u_lane/u_farrow_q/product_first[8]$_DFF_P_/D,0.783,0.818,-0.035
g_lane[3].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.671,0.820,-0.149
u_sequencer/hyp_freq[53]$_DFFE_PP_/D,0.901,0.821,0.080
u_sequencer/u_estimates/g_bank[0].estimate[0]$_DFFE_PN0P_/D,0.726,0.826,-0.100
g_lane[0].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,0.930,0.826,0.104
u_sequencer/u_cordic/g_iteration[5].next_x[21]$_DFF_P_/D,0.698,0.827,-0.130
g_lane[1].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.568,0.829,-0.261
g_lane[0].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.812,0.829,-0.017
u_sequencer/hyp_tap[3]$_DFFE_PP_/D,0.720,0.832,-0.112
u_sequencer/hyp_tap[10]$_DFFE_PP_/D,0.675,0.836,-0.161
u_sequencer/hyp_freq[56]$_DFFE_PP_/D,0.912,0.840,0.072
u_sequencer/hyp_freq[57]$_DFFE_PP_/D,0.927,0.844,0.083
g_lane[2].u_lane/u_farrow_q/product_second[10]$_DFF_P_/D,0.703,0.848,-0.145
u_sequencer/hyp_freq[35]$_DFFE_PP_/D,0.839,0.849,-0.010
u_sequencer/hyp_freq[45]$_DFFE_PP_/D,0.836,0.851,-0.015
g_lane[2].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.923,0.851,0.071
u_sequencer/hyp_freq[59]$_DFFE_PP_/D,0.978,0.855,0.123
g_lane[3].u_lane/u_farrow_q/product_second[10]$_DFF_P_/D,0.945,0.857,0.088
u_sequencer/hyp_freq[61]$_DFFE_PP_/D,0.948,0.858,0.090
u_sequencer/u_cordic/g_iteration[5].next_x[17]$_DFF_P_/D,0.829,0.862,-0.033
g_lane[0].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.778,0.869,-0.092
u_sequencer/hyp_tap[5]$_DFFE_PP_/D,0.813,0.873,-0.060
u_sequencer/u_cordic/g_iteration[5].g_rotate.next_y[22]$_DFF_P_/D,0.815,0.874,-0.059
u_sequencer/hyp_freq[43]$_DFFE_PP_/D,0.857,0.876,-0.018
g_lane[3].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.732,0.878,-0.146
g_lane[0].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.773,0.881,-0.108
u_sequencer/u_cordic/g_iteration[8].next_x[21]$_DFF_P_/D,0.898,0.881,0.018
u_sequencer/u_estimates/g_bank[0].estimate[2]$_DFFE_PN0P_/D,0.681,0.881,-0.201
u_sequencer/hyp_freq[54]$_DFFE_PP_/D,0.942,0.884,0.058
u_sequencer/u_cordic/g_iteration[7].next_x[17]$_DFF_P_/D,0.830,0.889,-0.059
g_lane[1].u_lane/u_correlator/i_q[15]$_DFF_P_/D,0.781,0.891,-0.110
g_lane[3].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.854,0.897,-0.042
u_sequencer/u_cordic/g_iteration[3].g_rotate.next_y[20]$_DFF_P_/D,0.805,0.900,-0.094
g_lane[3].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.857,0.901,-0.043
g_lane[1].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.831,0.908,-0.077
g_lane[2].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.867,0.908,-0.042
u_output_stage/storage[5][22]$_DFFE_PP_/DE,0.994,0.910,0.085
g_lane[3].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.786,0.911,-0.126
u_sequencer/u_cordic/g_iteration[1].g_rotate.next_y[22]$_DFF_P_/D,0.733,0.911,-0.178
g_lane[1].u_lane/u_correlator/sum_i[24]$_DFFE_PP_/D,0.752,0.913,-0.162
u_output_stage/storage[5][21]$_DFFE_PP_/DE,0.989,0.913,0.076
u_sequencer/u_cordic/g_iteration[5].next_x[23]$_DFF_P_/D,0.738,0.914,-0.176
g_lane[1].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.886,0.919,-0.033
g_lane[3].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,1.019,0.920,0.099
u_sequencer/u_cordic/g_iteration[8].next_x[14]$_DFF_P_/D,0.540,0.920,-0.380
g_lane[3].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.886,0.922,-0.036
g_lane[3].u_lane/u_farrow_q/c3[7]$_DFF_P_/D,0.860,0.922,-0.062
g_lane[3].u_lane/u_farrow_i/product_third[9]$_DFF_P_/D,0.793,0.923,-0.130
u_sequencer/u_estimates/g_bank[0].estimate[3]$_DFFE_PN0P_/D,0.698,0.924,-0.226
u_sequencer/u_cordic/g_iteration[7].next_x[18]$_DFF_P_/D,0.849,0.926,-0.077
g_lane[3].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.895,0.929,-0.033
g_lane[3].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,0.962,0.931,0.031
u_sequencer/hyp_tap[1]$_DFFE_PP_/D,0.826,0.933,-0.107
u_sequencer/u_estimates/g_bank[1].estimate[39]$_DFFE_PN0P_/D,1.062,0.936,0.125
u_output_stage/storage[12][1]$_DFFE_PP_/DE,1.037,0.937,0.100
g_lane[0].u_lane/u_correlator/q_q[16]$_DFF_P_/D,0.907,0.941,-0.034
u_sequencer/u_cordic/g_iteration[5].next_x[20]$_DFF_P_/D,0.743,0.942,-0.199
u_output_stage/storage[12][18]$_DFFE_PP_/DE,1.047,0.945,0.102
g_lane[0].u_lane/u_farrow_i/product_third[9]$_DFF_P_/D,1.003,0.946,0.057
g_lane[3].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.838,0.949,-0.111
g_lane[2].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.893,0.951,-0.058
u_sequencer/u_estimates/g_bank[1].estimate[2]$_DFFE_PN0P_/D,0.709,0.955,-0.245
g_lane[3].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.949,0.955,-0.006
g_lane[3].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.887,0.955,-0.068
u_sequencer/u_estimates/g_bank[0].estimate[1]$_DFFE_PN0P_/D,0.744,0.955,-0.211
u_output_stage/storage[12][14]$_DFFE_PP_/DE,1.041,0.956,0.085
u_sequencer/u_estimates/g_bank[1].estimate[3]$_DFFE_PN0P_/D,0.717,0.956,-0.240
u_output_stage/storage[5][4]$_DFFE_PP_/DE,1.055,0.958,0.097
u_output_stage/storage[5][2]$_DFFE_PP_/DE,1.055,0.958,0.097
u_output_stage/storage[5][3]$_DFFE_PP_/DE,1.037,0.959,0.078
g_lane[3].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.814,0.959,-0.146
u_output_stage/storage[12][12]$_DFFE_PP_/DE,1.060,0.964,0.095
u_sequencer/u_cordic/g_iteration[6].next_x[22]$_DFF_P_/D,0.977,0.967,0.009
g_lane[1].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.888,0.968,-0.080
u_output_stage/storage[12][17]$_DFFE_PP_/DE,1.055,0.968,0.087
g_lane[2].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,0.925,0.968,-0.043
g_lane[0].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,1.000,0.974,0.025
g_lane[3].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.827,0.975,-0.147
u_sequencer/u_estimates/g_bank[0].estimate[39]$_DFFE_PN0P_/D,1.091,0.976,0.114
u_output_stage/storage[12][16]$_DFFE_PP_/DE,1.065,0.977,0.088
u_output_stage/storage[12][19]$_DFFE_PP_/DE,1.072,0.980,0.091
u_sequencer/hyp_freq[41]$_DFFE_PP_/D,1.053,0.980,0.073
g_lane[1].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.811,0.983,-0.172
u_output_stage/storage[12][0]$_DFFE_PP_/DE,1.063,0.983,0.080
g_lane[2].u_lane/u_derotator/soft_i[11]$_DFF_P_/D,0.958,0.984,-0.026
g_lane[0].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.942,0.986,-0.044
u_sequencer/u_estimates/g_bank[1].estimate[1]$_DFFE_PN0P_/D,0.792,0.987,-0.195
u_sequencer/hyp_freq[31]$_DFFE_PP_/D,0.949,0.996,-0.046
g_lane[2].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.963,1.001,-0.038
u_sequencer/u_cordic/g_iteration[8].g_rotate.next_y[22]$_DFF_P_/D,1.126,1.003,0.123
u_output_stage/storage[12][13]$_DFFE_PP_/DE,1.080,1.004,0.076
g_lane[3].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.838,1.005,-0.167
g_lane[1].u_lane/u_farrow_i/product_third[9]$_DFF_P_/D,0.896,1.006,-0.110
u_output_stage/storage[12][15]$_DFFE_PP_/DE,1.079,1.006,0.073
g_lane[0].u_lane/u_correlator/i_i[13]$_DFF_P_/D,0.959,1.007,-0.047
g_lane[1].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.935,1.012,-0.077
g_lane[3].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.809,1.012,-0.203
g_lane[3].u_lane/u_farrow_q/product_first[9]$_DFF_P_/D,0.867,1.016,-0.149
g_lane[1].u_lane/u_correlator/q_q[16]$_DFF_P_/D,0.918,1.017,-0.099
g_lane[0].u_lane/u_farrow_q/product_second[9]$_DFF_P_/D,1.125,1.024,0.101
g_lane[1].u_lane/u_farrow_q/product_third[9]$_DFF_P_/D,1.077,1.028,0.049
u_sequencer/hyp_freq[36]$_DFFE_PP_/D,1.031,1.030,0.001
u_sequencer/u_estimates/g_bank[1].estimate[0]$_DFFE_PN0P_/D,0.929,1.033,-0.104
u_sequencer/hyp_freq[37]$_DFFE_PP_/D,1.006,1.036,-0.030
u_sequencer/hyp_freq[38]$_DFFE_PP_/D,1.022,1.037,-0.015
u_output_stage/storage[12][21]$_DFFE_PP_/DE,1.144,1.039,0.106
u_output_stage/storage[5][11]$_DFFE_PP_/DE,1.124,1.042,0.082
g_lane[0].u_lane/u_derotator/soft_i[11]$_DFF_P_/D,0.861,1.044,-0.183
u_sequencer/u_cordic/g_iteration[2].g_rotate.next_y[20]$_DFF_P_/D,0.968,1.045,-0.077
u_sequencer/hyp_freq[39]$_DFFE_PP_/D,1.025,1.046,-0.021
u_output_stage/storage[5][10]$_DFFE_PP_/DE,1.142,1.048,0.094
