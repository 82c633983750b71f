# Eulytite-DPP flow setup

# Pin the thread count, since the placer's and router's results depend on it
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Views
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set macro_lefs [lsort [glob $::env(VIEWS_DIR)/sky130_sram_*.lef]]
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set macro_libs [lsort [glob $::env(VIEWS_DIR)/sky130_sram_*.lib]]
set func_sdc $::env(SDC_DIR)/eulytite_dpp.func.sdc
set flow_dir $::env(FLOW_BUILD)

# Read the slow corner, with the SRAMs' typical view
read_liberty $slow_lib
foreach lib $macro_libs {
  read_liberty $lib
}

# Cells that repair must not use: probes, low-power and delay cells, latches and odd flops
set dont_use_cells {*probe* *lpflow* *dlygate* *dlymetal* *clkdly* *ebuf* *einv* *dlx* *dlr* *dfrtn* *dfbb* *sedf* *edf*}

# Read the database of the previous stage
proc read_stage {stage} {
  read_db $::flow_dir/$stage.odb
  set_dont_use $::dont_use_cells
  puts "flow: read $stage.odb"
}

# Write this stage's database
proc write_stage {stage} {
  write_db $::flow_dir/$stage.odb
  puts "flow: wrote $stage.odb"
}

# Set the global router's layer adjustments
# These count met1's tracks taken by cell pins and the met2 stubs to them. With the milder 0.2, 0.1,
# 0.05 and 0.05 the global route showed 196 overflow while the detailed router, on the same
# placement, did not converge at the channel mouths.
proc set_route_adjustments {} {
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1
}
