# Hand-off views of foa from the final database, one step a session (VIEW_STEP)

set final $::env(FINAL_ODB)
set handoff $::env(HANDOFF_DIR)
set work $handoff/work
set step $::env(VIEW_STEP)
source [file join [file dirname [info script]] extraction.tcl]
file mkdir $work

# Copies a written view without the writer's stamp, so that a view built
# again equals the committed one whatever wrote it. Driving cells lose the
# name of the library that was loaded first, so that constraints read at
# any corner take that corner's cell.
proc copy_for_handoff {from to} {
  set in [open $from]
  set out [open $to w]
  foreach line [split [string trimright [read $in] "\n"] "\n"] {
    if {[regexp {^(#|/\*) *generated-by:} $line]} {
      continue
    }
    if {[string match set_driving_cell* $line]} {
      regsub { -library \S+} $line {} line
    }
    puts $out $line
  }
  close $in
  close $out
}

# corner name: libraries and parasitics
set corners [dict create \
  slow [list $::env(SLOW_LIBS) $handoff/foa_rcmax.spef] \
  typ  [list $::env(TYP_LIBS) $work/foa_nominal.spef] \
  fast [list $::env(FAST_LIBS) $handoff/foa_rcmin.spef]]

if {$step eq "layout"} {
  read_db $final
  set block [ord::get_db_block]

  # TopMetal2 belongs to the chip. The keep-out's blockage on it (and on the
  # via below) is dropped in this session only, since the abstract would
  # otherwise block the whole die on TopMetal2 and shut out the chip's straps.
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in {TopMetal2 TopVia2}} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -bloat_occupied_layers $work/foa.lef
  copy_for_handoff $work/foa.lef $handoff/foa.lef

  write_verilog -remove_cells $::env(FILL_CELLS) $handoff/foa.v
  write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $handoff/foa_pg.v

  # Extraction is last, because it drops the router's patches from the
  # database. The corner files scale this nominal one.
  lef_cut_resistance
  extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
  write_spef $work/foa_nominal.spef
  exit
}

if {$step eq "constraints"} {
  # Port budgets are resolved against the mean clock arrival at the slow
  # corner with maximum RC and the fast corner with minimum RC, as sign-off
  # reads them, so both are loaded.
  set mode $::env(VIEW_MODE)
  define_corners slow fast
  foreach corner {slow fast} {
    lassign [dict get $corners $corner] libraries parasitics
    foreach lib $libraries {
      read_liberty -corner $corner $lib
    }
  }
  read_db $final
  if {[info exists ::env(PNR_VIEWS_TCL)]} {
    source $::env(PNR_VIEWS_TCL)
  }
  foreach corner {slow fast} {
    read_spef -corner $corner [lindex [dict get $corners $corner] 1]
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  write_sdc -digits 4 $work/foa_$mode.sdc
  copy_for_handoff $work/foa_$mode.sdc $handoff/foa_$mode.sdc
  exit
}

# timing model and port timing at one corner, with only its libraries loaded
set corner $::env(VIEW_CORNER)
lassign [dict get $corners $corner] libraries parasitics
foreach lib $libraries {
  read_liberty $lib
}
read_db $final
if {[info exists ::env(PNR_VIEWS_TCL)]} {
  source $::env(PNR_VIEWS_TCL)
}
read_spef $parasitics

# Block arrivals at the points of a list, one point a line (port, clock,
# clock slew, load outside the pin), under the model's constraints: the clock
# port takes a ramp of the point's slew, and the times carry no derate, as
# the model's own arcs.
proc time_points {from to} {
  set_timing_derate -late 1.0
  set_timing_derate -early 1.0
  set points [open $from]
  set measured [open $to w]
  set ramp {}
  foreach line [split [string trim [read $points]] "\n"] {
    lassign $line port clock slew load
    if {$ramp ne [list $clock $slew]} {
      set_input_transition $slew [get_ports $clock]
      set ramp [list $clock $slew]
    }
    set_load -pin_load $load [get_ports $port]
    set arrivals {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      lappend arrivals [get_property [get_ports $port] $property]
    }
    puts $measured "$line $arrivals"
  }
  close $points
  close $measured
}

# Block arrivals and slacks at the inputs under the model's constraints, with
# their derates, as the check reads setup and hold. Each line of the list
# gives a round, an input, its clock, both slews, and whether the round also
# times the input's worst paths. A round sets all of its slews first and then
# reads each of its inputs, so that inputs which share gates stand at like
# slews, as they do at the chip. The worst paths give setup (data delay less
# the clock's, plus the library's setup time) and hold as the check counts
# them, and so their offset from the required time at the port. The ports are
# left without a ramp, as the constraints have them.
proc time_required {from to} {
  set points [open $from]
  set rounds [dict create]
  foreach line [split [string trim [read $points]] "\n"] {
    dict lappend rounds [lindex $line 0] [lrange $line 1 end]
  }
  close $points
  set measured [open $to w]
  set ramps [dict create]
  dict for {round members} $rounds {
    foreach member $members {
      lassign $member port clock clock_slew data_slew
      if {![dict exists $ramps $clock] || [dict get $ramps $clock] != $clock_slew} {
        set_input_transition $clock_slew [get_ports $clock]
        dict set ramps $clock $clock_slew
      }
      set_input_transition $data_slew [get_ports $port]
    }
    foreach member $members {
      lassign $member port clock clock_slew data_slew calibrate
      set times {}
      foreach side {max min} {
        foreach edge {rise fall} {
          lappend times [get_property [get_ports $port] arrival_${side}_$edge] \
            [get_property [get_ports $port] slack_${side}_$edge]
        }
      }
      puts $measured "$round {$port} $clock $clock_slew $data_slew $times"
      if {!$calibrate} {
        continue
      }
      foreach side {max min} {
        foreach edge {rise fall} {
          set worst {}
          foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq {} || [get_property $path_end slack] < [get_property $worst slack]} {
              set worst $path_end
            }
          }
          if {$worst eq {} || ![$worst is_check] || [$worst is_path_delay]} {
            puts $measured "calibrate $round {$port} $side $edge none none 0"
            continue
          }
          set points [get_property $worst points]
          set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set clock_delay [sta::time_sta_ui [$worst target_clk_delay]]
          set library [sta::time_sta_ui [$worst margin]]
          set pessimism [sta::time_sta_ui [$worst check_crpr]]
          if {$side eq "max"} {
            set value [expr {$data - $clock_delay - $pessimism + $library}]
          } else {
            set value [expr {$clock_delay - $pessimism + $library - $data}]
          }
          puts $measured "calibrate $round {$port} $side $edge check [get_name [$worst target_clk]] $value"
        }
      }
    }
  }
  close $measured
  foreach member [concat {*}[dict values $rounds]] {
    set_input_transition 0 [get_ports [lindex $member 0]]
  }
  dict for {clock slew} $ramps {
    set_input_transition 0 [get_ports $clock]
  }
}

if {$step eq "model"} {
  # The functional constraints without their driving cells, which would be
  # counted into every arc of the model.
  set full [open $handoff/foa_func.sdc]
  set constraints [open $work/foa_model_$corner.sdc w]
  foreach line [split [read $full] "\n"] {
    if {![string match set_driving_cell* $line]} {
      puts $constraints $line
    }
  }
  close $full
  close $constraints
  read_sdc $work/foa_model_$corner.sdc

  report_worst_slack -max -digits 3 > $work/model_$corner.rpt
  report_worst_slack -min -digits 3 >> $work/model_$corner.rpt
  write_timing_model -library_name foa_$corner -cell_name foa $work/foa_$corner.lib

  # The writer's late clock-to-output tables stand 0.2 to 3.9 ps above the
  # block at their own points, while its early ones match it (run r19). Its
  # setup tables of inputs that share gates stand up to 7 ps above the block
  # at small slews, as if the other inputs kept a larger slew, which merges
  # into the shared gates. Every clock-to-output table is therefore filled
  # from the block's own arrivals at the writer's points, without the
  # derates, and every setup and hold table from the block's own required
  # times there, with them. The required times come first, since the
  # arrivals take the derates off.
  exec python3 scripts/liberty_points.py --liberty $work/foa_$corner.lib --plan $work/model_points_$corner.in \
    --required-plan $work/model_required_$corner.in
  time_required $work/model_required_$corner.in $work/model_required_$corner.out
  time_points $work/model_points_$corner.in $work/model_points_$corner.out
  puts [exec python3 scripts/liberty_points.py --liberty $work/foa_$corner.lib \
    --measured $work/model_points_$corner.out --required $work/model_required_$corner.out \
    --fill $work/foa_${corner}_filled.lib]
  set model_dir $handoff
  if {[info exists ::env(MODEL_DIR)]} {
    set model_dir $::env(MODEL_DIR)
  }
  copy_for_handoff $work/foa_${corner}_filled.lib $model_dir/foa_$corner.lib
  exit
}

if {$step eq "points"} {
  read_sdc $work/foa_model_$corner.sdc
  time_points $work/liberty_points_$corner.in $work/liberty_points_$corner.out
  exit
}

# Port timing for the model check, with the board's drivers and loads of the
# hand-off constraints. The clock paths are expanded so that the check can
# take the clock driver's own delay out. Each report is headed by its port.
read_sdc $handoff/foa_func.sdc
set report $work/ports_$corner.rpt
close [open $report w]
foreach direction {input output} {
  set option [dict get {input -from output -to} $direction]
  foreach port [get_ports -filter "direction == $direction"] {
    foreach side {max min} {
      set head [open $report a]
      puts $head "Port: [get_full_name $port] $direction $side"
      close $head
      report_checks $option $port -path_delay $side -format full_clock_expanded \
        -fields {slew cap} -digits 4 >> $report
    }
  }
}
