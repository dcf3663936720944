source constraints/gather_engine.func.sdc

# A bound on a port that the design does not have
set_false_path -hold -from [get_ports mem_req_retry]
