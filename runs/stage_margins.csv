stage,parasitics,timed_wns_ns,stage_margin_ns,wns_ns,tns_ns,final_wns_ns,difference_ns,verdict
placement,placement,-0.426,0.000,-0.426,-1.070,-0.132,-0.294,pass
clock_tree,placement,-0.386,0.100,-0.486,-0.633,-0.132,-0.354,pass
global_route,global_routing,-0.072,0.050,-0.122,-0.079,-0.132,0.010,FAIL
final,ss_100C_1v60.spef,-0.132,0.000,-0.132,-0.132,-0.132,0.000,reference
