# settings from tools/tools.mk

set top $env(DESIGN_TOP)
set out $env(SYNTH_DIR)
source $env(KIT_DIR)/kit.tcl
set_thread_count $env(THREADS)

# libraries
# LVT comes first, so that it sets the units and gives the flip-flops. The RVT
# buffers are read only for the driving cell of the constraints.
read_liberty $kit(lib,SS,LVT)
read_liberty $kit(lib,SS,SLVT)
read_liberty [lsearch -all -inline $kit(lib,SS,RVT) *INVBUF*]
read_liberty $kit(macro_libs)

read_lef $kit(tech_lef)
read_lef [list $kit(lef,LVT) $kit(lef,SLVT)]
read_lef $kit(macro_lefs)
flow_source $kit(set_rc)

# cells
# Every flip-flop but those with an asynchronous clear must have an SDFH twin
# for the scan swap: DFFHQx4 (Q only), the falling-edge flops and the latches
# are barred. The AXI reset synchronizer's two stages map to DFFASRHQNx1 and
# stay off the chains.
set barred $kit(dont_use)
lappend barred *_ASAP7_75t_R DFFHQx4_* DFFL* DHLx* DLLx*
set_dont_use $barred

# registers keep their names and polarity for the scan swap and the
# register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $top {*}$env(RTL_FILES)
link_design $top

# instantiated clock gates stay, also those that are always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# The port budgets count from the mean clock arrival at the registers. A zero
# latency keeps the estimate from moving the ports by its own clock tree.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_cell_usage -flat > $out/cell_usage.rpt

# cell report
set total 0
set area 0.0
set macro_area 0.0
set slvt 0
set macros {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fakeram7_* $master]} {
    dict lappend macros $master [get_full_name $cell]
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set flops [llength [get_cells -filter "ref_name =~ DFF* || ref_name =~ SDF*" *]]
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]

set report [open $out/$top.cells.txt w]
puts $report [format "standard cells   %d" $total]
puts $report [format "flip-flops       %d" $flops]
puts $report [format "slvt cells       %d (%.1f%%)" $slvt $share]
puts $report [format "cell area um2    %.1f" $area]
puts $report [format "macro area um2   %.1f" $macro_area]
dict for {master names} $macros {
  puts $report [format "%-16s %d" $master [llength $names]]
  foreach name [lsort $names] {
    puts $report "  $name"
  }
}
close $report

# the specification caps SLVT at a quarter of all cells, and the netlist must
# hold every SRAM
set failed 0
if {$share > 25.0} {
  puts "ERROR: SLVT share [format %.1f $share]% is over 25%"
  set failed 1
}
foreach {master count} {fakeram7_64x256 16 fakeram7_256x32 2} {
  set found [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
  if {$found != $count} {
    puts "ERROR: $found instances of $master, $count expected"
    set failed 1
  }
}
exit $failed
