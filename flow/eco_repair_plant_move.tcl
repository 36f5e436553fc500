# Plant for the repair round's self-test, sourced by a copy of flow/eco_repair.tcl
# just ahead of its check on moved start cells. It moves one start cell, the
# register u_regs.irq, whose input the ECO changes, by one site, and the check
# must then stop the round.
set planted_inst [$block findInst {u_regs.irq$_SDFF_PP0_}]
if {$planted_inst eq "NULL"} {
  error "plant: u_regs.irq is not in the database"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set location [$planted_inst getLocation]
$planted_inst setLocation [expr {[lindex $location 0] + $site_width}] [lindex $location 1]
puts "plant: [$planted_inst getName] moved by one site ($site_width database units)"
