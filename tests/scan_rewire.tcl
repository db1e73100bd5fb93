source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(REWIRE_DEF)
set block [ord::get_db_block]

# flop whose SI a net reaches, also behind the buffers that repair puts in
proc next_flop {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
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
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
    }
  }
  return ""
}

# chains in shift order
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order($chain) {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set flop [next_flop $net]
    if {$flop eq "" || $flop in $order($chain)} {
      break
    }
    lappend order($chain) $flop
    set net [[$flop findITerm QN] getNet]
  }
}

# SI nets exchanged in pairs, every net taken from the chains as they were read
set exchanges {}
foreach {chain_a index_a chain_b index_b} $::env(REWIRE_SWAPS) {
  set pins {}
  foreach {chain index} [list $chain_a $index_a $chain_b $index_b] {
    if {$index >= [llength $order($chain)]} {
      error "chain $chain has [llength $order($chain)] flops, none at $index"
    }
    set pin [[lindex $order($chain) $index] findITerm SI]
    lappend pins $pin [$pin getNet]
  }
  lappend exchanges $pins
}
foreach exchange $exchanges {
  lassign $exchange pin_a net_a pin_b net_b
  $pin_a disconnect
  $pin_b disconnect
  $pin_a connect $net_b
  $pin_b connect $net_a
  puts "SI of [[$pin_a getInst] getName] and [[$pin_b getInst] getName] exchanged"
}

write_def $::env(REWIRE_OUT)
