# Hold in the scan shift mode, mended with a delay cell at each listed pin

# flow/shift_hold.tcl lists the endpoints that meet hold in the shift mode
# by less than SHIFT_HOLD_MARGIN. Each gets the first delay cell of
# SHIFT_HOLD_CELLS, the longest first, whose slow-corner delay its setup
# slack in that mode still covers twice over; the shift mode runs at 40 ns,
# so setup is seldom short.
set list_file $build/reports/shift_hold.tsv
set handle [open $list_file]
set header [gets $handle]
if {$header ne "pin\thold_slack\tsetup_slack"} {
  error "shift_hold: $list_file does not start with the expected header"
}
set mended 0
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] pin_name hold setup
  if {![string is double -strict $hold] || ![string is double -strict $setup]} {
    error "shift_hold: unreadable line in $list_file: $line"
  }
  set pin [get_pins $pin_name]
  set cell ""
  foreach {master delay} $::env(SHIFT_HOLD_CELLS) {
    if {$setup > 2 * $delay} {
      set cell $master
      break
    }
  }
  if {$cell eq ""} {
    error "shift_hold: $pin_name has $setup ns of shift setup slack, too little for a delay cell"
  }
  set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] - x y
  insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name shift_hold -net_name shift_hold
  puts "shift_hold: $cell in front of $pin_name (hold $hold ns, setup $setup ns)"
  incr mended
}
close $handle
puts "shift_hold: $mended pins mended"
