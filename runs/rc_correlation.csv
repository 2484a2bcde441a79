endpoint,global_route_slack_ns,extracted_slack_ns,difference_ns
g_lane[0].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,-0.068,-0.097,0.029
g_lane[1].u_lane/u_farrow_i/c3[3]$_DFF_P_/D,0.124,-0.037,0.161
g_lane[3].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.133,0.010,0.123
g_lane[0].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.128,0.013,0.115
g_lane[0].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.060,0.026,0.034
g_lane[0].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.114,0.030,0.084
g_lane[3].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,-0.009,0.042,-0.052
g_lane[2].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.114,0.049,0.064
g_lane[0].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,-0.018,0.053,-0.071
g_lane[3].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.085,0.053,0.032
g_lane[2].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.110,0.063,0.047
g_lane[0].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.040,0.067,-0.027
g_lane[2].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,-0.009,0.075,-0.083
g_lane[3].u_lane/u_farrow_q/c3[3]$_DFF_P_/D,0.143,0.093,0.050
g_lane[3].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.146,0.098,0.048
g_lane[3].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.078,0.099,-0.021
g_lane[1].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.124,0.101,0.023
g_lane[2].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.057,0.107,-0.050
g_lane[3].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.223,0.108,0.115
g_lane[0].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.097,0.112,-0.015
g_lane[0].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.181,0.119,0.062
g_lane[1].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.141,0.122,0.019
g_lane[0].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.175,0.123,0.051
g_lane[3].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.135,0.125,0.010
g_lane[2].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.146,0.141,0.004
g_lane[2].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.214,0.145,0.069
g_lane[0].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.145,0.153,-0.008
g_lane[1].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.129,0.154,-0.025
g_lane[3].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.198,0.161,0.036
g_lane[1].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.189,0.166,0.023
g_lane[3].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.163,0.167,-0.004
g_lane[1].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.083,0.169,-0.086
g_lane[0].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.209,0.171,0.038
g_lane[3].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.094,0.172,-0.078
g_lane[3].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.113,0.172,-0.059
g_lane[2].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.085,0.176,-0.091
g_lane[2].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.169,0.177,-0.007
g_lane[3].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.189,0.183,0.007
g_lane[0].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.193,0.183,0.010
g_lane[1].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,0.160,0.185,-0.025
g_lane[3].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.203,0.185,0.018
g_lane[2].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.271,0.188,0.082
g_lane[3].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.207,0.190,0.017
g_lane[2].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.251,0.190,0.061
g_lane[0].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.205,0.192,0.013
g_lane[0].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.137,0.196,-0.059
g_lane[0].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.273,0.201,0.072
g_lane[3].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.166,0.201,-0.036
g_lane[2].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.128,0.203,-0.075
g_lane[3].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.209,0.204,0.005
u_sequencer/u_estimates/g_bank[1].estimate[12]$_DFFE_PN0P_/D,0.206,0.205,0.001
u_sequencer/hyp_freq[10]$_DFFE_PP_/D,0.206,0.206,-0.000
u_sequencer/u_estimates/g_bank[0].estimate[11]$_DFFE_PN0P_/D,0.243,0.208,0.034
u_sequencer/u_estimates/g_bank[0].estimate[0]$_DFFE_PN0P_/D,0.254,0.212,0.043
g_lane[3].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.274,0.212,0.062
g_lane[3].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.213,0.221,-0.008
u_sequencer/u_estimates/g_bank[1].estimate[11]$_DFFE_PN0P_/D,0.275,0.221,0.054
g_lane[3].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.296,0.225,0.071
g_lane[2].u_lane/u_farrow_q/product_first[9]$_DFF_P_/D,0.398,0.226,0.172
u_sequencer/u_estimates/g_bank[0].estimate[10]$_DFFE_PN0P_/D,0.253,0.227,0.027
g_lane[3].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.264,0.227,0.037
g_lane[3].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.129,0.228,-0.099
u_sequencer/u_estimates/g_bank[1].estimate[10]$_DFFE_PN0P_/D,0.253,0.229,0.024
u_sequencer/last_slot[8]$_DFFE_PN0P_/D,0.217,0.232,-0.015
g_lane[2].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.263,0.233,0.031
g_lane[3].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.215,0.237,-0.022
g_lane[0].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.153,0.238,-0.085
g_lane[0].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.212,0.238,-0.026
g_lane[1].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.310,0.238,0.072
g_lane[0].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.236,0.239,-0.003
g_lane[3].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.244,0.243,0.001
g_lane[1].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.273,0.243,0.030
u_sequencer/hyp_freq[5]$_DFFE_PP_/D,0.251,0.245,0.006
g_lane[2].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.245,0.247,-0.002
u_sequencer/hyp_freq[11]$_DFFE_PP_/D,0.262,0.249,0.013
g_lane[0].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.202,0.255,-0.054
g_lane[0].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.314,0.255,0.059
g_lane[1].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.207,0.257,-0.049
g_lane[0].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.256,0.257,-0.001
u_sequencer/hyp_freq[1]$_DFFE_PP_/D,0.263,0.258,0.005
u_sequencer/last_slot[10]$_DFFE_PN0P_/D,0.249,0.259,-0.009
g_lane[1].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.193,0.259,-0.067
g_lane[0].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.170,0.260,-0.090
u_sequencer/last_slot[9]$_DFFE_PN0P_/D,0.282,0.266,0.017
u_sequencer/hyp_freq[14]$_DFFE_PP_/D,0.263,0.266,-0.003
g_lane[0].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.337,0.266,0.070
g_lane[2].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.104,0.268,-0.164
g_lane[2].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.271,0.269,0.002
g_lane[2].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.282,0.270,0.013
g_lane[0].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.376,0.270,0.106
g_lane[2].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.187,0.274,-0.087
g_lane[2].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.171,0.274,-0.103
g_lane[0].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.250,0.275,-0.025
g_lane[1].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.297,0.276,0.021
u_sequencer/hyp_freq[0]$_DFFE_PP_/D,0.271,0.276,-0.004
g_lane[3].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.293,0.281,0.012
g_lane[1].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.181,0.281,-0.100
g_lane[1].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.241,0.284,-0.043
g_lane[1].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.196,0.284,-0.088
u_sequencer/hyp_freq[12]$_DFFE_PP_/D,0.289,0.285,0.004
g_lane[0].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.266,0.286,-0.020
u_sequencer/hyp_freq[9]$_DFFE_PP_/D,0.292,0.288,0.004
g_lane[0].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.114,0.288,-0.174
g_lane[0].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.264,0.292,-0.028
g_lane[0].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.235,0.298,-0.064
u_sequencer/hyp_freq[7]$_DFFE_PP_/D,0.305,0.300,0.005
g_lane[3].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.306,0.301,0.005
u_sequencer/u_estimates/g_bank[1].estimate[14]$_DFFE_PN0P_/D,0.270,0.301,-0.030
u_sequencer/hyp_freq[13]$_DFFE_PP_/D,0.289,0.302,-0.014
g_lane[1].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.264,0.303,-0.039
g_lane[3].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.251,0.304,-0.053
g_lane[0].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.255,0.304,-0.049
u_sequencer/hyp_freq[6]$_DFFE_PP_/D,0.309,0.305,0.004
g_lane[3].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.329,0.305,0.024
g_lane[2].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.252,0.306,-0.054
g_lane[1].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.255,0.308,-0.053
g_lane[1].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.259,0.310,-0.052
g_lane[2].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.190,0.312,-0.122
g_lane[1].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.258,0.312,-0.054
u_sequencer/last_slot[6]$_DFFE_PN0P_/D,0.279,0.312,-0.033
g_lane[1].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.305,0.317,-0.012
g_lane[0].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.266,0.319,-0.053
u_sequencer/hyp_freq[8]$_DFFE_PP_/D,0.323,0.319,0.004
g_lane[3].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.290,0.322,-0.032
g_lane[0].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.259,0.325,-0.066
g_lane[2].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.211,0.325,-0.115
u_sequencer/u_estimates/g_bank[1].estimate[0]$_DFFE_PN0P_/D,0.304,0.330,-0.026
g_lane[0].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.341,0.331,0.010
g_lane[1].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.234,0.333,-0.099
g_lane[2].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.221,0.335,-0.114
g_lane[0].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.360,0.337,0.023
u_sequencer/u_estimates/g_bank[0].estimate[14]$_DFFE_PN0P_/D,0.253,0.338,-0.086
u_sequencer/u_estimates/g_bank[0].estimate[19]$_DFFE_PN0P_/D,0.355,0.342,0.013
g_lane[1].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.265,0.343,-0.078
u_sequencer/hyp_freq[42]$_DFFE_PP_/D,0.341,0.345,-0.004
u_sequencer/hyp_tap[2]$_DFFE_PP_/D,0.304,0.346,-0.043
g_lane[1].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.402,0.352,0.050
g_lane[2].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.390,0.354,0.036
g_lane[1].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.140,0.355,-0.214
u_sequencer/u_cordic/g_iteration[8].next_x[22]$_DFF_P_/D,0.222,0.356,-0.134
g_lane[3].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.321,0.356,-0.035
u_sequencer/last_slot[3]$_DFFE_PN0P_/D,0.301,0.357,-0.056
g_lane[2].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.256,0.359,-0.102
u_sequencer/hyp_freq[47]$_DFFE_PP_/D,0.332,0.363,-0.031
u_sequencer/u_estimates/g_bank[0].estimate[12]$_DFFE_PN0P_/D,0.315,0.363,-0.048
g_lane[1].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.266,0.365,-0.099
u_sequencer/u_cordic/g_iteration[1].next_x[22]$_DFF_P_/D,0.254,0.366,-0.112
g_lane[2].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.348,0.369,-0.021
u_sequencer/hyp_freq[19]$_DFFE_PP_/D,0.444,0.371,0.073
g_lane[2].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.387,0.371,0.016
u_sequencer/hyp_freq[4]$_DFFE_PP_/D,0.372,0.373,-0.001
g_lane[2].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.246,0.373,-0.127
g_lane[3].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.279,0.374,-0.095
u_sequencer/hyp_freq[3]$_DFFE_PP_/D,0.379,0.378,0.001
g_lane[2].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.270,0.378,-0.108
u_sequencer/u_estimates/g_bank[1].estimate[17]$_DFFE_PN0P_/D,0.391,0.384,0.007
g_lane[2].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.301,0.386,-0.086
u_sequencer/hyp_freq[26]$_DFFE_PP_/D,0.416,0.390,0.026
g_lane[2].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.263,0.391,-0.128
u_sequencer/u_estimates/g_bank[0].estimate[17]$_DFFE_PN0P_/D,0.389,0.392,-0.003
g_lane[0].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.312,0.394,-0.082
g_lane[2].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.264,0.396,-0.132
u_sequencer/u_estimates/g_bank[0].estimate[1]$_DFFE_PN0P_/D,0.387,0.396,-0.009
u_sequencer/u_cordic/g_iteration[0].next_x[22]$_DFF_P_/D,0.351,0.397,-0.046
g_lane[0].u_lane/u_farrow_q/product_first[9]$_DFF_P_/D,0.538,0.397,0.140
u_sequencer/u_estimates/g_bank[0].estimate[16]$_DFFE_PN0P_/D,0.371,0.398,-0.027
u_sequencer/hyp_freq[2]$_DFFE_PP_/D,0.404,0.399,0.004
u_sequencer/u_estimates/g_bank[0].estimate[13]$_DFFE_PN0P_/D,0.398,0.400,-0.002
u_sequencer/hyp_freq[34]$_DFFE_PP_/D,0.414,0.400,0.014
u_sequencer/hyp_freq[32]$_DFFE_PP_/D,0.397,0.402,-0.005
u_sequencer/u_cordic/g_iteration[1].next_x[21]$_DFF_P_/D,0.271,0.403,-0.131
u_sequencer/u_estimates/g_bank[1].estimate[20]$_DFFE_PN0P_/D,0.455,0.406,0.049
u_sequencer/hyp_freq[22]$_DFFE_PP_/D,0.465,0.408,0.057
g_lane[1].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.362,0.409,-0.047
g_lane[1].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.353,0.411,-0.057
g_lane[1].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.299,0.413,-0.114
u_sequencer/u_estimates/g_bank[1].estimate[1]$_DFFE_PN0P_/D,0.399,0.416,-0.017
u_sequencer/hyp_tap[15]$_DFFE_PP_/D,0.383,0.416,-0.033
g_lane[3].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.363,0.417,-0.054
u_sequencer/hyp_freq[30]$_DFFE_PP_/D,0.445,0.418,0.027
g_lane[3].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.441,0.420,0.020
g_lane[0].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.460,0.421,0.039
u_sequencer/u_estimates/g_bank[1].estimate[13]$_DFFE_PN0P_/D,0.424,0.423,0.001
u_sequencer/hyp_freq[18]$_DFFE_PP_/D,0.439,0.423,0.016
u_sequencer/hyp_freq[23]$_DFFE_PP_/D,0.480,0.424,0.056
u_sequencer/hyp_freq[27]$_DFFE_PP_/D,0.451,0.425,0.026
u_sequencer/hyp_freq[21]$_DFFE_PP_/D,0.510,0.430,0.079
u_sequencer/u_estimates/g_bank[1].estimate[24]$_DFFE_PN0P_/D,0.453,0.431,0.022
u_sequencer/u_estimates/g_bank[1].estimate[3]$_DFFE_PN0P_/D,0.421,0.434,-0.013
u_sequencer/u_estimates/g_bank[0].estimate[20]$_DFFE_PN0P_/D,0.488,0.435,0.052
g_lane[0].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.405,0.437,-0.032
u_sequencer/last_slot[7]$_DFFE_PN0P_/D,0.349,0.438,-0.090
g_lane[2].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.523,0.440,0.083
u_sequencer/hyp_freq[28]$_DFFE_PP_/D,0.489,0.442,0.048
u_sequencer/hyp_freq[25]$_DFFE_PP_/D,0.521,0.443,0.078
g_lane[3].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.464,0.444,0.020
g_lane[1].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.410,0.445,-0.035
u_sequencer/hyp_freq[24]$_DFFE_PP_/D,0.494,0.446,0.048
u_sequencer/u_cordic/g_iteration[1].next_x[23]$_DFF_P_/D,0.324,0.447,-0.124
u_sequencer/u_estimates/g_bank[0].estimate[24]$_DFFE_PN0P_/D,0.479,0.447,0.031
u_sequencer/u_estimates/g_bank[0].estimate[18]$_DFFE_PN0P_/D,0.437,0.449,-0.012
u_sequencer/u_estimates/g_bank[1].estimate[18]$_DFFE_PN0P_/D,0.431,0.450,-0.019
u_sequencer/hyp_freq[20]$_DFFE_PP_/D,0.516,0.450,0.065
g_lane[2].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.268,0.452,-0.184
g_lane[0].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.329,0.455,-0.126
u_sequencer/hyp_freq[29]$_DFFE_PP_/D,0.491,0.455,0.035
u_sequencer/u_estimates/g_bank[1].estimate[16]$_DFFE_PN0P_/D,0.456,0.456,0.000
u_sequencer/last_slot[0]$_DFFE_PN0P_/D,0.427,0.459,-0.031
u_sequencer/u_estimates/g_bank[0].estimate[22]$_DFFE_PN0P_/D,0.453,0.462,-0.009
u_sequencer/hyp_freq[46]$_DFFE_PP_/D,0.456,0.463,-0.007
u_sequencer/hyp_freq[35]$_DFFE_PP_/D,0.464,0.464,-0.001
g_lane[2].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.299,0.465,-0.166
u_sequencer/hyp_freq[16]$_DFFE_PP_/D,0.526,0.466,0.060
g_lane[3].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.474,0.467,0.007
g_lane[1].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.507,0.468,0.040
u_sequencer/hyp_tap[7]$_DFFE_PP_/D,0.372,0.469,-0.097
g_lane[1].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.482,0.469,0.012
g_lane[2].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.463,0.470,-0.007
u_sequencer/hyp_freq[17]$_DFFE_PP_/D,0.527,0.471,0.055
u_sequencer/u_estimates/g_bank[0].estimate[15]$_DFFE_PN0P_/D,0.459,0.472,-0.013
u_sequencer/u_estimates/g_bank[1].estimate[22]$_DFFE_PN0P_/D,0.471,0.473,-0.002
g_lane[3].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.572,0.474,0.098
g_lane[0].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.440,0.475,-0.034
g_lane[1].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.336,0.475,-0.139
u_sequencer/u_estimates/g_bank[0].estimate[23]$_DFFE_PN0P_/D,0.527,0.476,0.051
u_sequencer/hyp_freq[44]$_DFFE_PP_/D,0.484,0.477,0.007
u_sequencer/hyp_tap[14]$_DFFE_PP_/D,0.441,0.477,-0.036
g_lane[0].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.550,0.478,0.072
g_lane[2].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.566,0.479,0.087
g_lane[3].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.431,0.483,-0.052
g_lane[1].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.409,0.484,-0.074
u_sequencer/u_estimates/g_bank[0].estimate[21]$_DFFE_PN0P_/D,0.524,0.485,0.038
g_lane[3].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.534,0.487,0.047
g_lane[1].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.396,0.489,-0.093
u_sequencer/last_slot[5]$_DFFE_PN0P_/D,0.389,0.490,-0.101
g_lane[0].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.412,0.492,-0.080
g_lane[0].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.457,0.494,-0.037
g_lane[3].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.575,0.496,0.079
u_sequencer/last_slot[2]$_DFFE_PN0P_/D,0.484,0.496,-0.012
g_lane[1].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.434,0.497,-0.063
g_lane[1].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.486,0.497,-0.011
g_lane[2].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.576,0.500,0.076
u_sequencer/u_estimates/g_bank[1].estimate[19]$_DFFE_PN0P_/D,0.539,0.501,0.038
g_lane[2].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.460,0.505,-0.045
u_sequencer/last_slot[4]$_DFFE_PN0P_/D,0.419,0.505,-0.086
g_lane[0].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.580,0.507,0.074
g_lane[2].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.400,0.507,-0.107
u_sequencer/u_estimates/g_bank[1].estimate[23]$_DFFE_PN0P_/D,0.552,0.507,0.044
g_lane[1].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.401,0.508,-0.107
g_lane[1].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.545,0.509,0.036
u_sequencer/u_cordic/g_iteration[1].g_rotate.next_y[23]$_DFF_P_/D,0.365,0.510,-0.145
g_lane[3].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.516,0.511,0.005
g_lane[2].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.376,0.512,-0.135
g_lane[2].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.405,0.514,-0.109
u_sequencer/u_cordic/g_iteration[1].next_x[19]$_DFF_P_/D,0.383,0.516,-0.133
u_sequencer/u_estimates/g_bank[1].estimate[15]$_DFFE_PN0P_/D,0.492,0.518,-0.026
g_lane[2].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.517,0.521,-0.004
u_sequencer/u_estimates/g_bank[1].estimate[21]$_DFFE_PN0P_/D,0.556,0.522,0.034
g_lane[1].u_lane/u_farrow_i/c3[2]$_DFF_P_/D,0.638,0.529,0.109
g_lane[0].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.617,0.533,0.084
g_lane[1].u_lane/u_correlator/i_q[15]$_DFF_P_/D,0.568,0.533,0.035
u_sequencer/u_estimates/g_bank[0].estimate[3]$_DFFE_PN0P_/D,0.506,0.534,-0.028
u_sequencer/hyp_tap[3]$_DFFE_PP_/D,0.513,0.535,-0.022
u_sequencer/u_estimates/g_bank[1].estimate[2]$_DFFE_PN0P_/D,0.524,0.539,-0.015
g_lane[0].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.501,0.545,-0.045
g_lane[3].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.477,0.554,-0.078
g_lane[3].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.475,0.555,-0.080
g_lane[3].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.547,0.555,-0.009
g_lane[1].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.531,0.556,-0.025
g_lane[0].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.658,0.556,0.102
g_lane[0].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.518,0.558,-0.039
u_sequencer/u_estimates/g_bank[0].estimate[2]$_DFFE_PN0P_/D,0.527,0.560,-0.033
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[18]$_DFF_P_/D,0.565,0.564,0.001
g_lane[3].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.651,0.565,0.087
g_lane[0].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.589,0.565,0.024
g_lane[3].u_lane/u_derotator/soft_i[11]$_DFF_P_/D,0.644,0.567,0.077
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[23]$_DFF_P_/D,0.522,0.569,-0.047
g_lane[3].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.541,0.573,-0.032
g_lane[3].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.577,0.579,-0.003
u_sequencer/u_cordic/g_iteration[7].next_x[19]$_DFF_P_/D,0.557,0.580,-0.023
u_sequencer/hyp_freq[33]$_DFFE_PP_/D,0.569,0.582,-0.013
g_lane[2].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.419,0.584,-0.166
g_lane[2].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.449,0.586,-0.138
g_lane[2].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.579,0.589,-0.010
u_sequencer/u_estimates/g_bank[0].estimate[5]$_DFFE_PN0P_/D,0.592,0.590,0.002
u_sequencer/u_cordic/g_iteration[1].next_x[16]$_DFF_P_/D,0.468,0.591,-0.123
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[19]$_DFF_P_/D,0.547,0.591,-0.044
g_lane[3].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.499,0.591,-0.093
g_lane[2].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.509,0.595,-0.085
u_sequencer/last_slot[1]$_DFFE_PN0P_/D,0.584,0.595,-0.011
g_lane[3].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.639,0.596,0.043
g_lane[0].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.560,0.599,-0.039
u_sequencer/hyp_tap[11]$_DFFE_PP_/D,0.622,0.600,0.022
g_lane[2].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.614,0.603,0.010
g_lane[1].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.501,0.603,-0.102
g_lane[3].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.577,0.604,-0.027
g_lane[0].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.627,0.605,0.022
u_sequencer/hyp_tap[6]$_DFFE_PP_/D,0.501,0.606,-0.105
g_lane[1].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.584,0.606,-0.023
g_lane[2].u_lane/u_correlator/q_q[15]$_DFF_P_/D,0.656,0.607,0.049
u_sequencer/u_cordic/g_iteration[5].g_rotate.next_y[20]$_DFF_P_/D,0.730,0.608,0.122
u_sequencer/hyp_tap[13]$_DFFE_PP_/D,0.557,0.611,-0.054
u_sequencer/hyp_freq[43]$_DFFE_PP_/D,0.554,0.611,-0.057
g_lane[2].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.522,0.615,-0.093
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[23]$_DFF_P_/D,0.529,0.615,-0.086
u_sequencer/u_cordic/g_iteration[2].g_rotate.next_y[23]$_DFF_P_/D,0.506,0.618,-0.112
g_lane[2].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.691,0.619,0.072
g_lane[3].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.616,0.623,-0.007
g_lane[2].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.531,0.627,-0.096
g_lane[1].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.596,0.627,-0.031
g_lane[0].u_lane/u_farrow_q/product_first[8]$_DFF_P_/D,0.766,0.632,0.134
u_sequencer/u_cordic/g_iteration[3].g_rotate.next_y[22]$_DFF_P_/D,0.649,0.632,0.017
u_sequencer/u_cordic/g_iteration[5].next_x[22]$_DFF_P_/D,0.578,0.633,-0.055
g_lane[0].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.618,0.634,-0.016
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[20]$_DFF_P_/D,0.564,0.636,-0.072
g_lane[1].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.410,0.639,-0.228
g_lane[3].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.673,0.639,0.033
g_lane[3].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.631,0.641,-0.009
g_lane[0].u_lane/u_correlator/i_i[13]$_DFF_P_/D,0.731,0.641,0.090
u_sequencer/hyp_tap[10]$_DFFE_PP_/D,0.652,0.643,0.010
g_lane[2].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.657,0.651,0.007
g_lane[1].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.555,0.655,-0.100
u_sequencer/u_estimates/g_bank[0].estimate[4]$_DFFE_PN0P_/D,0.705,0.657,0.048
u_sequencer/u_cordic/g_iteration[5].next_x[17]$_DFF_P_/D,0.725,0.660,0.064
g_lane[0].u_lane/u_farrow_q/product_second[10]$_DFF_P_/D,0.752,0.663,0.089
g_lane[1].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.593,0.666,-0.073
g_lane[3].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.574,0.666,-0.092
u_sequencer/hyp_freq[45]$_DFFE_PP_/D,0.667,0.667,0.000
g_lane[1].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.569,0.669,-0.100
g_lane[3].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.577,0.669,-0.092
g_lane[0].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.616,0.670,-0.054
g_lane[2].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.699,0.674,0.026
g_lane[1].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.510,0.674,-0.164
g_lane[1].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.613,0.676,-0.063
g_lane[1].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.696,0.677,0.019
g_lane[1].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.704,0.678,0.026
g_lane[3].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,0.602,0.682,-0.080
g_lane[0].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.752,0.683,0.069
u_sequencer/u_estimates/g_bank[1].estimate[5]$_DFFE_PN0P_/D,0.687,0.685,0.001
g_lane[3].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.697,0.686,0.011
u_sequencer/hyp_freq[36]$_DFFE_PP_/D,0.632,0.687,-0.054
g_lane[2].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.706,0.691,0.015
g_lane[2].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.703,0.695,0.009
u_sequencer/u_cordic/g_iteration[2].next_x[20]$_DFF_P_/D,0.700,0.704,-0.003
g_lane[0].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.617,0.704,-0.087
u_sequencer/u_cordic/g_iteration[8].next_x[23]$_DFF_P_/D,0.596,0.711,-0.115
u_sequencer/u_cordic/g_iteration[1].g_rotate.next_y[22]$_DFF_P_/D,0.619,0.715,-0.096
u_sequencer/hyp_tap[0]$_DFFE_PP_/D,0.679,0.720,-0.041
g_lane[0].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,0.663,0.722,-0.059
g_lane[2].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.599,0.724,-0.125
u_sequencer/u_estimates/g_bank[1].estimate[4]$_DFFE_PN0P_/D,0.768,0.725,0.043
g_lane[2].u_lane/u_farrow_q/product_second[10]$_DFF_P_/D,0.746,0.731,0.015
g_lane[3].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.700,0.732,-0.031
g_lane[2].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.599,0.733,-0.134
g_lane[3].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.719,0.735,-0.016
g_lane[0].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.633,0.738,-0.105
u_sequencer/u_cordic/g_iteration[5].next_x[20]$_DFF_P_/D,0.687,0.741,-0.053
g_lane[2].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.679,0.742,-0.063
g_lane[3].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.688,0.744,-0.056
g_lane[3].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.823,0.745,0.078
g_lane[0].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.803,0.746,0.057
u_sequencer/hyp_freq[38]$_DFFE_PP_/D,0.690,0.746,-0.056
g_lane[1].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.692,0.746,-0.054
g_lane[2].u_lane/u_farrow_q/product_first[8]$_DFF_P_/D,0.870,0.746,0.124
u_sequencer/u_cordic/g_iteration[7].next_x[23]$_DFF_P_/D,0.732,0.749,-0.016
u_sequencer/hyp_freq[37]$_DFFE_PP_/D,0.698,0.749,-0.051
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[21]$_DFF_P_/D,0.688,0.750,-0.062
g_lane[1].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.589,0.750,-0.161
u_sequencer/u_cordic/g_iteration[3].next_x[23]$_DFF_P_/D,0.801,0.755,0.046
u_sequencer/u_cordic/g_iteration[5].next_x[21]$_DFF_P_/D,0.659,0.755,-0.096
u_sequencer/u_cordic/g_iteration[5].g_rotate.next_y[22]$_DFF_P_/D,0.768,0.758,0.010
g_lane[0].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.723,0.763,-0.040
g_lane[3].u_lane/u_derotator/q_cosine[14]$_DFF_P_/D,0.819,0.763,0.056
g_lane[0].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.828,0.770,0.057
g_lane[0].u_lane/u_correlator/sum_i[24]$_DFFE_PP_/D,0.691,0.770,-0.080
g_lane[0].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,0.789,0.772,0.016
u_sequencer/u_cordic/g_iteration[3].next_x[20]$_DFF_P_/D,0.801,0.773,0.029
u_sequencer/u_estimates/g_bank[0].estimate[7]$_DFFE_PN0P_/D,0.759,0.777,-0.019
g_lane[1].u_lane/u_farrow_q/c3[7]$_DFF_P_/D,0.781,0.778,0.004
u_sequencer/u_cordic/g_iteration[7].next_x[22]$_DFF_P_/D,0.778,0.778,0.000
g_lane[0].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.807,0.780,0.027
g_lane[0].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.761,0.780,-0.019
g_lane[2].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.754,0.782,-0.028
g_lane[1].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.763,0.785,-0.022
g_lane[1].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.852,0.789,0.064
g_lane[0].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.699,0.792,-0.093
u_sequencer/u_cordic/g_iteration[7].next_x[20]$_DFF_P_/D,0.793,0.794,-0.001
g_lane[1].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.823,0.795,0.028
g_lane[1].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.639,0.795,-0.156
g_lane[3].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.792,0.795,-0.003
u_sequencer/u_cordic/g_iteration[7].next_x[21]$_DFF_P_/D,0.790,0.796,-0.006
u_sequencer/u_estimates/g_bank[0].estimate[6]$_DFFE_PN0P_/D,0.790,0.797,-0.007
u_sequencer/hyp_tap[1]$_DFFE_PP_/D,0.763,0.799,-0.036
g_lane[0].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.731,0.800,-0.069
g_lane[2].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.890,0.801,0.089
g_lane[0].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.631,0.803,-0.172
g_lane[3].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.834,0.806,0.029
g_lane[1].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.751,0.807,-0.056
g_lane[1].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.773,0.808,-0.035
g_lane[0].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.773,0.809,-0.036
g_lane[1].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.855,0.809,0.045
g_lane[1].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.692,0.813,-0.121
u_sequencer/hyp_freq[50]$_DFFE_PP_/D,0.774,0.815,-0.041
u_sequencer/u_cordic/g_iteration[8].next_x[14]$_DFF_P_/D,0.744,0.821,-0.077
g_lane[0].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.848,0.829,0.019
u_sequencer/hyp_freq[51]$_DFFE_PP_/D,0.845,0.831,0.014
u_sequencer/hyp_freq[39]$_DFFE_PP_/D,0.817,0.834,-0.017
u_sequencer/hyp_freq[48]$_DFFE_PP_/D,0.844,0.843,0.001
g_lane[1].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.803,0.849,-0.046
g_lane[0].u_lane/u_correlator/q_q[15]$_DFF_P_/D,0.953,0.850,0.103
g_lane[2].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.814,0.851,-0.038
g_lane[2].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.850,0.852,-0.002
u_sequencer/hyp_freq[49]$_DFFE_PP_/D,0.862,0.852,0.010
u_sequencer/u_estimates/g_bank[1].estimate[7]$_DFFE_PN0P_/D,0.843,0.857,-0.014
u_sequencer/u_estimates/g_bank[1].estimate[6]$_DFFE_PN0P_/D,0.862,0.860,0.002
u_sequencer/hyp_freq[40]$_DFFE_PP_/D,0.848,0.864,-0.016
g_lane[2].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.933,0.866,0.067
g_lane[0].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.875,0.868,0.007
g_lane[2].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.786,0.868,-0.082
u_sequencer/u_cordic/g_iteration[5].next_x[23]$_DFF_P_/D,0.878,0.874,0.004
u_sequencer/u_cordic/g_iteration[3].next_x[22]$_DFF_P_/D,0.937,0.879,0.058
u_sequencer/hyp_freq[41]$_DFFE_PP_/D,0.856,0.884,-0.028
g_lane[1].u_lane/u_farrow_i/product_third[9]$_DFF_P_/D,0.800,0.884,-0.084
u_sequencer/u_cordic/g_iteration[10].g_rotate.next_y[23]$_DFF_P_/D,0.897,0.884,0.012
g_lane[0].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.810,0.885,-0.076
g_lane[2].u_lane/u_correlator/i_i[13]$_DFF_P_/D,0.913,0.888,0.025
g_lane[3].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.953,0.889,0.064
g_lane[0].u_lane/u_correlator/q_q[16]$_DFF_P_/D,0.971,0.889,0.081
g_lane[1].u_lane/u_correlator/q_q[15]$_DFF_P_/D,0.801,0.898,-0.096
g_lane[1].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.843,0.904,-0.060
u_sequencer/hyp_tap[5]$_DFFE_PP_/D,0.811,0.904,-0.093
g_lane[2].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.975,0.907,0.067
g_lane[3].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.908,0.910,-0.002
g_lane[1].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.782,0.910,-0.128
g_lane[3].u_lane/u_farrow_q/product_third[9]$_DFF_P_/D,0.835,0.911,-0.077
u_sequencer/u_cordic/g_iteration[2].g_rotate.next_y[20]$_DFF_P_/D,0.795,0.912,-0.117
g_lane[2].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.888,0.913,-0.026
g_lane[3].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.973,0.916,0.057
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[21]$_DFF_P_/D,0.853,0.919,-0.066
g_lane[0].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.879,0.925,-0.046
u_sequencer/u_cordic/g_iteration[7].next_x[14]$_DFF_P_/D,0.872,0.926,-0.054
u_sequencer/u_cordic/g_iteration[1].g_rotate.next_y[20]$_DFF_P_/D,0.861,0.933,-0.072
u_sequencer/u_cordic/g_iteration[10].g_rotate.next_y[22]$_DFF_P_/D,0.888,0.937,-0.049
u_sequencer/u_cordic/g_iteration[3].g_rotate.next_y[23]$_DFF_P_/D,0.964,0.937,0.027
g_lane[0].u_lane/u_derotator/soft_i[11]$_DFF_P_/D,0.846,0.937,-0.091
g_lane[3].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.993,0.939,0.055
u_sequencer/u_cordic/g_iteration[7].g_rotate.next_y[21]$_DFF_P_/D,1.001,0.945,0.056
g_lane[1].u_lane/u_correlator/sum_i[24]$_DFFE_PP_/D,0.913,0.948,-0.035
g_lane[2].u_lane/u_farrow_i/product_first[8]$_DFF_P_/D,1.034,0.953,0.082
u_sequencer/u_cordic/g_iteration[8].next_x[21]$_DFF_P_/D,0.824,0.958,-0.134
u_sequencer/u_cordic/g_iteration[7].g_rotate.next_y[19]$_DFF_P_/D,1.019,0.959,0.060
g_lane[2].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,1.018,0.962,0.057
g_lane[3].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.981,0.963,0.018
u_sequencer/u_cordic/g_iteration[7].next_x[18]$_DFF_P_/D,0.947,0.967,-0.020
g_lane[2].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.870,0.968,-0.098
g_lane[1].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.916,0.971,-0.055
g_lane[3].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,0.977,0.977,-0.000
g_lane[0].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.942,0.980,-0.038
g_lane[2].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.961,0.981,-0.020
g_lane[3].u_lane/u_correlator/i_i[16]$_DFF_P_/D,1.045,0.986,0.059
g_lane[3].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.939,0.987,-0.048
g_lane[3].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,1.028,1.000,0.028
g_lane[2].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.958,1.002,-0.044
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[16]$_DFF_P_/D,1.011,1.007,0.005
g_lane[1].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,1.140,1.008,0.132
g_lane[1].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.955,1.008,-0.053
u_sequencer/hyp_tap[9]$_DFFE_PP_/D,1.024,1.008,0.016
g_lane[1].u_lane/u_farrow_q/product_third[9]$_DFF_P_/D,0.985,1.010,-0.025
u_sequencer/u_cordic/g_iteration[3].g_rotate.next_y[20]$_DFF_P_/D,1.064,1.010,0.054
g_lane[3].u_lane/u_correlator/i_i[13]$_DFF_P_/D,1.033,1.015,0.017
g_lane[1].u_lane/u_correlator/i_q[14]$_DFF_P_/D,1.040,1.017,0.023
scan_out[7],1.050,1.018,0.031
u_sequencer/u_cordic/g_iteration[8].next_x[20]$_DFF_P_/D,0.900,1.021,-0.120
g_lane[3].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,1.034,1.024,0.010
g_lane[1].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,1.008,1.026,-0.018
u_sequencer/u_cordic/g_iteration[8].g_rotate.next_y[22]$_DFF_P_/D,0.933,1.028,-0.095
g_lane[3].u_lane/u_derotator/soft_q[10]$_DFF_P_/D,0.954,1.028,-0.074
g_lane[3].u_lane/u_correlator/q_q[17]$_DFF_P_/D,1.104,1.038,0.066
g_lane[2].u_lane/u_correlator/q_q[16]$_DFF_P_/D,1.061,1.039,0.023
u_sequencer/u_cordic/g_iteration[5].next_x[19]$_DFF_P_/D,1.006,1.042,-0.036
g_lane[0].u_lane/u_derotator/i_sine[14]$_DFF_P_/D,1.060,1.043,0.016
u_sequencer/u_cordic/g_iteration[1].next_x[17]$_DFF_P_/D,0.900,1.044,-0.143
g_lane[0].u_lane/u_correlator/q_i[16]$_DFF_P_/D,1.122,1.045,0.077
u_sequencer/hyp_freq[15]$_DFFE_PP_/D,1.068,1.045,0.023
g_lane[2].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,1.013,1.046,-0.032
g_lane[2].u_lane/u_farrow_q/c3[7]$_DFF_P_/D,1.039,1.046,-0.007
u_sequencer/u_cordic/g_iteration[6].next_x[22]$_DFF_P_/D,1.053,1.047,0.006
u_sequencer/u_cordic/g_iteration[8].g_rotate.next_y[20]$_DFF_P_/D,0.961,1.052,-0.092
g_lane[0].u_lane/u_farrow_i/product_first[8]$_DFF_P_/D,1.081,1.053,0.028
u_sequencer/u_cordic/g_iteration[3].next_x[21]$_DFF_P_/D,1.168,1.054,0.114
u_sequencer/u_cordic/g_iteration[8].g_rotate.next_y[19]$_DFF_P_/D,0.974,1.054,-0.081
g_lane[1].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.877,1.059,-0.182
g_lane[3].u_lane/u_farrow_q/c3[7]$_DFF_P_/D,1.018,1.059,-0.041
u_output_stage/storage[0][14]$_DFFE_PP_/DE,1.126,1.067,0.060
u_sequencer/hyp_tap[12]$_DFFE_PP_/D,1.047,1.070,-0.023
g_lane[1].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.955,1.071,-0.116
g_lane[3].u_lane/u_farrow_q/product_first[9]$_DFF_P_/D,1.101,1.071,0.030
g_lane[3].u_lane/u_correlator/pair_i[17]$_SDFF_PN0_/D,1.093,1.072,0.021
g_lane[3].u_lane/u_correlator/sum_i[24]$_DFFE_PP_/D,1.132,1.085,0.047
u_sequencer/u_cordic/g_iteration[2].g_rotate.next_y[22]$_DFF_P_/D,0.952,1.087,-0.135
