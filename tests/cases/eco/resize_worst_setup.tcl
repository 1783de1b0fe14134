# ECO trial: one size up for the slowest cell on the worst setup path

set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set slack [get_property $worst slack]

# the cell whose output arc adds the most delay, clock tree and macros aside
set slowest ""
set slowest_delay 0.0
set previous 0.0
foreach point [get_property $worst points] {
  set arrival [get_property $point arrival]
  set pin [get_property $point pin]
  set delay [expr {$arrival - $previous}]
  set previous $arrival
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match RM_IHPSG13_* $master] || [string match *clk* [get_full_name $cell]]} {
    continue
  }
  if {$delay > $slowest_delay} {
    set slowest $cell
    set slowest_delay $delay
  }
}
if {$slowest eq ""} {
  error "ECO trial: no resizable cell on the worst setup path"
}

# the same function at the next drive strength that the library has
set master [get_property [get_lib_cells -of_objects $slowest] name]
if {![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} {
  error "ECO trial: $master has no drive strength in its name"
}
set larger ""
foreach candidate [lsort -integer [lmap lib_cell [get_lib_cells ${stem}*] {
    set name [get_property $lib_cell name]
    if {![regexp "^${stem}(\[0-9\]+)\$" $name -> size]} { continue }
    set size
  }]] {
  if {$candidate > $drive} {
    set larger ${stem}${candidate}
    break
  }
}
if {$larger eq ""} {
  error "ECO trial: $master is the largest of its kind"
}

puts [format "ECO trial: worst setup slack %.3f ns, %s (%s, %.3f ns) becomes %s" \
  $slack [get_full_name $slowest] $master $slowest_delay $larger]
replace_cell [get_full_name $slowest] $larger
