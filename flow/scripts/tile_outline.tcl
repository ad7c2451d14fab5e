# TILE OUTLINE
# The core takes the synthesized area times 1.07 for scan flops and 1.2 for repair, at 58% utilization, with
# its height 1.25 times its width. The die adds 1.08 um margins for the edge pins, and is then rounded up to a
# width of 0.048 n + 0.024 um and a height on the 0.192 um grid. Once the outline is frozen, RTI_DIE_AREA gives
# it and the synthesized area is only reported.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# The scan swap is already done here, so each scan flop counts as the plain flop it replaced.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^SDFHx([123])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set master [$db findMaster DFFHQNx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}

set margin 1.080
set core_area [expr {$area * 1.07 * 1.2 / 0.58}]
set core_width [expr {sqrt($core_area / 1.25)}]
set n [expr {int(ceil(($core_width + 2 * $margin - 0.024) / 0.048))}]
set width [expr {0.048 * $n + 0.024}]
set height [expr {0.192 * ceil((1.25 * $core_width + 2 * $margin) / 0.192)}]
utl::info FLW 931 [format "tile: synthesized area %.1f um2, core %.1f um2, outline %.3f x %.3f um" $area $core_area $width $height]

if {[info exists ::env(RTI_DIE_AREA)] && $::env(RTI_DIE_AREA) ne ""} {
  lassign $::env(RTI_DIE_AREA) - - width height
  utl::info FLW 932 "tile: frozen outline $width x $height um"
}
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
