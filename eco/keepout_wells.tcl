# Rows beside the keep-out start clear of it

# The kit's cells draw NWell and pSD past their outline, so a cell on the
# first site east of the keep-out put 0.16 um of NWell into it. The rows
# under the keep-out's top are cut back to the first site that leaves
# KEEPOUT_CELL_MARGIN, and the cells on the cut sites move onto the new row
# start; legalizing then finds them room. Fill cells are already removed.
set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set row_start [expr {round(($::env(KEEPOUT_SIZE) + $::env(KEEPOUT_CELL_MARGIN)) * $dbu)}]

set cut_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout || [$box xMin] >= $row_start} {
    continue
  }
  set site [$row getSite]
  set step [$site getWidth]
  set x_new [expr {[$box xMin] + (($row_start - [$box xMin] + $step - 1) / $step) * $step}]
  lappend cut_rows [list [$box yMin] [$box yMax] $x_new]
  set name [$row getName]
  set orient [$row getOrient]
  set y_row [$box yMin]
  set x_end [$box xMax]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x_new $y_row $orient HORIZONTAL [expr {($x_end - $x_new) / $step}] $step
}
if {[llength $cut_rows] == 0} {
  error "keepout_wells: no row beside the keep-out starts inside the margin"
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach cut $cut_rows {
    lassign $cut y_low y_high x_new
    if {[$box yMin] >= $y_low && [$box yMin] < $y_high && [$box xMin] < $x_new} {
      $inst setLocation $x_new [$box yMin]
      incr moved
    }
  }
}
puts "keepout_wells: [llength $cut_rows] rows start at [expr {[lindex $cut_rows 0 2] / double($dbu)}] um, $moved cells moved onto them"
