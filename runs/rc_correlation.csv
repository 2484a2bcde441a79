endpoint,global_route_slack_ns,extracted_slack_ns,difference_ns
g_lane[0].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,-0.068,-0.081,0.013
g_lane[3].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.099,-0.037,0.136
g_lane[0].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.082,0.021,0.062
g_lane[0].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.068,0.033,0.035
g_lane[1].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.176,0.036,0.140
g_lane[2].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,-0.016,0.036,-0.053
g_lane[2].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.095,0.040,0.055
g_lane[2].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.106,0.052,0.054
g_lane[3].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.189,0.060,0.128
g_lane[0].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.051,0.062,-0.011
g_lane[3].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.070,0.068,0.002
g_lane[0].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,-0.018,0.069,-0.087
g_lane[0].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.105,0.072,0.034
g_lane[0].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.185,0.073,0.112
g_lane[0].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.149,0.081,0.068
g_lane[2].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.153,0.089,0.064
g_lane[2].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.140,0.101,0.039
g_lane[0].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.177,0.102,0.075
g_lane[0].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.165,0.111,0.054
g_lane[2].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.161,0.117,0.045
g_lane[2].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.107,0.119,-0.012
g_lane[1].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.063,0.121,-0.058
g_lane[3].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,0.097,0.122,-0.025
g_lane[0].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.158,0.126,0.032
g_lane[0].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.078,0.127,-0.049
g_lane[3].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.130,0.139,-0.009
g_lane[0].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.209,0.147,0.062
g_lane[1].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,0.135,0.148,-0.013
g_lane[3].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.144,0.148,-0.005
g_lane[1].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.147,0.151,-0.005
g_lane[0].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.083,0.153,-0.069
g_lane[2].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.146,0.155,-0.009
g_lane[1].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.129,0.156,-0.027
g_lane[1].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.192,0.157,0.035
u_sequencer/u_estimates/g_bank[1].estimate[12]$_DFFE_PN0P_/D,0.213,0.157,0.057
u_sequencer/hyp_freq[10]$_DFFE_PP_/D,0.208,0.157,0.051
g_lane[3].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.190,0.173,0.017
g_lane[0].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.181,0.176,0.005
g_lane[3].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.084,0.177,-0.093
g_lane[1].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.150,0.177,-0.027
u_sequencer/last_slot[8]$_DFFE_PN0P_/D,0.183,0.180,0.003
g_lane[0].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.209,0.180,0.029
u_sequencer/last_slot[10]$_DFFE_PN0P_/D,0.224,0.180,0.044
g_lane[0].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.269,0.180,0.089
g_lane[3].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.159,0.180,-0.021
g_lane[1].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.307,0.181,0.127
g_lane[3].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.198,0.181,0.017
g_lane[2].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.173,0.184,-0.011
g_lane[0].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.326,0.193,0.133
g_lane[2].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.241,0.195,0.047
g_lane[3].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.203,0.206,-0.003
u_sequencer/hyp_freq[5]$_DFFE_PP_/D,0.253,0.206,0.046
u_sequencer/hyp_freq[11]$_DFFE_PP_/D,0.264,0.210,0.054
g_lane[2].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.128,0.210,-0.083
u_sequencer/last_slot[9]$_DFFE_PN0P_/D,0.254,0.211,0.043
g_lane[2].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.253,0.213,0.039
g_lane[2].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.075,0.215,-0.140
g_lane[0].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.334,0.216,0.118
u_sequencer/hyp_freq[1]$_DFFE_PP_/D,0.265,0.216,0.049
g_lane[0].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.368,0.216,0.152
u_sequencer/u_estimates/g_bank[0].estimate[11]$_DFFE_PN0P_/D,0.246,0.221,0.025
g_lane[3].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.166,0.225,-0.060
g_lane[2].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.271,0.227,0.045
u_sequencer/hyp_freq[14]$_DFFE_PP_/D,0.265,0.227,0.038
g_lane[1].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.163,0.227,-0.064
g_lane[2].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.269,0.228,0.041
g_lane[1].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.219,0.233,-0.015
g_lane[3].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.304,0.233,0.071
u_sequencer/hyp_freq[12]$_DFFE_PP_/D,0.290,0.234,0.056
u_sequencer/hyp_freq[0]$_DFFE_PP_/D,0.273,0.235,0.038
g_lane[2].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.179,0.236,-0.056
g_lane[3].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.129,0.236,-0.107
u_sequencer/u_estimates/g_bank[1].estimate[11]$_DFFE_PN0P_/D,0.278,0.238,0.040
g_lane[3].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.271,0.239,0.031
u_sequencer/hyp_freq[9]$_DFFE_PP_/D,0.294,0.239,0.055
g_lane[3].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.246,0.240,0.006
u_sequencer/u_estimates/g_bank[0].estimate[0]$_DFFE_PN0P_/D,0.256,0.242,0.015
g_lane[3].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.246,0.243,0.003
g_lane[0].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.170,0.243,-0.073
u_sequencer/u_estimates/g_bank[1].estimate[10]$_DFFE_PN0P_/D,0.244,0.243,0.000
g_lane[1].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.321,0.245,0.076
g_lane[1].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.307,0.245,0.062
g_lane[3].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.201,0.252,-0.051
g_lane[0].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.229,0.252,-0.023
g_lane[3].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.240,0.255,-0.015
u_sequencer/u_estimates/g_bank[0].estimate[10]$_DFFE_PN0P_/D,0.258,0.256,0.001
u_sequencer/hyp_freq[7]$_DFFE_PP_/D,0.307,0.259,0.048
g_lane[1].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.253,0.259,-0.006
u_sequencer/hyp_freq[13]$_DFFE_PP_/D,0.298,0.260,0.038
g_lane[2].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.102,0.262,-0.160
u_sequencer/last_slot[6]$_DFFE_PN0P_/D,0.242,0.262,-0.020
u_sequencer/hyp_freq[6]$_DFFE_PP_/D,0.310,0.263,0.048
g_lane[0].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.164,0.266,-0.102
g_lane[1].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.245,0.266,-0.021
g_lane[0].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.233,0.269,-0.035
g_lane[2].u_lane/u_farrow_q/product_first[9]$_DFF_P_/D,0.405,0.275,0.130
u_sequencer/hyp_freq[8]$_DFFE_PP_/D,0.325,0.276,0.049
g_lane[2].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.197,0.276,-0.080
g_lane[0].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.138,0.281,-0.143
u_sequencer/u_estimates/g_bank[1].estimate[14]$_DFFE_PN0P_/D,0.274,0.285,-0.011
g_lane[3].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.292,0.294,-0.002
g_lane[1].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.235,0.295,-0.060
g_lane[0].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.259,0.296,-0.036
g_lane[1].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.259,0.297,-0.038
u_sequencer/u_estimates/g_bank[0].estimate[12]$_DFFE_PN0P_/D,0.335,0.305,0.029
g_lane[0].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.253,0.305,-0.052
g_lane[0].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.321,0.306,0.015
g_lane[3].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.311,0.306,0.005
u_sequencer/u_estimates/g_bank[0].estimate[14]$_DFFE_PN0P_/D,0.256,0.309,-0.053
g_lane[3].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.307,0.311,-0.004
g_lane[2].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.280,0.313,-0.033
g_lane[0].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.255,0.314,-0.058
u_sequencer/hyp_freq[42]$_DFFE_PP_/D,0.354,0.316,0.038
g_lane[1].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.263,0.319,-0.056
u_sequencer/hyp_freq[4]$_DFFE_PP_/D,0.374,0.319,0.055
g_lane[2].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.255,0.319,-0.064
u_sequencer/u_estimates/g_bank[1].estimate[0]$_DFFE_PN0P_/D,0.306,0.320,-0.013
g_lane[3].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.315,0.321,-0.005
u_sequencer/hyp_freq[3]$_DFFE_PP_/D,0.380,0.322,0.058
g_lane[0].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.249,0.324,-0.075
u_sequencer/last_slot[3]$_DFFE_PN0P_/D,0.283,0.327,-0.044
g_lane[3].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.329,0.327,0.002
g_lane[1].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.220,0.331,-0.111
g_lane[1].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.365,0.331,0.033
g_lane[1].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.292,0.331,-0.040
g_lane[1].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.288,0.333,-0.045
u_sequencer/u_estimates/g_bank[0].estimate[19]$_DFFE_PN0P_/D,0.365,0.334,0.031
u_sequencer/u_cordic/g_iteration[0].next_x[22]$_DFF_P_/D,0.345,0.335,0.009
g_lane[3].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.315,0.342,-0.026
u_sequencer/hyp_tap[2]$_DFFE_PP_/D,0.311,0.344,-0.032
g_lane[1].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.156,0.344,-0.188
g_lane[3].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.371,0.345,0.026
u_sequencer/hyp_freq[2]$_DFFE_PP_/D,0.405,0.347,0.058
u_sequencer/u_cordic/g_iteration[8].next_x[22]$_DFF_P_/D,0.215,0.348,-0.133
g_lane[1].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.268,0.351,-0.083
g_lane[0].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.232,0.351,-0.119
u_sequencer/hyp_tap[15]$_DFFE_PP_/D,0.379,0.354,0.025
g_lane[3].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.402,0.358,0.044
g_lane[1].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.293,0.358,-0.065
g_lane[3].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.290,0.359,-0.069
g_lane[2].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.269,0.362,-0.093
g_lane[1].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.228,0.363,-0.134
u_sequencer/hyp_freq[47]$_DFFE_PP_/D,0.342,0.364,-0.022
g_lane[2].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.284,0.366,-0.082
g_lane[0].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.286,0.368,-0.082
g_lane[1].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.333,0.372,-0.039
u_sequencer/u_estimates/g_bank[0].estimate[16]$_DFFE_PN0P_/D,0.374,0.374,0.000
g_lane[3].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.320,0.375,-0.055
u_sequencer/u_estimates/g_bank[1].estimate[20]$_DFFE_PN0P_/D,0.458,0.376,0.082
u_sequencer/u_cordic/g_iteration[1].next_x[22]$_DFF_P_/D,0.249,0.376,-0.127
u_sequencer/hyp_freq[26]$_DFFE_PP_/D,0.411,0.376,0.034
u_sequencer/u_estimates/g_bank[1].estimate[17]$_DFFE_PN0P_/D,0.400,0.376,0.024
u_sequencer/u_estimates/g_bank[0].estimate[17]$_DFFE_PN0P_/D,0.399,0.378,0.021
g_lane[3].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.278,0.381,-0.103
g_lane[0].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.273,0.381,-0.109
g_lane[0].u_lane/u_farrow_q/product_first[9]$_DFF_P_/D,0.523,0.383,0.140
g_lane[1].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.324,0.383,-0.060
u_sequencer/hyp_freq[19]$_DFFE_PP_/D,0.440,0.384,0.056
g_lane[2].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.290,0.385,-0.095
u_sequencer/hyp_freq[32]$_DFFE_PP_/D,0.410,0.387,0.023
u_sequencer/hyp_freq[34]$_DFFE_PP_/D,0.427,0.391,0.036
g_lane[2].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.265,0.396,-0.131
g_lane[1].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.363,0.396,-0.034
g_lane[2].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.329,0.398,-0.069
u_sequencer/last_slot[7]$_DFFE_PN0P_/D,0.331,0.401,-0.070
u_sequencer/last_slot[0]$_DFFE_PN0P_/D,0.389,0.402,-0.012
g_lane[2].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.290,0.406,-0.116
u_sequencer/u_estimates/g_bank[1].estimate[24]$_DFFE_PN0P_/D,0.456,0.407,0.049
g_lane[3].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.361,0.408,-0.047
u_sequencer/hyp_freq[30]$_DFFE_PP_/D,0.440,0.409,0.031
u_sequencer/hyp_freq[22]$_DFFE_PP_/D,0.460,0.410,0.050
u_sequencer/hyp_freq[27]$_DFFE_PP_/D,0.445,0.410,0.035
u_sequencer/u_estimates/g_bank[0].estimate[13]$_DFFE_PN0P_/D,0.413,0.413,0.000
u_sequencer/u_estimates/g_bank[0].estimate[20]$_DFFE_PN0P_/D,0.491,0.414,0.077
g_lane[3].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.431,0.414,0.016
g_lane[2].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.389,0.415,-0.027
u_sequencer/u_estimates/g_bank[0].estimate[1]$_DFFE_PN0P_/D,0.389,0.416,-0.027
g_lane[2].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.387,0.416,-0.029
g_lane[1].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.428,0.417,0.011
u_sequencer/u_estimates/g_bank[1].estimate[1]$_DFFE_PN0P_/D,0.401,0.418,-0.017
u_sequencer/hyp_tap[14]$_DFFE_PP_/D,0.437,0.424,0.013
u_sequencer/u_estimates/g_bank[0].estimate[24]$_DFFE_PN0P_/D,0.482,0.425,0.057
g_lane[1].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.381,0.426,-0.046
g_lane[0].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.321,0.427,-0.106
g_lane[3].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.441,0.427,0.014
u_sequencer/u_estimates/g_bank[1].estimate[18]$_DFFE_PN0P_/D,0.434,0.428,0.006
u_sequencer/u_cordic/g_iteration[1].next_x[21]$_DFF_P_/D,0.266,0.430,-0.164
u_sequencer/u_estimates/g_bank[0].estimate[18]$_DFFE_PN0P_/D,0.441,0.430,0.011
u_sequencer/u_estimates/g_bank[1].estimate[13]$_DFFE_PN0P_/D,0.440,0.431,0.009
u_sequencer/hyp_freq[29]$_DFFE_PP_/D,0.485,0.431,0.054
u_sequencer/last_slot[2]$_DFFE_PN0P_/D,0.456,0.432,0.024
u_sequencer/hyp_freq[23]$_DFFE_PP_/D,0.482,0.432,0.049
g_lane[3].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.539,0.433,0.107
g_lane[1].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.368,0.434,-0.066
g_lane[1].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.320,0.435,-0.114
u_sequencer/hyp_freq[24]$_DFFE_PP_/D,0.489,0.438,0.052
u_sequencer/hyp_freq[18]$_DFFE_PP_/D,0.434,0.441,-0.007
g_lane[1].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.483,0.444,0.039
g_lane[0].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.409,0.444,-0.035
u_sequencer/u_estimates/g_bank[1].estimate[16]$_DFFE_PN0P_/D,0.459,0.445,0.015
u_sequencer/hyp_freq[46]$_DFFE_PP_/D,0.469,0.446,0.023
u_sequencer/hyp_freq[28]$_DFFE_PP_/D,0.491,0.446,0.045
u_sequencer/hyp_freq[35]$_DFFE_PP_/D,0.462,0.447,0.015
u_sequencer/u_estimates/g_bank[1].estimate[3]$_DFFE_PN0P_/D,0.423,0.448,-0.025
g_lane[0].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.353,0.449,-0.096
u_sequencer/hyp_tap[7]$_DFFE_PP_/D,0.368,0.450,-0.082
g_lane[1].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.447,0.451,-0.004
g_lane[2].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.446,0.452,-0.006
g_lane[2].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.267,0.452,-0.185
u_sequencer/last_slot[5]$_DFFE_PN0P_/D,0.379,0.452,-0.074
u_sequencer/hyp_freq[20]$_DFFE_PP_/D,0.510,0.453,0.057
u_sequencer/hyp_freq[21]$_DFFE_PP_/D,0.506,0.453,0.053
g_lane[1].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.404,0.454,-0.050
g_lane[1].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.410,0.455,-0.045
u_sequencer/u_estimates/g_bank[0].estimate[23]$_DFFE_PN0P_/D,0.530,0.456,0.074
u_sequencer/hyp_freq[25]$_DFFE_PP_/D,0.517,0.460,0.057
u_sequencer/hyp_freq[16]$_DFFE_PP_/D,0.520,0.461,0.060
u_sequencer/u_cordic/g_iteration[1].next_x[23]$_DFF_P_/D,0.319,0.462,-0.143
u_sequencer/hyp_freq[44]$_DFFE_PP_/D,0.497,0.462,0.036
u_sequencer/u_estimates/g_bank[0].estimate[22]$_DFFE_PN0P_/D,0.465,0.464,0.001
u_sequencer/u_estimates/g_bank[0].estimate[15]$_DFFE_PN0P_/D,0.463,0.464,-0.002
u_sequencer/hyp_freq[17]$_DFFE_PP_/D,0.521,0.466,0.055
u_sequencer/u_estimates/g_bank[1].estimate[22]$_DFFE_PN0P_/D,0.482,0.467,0.016
g_lane[2].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.298,0.468,-0.170
u_sequencer/u_estimates/g_bank[0].estimate[21]$_DFFE_PN0P_/D,0.527,0.468,0.059
g_lane[3].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.428,0.469,-0.041
u_sequencer/u_estimates/g_bank[1].estimate[19]$_DFFE_PN0P_/D,0.542,0.470,0.073
g_lane[1].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.456,0.470,-0.014
g_lane[3].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.571,0.474,0.097
g_lane[2].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.386,0.482,-0.096
g_lane[2].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.391,0.485,-0.094
u_sequencer/u_estimates/g_bank[1].estimate[23]$_DFFE_PN0P_/D,0.555,0.486,0.069
u_sequencer/last_slot[4]$_DFFE_PN0P_/D,0.409,0.488,-0.079
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[18]$_DFF_P_/D,0.565,0.489,0.075
g_lane[3].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.474,0.490,-0.016
g_lane[2].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.524,0.491,0.033
u_sequencer/u_estimates/g_bank[1].estimate[21]$_DFFE_PN0P_/D,0.560,0.491,0.069
g_lane[2].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.463,0.493,-0.030
g_lane[2].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.567,0.496,0.071
g_lane[2].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.375,0.499,-0.124
u_sequencer/u_cordic/g_iteration[1].g_rotate.next_y[23]$_DFF_P_/D,0.401,0.501,-0.100
u_sequencer/u_estimates/g_bank[1].estimate[15]$_DFFE_PN0P_/D,0.495,0.504,-0.009
g_lane[1].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.301,0.507,-0.206
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[23]$_DFF_P_/D,0.510,0.508,0.002
u_sequencer/u_cordic/g_iteration[1].next_x[19]$_DFF_P_/D,0.378,0.508,-0.131
g_lane[2].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.517,0.512,0.005
g_lane[0].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.430,0.513,-0.083
g_lane[3].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.534,0.515,0.019
g_lane[1].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.394,0.517,-0.123
u_sequencer/last_slot[1]$_DFFE_PN0P_/D,0.554,0.519,0.035
g_lane[0].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.618,0.525,0.092
g_lane[0].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.557,0.526,0.031
g_lane[2].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.403,0.527,-0.124
g_lane[1].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.514,0.528,-0.014
u_sequencer/hyp_tap[3]$_DFFE_PP_/D,0.521,0.532,-0.011
g_lane[0].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.447,0.533,-0.085
g_lane[0].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.463,0.533,-0.070
g_lane[0].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.509,0.534,-0.025
g_lane[0].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.508,0.540,-0.032
g_lane[0].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.609,0.540,0.069
u_sequencer/u_cordic/g_iteration[7].next_x[19]$_DFF_P_/D,0.550,0.542,0.008
g_lane[1].u_lane/u_correlator/i_q[15]$_DFF_P_/D,0.601,0.543,0.057
g_lane[3].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.572,0.544,0.028
g_lane[3].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.476,0.545,-0.069
u_sequencer/hyp_tap[13]$_DFFE_PP_/D,0.553,0.546,0.008
g_lane[3].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.516,0.547,-0.031
u_sequencer/u_estimates/g_bank[0].estimate[3]$_DFFE_PN0P_/D,0.508,0.547,-0.039
u_sequencer/u_estimates/g_bank[0].estimate[5]$_DFFE_PN0P_/D,0.562,0.548,0.014
g_lane[1].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.520,0.549,-0.030
g_lane[0].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.526,0.556,-0.029
g_lane[2].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.502,0.557,-0.056
g_lane[0].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.587,0.558,0.030
g_lane[0].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.419,0.558,-0.139
g_lane[2].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.575,0.562,0.013
g_lane[3].u_lane/u_derotator/soft_i[11]$_DFF_P_/D,0.652,0.563,0.090
g_lane[1].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.684,0.565,0.119
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[19]$_DFF_P_/D,0.526,0.565,-0.040
g_lane[3].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.475,0.568,-0.092
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[23]$_DFF_P_/D,0.529,0.568,-0.039
u_sequencer/hyp_freq[33]$_DFFE_PP_/D,0.582,0.569,0.013
g_lane[0].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.627,0.573,0.054
g_lane[1].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.480,0.574,-0.095
g_lane[2].u_lane/u_correlator/q_q[15]$_DFF_P_/D,0.674,0.576,0.098
g_lane[3].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.659,0.577,0.082
g_lane[2].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.579,0.578,0.000
g_lane[2].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.447,0.579,-0.132
u_sequencer/u_estimates/g_bank[1].estimate[2]$_DFFE_PN0P_/D,0.527,0.582,-0.056
u_sequencer/hyp_tap[6]$_DFFE_PP_/D,0.497,0.583,-0.086
g_lane[0].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.636,0.585,0.050
g_lane[3].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.537,0.587,-0.050
g_lane[3].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.568,0.588,-0.020
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[20]$_DFF_P_/D,0.564,0.588,-0.024
g_lane[3].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.499,0.588,-0.090
u_sequencer/u_estimates/g_bank[0].estimate[2]$_DFFE_PN0P_/D,0.529,0.595,-0.065
g_lane[2].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.521,0.601,-0.081
g_lane[1].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.608,0.604,0.004
u_sequencer/u_cordic/g_iteration[1].next_x[16]$_DFF_P_/D,0.464,0.605,-0.142
u_sequencer/u_cordic/g_iteration[2].g_rotate.next_y[23]$_DFF_P_/D,0.501,0.606,-0.105
g_lane[2].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.480,0.609,-0.128
u_sequencer/hyp_freq[43]$_DFFE_PP_/D,0.573,0.611,-0.037
g_lane[1].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.584,0.615,-0.031
u_sequencer/u_cordic/g_iteration[2].next_x[20]$_DFF_P_/D,0.690,0.617,0.073
g_lane[0].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.624,0.618,0.006
u_sequencer/hyp_tap[11]$_DFFE_PP_/D,0.627,0.619,0.008
g_lane[1].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.563,0.622,-0.059
g_lane[1].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.556,0.625,-0.069
g_lane[3].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.670,0.626,0.044
g_lane[3].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.616,0.632,-0.016
g_lane[1].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.583,0.634,-0.051
u_sequencer/hyp_freq[45]$_DFFE_PP_/D,0.668,0.634,0.033
u_sequencer/u_estimates/g_bank[0].estimate[4]$_DFFE_PN0P_/D,0.667,0.634,0.033
g_lane[0].u_lane/u_farrow_q/product_first[8]$_DFF_P_/D,0.774,0.637,0.137
g_lane[3].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.614,0.640,-0.026
u_sequencer/u_estimates/g_bank[1].estimate[5]$_DFFE_PN0P_/D,0.656,0.641,0.015
g_lane[2].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.688,0.643,0.045
u_sequencer/u_cordic/g_iteration[5].next_x[17]$_DFF_P_/D,0.725,0.644,0.080
g_lane[3].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.628,0.645,-0.017
g_lane[3].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.600,0.646,-0.046
u_sequencer/hyp_tap[10]$_DFFE_PP_/D,0.648,0.650,-0.002
g_lane[2].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.654,0.651,0.002
g_lane[2].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.612,0.657,-0.045
g_lane[1].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.529,0.660,-0.131
u_sequencer/u_cordic/g_iteration[5].next_x[22]$_DFF_P_/D,0.571,0.676,-0.105
g_lane[0].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.624,0.679,-0.055
g_lane[2].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.536,0.679,-0.143
g_lane[3].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.609,0.679,-0.070
g_lane[2].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.599,0.680,-0.081
g_lane[2].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.728,0.680,0.048
g_lane[1].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.576,0.681,-0.104
g_lane[0].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,0.663,0.683,-0.020
g_lane[0].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.627,0.684,-0.058
g_lane[2].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.666,0.685,-0.020
g_lane[1].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.550,0.685,-0.135
g_lane[1].u_lane/u_farrow_q/c3[7]$_DFF_P_/D,0.750,0.685,0.064
g_lane[2].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.736,0.692,0.043
u_sequencer/hyp_freq[36]$_DFFE_PP_/D,0.656,0.694,-0.037
g_lane[0].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.753,0.695,0.058
u_sequencer/u_cordic/g_iteration[3].next_x[23]$_DFF_P_/D,0.806,0.695,0.111
g_lane[2].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.560,0.696,-0.137
u_sequencer/u_cordic/g_iteration[3].g_rotate.next_y[22]$_DFF_P_/D,0.654,0.696,-0.042
g_lane[1].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.675,0.701,-0.026
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[21]$_DFF_P_/D,0.688,0.701,-0.013
g_lane[0].u_lane/u_correlator/i_i[13]$_DFF_P_/D,0.728,0.702,0.026
u_sequencer/u_estimates/g_bank[1].estimate[4]$_DFFE_PN0P_/D,0.730,0.705,0.025
u_sequencer/u_cordic/g_iteration[8].next_x[23]$_DFF_P_/D,0.589,0.706,-0.117
u_sequencer/u_cordic/g_iteration[1].g_rotate.next_y[22]$_DFF_P_/D,0.676,0.706,-0.030
g_lane[0].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.835,0.711,0.124
u_sequencer/u_cordic/g_iteration[7].next_x[23]$_DFF_P_/D,0.725,0.711,0.014
u_sequencer/hyp_tap[0]$_DFFE_PP_/D,0.686,0.716,-0.029
g_lane[0].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.566,0.718,-0.151
g_lane[3].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.790,0.719,0.071
g_lane[3].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,0.617,0.720,-0.103
g_lane[0].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.799,0.720,0.079
g_lane[0].u_lane/u_farrow_q/product_second[10]$_DFF_P_/D,0.745,0.721,0.024
u_sequencer/hyp_freq[50]$_DFFE_PP_/D,0.736,0.724,0.013
g_lane[1].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.851,0.728,0.124
g_lane[2].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.707,0.731,-0.024
g_lane[3].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.747,0.737,0.010
u_sequencer/hyp_freq[38]$_DFFE_PP_/D,0.703,0.738,-0.035
u_sequencer/hyp_freq[51]$_DFFE_PP_/D,0.807,0.739,0.068
u_sequencer/u_cordic/g_iteration[5].next_x[20]$_DFF_P_/D,0.687,0.739,-0.052
g_lane[3].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.719,0.740,-0.020
u_sequencer/u_cordic/g_iteration[7].next_x[22]$_DFF_P_/D,0.772,0.741,0.031
u_sequencer/hyp_freq[37]$_DFFE_PP_/D,0.711,0.741,-0.030
u_sequencer/u_estimates/g_bank[0].estimate[7]$_DFFE_PN0P_/D,0.721,0.751,-0.030
u_sequencer/u_cordic/g_iteration[7].next_x[20]$_DFF_P_/D,0.786,0.754,0.032
u_sequencer/hyp_freq[48]$_DFFE_PP_/D,0.804,0.756,0.048
u_sequencer/u_cordic/g_iteration[7].next_x[21]$_DFF_P_/D,0.783,0.757,0.026
g_lane[1].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.767,0.758,0.009
g_lane[0].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.624,0.759,-0.135
g_lane[3].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.691,0.761,-0.070
u_sequencer/u_cordic/g_iteration[5].next_x[21]$_DFF_P_/D,0.652,0.762,-0.110
g_lane[1].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.775,0.762,0.012
u_sequencer/hyp_freq[49]$_DFFE_PP_/D,0.824,0.764,0.060
u_sequencer/u_estimates/g_bank[0].estimate[6]$_DFFE_PN0P_/D,0.752,0.765,-0.012
u_sequencer/u_cordic/g_iteration[3].next_x[20]$_DFF_P_/D,0.806,0.765,0.041
g_lane[2].u_lane/u_farrow_q/product_second[10]$_DFF_P_/D,0.762,0.767,-0.004
g_lane[2].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.642,0.769,-0.127
g_lane[0].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.640,0.774,-0.134
g_lane[1].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.692,0.777,-0.085
g_lane[1].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.667,0.778,-0.111
g_lane[2].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.643,0.780,-0.137
g_lane[0].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.838,0.780,0.058
g_lane[3].u_lane/u_derotator/q_cosine[14]$_DFF_P_/D,0.819,0.781,0.038
g_lane[0].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.732,0.782,-0.051
g_lane[3].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.700,0.782,-0.082
u_sequencer/hyp_tap[1]$_DFFE_PP_/D,0.770,0.786,-0.015
g_lane[2].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.756,0.790,-0.034
u_sequencer/u_cordic/g_iteration[5].g_rotate.next_y[20]$_DFF_P_/D,0.730,0.792,-0.062
g_lane[2].u_lane/u_farrow_q/product_first[8]$_DFF_P_/D,0.904,0.795,0.109
g_lane[0].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,0.786,0.798,-0.012
g_lane[3].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.792,0.799,-0.007
g_lane[1].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.763,0.801,-0.038
g_lane[1].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.860,0.801,0.059
g_lane[0].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.805,0.803,0.001
g_lane[0].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.844,0.805,0.039
g_lane[2].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.884,0.805,0.078
g_lane[0].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.660,0.806,-0.146
g_lane[1].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.773,0.807,-0.034
u_sequencer/u_cordic/g_iteration[5].g_rotate.next_y[22]$_DFF_P_/D,0.768,0.812,-0.044
u_sequencer/u_cordic/g_iteration[8].next_x[14]$_DFF_P_/D,0.750,0.815,-0.064
u_sequencer/u_cordic/g_iteration[3].next_x[22]$_DFF_P_/D,0.942,0.821,0.121
u_sequencer/hyp_freq[39]$_DFFE_PP_/D,0.831,0.823,0.007
g_lane[1].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.746,0.824,-0.078
g_lane[3].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.808,0.827,-0.019
g_lane[0].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.742,0.829,-0.086
g_lane[0].u_lane/u_correlator/sum_i[24]$_DFFE_PP_/D,0.698,0.832,-0.134
u_sequencer/u_estimates/g_bank[1].estimate[6]$_DFFE_PN0P_/D,0.824,0.833,-0.009
u_sequencer/u_estimates/g_bank[1].estimate[7]$_DFFE_PN0P_/D,0.805,0.833,-0.028
g_lane[0].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.811,0.842,-0.031
g_lane[2].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.891,0.843,0.048
g_lane[2].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.813,0.846,-0.034
g_lane[2].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.850,0.848,0.002
g_lane[1].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.891,0.848,0.042
g_lane[0].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.706,0.852,-0.146
u_sequencer/hyp_freq[40]$_DFFE_PP_/D,0.861,0.861,-0.000
g_lane[0].u_lane/u_correlator/q_q[15]$_DFF_P_/D,0.957,0.866,0.090
u_sequencer/u_cordic/g_iteration[5].next_x[23]$_DFF_P_/D,0.878,0.867,0.011
u_sequencer/hyp_freq[41]$_DFFE_PP_/D,0.869,0.869,-0.000
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[21]$_DFF_P_/D,0.842,0.870,-0.029
g_lane[3].u_lane/u_farrow_q/product_third[9]$_DFF_P_/D,0.827,0.878,-0.050
g_lane[2].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.938,0.884,0.053
g_lane[3].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.948,0.886,0.062
g_lane[0].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.797,0.890,-0.093
g_lane[2].u_lane/u_correlator/i_i[13]$_DFF_P_/D,0.914,0.896,0.019
u_sequencer/u_cordic/g_iteration[2].g_rotate.next_y[20]$_DFF_P_/D,0.790,0.896,-0.106
u_sequencer/hyp_tap[5]$_DFFE_PP_/D,0.816,0.901,-0.085
g_lane[0].u_lane/u_correlator/q_q[16]$_DFF_P_/D,0.975,0.901,0.074
g_lane[2].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.843,0.906,-0.064
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[16]$_DFF_P_/D,1.011,0.907,0.105
g_lane[2].u_lane/u_farrow_q/c3[7]$_DFF_P_/D,0.930,0.910,0.021
u_sequencer/u_cordic/g_iteration[3].g_rotate.next_y[23]$_DFF_P_/D,0.969,0.911,0.058
g_lane[3].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.943,0.912,0.031
u_sequencer/u_cordic/g_iteration[10].g_rotate.next_y[23]$_DFF_P_/D,0.897,0.912,-0.015
g_lane[1].u_lane/u_correlator/sum_i[24]$_DFFE_PP_/D,0.883,0.914,-0.031
g_lane[2].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.886,0.918,-0.032
g_lane[1].u_lane/u_farrow_i/product_third[9]$_DFF_P_/D,0.800,0.918,-0.118
u_sequencer/u_cordic/g_iteration[1].g_rotate.next_y[20]$_DFF_P_/D,0.918,0.920,-0.002
g_lane[0].u_lane/u_derotator/soft_i[11]$_DFF_P_/D,0.846,0.922,-0.077
u_sequencer/u_cordic/g_iteration[7].next_x[14]$_DFF_P_/D,0.872,0.923,-0.051
g_lane[3].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.943,0.924,0.020
g_lane[3].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.904,0.924,-0.020
g_lane[1].u_lane/u_correlator/q_q[15]$_DFF_P_/D,0.825,0.925,-0.100
u_sequencer/u_cordic/g_iteration[7].next_x[18]$_DFF_P_/D,0.940,0.929,0.011
g_lane[2].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.857,0.932,-0.076
u_sequencer/u_cordic/g_iteration[7].g_rotate.next_y[21]$_DFF_P_/D,0.999,0.936,0.063
g_lane[1].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.844,0.936,-0.092
u_sequencer/u_cordic/g_iteration[8].next_x[21]$_DFF_P_/D,0.817,0.950,-0.133
u_sequencer/u_cordic/g_iteration[7].g_rotate.next_y[19]$_DFF_P_/D,1.010,0.953,0.057
u_sequencer/u_cordic/g_iteration[6].next_x[22]$_DFF_P_/D,1.046,0.953,0.092
g_lane[3].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.993,0.955,0.039
g_lane[3].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.985,0.958,0.027
g_lane[2].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.975,0.958,0.017
u_sequencer/u_cordic/g_iteration[10].g_rotate.next_y[22]$_DFF_P_/D,0.888,0.959,-0.070
g_lane[0].u_lane/u_correlator/q_i[16]$_DFF_P_/D,1.115,0.967,0.148
g_lane[2].u_lane/u_farrow_i/product_first[8]$_DFF_P_/D,1.035,0.968,0.067
g_lane[1].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.916,0.977,-0.060
g_lane[0].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.950,0.979,-0.029
u_sequencer/u_cordic/g_iteration[3].next_x[21]$_DFF_P_/D,1.173,0.990,0.183
g_lane[3].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.936,0.991,-0.055
scan_out[7],1.041,0.993,0.048
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[22]$_DFF_P_/D,1.083,0.995,0.088
g_lane[1].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.956,0.995,-0.039
u_sequencer/u_cordic/g_iteration[8].g_rotate.next_y[22]$_DFF_P_/D,0.942,0.995,-0.053
g_lane[3].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,0.977,1.001,-0.024
g_lane[2].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.963,1.007,-0.044
g_lane[3].u_lane/u_correlator/i_i[16]$_DFF_P_/D,1.041,1.008,0.032
g_lane[3].u_lane/u_correlator/i_i[13]$_DFF_P_/D,1.034,1.009,0.025
u_sequencer/u_cordic/g_iteration[8].next_x[20]$_DFF_P_/D,0.893,1.014,-0.120
g_lane[2].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.957,1.014,-0.057
g_lane[0].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.898,1.015,-0.117
u_sequencer/hyp_freq[58]$_DFFE_PP_/D,1.159,1.015,0.144
u_sequencer/u_cordic/g_iteration[8].g_rotate.next_y[20]$_DFF_P_/D,0.969,1.016,-0.047
g_lane[2].u_lane/u_correlator/q_q[16]$_DFF_P_/D,1.080,1.019,0.061
u_sequencer/hyp_freq[15]$_DFFE_PP_/D,1.070,1.021,0.049
u_sequencer/u_cordic/g_iteration[6].next_x[16]$_DFF_P_/D,1.085,1.022,0.063
g_lane[1].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,1.008,1.024,-0.016
u_sequencer/u_cordic/g_iteration[8].g_rotate.next_y[19]$_DFF_P_/D,0.982,1.026,-0.044
g_lane[3].u_lane/u_correlator/q_q[17]$_DFF_P_/D,1.109,1.028,0.081
g_lane[1].u_lane/u_farrow_q/product_third[9]$_DFF_P_/D,0.985,1.028,-0.043
g_lane[3].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.981,1.029,-0.048
g_lane[0].u_lane/u_correlator/i_q[15]$_DFF_P_/D,1.100,1.034,0.065
u_sequencer/hyp_tap[9]$_DFFE_PP_/D,1.029,1.034,-0.005
g_lane[3].u_lane/u_derotator/soft_q[10]$_DFF_P_/D,0.969,1.040,-0.070
g_lane[1].u_lane/u_correlator/i_q[14]$_DFF_P_/D,1.073,1.040,0.033
u_sequencer/u_cordic/g_iteration[5].next_x[19]$_DFF_P_/D,1.006,1.041,-0.035
g_lane[0].u_lane/u_farrow_i/product_first[8]$_DFF_P_/D,1.101,1.042,0.059
g_lane[1].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.893,1.044,-0.151
u_sequencer/hyp_freq[55]$_DFFE_PP_/D,1.193,1.045,0.148
g_lane[0].u_lane/u_derotator/soft_i[8]$_DFF_P_/D,1.009,1.046,-0.037
u_sequencer/u_cordic/g_iteration[1].next_x[17]$_DFF_P_/D,0.895,1.046,-0.151
g_lane[2].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,1.015,1.052,-0.037
g_lane[0].u_lane/u_correlator/i_q[13]$_DFF_P_/D,1.177,1.053,0.124
u_sequencer/hyp_freq[61]$_DFFE_PP_/D,1.189,1.054,0.136
u_sequencer/hyp_freq[59]$_DFFE_PP_/D,1.194,1.055,0.139
u_sequencer/hyp_freq[62]$_DFFE_PP_/D,1.194,1.058,0.136
g_lane[0].u_lane/u_derotator/i_sine[14]$_DFF_P_/D,1.057,1.063,-0.005
g_lane[3].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,1.034,1.065,-0.031
u_sequencer/u_cordic/g_iteration[2].g_rotate.next_y[22]$_DFF_P_/D,0.947,1.065,-0.118
u_sequencer/hyp_tap[12]$_DFFE_PP_/D,1.039,1.066,-0.027
