# Places the signal pins that are not yet placed from a pin table, so that a
# new build keeps the pins of the release that wrote the table. A signal pin
# that the table lacks, or a table pin that the design lacks, stops the flow.
proc place_pin_table { table } {
  set block [ord::get_db_block]
  set rows [dict create]
  set file [open $table]
  foreach line [split [read $file] "\n"] {
    if { [string match "#*" $line] || [string trim $line] == "" } {
      continue
    }
    lassign $line name layer x y width height
    dict set rows $name [list $layer $x $y $width $height]
  }
  close $file

  set count 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    if { [$port getSigType] != "SIGNAL" || [$port getFirstPinPlacementStatus] in {FIRM LOCKED} } {
      dict unset rows $name
      continue
    }
    if { ![dict exists $rows $name] } {
      utl::error FLW 871 "pin $name is not in $table"
    }
    lassign [dict get $rows $name] layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
      -force_to_die_boundary
    dict unset rows $name
    incr count
  }
  if { [dict size $rows] > 0 } {
    utl::error FLW 872 "$table names pins that the design lacks: [dict keys $rows]"
  }
  puts "pin table: $count pins placed from [file tail $table]"
}
