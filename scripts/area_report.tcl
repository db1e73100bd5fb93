# cell and macro area of one layout stage (AREA_DB), with the outline that they give at the
# planned utilization
source [file dirname [info script]]/../flow/settings.tcl

if {![info exists ::env(AREA_DB)]} {
  error "AREA_DB is not set"
}
read_db $::env(AREA_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc area_of {master} {
  return [expr {[$master getWidth] * [$master getHeight] / ($::dbu * $::dbu)}]
}

# classes by master and by the names that the flow gives its insertions
proc class_of {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match TAPCELL* $cell]} {
    return tap
  }
  if {[string match FILLER* $cell] || [string match DECAP* $cell]} {
    return fill
  }
  if {[string match *DFF* $cell] || [string match SDF* $cell] || [string match ICG* $cell] || [string match DHL* $cell] || [string match DLL* $cell]} {
    return register
  }
  if {[string match clkbuf* $name] || [string match *clock_buffer* $name] || [string match axi_clk_delay* $name] || [string match *_port_buffer $name]} {
    return clock
  }
  if {[string match hold* $name]} {
    return hold
  }
  return logic
}

set classes {macro register logic clock hold tap fill}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
foreach inst [$block getInsts] {
  set class [class_of $inst]
  incr count($class)
  set area($class) [expr {$area($class) + [area_of [$inst getMaster]]}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set die_area [expr {[$die dx] * [$die dy] / ($dbu * $dbu)}]
set cells 0.0
set cell_count 0
foreach class {register logic clock hold tap} {
  set cells [expr {$cells + $area($class)}]
  incr cell_count $count($class)
}

puts "area of $::env(AREA_DB)"
foreach class $classes {
  puts [format "  %-9s %7d instances %10.1f um2" $class $count($class) $area($class)]
}
puts [format "  standard cells without fill: %d instances, %.1f um2" $cell_count $cells]
puts [format "  macros: %d, %.1f um2" $count(macro) $area(macro)]
puts [format "  core %.2f x %.2f um = %.1f um2, die %.2f x %.2f um = %.1f um2" \
  [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $die_area]
puts [format "  utilization (cells and macros over core): %.1f%%" [expr {100.0 * ($cells + $area(macro)) / $core_area}]]
puts [format "  core at the planned %.0f%%: %.1f um2" [expr {100.0 * $core_utilization}] \
  [expr {($cells + $area(macro)) / $core_utilization}]]
