foreach name {CHECK_STEP CHECK_KIT CHECK_VIEWS CHECK_TOP} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set step $::env(CHECK_STEP)
set views $::env(CHECK_VIEWS)
set top $::env(CHECK_TOP)
source $::env(CHECK_KIT)/kit.tcl

# parts of the log, which scripts/check_views.py reads
proc begin {part} {
  puts "check: begin $part"
}

proc end {part} {
  puts "check: end $part"
}

proc corner_libraries {corner} {
  return [concat $::kit(lib,$corner,LVT) $::kit(lib,$corner,RVT) $::kit(lib,$corner,SLVT) $::kit(macro_libs)]
}

proc link_netlist {} {
  begin kit
  foreach lib [corner_libraries SS] {
    read_liberty $lib
  }
  end kit
  begin link
  read_verilog $::views/$::top.v
  link_design $::top
  puts "check: instances [llength [get_cells *]]"
  end link
}

switch -- $step {
  lef {
    begin kit
    read_lef $kit(tech_lef)
    foreach lef [concat $kit(lef,LVT) $kit(lef,RVT) $kit(lef,SLVT) $kit(macro_lefs)] {
      read_lef $lef
    }
    end kit
    begin block
    read_lef $views/$top.lef
    end block
    begin macro
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
      puts "check: macro none"
    } else {
      puts [format "check: macro %s class %s size %.3f %.3f" $top [$master getType] \
        [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
      set layers {}
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      puts "check: obstructions [llength [$master getObstructions]] [lsort -unique $layers]"
      foreach mterm [$master getMTerms] {
        set shapes 0
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            incr shapes
            lappend layers [[$box getTechLayer] getName]
          }
        }
        set box [$mterm getBBox]
        puts [format "check: pin %s %s %s %d %s %.3f %.3f" [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
          $shapes [join [lsort -unique $layers] ,] \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
    end macro
  }
  liberty {
    set corner $::env(CHECK_CORNER)
    set model $::env(CHECK_MODEL)
    begin kit
    foreach lib [corner_libraries $corner] {
      read_liberty $lib
    }
    end kit
    begin block
    read_liberty $views/$model.lib
    end block
    begin cell
    set cell [sta::find_liberty_cell $top]
    if {$cell eq "NULL" || $cell eq ""} {
      puts "check: cell none"
    } else {
      puts "check: cell $top library [[$cell liberty_library] name]"
      # arcs by role and the pin that they start from
      set arcs {}
      foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set from_name [expr {$from eq "NULL" ? "none" : [$from name]}]
        dict incr arcs "[string map {{ } _} [$arc_set role]] $from_name"
      }
      dict for {key count} $arcs {
        puts "check: arcs $key $count"
      }
      set ports [$cell liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
          continue
        }
        if {[$port is_bus]} {
          set members [$port member_iterator]
          while {[$members has_next]} {
            set bit [$members next]
            puts "check: pin [$bit name] [sta::liberty_port_direction $bit]"
          }
          $members finish
        } else {
          puts "check: pin [$port name] [sta::liberty_port_direction $port]"
        }
      }
      $ports finish
    }
    end cell
  }
  parasitics {
    link_netlist
    begin spef
    read_spef $views/$top.spef
    end spef
    begin annotation
    report_parasitic_annotation -report_unannotated
    end annotation
    begin sdc
    read_sdc $views/${top}_func.sdc
    puts "check: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
    end sdc
  }
  sdc {
    link_netlist
    begin sdc
    read_sdc $views/${top}_$::env(CHECK_MODE).sdc
    puts "check: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
    end sdc
  }
  default {
    error "unknown CHECK_STEP $step"
  }
}
puts "check: done"
