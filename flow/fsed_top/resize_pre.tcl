# The test controls are constant in the functional mode, so the resizer would
# leave their nets, which reach every lane and clock gate, unbuffered. Their
# case analysis is lifted for repair_design only, since the later stages read
# the constraints again.
unset_case_analysis [get_ports {scan_en test_mode}]
