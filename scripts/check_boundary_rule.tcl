# The tile boundary rule on the engine's layout: every net across a tile pin
# as the flow's boundary report judges it, and, on a routed layout, the
# routed length of each net of every repeater chain.
proc fail { text } {
  puts "FAIL boundary rule: $text"
  exit 1
}

# the rule's values, from the engine flow's settings
set settings {REACH SPACING NEAR DETOUR LAYERS QUEUE_REACH}
if { [catch { open $env(BOUNDARY_SETTINGS) } file] } {
  fail "cannot read $env(BOUNDARY_SETTINGS)"
}
set text [read $file]
close $file
foreach name $settings {
  if { ![regexp -line "^export ENGINE_BOUNDARY_$name = (\\S+)\$" $text -> value] } {
    fail "no ENGINE_BOUNDARY_$name in $env(BOUNDARY_SETTINGS)"
  }
  set ::env(ENGINE_BOUNDARY_$name) $value
}
puts [format "boundary rule: reach %s um, repeaters %s um apart, driver and reset gate within %s um, routed segment at most %.1f um on %s, out_valid within %s um" \
  $env(ENGINE_BOUNDARY_REACH) $env(ENGINE_BOUNDARY_SPACING) $env(ENGINE_BOUNDARY_NEAR) \
  [expr { $env(ENGINE_BOUNDARY_SPACING) * $env(ENGINE_BOUNDARY_DETOUR) }] $env(ENGINE_BOUNDARY_LAYERS) \
  $env(ENGINE_BOUNDARY_QUEUE_REACH)]

read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_def $env(DESIGN_DEF)
source $env(BOUNDARY_SCRIPT)

set tiles [engine::instances_of spmspv_tile]
if { [llength $tiles] != 8 } {
  fail "[llength $tiles] tiles in $env(DESIGN_DEF), not 8"
}
set nets [engine::boundary_nets]
if { [dict size $nets] == 0 } {
  fail "no boundary net found"
}
set outside [engine::report_boundary check $nets]

if { $env(BOUNDARY_ROUTED) } {
  set detoured [engine::report_routes check $nets]
} else {
  set detoured 0
  puts "boundary rule: the layout is not routed, so routed lengths are not judged"
}

if { $outside > 0 || $detoured > 0 } {
  fail "$outside nets outside the rule, $detoured routed chain nets over their length or off the rule's layers"
}
puts "PASS boundary rule: [dict size $nets] nets"
