set settings_file [file dirname [info script]]/../flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings_file $::env(CHECK_SETTINGS)
}
source $settings_file
set def_file $results_dir/6_place_detail.def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}

# targets
set target_utilization 0.56
set utilization_tolerance 0.03
set target_aspect 2.0
set aspect_tolerance 0.1
set target_chains 16
set target_balance 0.10
set target_top_signal_layer 7
set target_supply_pin_layer M9
set target_channel 24.0
set channel_tolerance 1.0

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# open items: a failing check listed in signoff/pending as floorplan_NAME is
# reported as open, and a listed check that passes fails, so the row goes
set pending_file [file dirname [info script]]/../signoff/pending
if {[info exists ::env(CHECK_PENDING)]} {
  set pending_file $::env(CHECK_PENDING)
}
set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^floorplan_(\S+)\s} $line -> name]} {
      lappend pending $name
    }
  }
  close $channel
}

set passed 0
set failed 0
set open_items 0
proc report {name faults} {
  set listed [expr {$name in $::pending}]
  if {[llength $faults] == 0 && !$listed} {
    puts "PASS $name"
    incr ::passed
  } elseif {[llength $faults] == 0} {
    puts "FAIL $name: passes, but signoff/pending still lists floorplan_$name"
    incr ::failed
  } elseif {$listed} {
    puts "OPEN $name: [llength $faults] faults, [join [lrange $faults 0 4] {; }]"
    incr ::open_items
  } else {
    puts "FAIL $name: [llength $faults] faults, [join [lrange $faults 0 4] {; }]"
    incr ::failed
  }
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# settings
set faults {}
if {abs($core_utilization - $target_utilization) > 1e-6} {
  lappend faults "core_utilization $core_utilization"
}
if {abs(1.0 / $core_aspect - $target_aspect) > $aspect_tolerance} {
  lappend faults "core_aspect $core_aspect"
}
if {$scan_chain_count != $target_chains} {
  lappend faults "scan_chain_count $scan_chain_count"
}
if {$scan_balance > $target_balance} {
  lappend faults "scan_balance $scan_balance"
}
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[layer_level $low] < 1 || [layer_level $high] > $target_top_signal_layer} {
    lappend faults "routing layers $range"
  }
}
if {$supply_pin_layer ne $target_supply_pin_layer} {
  lappend faults "supply_pin_layer $supply_pin_layer"
}
report settings $faults

# utilization and shape
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$used / $core_area}]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] [expr {100 * $utilization}]]
set faults {}
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  lappend faults [format "utilization %.1f%%" [expr {100 * $utilization}]]
}
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
  lappend faults [format "aspect %.2f" $aspect]
}
report utilization $faults

# macro orientation and tiles
set faults {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "[$inst getName] [$inst getOrient]"
  }
}
set banks [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $bank_pattern]
if {[llength $banks] != 16} {
  lappend faults "[llength $banks] bank SRAMs"
}
for {set bank 0} {$bank < 8} {incr bank} {
  set pair [lsearch -all -inline -regexp $banks "g_tile\\D*$bank\\D.*u_sram_\[ab\]"]
  set a [$block findInst [lsearch -inline $pair *u_sram_a*]]
  set b [$block findInst [lsearch -inline $pair *u_sram_b*]]
  if {$a eq "NULL" || $b eq "NULL"} {
    lappend faults "tile $bank incomplete"
    continue
  }
  if {[$a getOrient] ne "MY" || [$b getOrient] ne "R0"} {
    lappend faults "tile $bank oriented [$a getOrient] and [$b getOrient]"
  }
  set channel [um [expr {[[$b getBBox] xMin] - [[$a getBBox] xMax]}]]
  if {abs($channel - $target_channel) > $channel_tolerance || [[$a getBBox] yMin] != [[$b getBBox] yMin]} {
    lappend faults "tile $bank channel [format %.2f $channel] um"
  }
}
report macros $faults

# keep-outs: halos free of cells but the row-end taps, and a partial blockage at each pin edge
set faults {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round($macro_halo_x * $dbu)}]
  set x1 [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($macro_halo_y * $dbu)}]
  set y1 [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0 &&
        [[$inst getMaster] getName] ne $tap_master} {
      lappend faults "[$inst getName] in the halo of [$macro getName]"
    }
  }
}
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    incr partial
  }
}
if {$partial < [llength $macros]} {
  lappend faults "$partial partial blockages for [llength $macros] SRAM pin edges"
}
report keep-outs $faults

# pin sides, sector order and layers
set west {}
for {set sector 0} {$sector < $sector_count} {incr sector} {
  lappend west "phi_valid\[$sector\]"
  for {set bit [expr {32 * $sector}]} {$bit < 32 * ($sector + 1)} {incr bit} {
    lappend west "phi_data\[$bit\]"
  }
  lappend west "theta_valid\[$sector\]"
  for {set bit [expr {128 * $sector}]} {$bit < 128 * ($sector + 1)} {incr bit} {
    lappend west "theta_data\[$bit\]"
  }
  if {$sector == $sector_count / 2 - 1} {
    lappend west bx_start
  }
}
set faults {}
set previous_y -1
set previous_layer ""
foreach name $west {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend faults "$name missing"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$box xMin] != [$die xMin]} {
    lappend faults "$name off the west edge"
  }
  if {[$box yMin] <= $previous_y} {
    lappend faults "$name out of sector order"
  }
  if {$layer ni $west_pin_layers || $layer eq $previous_layer} {
    lappend faults "$name on $layer after $previous_layer"
  }
  set previous_y [$box yMin]
  set previous_layer $layer
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $west} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[string match result_* $name]} {
    set edge [expr {[$box xMax] == [$die xMax]}]
  } else {
    set edge [expr {[$box yMin] == [$die yMin]}]
  }
  if {!$edge} {
    lappend faults "$name on the wrong edge"
  }
}
report pins $faults

# routing layers: signal pins at most the top signal layer, supply pins on the top supply layer
set faults {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $target_supply_pin_layer} {
          lappend faults "[$bterm getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $target_top_signal_layer} {
        lappend faults "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
report layers $faults

# scan chains: traced from scan_in, each in one clock domain, balanced, not ending on a synchronizer
proc clock_ports {net} {
  if {[info exists ::clock_ports_of($net)]} {
    return $::clock_ports_of($net)
  }
  set ::clock_ports_of($net) {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      if {[string match ICG* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] ne "CLK"} {
        continue
      }
      set ports [concat $ports [clock_ports [$pin getNet]]]
    }
  }
  set ::clock_ports_of($net) [lsort -unique $ports]
  return $::clock_ports_of($net)
}
proc from_reset_port {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $::reset_ports} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {$depth == 0 || ![$iterm isOutputSignal]} {
      continue
    }
    set inputs [lmap pin [[$iterm getInst] getITerms] {
      expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}
    }]
    if {[llength $inputs] == 1 && [from_reset_port [lindex $inputs 0] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# loads of a net, also behind the buffers that repair puts in
proc loads_of {net} {
  set loads {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set ports [concat $ports [lmap bterm [$current getBTerms] {$bterm getName}]]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $ports]
}

set faults {}
set lengths {}
set stitched 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set length 0
  set domains {}
  set last ""
  set reached 0
  while {$net ne "NULL"} {
    lassign [loads_of $net] loads ports
    set next [lmap iterm $loads {expr {[[$iterm getMTerm] getName] eq "SI" ? [$iterm getInst] : [continue]}}]
    if {"scan_out\[$chain\]" in $ports} {
      set reached 1
    }
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        lappend faults "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      }
      break
    }
    set next [lindex $next 0]
    if {[info exists in_chain($next)]} {
      lappend faults "chain $chain meets [$next getName] again"
      break
    }
    set in_chain($next) $chain
    incr length
    set last $next
    set domains [concat $domains [lsearch -all -inline -regexp \
      [clock_ports [[$next findITerm CLK] getNet]] "^([join $scan_clocks |])\$"]]
    set net [[$next findITerm QN] getNet]
  }
  if {!$reached} {
    lappend faults "chain $chain does not reach scan_out\[$chain\]"
  }
  set most 0
  foreach domain [lsort -unique $domains] {
    set count [llength [lsearch -all -exact $domains $domain]]
    if {$count > $most} {
      set most $count
      set chain_domain($chain) $domain
    }
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} {
    lappend faults "chain $chain clocked by {$domains}"
  }
  if {$last ne "" && [from_reset_port [[$last findITerm D] getNet] 4]} {
    lappend faults "chain $chain ends on [$last getName], the first stage of a reset synchronizer"
  }
  lappend lengths $length
  incr stitched $length
  puts "chain $chain: $length flops on $domains"
}
set flop_count 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  } elseif {[string match DFF* [[$inst getMaster] getName]]} {
    # only a reset synchronizer's stage, cleared from its reset pin, stays off the chains
    set cleared 0
    foreach pin {SETN RESETN} {
      set term [$inst findITerm $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL" && [from_reset_port [$term getNet] 4]} {
        set cleared 1
      }
    }
    if {$cleared} {
      puts "off the chains: [$inst getName], a reset synchronizer stage with an asynchronous clear"
    } else {
      lappend faults "[$inst getName] is no scan flop"
    }
  }
}
if {$stitched != $flop_count} {
  lappend faults "$stitched of $flop_count scan flops in the chains"
}
report scan $faults

# scan balance within each clock domain, and of the longest chain against an even share
# A chain that mixes domains fails scan, and is weighed here with the domain of most of its flops.
set faults {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  if {[info exists chain_domain($chain)]} {
    lappend domain_lengths($chain_domain($chain)) [lindex $lengths $chain]
  } else {
    lappend faults "chain $chain has no clocked flop"
  }
}
foreach domain $scan_clocks {
  if {![info exists domain_lengths($domain)]} {
    continue
  }
  set shortest [tcl::mathfunc::min {*}$domain_lengths($domain)]
  set longest [tcl::mathfunc::max {*}$domain_lengths($domain)]
  set chains [llength $domain_lengths($domain)]
  if {$chains == 1} {
    puts "scan balance $domain: 1 chain of $longest flops"
    continue
  }
  set spread [expr {double($longest - $shortest) / $longest}]
  puts [format "scan balance %s: %d chains of %d to %d flops, spread %.1f%%" \
    $domain $chains $shortest $longest [expr {100 * $spread}]]
  if {$spread > $target_balance} {
    lappend faults [format "%s chains spread %.1f%%" $domain [expr {100 * $spread}]]
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
if {$flop_count == 0} {
  lappend faults "no scan flops"
} else {
  set share [expr {double($flop_count) / $target_chains}]
  set excess [expr {$longest / $share - 1}]
  puts [format "scan balance: longest chain %d flops, even share %.1f (%d / %d), %+.1f%%" \
    $longest $share $flop_count $target_chains [expr {100 * $excess}]]
  if {$excess > $target_balance} {
    lappend faults [format "longest chain %d flops, %.1f%% over the even share of %.1f" \
      $longest [expr {100 * $excess}] $share]
  }
}
report scan_balance $faults

puts "$passed passed, $failed failed, $open_items open"
exit [expr {$failed > 0}]
