# The test controls are constant in the functional mode, and the port
# buffering skips a port whose net is constant, which left 67 scan_out ports
# without a buffer. Their case analysis is lifted for the port buffering and
# placement, since the later stages read the constraints again.
unset_case_analysis [get_ports {scan_en test_mode}]
