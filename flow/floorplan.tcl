# CORE OUTLINE
# The core is a 1.6:1 rectangle sized for the target utilisation of the synthesized cells and
# macros, unless CORE_SIZE freezes it. Width and height snap to 0.432 and 2.16 um, which keeps
# sites, rows and the M4 and M5 tracks aligned with the die origin.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

set step_x 0.432
set step_y 2.16
if {$::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
  puts "Core outline frozen at $core_width x $core_height um"
} else {
  set core_area [expr {$cell_area / ($::env(TARGET_UTILIZATION) / 100.0)}]
  set core_height [expr {ceil(sqrt($core_area / $::env(CORE_ASPECT)) / $step_y) * $step_y}]
  set core_width [expr {round($core_height * $::env(CORE_ASPECT) / $step_x) * $step_x}]
  puts [format "Core outline %.3f x %.3f um from %.1f um2 of cells and macros" $core_width $core_height $cell_area]
}

set margin $::env(CORE_MARGIN)
set core_right [format %.3f [expr {$margin + $core_width}]]
set core_top [format %.3f [expr {$margin + $core_height}]]
set ::env(CORE_AREA) [list $margin $margin $core_right $core_top]
set ::env(DIE_AREA) [list 0 0 [format %.3f [expr {$core_right + $margin}]] [format %.3f [expr {$core_top + $margin}]]]
puts [format "Utilisation of the core %.1f%%" [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
