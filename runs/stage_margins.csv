stage,parasitics,timed_wns_ns,stage_margin_ns,wns_ns,tns_ns,final_wns_ns,difference_ns,verdict
placement,placement,-0.011,0.000,-0.011,-0.011,0.013,-0.023,pass
clock_tree,placement,-0.122,0.100,-0.222,-0.122,0.013,-0.235,pass
global_route,global_routing,-0.068,0.050,-0.118,-0.102,0.013,-0.130,pass
final,ss_100C_1v60.spef,0.013,0.000,0.013,0.000,0.013,0.000,reference
