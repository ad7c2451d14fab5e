# CLOCK-PIN SLEW AT THE TOP
# Sign-off holds every register's clock pin to 60 ps of slew at TT. On routed run rti_top_v5 it found 14 pins
# over, up to 152.6 ps, nearly all on two leaf nets of the launcher's gated clock; with sign-off's SS parasitics
# the worst leaf net read 159.1 ps at its 7 sinks from a BUFx8 (a wire-bound slew reads about the same at SS and
# TT). A leaf net whose worst register clock pin is over cs_limit ps at SS gets a new buffer of its driver's kind
# at the middle of its register clock pins, which then drives them.
#
# A leaf net that also clocks an SRAM is split instead. The SRAM's clock pin takes 25 fF, so such a leaf is
# load-bound, and its registers near the SRAM stay on the SRAM's branch, which keeps their clock level with it.
# Register clock pins beyond cs_sram_reach um of every SRAM clock pin on the net move to a new buffer of the
# driver's kind at their middle. The SRAM's branch is then driven by a cs_sram_buffer: the driver itself is made
# one where it lies within cs_sram_reach um of the branch's middle, or else a new one goes at that middle. On the
# routed top of run rti_top_v8 four such leaves were over 55 ps at SS; the worst, the fabric clock's leaf to the
# vertex bank 0 SRAM, the fabric reset synchronizer and ten AHB read-data registers 28 um to the west, read
# 126.8 ps from a BUFx8 43 um north of the SRAM, and sign-off read 107.3 ps at TT at the synchronizer.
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
set cs_sram_reach 10.0
set cs_sram_buffer BUFx16f
set cs_block [ord::get_db_block]
set cs_units [$cs_block getDbUnitsPerMicron]
set cs_added 0
dict for {name entry} $cs_nets {
  lassign $entry slew net
  set driver ""
  set macros {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      lappend macros $iterm
    }
  }
  if {[llength $macros]} {
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 983 "clock slew: SRAM leaf $name has no buffer driving it"
    }
    set driver_master [[$driver getInst] getMaster]
    set strong_name [regsub {^BUFx[0-9a-z]+_} [$driver_master getName] ${cs_sram_buffer}_]
    if {[[ord::get_db] findMaster $strong_name] eq "NULL"} {
      utl::error FLW 984 "clock slew: no master $strong_name"
    }
    # The SRAM's branch: its clock pins and the register clock pins within reach of one of them.
    set near {}
    set far {}
    foreach pin [dict get $cs_pins $name] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
      set close 0
      foreach macro $macros {
        lassign [$macro getAvgXY] - mx my
        if {hypot($x - $mx, $y - $my) / $cs_units <= $cs_sram_reach} {
          set close 1
        }
      }
      if {$close} {
        lappend near $pin
      } else {
        lappend far $pin
      }
    }
    if {[llength $far]} {
      set sx 0.0
      set sy 0.0
      foreach pin $far {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set x [expr {$sx / [llength $far] / $cs_units}]
      set y [expr {$sy / [llength $far] / $cs_units}]
      insert_buffer -buffer_cell [$driver_master getName] -load_pins $far -location [list $x $y] \
        -buffer_name eco_clock_slew_$cs_added -net_name eco_clock_slew_${cs_added}_net
      set far_net [[sta::sta_to_db_pin [lindex $far 0]] getNet]
      dict set ::clock_slew_touched [$far_net getName] $far_net
      utl::info FLW 985 [format "clock slew: %s, %d register clock pins beyond %.0f um of its SRAM to a %s at (%.1f, %.1f)" \
        $name [llength $far] $cs_sram_reach [$driver_master getName] $x $y]
      incr cs_added
    }
    set sx 0.0
    set sy 0.0
    set branch {}
    foreach pin $near {
      lappend branch [sta::sta_to_db_pin $pin]
    }
    set branch [concat $branch $macros]
    foreach iterm $branch {
      lassign [$iterm getAvgXY] - x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {$sx / [llength $branch] / $cs_units}]
    set y [expr {$sy / [llength $branch] / $cs_units}]
    lassign [$driver getAvgXY] - dx dy
    if {hypot($dx / double($cs_units) - $x, $dy / double($cs_units) - $y) <= $cs_sram_reach} {
      replace_cell [[$driver getInst] getName] $strong_name
      utl::info FLW 986 [format "clock slew: %s, %.1f ps at SS, also clocks %s: its driver made a %s" $name $slew \
        [join [lmap m $macros {[$m getInst] getName}] ", "] $strong_name]
    } else {
      set loads $near
      foreach macro $macros {
        set macro_pin [get_pins -quiet "[[$macro getInst] getName]/[[$macro getMTerm] getName]"]
        if {[llength $macro_pin] != 1} {
          utl::error FLW 988 "clock slew: SRAM clock pin [[$macro getInst] getName]/[[$macro getMTerm] getName] not found"
        }
        lappend loads $macro_pin
      }
      insert_buffer -buffer_cell $strong_name -load_pins $loads -location [list $x $y] \
        -buffer_name eco_clock_slew_$cs_added -net_name eco_clock_slew_${cs_added}_net
      set branch_net [[lindex $macros 0] getNet]
      dict set ::clock_slew_touched [$branch_net getName] $branch_net
      utl::info FLW 987 [format "clock slew: %s, %.1f ps at SS, also clocks %s: a %s at (%.1f, %.1f) drives the SRAM and %d registers near it" \
        $name $slew [join [lmap m $macros {[$m getInst] getName}] ", "] $strong_name $x $y [llength $near]]
      incr cs_added
    }
    dict set ::clock_slew_touched $name $net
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
