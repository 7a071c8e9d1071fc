set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc dbu {microns} {
  return [expr {int(round([ord::microns_to_dbu $microns]))}]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc round_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

proc round_down {value step} {
  return [expr {int(floor(double($value) / $step)) * $step}]
}

# MACROS
# Partitions go west to east in the order of their names (u_port0 first).
# Each bank is the pair of SRAMs under one parent instance, ordered the
# same way.
set partitions {}
set banks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "cxl_rx_port"} {
    lappend partitions [list [$inst getName] $inst]
  } elseif {$master eq "fakeram_256x64"} {
    set path [split [$inst getName] {./}]
    dict lappend banks [join [lrange $path 0 end-2] .] [list [$inst getName] $inst]
  }
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] {lindex $entry 1}]
set bank_names [lsort -dictionary [dict keys $banks]]
set partition_count [llength $partitions]
set bank_count [llength $bank_names]
foreach name $bank_names {
  if {[llength [dict get $banks $name]] != 2} {
    utl::error FLW 30 "bank $name holds [llength [dict get $banks $name]] SRAMs, not two"
  }
}

# OUTLINE
# Partition origins sit on a 0.432 um grid in x (the site width and the M1,
# M3 and M5 pitches) and a 2.16 um grid in y (the row height and the M4
# pitch), so that their pins fall on the top's tracks.
set x_grid 432
set y_grid 2160
set row_height 270
set site_width 54
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [$partition_master getWidth]
set partition_height [$partition_master getHeight]
set partition_step [round_up [expr {$partition_width + [dbu $channel_width]}] $x_grid]
set channel [expr {$partition_step - $partition_width}]
set core_width [round_up [expr {$partition_count * $partition_width + ($partition_count - 1) * $channel}] $site_width]
set margin_x [round_up [dbu $core_margin] $x_grid]
set margin_y [round_up [dbu $core_margin] $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set rows [expr {int(round(($die_width / $die_aspect_ratio - 2 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
utl::info FLW 40 [format "Outline: %d partitions of %.3f x %.3f um and %d channels of %.3f um (%.1f um rounded up to the %.3f um grid) make a core %.3f um wide; the die is %.3f um wide, and %.3f / %.1f gives %d rows, a die %.3f um high (%.2f:1)." \
  $partition_count [microns $partition_width] [microns $partition_height] [expr {$partition_count - 1}] \
  [microns $channel] $channel_width [microns $x_grid] [microns $core_width] [microns $die_width] \
  [microns $die_width] $die_aspect_ratio $rows [microns $die_height] [expr {double($die_width) / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin_x] [microns $margin_y] \
    [microns [expr {$margin_x + $core_width}]] [microns [expr {$margin_y + $core_height}]]]
source $kit_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]

# PARTITIONS
# Every port needs a buffer of its own, so the partitions stand on a strip
# of rows that holds the link ports' buffers, between the die's south edge
# and the partitions' link pins.
set partition_y [round_up [expr {[$core yMin] + $port_buffer_rows * $row_height + [dbu $macro_halo]}] $y_grid]
set x [$core xMin]
foreach partition $partitions {
  place_macro -macro_name [$partition getName] -location [list [microns $x] [microns $partition_y]] -orientation R0 -exact
  $partition setPlacementStatus FIRM
  incr x $partition_step
}
set partition_top [expr {$partition_y + $partition_height}]

# SRAM BANKS
# The banks form one row at the centre of the band. A bank's west SRAM is
# mirrored so that both pin edges face the shared pin channel between them.
# Each SRAM's origin sits on the M5 pitch, which puts an M5 track over every
# one of its M4 pins.
set sram_master [[lindex [dict get $banks [lindex $bank_names 0]] 0 1] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
set m5_pitch [[$tech findLayer M5] getPitch]
set bank_width [expr {2 * $sram_width + [dbu $bank_channel_width]}]
set band_width [expr {$bank_count * $bank_width + ($bank_count - 1) * [dbu $bank_gap]}]
set band_x [round_down [expr {($die_width - $band_width) / 2}] $m5_pitch]
set sram_y [round_down [expr {[$core yMax] - [dbu $band_north_depth] - $sram_height}] $y_grid]
set x $band_x
foreach name $bank_names {
  lassign [lsort -dictionary -index 0 [dict get $banks $name]] west east
  set east_x [round_up [expr {$x + $sram_width + [dbu $bank_channel_width]}] $m5_pitch]
  place_macro -macro_name [lindex $west 0] -location [list [microns $x] [microns $sram_y]] -orientation MY -exact
  place_macro -macro_name [lindex $east 0] -location [list [microns $east_x] [microns $sram_y]] -orientation R0 -exact
  foreach sram [list $west $east] {
    [lindex $sram 1] setPlacementStatus FIRM
  }
  set band_end [expr {$east_x + $sram_width}]
  set x [round_up [expr {$band_end + [dbu $bank_gap]}] $m5_pitch]
}
utl::info FLW 41 [format "Band: %d banks of two SRAMs about a %.1f um pin channel, %.2f um apart, from x = %.3f to %.3f; SRAM row at y = %.3f to %.3f; partitions at y = %.3f to %.3f." \
  $bank_count $bank_channel_width $bank_gap [microns $band_x] [microns $band_end] \
  [microns $sram_y] [microns [expr {$sram_y + $sram_height}]] [microns $partition_y] [microns $partition_top]]

# KEEP-OUTS
# Each macro carries its halo, and a placement blockage over it keeps
# standard cells off the ring.
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master [kit_cell TAPCELL] -endcap_master [kit_cell TAPCELL] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
# M5 straps come 24 to a partition step, one pair centred in each channel,
# and an M6 pair runs along the port buffer strip. M7 straps cross
# everything, join the partitions' M6 supply pins and are the supply pins of
# the top. V6 arrays need a 0.078 um cut pitch to meet the via spacing rule.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
set strap_pitch [expr {$partition_step / 24}]
set m5_offset [expr {($partition_width + $channel / 2 - [dbu 0.156]) % $strap_pitch}]
set m6_offset [expr {($partition_y - [$core yMin]) / 2 - [dbu 0.336]}]
set m7_offset [expr {($m5_offset + $strap_pitch / 2) % $strap_pitch}]
set v6_pitch {0.078 0.078}
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [microns $strap_pitch] -offset [microns $m5_offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [microns $m6_offset]
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch [microns [expr {2 * $strap_pitch}]] -offset [microns $m7_offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_pitch

define_pdn_grid -name partition -macro -cells cxl_rx_port -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $v6_pitch

# Each SRAM gets its own M5 straps over its M4 supply rails.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# PINS
proc bits_of {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    regexp {\[(\d+)\]$} $name -> bit
    lappend names [list $bit $name]
  }
  return [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
}

# Link pins: each port that meets exactly one partition pin on the
# partition's south edge is placed on the die edge right in front of it, on
# the same layer.
set south {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "cxl_rx_port"} {
    continue
  }
  set pin_box [$iterm getBBox]
  if {[$pin_box yMin] != [[$inst getBBox] yMin]} {
    continue
  }
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set width [microns [$layer getWidth]]
  place_pin -pin_name [$bterm getName] -layer [$layer getName] \
    -location [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [expr {4 * $width}]] \
    -pin_size [list $width [expr {8 * $width}]] -force_to_die_boundary
  lappend south [$bterm getName]
}

# Tracks of a layer along an edge within a span, clear of supply straps on
# that layer.
proc free_tracks {layer_name edge from to} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set along_x [expr {$edge in {south north}}]
  set tracks [expr {$along_x ? [$grid getGridX] : [$grid getGridY]}]
  set clearance [expr {2 * [$layer getPitch]}]
  set blocked {}
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$along_x} {
          lappend blocked [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]
        } else {
          lappend blocked [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    if {$track < $from || $track > $to} {
      continue
    }
    set clear 1
    foreach {low high} $blocked {
      if {$track >= $low && $track <= $high} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

# Pins in order, west to east or south to north, evenly over the free tracks
# of a span.
proc place_span {edge layer_name from to names} {
  set tracks [free_tracks $layer_name $edge $from $to]
  set count [llength $names]
  if {$count > [llength $tracks]} {
    utl::error FLW 42 "$edge edge: $count pins need more than the [llength $tracks] free $layer_name tracks from [microns $from] to [microns $to] um"
  }
  set die [[ord::get_db_block] getDieArea]
  set width [microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
  set step [expr {double([llength $tracks]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set track [microns [lindex $tracks [expr {int(($i + 0.5) * $step)}]]]
    switch $edge {
      north { set location [list $track [expr {[microns [$die yMax]] - 4 * $width}]]; set size [list $width [expr {8 * $width}]] }
      west { set location [list [expr {4 * $width}] $track]; set size [list [expr {8 * $width}] $width] }
      east { set location [list [expr {[microns [$die xMax]] - 4 * $width}] $track]; set size [list [expr {8 * $width}] $width] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
  }
}

# Home agent pins: the clock sits at the middle of the north edge between
# the two request channels, with the tracker counts and credit returns
# beside it. Each response port lies above its own partition, clear of that
# centre span.
set tracker [bits_of {ha_trk_occ[*]}]
set credit_return [bits_of {ha_credit_return[*]}]
set west_half [list ha_req0_valid {*}[bits_of {ha_req0_data[*]}] [lindex $credit_return 0] \
  {*}[lrange $tracker 0 63] core_rst_n]
set east_half [list ha_rx_ready {*}[lrange $tracker 64 127] [lindex $credit_return 1] \
  ha_req1_valid {*}[bits_of {ha_req1_data[*]}]]
set north_pitch [dbu 0.192]
set centre [expr {$die_width / 2}]
set centre_span [expr {(2 * [llength $west_half] + 1) * $north_pitch / 2}]
set track ""
foreach candidate [free_tracks M5 north [expr {$centre - [dbu 2.0]}] [expr {$centre + [dbu 2.0]}]] {
  if {$track eq "" || abs($candidate - $centre) < abs($track - $centre)} {
    set track $candidate
  }
}
set width [microns [[$tech findLayer M5] getWidth]]
place_pin -pin_name core_clk -layer M5 -location [list [microns $track] [expr {[microns $die_height] - 4 * $width}]] \
  -pin_size [list $width [expr {8 * $width}]] -force_to_die_boundary
place_span north M5 [expr {$centre - $centre_span}] [expr {$track - $north_pitch / 2}] $west_half
place_span north M5 [expr {$track + $north_pitch / 2}] [expr {$centre + $centre_span}] $east_half
set north [concat core_clk $west_half $east_half]

set index 0
foreach partition $partitions {
  set box [$partition getBBox]
  set from [$box xMin]
  set to [$box xMax]
  if {$to > $centre - $centre_span && $from < $centre} {
    set to [expr {$centre - $centre_span - $north_pitch}]
  } elseif {$from < $centre + $centre_span && $to > $centre} {
    set from [expr {$centre + $centre_span + $north_pitch}]
  }
  set response {}
  set valid [bits_of "ha_rsp${index}_valid\[*\]"]
  set data [bits_of "ha_rsp${index}_data\[*\]"]
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend response [lindex $valid $lane] {*}[lrange $data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
  }
  place_span north M5 $from $to $response
  lappend north {*}$response
  incr index
}

# Ring and scan pins: scan ports sit just above the partitions whose chains
# they serve, on the nearer side edge, and the ring ports above them on the
# west edge.
proc scan_bits {direction chains} {
  return [lmap chain $chains {format "scan_%s\[%d\]" $direction $chain}]
}
set west [list scan_en]
set east {}
for {set port 0} {$port < $partition_count} {incr port} {
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend chains [expr {8 * $port + $chain}]
  }
  set pins [concat [scan_bits in $chains] [scan_bits out $chains]]
  if {$port < $partition_count / 2} {
    lappend west {*}$pins
  } else {
    set east [concat $pins $east]
  }
}
lappend west {*}[scan_bits in {64 65 66 70}] {*}[scan_bits out {64 65 66 70}]
lappend east {*}[scan_bits in {67 68 69}] {*}[scan_bits out {67 68 69}]
lappend west ring_clk ring_rst_n {*}[bits_of {ring_node_id[*]}] ring_in_valid {*}[bits_of {ring_in_data[*]}] \
  ring_out_valid {*}[bits_of {ring_out_data[*]}]
set side_from [expr {$partition_top + [dbu $macro_halo]}]
set side_pitch [dbu 0.192]
place_span west M4 $side_from [expr {$side_from + [llength $west] * $side_pitch}] $west
place_span east M4 $side_from [expr {$side_from + [llength $east] * $side_pitch}] $east

# Every signal port lies on exactly one edge.
set listed [concat $south $north $west $east]
set signal_ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[lsort $listed] ne [lsort $signal_ports]} {
  utl::error FLW 43 "the edge lists and the ports differ: [llength $listed] placed, [llength $signal_ports] ports"
}
utl::info FLW 44 "Pins: [llength $south] south in front of the partitions, [llength $north] north, [llength $west] west, [llength $east] east."
