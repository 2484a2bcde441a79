stage,parasitics,timed_wns_ns,stage_margin_ns,wns_ns,tns_ns,final_wns_ns,difference_ns,verdict
placement,placement,-0.426,0.000,-0.426,-1.070,0.009,-0.435,pass
clock_tree,placement,-0.386,0.100,-0.486,-0.633,0.009,-0.495,pass
global_route,global_routing,-0.072,0.050,-0.122,-0.079,0.009,-0.131,pass
final,ss_100C_1v60.spef,0.009,0.000,0.009,0.000,0.009,0.000,reference
