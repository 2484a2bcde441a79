stage,parasitics,timed_wns_ns,stage_margin_ns,wns_ns,tns_ns,final_wns_ns,difference_ns,verdict
placement,placement,-0.011,0.000,-0.011,-0.011,0.057,-0.068,pass
clock_tree,placement,-0.121,0.100,-0.221,-0.121,0.057,-0.278,pass
global_route,global_routing,-0.068,0.050,-0.118,-0.106,0.057,-0.175,pass
final,ss_100C_1v60.spef,0.057,0.000,0.057,0.000,0.057,0.000,reference
