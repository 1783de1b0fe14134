# Clock arrival and slew at every register and SRAM clock pin at the typical corner

foreach lib $::env(TYP_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(BUILD_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set block [ord::get_db_block]

set sinks [open $::env(BUILD_DIR)/reports/typ_clock_sinks.tsv w]
puts $sinks "clock\tcorner\tkind\tpin\tlatency\tslew"
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set kind [expr {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock] ? "macro" : "register"}]
    with_output_to_variable arrival [list report_arrival -digits 4 $pin]
    with_output_to_variable slew [list report_slews -digits 4 $pin]
    if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]
        && [regexp {\^ [-0-9.]+:([-0-9.]+)} $slew -> rise_slew]} {
      puts $sinks [format "%s\ttyp\t%s\t%s\t%.4f\t%.4f" $name $kind [get_full_name $pin] \
        [expr {($early + $late) / 2}] $rise_slew]
    }
  }
}
close $sinks
