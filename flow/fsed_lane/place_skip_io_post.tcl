source $::env(FSED_ROOT)/flow/common/scan.tcl
scan_stitch 8 540 {*.first$*}
