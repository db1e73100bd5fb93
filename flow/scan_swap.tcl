source [file dirname [info script]]/settings.tcl

read_db $results_dir/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_enable] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_enable]
  [$block findBTerm scan_enable] connect $scan_enable_net
}

# every flop to its scan twin; the twins have only QN, so chains invert
set swapped 0
set other_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  # a flop with an asynchronous clear has no scan twin, and stays off the chains
  if {[string match DFFASRHQN* $master_name]} {
    continue
  }
  set twin_name ""
  foreach {flop twin} $scan_twins {
    if {[string match ${flop}_* $master_name]} {
      set twin_name [string map [list $flop $twin] $master_name]
    }
  }
  if {$twin_name eq ""} {
    lappend other_flops "[$inst getName] ($master_name)"
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] "${name}_scan_swap"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
if {[llength $other_flops] > 0} {
  error "flops without a scan twin: [lrange $other_flops 0 9]"
}

# clock gates take scan_enable on their test pin
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  if {[$test_pin getNet] ne $scan_enable_net} {
    $test_pin disconnect
    $test_pin connect $scan_enable_net
    incr gates
  }
}
puts "scan swap: $swapped flops swapped, $gates clock gate test pins moved to scan_enable"

global_connect

write_db $results_dir/3_scan_swap.odb
write_def $results_dir/3_scan_swap.def
