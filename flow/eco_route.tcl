# Scratch session of an ECO route: the changed nets among held special wiring
source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lef [split $::env(FLOW_BLOCK_ROUTE_LEFS)] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]

set channel [open $::env(ECO_ROUTE_NETS)]
set changed [dict create]
foreach name [split [read $channel] \n] {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $channel

# Held nets
# Every other routed net becomes special wiring with exactly its shapes, so the
# router treats it as fixed: it neither rips it up nor reports what lies
# between two held shapes.
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]] || [$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $itr -delete
  $path -delete
  $path_shape -delete
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held, [dict size $changed] to route"

set top_layer $::env(FLOW_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -allow_congestion
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter [expr {$::env(FLOW_ECO_PASSES) - 1}] -verbose 1
write_def $::env(ECO_ROUTE_OUT)
