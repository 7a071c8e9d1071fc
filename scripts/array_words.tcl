# Lists the register arrays of a level's RTL and how synthesis widens them.
# Synthesis may widen such an array into words of several elements
# (OPT_MEM_WIDEN), and its flops are then named after the wide words;
# scripts/array_names.py gives them back the element names of the RTL from
# this list.
# PATH is the instance path below the level (dots between names, "." for the
# level itself).
#
# Run: LEVEL=... ARRAY_RTL_FILES=... ARRAY_WORDS=FILE yosys -q -c scripts/array_words.tcl
# ARRAY_RTL_FILES holds the RTL of the level and of its black boxes.
yosys -import

source flow/lib/kit.tcl
source flow/$::env(LEVEL)/setup.tcl

proc read_libraries {} {
  foreach file [kit_liberty_files SS] {
    read_liberty -lib $file
  }
  if {[info exists ::synth_macro_liberty_files]} {
    foreach file $::synth_macro_liberty_files {
      read_liberty -lib $file
    }
  }
}

# Elaborated as the synthesis stage does; the black boxes are read in full
# here, since no array inside them is listed.
set slang_args [list --top $design --keep-hierarchy]
if {[info exists ::env(REQ_FIFO_DEPTH)] && $::env(REQ_FIFO_DEPTH) ne ""} {
  lappend slang_args -G REQ_FIFO_DEPTH=$::env(REQ_FIFO_DEPTH)
}
if {[info exists synth_blackboxes]} {
  foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
  }
}
# A dict from "PATH NAME" to {WIDTH SIZE OFFSET}, from a dump of $mem_v2 cells.
proc array_dump {dump} {
  set arrays [dict create]
  set module ""
  set memid ""
  set cells 0
  foreach line [split $dump "\n"] {
    set line [string trim $line]
    if {[regexp {^module \\?(\S+)$} $line -> name]} {
      # With --keep-hierarchy each instance has a module of its own, named
      # MODULE$LEVEL.PATH; the level itself keeps its own name.
      if {[regexp "^\[^\$\]+\\\$$::design\\.(.+)\$" $name -> path]} {
        set module $path
      } elseif {$name eq $::design} {
        set module .
      } else {
        error "array_words: module $name is not named after an instance of $::design"
      }
    } elseif {[regexp {^cell \$mem_v2 } $line]} {
      incr cells
      set memid ""
      array set param {WIDTH "" SIZE "" OFFSET ""}
    } elseif {[regexp {^parameter \\MEMID "\\\\(.+)"$} $line -> memid]} {
    } elseif {[regexp {^parameter (?:signed )?\\(WIDTH|SIZE|OFFSET) (-?[0-9]+)$} $line -> key value]} {
      set param($key) $value
    } elseif {$line eq "end" && $memid ne ""} {
      if {$module eq "" || "" in [list $param(WIDTH) $param(SIZE) $param(OFFSET)]} {
        error "array_words: array $memid is not complete in the dump"
      }
      dict set arrays "$module $memid" [list $param(WIDTH) $param(SIZE) $param(OFFSET)]
      set memid ""
    }
  }
  if {[dict size $arrays] != $cells} {
    error "array_words: [dict size $arrays] of the dump's $cells arrays read"
  }
  return $arrays
}

# Each array's element width, from the RTL as read.
read_libraries
read_slang {*}$slang_args {*}$::env(ARRAY_RTL_FILES)
hierarchy -check -top $design
yosys proc
opt_clean
memory_collect
set elements [array_dump [tee -q -s result.string dump t:\$mem_v2]]

# Each array's word width after the coarse synthesis that the synthesis
# stage runs: its memory passes widen the words.
design -reset
read_libraries
read_slang {*}$slang_args {*}$::env(ARRAY_RTL_FILES)
hierarchy -check -top $design
synth -top $design -noabc -run begin:fine
set words [array_dump [tee -q -s result.string dump t:\$mem_v2]]

# One line an array: PATH NAME ELEMENT_WIDTH SIZE OFFSET FACTOR, where
# FACTOR is the number of elements in one word after widening (1 if the
# array was not widened).
set out [open $::env(ARRAY_WORDS).part w]
dict for {key value} $elements {
  lassign $value width size offset
  if {![dict exists $words $key]} {
    # Coarse synthesis can also map an array to flops or drop it; its flops,
    # if any, are then named by element already.
    puts $out "$key $width $size $offset 1"
    continue
  }
  set word_width [lindex [dict get $words $key] 0]
  if {$word_width % $width != 0} {
    error "array_words: $key has words of $word_width bits, not a multiple of its $width-bit elements"
  }
  puts $out "$key $width $size $offset [expr {$word_width / $width}]"
}
close $out
file rename -force $::env(ARRAY_WORDS).part $::env(ARRAY_WORDS)
