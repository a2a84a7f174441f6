# Layout picture from a stage's DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

# Marked instances
# PICTURE_MARKS names up to two lists, each with an instance name at the start of every line. Outside the GUI the
# image draws no highlights, so each marked cell gets an obstruction 1 um wider than itself, in memory only: on M2
# (red) for the first list and on M1 (blue) for the second. Signal wires hide marks this small, so a marked
# picture leaves them out with PICTURE_SIGNALS=0.
set block [ord::get_db_block]
set mark_layers {M2 M1}
set halo [expr {[$block getDbUnitsPerMicron]}]
set marks [expr {[info exists ::env(PICTURE_MARKS)] ? $::env(PICTURE_MARKS) : ""}]
if {[llength $marks] > [llength $mark_layers]} {
  error "picture: PICTURE_MARKS names [llength $marks] lists, at most [llength $mark_layers]"
}
foreach list $marks layer_name $mark_layers {
  if {$list eq ""} {
    continue
  }
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set file [open $list]
  set count 0
  foreach line [split [read $file] \n] {
    set name [lindex [split [string trim $line]] 0]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "picture: no instance $name of $list in $::env(PICTURE_DEF)"
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    incr count
  }
  close $file
  puts "picture: $count instances of $list marked on $layer_name"
}

set supplies [expr {[info exists ::env(PICTURE_SUPPLIES)] && $::env(PICTURE_SUPPLIES)}]
set signals [expr {![info exists ::env(PICTURE_SIGNALS)] || $::env(PICTURE_SIGNALS)}]
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option [list Nets/Power $supplies] \
  -display_option [list Nets/Ground $supplies] \
  -display_option [list Nets/Signal $signals] \
  $::env(PICTURE_PNG)
