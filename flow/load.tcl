# Libraries at both corners, one stage's design, constraints and wire model

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

if {[file extension $design_in] in {.v .def}} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  if {[file extension $design_in] eq ".v"} {
    read_verilog $design_in
    link_design foa
  } else {
    read_def $design_in
  }
} else {
  read_db $design_in
}

read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
source [file join [file dirname [info script]] extraction.tcl]
set_dont_use $::env(DONT_USE)
if {[file extension $design_in] ne ".v"} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS)
}

if {[info exists ::env(PNR_SETUP_TCL)]} {
  source $::env(PNR_SETUP_TCL)
}

set build $::env(BUILD_DIR)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# A 1024x64 SRAM's read data goes from the macro pin straight into its
# capture flop, because the read leaves well under a nanosecond at the slow
# corner. Each stage that repairs calls this first, so that no cell lands on
# these nets. The scan swap runs before it, since it reconnects those flops.
# The engine banks read in 5.2 ns and are left to repair, which needs to
# drive their long read nets.
proc protect_sram_reads {block} {
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_1024x64_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match A_DOUT* [[$iterm getMTerm] getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
}

# Flops that capture a 1024x64 SRAM's read data
proc capture_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_1024x64_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match A_DOUT* [[$iterm getMTerm] getName]]} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load getInst] ne $inst && [$load isInputSignal]} {
          lappend flops [$load getInst]
        }
      }
    }
  }
  return $flops
}

# Early SRAM clocks: a clock pin's arrival at one corner (the mean of early
# and late), the clock pins of the flops that capture one SRAM's read data,
# and the SRAM's lead over the earliest of them
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "early SRAM clocks: no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc capture_clock_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst && [$load isInputSignal]} {
        lappend pins [get_pins [[$load getInst] getName]/CLK]
      }
    }
  }
  return $pins
}

proc sram_lead {inst corner} {
  set earliest [tcl::mathfunc::min {*}[lmap pin [capture_clock_pins $inst] {clock_arrival $pin $corner}]]
  return [expr {$earliest - [clock_arrival [get_pins [$inst getName]/A_CLK] $corner]}]
}
