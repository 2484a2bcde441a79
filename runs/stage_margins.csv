stage,parasitics,wns_ns,tns_ns,final_wns_ns,difference_ns,verdict
placement,placement,-0.355,-1.446,-0.211,-0.145,pass
clock_tree,placement,-0.142,-0.146,-0.211,0.069,FAIL
global_route,global_routing,-0.674,-14.804,-0.211,-0.464,pass
final,ss_100C_1v60.spef,-0.211,-0.795,-0.211,0.000,reference
