endpoint,global_route_slack_ns,extracted_slack_ns,difference_ns
g_lane[3].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.095,-0.057,0.152
g_lane[0].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,-0.068,-0.053,-0.015
g_lane[0].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.129,-0.029,0.158
g_lane[0].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.115,-0.018,0.132
g_lane[3].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.160,0.026,0.133
g_lane[3].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.185,0.039,0.146
g_lane[2].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.131,0.058,0.073
g_lane[0].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.184,0.059,0.125
g_lane[0].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,-0.023,0.068,-0.090
g_lane[2].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,-0.015,0.085,-0.100
g_lane[3].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.227,0.094,0.133
g_lane[2].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.096,0.097,-0.001
g_lane[0].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.051,0.106,-0.055
g_lane[2].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.112,0.114,-0.001
g_lane[1].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.213,0.124,0.089
g_lane[2].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.057,0.127,-0.071
g_lane[3].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.135,0.141,-0.006
g_lane[0].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.276,0.143,0.133
g_lane[1].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.083,0.145,-0.062
u_sequencer/u_estimates/g_bank[1].estimate[12]$_DFFE_PN0P_/D,0.167,0.146,0.021
g_lane[2].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.146,0.146,-0.001
g_lane[3].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,0.097,0.147,-0.050
g_lane[3].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.193,0.147,0.046
g_lane[2].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.169,0.154,0.016
g_lane[2].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.232,0.155,0.077
g_lane[0].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.079,0.162,-0.083
g_lane[3].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.078,0.162,-0.084
g_lane[1].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.136,0.163,-0.026
g_lane[2].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.086,0.166,-0.080
g_lane[1].u_lane/u_farrow_i/c3[10]$_DFF_P_/D,0.224,0.167,0.057
u_sequencer/hyp_freq[10]$_DFFE_PP_/D,0.208,0.169,0.039
g_lane[0].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.193,0.171,0.022
g_lane[0].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.175,0.172,0.002
g_lane[3].u_lane/u_derotator/i_cosine[18]$_DFF_P_/D,0.203,0.172,0.031
g_lane[1].u_lane/u_correlator/i_i[18]$_DFF_P_/D,0.189,0.176,0.012
g_lane[3].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.163,0.177,-0.014
g_lane[1].u_lane/u_correlator/pair_i[19]$_SDFF_PN0_/D,0.160,0.182,-0.022
g_lane[0].u_lane/u_farrow_q/c3[9]$_DFF_P_/D,0.194,0.185,0.009
g_lane[0].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.214,0.190,0.024
g_lane[2].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.245,0.197,0.048
g_lane[0].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.257,0.204,0.054
g_lane[3].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.291,0.205,0.087
g_lane[2].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.267,0.209,0.058
u_sequencer/u_estimates/g_bank[1].estimate[10]$_DFFE_PN0P_/D,0.255,0.211,0.044
g_lane[3].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.166,0.215,-0.049
u_sequencer/u_estimates/g_bank[0].estimate[10]$_DFFE_PN0P_/D,0.255,0.215,0.040
u_sequencer/hyp_freq[5]$_DFFE_PP_/D,0.252,0.215,0.037
g_lane[3].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.194,0.218,-0.024
g_lane[2].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.263,0.219,0.045
g_lane[0].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.242,0.219,0.023
u_sequencer/hyp_freq[1]$_DFFE_PP_/D,0.265,0.220,0.045
g_lane[3].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.237,0.223,0.014
u_sequencer/u_estimates/g_bank[0].estimate[0]$_DFFE_PN0P_/D,0.254,0.223,0.031
u_sequencer/hyp_freq[11]$_DFFE_PP_/D,0.264,0.227,0.037
g_lane[0].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.209,0.227,-0.018
u_sequencer/u_estimates/g_bank[0].estimate[11]$_DFFE_PN0P_/D,0.245,0.229,0.016
g_lane[0].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.158,0.233,-0.075
g_lane[3].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.275,0.235,0.039
u_sequencer/last_slot[8]$_DFFE_PN0P_/D,0.220,0.236,-0.016
u_sequencer/u_estimates/g_bank[1].estimate[11]$_DFFE_PN0P_/D,0.277,0.236,0.041
g_lane[1].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.285,0.238,0.047
u_sequencer/hyp_freq[14]$_DFFE_PP_/D,0.265,0.238,0.026
g_lane[2].u_lane/u_farrow_q/product_first[9]$_DFF_P_/D,0.365,0.242,0.123
u_sequencer/hyp_freq[0]$_DFFE_PP_/D,0.273,0.242,0.031
g_lane[0].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.266,0.243,0.023
g_lane[3].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.129,0.245,-0.115
g_lane[0].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.205,0.245,-0.039
g_lane[1].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.193,0.249,-0.057
g_lane[1].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.310,0.249,0.060
g_lane[0].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.220,0.250,-0.030
g_lane[2].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.266,0.250,0.016
g_lane[3].u_lane/u_correlator/i_q[17]$_DFF_P_/D,0.244,0.252,-0.009
u_sequencer/hyp_freq[12]$_DFFE_PP_/D,0.290,0.254,0.037
g_lane[1].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.207,0.254,-0.046
g_lane[1].u_lane/u_farrow_q/c3[10]$_DFF_P_/D,0.345,0.255,0.090
u_sequencer/last_slot[10]$_DFFE_PN0P_/D,0.253,0.256,-0.003
g_lane[0].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.233,0.258,-0.025
u_sequencer/hyp_freq[9]$_DFFE_PP_/D,0.294,0.260,0.034
g_lane[0].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.194,0.264,-0.070
g_lane[2].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.284,0.266,0.018
u_sequencer/last_slot[9]$_DFFE_PN0P_/D,0.286,0.272,0.014
g_lane[0].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.376,0.274,0.102
u_sequencer/u_estimates/g_bank[1].estimate[14]$_DFFE_PN0P_/D,0.272,0.274,-0.002
g_lane[1].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.181,0.275,-0.094
g_lane[3].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.201,0.276,-0.076
u_sequencer/hyp_freq[7]$_DFFE_PP_/D,0.307,0.277,0.030
g_lane[0].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.138,0.277,-0.139
g_lane[1].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.241,0.279,-0.038
g_lane[1].u_lane/u_derotator/q_sine[17]$_DFF_P_/D,0.254,0.281,-0.027
u_sequencer/hyp_freq[6]$_DFFE_PP_/D,0.310,0.282,0.029
g_lane[0].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.170,0.283,-0.113
g_lane[3].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.239,0.284,-0.045
g_lane[2].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.180,0.285,-0.104
g_lane[2].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.132,0.285,-0.152
u_sequencer/hyp_freq[13]$_DFFE_PP_/D,0.300,0.287,0.013
g_lane[0].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.340,0.291,0.048
u_sequencer/u_estimates/g_bank[0].estimate[12]$_DFFE_PN0P_/D,0.284,0.293,-0.009
u_sequencer/hyp_freq[8]$_DFFE_PP_/D,0.325,0.296,0.029
g_lane[2].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.172,0.299,-0.127
g_lane[1].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.209,0.301,-0.092
g_lane[2].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.104,0.303,-0.199
u_sequencer/u_estimates/g_bank[1].estimate[0]$_DFFE_PN0P_/D,0.304,0.303,0.001
g_lane[1].u_lane/u_correlator/pair_i[20]$_SDFF_PN0_/D,0.255,0.306,-0.051
g_lane[0].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.273,0.307,-0.034
g_lane[2].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.253,0.310,-0.057
u_sequencer/hyp_freq[4]$_DFFE_PP_/D,0.374,0.310,0.064
g_lane[3].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.329,0.310,0.018
g_lane[0].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.265,0.312,-0.047
u_sequencer/u_estimates/g_bank[0].estimate[14]$_DFFE_PN0P_/D,0.254,0.313,-0.058
u_sequencer/u_estimates/g_bank[0].estimate[19]$_DFFE_PN0P_/D,0.364,0.316,0.049
g_lane[1].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.259,0.317,-0.058
u_sequencer/hyp_freq[3]$_DFFE_PP_/D,0.380,0.321,0.059
g_lane[0].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.342,0.327,0.015
g_lane[1].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.265,0.328,-0.063
g_lane[0].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.314,0.329,-0.014
g_lane[2].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.197,0.329,-0.132
g_lane[0].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.255,0.335,-0.080
u_sequencer/hyp_freq[42]$_DFFE_PP_/D,0.335,0.340,-0.005
g_lane[0].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.255,0.341,-0.086
g_lane[1].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.222,0.341,-0.119
g_lane[3].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.306,0.342,-0.036
g_lane[1].u_lane/u_farrow_i/c3[9]$_DFF_P_/D,0.397,0.342,0.054
g_lane[1].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.300,0.344,-0.043
u_sequencer/last_slot[6]$_DFFE_PN0P_/D,0.282,0.344,-0.063
u_sequencer/hyp_freq[2]$_DFFE_PP_/D,0.405,0.346,0.059
g_lane[2].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.382,0.349,0.034
g_lane[2].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.224,0.349,-0.125
u_sequencer/hyp_freq[47]$_DFFE_PP_/D,0.326,0.349,-0.023
u_sequencer/u_cordic/g_iteration[0].next_x[22]$_DFF_P_/D,0.344,0.350,-0.006
g_lane[3].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.290,0.351,-0.061
g_lane[3].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.315,0.355,-0.040
g_lane[2].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.211,0.355,-0.144
u_sequencer/last_slot[3]$_DFFE_PN0P_/D,0.305,0.356,-0.051
g_lane[2].u_lane/u_correlator/i_q[18]$_DFF_P_/D,0.349,0.357,-0.007
g_lane[3].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.298,0.357,-0.059
g_lane[1].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.408,0.359,0.049
g_lane[0].u_lane/u_farrow_q/product_first[9]$_DFF_P_/D,0.509,0.360,0.150
u_sequencer/hyp_tap[2]$_DFFE_PP_/D,0.309,0.362,-0.053
g_lane[1].u_lane/u_derotator/i_sine[18]$_DFF_P_/D,0.135,0.363,-0.228
u_sequencer/u_estimates/g_bank[1].estimate[20]$_DFFE_PN0P_/D,0.457,0.364,0.092
g_lane[1].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.266,0.364,-0.098
u_sequencer/u_estimates/g_bank[1].estimate[17]$_DFFE_PN0P_/D,0.400,0.365,0.036
u_sequencer/u_cordic/g_iteration[8].next_x[22]$_DFF_P_/D,0.222,0.368,-0.146
u_sequencer/u_estimates/g_bank[0].estimate[17]$_DFFE_PN0P_/D,0.399,0.370,0.029
u_sequencer/u_cordic/g_iteration[1].next_x[22]$_DFF_P_/D,0.254,0.371,-0.116
g_lane[3].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.318,0.371,-0.053
u_sequencer/u_estimates/g_bank[0].estimate[13]$_DFFE_PN0P_/D,0.400,0.376,0.024
g_lane[3].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.321,0.376,-0.055
g_lane[0].u_lane/u_correlator/sum_i[29]$_DFFE_PP_/D,0.281,0.380,-0.099
u_sequencer/u_estimates/g_bank[0].estimate[16]$_DFFE_PN0P_/D,0.373,0.383,-0.010
g_lane[2].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.390,0.383,0.007
g_lane[3].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.321,0.385,-0.064
g_lane[1].u_lane/u_correlator/i_q[19]$_DFF_P_/D,0.299,0.386,-0.087
g_lane[2].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.256,0.387,-0.130
u_sequencer/u_estimates/g_bank[1].estimate[24]$_DFFE_PN0P_/D,0.455,0.392,0.063
g_lane[3].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.279,0.393,-0.114
g_lane[2].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.270,0.394,-0.124
u_sequencer/u_estimates/g_bank[0].estimate[20]$_DFFE_PN0P_/D,0.489,0.396,0.094
u_sequencer/u_estimates/g_bank[0].estimate[22]$_DFFE_PN0P_/D,0.455,0.397,0.058
u_sequencer/u_estimates/g_bank[1].estimate[13]$_DFFE_PN0P_/D,0.426,0.397,0.028
u_sequencer/hyp_freq[32]$_DFFE_PP_/D,0.391,0.398,-0.006
u_sequencer/u_estimates/g_bank[0].estimate[1]$_DFFE_PN0P_/D,0.387,0.398,-0.011
u_sequencer/hyp_freq[34]$_DFFE_PP_/D,0.408,0.398,0.010
g_lane[1].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.353,0.403,-0.049
g_lane[2].u_lane/u_correlator/sum_q[24]$_DFFE_PP_/D,0.250,0.403,-0.153
g_lane[3].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.436,0.406,0.030
g_lane[3].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.371,0.406,-0.036
g_lane[3].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.363,0.407,-0.044
g_lane[1].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.362,0.407,-0.046
u_sequencer/u_estimates/g_bank[0].estimate[24]$_DFFE_PN0P_/D,0.480,0.408,0.073
g_lane[0].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.421,0.409,0.012
u_sequencer/u_estimates/g_bank[0].estimate[18]$_DFFE_PN0P_/D,0.439,0.410,0.030
u_sequencer/hyp_tap[15]$_DFFE_PP_/D,0.378,0.410,-0.032
u_sequencer/u_estimates/g_bank[1].estimate[1]$_DFFE_PN0P_/D,0.399,0.415,-0.017
g_lane[2].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.301,0.416,-0.115
g_lane[2].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.266,0.420,-0.154
g_lane[2].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.271,0.421,-0.149
u_sequencer/u_estimates/g_bank[1].estimate[18]$_DFFE_PN0P_/D,0.433,0.421,0.012
g_lane[0].u_lane/u_correlator/sum_i[31]$_DFFE_PP_/D,0.328,0.424,-0.096
g_lane[3].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.402,0.432,-0.030
u_sequencer/u_estimates/g_bank[0].estimate[23]$_DFFE_PN0P_/D,0.529,0.433,0.096
u_sequencer/hyp_tap[7]$_DFFE_PP_/D,0.368,0.434,-0.067
g_lane[0].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.408,0.437,-0.029
u_sequencer/u_estimates/g_bank[1].estimate[22]$_DFFE_PN0P_/D,0.473,0.437,0.035
g_lane[3].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.431,0.440,-0.009
u_sequencer/u_estimates/g_bank[0].estimate[21]$_DFFE_PN0P_/D,0.526,0.441,0.085
u_sequencer/last_slot[7]$_DFFE_PN0P_/D,0.352,0.441,-0.089
u_sequencer/hyp_freq[19]$_DFFE_PP_/D,0.438,0.447,-0.008
u_sequencer/u_estimates/g_bank[1].estimate[16]$_DFFE_PN0P_/D,0.458,0.447,0.011
g_lane[1].u_lane/u_correlator/sum_q[22]$_DFFE_PP_/D,0.348,0.447,-0.099
u_sequencer/u_cordic/g_iteration[1].next_x[21]$_DFF_P_/D,0.271,0.448,-0.177
u_sequencer/u_estimates/g_bank[0].estimate[15]$_DFFE_PN0P_/D,0.461,0.448,0.013
u_sequencer/u_estimates/g_bank[1].estimate[3]$_DFFE_PN0P_/D,0.421,0.449,-0.028
g_lane[1].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.410,0.449,-0.039
g_lane[3].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.474,0.451,0.023
g_lane[0].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.353,0.452,-0.099
g_lane[2].u_lane/u_derotator/q_cosine[18]$_DFF_P_/D,0.458,0.453,0.005
u_sequencer/hyp_freq[26]$_DFFE_PP_/D,0.411,0.454,-0.043
u_sequencer/u_estimates/g_bank[1].estimate[21]$_DFFE_PN0P_/D,0.558,0.455,0.103
u_sequencer/u_cordic/g_iteration[1].next_x[23]$_DFF_P_/D,0.324,0.457,-0.133
u_sequencer/u_estimates/g_bank[1].estimate[19]$_DFFE_PN0P_/D,0.541,0.457,0.084
u_sequencer/hyp_freq[35]$_DFFE_PP_/D,0.458,0.457,0.001
g_lane[2].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.519,0.458,0.061
u_sequencer/hyp_freq[46]$_DFFE_PP_/D,0.450,0.460,-0.011
u_sequencer/u_estimates/g_bank[1].estimate[23]$_DFFE_PN0P_/D,0.553,0.465,0.089
u_sequencer/last_slot[5]$_DFFE_PN0P_/D,0.393,0.475,-0.082
u_sequencer/hyp_tap[14]$_DFFE_PP_/D,0.437,0.476,-0.039
u_sequencer/hyp_freq[44]$_DFFE_PP_/D,0.478,0.478,0.001
u_sequencer/last_slot[0]$_DFFE_PN0P_/D,0.431,0.481,-0.050
u_sequencer/hyp_freq[30]$_DFFE_PP_/D,0.440,0.483,-0.043
g_lane[2].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.268,0.483,-0.215
g_lane[2].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.571,0.484,0.088
g_lane[1].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.434,0.484,-0.050
u_sequencer/hyp_freq[22]$_DFFE_PP_/D,0.460,0.484,-0.025
g_lane[1].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.482,0.489,-0.008
g_lane[1].u_lane/u_correlator/sum_q[30]$_DFFE_PP_/D,0.408,0.491,-0.083
u_sequencer/hyp_freq[27]$_DFFE_PP_/D,0.445,0.491,-0.045
u_sequencer/u_estimates/g_bank[1].estimate[15]$_DFFE_PN0P_/D,0.494,0.491,0.003
g_lane[2].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.299,0.494,-0.194
u_sequencer/u_cordic/g_iteration[1].g_rotate.next_y[23]$_DFF_P_/D,0.409,0.495,-0.086
g_lane[3].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.516,0.497,0.019
g_lane[1].u_lane/u_correlator/i_i[17]$_DFF_P_/D,0.507,0.498,0.010
g_lane[1].u_lane/u_correlator/sum_q[28]$_DFFE_PP_/D,0.413,0.500,-0.086
g_lane[3].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.431,0.500,-0.069
g_lane[2].u_lane/u_derotator/i_cosine[17]$_DFF_P_/D,0.517,0.501,0.016
u_sequencer/hyp_freq[23]$_DFFE_PP_/D,0.475,0.502,-0.027
u_sequencer/last_slot[4]$_DFFE_PN0P_/D,0.423,0.505,-0.082
u_sequencer/last_slot[2]$_DFFE_PN0P_/D,0.487,0.505,-0.018
g_lane[3].u_lane/u_correlator/q_q[18]$_DFF_P_/D,0.572,0.506,0.065
g_lane[1].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.409,0.507,-0.098
u_sequencer/hyp_freq[21]$_DFFE_PP_/D,0.504,0.510,-0.006
g_lane[2].u_lane/u_correlator/q_i[15]$_DFF_P_/D,0.458,0.511,-0.052
g_lane[1].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.486,0.512,-0.026
u_sequencer/hyp_freq[28]$_DFFE_PP_/D,0.484,0.516,-0.032
u_sequencer/hyp_freq[29]$_DFFE_PP_/D,0.485,0.516,-0.030
g_lane[3].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.534,0.516,0.018
u_sequencer/hyp_freq[18]$_DFFE_PP_/D,0.439,0.516,-0.077
u_sequencer/hyp_freq[24]$_DFFE_PP_/D,0.496,0.518,-0.022
g_lane[0].u_lane/u_correlator/sum_i[27]$_DFFE_PP_/D,0.456,0.523,-0.067
u_sequencer/hyp_freq[25]$_DFFE_PP_/D,0.515,0.524,-0.008
g_lane[0].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.659,0.524,0.135
g_lane[3].u_lane/u_correlator/q_q[19]$_DFF_P_/D,0.575,0.524,0.051
g_lane[0].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.585,0.527,0.058
g_lane[0].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.550,0.528,0.022
g_lane[2].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.576,0.529,0.048
g_lane[1].u_lane/u_correlator/i_i[19]$_DFF_P_/D,0.545,0.530,0.016
u_sequencer/u_cordic/g_iteration[1].next_x[19]$_DFF_P_/D,0.383,0.530,-0.147
g_lane[1].u_lane/u_correlator/i_q[15]$_DFF_P_/D,0.578,0.530,0.048
g_lane[2].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.376,0.532,-0.155
g_lane[2].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.401,0.532,-0.131
u_sequencer/u_estimates/g_bank[0].estimate[3]$_DFFE_PN0P_/D,0.506,0.532,-0.026
u_sequencer/hyp_freq[20]$_DFFE_PP_/D,0.510,0.538,-0.027
g_lane[3].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.577,0.538,0.039
g_lane[2].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.407,0.538,-0.132
u_sequencer/hyp_freq[16]$_DFFE_PP_/D,0.521,0.541,-0.020
g_lane[3].u_lane/u_correlator/q_i[19]$_DFF_P_/D,0.541,0.542,-0.001
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[23]$_DFF_P_/D,0.529,0.542,-0.013
u_sequencer/u_cordic/g_iteration[7].next_x[19]$_DFF_P_/D,0.557,0.543,0.014
g_lane[0].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.499,0.545,-0.046
g_lane[3].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.647,0.546,0.100
u_sequencer/hyp_freq[17]$_DFFE_PP_/D,0.522,0.546,-0.025
g_lane[3].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.477,0.547,-0.071
g_lane[3].u_lane/u_derotator/soft_i[11]$_DFF_P_/D,0.640,0.548,0.092
u_sequencer/u_cordic/g_iteration[2].g_rotate.next_y[23]$_DFF_P_/D,0.506,0.550,-0.044
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[23]$_DFF_P_/D,0.515,0.551,-0.036
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[18]$_DFF_P_/D,0.565,0.552,0.012
g_lane[2].u_lane/u_correlator/q_q[15]$_DFF_P_/D,0.656,0.553,0.103
u_sequencer/hyp_tap[3]$_DFFE_PP_/D,0.518,0.553,-0.035
g_lane[0].u_lane/u_correlator/sum_i[25]$_DFFE_PP_/D,0.428,0.554,-0.126
u_sequencer/u_cordic/g_iteration[5].next_x[22]$_DFF_P_/D,0.578,0.554,0.024
g_lane[0].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.577,0.554,0.023
g_lane[0].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.580,0.558,0.023
g_lane[0].u_lane/u_derotator/q_cosine[15]$_DFF_P_/D,0.517,0.559,-0.042
g_lane[3].u_lane/u_derotator/q_cosine[17]$_DFF_P_/D,0.475,0.559,-0.084
g_lane[0].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.517,0.568,-0.051
u_sequencer/hyp_tap[6]$_DFFE_PP_/D,0.497,0.570,-0.073
g_lane[0].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.592,0.571,0.020
g_lane[1].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.731,0.574,0.157
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[19]$_DFF_P_/D,0.549,0.574,-0.025
u_sequencer/hyp_freq[33]$_DFFE_PP_/D,0.563,0.575,-0.012
g_lane[1].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.527,0.580,-0.053
u_sequencer/hyp_freq[43]$_DFFE_PP_/D,0.548,0.581,-0.033
u_sequencer/u_estimates/g_bank[1].estimate[2]$_DFFE_PN0P_/D,0.524,0.585,-0.061
g_lane[1].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.579,0.585,-0.005
g_lane[2].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.413,0.586,-0.173
g_lane[2].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.579,0.586,-0.007
g_lane[3].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.499,0.591,-0.092
u_sequencer/u_estimates/g_bank[0].estimate[2]$_DFFE_PN0P_/D,0.527,0.593,-0.066
g_lane[1].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.513,0.596,-0.083
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[20]$_DFF_P_/D,0.564,0.596,-0.032
g_lane[3].u_lane/u_derotator/q_sine[18]$_DFF_P_/D,0.604,0.597,0.008
g_lane[3].u_lane/u_correlator/q_i[18]$_DFF_P_/D,0.631,0.603,0.028
g_lane[2].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.678,0.603,0.075
u_sequencer/last_slot[1]$_DFFE_PN0P_/D,0.588,0.603,-0.016
u_sequencer/hyp_tap[13]$_DFFE_PP_/D,0.553,0.605,-0.052
g_lane[2].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.503,0.605,-0.102
u_sequencer/u_estimates/g_bank[0].estimate[5]$_DFFE_PN0P_/D,0.591,0.609,-0.018
g_lane[2].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.449,0.611,-0.162
u_sequencer/u_cordic/g_iteration[1].next_x[16]$_DFF_P_/D,0.468,0.616,-0.148
g_lane[3].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.673,0.621,0.052
g_lane[2].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.614,0.623,-0.010
g_lane[0].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.624,0.623,0.001
g_lane[3].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.584,0.624,-0.041
g_lane[1].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.423,0.626,-0.203
u_sequencer/hyp_tap[11]$_DFFE_PP_/D,0.627,0.626,0.001
g_lane[1].u_lane/u_correlator/q_i[17]$_DFF_P_/D,0.596,0.627,-0.031
g_lane[0].u_lane/u_farrow_q/product_first[8]$_DFF_P_/D,0.761,0.634,0.127
g_lane[2].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.522,0.638,-0.116
g_lane[0].u_lane/u_correlator/sum_q[27]$_DFFE_PP_/D,0.677,0.639,0.037
g_lane[2].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.703,0.645,0.059
g_lane[2].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.535,0.645,-0.110
g_lane[3].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.616,0.649,-0.033
g_lane[1].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.593,0.651,-0.058
u_sequencer/hyp_tap[10]$_DFFE_PP_/D,0.648,0.653,-0.005
g_lane[2].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.657,0.657,0.000
g_lane[0].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.666,0.660,0.006
u_sequencer/hyp_freq[45]$_DFFE_PP_/D,0.662,0.662,-0.000
g_lane[1].u_lane/u_correlator/sum_q[26]$_DFFE_PP_/D,0.522,0.664,-0.142
g_lane[1].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.613,0.667,-0.054
g_lane[1].u_lane/u_correlator/q_q[17]$_DFF_P_/D,0.569,0.668,-0.098
g_lane[2].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.701,0.673,0.029
g_lane[1].u_lane/u_farrow_q/c3[7]$_DFF_P_/D,0.797,0.673,0.123
u_sequencer/hyp_freq[36]$_DFFE_PP_/D,0.627,0.675,-0.048
g_lane[3].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.605,0.676,-0.071
u_sequencer/u_cordic/g_iteration[5].next_x[17]$_DFF_P_/D,0.725,0.677,0.048
u_sequencer/u_cordic/g_iteration[3].g_rotate.next_y[22]$_DFF_P_/D,0.649,0.677,-0.027
g_lane[1].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.555,0.678,-0.123
u_sequencer/u_cordic/g_iteration[2].next_x[20]$_DFF_P_/D,0.695,0.679,0.016
g_lane[3].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,0.597,0.679,-0.082
u_sequencer/u_cordic/g_iteration[5].next_x[20]$_DFF_P_/D,0.687,0.679,0.008
u_sequencer/u_estimates/g_bank[0].estimate[4]$_DFFE_PN0P_/D,0.704,0.683,0.021
g_lane[0].u_lane/u_farrow_q/product_second[10]$_DFF_P_/D,0.742,0.684,0.057
g_lane[3].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.614,0.685,-0.071
g_lane[0].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.806,0.685,0.121
g_lane[2].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.749,0.688,0.061
u_sequencer/u_cordic/g_iteration[5].g_rotate.next_y[20]$_DFF_P_/D,0.730,0.690,0.041
g_lane[3].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.781,0.690,0.091
g_lane[0].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.575,0.693,-0.118
g_lane[0].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.634,0.697,-0.064
g_lane[0].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,0.663,0.698,-0.035
u_sequencer/u_estimates/g_bank[1].estimate[5]$_DFFE_PN0P_/D,0.685,0.702,-0.016
u_sequencer/u_cordic/g_iteration[5].g_rotate.next_y[22]$_DFF_P_/D,0.768,0.702,0.066
g_lane[0].u_lane/u_correlator/i_i[13]$_DFF_P_/D,0.736,0.705,0.031
g_lane[1].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.704,0.707,-0.003
u_sequencer/u_cordic/g_iteration[5].next_x[21]$_DFF_P_/D,0.659,0.707,-0.049
u_sequencer/u_cordic/g_iteration[7].next_x[23]$_DFF_P_/D,0.732,0.709,0.023
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[21]$_DFF_P_/D,0.688,0.711,-0.023
g_lane[0].u_lane/u_correlator/sum_i[22]$_DFFE_PP_/D,0.631,0.712,-0.081
u_sequencer/u_cordic/g_iteration[8].next_x[23]$_DFF_P_/D,0.596,0.716,-0.120
g_lane[1].u_lane/u_correlator/sum_q[29]$_DFFE_PP_/D,0.601,0.722,-0.121
g_lane[1].u_lane/u_derotator/soft_i[9]$_DFF_P_/D,0.688,0.728,-0.040
g_lane[3].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.700,0.730,-0.030
g_lane[2].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.678,0.731,-0.053
g_lane[2].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.600,0.731,-0.131
g_lane[2].u_lane/u_farrow_q/product_second[10]$_DFF_P_/D,0.747,0.733,0.014
g_lane[2].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.602,0.734,-0.133
g_lane[0].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.753,0.736,0.016
u_sequencer/u_cordic/g_iteration[7].next_x[22]$_DFF_P_/D,0.778,0.738,0.041
u_sequencer/hyp_freq[38]$_DFFE_PP_/D,0.684,0.740,-0.056
g_lane[0].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.724,0.741,-0.017
u_sequencer/u_cordic/g_iteration[3].next_x[23]$_DFF_P_/D,0.801,0.742,0.060
g_lane[0].u_lane/u_correlator/q_i[13]$_DFF_P_/D,0.828,0.742,0.086
u_sequencer/hyp_freq[37]$_DFFE_PP_/D,0.692,0.743,-0.051
u_sequencer/u_cordic/g_iteration[1].g_rotate.next_y[22]$_DFF_P_/D,0.694,0.747,-0.053
u_sequencer/u_estimates/g_bank[1].estimate[4]$_DFFE_PN0P_/D,0.767,0.747,0.020
g_lane[3].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.719,0.750,-0.032
g_lane[3].u_lane/u_derotator/q_cosine[14]$_DFF_P_/D,0.814,0.751,0.063
u_sequencer/u_cordic/g_iteration[3].next_x[20]$_DFF_P_/D,0.802,0.752,0.050
g_lane[1].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,0.846,0.753,0.094
g_lane[3].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.876,0.753,0.124
u_sequencer/u_cordic/g_iteration[7].next_x[20]$_DFF_P_/D,0.793,0.753,0.040
u_sequencer/u_cordic/g_iteration[7].next_x[21]$_DFF_P_/D,0.790,0.755,0.034
g_lane[0].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.633,0.757,-0.124
g_lane[3].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.746,0.758,-0.012
u_sequencer/hyp_tap[0]$_DFFE_PP_/D,0.683,0.764,-0.081
u_sequencer/hyp_freq[50]$_DFFE_PP_/D,0.773,0.765,0.008
g_lane[0].u_lane/u_correlator/pair_q[19]$_SDFF_PN0_/D,0.720,0.775,-0.055
g_lane[0].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.850,0.775,0.075
g_lane[2].u_lane/u_farrow_q/product_first[8]$_DFF_P_/D,0.864,0.775,0.089
g_lane[1].u_lane/u_correlator/sum_q[31]$_DFFE_PP_/D,0.651,0.779,-0.128
u_sequencer/hyp_freq[51]$_DFFE_PP_/D,0.844,0.780,0.065
g_lane[3].u_lane/u_correlator/sum_i[21]$_DFFE_PP_/D,0.688,0.783,-0.095
g_lane[2].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.755,0.785,-0.030
u_sequencer/u_estimates/g_bank[0].estimate[7]$_DFFE_PN0P_/D,0.757,0.785,-0.027
g_lane[1].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.763,0.786,-0.023
g_lane[0].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.648,0.791,-0.142
g_lane[1].u_lane/u_correlator/sum_q[21]$_DFFE_PP_/D,0.704,0.798,-0.093
g_lane[0].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.660,0.798,-0.138
u_sequencer/hyp_freq[48]$_DFFE_PP_/D,0.840,0.800,0.040
g_lane[0].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,0.786,0.801,-0.015
g_lane[1].u_lane/u_farrow_i/product_second[10]$_DFF_P_/D,0.740,0.803,-0.063
g_lane[1].u_lane/u_correlator/pair_i[18]$_SDFF_PN0_/D,0.773,0.804,-0.031
u_sequencer/u_estimates/g_bank[0].estimate[6]$_DFFE_PN0P_/D,0.789,0.804,-0.015
u_sequencer/hyp_freq[49]$_DFFE_PP_/D,0.861,0.807,0.054
u_sequencer/u_cordic/g_iteration[8].next_x[14]$_DFF_P_/D,0.744,0.809,-0.065
g_lane[0].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.805,0.810,-0.006
g_lane[3].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.792,0.813,-0.021
u_sequencer/u_cordic/g_iteration[5].next_x[23]$_DFF_P_/D,0.878,0.813,0.065
g_lane[1].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.803,0.815,-0.012
g_lane[0].u_lane/u_correlator/q_q[15]$_DFF_P_/D,0.953,0.819,0.134
g_lane[2].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.886,0.821,0.065
u_sequencer/hyp_tap[1]$_DFFE_PP_/D,0.767,0.827,-0.060
u_sequencer/hyp_freq[39]$_DFFE_PP_/D,0.812,0.828,-0.016
g_lane[2].u_lane/u_derotator/i_cosine[16]$_DFF_P_/D,0.850,0.833,0.017
g_lane[0].u_lane/u_correlator/sum_i[24]$_DFFE_PP_/D,0.707,0.834,-0.127
g_lane[1].u_lane/u_correlator/i_i[16]$_DFF_P_/D,0.855,0.838,0.017
g_lane[2].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.928,0.852,0.076
g_lane[0].u_lane/u_correlator/sum_i[23]$_DFFE_PP_/D,0.714,0.855,-0.140
g_lane[1].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.887,0.856,0.031
g_lane[1].u_lane/u_farrow_i/c3[8]$_DFF_P_/D,0.923,0.860,0.062
g_lane[0].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.875,0.862,0.013
g_lane[0].u_lane/u_correlator/q_q[16]$_DFF_P_/D,0.971,0.862,0.109
g_lane[0].u_lane/u_correlator/pair_q[18]$_SDFF_PN0_/D,0.799,0.862,-0.063
u_sequencer/u_cordic/g_iteration[3].next_x[22]$_DFF_P_/D,0.937,0.862,0.075
g_lane[0].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.831,0.862,-0.032
u_sequencer/u_estimates/g_bank[1].estimate[7]$_DFFE_PN0P_/D,0.842,0.866,-0.024
u_sequencer/hyp_freq[40]$_DFFE_PP_/D,0.842,0.868,-0.026
u_sequencer/u_cordic/g_iteration[2].g_rotate.next_y[20]$_DFF_P_/D,0.795,0.869,-0.074
u_sequencer/u_estimates/g_bank[1].estimate[6]$_DFFE_PN0P_/D,0.861,0.871,-0.010
g_lane[2].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.786,0.875,-0.088
g_lane[3].u_lane/u_farrow_i/c3[7]$_DFF_P_/D,0.963,0.876,0.087
g_lane[1].u_lane/u_correlator/q_q[15]$_DFF_P_/D,0.802,0.876,-0.074
g_lane[2].u_lane/u_farrow_q/c3[8]$_DFF_P_/D,0.886,0.880,0.006
u_sequencer/hyp_freq[41]$_DFFE_PP_/D,0.850,0.886,-0.036
u_sequencer/hyp_tap[5]$_DFFE_PP_/D,0.816,0.890,-0.074
g_lane[2].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,0.814,0.891,-0.078
g_lane[1].u_lane/u_derotator/soft_i[10]$_DFF_P_/D,0.839,0.893,-0.054
g_lane[1].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.795,0.898,-0.103
u_sequencer/u_cordic/g_iteration[0].g_rotate.next_y[21]$_DFF_P_/D,0.846,0.901,-0.055
g_lane[2].u_lane/u_correlator/i_i[13]$_DFF_P_/D,0.913,0.904,0.009
g_lane[3].u_lane/u_farrow_q/product_third[9]$_DFF_P_/D,0.835,0.905,-0.070
u_sequencer/u_cordic/g_iteration[7].next_x[14]$_DFF_P_/D,0.872,0.907,-0.035
g_lane[3].u_lane/u_correlator/i_q[16]$_DFF_P_/D,0.908,0.917,-0.009
g_lane[1].u_lane/u_farrow_i/product_third[9]$_DFF_P_/D,0.800,0.921,-0.120
u_sequencer/u_cordic/g_iteration[3].g_rotate.next_y[23]$_DFF_P_/D,0.964,0.923,0.042
g_lane[2].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.971,0.928,0.043
u_sequencer/u_cordic/g_iteration[7].next_x[18]$_DFF_P_/D,0.947,0.932,0.015
g_lane[1].u_lane/u_derotator/q_sine[16]$_DFF_P_/D,0.912,0.937,-0.025
g_lane[3].u_lane/u_correlator/i_i[15]$_DFF_P_/D,0.953,0.942,0.011
u_sequencer/u_cordic/g_iteration[10].g_rotate.next_y[23]$_DFF_P_/D,0.897,0.949,-0.052
g_lane[3].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.939,0.954,-0.015
g_lane[2].u_lane/u_farrow_i/product_first[8]$_DFF_P_/D,1.039,0.959,0.080
g_lane[0].u_lane/u_derotator/soft_i[11]$_DFF_P_/D,0.846,0.960,-0.114
u_sequencer/u_cordic/g_iteration[1].g_rotate.next_y[20]$_DFF_P_/D,0.936,0.960,-0.025
g_lane[2].u_lane/u_farrow_q/c3[7]$_DFF_P_/D,0.933,0.961,-0.029
g_lane[1].u_lane/u_correlator/sum_i[24]$_DFFE_PP_/D,0.913,0.962,-0.049
g_lane[2].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.888,0.965,-0.077
u_sequencer/u_cordic/g_iteration[7].g_rotate.next_y[21]$_DFF_P_/D,1.001,0.965,0.036
g_lane[1].u_lane/u_derotator/q_sine[15]$_DFF_P_/D,0.951,0.966,-0.015
u_sequencer/u_cordic/g_iteration[7].g_rotate.next_y[19]$_DFF_P_/D,1.019,0.970,0.049
u_sequencer/u_cordic/g_iteration[8].next_x[21]$_DFF_P_/D,0.824,0.971,-0.147
u_sequencer/u_cordic/g_iteration[8].g_rotate.next_y[22]$_DFF_P_/D,0.933,0.974,-0.040
g_lane[3].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.993,0.974,0.019
g_lane[3].u_lane/u_correlator/sum_i[26]$_DFFE_PP_/D,0.981,0.976,0.005
u_sequencer/u_cordic/g_iteration[6].next_x[22]$_DFF_P_/D,1.053,0.977,0.076
g_lane[0].u_lane/u_derotator/q_cosine[16]$_DFF_P_/D,0.941,0.981,-0.040
u_sequencer/u_cordic/g_iteration[5].next_x[19]$_DFF_P_/D,1.006,0.982,0.024
g_lane[3].u_lane/u_correlator/sum_q[20]$_DFFE_PP_/D,0.943,0.984,-0.041
g_lane[3].u_lane/u_farrow_i/product_first[9]$_DFF_P_/D,1.027,0.985,0.042
g_lane[2].u_lane/u_correlator/q_i[16]$_DFF_P_/D,0.871,0.986,-0.115
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[16]$_DFF_P_/D,1.011,0.986,0.026
g_lane[2].u_lane/u_correlator/q_q[16]$_DFF_P_/D,1.061,0.989,0.072
g_lane[2].u_lane/u_derotator/i_sine[15]$_DFF_P_/D,0.962,0.991,-0.028
g_lane[3].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,0.977,0.991,-0.014
u_sequencer/u_cordic/g_iteration[8].g_rotate.next_y[20]$_DFF_P_/D,0.961,0.996,-0.035
u_sequencer/u_cordic/g_iteration[6].next_x[16]$_DFF_P_/D,1.085,0.999,0.086
u_sequencer/u_cordic/g_iteration[10].g_rotate.next_y[22]$_DFF_P_/D,0.888,0.999,-0.111
g_lane[0].u_lane/u_correlator/sum_q[25]$_DFFE_PP_/D,0.955,1.000,-0.045
u_sequencer/u_cordic/g_iteration[8].g_rotate.next_y[19]$_DFF_P_/D,0.974,1.004,-0.030
u_sequencer/hyp_freq[15]$_DFFE_PP_/D,1.070,1.011,0.059
g_lane[0].u_lane/u_farrow_i/product_first[8]$_DFF_P_/D,1.076,1.013,0.064
scan_out[7],1.050,1.017,0.033
g_lane[3].u_lane/u_derotator/soft_q[10]$_DFF_P_/D,0.950,1.020,-0.070
g_lane[1].u_lane/u_derotator/soft_q[11]$_DFF_P_/D,1.008,1.021,-0.014
u_sequencer/u_cordic/g_iteration[8].next_x[20]$_DFF_P_/D,0.900,1.025,-0.124
g_lane[3].u_lane/u_correlator/sum_i[28]$_DFFE_PP_/D,1.034,1.025,0.009
g_lane[1].u_lane/u_correlator/i_q[14]$_DFF_P_/D,1.050,1.032,0.018
u_sequencer/hyp_tap[9]$_DFFE_PP_/D,1.029,1.037,-0.008
u_sequencer/u_cordic/g_iteration[3].next_x[21]$_DFF_P_/D,1.168,1.037,0.131
g_lane[3].u_lane/u_correlator/i_i[16]$_DFF_P_/D,1.045,1.039,0.006
u_sequencer/u_cordic/g_iteration[2].g_rotate.next_y[22]$_DFF_P_/D,0.952,1.041,-0.089
g_lane[2].u_lane/u_correlator/sum_i[30]$_DFFE_PP_/D,0.958,1.044,-0.087
g_lane[2].u_lane/u_derotator/i_sine[16]$_DFF_P_/D,1.014,1.049,-0.034
g_lane[3].u_lane/u_correlator/sum_i[24]$_DFFE_PP_/D,1.132,1.052,0.080
g_lane[1].u_lane/u_farrow_q/product_third[9]$_DFF_P_/D,0.985,1.057,-0.072
g_lane[3].u_lane/u_correlator/q_q[17]$_DFF_P_/D,1.104,1.058,0.046
u_sequencer/u_cordic/g_iteration[3].g_rotate.next_y[20]$_DFF_P_/D,1.064,1.058,0.006
u_sequencer/hyp_freq[58]$_DFFE_PP_/D,1.201,1.059,0.142
u_sequencer/u_cordic/g_iteration[1].next_x[17]$_DFF_P_/D,0.900,1.062,-0.162
g_lane[1].u_lane/u_derotator/i_sine[17]$_DFF_P_/D,0.872,1.065,-0.193
u_sequencer/u_cordic/g_iteration[8].g_rotate.next_y[21]$_DFF_P_/D,1.034,1.069,-0.035
u_sequencer/u_estimates/g_bank[0].estimate[25]$_DFFE_PN0P_/D,1.125,1.070,0.054
g_lane[0].u_lane/u_correlator/q_i[16]$_DFF_P_/D,1.123,1.071,0.051
u_sequencer/u_cordic/g_iteration[4].g_rotate.next_y[22]$_DFF_P_/D,1.083,1.072,0.011
u_sequencer/hyp_tap[12]$_DFFE_PP_/D,1.042,1.074,-0.031
g_lane[0].u_lane/u_derotator/i_sine[14]$_DFF_P_/D,1.057,1.077,-0.020
g_lane[1].u_lane/u_correlator/pair_q[20]$_SDFF_PN0_/D,0.955,1.081,-0.125
g_lane[3].u_lane/u_farrow_q/product_first[9]$_DFF_P_/D,1.110,1.082,0.028
g_lane[2].u_lane/u_farrow_i/product_third[9]$_DFF_P_/D,1.184,1.085,0.099
g_lane[3].u_lane/u_derotator/soft_i[8]$_DFF_P_/D,1.167,1.086,0.080
