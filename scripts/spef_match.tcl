# The parasitics read must be of the layout in the session: every driver is annotated in
# full, but for input ports that drive nothing. A SPEF of an earlier state of the layout
# leaves the drivers of new or changed nets out, and the timing then reads those nets as
# ideal wires. Sourced by the scripts that time a layout on a SPEF (hold_classes.tcl,
# flow_slacks.tcl).
proc check_spef_matches {spef} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set unannotated ""
  set partial ""
  set section ""
  set foreign {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set unannotated $count
      set section none
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set partial $count
      set section partial
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$section eq "none"} {
      set port [get_ports -quiet $name]
      if {$port eq "" || [get_property $port direction] ne "input"} {
        lappend foreign $name
      }
    } elseif {$section eq "partial"} {
      lappend foreign $name
    } else {
      error "unparsed line of the annotation report: $line"
    }
  }
  if {$unannotated eq "" || $partial eq ""} {
    error "no annotation counts for $spef"
  }
  if {[llength $foreign] > 0} {
    error [format "%s is not of this layout: %d drivers without parasitics or with only part of them, such as %s" \
      $spef [llength $foreign] [join [lrange $foreign 0 4] {, }]]
  }
  puts "parasitics of $spef: every driver annotated but $unannotated unloaded input ports"
}
