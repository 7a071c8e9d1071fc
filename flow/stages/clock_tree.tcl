source flow/lib/stage.tcl
open_stage 3_place {SS FF}
set_dont_use $kit_dont_use
source $skew_schedule_file

set block [ord::get_db_block]
set port_net [$block findNet core_clk]

proc dbu {microns} {
  return [expr {int(round([ord::microns_to_dbu $microns]))}]
}

proc microns {dbu} {
  return [ord::dbu_to_microns [expr {int(round($dbu))}]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  return [expr {([lindex $values [expr {($count - 1) / 2}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

proc add_clock_buffer {name cell feed x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster [kit_cell $cell]] $name]
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# A spot outside every SRAM and its halo, moved to the nearest edge
proc legal_spot {x y} {
  set halo [dbu $::macro_halo]
  foreach box $::srams {
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
      set move [lindex [lsort -integer -index 2 [lmap move $moves {list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]}]] 0]
      return [list [expr {$x + [lindex $move 0]}] [expr {$y + [lindex $move 1]}]]
    }
  }
  return [list $x $y]
}

proc location {net} {
  return [[$net getFirstDriverInst] getLocation]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Late rise arrival of a pin at the first corner, in ps
proc late_arrival {pin} {
  set time [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $time]} {
    utl::error FLW 62 "no clock arrival at $pin"
  }
  return $time
}

# COLUMNS
# Each partition's core_clk pin marks a column of the die. The trunk is an
# H-tree whose last level ends over each column, on a line midway between
# the partitions' north edge and the SRAM row. Columns over the SRAM row
# get a second node north of it, for the band's logic there.
set columns {}
set partition_top 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "cxl_rx_port"} {
    lappend columns [lindex [pin_center [$inst findITerm core_clk]] 0]
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  } elseif {[string match fakeram* [$master getName]]} {
    lappend srams [$inst getBBox]
  }
}
set columns [lsort -integer $columns]
set band_west [tcl::mathfunc::min {*}[lmap box $srams {$box xMin}]]
set band_east [tcl::mathfunc::max {*}[lmap box $srams {$box xMax}]]
set sram_bottom [tcl::mathfunc::min {*}[lmap box $srams {$box yMin}]]
set sram_top [tcl::mathfunc::max {*}[lmap box $srams {$box yMax}]]
set trunk_y [expr {($partition_top + $sram_bottom) / 2}]
set north_y [expr {($sram_top + [[$block getCoreArea] yMax]) / 2}]

proc column_of {x} {
  set best 0
  for {set index 1} {$index < [llength $::columns]} {incr index} {
    if {abs($x - [lindex $::columns $index]) < abs($x - [lindex $::columns $best])} {
      set best $index
    }
  }
  return $best
}

# SINKS
# Every load of the port's net is taken off it and sorted into a tap by its
# region, the first whose pattern matches its instance, and its column. The
# SRAMs' clock pins wait for the schedule.
proc region_tap {name x y} {
  set name [plain $name]
  foreach {region split levels patterns} $::clock_regions {
    foreach pattern $patterns {
      if {![string match $pattern $name] && ![string match $pattern/* $name]} {
        continue
      }
      if {$split eq "unit"} {
        return $region:[join [lrange [split $name /] 0 [expr {[llength [split $pattern /]] - 1}]] /]
      }
      set column [column_of $x]
      set x [lindex $::columns $column]
      set side [expr {$x >= $::band_west && $x <= $::band_east && $y > $::sram_top ? ":north" : ""}]
      return $region:column$column$side
    }
  }
  return ""
}

set taps [dict create]
set sram_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend sram_pins $iterm
    $iterm disconnect
    continue
  }
  set tap [region_tap $name {*}[$inst getLocation]]
  if {$tap eq ""} {
    utl::error FLW 60 "core_clk sink [$iterm getName] lies in no clock region"
  }
  dict lappend taps $tap $iterm
  $iterm disconnect
}

# A column tap of a few registers joins the largest tap of registers in its
# column, so that they come with a local tree's registers and not ahead.
proc tap_kind {iterms} {
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [expr {[$master isBlock] ? "block" : [string match ICG* [$master getName]] ? "gate" : "register"}]
}
dict for {tap iterms} $taps {
  if {[tap_kind $iterms] ne "register" || [llength $iterms] > $clock_tap_direct_sinks} {
    continue
  }
  set place [join [lrange [split $tap :] 1 end] :]
  set host ""
  dict for {other others} $taps {
    if {$other ne $tap && [join [lrange [split $other :] 1 end] :] eq $place && [tap_kind $others] eq "register"
        && [llength $others] > $clock_tap_direct_sinks && ($host eq "" || [llength $others] > [llength [dict get $taps $host]])} {
      set host $other
    }
  }
  if {$host eq ""} {
    set column [lindex [split $place :] 0]
    dict for {other others} $taps {
      if {$other ne $tap && [lindex [split $other :] 1] eq $column && [tap_kind $others] eq "register"
          && [llength $others] > $clock_tap_direct_sinks && ($host eq "" || [llength $others] > [llength [dict get $taps $host]])} {
        set host $other
      }
    }
  }
  if {$host ne ""} {
    dict lappend taps $host {*}$iterms
    dict unset taps $tap
  }
}

# CLOCK GATES
# Each gate stands at the centre of its registers, so that it heads its
# local tree instead of a wire out to them.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lassign [[$sink getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  $inst setLocation {*}[legal_spot [expr {int([mean $xs])}] [expr {int([mean $ys])}]]
}

# TRUNK
# A root buffer at the pin drops to the trunk line, and each branch of the
# H-tree gets a repeater where it is longer than clock_trunk_step.
set trunk_number 0
lassign [pin_center [lindex [$port_net getBTerms] 0]] root_x root_y
set root_net [add_clock_buffer clock_trunk_root $clock_trunk_buffer $port_net $root_x [expr {$root_y - [dbu 2]}]]
set centre_net [add_clock_buffer clock_trunk_centre $clock_trunk_buffer $root_net $root_x $trunk_y]
set trunk_levels [dict create $root_net root $centre_net centre]

# Nearest trunk net of a level
proc trunk_feed {level x y} {
  set best ""
  dict for {net net_level} $::trunk_levels {
    if {$net_level ne $level} {
      continue
    }
    lassign [location $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 69 "the trunk has no net at level $level"
  }
  return $best
}

proc branch {feed first last depth} {
  if {$first == $last} {
    return [list $first $feed]
  }
  set middle [expr {($first + $last) / 2}]
  set feeds {}
  foreach {low high} [list $first $middle [expr {$middle + 1}] $last] {
    set x [mean [lrange $::columns $low $high]]
    lassign [location $feed] feed_x feed_y
    set net $feed
    if {abs($x - $feed_x) > [dbu $::clock_trunk_step]} {
      set net [add_clock_buffer clock_trunk_[incr ::trunk_number] $::clock_trunk_buffer $net \
        [expr {($x + $feed_x) / 2}] $::trunk_y]
      dict set ::trunk_levels $net repeater
    }
    if {$low == $high && $x >= $::band_west && $x <= $::band_east} {
      set north [add_clock_buffer clock_trunk_[incr ::trunk_number] $::clock_trunk_buffer $net $x $::north_y]
      dict set ::trunk_levels $north column
    }
    set net [add_clock_buffer clock_trunk_[incr ::trunk_number] $::clock_trunk_buffer $net $x $::trunk_y]
    dict set ::trunk_levels $net [expr {$low == $high ? "column" : "branch$depth"}]
    lappend feeds {*}[branch $net $low $high [expr {$depth + 1}]]
  }
  return $feeds
}
branch $centre_net 0 [expr {[llength $columns] - 1}] 1

# Each column over the SRAM row also gets a north node, fed from the
# nearest repeater, for the gates with the deepest trees. A feed longer than
# clock_trunk_step gets a repeater of its own on the trunk line, as the
# branches do; no region's taps hang on those repeaters.
set north_feeds [lmap x $columns {
  expr {$x < $band_west || $x > $band_east ? [continue] : [list $x [trunk_feed repeater $x $trunk_y]]}
}]
foreach pair $north_feeds {
  lassign $pair x feed
  lassign [location $feed] feed_x feed_y
  if {abs($x - $feed_x) + abs($north_y - $feed_y) > [dbu $clock_trunk_step]} {
    set feed [add_clock_buffer clock_trunk_[incr trunk_number] $clock_trunk_buffer $feed \
      {*}[legal_spot [expr {int(($x + $feed_x) / 2)}] $trunk_y]]
    dict set trunk_levels $feed north_repeater
  }
  set net [add_clock_buffer clock_trunk_[incr trunk_number] $clock_trunk_buffer $feed $x $north_y]
  dict set trunk_levels $net north
}

# TAPS
# A tap's buffer stands beside its clock gates where it has them, at the
# partition's pin, or else at the centre of its sinks. It is fed from the
# nearest trunk net of its region's level. A tap of gates drives them
# straight, so that each gate heads its own local tree; any other tap with
# many sinks gets a local tree from the builder.
set tree_nets {}
set tap_number 0
dict for {tap iterms} $taps {
  set xs {}
  set ys {}
  set gates 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [pin_center $iterm] x y
      set y [expr {$y + [dbu 3]}]
    } else {
      lassign [$inst getLocation] x y
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr gates
    }
    lappend xs $x
    lappend ys $y
  }
  lassign [legal_spot [expr {int([mean $xs])}] [expr {int([mean $ys])}]] x y
  set region [lindex [split $tap :] 0]
  set index [lsearch -exact $clock_regions $region]
  set levels [lindex $clock_regions [expr {$index + 2}]]
  set feed [trunk_feed [lindex $levels 0] $x $y]
  dict set tap_choices $tap $levels
  set net [add_clock_buffer clock_tap_[incr tap_number] $clock_tap_buffer $feed $x $y]
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set tap_nets $tap $net
  if {!$gates && [llength $iterms] > $clock_tap_direct_sinks} {
    lappend tree_nets [$net getName]
  }
  utl::info FLW 61 [format "Clock tap %s: %d sinks at (%.1f, %.1f) from %s" $tap [llength $iterms] \
    [microns $x] [microns $y] [[$feed getFirstDriverInst] getName]]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# Other clocks that reach registers of this level, not partitions alone,
# get their tree from the builder.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name $source]]
    if {$net eq "NULL" || $net eq $port_net} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        lappend tree_nets [$net getName]
        break
      }
    }
  }
}

# The trunk is double spaced at each layer's own width. The width tables of
# M5 to M7 allow nothing between one and five times that width, and a wire
# of a width off the table breaks the rectangle-only rule at every via.
set tech [ord::get_db_tech]
set rule_widths {}
set rule_spacings {}
lassign [lmap name [split $clock_layers -] {[$tech findLayer $name] getRoutingLevel}] lowest highest
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
    lappend rule_widths [$layer getName] [microns [$layer getWidth]]
    lappend rule_spacings [$layer getName] [microns [expr {2 * [$layer getWidth]}]]
  }
}
create_ndr -name clock_trunk -width $rule_widths -spacing $rule_spacings
foreach net [dict keys $trunk_levels] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# LOCAL TREES
global_connect
estimate_parasitics -placement
# The builder's repair of long clock wires is left off, as it rebuffered
# the trunk's nets.
proc local_trees {nets args} {
  clock_tree_synthesis -clk_nets [join $nets] -sink_clustering_enable -dont_use_dummy_load {*}$args \
    -buf_list [lmap buffer $::clock_buffers {kit_cell $buffer}] -root_buf [kit_cell $::clock_root_buffer] \
    -sink_clustering_size $::clock_cluster_size -sink_clustering_max_diameter $::clock_cluster_diameter
}
local_trees $tree_nets
global_connect
estimate_parasitics -placement

# ARRIVALS
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# CLONED GATES
# The builder may clone a gate whose registers spread wide, and feed the
# clone through buffers of its own from the gate's tap. Each clone gets a
# tap of its own instead, beside it, on its original's levels.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match clone* [$inst getName]]} {
    continue
  }
  set original [regsub {^clone_\d+_} [$inst getName] {}]
  set tap [region_tap $original {*}[$inst getLocation]]
  if {$tap eq ""} {
    utl::error FLW 73 "clock gate [$inst getName] lies in no clock region"
  }
  set tap [lindex [split $tap :] 0]:[$inst getName]
  lassign [legal_spot {*}[$inst getLocation]] x y
  set levels [dict get $tap_choices [lindex [dict keys $tap_choices [lindex [split $tap :] 0]:*] 0]]
  set net [add_clock_buffer clock_tap_[incr tap_number] $clock_tap_buffer [trunk_feed [lindex $levels 0] $x $y] $x $y]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $net
  dict set tap_nets $tap $net
  dict set tap_choices $tap $levels
  utl::info FLW 74 "Cloned gate [$inst getName] gets [[$net getFirstDriverInst] getName]"
  lappend clone_nets [[[$inst findITerm GCLK] getNet] getName]
}
# A second call of the builder stops in its characterization (CTS-0065)
# unless given a wire unit.
if {[info exists clone_nets]} {
  local_trees $clone_nets -wire_unit 20
  global_connect
}
estimate_parasitics -placement

# LEAF SLEW
# A buffered clock net whose clock pins see more than clock_leaf_slew at SS
# on the estimated wires is split at the median of its sinks along its
# wider side. Its driver moves to the centre of one half, and a copy of it,
# fed from the same net, drives the other half from its centre, so that both
# halves keep the leaf's latency.
proc pin_slew {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
}
proc centre {iterms} {
  return [legal_spot [expr {int([mean [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]])}] \
    [expr {int([mean [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]])}]]
}
# The timer computes slews only when asked for delays.
proc leaf_slews {} {
  sta::find_delays
  set leaves {}
  foreach net [$::block getNets] {
    set driver [$net getFirstDriverInst]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set sinks [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] ? $iterm : [continue]}
    }]
    if {[llength $sinks]} {
      lappend leaves [list $net $driver $sinks [tcl::mathfunc::max {*}[lmap iterm $sinks {pin_slew $iterm}]]]
    }
  }
  return $leaves
}
set split 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set over [lmap leaf [leaf_slews] {expr {[lindex $leaf 3] > $clock_leaf_slew && [llength [lindex $leaf 2]] > 1 ? $leaf : [continue]}}]
  if {![llength $over]} {
    break
  }
  foreach leaf $over {
    lassign $leaf net driver sinks worst
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap pair [lsort -integer -index 1 [lmap iterm $sinks {
      list $iterm [lindex [[$iterm getInst] getLocation] $axis]
    }]] {lindex $pair 0}]
    set half [expr {[llength $sorted] / 2}]
    set near [lrange $sorted 0 [expr {$half - 1}]]
    set far [lrange $sorted $half end]
    set copy [add_clock_buffer clock_leaf_split_[incr split] [regsub {_ASAP7.*$} [[$driver getMaster] getName] {}] \
      [[$driver findITerm A] getNet] {*}[centre $far]]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy
    }
    $driver setLocation {*}[centre $near]
    utl::info FLW 76 [format "Leaf %s split, %.1f ps of slew at SS: %d sinks kept, %d moved to %s" [$net getName] \
      $worst [llength $near] [llength $far] [[$copy getFirstDriverInst] getName]]
  }
  global_connect
  estimate_parasitics -placement
}
set worst_leaf [lindex [lsort -real -decreasing -index 3 [leaf_slews]] 0]
utl::info FLW 77 [format "%d leaf nets split for slew over %.1f ps at SS; the worst leaf, %s with %d sinks, has %.1f ps" \
  $split $clock_leaf_slew [[lindex $worst_leaf 0] getName] [llength [lindex $worst_leaf 2]] [lindex $worst_leaf 3]]

# REGISTERS
# Each core_clk register by the tap above it
proc tap_of {iterm} {
  set net [$iterm getNet]
  while {[set driver [$net getFirstDriverInst]] ne "NULL"} {
    if {[string match clock_tap_* [$driver getName]]} {
      return [$driver getName]
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}
set registers {}
set tap_registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {[$master isSequential] && ![string match ICG* [$master getName]] && $clock_pin ne "NULL"
      && [$clock_pin getNet] ne "NULL" && [set tap [tap_of $clock_pin]] ne ""} {
    lappend registers [$inst getName]/CLK
    dict lappend tap_registers $tap [$inst getName]/CLK
  }
}

# TAP POINTS
# The partitions' taps set the target, their pins' arrival plus the
# partition's own insertion. A region that may take more than one trunk
# level gets, for each tap, the net of those levels within clock_tap_reach
# that brings the median of its registers nearest the target, by the net's
# arrival, the wire to the tap and the latency measured below the tap.
# Farther nets are left out, as their wires load the trunk more than the
# estimate counts. Two passes settle the loads that the moves shift.
foreach pass {1 2} {
  set target [mean [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "cxl_rx_port" ?
      [late_arrival [$inst getName]/core_clk] + [dict get $clock_partition_insertion core_clk] : [continue]}
  }]]
  set arrivals [dict create]
  dict for {net net_level} $trunk_levels {
    dict set arrivals $net [late_arrival [[$net getFirstDriverInst] getName]/Y]
  }
  dict for {tap levels} $tap_choices {
    set buffer [[dict get $tap_nets $tap] getFirstDriverInst]
    if {[llength $levels] < 2 || ![dict exists $tap_registers [$buffer getName]]} {
      continue
    }
    set latency [expr {[median [lmap pin [dict get $tap_registers [$buffer getName]] {late_arrival $pin}]]
      - [late_arrival [$buffer getName]/A]}]
    lassign [$buffer getLocation] x y
    set best ""
    dict for {net net_level} $trunk_levels {
      lassign [location $net] net_x net_y
      set distance [microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
      if {$net_level ni $levels || $distance > $clock_tap_reach} {
        continue
      }
      set error [expr {abs([dict get $arrivals $net] + $clock_wire_ps_per_um * $distance + $latency - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne ""} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
    }
  }
  estimate_parasitics -placement
  utl::info FLW 68 [format "Tap points, pass %d: target %.1f ps at SS" $pass $target]
}

# Buffers that the builder put on a wire to a tap that has since moved are
# left driving nothing.
set removed 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
        && [[$output getNet] getSigType] eq "CLOCK" && [llength [[$output getNet] getITerms]] == 1} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} {
    break
  }
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
estimate_parasitics -placement
dict for {tap net} $tap_nets {
  set feed [[[$net getFirstDriverInst] findITerm A] getNet]
  while {![dict exists $trunk_levels $feed]} {
    set feed [[[$feed getFirstDriverInst] findITerm A] getNet]
  }
  utl::info FLW 71 "Tap $tap fed from [$feed getName] ([dict get $trunk_levels $feed])"
}
utl::info FLW 72 "$removed idle clock buffers removed"

set balanced [mean [lmap pin $registers {late_arrival $pin}]]
utl::info FLW 63 [format "Balanced latency at SS: %.1f ps over %d registers" $balanced [llength $registers]]

# SRAM CLOCK PINS
# A BUFx16f between each bank's two SRAMs drives both clock pins. It is fed
# from the ungated clock net that brings the pins nearest their planned
# offset (flow/cxl_rx/skew_schedule.tcl), by the net's arrival, the wire to
# the driver and the driver's delay. A second pass corrects each bank's
# estimate by what the first measured.
# Brackets in a schedule's pattern stand for themselves, as in flat timing
proc planned_offset {pin} {
  dict for {group entry} $::skew_schedule {
    foreach pattern [dict get $entry pins] {
      if {[string match [string map {[ \\[ ] \\]} [plain $pattern]] [plain $pin]]} {
        return [dict get $entry offset]
      }
    }
  }
  return 0.0
}

# Whether a net is core_clk's, with no clock gate between it and the port
proc ungated {net} {
  while {[set driver [$net getFirstDriverInst]] ne "NULL"} {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net eq $::port_net}]
}

# A net that clocks registers or a partition straight; an SRAM driver on it
# would load those sinks' wire
proc drives_sinks {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [$master isSequential])} {
      return 1
    }
  }
  return 0
}

proc sram_pin {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

set banks [dict create]
foreach iterm $sram_pins {
  dict lappend banks [file dirname [file dirname [file dirname [sram_pin $iterm]]]] $iterm
}
set feeds {}
foreach net [$block getNets] {
  set driver [$net getFirstDriverInst]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]
      && [ungated $net] && ![drives_sinks $net]} {
    lappend feeds [list $net {*}[$driver getLocation] [late_arrival [$driver getName]/Y]]
  }
}
set drivers [dict create]
set corrections [dict create]
dict for {bank iterms} $banks {
  set xs [lmap iterm $iterms {lindex [pin_center $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_center $iterm] 1}]
  set x [mean $xs]
  set y [mean $ys]
  set driver [add_clock_buffer sram_clock_driver_[llength [dict keys $drivers]] BUFx16f $port_net $x $y]
  foreach iterm $iterms {
    $iterm connect $driver
  }
  dict set drivers $bank [list [$driver getFirstDriverInst] $x $y \
    [expr {$balanced + [planned_offset [sram_pin [lindex $iterms 0]]]}]]
  dict set corrections $bank 0.0
}
foreach pass {1 2} {
  dict for {bank entry} $drivers {
    lassign $entry buffer x y want
    set best ""
    foreach feed $feeds {
      lassign $feed net feed_x feed_y arrival
      set distance [microns [expr {abs($feed_x - $x) + abs($feed_y - $y)}]]
      set estimate [expr {$arrival + $clock_wire_ps_per_um * $distance + $clock_sram_driver_delay \
        + [dict get $corrections $bank]}]
      if {$distance <= $clock_sram_feed_reach && ($best eq "" || abs($estimate - $want) < $best_error)} {
        set best $net
        set best_error [expr {abs($estimate - $want)}]
        set best_estimate $estimate
      }
    }
    if {$best eq ""} {
      utl::error FLW 64 "no ungated clock net within $clock_sram_feed_reach um of $bank"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    dict set estimates $bank $best_estimate
  }
  estimate_parasitics -placement
  dict for {bank iterms} $banks {
    set measured [mean [lmap iterm $iterms {late_arrival [sram_pin $iterm]}]]
    dict set corrections $bank [expr {[dict get $corrections $bank] + $measured - [dict get $estimates $bank]}]
  }
}
dict for {bank entry} $drivers {
  set net [[[lindex $entry 0] findITerm A] getNet]
  lassign [location $net] feed_x feed_y
  utl::info FLW 70 [format "%s clocked from %s, %.1f um away" $bank [$net getName] \
    [microns [expr {abs($feed_x - [lindex $entry 1]) + abs($feed_y - [lindex $entry 2])}]]]
}
foreach iterm $sram_pins {
  if {![ungated [$iterm getNet]]} {
    utl::error FLW 75 "[sram_pin $iterm] is not clocked from the core_clk port"
  }
}
global_connect

# Offsets of the scheduled pins and arrivals of each tap's sinks
foreach iterm $sram_pins {
  set pin [sram_pin $iterm]
  utl::info FLW 65 [format "%s at %.1f ps, %+.1f ps off the balanced latency, planned %+.1f ps" $pin \
    [late_arrival $pin] [expr {[late_arrival $pin] - $balanced}] [planned_offset $pin]]
}
set tap_times [dict create]
foreach pin $registers {
  set iterm [[$block findInst [file dirname $pin]] findITerm CLK]
  dict lappend tap_times [tap_of $iterm] [late_arrival $pin]
}
dict for {tap net} $tap_nets {
  set buffer [[$net getFirstDriverInst] getName]
  if {[dict exists $tap_times $buffer]} {
    set times [dict get $tap_times $buffer]
    utl::info FLW 66 [format "Tap %s (%s, input at %.1f ps): %d registers at %.1f to %.1f ps, median %.1f" $tap \
      $buffer [late_arrival $buffer/A] [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [median $times]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cxl_rx_port"} {
    utl::info FLW 67 [format "%s/core_clk at %.1f ps" [$inst getName] [late_arrival [$inst getName]/core_clk]]
  }
}
if {[info exists ::env(CLOCK_TREE_ONLY)]} {
  save_stage 4_cts_tree
  exit
}

# SETUP AND HOLD
detailed_placement
estimate_parasitics -placement
read_flow_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
estimate_parasitics -placement
check_constraints
global_connect
check_supplies

save_stage 4_cts

# REPORTS
report_stage 4_cts

# Enable timing of every clock gate, at each corner
set file [open $build/reports/4_cts_clock_gates.txt w]
puts $file [format "%-48s %-6s %10s %10s" gate corner "setup ps" "hold ps"]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach corner $corners {
    set slacks {}
    foreach delay {max min} {
      set path [find_timing_paths -to [get_pins [$inst getName]/ENA] -path_delay $delay -scenes $corner]
      lappend slacks [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "none"}]
    }
    puts $file [format "%-48s %-6s %10s %10s" [$inst getName] $corner {*}$slacks]
  }
}
close $file
