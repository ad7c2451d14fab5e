# CLOCK EDITS OF THE TILE'S ECO
# Shared by tile_eco_window.tcl, which chooses them, tile_eco_hold.tcl and tile_eco.tcl, which make them again.
# An edit is a line 'instance master' (a threshold-voltage flavour or a size of the same cell) or 'instance bypass'
# (a link of a port-register delay chain taken out: its one load is hung on its input net).

# A link of a delay chain of port_clock_delay buffers: a buffer whose input net has no other load and whose output
# net has one load, a buffer. Taking it out changes only those two short nets.
proc eco_chain_link {inst} {
  if {![string match port_clock_delay_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$in_net getITerms]] != 2 || \
        [llength [$out_net getITerms]] != 2 || [llength [$out_net getBTerms]] != 0} {
    return ""
  }
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        return $iterm
      }
    }
  }
  return ""
}

proc eco_bypass {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 945 "eco: no instance $name to take out of its delay chain"
  }
  set load [eco_chain_link $inst]
  if {$load eq ""} {
    utl::error FLW 946 "eco: $name is not a link of a delay chain"
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  $load connect $in_net
  return $in_net
}

# Reads the edits; returns a list of {instance master-or-bypass}.
proc eco_read_clock_edits {block path} {
  set file [open $path]
  set edits {}
  foreach line [split [string trim [read $file]] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 2 || [$block findInst [lindex $line 0]] eq "NULL"} {
      utl::error FLW 942 "eco: unreadable line in the clock edits: $line"
    }
    lappend edits $line
  }
  close $file
  return $edits
}

# Whether an edit keeps the instance's footprint and pins: a threshold-voltage flavour of the same cell.
proc eco_is_flavour {block edit} {
  lassign $edit name master
  if {$master eq "bypass"} {
    return 0
  }
  regsub {_ASAP7_75t_(SL|L|R)$} [[[$block findInst $name] getMaster] getName] {} old_cell
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} new_cell
  return [expr {$old_cell eq $new_cell}]
}

# Makes one edit; returns the nets whose pins changed.
proc eco_make_clock_edit {block edit} {
  lassign $edit name master
  if {$master eq "bypass"} {
    return [list [eco_bypass $block $name]]
  }
  replace_cell $name $master
  return {}
}
