# Floorplan
source flow/setup.tcl
read_stage ""
read_verilog $build/1_synth.v
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give each tie load its own tie cell, then drop the synthesis buffers,
# which repair_design replaces where the placement needs them
set_parasitics_and_dont_use
repair_tie_fanout [lindex $::env(TIE_LO) 0]/[lindex $::env(TIE_LO) 1]
repair_tie_fanout [lindex $::env(TIE_HI) 0]/[lindex $::env(TIE_HI) 1]
remove_buffers

# Swap flops for scan flops
source flow/scan_swap.tcl

# Check the constraints against the netlist
read_constraints $::env(SDC_FUNC)

# Sum the cell and macro area after the swap
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict lappend macros [$master getName] $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d instances, cells %.1f um2, macros %.1f um2" \
  [llength [$block getInsts]] $cell_area $macro_area]

# Size the core at the starting utilization and aspect ratio. The west edge
# must also hold the passing bus and the L1 pins at 0.064 um a pin on two
# layers, and the south region must hold the cache macros.
set row 0.27
set site 0.054
set ram_height 84.0
set band $::env(PASS_BAND)
set west_pins [llength [get_ports -quiet {req_* l1_*}]]
set min_height [expr {$band + max($west_pins * 0.064, [dict exists $macros fakeram_256x128] ? $ram_height + 20 : 0)}]
set core_area [expr {($cell_area + $macro_area) / $::env(UTILIZATION)}]
set height [expr {max(sqrt($core_area / $::env(ASPECT)), $min_height)}]
set height [expr {ceil($height / (2 * $row)) * 2 * $row}]
set width [expr {ceil($::env(ASPECT) * $height / $site) * $site}]

# Keep the frozen outline once it is set, and stop if the netlist no longer
# starts within half a point of the target in it
if {$::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) width height
  set start [expr {($cell_area + $macro_area) / ($width * $height)}]
  if {abs($start - $::env(UTILIZATION)) > 0.005} {
    error [format "floorplan: %.1f%% in the frozen core, target %.1f%%" \
      [expr {100 * $start}] [expr {100 * $::env(UTILIZATION)}]]
  }
}
set margin 1.08
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $width $height $die_width $die_height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

# Core edges and the passing-bus band
set x0 $margin
set y0 $margin
set x1 [expr {$margin + $width}]
set y1 [expr {$margin + $height}]
set band_y [expr {$y1 - $band}]

# Snap a coordinate to the site or row grid of the core
proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Place the cache macros in two pairs west of the lanes. The first of each
# pair is mirrored, so both face the pair's channel with their pins.
set ram_width 16.72
set ram_channel $::env(RAM_CHANNEL)
set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [expr {[dict exists $macros fakeram_256x128] ? [dict get $macros fakeram_256x128] : {}}]]
set ram_x [snap [expr {$x0 + $::env(L1_COLUMN)}] $site $x0]
set ram_y [snap [expr {$y0 + ($band_y - $y0 - $ram_height) / 2}] $row $y0]
set second [expr {ceil(($ram_width + $ram_channel) / $site) * $site}]
set pair_pitch [expr {ceil(($second + $ram_width) / $site) * $site}]
set cache_east $ram_x
foreach inst $rams index [lsearch -all $rams *] {
  set x [expr {$ram_x + ($index / 2) * $pair_pitch + ($index % 2) * $second}]
  set orientation [expr {$index % 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $ram_y] -orientation $orientation
  set cache_east [expr {max($cache_east, $x + $ram_width)}]
}

# Split the region east of the cache into one band per lane, lane 0 on
# top. Each lane owns three vertex-store macros.
set stores [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [expr {[dict exists $macros fakeregfile_128x64] ? [dict get $macros fakeregfile_128x64] : {}}]]
set lane_x [snap [expr {$cache_east + $::env(LANE_GAP)}] $site $x0]
set lane_count [expr {max(1, [llength $stores] / 3)}]
set lane_height [expr {($band_y - $y0) / $lane_count}]

# Place each lane's three vertex-store macros in a row between its aligner
# and its dequantizers, mirrored so that their pins face east
set vs_width 8.36
set vs_height 33.6
set vs_channel $::env(VS_CHANNEL)
set row_width [expr {3 * $vs_width + 2 * $vs_channel}]
set vs_x [snap [expr {$lane_x + $::env(VS_POSITION) * ($x1 - $lane_x - $row_width)}] $site $x0]
set channels {}
foreach inst $stores index [lsearch -all $stores *] {
  set lane [expr {$index / 3}]
  set corner [expr {$index % 3}]
  set lane_top [expr {$band_y - $lane * $lane_height}]
  set y [snap [expr {$lane_top - ($lane_height + $vs_height) / 2}] $row $y0]
  set x [snap [expr {$vs_x + $corner * ($vs_width + $vs_channel)}] $site $x0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  if {$corner < 2} {
    lappend channels [list [expr {$x + $vs_width}] $y [expr {$x + $vs_width + $vs_channel}] [expr {$y + $vs_height}]]
  }
}

# Keep the channels between vertex-store macros for buffers, so that the
# aligners' selects and the dequantizers' outputs are placed around them
foreach channel $channels {
  create_blockage -region $channel -soft
}
puts "floorplan: [llength $rams] cache macros, [llength $stores] vertex-store macros, [llength $channels] soft blockages"

# Spread a list of pins evenly along part of one edge, alternating between
# two layers, each pin on a track of its layer
proc spread_pins {pins edge from to layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $pins]
  if {!$count} {
    return
  }
  set step [expr {($to - $from) / $count}]
  foreach pin $pins index [lsearch -all $pins *] {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [expr {$from + ($index + 0.5) * $step}]
    if {$edge in {west east}} {
      lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternY 0] origin lines pitch
      set y [expr {($origin + round(($position * $dbu - $origin) / $pitch) * $pitch) / double($dbu)}]
      set x [expr {$edge eq "west" ? 0 : [$die xMax] / double($dbu)}]
      set size [list 0.2 [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]]
    } else {
      lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternX 0] origin lines pitch
      set x [expr {($origin + round(($position * $dbu - $origin) / $pitch) * $pitch) / double($dbu)}]
      set y [expr {[$die yMax] / double($dbu)}]
      set size [list [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}] 0.2]
    }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  }
}

# List port names of a group, bus bits in index order
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# West: passing bus in the band, cluster request and L1 below it. The
# L1 data bits are interleaved by macro, so each macro's 128 bits spread
# along the whole edge as its own pins do.
spread_pins [port_names pass_in*] west [expr {$band_y + 0.5}] [expr {$y1 - 0.5}] {M4 M6}
set l1_data [port_names l1_rsp_data*]
set interleaved {}
for {set bit 0} {$bit < 128} {incr bit} {
  for {set bank 0} {$bank < [llength $l1_data] / 128} {incr bank} {
    lappend interleaved "l1_rsp_data\[[expr {$bank * 128 + $bit}]\]"
  }
}
set west [concat [port_names {req_* l1_req_* l1_rsp_valid l1_rsp_ready l1_rsp_error}] \
  $interleaved [port_names l1_rsp_addr*]]
spread_pins $west west [expr {$y0 + 0.5}] [expr {$band_y - 0.5}] {M4 M6}

# East: passing bus in the band, then one equal span per tester port, port
# 0 on top. The top keeps every tester port whatever the lane count, so
# with fewer lanes the spare ports, which are tied off, take the lower spans.
spread_pins [port_names pass_out*] east [expr {$band_y + 0.5}] [expr {$y1 - 0.5}] {M4 M6}
set testers [llength [get_ports -quiet tst*_valid]]
set span [expr {($band_y - $y0) / $testers}]
for {set port 0} {$port < $testers} {incr port} {
  set top [expr {$band_y - $port * $span}]
  spread_pins [port_names tst${port}_*] east [expr {$top - $span + 0.5}] [expr {$top - 0.5}] {M4 M6}
}

# North, middle third: AXI, then clocks and resets in the centre, then scan
set north [concat [port_names s_axi_*] [port_names {clk aclk scan_clk rst_n}] \
  [port_names {scan_mode scan_en scan_in* scan_out*}]]
spread_pins $north north [expr {$x0 + $width / 3}] [expr {$x0 + 2 * $width / 3}] {M5 M7}

# Stop on a port left without a pin
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
    puts "  [$bterm getName] has no pin"
  }
}
if {$unplaced} {
  error "floorplan: $unplaced ports without a pin"
}
puts "floorplan: [llength [$block getBTerms]] pins placed"

# Fence the two passing-bus ranks in columns at W/3 and 2W/3. Rank 1 flops
# take their D from pass_in, through inverters or buffers at most.
source flow/pass_ranks.tcl
foreach rank {1 2} {
  set members [dict get $ranks $rank]
  if {![llength $members]} {
    continue
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set column [expr {ceil($area / $band / $::env(RANK_DENSITY) / $site) * $site}]
  set centre [expr {$x0 + $rank * $width / 3}]
  set left [snap [expr {$centre - $column / 2}] $site $x0]
  set region [odb::dbRegion_create $block rank$rank]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($band_y * $dbu)}] \
    [expr {round(($left + $column) * $dbu)}] [expr {round($y1 * $dbu)}]

  # Add the flops to the region and to a group in it, since the global
  # placer sees a fence only through its group
  set group [odb::dbGroup_create $region rank$rank]
  foreach inst $members {
    $region addInst $inst
    $group addInst $inst
  }
  puts [format "floorplan: rank %d fence %.3f um wide at x = %.3f, %d cells" $rank $column $left [llength $members]]
}

# Insert taps and end caps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 2 -halo_width_y 2

check_macros floorplan
write_stage 2_floorplan
