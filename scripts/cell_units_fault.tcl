# A database with a ring of two inverters that touches no register or port, which cell_units.tcl must refuse
read_db $::env(CELL_UNITS_SOURCE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
set first [odb::dbInst_create $block $master fault_ring_a]
set second [odb::dbInst_create $block $master fault_ring_b]
set forward [odb::dbNet_create $block fault_ring_forward]
set back [odb::dbNet_create $block fault_ring_back]
[$first findITerm Y] connect $forward
[$second findITerm A] connect $forward
[$second findITerm Y] connect $back
[$first findITerm A] connect $back
write_db $::env(CELL_UNITS_FAULT_DB)
