# Scan flops in place of plain ones, and every clock gate's test enable on scan_en

set design_in $::env(BUILD_DIR)/2_1_floorplan.odb
source [file join [file dirname [info script]] load.tcl]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]

# The kit's flops and their scan twins differ in pin count, so swapMaster
# refuses them. Each flop is rebuilt under its own name, which the
# equivalence checks pair with the RTL.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set scan_master [$db findMaster [regsub {^sg13g2_(dfrbp)} $master_name {sg13g2_s\1}]]
  if {![string match sg13g2_dfrbp* $master_name] || $scan_master eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set wiring {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend wiring [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $wiring {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Synthesis ties the test enable of the clock gates that it infers low. In
# shift every gate must pass the clock, so scan_en drives them all.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] ne $scan_en} {
    $test_enable disconnect
    $test_enable connect $scan_en
    incr gates
  }
}
puts "Moved the test enable of $gates clock gates to scan_en"

write_db $build/2_2_scan_swap.odb
