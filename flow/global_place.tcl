# Global placement, pins from the placed cells, then the scan chains by location
source flow/common.tcl
read_stage floorplan
read_sdc constraints/func.sdc
set_placement_parasitics

# Pins follow a first placement without them
global_placement -skip_io -density 0.60
source flow/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

global_placement -timing_driven -routability_driven -density 0.60

source flow/scan_stitch.tcl

# Scan pins move to their chains' ends
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Buffers kept from timing-driven placement join the supplies
global_connect

write_stage
