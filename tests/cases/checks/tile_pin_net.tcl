# netlist edits shared by the tile budget check's bad inputs

# the first and last character of a tile's instance in the engine's netlist
proc tile_instance { text tile } {
  set start [string first "spmspv_tile $tile (" $text]
  if { $start < 0 } {
    error "no instance $tile"
  }
  return [list $start [string first ";" $text $start]]
}

# The instance with the pin on a new net, and the net that it had. A bus
# is connected as a concatenation, most significant bit first. Each name is
# followed by a space, which ends an escaped identifier.
proc reconnect { instance pin new_net } {
  if { [regexp {^(.+)\[(\d+)\]$} $pin -> bus bit] } {
    if { ![regexp -indices "\\.$bus\\(\\{(\[^\}\]+)\\}\\)" $instance -> range] } {
      error "$bus is not connected as a concatenation"
    }
    set bits [lmap net [split [string range $instance {*}$range] ,] { string trim $net }]
    set index [expr { [llength $bits] - 1 - $bit }]
    if { $index < 0 } {
      error "$bus has no bit $bit"
    }
    set net [lindex $bits $index]
    lset bits $index $new_net
    set instance [string replace $instance {*}$range "[join $bits " ,\n    "] "]
  } else {
    if { ![regexp -indices "\\.$pin\\((\[^)\]+)\\)" $instance -> range] } {
      error "no connection of $pin"
    }
    set net [string trim [string range $instance {*}$range]]
    set instance [string replace $instance {*}$range "$new_net "]
  }
  if { [regexp {^\d+'} $net] } {
    error "$pin is tied to $net"
  }
  return [list $instance $net]
}

proc net_label { pin } {
  return [string map {[ _ ] {}} $pin]
}
