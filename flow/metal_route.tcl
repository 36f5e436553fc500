# Routing of a metal-only fix's nets with every other wire held
# Every net but the touched ones becomes a special net with its own shapes, so
# the router treats them as fixed and moves none of them. Only the touched nets
# are routed, up to ECO_TOP_LAYER, and their wiring is written out for the splice.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/metal_moved.def
set block [ord::get_db_block]
set stage_start [clock seconds]

set touched [dict create]
set touched_file [open $::env(RESULTS_DIR)/touched_nets.txt]
foreach name [split [read $touched_file] "\n"] {
  if {$name ne ""} {
    dict set touched $name 1
  }
}
close $touched_file

# Held nets
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held with $shapes shapes, [dict size $touched] nets to route"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -congestion_report_file $::env(REPORTS_DIR)/metal_route_congestion.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco route: $violations routing violations"
if {$violations > 0} {
  error "eco route: the router left $violations violations, see $::env(REPORTS_DIR)"
}
write_def $::env(RESULTS_DIR)/metal_routed.def
puts "eco route: took [expr {[clock seconds] - $stage_start}] s"
