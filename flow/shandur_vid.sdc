# The flow times functional mode with scan_en and test_mode free, so that the shift paths get
# hold repair as well. Sign-off holds both at 0 in func and test_mode alone at 1 in shift, where
# scan_en is timed against each clock. ORFS reads a copy
# of this file from its results, hence the path from the project's root.
set ::scan_free 1
source $::env(PROJECT_ROOT)/flow/shandur_vid.func.sdc

# SCAN CONTROL
# Both get a quarter of the core period, the share that shift mode gives the scan ports.
set scan_control [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 2.155 $scan_control
set_input_delay {*}$core_outside -min 0.0 $scan_control
