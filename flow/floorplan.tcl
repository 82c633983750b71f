# Eulytite-DPP floorplan
source $::env(FLOW_SCRIPTS)/setup.tcl

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design eulytite_dpp
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set site_width 0.46
set row_height 2.72

# Measure cell and macro area, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set name [$master getName]
  if {[regsub {^sky130_fd_sc_hd__dfxtp_} $name sky130_fd_sc_hd__sdfxtp_ twin]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Take the outline frozen at RTL freeze
# The core was sized once for 46% utilization over the L, with W = 1.5 H and the notch W/4 x H/3,
# and is fixed here so that no later synthesis moves it. Height and width are whole rows by threes
# and whole sites by fours, so that the notch starts on a row and a site edge.
set core_width 3501.52
set core_height 2333.76
set notch_width [expr {$core_width / 4.0}]
set notch_height [expr {$core_height / 3.0}]
set l_area [expr {$core_width * $core_height * 11.0 / 12.0}]
puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, notch %.2f x %.2f um, %.1f%% of the L before taps" \
  $core_width $core_height $notch_width $notch_height [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

# Make the outline
# The margin, 66 sites wide and 12 rows tall, holds the supply ring; the pins sit on the die edge outside it.
set margin_x [expr {66 * $site_width}]
set margin_y [expr {12 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl

# Corners of the notch, in the core and at the die edge
set notch_x [expr {$margin_x + $core_width - $notch_width}]
set notch_y [expr {$margin_y + $core_height - $notch_height}]
set outline_notch_x [expr {$notch_x + $margin_x}]
set outline_notch_y [expr {$notch_y + $margin_y}]

# Cut the rows in the notch
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($notch_y * $dbu) || [$box xMax] <= round($notch_x * $dbu)} {
    continue
  }
  set sites [expr {(round($notch_x * $dbu) - [$box xMin]) / [$row getSpacing]}]
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
}

# Keep the notch free of cells and wires
# The notch belongs to the chip's pulser DAC and bias monitor. Its wires stop at the die's own notch
# edge, so the supply ring can still run in the margin beside it.
set notch_block [odb::dbBlockage_create $block \
  [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
foreach layer {met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    [expr {round($outline_notch_x * $dbu)}] [expr {round($outline_notch_y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Find the macros
proc macro {pattern} {
  set found [get_cells -quiet $pattern]
  if {[llength $found] != 1} {
    error "floorplan: $pattern matches [llength $found] instances"
  }
  return [sta::sta_to_db_inst $found]
}

# Place a macro near a core location, lower left corner, on the site grid
# Its top edge is moved to 0.8 um above a multiple of 6.9 um, the global routing grid, where the
# router handles the pins along it; edges at 2.5 and 3.6 um above a multiple overflowed.
proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {$::margin_x + round($x / $::site_width) * $::site_width}]
  set top [expr {round(($::margin_y + $y + $height - 0.8) / 6.9) * 6.9 + 0.8}]
  set y [expr {round(($top - $height) * 200) / 200.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-36s %-3s at %9.2f %9.2f to %9.2f %9.2f" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu) - $::margin_x}] [expr {[$box yMin] / double($dbu) - $::margin_y}] \
    [expr {[$box xMax] / double($dbu) - $::margin_x}] [expr {[$box yMax] / double($dbu) - $::margin_y}]]
  return $box
}

# Place the memory columns in the long leg, channel 0 to 3 from west to east
# Each column has its weights RAM at the bottom, port 1 up, the MAC channel above it, and the
# history RAM mirrored on top, port 1 down. The east end is left to the record builder.
set ram_width [expr {[[[macro {g_memory\[0\].u_wgt_ram.u_macro}] getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[[macro {g_memory\[0\].u_wgt_ram.u_macro}] getMaster] getHeight] / double($dbu)}]
set south_channel 120.0
set mac_channel 240.0
# The east strip is narrow, since the record builder sits in the north band; the columns then stand
# 206 um apart, since every signal between the north band, the MAC channels and the south channel
# crosses there. With a 450 um strip and 106 um gaps, global routing overflowed at the mouths of the
# middle channels and through the history RAMs beside them.
set east_region 150.0
set column_gap [expr {($core_width - $east_region - 4 * $ram_width) / 3.0}]
if {$column_gap < 60.0} {
  error "floorplan: columns $column_gap um apart, less than 60 um"
}
for {set c 0} {$c < 4} {incr c} {
  set x [expr {$c * ($ram_width + $column_gap)}]
  set weights_box [place_at [macro "g_memory\\\[$c\\\].u_wgt_ram.u_macro"] $x $south_channel R0]
  set history_y [expr {[$weights_box yMax] / double($dbu) - $margin_y + $mac_channel}]
  set history_box [place_at [macro "g_memory\\\[$c\\\].u_hist_ram.u_macro"] $x $history_y MX]
}

# Place the autocorrelation and scratch RAMs in the north band, side by side
# Both face their port 0 pins south, to the noise tracker and solver, and leave a channel
# to the north edge for their top pins. The corridor east of the scratch RAM stays free.
set corridor 130.0
set north_channel 70.0
set scratch [macro u_scratch_ram.u_macro]
set acor [macro u_acor_ram.u_macro]
set scratch_width [expr {[[$scratch getMaster] getWidth] / double($dbu)}]
set scratch_height [expr {[[$scratch getMaster] getHeight] / double($dbu)}]
set scratch_x [expr {$core_width - $notch_width - $corridor - $scratch_width}]
set acor_x [expr {$scratch_x - 60.5 - $ram_width}]
set scratch_box [place_at $scratch $scratch_x [expr {$core_height - $north_channel - $scratch_height}] R0]
set acor_box [place_at $acor $acor_x [expr {$core_height - $north_channel - $ram_height}] R0]

# Keep the corridor free of cells, from the long leg to the north edge
# Its rows keep their taps, so that the late change can put buffers there.
set corridor_x [expr {[$scratch_box xMax] / double($dbu) + 10.0}]
odb::dbBlockage_create $block \
  [expr {round($corridor_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($notch_x * $dbu)}] [expr {round(($margin_y + $core_height) * $dbu)}]

# Keep cells out of the channels between side-by-side memories, for the wires that cross the leg
# The placer filled the middle channel with logic, and global routing then overflowed there and
# pushed 3,700 wire segments through the history RAMs beside it. The blockages are softened once the
# placement is legal, so that buffers can still go there.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach left $macro_boxes {
  foreach right $macro_boxes {
    set gap [expr {[$right xMin] - [$left xMax]}]
    if {$gap <= 0 || $gap > 300 * $dbu || [$left yMin] != [$right yMin]} {
      continue
    }
    odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]
    puts [format "floorplan: channel %.1f %.1f to %.1f %.1f kept free of cells" \
      [expr {[$left xMax] / double($dbu)}] [expr {[$left yMin] / double($dbu)}] \
      [expr {[$right xMin] / double($dbu)}] [expr {[$left yMax] / double($dbu)}]]
  }
}

# Keep cells off every macro edge that carries signal pins, and out of the channels' mouths
# The pins sit on met4 along the long edges and met3 along the short ones, and each must drop to
# met1 through the rows beside the edge. With only the taps' 10 um halo, placed cells took those rows
# and the router left most of its violations along the history and north-band RAMs' port-0 edges.
# The mouths of the channels between side-by-side macros get a deeper keep-out, since every wire
# that runs through a channel fans out there.
set keepout $::env(MACRO_KEEPOUT)
set mouth $::env(CHANNEL_MOUTH)
set core_box [$block getCoreArea]
proc keep_out {x1 y1 x2 y2} {
  set box [[ord::get_db_block] getCoreArea]
  set x1 [expr {max($x1, [$box xMin])}]
  set y1 [expr {max($y1, [$box yMin])}]
  set x2 [expr {min($x2, [$box xMax])}]
  set y2 [expr {min($y2, [$box yMax])}]
  if {$x2 > $x1 && $y2 > $y1} {
    odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2
  }
}
set edge_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] <= [$box yMin]} {
      dict set sides south 1
    } elseif {[$pin yMax] >= [$box yMax]} {
      dict set sides north 1
    } elseif {[$pin xMin] <= [$box xMin]} {
      dict set sides west 1
    } elseif {[$pin xMax] >= [$box xMax]} {
      dict set sides east 1
    }
  }
  set width [expr {round($keepout * $dbu)}]
  foreach side [dict keys $sides] {
    switch $side {
      south { keep_out [$box xMin] [expr {[$box yMin] - $width}] [$box xMax] [$box yMin] }
      north { keep_out [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $width}] }
      west { keep_out [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax] }
      east { keep_out [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax] }
    }
    incr edge_count
  }
}
set mouth_width [expr {round($mouth * $dbu)}]
foreach left $macro_boxes {
  foreach right $macro_boxes {
    set gap [expr {[$right xMin] - [$left xMax]}]
    if {$gap <= 0 || $gap > 300 * $dbu || [$left yMin] != [$right yMin]} {
      continue
    }
    keep_out [$left xMax] [expr {[$left yMin] - $mouth_width}] [$right xMin] [$left yMin]
    keep_out [$left xMax] [$left yMax] [$right xMin] [expr {[$left yMax] + $mouth_width}]
  }
}
puts [format "floorplan: %d macro edges with a %.0f um keep-out, channel mouths %.0f um deep" $edge_count $keepout $mouth]

# Cut rows around the macros and insert taps
tapcell -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -distance 14 -halo_width_x 10 -halo_width_y 10 -row_min_width 14

# Place pins on their sides, spread evenly between two points of an edge
# West and east pins are on met3, south pins on met2, each on its layer's track.
proc place_side {side names from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    set position [expr {$from + $i * $step}]
    switch $side {
      west {
        set y [expr {0.34 + round(($position - 0.34) / 0.68) * 0.68}]
        place_pin -pin_name [lindex $names $i] -layer met3 -location [list 1.0 $y] -pin_size {2.0 0.3}
      }
      east {
        set y [expr {0.34 + round(($position - 0.34) / 0.68) * 0.68}]
        place_pin -pin_name [lindex $names $i] -layer met3 -location [list [expr {[$die xMax] / double($dbu) - 1.0}] $y] -pin_size {2.0 0.3}
      }
      south {
        set x [expr {0.23 + round(($position - 0.23) / 0.46) * 0.46}]
        place_pin -pin_name [lindex $names $i] -layer met2 -location [list $x 1.0] -pin_size {0.28 2.0}
      }
    }
  }
}

proc bus {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# West: the ADC bus on the northern part, channel 0 southmost
set adc_pins {}
for {set c 0} {$c < 4} {incr c} {
  for {set bit 0} {$bit < 14} {incr bit} {
    lappend adc_pins "adc_data\[[expr {14 * $c + $bit}]\]"
  }
  lappend adc_pins "adc_or\[$c\]"
}
place_side west $adc_pins [expr {[$history_box yMax] / double($dbu) + 20.0}] [expr {$margin_y + $core_height - 20.0}]

# East: fast trigger and veto low on the long leg, the event stream up to the notch
set east_low [expr {$margin_y + $south_channel + 150.0}]
place_side east [list veto {*}[bus fast_trig 4]] $east_low [expr {$east_low + 120.0}]
place_side east [list evt_ready evt_valid {*}[bus evt_data 64]] [expr {$notch_y - 760.0}] [expr {$notch_y - 40.0}]

# South: a scan pair under each of chains 0 to 6, and the register port, clocks, resets,
# chain 7 and scan enable in the middle under the gap between columns 1 and 2
# A scan pair that would fall among the middle pins goes just east of them.
set middle [expr {$margin_x + 2 * $ram_width + 1.5 * $column_gap}]
place_side south [list clk] $middle $middle
place_side south [list rst_n scan_en] [expr {$middle - 40.0}] [expr {$middle - 20.0}]
set register_pins [list cfg_clk cfg_rst_n cfg_req cfg_we cfg_ack {*}[bus cfg_addr 8] {*}[bus cfg_wdata 32] {*}[bus cfg_rdata 32] "scan_in\[7\]" "scan_out\[7\]"]
set register_end [expr {$middle + 20.0 + 2.0 * [llength $register_pins]}]
place_side south $register_pins [expr {$middle + 20.0}] $register_end
set stripe [expr {$core_width / 7.0}]
for {set chain 0} {$chain < 7} {incr chain} {
  set x [expr {$margin_x + ($chain + 0.5) * $stripe}]
  if {$x > $middle - 70.0 && $x < $register_end + 20.0} {
    set x [expr {$register_end + 30.0}]
  }
  place_side south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {$x - 10.0}] [expr {$x + 10.0}]
}

# Check that every pin is placed, each on a place of its own
set pin_places {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    error "floorplan: pin [$bterm getName] has no place"
  }
  set box [[lindex $bpins 0] getBBox]
  set place [list [$box xMin] [$box yMin]]
  if {[dict exists $pin_places $place]} {
    error "floorplan: pins [$bterm getName] and [dict get $pin_places $place] share a place"
  }
  dict set pin_places $place [$bterm getName]
}

write_stage floorplan
