# ECO 1: the changed cones that the patch must give, as kind, name and
# count; * is the only wildcard
new      u_register_file/hold_estimates             1
new      u_register_file/cfg_hold[23]               1
new      u_config_fetch/hold_estimates              1
changed  u_register_file/reg_rdata[0]               1
changed  u_sequencer/u_estimates/g_bank[*].estimate[*]   84
changed  u_sequencer/last_slot[*]                  11
