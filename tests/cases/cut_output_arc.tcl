# LIBERTY=good.lib BAD_LIBERTY=bad.lib tclsh tests/cases/cut_output_arc.tcl
# deletes every timing group of tx_data[0] from a copy of a timing model, so that the output has no arc.
proc closing {text open} {
  set depth 0
  for {set i $open} {$i < [string length $text]} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $i } }
    }
  }
  error "unbalanced braces after $open"
}

set in [open $::env(LIBERTY)]
set text [read $in]
close $in

set start [string first {pin("tx_data[0]")} $text]
if {$start < 0} { error "no pin tx_data\[0\] in $::env(LIBERTY)" }
set end [closing $text [string first "\{" $text $start]]
set removed 0
while {[set group [string first "timing()" $text $start]] >= 0 && $group < $end} {
  set from [expr {[string last \n $text $group] + 1}]
  set to [expr {[closing $text [string first "\{" $text $group]] + 1}]
  if {[string index $text $to] eq "\n"} { incr to }
  set text [string replace $text $from [expr {$to - 1}]]
  set end [expr {$end - ($to - $from)}]
  incr removed
}
if {!$removed} { error "tx_data\[0\] has no timing group in $::env(LIBERTY)" }

set out [open $::env(BAD_LIBERTY) w]
puts -nonewline $out $text
close $out
puts "removed $removed timing groups of tx_data\[0\]"
