stage,parasitics,timed_wns_ns,stage_margin_ns,wns_ns,tns_ns,final_wns_ns,difference_ns,verdict
placement,placement,-0.426,0.000,-0.426,-1.070,0.052,-0.478,pass
clock_tree,placement,-0.090,0.100,-0.190,-0.103,0.052,-0.242,pass
global_route,global_routing,-0.068,0.050,-0.118,-0.104,0.052,-0.170,pass
final,ss_100C_1v60.spef,0.052,0.000,0.052,0.000,0.052,0.000,reference
