# Copies the tile's constraints of one mode and corner, as its sign-off
# wrote them, with the -max input figure of one port in a form that the
# tile budget check does not read (-clock_fall) and the -min figure of
# another port left out. The check must fail and name both.
# Arguments: the sign-off's timing folder, the folder of the copy, mode and
# corner (func/FF), the port of the unreadable line, the port without -min.
lassign $argv timing_path copy_path session unreadable_port short_port

set file [open [file join $timing_path $session effective.sdc]]
set lines [split [read $file] \n]
close $file

set found {}
set kept {}
proc on_port { line port } {
  set tail "\[get_ports {$port}\]"
  return [expr { [string range $line end-[expr { [string length $tail] - 1 }] end] eq $tail }]
}
foreach line $lines {
  if { [string match "set_input_delay * -max *" $line] && [on_port $line $unreadable_port] } {
    set line [string map {" -max " " -max -clock_fall "} $line]
    lappend found unreadable
  } elseif { [string match "set_*_delay * -min *" $line] && [on_port $line $short_port] } {
    lappend found short
    continue
  }
  lappend kept $line
}
if { [lsort $found] ne {short unreadable} } {
  puts stderr "figures damage: found [llength $found] of the two lines in $session"
  exit 1
}

file mkdir [file join $copy_path $session]
set output [open [file join $copy_path $session effective.sdc] w]
puts -nonewline $output [join $kept \n]
close $output
puts "figures damage: -max of $unreadable_port unreadable, -min of $short_port left out, in $session"
