# Eulytite-DPP power grid
source $::env(FLOW_SCRIPTS)/setup.tcl
read_stage floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Connect every supply pin, the SRAMs' vccd1 and vssd1 included
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -inst_pattern {.*u_macro} -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -inst_pattern {.*u_macro} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Build the core grid: met1 rails, met4 and met5 straps, and a ring in the margin
# The notch's routing obstructions trim the ring and the straps, so the grid keeps to the L. The strap
# offsets put one pair of met4 straps in the margin west of the notch and one pair of met5 straps in the
# margin south of it, where they close the ring along the notch's inner edges.
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set notch_west [expr {0.75 * $core_width}]
set notch_south [expr {2.0 / 3.0 * $core_height}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {met5 met4} -widths 6.0 -spacings 2.0 -core_offsets 6.0
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset [expr {fmod($notch_west + 4.0, 27.14)}] -extend_to_core_ring
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset [expr {fmod($notch_south + 4.0, 27.2)}] -extend_to_core_ring
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAMs on met5 over their met4 rings
define_pdn_grid -name sram -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Make block pins of the ring and of the notch's strap pairs, so that the grid is fed at the outline
set notch_x [expr {[$core xMin] + round($notch_west * $dbu)}]
set notch_y [expr {[$core yMin] + round($notch_south * $dbu)}]
set outline_x [expr {$notch_x + [$core xMin]}]
set outline_y [expr {$notch_y + [$core yMin]}]
foreach name {VPWR VGND} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set count 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox getWireShapeType] eq "RING"} {
      } elseif {$layer eq "met4" && [$sbox xMin] > $notch_x && [$sbox xMax] < $outline_x && [$sbox yMax] > $outline_y} {
        lset box 1 $notch_y
      } elseif {$layer eq "met5" && [$sbox yMin] > $notch_y && [$sbox yMax] < $outline_y && [$sbox xMax] > $outline_x} {
        lset box 0 $notch_x
      } else {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$sbox getTechLayer] {*}$box
      $bpin setPlacementStatus FIRM
      incr count
    }
  }
  puts "pdn: $name has $count pins on the ring"
}

write_stage pdn
