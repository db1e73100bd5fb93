# kit-update ECO on the frozen routed database: banned cells replaced in place, timing
# repaired by sizing under the raised wire capacitance, only the changed cells legalized
# and only their nets routed again
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/eco_steps.tcl
set eco_stage kit_update

set start_db [database_from FLOW_ECO_START build/pnr/11_eco.odb]
need_update_kit kit-update
# the frozen flow's hold margin would pad every end again; the ECO aims only past zero
set eco_hold_margin 1

open_routed $start_db
set block [ord::get_db_block]

# start state, timed with the update's extraction rules
extract_and_read
report_stage_slack "start, raised capacitance"
set start_cells [placed_cells]

# banned cells and their equivalents
# A majority gate is AB + BC + AC, which AO222 forms with each input on two pins.
proc replacement_of {master_name} {
  if {[regexp {^MAJx[0-9]+_ASAP7_75t_(\w+)$} $master_name -> flavour]} {
    return [list AO222x2_ASAP7_75t_$flavour {A1 A A2 B B1 B B2 C C1 A C2 C Y Y}]
  }
  return ""
}

set banned [banned_insts]
puts "kit_update: [llength $banned] banned cells"

start_edit

set replaced {}
foreach inst $banned {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  lassign [replacement_of $master_name] new_master_name pin_map
  if {$new_master_name eq ""} {
    error "no replacement for $master_name ($name)"
  }
  set new_master [[ord::get_db] findMaster $new_master_name]
  if {$new_master eq "NULL"} {
    error "no cell $new_master_name"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set new_inst [odb::dbInst_create $block $new_master $name]
  foreach {new_pin old_pin} $pin_map {
    if {![dict exists $nets $old_pin]} {
      error "$name has no net on $old_pin"
    }
    [$new_inst findITerm $new_pin] connect [dict get $nets $old_pin]
  }
  $new_inst setOrient $orient
  $new_inst setLocation $x $y
  $new_inst setPlacementStatus PLACED
  lappend replaced $name
  puts "kit_update: $name $master_name -> $new_master_name"
}
global_connect

# timing under the update, repaired in place: sizing first, then every other move but
# cell moves, then hold
extract_and_read
report_stage_slack "banned cells replaced"
repair_timing_in_place -setup -sequence size -setup_margin $setup_margin
report_stage_slack "after sizing"
repair_timing_in_place -setup -setup_margin $setup_margin
report_stage_slack "after setup repair"
repair_hold_in_place $eco_hold_margin
report_stage_slack "after hold repair"

# changed cells: new, replaced or resized; every other cell is held where it stands
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    dict set changed $name new
  } elseif {$name in $replaced} {
    dict set changed $name replaced
  } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name resized
  }
}
# Sizing makes room by shifting the neighbours of a grown cell, so every cell that the ECO
# did not change goes back to its start place and is held there, and the changed cells
# are legalized around them.
set held {}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed $name] || ![dict exists $start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [dict get $start_cells $name] master_name location is_macro orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr restored
  }
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
puts "kit_update: $restored unchanged cells put back in their start places"
legalize_around $held

# movement against the start, macros apart
set moved {}
foreach {name entry} $start_cells {
  lassign $entry master_name location is_macro orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is gone from the database"
  }
  if {[$inst getLocation] ne $location} {
    if {$is_macro} {
      error "macro $name moved"
    }
    lappend moved $name
  }
}
set strays [lmap name $moved {expr {[dict exists $changed $name] ? [continue] : $name}}]
if {[llength $strays] > 0} {
  error "cells that the ECO did not change have moved: [lrange $strays 0 9]"
}
set counts {}
dict for {name kind} $changed {
  dict incr counts $kind
}
puts "kit_update: changed cells $counts"
check_moved_share $moved [standard_cell_count $start_cells]

# nets of the changed and moved cells routed again
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed $name] || $name in $moved} {
    foreach net [signal_nets $inst] {
      dict set touched_nets [$net getName] $net
    }
  }
}
puts "kit_update: [dict size $touched_nets] nets to route again"
route_again $touched_nets 10_kit_update_drc.rpt

puts "kit_update: [refill_and_check 10_kit_update_drc_check.rpt] routing violations"

set left [lmap inst [banned_insts] {$inst getName}]
if {[llength $left] > 0} {
  error "banned cells left: [lrange $left 0 9]"
}

write_db $results_dir/10_kit_update.odb
report_routed
