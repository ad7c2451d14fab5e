# CLOCK EDITS FOR THE ECO, AT SS ALONE
# Run rti_tile_v8 moved port-register leaves in its ECO (port_window.tcl): it hung late leaves on earlier nets of
# the tree and put a delay cell ahead of early leaves. Each move changed the pins of a branch net of the clock
# tree, and the ECO's global route then gave that net a new tree: clknet_3_5_0__06432_ reached its far loads
# round a loop through x = 45 um, its wire delay to port_window_delay_11 rose from 23 to 36.8 ps and the slew there
# from 19 to 111 ps at FF. Sign-off then read hold -23.4 ps at FF on the registers behind the delayed leaves, and
# port registers 58.6 ps after the mean at SS, where the routed tile before the ECO read 44.4 ps at most on the
# same reading of sign-off's parasitics. The ECO had also judged the window on its own extraction, whose mean was
# 207.4 ps against sign-off's 259.8 ps.
#
# So the clock edits are chosen here on sign-off's SS parasitics of the routed database, read with the SDC after
# them as sign-off reads them, and no edit changes the pins of a net of the tree that stays routed:
# - A register clock pin whose slew at SS is over RTI_ECO_CLOCK_SLEW_PS has its driver, a buffer, taken one size
#   up (at_vertex_2's driver port_clock_delay_473, a BUFx2 driving 8 registers, gave 65.1 ps at TT against the
#   limit of 60 ps before the ECO of run rti_tile_v8). The driver's two nets are routed again; both are local.
# - An early port-register leaf, whose earliest port register is more than RTI_ECO_PORT_WINDOW_PS before the mean
#   at SS, gets the slower threshold voltage of the same cell (SL, then L, then R): the footprint and pins stay,
#   so no wire changes. The first flavour that brings its earliest port register inside is taken, if its latest
#   stays inside too; otherwise the slowest flavour that keeps its latest inside.
# - A late port register, more than RTI_ECO_PORT_WINDOW_PS after the mean at SS, is taken earlier by one link
#   of the port-register delay chain above it (tile_cts.tcl builds those chains of BUFx2 cells between a leaf and
#   its output port registers): the link nearest the register whose input and output nets are both a single
#   hop is taken out, which changes only those two short nets, if every port register under it stays inside.
#   On the routed tile of run rti_tile_v8, 73 port registers lay beyond 41 ps, up to 47.5 ps, all of them
#   output port registers behind four or more such links.
# The edits are written to RTI_ECO_CLOCK_LIST, one 'instance master' a line; tile_eco_hold.tcl takes its hold list
# with them in place, and tile_eco.tcl makes them.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(RTI_FLOW)/tile_clock_edits.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set spef $::env(RTI_ECO_SPEF_DIR)/SS.spef
if {![file exists $spef]} {
  utl::error FLW 932 "eco: no parasitics at $spef"
}
# The SPEF names its hierarchy divider; net names that hold a '/' are only found with it set.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(RTI_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set edits {}

# CLOCK-PIN SLEW
set sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f}
set limit $::env(RTI_ECO_CLOCK_SLEW_PS)
for {set round 0} {$round < 4} {incr round} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew <= $limit} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    set driver ""
    foreach iterm [[$db_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 933 "eco: no driver for [get_full_name $pin] ([format %.1f $slew] ps at SS)"
    }
    dict set drivers [$driver getName] [format %.1f $slew]
  }
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {name slew} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(SL|L|R)$} $master - size vt] || [lsearch $sizes $size] < 0 || \
          [lsearch $sizes $size] == [llength $sizes] - 1} {
      utl::error FLW 934 "eco: clock driver $name ($master) at $slew ps has no larger size here"
    }
    set new [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]_ASAP7_75t_$vt
    replace_cell $name $new
    dict set edits $name $new
    utl::info FLW 935 "eco: clock driver $name from $master to $new, a register clock pin at $slew ps at SS"
  }
}
set worst 0
foreach pin [all_registers -clock_pins] {
  set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
}
utl::info FLW 936 [format "eco: worst register clock-pin slew %.1f ps at SS after the resizes (limit here %.1f ps)" \
  $worst $limit]

# PORT WINDOW, EARLY LEAVES
set pw_target $::env(RTI_ECO_PORT_WINDOW_PS)
set pw_rounds 0
set pw_estimate 0
set pw_minimal 1
source $::env(RTI_FLOW)/port_window.tcl
set ::eco_core $pw_core
set ::eco_ports $pw_ports
set leaves {}
dict for {name pin} $pw_ports {
  set leaf [lindex [pw_clock_path [[$block findInst $name] findITerm CLK]] 0 0]
  dict lappend leaves [$leaf getName] $name
}
proc eco_leaf_window {names} {
  lassign [pw_window $::eco_core [dict filter $::eco_ports script {k v} {expr {$k in $names}}]] mean lateness
  set values [dict values $lateness]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set flavours {SL L R}
set swapped 0
dict for {leaf_name names} $leaves {
  lassign [eco_leaf_window $names] low high
  if {$low >= -$pw_target} {
    continue
  }
  set inst [$block findInst $leaf_name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master - cell vt]} {
    utl::error FLW 937 "eco: early leaf $leaf_name ($master) has no threshold-voltage flavour"
  }
  set chosen $master
  set result [list $low $high]
  foreach flavour [lrange $flavours [expr {[lsearch $flavours $vt] + 1}] end] {
    replace_cell $leaf_name ${cell}_ASAP7_75t_$flavour
    lassign [eco_leaf_window $names] try_low try_high
    if {$try_high > $pw_target} {
      break
    }
    set chosen ${cell}_ASAP7_75t_$flavour
    set result [list $try_low $try_high]
    if {$try_low >= -$pw_target} {
      break
    }
  }
  replace_cell $leaf_name $chosen
  if {$chosen eq $master} {
    utl::info FLW 938 [format "eco: early leaf %s (%d port registers, %.1f to %.1f ps) left as %s" $leaf_name \
      [llength $names] $low $high $master]
    continue
  }
  dict set edits $leaf_name $chosen
  incr swapped
  utl::info FLW 939 [format "eco: early leaf %s (%d port registers) from %s to %s: %.1f to %.1f ps, now %.1f to %.1f ps" \
    $leaf_name [llength $names] $master $chosen $low $high {*}$result]
}

# PORT WINDOW, LATE REGISTERS
set bypassed 0
for {set round 0} {$round < 3} {incr round} {
  lassign [pw_window $::eco_core $::eco_ports] mean lateness
  set paths {}
  dict for {name pin} $::eco_ports {
    dict set paths $name [lmap entry [pw_clock_path [[$block findInst $name] findITerm CLK]] {[lindex $entry 0] getName}]
  }
  set links {}
  dict for {name value} $lateness {
    if {$value <= $pw_target} {
      continue
    }
    foreach inst_name [dict get $paths $name] {
      if {[eco_chain_link [$block findInst $inst_name]] ne ""} {
        dict set links $inst_name 1
        break
      }
    }
  }
  set taken 0
  foreach link [dict keys $links] {
    set under {}
    dict for {name path} $paths {
      if {$link in $path} {
        lappend under [dict get $lateness $name]
      }
    }
    set delay [expr {[get_property [get_pins $link/Y] arrival_max_rise] - [get_property [get_pins $link/A] arrival_max_rise]}]
    set low [tcl::mathfunc::min {*}$under]
    set high [tcl::mathfunc::max {*}$under]
    if {$low - $delay < -$pw_target} {
      utl::info FLW 947 [format "eco: %s (%d port registers, %.1f to %.1f ps) kept, %.1f ps out would take the earliest\
        beyond" $link [llength $under] $low $high $delay]
      continue
    }
    eco_bypass $block $link
    dict set edits $link bypass
    incr bypassed
    incr taken
    utl::info FLW 948 [format "eco: delay-chain link %s (%.1f ps) taken out above %d port registers at %.1f to %.1f ps" \
      $link $delay [llength $under] $low $high]
  }
  if {$taken == 0} {
    break
  }
}

lassign [pw_window $::eco_core $::eco_ports] mean lateness
set values [dict values $lateness]
set over 0
foreach value $values {
  if {abs($value) > $pw_target} {
    incr over
  }
}
utl::info FLW 940 [format "eco: port window after %d leaf flavours and %d delay-chain links out, %.1f to %.1f ps of the\
  mean %.1f ps at SS; %d of %d beyond %.1f ps" $swapped $bypassed [tcl::mathfunc::min {*}$values] \
  [tcl::mathfunc::max {*}$values] $mean $over [llength $values] $pw_target]
set skew_low 1e9
set skew_high -1e9
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set skew_low [expr {min($skew_low, $arrival)}]
  set skew_high [expr {max($skew_high, $arrival)}]
}
utl::info FLW 949 [format "eco: register clock arrivals %.1f to %.1f ps at SS (%.1f ps apart)" $skew_low $skew_high \
  [expr {$skew_high - $skew_low}]]

set file [open $::env(RTI_ECO_CLOCK_LIST) w]
dict for {name master} $edits {
  puts $file "$name $master"
}
close $file
utl::info FLW 941 "eco: [dict size $edits] clock edits written to $::env(RTI_ECO_CLOCK_LIST)"
