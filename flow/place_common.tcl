# Placement procedures shared by both levels

# One site of padding on each side of every cell with five or more signal
# pins (clock pins count) and of every clock gate. Called before each
# legalization, since repair adds cells.
proc pad_cells {block pin_count} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
      }
      if {$signals >= $pin_count || [string match ICG* [$master getName]]} { lappend masters [$master getName] }
    }
  }
  set_placement_padding -masters $masters -left 1 -right 1
  return [llength $masters]
}

# Worst setup slack falls at the slow corner and worst hold at the fast one.
proc report_placed_timing {label} {
  puts "timing $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
}
