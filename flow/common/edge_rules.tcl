# Half of a spacing rule of the kit's layout rule deck, in um, read from the
# deck by the rule's name. A shape at an edge that abuts another block keeps
# this clearance, so that two like shapes across the edge meet the rule.
proc edge_clearance { rule } {
  set deck [file join $::env(PLATFORM_DIR) drc asap7.lydrc]
  set stream [open $deck]
  set text [read $stream]
  close $stream
  set pattern "\"[string map {. \\.} $rule] : \[^\"\]*: (\[0-9.\]+) ?nm\""
  if { ![regexp -- $pattern $text -> spacing] } {
    utl::error FLW 960 "edge clearance: rule $rule not found in $deck"
  }
  return [expr { [string trimright $spacing .] / 2000.0 }]
}
