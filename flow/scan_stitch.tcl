set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster [kit_cell BUFx2]]

proc sort_by {flops index {order -increasing}} {
  return [lsort -real $order -index $index $flops]
}

# SCAN FLOPS BY CLOCK
# Each scan flop still takes its SI from the tie of the scan swap. It joins
# the chains of the clock that reaches its clock pin.
set tie_net [$block findNet scan_in_tie]
set unchained [dict create]
foreach iterm [$tie_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    dict set unchained [[$iterm getInst] getName] 1
  }
}
set domains [dict create]
dict for {clock chains} $scan_chains {
  set flops {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    set name [$inst getName]
    if {![dict exists $unchained $name]} {
      continue
    }
    dict unset unchained $name
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name \
      [[[$inst findITerm CLK] getNet] getName]]
  }
  dict set domains $clock $flops
}
if {[dict size $unchained]} {
  utl::error FLW 30 "[dict size $unchained] scan flops are on no chained clock, the first [lindex [dict keys $unchained] 0]"
}

# A chain must not end on the first stage of a synchronizer, whose output
# may be metastable. The sync_cell registers are stage1_reg and stage2_reg.
proc first_stage {name} {
  if {![regexp {^(.*)/stage1_reg$} $name -> prefix]} {
    return 0
  }
  return [expr {[[ord::get_db_block] findInst $prefix/stage2_reg] ne "NULL"}]
}

# ORDER
# The domain's flops are cut into one horizontal strip a chain, south to
# north in chain order, as the scan ports are on the west and east edges.
# Within a strip the chain runs through columns about two flops' pitch wide,
# up and down in turn, from the edge of its scan input towards that of its
# scan output. Where both ports are on one edge, the chain runs out along
# the strip's south half and back along its north half.
proc pin_side {name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax] ? "west" : "east"}]
}

# The flops behind one clock gate, or on the free clock, follow each other,
# since their tree reaches them at nearly the same time. A step from one
# such group to another costs hold buffers. Groups are taken in the order of
# their mean x along the chain's direction.
proc snake {flops x_low column_width direction} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 4] $flop
  }
  set ranked {}
  dict for {clock members} $groups {
    set xs [lmap flop $members {lindex $flop 1}]
    lappend ranked [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $members]
  }
  set order {}
  foreach group [lsort -real $direction -index 0 $ranked] {
    set columns [dict create]
    foreach flop [lindex $group 1] {
      dict lappend columns [expr {([lindex $flop 1] - $x_low) / $column_width}] $flop
    }
    set turn 0
    foreach column [lsort -integer $direction [dict keys $columns]] {
      lappend order {*}[sort_by [dict get $columns $column] 2 [expr {[incr turn] % 2 ? "-increasing" : "-decreasing"}]]
    }
  }
  return $order
}

set chains {}
dict for {clock flops} $domains {
  set numbers [dict get $scan_chains $clock]
  set count [llength $numbers]
  set flops [sort_by $flops 2]
  set total [llength $flops]
  for {set i 0} {$i < $count} {incr i} {
    set number [lindex $numbers $i]
    set strip [lrange $flops [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    if {[llength $strip] > $scan_chain_limit} {
      utl::error FLW 31 "chain $number on $clock needs [llength $strip] flops, over $scan_chain_limit"
    }
    set xs [lmap flop $strip {lindex $flop 1}]
    set ys [lmap flop $strip {lindex $flop 2}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - $x_low) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set column_width [expr {max(1, int(2 * sqrt($area / [llength $strip])))}]
    set in_side [pin_side "scan_in\[$number\]"]
    set out_side [pin_side "scan_out\[$number\]"]
    set outward [expr {$in_side eq "west" ? "-increasing" : "-decreasing"}]
    if {$in_side ne $out_side} {
      set order [snake $strip $x_low $column_width $outward]
    } else {
      set half [expr {[llength $strip] / 2}]
      set inward [expr {$in_side eq "west" ? "-decreasing" : "-increasing"}]
      set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] $x_low $column_width $outward] \
        [snake [lrange $strip $half end] $x_low $column_width $inward]]
    }
    for {set last [expr {[llength $order] - 1}]} {$last > 0 && [first_stage [lindex $order $last 3]]} {incr last -1} {}
    if {$last == 0} {
      utl::error FLW 32 "chain $number holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains [list $number $clock [lmap flop $order {lindex $flop 0}]]
  }
}

# PORT BUFFERS
# A port buffer sits at the core edge next to its pin, as buffer_ports
# would have put it had the scan ports been connected then.
proc place_by_pin {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# STITCH
# SDFH has only QN, so each flop takes the previous flop's QN and a chain
# inverts once per flop.
$tie_net setDoNotTouch 0
foreach chain $chains {
  lassign $chain number clock flops
  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set scan_out [$block findBTerm "scan_out\[$number\]"]

  set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$number]
  set head [odb::dbNet_create $block scan_chain_head_$number]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  [$input_buffer findITerm Y] connect $head
  place_by_pin $input_buffer $scan_in

  set previous $head
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan_out]
      $output connect $previous
    }
  }

  # The RTL ties the scan outputs low until the chains exist.
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {[[$driver getMaster] getName] ne [kit_cell TIELOx1]} {
      utl::error FLW 35 "scan_out\[$number\] is driven by [$driver getName], not by a tie"
    }
    odb::dbInst_destroy $driver
  }
  set output_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$number]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $out_net
  place_by_pin $output_buffer $scan_out
}

if {[llength [$tie_net getITerms]] != 1} {
  utl::error FLW 33 "the scan tie still drives [expr {[llength [$tie_net getITerms]] - 1}] pins"
}
odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
odb::dbNet_destroy $tie_net

# REPORT
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-5s %-8s %5s %8s  %-44s %s" chain clock flops wire_um first last]
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain number clock flops
  set length 0
  set previous ""
  foreach flop $flops {
    set location [$flop getLocation]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])}]
    }
    set previous $location
  }
  puts $report [format "%-5d %-8s %5d %8.0f  %-44s %s" $number $clock [llength $flops] \
    [ord::dbu_to_microns $length] [string map {\\ ""} [[lindex $flops 0] getName]] \
    [string map {\\ ""} [[lindex $flops end] getName]]]
}
close $report
utl::info FLW 34 "Scan: [llength $chains] chains stitched by location."
