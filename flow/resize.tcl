# Electrical repair and setup repair at both corners
source flow/common.tcl
read_stage gplace
read_sdc constraints/func.sdc
set_placement_parasitics
estimate_parasitics -placement

# Every data port meets a buffer of its own first, so that the block's pins see one known load and drive
buffer_ports
repair_design
repair_timing -setup -repair_tns 100

global_connect
report_worst_slack -max
report_tns
write_stage
