# Share of SLVT cells in a placed or routed design

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(CHECK_DEF)

set slvt_limit_pct 28.0
set block [ord::get_db_block]

# Count by threshold voltage
# Taps, fill and decap cells hold no logic, so they are left out of both counts.
set count [dict create LVT 0 RVT 0 SLVT 0]
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    incr physical
    continue
  }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} {
      dict incr count SLVT
    }
    {_ASAP7_75t_L$} {
      dict incr count LVT
    }
    {_ASAP7_75t_R$} {
      dict incr count RVT
    }
    default {
      lappend unknown [$master getName]
    }
  }
}

if {[llength $unknown] > 0} {
  puts "check_vt: FAIL, [llength $unknown] cells of no known threshold voltage, such as [lindex $unknown 0]"
  exit 1
}
set total [expr {[dict get $count LVT] + [dict get $count RVT] + [dict get $count SLVT]}]
if {$total == 0} {
  puts "check_vt: FAIL, no standard cells in $::env(CHECK_DEF)"
  exit 1
}

# Report
puts [format "%-6s %8s %7s" vt cells share]
dict for {vt cells} $count {
  puts [format "%-6s %8d %6.2f%%" $vt $cells [expr {100.0 * $cells / $total}]]
}
puts [format "%-6s %8d" total $total]
puts "($physical tap, fill and decap cells not counted)"

set slvt_pct [expr {100.0 * [dict get $count SLVT] / $total}]
if {$slvt_pct > $slvt_limit_pct} {
  puts [format "check_vt: FAIL, SLVT is %.2f%% of cells, above %.0f%%" $slvt_pct $slvt_limit_pct]
  exit 1
}
puts [format "check_vt: PASS, SLVT is %.2f%% of cells, within %.0f%%" $slvt_pct $slvt_limit_pct]
