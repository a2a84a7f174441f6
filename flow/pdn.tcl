source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(PNR_DIR)/floorplan.odb
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, M5 and M6 as the lower mesh, M7 up to the chip's M8 and M9, with the supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 2.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.16 -pitch $m7_pitch -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $chip_grid_width -spacing 1.6 -pitch $chip_grid_pitch \
  -offset [expr {$chip_grid_pitch / 4.0}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $chip_grid_width -spacing 1.6 -pitch $chip_grid_pitch \
  -offset [expr {$chip_grid_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank macros
# Their supply pins are M4 bars across the whole macro. The macro grid draws its own M5 straps, clear of the
# signal pins on one edge, and the core's straps stop at its halo.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Keep-out
# M6 is left free of straps over the monitor for the ingress buses. A temporary M6 obstruction keeps pdngen
# out of it, and M1 to M5 already carry the keep-out's own obstructions.
set keepout {}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    set keepout [$obstruction getBBox]
  }
}
if {$keepout eq ""} {
  error "pdn: no keep-out obstruction on M5 in the floorplan"
}
set dbu [$block getDbUnitsPerMicron]
set strap_guard [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
  [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
pdngen
odb::dbObstruction_destroy $strap_guard

# Supply feed points
# The chip's bumps of each rail stand every bump_pitch on alternate M9 straps of that rail, VSS half a pitch
# from VDD. A bump feeds its strap where the pad covers it, so each one gives three points along the strap.
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set sources [open $::env(PNR_DIR)/reports/power_sources.txt w]
foreach net {VDD VSS} first_row [list [expr {$bump_pitch / 4.0}] [expr {3.0 * $bump_pitch / 4.0}]] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set index 0
  foreach x [lsort -real -unique $straps] {
    if {$index % 2 == ($net eq "VDD" ? 0 : 1)} {
      for {set y $first_row} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
        foreach offset [list [expr {-0.45 * $bump_size}] 0.0 [expr {0.45 * $bump_size}]] {
          puts $sources [format "%s M9 %.3f %.3f" $net $x [expr {$y + $offset}]]
        }
      }
    }
    incr index
  }
}
close $sources

# Checkpoint
set out $::env(PNR_DIR)
write_db $out/pdn.odb
write_def $out/pdn.def
write_verilog $out/pdn.v
