# ============================================================================
# unmatched_port.sdc : an exception on a port the bank lacks
# ============================================================================

set_false_path -from [get_ports {req_key[0]}]
