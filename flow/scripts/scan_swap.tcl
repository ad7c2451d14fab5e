set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_en_port [$block findBTerm $::env(RTI_SCAN_EN)]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 901 "scan enable port $::env(RTI_SCAN_EN) not found"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block $::env(RTI_SCAN_EN)]
  $scan_en_port connect $scan_en
}

# FLOP SWAP
# The scan twin has no Liberty equivalence with DFFHQN (two more inputs), so each flop is rebuilt in place under
# its own name. SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      utl::error FLW 902 "[$inst getName] is a $master_name, which has no scan twin in this flow"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

# CONSTANT CLOCK GATES
# A unit synthesized on its own can gate its flops with an enable port that its user ties high (the shear
# divider's). Such a gate gates nothing, and a timer passes no clock edge through a gate held enabled, so its
# flops go back onto the ungated clock.
set removed_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [[$inst findITerm ENA] getNet]
  set tied ""
  foreach pin [$enable getITerms] {
    if {[$pin isOutputSignal]} {
      set tied [[[$pin getInst] getMaster] getName]
    }
  }
  if {[string match TIELO* $tied]} {
    utl::error FLW 904 "clock gate [$inst getName] has its enable tied low"
  }
  if {![string match TIEHI* $tied]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach pin [$gated getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $clock
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  incr removed_gates
}

# CLOCK GATE TEST ENABLES
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne "NULL"} {
    $enable disconnect
  }
  $enable connect $scan_en
  incr gates
}

# UNUSED TIES
# The clock gates' SE pins were the only loads of some tie cells.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

utl::info FLW 903 "scan swap: $swapped flops to SDFH, $gates clock gates with SE on [$scan_en getName], $removed_gates held-enabled gates removed"
