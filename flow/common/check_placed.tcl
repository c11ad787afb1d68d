# Integrity of a placed block: every endpoint constrained, every constraint
# matching something, legal macros and connected supplies.
foreach library $env(LIB_FILES) {
  read_liberty $library
}
read_db $env(DESIGN_ODB)
set block [ord::get_db_block]
set failures 0

proc verdict { name failed detail } {
  upvar failures failures
  if { $failed } {
    incr failures
    puts "FAIL $name: $detail"
  } else {
    puts "PASS $name: $detail"
  }
}

# constraints that match nothing
sta::redirect_string_begin
read_sdc $env(DESIGN_SDC)
set messages [sta::redirect_string_end]
set unmatched [regexp -all -inline -line {^.*(not found|matches no|no match).*$} $messages]
verdict constraints [expr [llength $unmatched] > 0] "[llength $unmatched] lines that match nothing"
foreach line $unmatched {
  puts "  $line"
}
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained {}
foreach line [split $report "\n"] {
  set pin_name [string trim $line]
  if { $pin_name != "" && ![string match "Warning:*" $pin_name] } {
    lappend unconstrained $pin_name
  }
}
verdict endpoints [expr [llength $unconstrained] > 0] "[llength $unconstrained] unconstrained"
foreach pin_name [lrange $unconstrained 0 19] {
  puts "  $pin_name"
}

# Macros must lie inside the die. The tile's core stops a row short of its
# south and north edges, for the rows' rails, and the memories there stand
# on the die edge below it.
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
set illegal {}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if { ![$macro isPlaced] } {
    lappend illegal "$name is not placed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
       [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend illegal "$name leaves the die"
  }
  lassign [$macro getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend illegal "$name is off the manufacturing grid"
  }
  if { [lsearch {R0 MX MY R180} [$macro getOrient]] < 0 } {
    lappend illegal "$name is turned ([$macro getOrient])"
  }
  foreach other $macros {
    if { $other == $macro || [$other getName] < $name } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
if { [catch { check_placement -verbose } message] } {
  lappend illegal "placement check: $message"
}
verdict macros [expr [llength $illegal] > 0] "[llength $macros] macros, [llength $illegal] problems"
foreach line $illegal {
  puts "  $line"
}

# supplies
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name } message] } {
    lappend open_supply "$net_name grid: $message"
  }
}
verdict supplies [expr [llength $open_supply] > 0] "[llength $open_supply] unconnected supply pins or grids"
foreach line [lrange $open_supply 0 19] {
  puts "  $line"
}

if { $failures > 0 } {
  puts "placed checks: $failures failed"
  exit 1
}
puts "placed checks: all passed"
