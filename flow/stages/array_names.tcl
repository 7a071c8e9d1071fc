# REGISTER ARRAY NAMES
# The flops of register arrays that synthesis widened into words get the
# element names of the RTL, from the renames that scripts/array_names.py
# wrote for the synthesised netlist (PATH OLD NEW a line). Only instance
# names change. Every rename must find its flop.
proc rename_array_flops {file} {
  set renames [dict create]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      close $channel
      error "array_names: $file: line not understood: $line"
    }
    lassign $line path old new
    dict set renames "$path $old" $new
  }
  close $channel

  # The database escapes brackets and joins instances with '/'; the list
  # has the RTL's instance path with dots.
  set block [ord::get_db_block]
  set moves {}
  foreach inst [$block getInsts] {
    set name [string map {\\\[ [ \\\] ]} [$inst getName]]
    set slash [string last / $name]
    if {$slash < 0} {
      set path .
    } else {
      set path [string map {/ .} [string range $name 0 [expr {$slash - 1}]]]
    }
    set leaf [string range $name [expr {$slash + 1}] end]
    if {![dict exists $renames "$path $leaf"]} {
      continue
    }
    set new [dict get $renames "$path $leaf"]
    dict unset renames "$path $leaf"
    set prefix [string range [$inst getName] 0 [string last / [$inst getName]]]
    lappend moves $inst "$prefix[string map {[ \\\[ ] \\\]} $new]"
  }
  if {[dict size $renames] > 0} {
    error "array_names: [dict size $renames] flops of $file are not in the database,\
      the first [lindex [dict keys $renames] 0]"
  }

  # Through temporary names, since one flop's new name can be another's old.
  set index 0
  foreach {inst new} $moves {
    if {![$inst rename "array_names_[incr index]"]} {
      error "array_names: [$inst getName] cannot take a temporary name"
    }
  }
  foreach {inst new} $moves {
    if {![$inst rename $new]} {
      error "array_names: $new is already the name of another instance"
    }
  }
  return [expr {[llength $moves] / 2}]
}
