# ============================================================================
# tcam_bank_func.sdc : functional sign-off mode of the bank
# ============================================================================

# Test controls
# Scan shift and test mode are off in functional operation. The layout flow
# leaves both free, so that shift hold is repaired.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] tcam_bank_flow.sdc]
