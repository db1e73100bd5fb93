source [file dirname [info script]]/../flow/settings.tcl

set corner TT
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
}
set mode func
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
}
set db_file $results_dir/11_eco.odb
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
}
set balance_limit 20.0
if {[info exists ::env(CHECK_BALANCE_LIMIT)]} {
  set balance_limit $::env(CHECK_BALANCE_LIMIT)
}
set typical_slew_target 60.0
if {$corner ni {SS TT FF} || $mode ni [concat func $test_modes]} {
  error "unknown corner $corner or mode $mode"
}

# one corner and one mode a run, so that every pin property is that scene's
set timing_corners [list $corner]
read_db $db_file
read_corner_libraries
set constraints [mode_sdc_file $mode]
set ::clock_tree_built 1
read_sdc $constraints
extract_wires $kit(rcx_rules)
read_sdc $constraints

# clock-path limit as the constraints give it
set channel [open $constraints]
set sdc_text [read $channel]
close $channel
if {![regexp -line {^\s*set_max_transition\s+(\S+)\s+-clock_path} $sdc_text -> slew_limit]} {
  error "$constraints sets no clock-path transition limit"
}

proc sta_pin {iterm} {
  set name [string map {[ \\[ ] \\] * \\* ? \\?} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

proc is_register {master} {
  return [expr {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]}]
}

# walk a tree from its port through buffers, inverters, gates and muxes to the register and sram pins
proc clock_tree {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock net at port $port"
  }
  return [tree_below [$bterm getNet]]
}

proc tree_below {net} {
  set nets [list $net]
  set seen {}
  set cells {}
  set leaves {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register [$inst getMaster]]} {
        lappend leaves $iterm
        continue
      }
      lappend cells $iterm
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend cells $out
          lappend nets [$out getNet]
        }
      }
    }
  }
  return [list $cells $leaves]
}

set trees [expr {$mode eq "func" ? {clk axi_clk} : {scan_clk}}]
set checked {}
foreach tree $trees {
  lassign [clock_tree $tree] cells leaves
  set register_pins {}
  set sram_pins {}
  foreach iterm $leaves {
    set pin [sta_pin $iterm]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_pins $pin
    } else {
      lappend register_pins $pin
    }
    dict set checked [get_full_name $pin] $pin
  }
  foreach iterm $cells {
    set pin [sta_pin $iterm]
    dict set checked [get_full_name $pin] $pin
  }
  dict set tree_pins $tree [list $register_pins $sram_pins]
  puts [format "tree %s: %d cell pins, %d register clock pins, %d sram clock pins" \
    $tree [llength $cells] [llength $register_pins] [llength $sram_pins]]
  if {[llength $register_pins] == 0} {
    error "tree $tree reaches no register"
  }
}

# slew at every pin of the trees
set failed 0
set over {}
set worst 0.0
set worst_pin ""
dict for {name pin} $checked {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $slew_limit} {
    lappend over [format "%s %.1f" $name $slew]
  }
}
puts [format "slew %s %s: %d pins, worst %.1f ps at %s, limit %s ps" \
  $corner $mode [dict size $checked] $worst $worst_pin $slew_limit]
if {$corner eq "TT"} {
  puts [format "slew %s %s: worst %.1f ps against %.0f ps at the typical corner (information)" \
    $corner $mode $worst $typical_slew_target]
}
if {[llength $over] > 0} {
  puts "FAIL slew $corner $mode: [llength $over] pins over $slew_limit ps, [join [lrange $over 0 9] {; }]"
  incr failed
} else {
  puts "PASS slew $corner $mode"
}

# insertion delay
# The derates are removed here so that the latencies compare the trees themselves and not the
# margin that timing adds on top; slews carry no derate.
unset_timing_derate
proc arrivals {pins} {
  lmap pin $pins {get_property $pin arrival_max_rise}
}
proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

foreach tree $trees {
  lassign [dict get $tree_pins $tree] register_pins sram_pins
  lassign [spread [arrivals $register_pins]] low mean high
  puts [format "insertion %s %s %s: registers min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
    $tree $corner $mode $low $mean $high [expr {$high - $low}]]
  if {[llength $sram_pins] > 0} {
    lassign [spread [arrivals $sram_pins]] sram_low sram_mean sram_high
    puts [format "insertion %s %s %s: srams min %.1f mean %.1f max %.1f ps, %+.1f ps against the register mean" \
      $tree $corner $mode $sram_low $sram_mean $sram_high [expr {$sram_mean - $mean}]]
    # The specification hangs the SRAMs' clocks above the lead's delay cells, so that they
    # arrive with the receive registers, before the rest of their domain: no SRAM may arrive
    # after the domain's register mean.
    if {$mode eq "func"} {
      set late {}
      foreach pin $sram_pins arrival [arrivals $sram_pins] {
        if {$arrival > $mean} {
          lappend late [format "%s %+.1f" [get_full_name $pin] [expr {$arrival - $mean}]]
        }
      }
      if {[llength $late] > 0} {
        puts [format "FAIL sram_clocks %s %s: %d of %d SRAMs after the register mean, %s" \
          $tree $corner [llength $late] [llength $sram_pins] [join [lrange $late 0 5] {; }]]
        incr failed
      } else {
        puts [format "PASS sram_clocks %s %s: the latest SRAM %+.1f ps against the register mean" \
          $tree $corner [expr {$sram_high - $mean}]]
      }
    }
  }
}

# axi_clk against clk at the registers that cross
# In the test modes both trees hang from scan_clk behind their clock muxes, so each is taken
# from its mux, and the balance is given for information: the 20 ps limit stands for the
# functional clocks' pins, and one clock leaves no pin skew.
proc register_pins_below {net} {
  set pins {}
  foreach iterm [lindex [tree_below $net] 1] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [sta_pin $iterm]
    }
  }
  return $pins
}

if {$mode eq "func"} {
  set clk_tree_pins [lindex [dict get $tree_pins clk] 0]
  set axi_tree_pins [lindex [dict get $tree_pins axi_clk] 0]
} else {
  set clk_tree_pins [register_pins_below [[[clock_mux clk] findITerm Y] getNet]]
  set axi_tree_pins [register_pins_below [[[clock_mux axi_clk] findITerm Y] getNet]]
  puts [format "tree %s: %d register clock pins behind the clk mux, %d behind the axi_clk mux" \
    scan_clk [llength $clk_tree_pins] [llength $axi_tree_pins]]
  if {[llength $clk_tree_pins] == 0 || [llength $axi_tree_pins] == 0} {
    error "scan_clk reaches no register behind one of the clock muxes"
  }
}
set clk_registers {}
foreach pin $clk_tree_pins {
  dict set clk_registers [get_full_name [get_cells -of_objects $pin]] $pin
}
set clk_crossing {}
set axi_crossing {}
foreach pin $axi_tree_pins {
  set cell [get_cells -of_objects $pin]
  set neighbours [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -only_cells]
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    lappend neighbours {*}[get_fanout -from $output -endpoints_only -only_cells]
  }
  set crosses 0
  foreach other $neighbours {
    set name [get_full_name $other]
    if {[dict exists $clk_registers $name]} {
      dict set clk_crossing $name [dict get $clk_registers $name]
      set crosses 1
    }
  }
  if {$crosses} {
    lappend axi_crossing $pin
  }
}
if {[llength $axi_crossing] == 0} {
  error "no register crosses between clk and axi_clk"
}
lassign [spread [arrivals [dict values $clk_crossing]]] clk_low clk_mean clk_high
lassign [spread [arrivals $axi_crossing]] axi_low axi_mean axi_high
set balance [expr {$axi_mean - $clk_mean}]
puts [format "crossing %s %s: clk %d registers %.1f to %.1f mean %.1f ps, axi_clk %d registers %.1f to %.1f mean %.1f ps" \
  $corner $mode [dict size $clk_crossing] $clk_low $clk_high $clk_mean [llength $axi_crossing] $axi_low $axi_high $axi_mean]
if {$mode ne "func"} {
  puts [format "crossing %s %s: axi_clk tree %+.1f ps against the clk tree (information)" $corner $mode $balance]
} elseif {abs($balance) > $balance_limit} {
  puts [format "FAIL balance %s: axi_clk %+.1f ps against clk, limit %s ps" $corner $balance $balance_limit]
  incr failed
} else {
  puts [format "PASS balance %s: axi_clk %+.1f ps against clk, limit %s ps" $corner $balance $balance_limit]
}

if {$failed > 0} {
  exit 1
}
