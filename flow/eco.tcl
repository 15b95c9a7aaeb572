source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# EXTRACTED PARASITICS
# From flow/eco_extract.tcl, on the same routed wires. They are read ahead of the constraints, whose
# port budgets count from the register nearest the mean clock arrival on the wires loaded when they
# are read: read the other way round, on the eighth pass, the register came from unloaded nets, the
# budgets were 8.7 ps looser than sign-off's, and the ECO stopped at -8.4 ps where sign-off read
# -17.1 ps. A load that the constraints set is timed on the wires after the SPEF is read again.
proc read_extracted {} {
  read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco.spef
  read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco.spef
}
read_extracted

# CONSTRAINTS
# The functional constraints with the routed tree's port budgets
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/final_pre.tcl
read_extracted

proc report_state {title} {
  puts "ECO $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
report_state "before the swaps"

# THRESHOLD VOLTAGE SWAPS
# Cells on failing setup paths move from LVT to SLVT. The two flavours share their layout, so the
# routed wires stay as they are and the extracted parasitics stay valid. New buffers or moved
# cells would need the detailed router again: on this design an ECO route of a few thousand
# nets ran as long as the first routing and left over a million markers, so the routed database
# takes swaps only. Slew, capacitance and hold are repaired on the global routes ahead of it.
# The swaps stop at the specification's SLVT share, less a margin for the tree's buffers. Paths
# within a few ps of the limit are swapped too: the ninth pass left the ECO at +0.1 ps, which any
# change in the routes ahead of it can turn into a miss.
set slvt_limit 0.26
set setup_margin 3.0
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

# LVT cells to their SLVT twins, up to the share limit
proc swap_to_slvt {candidates} {
  global slvt cells slvt_limit
  set done 0
  dict for {cell faster} $candidates {
    if {double($slvt + 1) / $cells > $slvt_limit} break
    if {[get_lib_cells -quiet */$faster] eq ""} continue
    replace_cell $cell $faster
    incr slvt
    incr done
  }
  return $done
}

# Cells of one flavour that drive a pin of the path, each with that pin. The path is read for
# names only: a timing query while paths are held can update the timing under them and leave them
# stale, and openroad then crashes on the next path.
proc path_drivers {path flavour} {
  set drivers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {![string match *_ASAP7_75t_$flavour [get_property $cell ref_name]]} continue
    if {![dict exists $drivers [get_full_name $cell]]} {
      dict set drivers [get_full_name $cell] [get_full_name $pin]
    }
  }
  return $drivers
}

proc twin {cell flavour} {
  regsub {_[A-Z]+$} [get_property [get_cells $cell] ref_name] "_$flavour"
}

set swapped 0
for {set round 0} {$round < 8} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach cell [dict keys [path_drivers $path L]] {
      dict set candidates $cell [twin $cell SL]
    }

    # The capture register too, for its shorter setup time
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell eq ""} continue
    set name [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_L $name]} {
      dict set candidates [get_full_name $cell] [regsub {_L$} $name {_SL}]
    }
  }
  set done [swap_to_slvt $candidates]
  incr swapped $done
  puts [format "Swap round %d: %d cells to SLVT, SLVT share %.1f%%" $round $done \
    [expr {100.0 * $slvt / $cells}]]
  if {$done == 0} break
}
puts "ECO: $swapped cells swapped to SLVT"
report_state "after the swaps"

# SLEW SWAPS
# Some routed wires come out longer than their global routes, and in the fifth full pass 35 pins
# ended over the library's slew limit at SS although none was over on the global routes. The
# drivers of such pins move to SLVT too, which drives the same wire harder on the same layout.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[string match *VIOLATED* $line]} { lappend pins [lindex $line 0] }
  }
  return [lsort -unique $pins]
}
set violators [slew_violators]
set drivers {}
foreach name $violators {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_L $master]} { dict set drivers [get_full_name $cell] [regsub {_L$} $master {_SL}] }
  }
}
set slew_swapped [swap_to_slvt $drivers]
puts "ECO: [llength $violators] pins over the slew limit, $slew_swapped drivers swapped to SLVT,\
  [llength [slew_violators]] pins over after"
report_state "after the slew swaps"

# HOLD SWAPS
# The swaps above speed paths up, and the ECO adds no hold buffers, so what misses hold at FF is
# met by swaps too. On the ninth pass one read address of a predictor register file missed by
# 0.3 ps through three hold buffers, all LVT already, while the register file's own clock buffer
# was LVT. Where an endpoint's clock pin is driven by a leaf buffer, that buffer and then the buffers
# above it move to SLVT one at a time, until the endpoint meets the margin, and the capture edge
# comes earlier. Otherwise SLVT cells on the data path go back to LVT where their own setup slack
# allows. A swap is undone where it leaves setup failing,
# or worse than before, or lowers the worst hold slack.
set hold_margin 2.0
set hold_setup_margin 20.0

# A leaf buffer of a few registers, or of the register file alone, that clocks the endpoint, and
# the buffers above it on the capture clock path up to the first cell that is not a buffer, else the
# SLVT drivers on the data path. On the eleventh pass a scan input missed by 3.0 ps behind two LVT
# hold buffers, with a leaf buffer of five registers. On the twelfth pass the same input missed
# by 7.3 ps, launched through a clock gate 55 ps ahead of its capture edge: its leaf buffer in SLVT
# gave 2.8 ps, and each of the three buffers above it 1.4 to 1.8 ps more (probe on the final
# database at FF alone), while the data path, two hold buffers and the launch flop, was all LVT.
set hold_leaf_loads 12
set hold_clock_levels 5
proc clock_buffers {clock_pin} {
  set buffers {}
  set pin $clock_pin
  for {set level 0} {$level < $::hold_clock_levels} {incr level} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set input [get_pins -quiet -of_objects $cell -filter "direction==input"]
    if {![string match BUF* [get_property $cell ref_name]] || [llength $input] != 1} break
    if {$level == 0} {
      # The leaf drives only the endpoint's own pins and register clocks
      set owner [get_cells -of_objects $clock_pin]
      set loads [get_pins -of_objects $net -filter "direction==input"]
      if {[llength $loads] > $::hold_leaf_loads} break
      foreach load $loads {
        set own [expr {[get_full_name [get_cells -of_objects $load]] eq [get_full_name $owner]}]
        if {!$own && ![get_property $load is_register_clock]} { return {} }
      }
    }
    if {[string match *_ASAP7_75t_L [get_property $cell ref_name]]} {
      dict set buffers [get_full_name $cell] [get_full_name $driver]
    }
    set pin $input
  }
  return $buffers
}
proc hold_candidates {path} {
  set buffers {}
  set owner [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$owner ne ""} {
    foreach clock_pin [get_pins -quiet -of_objects $owner -filter "is_register_clock==1"] {
      set buffers [dict merge $buffers [clock_buffers $clock_pin]]
    }
  }
  if {[dict size $buffers] > 0} { return [list clock $buffers] }
  return [list data [path_drivers $path SL]]
}

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_swapped 0
for {set round 0} {$round < 4} {incr round} {

  # The paths are read in full before the first swap, which leaves them stale
  set hold_plan {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend hold_plan [get_full_name [get_property $path endpoint]] [get_property $path slack] \
      [hold_candidates $path]
  }

  set done 0
  foreach {endpoint slack candidates} $hold_plan {
    lassign $candidates kind drivers
    set swaps {}
    dict for {cell pin} $drivers {
      if {$kind eq "clock"} {
        dict set swaps $cell [twin $cell SL]
      } elseif {[get_property [get_pins $pin] slack_max] >= $hold_setup_margin} {
        dict set swaps $cell [twin $cell L]
      }
    }
    dict for {cell replacement} $swaps {
      set end_pin [get_pins -quiet $endpoint]
      if {$end_pin ne "" && [get_property $end_pin slack_min] >= $::hold_margin} break
      set original [get_property [get_cells $cell] ref_name]
      if {$original eq $replacement} continue
      if {[string match *_SL $replacement] && double($slvt + 1) / $cells > $slvt_limit} continue
      set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
      replace_cell $cell $replacement
      set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
      if {$setup_after < min($setup_before, 0.0) || $hold_after < $hold_worst} {
        replace_cell $cell $original
        continue
      }
      if {[string match *_SL $replacement]} { incr slvt } else { incr slvt -1 }
      incr done
      puts [format "Hold swap %s %s -> %s for %s at %.1f ps" $cell $original $replacement $endpoint $slack]
    }
  }
  incr hold_swapped $done
  if {$done == 0} break
}
puts "ECO: $hold_swapped cells swapped for hold"
report_state "after the hold swaps"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
