# Eulytite-DPP hand-off parasitics
source $::env(FLOW_SCRIPTS)/handoff_setup.tcl
set corner $::env(HANDOFF_CORNER)

# Read the routed database
if {![file isfile $database]} {
  error "handoff: no database $database"
}
read_db $database

# Extract with the corner's rules: maximum RC at the slow corner, minimum at the fast one
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_dir/[dict get $corner_rules $corner]
write_spef $out_dir/${level}_$corner.spef
puts "handoff: wrote ${level}_$corner.spef with [dict get $corner_rules $corner]"
