set corner $::env(RTI_CORNER)
regexp {\.([a-z]+)\.sdc$} $::env(RTI_CHECK_SDC) -> mode
set failures {}
set notes {}

proc fail {message} {
  lappend ::failures $message
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# ONE CORNER
# The tile comes in as its netlist, so its timing view stays out.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {![string match rti_tile_* [file tail $lib]]} {
    read_liberty $lib
  }
}

# NETLISTS AND PARASITICS
# Each level's netlist and parasitics come from its latest database (flat_netlist.tcl). The tile's are read
# once, and its parasitics once for each instance.
set stages {}
foreach level {rti_tile rti_top} folder [list $::env(RTI_FLAT_TILE) $::env(RTI_FLAT_TOP)] {
  foreach extension {v spef source} {
    if {![file readable $folder/$level.$extension]} {
      error "$folder/$level.$extension is missing: run flat_netlist.tcl on the $level database first"
    }
  }
  set channel [open $folder/$level.source]
  set source [string trim [read $channel]]
  close $channel
  dict set stages $level [lindex $source 1]
  lappend notes "$level: [lrange $source 1 end]"
  read_verilog $folder/$level.v
}
link_design -no_black_boxes rti_top

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "rti_tile"} {
    lappend tiles [get_full_name $cell]
  }
}
if {[llength $tiles] != 16} {
  error "[llength $tiles] tile instances in the top, not 16"
}
foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical]} {
    error "$tile is not linked to the tile's netlist"
  }
}

read_spef $::env(RTI_FLAT_TOP)/rti_top.spef
foreach tile $tiles {
  read_spef -path $tile $::env(RTI_FLAT_TILE)/rti_tile.spef
}

# CONSTRAINTS
# Clocks propagate once both levels have a tree; before that they are ideal and hold means little.
if {[string index [dict get $stages rti_top] 0] >= 4 && [string index [dict get $stages rti_tile] 0] >= 4} {
  set ::clock_tree_built 1
} else {
  lappend notes "clocks ideal: a level has no clock tree yet"
}
read_sdc $::env(RTI_CHECK_SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# A test case may patch the timing before the checks.
set case ""
if {[info exists ::env(RTI_CASE)] && $::env(RTI_CASE) ne ""} {
  set case [file rootname [file tail $::env(RTI_CASE)]]
  source $::env(RTI_CASE)
}

# ANNOTATION
# Every driver with a load must have parasitics over its whole net, across the tile's edge too. Outputs that
# drive nothing, such as the tree builder's dummy loads, have nothing to annotate.
proc has_load {pin} {
  set found 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    if {[[$connected next] is_load]} {
      set found 1
    }
  }
  $connected finish
  return $found
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set counts {}
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    dict set counts $section $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [has_load $pin]} {
      lappend unannotated $name
    }
  } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial "$name to"
  } elseif {$section eq "partially unannotated" && [regexp {^  (\S+)$} $line -> name]} {
    lset partial end "[lindex $partial end] $name"
  }
}
if {[dict size $counts] != 2} {
  fail "report_parasitic_annotation printed no counts"
} else {
  if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers with loads have no parasitics, such as [lrange $unannotated 0 4]"
  }
  if {[llength $partial]} {
    fail "[llength $partial] drivers have parasitics on part of their net only, such as [lrange $partial 0 4]"
  }
  lappend notes "parasitics: [expr {[dict get $counts unannotated] - [llength $unannotated]}] drivers without a load unannotated"
}

# Pins of tile k: its chain inputs, bus inputs or bus outputs
proc pins {k kind} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells [lindex $::tiles_by_index $k]]] {
    regexp {[^/]+$} [get_full_name $pin] name
    set bus [string match bus_* $name]
    set chain [regexp {^(reset|index|lead|trail|scan|scan_en)_(in|out)} $name -> base direction]
    switch $kind {
      chain_in {
        set take [expr {$chain && $direction eq "in"}]
      }
      bus_in {
        set take [expr {$bus && [string match bus_in* $name]}]
      }
      bus_out {
        set take [expr {$bus && [string match bus_out* $name]}]
      }
    }
    if {$take} {
      lappend found $pin
    }
  }
  return $found
}

# Worst path end through the given pins: slack, start, end, data arrival and capture clock arrival
proc worst {delay through} {
  set best ""
  foreach path_end [find_timing_paths -path_delay $delay -through $through -group_path_count 1 -endpoint_path_count 1] {
    if {$best eq "" || [$path_end slack] < [$best slack]} {
      set best $path_end
    }
  }
  if {$best eq ""} {
    return ""
  }
  set start [get_full_name [[[$best path] start_path] pin]]
  return [list [$best slack] $start [get_full_name [$best pin]] [$best data_arrival_time] [$best target_clk_delay]]
}

set tiles_by_index {}
foreach tile $tiles {
  regexp {\[([0-9]+)\]} $tile -> k
  lappend tiles_by_index [list $k $tile]
}
set tiles_by_index [lmap entry [lsort -integer -index 0 $tiles_by_index] {lindex $entry 1}]

set lines {}
set hold_arrivals {}
proc check {label through {tile ""}} {
  if {![llength $through]} {
    fail "$label: no pins"
    return
  }
  set line [format "%-16s" $label]
  foreach delay {max min} {
    set result [worst $delay $through]
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    if {$result eq ""} {
      fail "$label: no constrained $kind path"
      append line [format "  %s none" $kind]
      continue
    }
    lassign $result slack start end arrival clock
    append line [format "  %s %7s ps (%s -> %s)" $kind [ps $slack] $start $end]
    if {$slack < 0} {
      fail "$label: $kind slack [ps $slack] ps"
    }
    if {$delay eq "min" && $tile ne ""} {
      dict set ::hold_arrivals $tile [list $arrival $clock]
    }
  }
  lappend ::lines $line
}

# DESIGN
set line [format "%-16s" "whole design"]
foreach delay {max min} {
  set worst_end ""
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1] {
    if {$worst_end eq "" || [$path_end slack] < [$worst_end slack]} {
      set worst_end $path_end
    }
  }
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  if {$worst_end eq ""} {
    fail "no constrained $kind path in the design"
    continue
  }
  append line [format "  %s %7s ps (%s)" $kind [ps [$worst_end slack]] [get_full_name [$worst_end pin]]]
  if {[$worst_end slack] < 0} {
    fail "design: $kind slack [ps [$worst_end slack]] ps at [get_full_name [$worst_end pin]]"
  }
}
lappend lines $line

# HOPS
# The hops that straddle the clock tree's root come first: they share the least clock path.
foreach k {3 11 0 1 2 4 5 6 8 9 10 12 13 14} {
  check "hop $k->[expr {$k + 1}]" [pins [expr {$k + 1}] chain_in] [expr {$k + 1}]
}
check "turn 7->8" [pins 8 chain_in] 8
check "entry ->0" [pins 0 chain_in] 0

# RETURN BUS
# Per column: lsu_in into the north tile, the crossing from north to south, and the south tile to lsu_out.
for {set c 0} {$c < 8} {incr c} {
  set north [expr {15 - $c}]
  check "lsu_in ->$north" [pins $north bus_in]
  check "bus $north->$c" [pins $c bus_in]
  check "bus $c->lsu_out" [pins $c bus_out]
}

# HOLD ARRIVAL ACROSS THE TILES
# For the worst hold path into each tile's chain inputs: its data arrival and the capture clock's arrival.
set data_times {}
set clock_times {}
foreach k [lsort -integer [dict keys $hold_arrivals]] {
  lassign [dict get $hold_arrivals $k] arrival clock
  lappend lines [format "hold into %-6s data %7s ps, capture clock %7s ps" "$k" [ps $arrival] [ps $clock]]
  lappend data_times $arrival
  lappend clock_times $clock
}
if {[llength $clock_times]} {
  lappend lines [format "hold spread      data %7s ps, capture clock %7s ps over %d tiles" \
    [ps [expr {[tcl::mathfunc::max {*}$data_times] - [tcl::mathfunc::min {*}$data_times]}]] \
    [ps [expr {[tcl::mathfunc::max {*}$clock_times] - [tcl::mathfunc::min {*}$clock_times]}]] [llength $clock_times]]
}

# REPORT
set title "flat_timing $mode $corner"
set report_name $::env(REPORTS_DIR)/flat_timing_${mode}_$corner.rpt
if {$case ne ""} {
  append title " with $case"
  set report_name $::env(REPORTS_DIR)/${case}_${mode}_$corner.rpt
}
set report [open $report_name w]
puts $report $title
foreach note $notes {
  puts $report "note: $note"
}
foreach line $lines {
  puts $report $line
}
close $report
puts [exec cat $report_name]

# VERDICT
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  puts "$title: FAIL ([llength $failures])"
  exit 1
}
puts "$title: PASS"
