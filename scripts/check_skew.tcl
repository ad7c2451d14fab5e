source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set level $::env(DESIGN_NAME)
set corner $::env(RTI_CORNER)
set clock core_clk
set skew_limit 100.0
set insertion_limit 595.0
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc ps {value} {
  return [format %.1f $value]
}

# ONE CORNER
# With several corners loaded, a clock's latency can mix them.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RTI_CHECK_DB)

# A test case may patch the database before the check.
set case ""
if {[info exists ::env(RTI_CASE)] && $::env(RTI_CASE) ne ""} {
  set case [file rootname [file tail $::env(RTI_CASE)]]
  source $::env(RTI_CASE)
}
set stem [file rootname [file tail $::env(RTI_CHECK_DB)]]
if {[string index $stem 0] < 4} {
  fail "$stem has no clock tree"
}

# CONSTRAINTS
# The tile is read as its timing view was written, without a driving cell on its clock port, so that its
# arrivals count from the pin that the top's tree drives.
if {$level eq "rti_tile"} {
  set ::env(RTI_TIMING_VIEW) 1
}
set ::clock_tree_built 1
read_sdc $::env(RTI_CHECK_SDC)
set_propagated_clock [all_clocks]

# NET NAMES
# A net named like an instance, as the port clock delays are, makes the SPEF reader take the net's inner nodes
# for pins of that instance, so the flow's own SPEF loses those clock nets. Such nets are renamed in this
# session, and a routed database is extracted again.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# PARASITICS
# A routed database is extracted, any other estimated from placement with clock wires as the tree builder
# estimated them. Every driver must then be annotated over its whole net.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string index $stem 0] >= 5} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/check_skew_$stem.spef
  read_spef $::env(RESULTS_DIR)/check_skew_$stem.spef
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation printed no count"
} elseif {$partial > 0} {
  fail "$partial drivers have parasitics on part of their net only"
}

# NOMINAL ARRIVALS
# The derates are removed, so that each arrival is the nominal one; on-chip variation is counted by the
# timing checks, not by the skew target.
unset_timing_derate

proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# REGISTERS
# Every register clock pin on the core clock; clock gates are not registers. At the top, each tile's clock
# pin stands for the tile's registers and is counted apart.
set groups {}
set tile_pins {}
set unclocked 0
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set time [arrival $pin]
  if {$time eq ""} {
    incr unclocked
    if {$unclocked <= 20} {
      fail "[get_full_name $pin] has no arrival of $clock"
    }
    continue
  }
  if {$master eq "rti_tile"} {
    continue
  }
  set group [expr {[string match fakeram* $master] ? "SRAM" : "flop"}]
  dict lappend groups $group $time
  if {![info exists earliest] || $time < [lindex $earliest 0]} {
    set earliest [list $time [get_full_name $pin]]
  }
  if {![info exists latest] || $time > [lindex $latest 0]} {
    set latest [list $time [get_full_name $pin]]
  }
}
if {$unclocked > 20} {
  fail "[expr {$unclocked - 20}] more register clock pins have no arrival"
}
if {![dict size $groups]} {
  fail "no register clock pin on $clock"
}

if {$level eq "rti_top"} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ne "rti_tile"} {
      continue
    }
    regexp {\[([0-9]+)\\?\]} [get_full_name $cell] -> k
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq $clock} {
        set time [arrival $pin]
        if {$time eq ""} {
          fail "[get_full_name $pin] has no arrival of $clock"
        } else {
          dict set tile_pins $k $time
        }
      }
    }
  }
  if {[dict size $tile_pins] != 16} {
    fail "[dict size $tile_pins] tile clock pins with an arrival, not 16"
  }

  # TILE INSERTION
  # Each tile's own registers, from the tile's report at this corner: arrival at a tile register is the top's
  # arrival at that tile's clock pin plus the tile's internal insertion from its pin.
  set tile_report $::env(RTI_TILE_SKEW)
  set internal ""
  if {![file readable $tile_report]} {
    fail "tile report $tile_report is missing"
  } else {
    set text [read [set channel [open $tile_report]]]
    close $channel
    if {![regexp -line "^corner $corner\$" $text] || ![regexp -line {^internal registers (\d+) min (\S+) max (\S+) mean (\S+)$} $text -> count low high mean]} {
      fail "tile report $tile_report has no internal insertion line for $corner"
    } else {
      set internal [list $count $low $high $mean]
      set tile_source [lindex [split $text \n] 0]
    }
  }
}

# FIGURES
set lines {}
set all_min ""
set all_max ""
set all_sum 0.0
set all_count 0

proc take {name count low high sum {extra ""}} {
  if {$::all_min eq "" || $low < $::all_min} {
    set ::all_min $low
  }
  if {$::all_max eq "" || $high > $::all_max} {
    set ::all_max $high
  }
  set ::all_sum [expr {$::all_sum + $sum}]
  incr ::all_count $count
  lappend ::lines [format "%-12s %6d registers  min %7s  max %7s  mean %7s  skew %6s ps%s" $name $count \
    [ps $low] [ps $high] [ps [expr {$sum / $count}]] [ps [expr {$high - $low}]] $extra]
}

dict for {group times} $groups {
  take $group [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [tcl::mathop::+ {*}$times]
}
if {[info exists earliest]} {
  lappend lines "earliest     [ps [lindex $earliest 0]] ps at [lindex $earliest 1]"
  lappend lines "latest       [ps [lindex $latest 0]] ps at [lindex $latest 1]"
}
if {$level eq "rti_top" && $internal ne ""} {
  lassign $internal count low high mean
  lappend lines [format "tile inside  %6d registers  min %7s  max %7s  mean %7s ps from the pin, by %s" $count \
    [ps $low] [ps $high] [ps $mean] $tile_source]
  foreach k [lsort -integer [dict keys $tile_pins]] {
    set pin_time [dict get $tile_pins $k]
    take "tile $k" $count [expr {$pin_time + $low}] [expr {$pin_time + $high}] [expr {$count * ($pin_time + $mean)}] \
      ", clock pin [ps $pin_time] ps"
  }
  set pin_times [dict values $tile_pins]
  lappend lines [format "tile pins    min %7s  max %7s ps, spread %s ps" [ps [tcl::mathfunc::min {*}$pin_times]] \
    [ps [tcl::mathfunc::max {*}$pin_times]] [ps [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]]]
}

set title "check_skew $level $stem $corner"
set report_name $::env(REPORTS_DIR)/check_skew_$corner.rpt
if {$case ne ""} {
  append title " with $case"
  set report_name $::env(REPORTS_DIR)/${case}_$corner.rpt
}
set report [open $report_name w]
puts $report $title
puts $report "corner $corner"
puts $report "parasitics $parasitics"
foreach line $lines {
  puts $report $line
}
if {$all_count} {
  set skew [expr {$all_max - $all_min}]
  set mean [expr {$all_sum / $all_count}]
  if {$level eq "rti_tile"} {
    puts $report [format "internal registers %d min %.2f max %.2f mean %.2f" $all_count $all_min $all_max $mean]
  }
  puts $report [format "insertion    %6d registers  min %7s  max %7s  mean %7s ps (limit %s)" $all_count \
    [ps $all_min] [ps $all_max] [ps $mean] [ps $insertion_limit]]
  puts $report [format "skew         %s ps (limit %s)" [ps $skew] [ps $skew_limit]]
  if {$skew > $skew_limit} {
    fail "skew [ps $skew] ps over $skew_limit ps"
  }
  if {$all_max > $insertion_limit} {
    fail "insertion delay [ps $all_max] ps over $insertion_limit ps"
  }
}
close $report
puts [exec cat $report_name]

# VERDICT
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "$title: FAIL ([llength $failures])"
  exit 1
}
puts "$title: PASS"
