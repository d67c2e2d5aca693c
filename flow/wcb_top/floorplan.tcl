# wcb_top floorplan: outline, eight partitions, band, pins and taps
source flow/load.tcl
source flow/report.tcl
source flow/pins.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
setup_design
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# Eight partitions stand in a row along the south, with channels of 9.936 um
# between them and 5.184 um at each end, above a 4.32 um strip for the port
# buffers of the south pins. The north band of about 50 um holds the top's own
# logic. Steps of 0.432 um in x and 4.32 um in y keep every partition pin on a
# track of the top.
set slice [$db findMaster wcb_slice]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set channel 9.936
set end 5.184
set strip 4.32
set band 50.0
set width [expr {2 * $end + 8 * $slice_width + 7 * $channel}]
set height [expr {ceil(($strip + $slice_height + $band) / 2.16) * 2.16}]
set band_bottom [expr {$strip + $slice_height}]
puts [format "outline %.2f x %.2f um, band %.2f um, partition %.2f x %.2f um" \
  $width $height [expr {$height - $band_bottom}] $slice_width $slice_height]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0.432 0.54 [expr {$width - 0.432}] [expr {$height - 0.54}]] -site $site
source $platform/openRoad/make_tracks.tcl

# Partitions, slice 0 at the west
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wcb_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
  error "expected eight partitions, found: $slices"
}
set index 0
foreach name $slices {
  set x [expr {$end + $index * ($slice_width + $channel)}]
  place_macro -macro_name $name -location [list $x $strip] -orientation R0 -exact
  incr index
}

# Channels and the west end beside the partitions carry wires only
# Over a partition the top has no horizontal layer (its abstract blocks M1 to M6
# and M8 carries power), so a cell standing in a channel can reach the band or a
# neighbour only along its channel. Placed there in the first run, such cells
# left 49,705 gcells of overflow, mostly on M2 and M4. So the rows beside the
# partitions are removed, except at the east end, where the port buffers and
# repeaters of the east pins below the band stand. (Hard blockages there left
# the taps of those rows failing the legality check.)
cut_rows -halo_width_x 0.54 -halo_width_y 0.54
set east_end [expr {round(($width - $end) * $dbu)}]
set low [expr {round(($strip - 0.54) * $dbu)}]
set high [expr {round(($band_bottom + 0.54) * $dbu)}]
set rows_removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $low && [$box yMax] <= $high && [$box xMax] <= $east_end} {
    odb::dbRow_destroy $row
    incr rows_removed
  }
}
puts "rows removed beside the partitions: $rows_removed"

set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_[lindex $vt_flavors 0]
set ::env(MACRO_ROWS_HALO_X) 0.54
set ::env(MACRO_ROWS_HALO_Y) 0.54
source $platform/openRoad/tapcell.tcl

# Room at the north-east corner
# The revision that moves mesh port 1 to the north half of the east edge needs
# room for its buffers between the port's registers and the new pins, so the
# east end of the band is kept clear in global placement. A partial blockage of
# half density here made the legalizer fail on 414 cells of the crowded corner.
create_blockage -region [list [expr {$width - 12.0}] $band_bottom $width $height] -soft
# The east end's rows above the east pins stay clear in global placement as
# well: the placer had put band registers and their repeaters there, whose
# wires can leave the 5 um strip only along it (1,302 gcells of overflow at
# x 550 to 608 um, y 200 to 275 um in top-grt-10).
create_blockage -region [list [expr {$width - $end}] [expr {$height / 2}] $width $band_bottom] -soft

# Register block at the band's east end
# Every axi_clk register and every clk register on a path to or from one stand
# together just west of that corner, 9 um above the foot of the band, so
# that the two clocks reach them from neighbouring taps. They are placed here in
# columns from the east, the axi_clk registers first, each column followed by a
# free one for their logic, and held in place (FIRM). At the foot of the band
# their logic spilled into the east end below it, whose wires then crossed the
# partition (3,796 gcells of overflow at global route).
# The scan stage rebuilds every flop that has a scan twin, which would lose its
# place, so these become scan flops here. Each carries the property
# register_block, by which the tree stage finds them.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set members {}
foreach cell [concat [all_registers -clock axi_clk -cells] \
    [get_fanin -to [all_registers -clock axi_clk -data_pins] -startpoints_only -only_cells] \
    [get_fanout -from [all_registers -clock axi_clk -output_pins] -endpoints_only -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $registers [get_full_name $cell]] && ![[$inst getMaster] isBlock]} {
    dict set members [$inst getName] $inst
  }
}
set scan_enable [$block findNet scan_en]
set placed_members {}
dict for {name inst} $members {
  set twin [scan_twin [$inst getMaster]]
  if {$twin ne ""} {
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
  }
  odb::dbBoolProperty_create $inst register_block 1
  set axi [expr {[[$inst findITerm CLK] getNet] eq [[$block findBTerm axi_clk] getNet]}]
  lappend placed_members [list $axi $inst]
}
set placed_members [lsort -integer -decreasing -index 0 $placed_members]

set block_east [expr {round(($width - 12.0) * $dbu)}]
set block_south [expr {round(($band_bottom + 9.0) * $dbu)}]
set column_width 0
foreach member $placed_members {
  set column_width [expr {max($column_width, [[[lindex $member 1] getMaster] getWidth])}]
}
set block_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $block_south && [$box xMin] < $block_east - 2 * $column_width && [$box xMax] >= $block_east} {
    lappend block_rows [list [$box yMin] $row]
  }
}
set block_rows [lsort -integer -index 0 $block_rows]
set taken {}
foreach other [$block getInsts] {
  set box [$other getBBox]
  if {[$other isFixed] && [$box xMax] > $block_east - 40 * $column_width && [$box yMin] >= $block_south} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set rows_used [expr {int(ceil([llength $placed_members] / 10.0))}]
set column_east $block_east
set next 0
while {$next < [llength $placed_members]} {
  set column_x [expr {$column_east - $column_width}]
  foreach entry [lrange $block_rows 0 [expr {$rows_used - 1}]] {
    if {$next >= [llength $placed_members]} {
      break
    }
    lassign $entry row_y row
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + (($column_x - $origin) / $site) * $site}]
    set free 1
    if {[dict exists $taken $row_y]} {
      foreach span [dict get $taken $row_y] {
        if {[lindex $span 1] > $x && [lindex $span 0] < $x + $column_width} {
          set free 0
        }
      }
    }
    if {!$free} {
      continue
    }
    set inst [lindex $placed_members $next 1]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    incr next
  }
  set column_east [expr {$column_x - $column_width}]
}
puts [format "register block: %d registers in %d rows from x %.2f to %.2f um" [llength $placed_members] $rows_used \
  [expr {double($column_east + $column_width) / $dbu}] [expr {double($block_east) / $dbu}]]

# Pins
suppress_message PPL 70

# South edge: each return and drain pin straight below the partition pin that
# it feeds or is fed by, on the same layer and as wide as that layer's wire
foreach name $slices {
  set inst [$block findInst $name]
  lassign [$inst getLocation] origin_x origin_y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [lindex [[$iterm getMTerm] getMPins] 0]
    set shape [lindex [$pin getGeometry] 0]
    if {[$shape yMin] != 0} {
      continue
    }
    set x [expr {($origin_x + ([$shape xMin] + [$shape xMax]) / 2) / double($dbu)}]
    set layer [$shape getTechLayer]
    set wire [expr {double([$layer getWidth]) / $dbu}]
    foreach bterm [$net getBTerms] {
      place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x 0] \
        -pin_size [list $wire 0.288] -force_to_die_boundary
    }
  }
}

# North edge, eastern part: mesh port 1 nearest the north-east corner, port 0
# west of it
foreach port {1 0} from {10.0 116.0} {
  set names [port_names [list mesh${port}_ready mesh${port}_valid mesh${port}_id* mesh${port}_addr* \
    mesh${port}_be* mesh${port}_data*]]
  set east_end [expr {$width - $from}]
  place_row $names [expr {$east_end - 0.288 * ([llength $names] - 1)}] $east_end north {M5 M7}
}

# West edge, beside the band: the scheduler ports, subchannel 0 lowest
set names {}
for {set s 0} {$s < 8} {incr s} {
  lappend names {*}[port_names [list sched${s}_valid sched${s}_write sched${s}_addr* sched${s}_tag* \
    sched${s}_ready]]
}
place_row $names [expr {$band_bottom + 1.0}] [expr {$height - 2.0}] west {M4 M6}

# East edge, below its middle: clocks, resets, register port, interrupt and
# scan. The north half stays free for mesh port 1 in the revision.
set names [port_names {clk axi_clk rst_n axi_rst_n s_axil_* irq scan_en scan_in* scan_out*}]
set top_end [expr {$height / 2 - 4.0}]
place_row [lreverse $names] [expr {$top_end - 0.432 * ([llength $names] - 1)}] $top_end east {M4 M6}

check_pins_placed

# Ties one for each load
repair_tie_fanout -separation 2 [get_lib_pins */$tie_low/L]
repair_tie_fanout -separation 2 [get_lib_pins */$tie_high/H]

report_stage floorplan
write_db $out_dir/floorplan.odb
