stage,parasitics,timed_wns_ns,stage_margin_ns,wns_ns,tns_ns,final_wns_ns,difference_ns,verdict
placement,placement,-0.011,0.000,-0.011,-0.011,-0.121,0.110,FAIL
clock_tree,placement,-0.143,0.100,-0.243,-0.243,-0.121,-0.122,pass
global_route,global_routing,-0.189,0.050,-0.239,-0.274,-0.121,-0.118,pass
final,ss_100C_1v60.spef,-0.121,0.000,-0.121,-0.171,-0.121,0.000,reference
