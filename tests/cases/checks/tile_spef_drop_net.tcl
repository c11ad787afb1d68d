# Drops the parasitics of the first net in the tile's SPEF that has no port,
# as an extraction that lost a net would, so that the flat read must fail on
# a loaded net without parasitics. Arguments: tile SPEF, output SPEF.
lassign $argv spef_path output_path

set file [open $spef_path]
set text [read $file]
close $file

set start [string first "\n*D_NET " $text]
while { $start >= 0 } {
  set end [string first "\n*END" $text $start]
  if { $end < 0 } {
    break
  }
  set block [string range $text $start $end]
  if { [string first "\n*P " $block] < 0 } {
    break
  }
  set start [string first "\n*D_NET " $text $end]
}
if { $start < 0 || $end < 0 } {
  puts stderr "dropped net: no internal net in $spef_path"
  exit 1
}
regexp {\*D_NET (\S+)} $block -> index
regexp -line "^[string map {* \\*} $index] (\\S+)\$" $text -> name

set output [open $output_path w]
puts -nonewline $output "[string range $text 0 $start][string range $text [expr { $end + 6 }] end]"
close $output
puts "dropped net: $name ($index) left out of the tile's parasitics"
