# Drops the parasitics of two nets from the tile's SPEF, as an extraction
# that lost them would: the first net inside the tile and the first net of an
# input pin. The flat read must fail on a loaded net without parasitics and
# on loads that no wire joins across the tile pin. Arguments: tile SPEF,
# output SPEF.
lassign $argv spef_path output_path

set file [open $spef_path]
set text [read $file]
close $file

# {start end} of the first block of each kind
set inside {}
set input {}
set start [string first "\n*D_NET " $text]
while { $start >= 0 && ($inside eq {} || $input eq {}) } {
  set end [string first "\n*END" $text $start]
  if { $end < 0 } {
    break
  }
  set block [string range $text $start $end]
  if { $inside eq {} && [string first "\n*P " $block] < 0 } {
    set inside [list $start $end]
  }
  if { $input eq {} && [regexp -line {^\*P \S+ I$} $block] } {
    set input [list $start $end]
  }
  set start [string first "\n*D_NET " $text $end]
}
if { $inside eq {} || $input eq {} } {
  puts stderr "dropped nets: no internal net or no input pin net in $spef_path"
  exit 1
}

# the later block first, so that the earlier one keeps its place
foreach block [lsort -integer -decreasing -index 0 [list $inside $input]] {
  lassign $block start end
  regexp {\*D_NET (\S+)} [string range $text $start $end] -> index
  regexp -line "^[string map {* \\*} $index] (\\S+)\$" $text -> name
  set text "[string range $text 0 $start][string range $text [expr { $end + 6 }] end]"
  puts "dropped net: $name ($index) left out of the tile's parasitics"
}

set output [open $output_path w]
puts -nonewline $output $text
close $output
