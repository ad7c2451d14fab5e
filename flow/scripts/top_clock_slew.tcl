# CLOCK-PIN SLEW AT THE TOP
# Sign-off holds every register's clock pin to 60 ps of slew at TT. On routed run rti_top_v5 it found 14 pins
# over, up to 152.6 ps, nearly all on two leaf nets of the launcher's gated clock; with sign-off's SS parasitics
# the worst leaf net read 159.1 ps at its 7 sinks from a BUFx8 (a wire-bound slew reads about the same at SS and
# TT). A leaf net whose worst register clock pin is over cs_limit ps at SS gets a new buffer of its driver's kind
# at the middle of its register clock pins, which then drives them; a leaf net that also clocks an SRAM is left.
#
# Needs: a loaded, timed design with propagated clocks, and cs_limit (ps) from the caller. Sets
# ::clock_slew_touched (net name -> net) to the nets whose pins changed.
set ::clock_slew_touched {}
set cs_nets {}
set cs_pins {}
foreach pin [all_registers -clock_pins] {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL" || [[[$db_pin getInst] getMaster] getType] eq "BLOCK"} {
    continue
  }
  set net [$db_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [$net getName]
  dict lappend cs_pins $name $pin
  set slew [get_property $pin slew_max_rise]
  if {$slew ne "" && $slew > $cs_limit && (![dict exists $cs_nets $name] || [lindex [dict get $cs_nets $name] 0] < $slew)} {
    dict set cs_nets $name [list $slew $net]
  }
}
set cs_block [ord::get_db_block]
set cs_units [$cs_block getDbUnitsPerMicron]
set cs_added 0
dict for {name entry} $cs_nets {
  lassign $entry slew net
  set driver ""
  set macro ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set macro [[$iterm getInst] getName]
    }
  }
  # A leaf that clocks an SRAM was placed for it (top_cts.tcl), and its registers stay with it.
  if {$macro ne ""} {
    utl::info FLW 959 [format "clock slew: %s, %.1f ps, also clocks %s; left" $name $slew $macro]
    continue
  }
  # The register clock pins on the net move to the new buffer; any other load stays.
  set loads [dict get $cs_pins $name]
  set sx 0.0
  set sy 0.0
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  if {$driver eq "" || [llength $loads] == 0} {
    utl::error FLW 955 "clock slew: net $name has no driver or no loads"
  }
  set master [[$driver getInst] getMaster]
  if {![string match BUF* [$master getName]]} {
    utl::info FLW 956 [format "clock slew: %s, %.1f ps, driven by %s, which is not a buffer; left" $name $slew \
      [$master getName]]
    continue
  }
  set x [expr {$sx / [llength $loads] / $cs_units}]
  set y [expr {$sy / [llength $loads] / $cs_units}]
  insert_buffer -buffer_cell [$master getName] -load_pins $loads -location [list $x $y] \
    -buffer_name eco_clock_slew_$cs_added -net_name eco_clock_slew_${cs_added}_net
  dict set ::clock_slew_touched $name $net
  set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
  dict set ::clock_slew_touched [$new_net getName] $new_net
  utl::info FLW 957 [format "clock slew: %s, %.1f ps at SS over %d sinks, a %s at (%.1f, %.1f) drives them" $name \
    $slew [llength $loads] [$master getName] $x $y]
  incr cs_added
}
utl::info FLW 958 "clock slew: $cs_added leaf nets over $cs_limit ps at SS buffered at their sinks"
