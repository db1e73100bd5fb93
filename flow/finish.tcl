source [file dirname [info script]]/settings.tcl

read_db $results_dir/9_route_detail.odb
read_corner_libraries
read_built_constraints

# fill every row
# the partial blockages at the SRAM pin edges only steered placement, and the
# filler placement skips them, so they go first
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# empty sites left in the rows
set dbu [$block getDbUnitsPerMicron]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set empty_area [expr {($row_area - $cell_area) / $dbu / $dbu}]
puts [format "finish: rows %.0f um2, cells and fill %.0f um2" [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}]]
if {$empty_area > 0.01} {
  error [format "%.2f um2 of the rows left without fill" $empty_area]
}

check_supplies 0
check_macros
puts "finish: [count_route_violations $results_dir/10_final_drc.rpt] routing violations"

# the database and DEF are written before extraction, which drops the router's patches
write_db $results_dir/10_final.odb
write_def $results_dir/10_final.def
write_verilog $results_dir/10_final.v

extract_and_read
report_corners
