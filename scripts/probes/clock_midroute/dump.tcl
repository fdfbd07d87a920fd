# Dump of a routed slice for the analysis of the upper clock nets' steps
# below M5 (analyse.py reads it).
# Environment: ODB (routed slice), OUT (text file). With STACKS=1 the
# database is a global route (5_1_grt.odb): the flow's stacks are placed
# first, and the records are the guides as the detailed router gets them.
# Records, one a line, coordinates in DBU:
#   T layer direction track...                     track grid
#   U net                                          an upper clock net
#   C net inst master pin x1 y1 x2 y2              a cell pin of an upper net
#   S net path index kind layer x1 y1 x2 y2 [cx cy]   a routed shape of an upper
#                                                  net (kind wire or a via name)
#   W net layer x1 y1 x2 y2                        another net's wire, M4 to M6
#   V net layer x1 y1 x2 y2                        another net's via metal, M4 to M6
#   P net layer x1 y1 x2 y2                        a supply box, M4 to M6
#   O layer x1 y1 x2 y2                            a routing obstruction, M4 to M6
#   B name layer x1 y1 x2 y2                       a block pin box, M4 to M6
#   M inst x1 y1 x2 y2                             a macro
#   G net layer x1 y1 x2 y2                        a guide of an upper net
#   K net pin x5 y4 y5                              a stack's M5 pin (STACKS=1 only)
foreach name {ODB OUT} { if {![info exists ::env($name)]} { error "set ODB and OUT" } }
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[info exists ::env(STACKS)] && $::env(STACKS)} {
  set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : [file normalize [file dirname [info script]]/../../../flow]}]
  source $flow_dir/clock_stacks.tcl
}
set out [open $::env(OUT) w]
set levels {M4 4 M5 5 M6 6}

foreach name {M4 M5 M6} {
  set track_layer [$tech findLayer $name]
  set track_grid [$block findTrackGrid $track_layer]
  set direction [$track_layer getDirection]
  set tracks [expr {$direction eq "HORIZONTAL" ? [$track_grid getGridY] : [$track_grid getGridX]}]
  puts $out "T $name $direction [join $tracks { }]"
}

# upper clock nets, walked from the port as the rule report does
# (with the stacks in place the pins are moved off the cells, so the
# stacks' own list is taken)
set bterm [$block findBTerm clk]
set upper {}
set queue [list [$bterm getNet]]
if {[info exists upper_nets]} { set upper $upper_nets; set queue {} }
set seen [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} { continue }
  dict set seen [$net getName] 1
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
    if {[$master isBlock] || ($clock_pin && ![string match ICG* [$master getName]])} { continue }
    set leaf 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  if {!$leaf} { lappend upper $net }
}
set is_upper [dict create]
foreach net $upper { dict set is_upper [$net getName] 1 }

proc via_of {shape} {
  set shape_via [$shape getTechVia]
  if {$shape_via eq "NULL"} { set shape_via [$shape getVia] }
  return $shape_via
}

set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set name [[$box getTechLayer] getName]
          if {[dict exists $levels $name]} { puts $out "P [$net getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]" }
          continue
        }
        set net_via [$box getTechVia]
        if {$net_via eq "NULL"} { set net_via [$box getBlockVia] }
        lassign [$box getViaXY] vx vy
        foreach part [$net_via getBoxes] {
          set name [[$part getTechLayer] getName]
          if {![dict exists $levels $name]} { continue }
          puts $out "P [$net getName] $name [expr {$vx + [$part xMin]}] [expr {$vy + [$part yMin]}] [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]"
        }
      }
    }
    continue
  }
  set name [$net getName]
  set upper_net [dict exists $is_upper $name]
  if {$upper_net} {
    puts $out "U $name"
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      puts $out "C $name [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  $iterator begin $wire
  set path_index 0
  while {[$iterator getNextPath $path]} {
    set index 0
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set net_via [via_of $shape]
        set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$upper_net} {
          puts $out "S $name $path_index $index [$net_via getName] [[$net_via getBottomLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $cx $cy"
        } elseif {[dict exists $levels [[$net_via getBottomLayer] getName]] || [dict exists $levels [[$net_via getTopLayer] getName]]} {
          # the via's metal boxes, placed by its bounding box
          set bbox [$net_via getBBox]
          set ox [expr {[$shape xMin] - [$bbox xMin]}]
          set oy [expr {[$shape yMin] - [$bbox yMin]}]
          foreach part [$net_via getBoxes] {
            set part_layer [[$part getTechLayer] getName]
            if {![dict exists $levels $part_layer]} { continue }
            puts $out "V $name $part_layer [expr {$ox + [$part xMin]}] [expr {$oy + [$part yMin]}] [expr {$ox + [$part xMax]}] [expr {$oy + [$part yMax]}]"
          }
        }
      } else {
        set layer_name [[$shape getTechLayer] getName]
        if {$upper_net} {
          puts $out "S $name $path_index $index wire $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        } elseif {[dict exists $levels $layer_name]} {
          puts $out "W $name $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
      incr index
    }
    incr path_index
  }
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set name [[$box getTechLayer] getName]
  if {[dict exists $levels $name]} { puts $out "O $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]" }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {[dict exists $levels $name]} { puts $out "B [$bterm getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]" }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "M [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

set guides 0
foreach name [dict keys $is_upper] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "G $name [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr guides
  }
}
foreach bterm [$block getBTerms] {
  set property [odb::dbStringProperty_find $bterm clock_stack]
  if {$property eq "NULL"} { continue }
  lassign [split [$property getValue] " "] pin entry_layer xp y2 x3 y4 x5 y5
  puts $out "K [[$bterm getNet] getName] $pin $x5 $y4 $y5"
}
puts "dump: [llength $upper] upper clock nets, $guides guides"
close $out
