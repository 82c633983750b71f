# Eulytite-DPP extraction of a stage's database, in a session that writes no database
# EXTRACT_STAGE names the database; EXTRACT_SCENES the scenes, each with its rules: slow the
# maximum RC, typ the nominal and fast the minimum. Extraction rewrites the database's wires in
# memory (DRT-1010, runs/closure.rst), so a stage that routes reads the files that this writes.
source $::env(FLOW_SCRIPTS)/setup.tcl
set stage $::env(EXTRACT_STAGE)
read_stage $stage
source $platform/setRC.tcl
set rules {slow max typ nom fast min}
define_process_corner -ext_model_index 0 X
foreach scene $::env(EXTRACT_SCENES) {
  if {![dict exists $rules $scene]} {
    error "extract: no rules for scene $scene"
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $scene].calibre
  write_spef $flow_dir/${stage}_$scene.spef
  puts "extract: wrote ${stage}_$scene.spef"
}
