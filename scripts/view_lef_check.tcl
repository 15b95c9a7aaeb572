if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(VIEWS_ODB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]

# RESERVED TRACKS
# Every fourth M6 and M7 track inside the core, counted from the first track of the die as the flow
# reserves them. A shape closer than the minimum spacing to a wire on such a track blocks it.
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set horizontal($name) 1
    set tracks [$grid getGridY]
    lassign [list [$core yMin] [$core yMax]] low high
    set length($name) [list [$die xMin] [$die xMax]]
  } else {
    set horizontal($name) 0
    set tracks [$grid getGridX]
    lassign [list [$core xMin] [$core xMax]] low high
    set length($name) [list [$die yMin] [$die yMax]]
  }
  set reserved($name) {}
  for {set i 0} {$i < [llength $tracks]} {incr i 4} {
    set track [lindex $tracks $i]
    if {$track >= $low && $track <= $high} {
      lappend reserved($name) $track
    }
  }
  set half($name) [expr {[$layer getWidth] / 2}]
  set clearance($name) [expr {$half($name) + [$layer getSpacing]}]
  if {![llength $reserved($name)]} {
    error "No reserved $name track found in the core"
  }
}

# ABSTRACT SHAPES
set lef $::env(VIEWS_LEF)
set file [open $lef]
set macro ""
set section ""
set layer ""
set obstruction_rects [dict create]
set pin_layers [dict create]
set blocked [dict create]
set unchecked {}
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$macro eq ""} {
    if {$keyword eq "MACRO"} {
      set macro [lindex $words 1]
    }
    continue
  }
  switch -- $keyword {
    PIN {
      set section [lindex $words 1]
      set layer ""
    }
    OBS {
      set section OBS
      set layer ""
    }
    END {
      if {[lindex $words 1] eq $macro} {
        break
      }
      if {$section eq "OBS" || [lindex $words 1] eq $section} {
        set section ""
      }
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$section eq ""} continue
      if {$section eq "OBS"} {
        dict incr obstruction_rects $layer
      } elseif {![dict exists $pin_layers $section] || $layer ni [dict get $pin_layers $section]} {
        dict lappend pin_layers $section $layer
      }
      if {![info exists reserved($layer)]} continue
      set numbers [lrange [lsearch -all -inline -regexp $words {^-?[0-9.]+$}] end-3 end]
      lassign [lmap value $numbers {expr {round($value * $micron)}}] x1 y1 x2 y2
      if {$horizontal($layer)} {
        lassign [list $y1 $y2 $x1 $x2] across_low across_high along_low along_high
      } else {
        lassign [list $x1 $x2 $y1 $y2] across_low across_high along_low along_high
      }
      lassign $length($layer) start end
      if {$along_high <= $start || $along_low >= $end} continue
      set first [lsearch -integer -sorted -bisect $reserved($layer) [expr {$across_low - $clearance($layer)}]]
      set last [lsearch -integer -sorted -bisect $reserved($layer) [expr {$across_high + $clearance($layer) - 1}]]
      for {set index [expr {$first + 1}]} {$index <= $last} {incr index} {
        set track [lindex $reserved($layer) $index]
        if {$track - $half($layer) < $across_high && $track + $half($layer) > $across_low} {
          set how over
        } else {
          set how near
        }
        dict lappend blocked "$layer [expr {double($track) / $micron}]" "$section $how [lrange $numbers 0 3]"
      }
    }
    POLYGON -
    VIA {
      if {$section ne "" && ($keyword eq "VIA" || [info exists reserved($layer)])} {
        lappend unchecked "$section $keyword: [string trim $line]"
      }
    }
  }
}
close $file

if {$macro ne [$block getName]} {
  error "$lef holds no macro [$block getName]"
}

# PINS ON THEIR LAYERS
set pin_errors {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_layer [[$box getTechLayer] getName]
      if {$pin_layer ni $layers} {
        lappend layers $pin_layer
      }
    }
  }
  if {![dict exists $pin_layers $name]} {
    lappend pin_errors "$name missing"
  } elseif {[lsort [dict get $pin_layers $name]] ne [lsort $layers]} {
    lappend pin_errors "$name on [dict get $pin_layers $name], placed on $layers"
  }
}

# REPORT
set missing {}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set count [expr {[dict exists $obstruction_rects $name] ? [dict get $obstruction_rects $name] : 0}]
  puts [format "OBS %-3s %8d rectangles" $name $count]
  if {$count == 0 && $name ni {M8 M9}} {
    lappend missing $name
  }
}
puts "Reserved tracks: [llength $reserved(M6)] on M6, [llength $reserved(M7)] on M7"
puts "Reserved tracks blocked: [dict size $blocked]"
puts "Shapes left unchecked: [llength $unchecked]"
puts "Pins: [dict size $pin_layers] in the abstract, [llength [$block getBTerms]] ports, [llength $pin_errors] wrong or missing"
set shown 0
dict for {track shapes} $blocked {
  if {[incr shown] > 10} break
  puts "  $track: [lindex $shapes 0]"
}
foreach item [lrange [concat $unchecked $pin_errors] 0 9] {
  puts "  $item"
}

set failures {}
if {[llength $missing]} {
  lappend failures "no obstruction on [join $missing {, }]"
}
if {[dict size $blocked]} {
  lappend failures "[dict size $blocked] reserved tracks blocked"
}
if {[llength $unchecked]} {
  lappend failures "[llength $unchecked] shapes could not be checked"
}
if {[llength $pin_errors]} {
  lappend failures "[llength $pin_errors] pins wrong or missing"
}
if {[llength $failures]} {
  error "Abstract $lef fails: [join $failures {; }]"
}
puts "Abstract $lef keeps every reserved track open"
