# Worst setup and hold path of each path class on the final layout

set step $::env(PATH_STEP)
set folder $::env(PATHS_DIR)
file mkdir $folder

# extraction, with the technology LEF's cut resistances as sign-off takes them
source [file join [file dirname [info script]] extraction.tcl]
if {$step eq "extract"} {
  read_db $::env(PATHS_ODB)
  lef_cut_resistance
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $folder/extracted.spef
  exit
}

# class table
if {$step eq "table"} {
  set rows {}
  set order {}
  set text ""
  foreach session {func_slow func_fast shift_slow shift_fast} {
    set file [open $folder/$session.tsv]
    foreach line [split [string trim [read $file]] "\n"] {
      lassign [split $line "\t"] mode class side slack endpoint
      set key [list $class $mode]
      if {$key ni $order} {
        lappend order $key
      }
      dict set rows $key $side [list $slack $endpoint]
    }
    close $file
    set file [open $folder/$session.txt]
    append text [read $file]
    close $file
  }

  set format "%-34s %-6s %10s  %-62s %10s  %s"
  set table [list [format $format Class Mode "Setup slow" "Setup endpoint" "Hold fast" "Hold endpoint"]]
  set missing {}
  foreach key $order {
    set cells {}
    foreach side {max min} {
      lassign [dict get $rows $key $side] slack endpoint
      if {$slack eq "none"} {
        lappend missing "[join $key { in }] ($side)"
      }
      lappend cells $slack $endpoint
    }
    lappend table [format $format {*}$key {*}$cells]
  }

  # A report with an empty class goes under another name, so that make
  # does not take it for a finished one.
  set name [expr {[llength $missing] ? "path_classes_incomplete.rpt" : "path_classes.rpt"}]
  set report [open $folder/$name w]
  puts $report [join $table "\n"]
  puts $report ""
  puts $report $text
  close $report
  puts [join $table "\n"]
  if {[llength $missing]} {
    puts "Error: no path in class [join $missing {, }], see $folder/$name"
    exit 1
  }
  exit
}

# one corner's libraries, the layout and its parasitics
set mode $::env(PATH_MODE)
set corner $::env(PATH_CORNER)
set side [dict get {slow max fast min} $corner]
foreach lib $::env([dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)

# The database carries the router's own factors for repair, which the views
# hook turns off, so that timing is by the libraries alone.
if {[info exists ::env(PNR_VIEWS_TCL)]} {
  source $::env(PNR_VIEWS_TCL)
}

# The SPEF is read before the constraints, because the port budgets take the
# mean clock arrival, and once more after them, because the budgets leave
# each net's reduced model in place and a later load would not reach it.
set spef $::env(PATH_SPEF)
if {$spef in {placement global_routing}} {
  # Wires are estimated before routing in detail. At placement the clocks
  # are ideal, after the tree they are propagated.
  if {$spef eq "global_routing"} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(PATH_SDC)
  if {$spef eq "global_routing"} {
    foreach clock [all_clocks] {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  estimate_parasitics -$spef
} else {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(PATH_SDC)
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $spef
}

# pins by role, kept by name
proc names {objects} {
  set found {}
  foreach object $objects {
    dict set found [get_full_name $object] $object
  }
  return $found
}
proc named {pins pattern} {
  lmap pin $pins { if {![string match $pattern [get_full_name $pin]]} continue; set pin }
}

set memories [names [get_cells -filter "is_memory" *]]
set flop_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $memories [file dirname [get_full_name $pin]]]} {
    lappend flop_clock_pins $pin
  }
}
set gates {}
foreach master [get_lib_cells -filter "is_clock_gate" */*] {
  lappend gates {*}[get_cells -filter "ref_name == [get_name $master]" *]
}
set scan_enable_pins [names [get_fanout -from [get_ports scan_en] -endpoints_only -flat -trace_arcs all]]
set scan_data_names [lsort -unique [lmap pin [get_fanout -from [get_ports scan_in*] -endpoints_only -flat -trace_arcs all] {
  get_property $pin lib_pin_name
}]]
set async_pins [names [all_registers -async_pins]]
set scan_data_pins {}
set data_pins {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[dict exists $memories [file dirname $name]] || [dict exists $scan_enable_pins $name] || [dict exists $async_pins $name]} {
    continue
  }
  if {[get_property $pin lib_pin_name] in $scan_data_names} {
    lappend scan_data_pins $pin
  } else {
    lappend data_pins $pin
  }
}

# Multiplier operands are the registers in the fan-in of the partial products,
# which are the registers that the RTL loads with a product. A multiply by a
# constant is an adder tree with no operand isolation, so it is left out.
set products {}
foreach source $::env(RTL_FILES) {
  set file [open $source]
  foreach {match name} [regexp -all -inline {(\w+)\s*<=[^;]*\*[^;]*;} [read $file]] {
    set constant 0
    foreach {product left right} [regexp -all -inline {([\w'(]+)\s*\*\s*([\w'$(]+)} $match] {
      foreach operand [list $left $right] {
        regsub {^\d+'\(} $operand {} operand
        if {[regexp {^[0-9]|^[A-Z][A-Z0-9_]*\M} $operand]} {
          set constant 1
        }
      }
    }
    if {!$constant} {
      lappend products $name
    }
  }
  close $file
}
set product_pins {}
foreach name [lsort -unique $products] {
  lappend product_pins {*}[named $data_pins "*.$name\\\[*"]
}
set operand_pins {}
if {[llength $product_pins]} {
  set operands [names [get_cells -of_objects [get_fanin -to $product_pins -startpoints_only -flat]]]
  set product_names [names $product_pins]
  foreach pin $data_pins {
    set name [get_full_name $pin]
    if {[dict exists $operands [file dirname $name]] && ![dict exists $product_names $name]} {
      lappend operand_pins $pin
    }
  }
}
puts "multiplier operands: [llength $operand_pins] pins in the fan-in of [llength $product_pins] partial-product pins"

# classes of each mode: name, find_timing_paths arguments, whether the
# constraints check hold on them, and the capturing clock if only one counts
set classes {}
if {$mode eq "func"} {
  set engine_clock_pins [named $flop_clock_pins *u_engine.*]
  lappend classes "engine datapath" [list -from $engine_clock_pins -to [named $data_pins *u_engine.*]] 1 ""
  lappend classes "band accumulate" [list -to [named $data_pins *u_band.accumulator*]] 1 ""
  foreach master [lsort -unique [lmap cell [dict values $memories] { get_property $cell ref_name }]] {
    regexp {\d+x\d+} $master size
    set outputs [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "direction == output"]
    lappend classes "SRAM $size read to capture" [list -through $outputs] 1 ""
  }

  # Paths into a 1024x64 macro, with the enable of the gate in its clock
  # path, are a class of their own, because the faster grade clocks these
  # macros early and so takes the offset from each of them.
  set large [get_cells -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist" *]
  set macro_inputs {}
  set macro_clocks {}
  foreach pin [get_pins -of_objects $large -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend macro_clocks $pin
    } else {
      lappend macro_inputs $pin
    }
  }
  set macro_gates [names [get_cells -of_objects [get_fanin -to $macro_clocks -flat -trace_arcs all]]]
  foreach pin [get_pins -of_objects $gates -filter "direction == input"] {
    if {[dict exists $macro_gates [file dirname [get_full_name $pin]]] && ![get_property $pin is_clock]
        && ![dict exists $scan_enable_pins [get_full_name $pin]]} {
      lappend macro_inputs $pin
    }
  }
  lappend classes "SRAM 1024x64 inputs" [list -to $macro_inputs] 1 ""
  set enable_pins {}
  foreach pin [get_pins -of_objects $gates -filter "direction == input"] {
    if {![get_property $pin is_clock] && ![dict exists $scan_enable_pins [get_full_name $pin]]} {
      lappend enable_pins $pin
    }
  }
  lappend classes "clock gate enables" [list -to $enable_pins] 1 ""
  lappend classes "multiplier operands" [list -to $operand_pins] 1 ""
  # port groups as the constraints name them
  foreach {group direction} {
    sample_inputs -from sample_outputs -to result_inputs -from result_outputs -to reg_inputs -from reg_outputs -to
  } {
    lappend classes "port [string map {_ { }} $group]" [list $direction [set $group]] 1 ""
  }
  lappend classes "port resets" [list -from [get_ports {rst_n rst_reg_n}]] 0 ""
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {$launch ne $capture} {
        lappend classes "crossing [get_name $launch] to [get_name $capture]" [list -from $launch -to $capture] 0 ""
      }
    }
  }
} else {
  lappend classes "scan shift flop to flop" [list -from $flop_clock_pins -to $scan_data_pins] 1 ""
  lappend classes "scan_in ports" [list -from [concat $clk_scan_in $reg_scan_in]] 1 ""
  lappend classes "scan_out ports" [list -to [concat $clk_scan_out $reg_scan_out]] 1 ""
  foreach capture [all_clocks] {
    set name [get_name $capture]
    lappend classes "scan_en to $name scan enables" [list -from [get_ports scan_en] -to [dict values $scan_enable_pins]] 1 $name
  }
}

# worst path of each class
set check [dict get {max setup min hold} $side]
set rows {}
set text "== $mode mode, $check at the $corner corner ==\n\n"
append text "worst $check slack of the mode: [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e9}]] ns\n\n"

foreach {class arguments checked capture} $classes {
  set worst ""
  set empty 0
  foreach {option objects} $arguments {
    if {![llength $objects]} {
      set empty 1
    }
  }
  if {!$empty} {
    set ends [find_timing_paths -path_delay $side {*}$arguments -group_path_count 200 -endpoint_path_count 1]
    foreach end $ends {
      if {$capture ne "" && [get_name [get_property $end endpoint_clock]] ne $capture} {
        continue
      }
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
  }

  if {$worst eq ""} {
    set result [expr {$checked || $side eq "max" ? "none" : "unchecked"}]
    lappend rows [join [list $mode $class $side $result -] "\t"]
    append text "$class: no $check path ([expr {$result eq "none" ? "class is empty" : "not checked by the constraints"}])\n\n"
    continue
  }

  set slack [format %.3f [get_property $worst slack]]
  set endpoint [get_full_name [get_property $worst endpoint]]
  set launch [get_property $worst startpoint_clock]
  set latch [get_property $worst endpoint_clock]
  lappend rows [join [list $mode $class $side $slack $endpoint] "\t"]
  append text "$class: $check slack $slack ns\n"
  append text "  from [get_full_name [get_property $worst startpoint]] ([expr {$launch eq "NULL" ? "-" : [get_name $launch]}])\n"
  append text "  to   $endpoint ([expr {$latch eq "NULL" ? "-" : [get_name $latch]}])\n"
  set points [get_property $worst points]
  set arrival [get_property [lindex $points end] arrival]
  set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
  append text [format "  arrival %.3f ns, required %.3f ns\n" $arrival $required]

  # the largest steps of the data path, with its first and last points
  set steps {}
  set previous ""
  foreach point $points {
    set arrival [get_property $point arrival]
    lappend steps [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
    set previous $arrival
  }
  set largest [lrange [lsort -real -decreasing $steps] 0 5]
  set threshold [lindex $largest end]
  set shown 0
  set skipped 0
  set index -1
  foreach point $points delay $steps {
    incr index
    if {$index == 0 || $index == [llength $points] - 1 || ($delay >= $threshold && $shown < 6)} {
      if {$skipped} {
        append text [format "  %9s  %7s  ... %d more\n" "" "" $skipped]
        set skipped 0
      }
      if {$index != 0 && $index != [llength $points] - 1} {
        incr shown
      }
      append text [format "  %9.3f  %+7.3f  %s\n" [get_property $point arrival] $delay [get_full_name [get_property $point pin]]]
    } else {
      incr skipped
    }
  }
  append text "\n"
}

# The table goes last, because make takes it as the session's result.
set file [open $folder/${mode}_$corner.txt w]
puts -nonewline $file $text
close $file
set file [open $folder/${mode}_$corner.tsv w]
puts $file [join $rows "\n"]
close $file
