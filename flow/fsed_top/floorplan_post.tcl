source $::env(FSED_ROOT)/flow/common/scan.tcl
scan_swap
