# Extracted parasitics of the swapped, routed database, and its partition clock balance, for the
# routed ECO (eco_route.tcl)
# Extraction drops the detailed router's patches from the database in memory, so it runs in a
# session of its own, which writes only the SPEF and the balance.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# Source and names of the round: the swaps' database and 5_4 for the first, a previous round's
# result and its own stem for another
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_3_eco"}]
set eco_stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "5_4"}]
read_db $::env(RESULTS_DIR)/$eco_source.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/${eco_stem}_eco_route_in.spef

# Partition clock balance on placement parasitics (eco_balance.tcl says why)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_balance.tcl]
set error [balance_error]
puts [format "eco_extract: registers %.1f ps, partition pins %.1f ps, target offset %.1f ps, error %.1f ps" \
  [mean_pin_arrival $register_sta_pins] [mean_pin_arrival $partition_sta_pins] $target_offset $error]
set balance [open $::env(OBJECTS_DIR)/${eco_stem}_eco_balance.txt w]
puts $balance $error
close $balance
