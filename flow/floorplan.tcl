source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/scan.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# synthesis buffers
# ABC buffers high fanout nets as chains of BUFx2 with ten loads each, up to 1.3 ns
# deep at the slow corner. They are all taken out here and repair_design builds
# proper trees after placement.
remove_buffers

# scan flops
# The flops are swapped before the outline is drawn, so the starting utilisation
# counts the scan flops.
puts "scan flops swapped: [swap_scan_flops]"

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set margin 2.16
set row 0.27
set site 0.054

# The outline was sized for the netlist frozen for release 1.0, at 52% starting
# utilisation and a die 1.6 times as wide as tall, and the locked goal on the die
# area holds it there. The RLS cap of release 1.5 added 389 um2 of cells, which at
# 52% would have grown the die to 237.600 x 148.500 um, past the goal (r28), so the
# core keeps its size and starts at 53.0%.
set core_width 230.688
set core_height 142.560
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, aspect %.4f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros
# Every macro has its pins on the west edge of its master, so MY turns them east.
# Origins sit on the M4 track pitch so the pins land on tracks.
proc macro_named {master prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^${prefix}\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  error "no $master under $prefix"
}
proc on_track {value} {
  expr {floor($value / 0.048) * 0.048}
}

set west $margin
set south $margin
set north [expr {$margin + $core_height}]
set middle [expr {$margin + $core_width / 2.0}]

set transmit_ring [macro_named fakeram7_256x32 u_txd]
set observation_ring [macro_named fakeram7_256x32 u_obs]
set cov0 [macro_named fakeregfile_128x64 u_cov0]
set cov1 [macro_named fakeregfile_128x64 u_cov1]
set ram_height [expr {[[$transmit_ring getMaster] getHeight] / double($micron)}]
set rf_width [expr {[[$cov0 getMaster] getWidth] / double($micron)}]

place_macro -macro_name [$transmit_ring getName] -location [list $west [on_track [expr {$north - $ram_height}]]] -orientation MY
place_macro -macro_name [$observation_ring getName] -location [list $west $south] -orientation MY

# The covariance banks face each other across a 70 um channel for the P-units.
set channel 70.0
place_macro -macro_name [$cov0 getName] -location [list [expr {$middle - $channel / 2.0 - $rf_width}] $south] -orientation MY
place_macro -macro_name [$cov1 getName] -location [list [expr {$middle + $channel / 2.0}] $south] -orientation R0
foreach inst [list $transmit_ring $observation_ring $cov0 $cov1] {
  $inst setPlacementStatus FIRM
}

# rows, halos and taps
set halo 2.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins
suppress_message PPL 70
# Each group is spread evenly over its stretch of edge, in bit order.
proc place_group {ports edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]
  set names {}
  foreach pattern $ports {
    set group {}
    foreach port [get_ports $pattern] { lappend group [get_full_name $port] }
    lappend names {*}[lsort -dictionary $group]
  }
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $along]; set layer M4 }
      east  { set location [list [expr {[$die xMax] / double($micron)}] $along]; set layer M4 }
      north { set location [list $along [expr {[$die yMax] / double($micron)}]]; set layer M5 }
    }
    set size [expr {$layer eq "M4" ? {0.096 0.024} : {0.024 0.096}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set gap_south [expr {$south + $ram_height + $halo}]
set gap_north [expr {[lindex [$transmit_ring getLocation] 1] / double($micron) - $halo}]
place_group {obs_valid obs_i[*] obs_q[*]} west [expr {$south + 1.0}] [expr {$south + $ram_height - 1.0}]
place_group {rx_in_valid rx_in_i[*] rx_in_q[*]} west $gap_south $gap_north
place_group {tx_valid tx_i[*] tx_q[*]} west [expr {$north - $ram_height + 1.0}] [expr {$north - 1.0}]

# The receive output leaves at the height of the boundary between the RLS engine
# and the transmit chain, where the subtractor sits.
set boundary [expr {$south + 0.55 * $core_height}]
place_group {rx_out_valid rx_out_i[*] rx_out_q[*]} east [expr {$boundary - 12.0}] [expr {$boundary + 12.0}]

set width [expr {$core_width + 2.0 * $margin}]
place_group {scan_en scan_in[*] scan_out[*]} north [expr {0.12 * $width}] [expr {0.40 * $width}]
place_group {rst_n clk aclk} north [expr {0.46 * $width}] [expr {0.52 * $width}]
place_group {aresetn s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*} north [expr {0.56 * $width}] [expr {0.96 * $width}]

# checks
read_constraints $::env(FUNC_SDC)
check_macros
check_constrained 0
puts [format "floorplan: core %.1f um2, starting utilisation %.1f%%" \
  [expr {$core_width * $core_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $::env(BUILD)/2_floorplan.odb.tmp
file rename -force $::env(BUILD)/2_floorplan.odb.tmp $::env(BUILD)/2_floorplan.odb
