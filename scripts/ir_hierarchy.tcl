# Static IR drop of the engine top with each slice's current spread over its area

set root [file normalize [file dirname [info script]]/..]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc require_file {path what} {
  if {![file isfile $path] || ![file readable $path]} { error "cannot read $what $path" }
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Power table as the sign-off tool writes it: instance -> {cell total_w}.
proc read_power_table {path} {
  require_file $path "power table"
  set channel [open $path r]
  set header [gets $channel]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    close $channel
    error "$path: unexpected header '$header'"
  }
  set number {^-?[0-9]*\.?[0-9]+([eE][-+]?[0-9]+)?$}
  set table [dict create]
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    set parsed [expr {[llength $fields] == 6}]
    foreach value [lrange $fields 2 end] {
      if {![regexp $number $value]} { set parsed 0 }
    }
    if {!$parsed} {
      close $channel
      error "$path line $line_number: cannot parse '$line'"
    }
    if {[dict exists $table [lindex $fields 0]]} {
      close $channel
      error "$path line $line_number: a second row for [lindex $fields 0]"
    }
    dict set table [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
  }
  close $channel
  if {[dict size $table] == 0} { error "$path holds no instance" }
  return $table
}

# Source points of one net from the [power] table: {layer x_um y_um} each.
proc read_sources {path net_name} {
  require_file $path "source list"
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {![regexp -indices "(?n)^\\s*sources\\.$net_name\\s*=\\s*\\\[" $text match]} {
    error "$path: no sources.$net_name list"
  }
  set start [lindex $match 1]
  set depth 0
  set end -1
  for {set index $start} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\[" { incr depth }
      "\]" {
        incr depth -1
        if {$depth == 0} {
          set end $index
          break
        }
      }
    }
  }
  if {$end < 0} { error "$path: sources.$net_name is not closed" }
  set body [string range $text [expr {$start + 1}] [expr {$end - 1}]]
  set entry {\[\s*"([A-Za-z0-9_]+)"\s*,\s*(-?[0-9.]+)\s*,\s*(-?[0-9.]+)\s*\]}
  set points {}
  foreach {whole layer x y} [regexp -all -inline $entry $body] {
    lappend points [list $layer $x $y]
  }
  regsub -all $entry $body {} rest
  regsub -all {#[^\n]*} $rest {} rest
  if {[string trim [string map {, {}} $rest]] ne ""} {
    error "$path: cannot parse sources.$net_name near '[string range [string trim $rest] 0 40]'"
  }
  if {[llength $points] == 0} { error "$path: sources.$net_name is empty" }
  return $points
}

# Slice power: the slice's own report plus the per-macro figures of its
# configuration, which is the figure the sign-off tool gives the engine.
proc slice_power {table_path config_path} {
  set table [read_power_table $table_path]
  require_file $config_path "slice configuration"
  set channel [open $config_path r]
  set text [read $channel]
  close $channel
  set macro_mw [dict create]
  foreach {whole cell value} [regexp -all -inline -line {^\s*macro_mw\.([A-Za-z0-9_]+)\s*=\s*([0-9.eE+-]+)\s*$} $text] {
    dict set macro_mw $cell $value
  }
  set mentions [llength [regexp -all -inline -line {^\s*macro_mw\M} $text]]
  if {$mentions != [dict size $macro_mw]} { error "$config_path: cannot parse its macro_mw entries" }
  set cells 0.0
  set macros 0.0
  dict for {name row} $table {
    lassign $row cell watts
    set cells [expr {$cells + $watts}]
    if {[dict exists $macro_mw $cell]} { set macros [expr {$macros + [dict get $macro_mw $cell] / 1000.0}] }
  }
  puts [format "slice power %.3f mW: %.3f mW from %s, %.3f mW of macro figures" \
    [expr {($cells + $macros) * 1e3}] [expr {$cells * 1e3}] $table_path [expr {$macros * 1e3}]]
  return [expr {$cells + $macros}]
}

# Tile boundaries: the gap between occupied ranges that lies nearest each
# equal division, so that no wire or cut is split between two tiles.
proc boundaries {ranges length count what} {
  set ranges [lsort -integer -index 0 $ranges]
  set gaps {}
  set reach [lindex $ranges 0 1]
  foreach range [lrange $ranges 1 end] {
    lassign $range low high
    if {$low > $reach} { lappend gaps [expr {($reach + $low) / 2}] }
    if {$high > $reach} { set reach $high }
  }
  set result [list 0]
  for {set index 1} {$index < $count} {incr index} {
    set target [expr {$length * $index / $count}]
    set best ""
    foreach gap $gaps {
      if {$best eq "" || abs($gap - $target) < abs($best - $target)} { set best $gap }
    }
    if {$best eq "" || $best <= [lindex $result end]} { error "$count tiles are too many for the $what of the slice" }
    lappend result $best
  }
  lappend result $length
  return $result
}

# Slice-local box to die coordinates for the instance's placement.
proc place_box {inst box} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign $box x_low y_low x_high y_high
  switch -- [$inst getOrient] {
    R0 { return [list [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}]] }
    MX { return [list [expr {$x + $x_low}] [expr {$y + $height - $y_high}] [expr {$x + $x_high}] [expr {$y + $height - $y_low}]] }
    MY { return [list [expr {$x + $width - $x_high}] [expr {$y + $y_low}] [expr {$x + $width - $x_low}] [expr {$y + $y_high}]] }
    R180 { return [list [expr {$x + $width - $x_high}] [expr {$y + $height - $y_high}] [expr {$x + $width - $x_low}] [expr {$y + $height - $y_low}]] }
    default { error "[$inst getName]: orientation [$inst getOrient] is not supported" }
  }
}

# Supply pin boxes of a block instance in die coordinates, by net, keyed by
# the wire's centre line: y -> {{x_low x_high} ...}
proc pin_wires {inst layer} {
  set wires [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} continue
        lassign [place_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] x_low y_low x_high y_high
        dict lappend wires [list [$net getName] [expr {($y_low + $y_high) / 2}]] [list $x_low $x_high]
      }
    }
  }
  return $wires
}

# Cuts from the pin layer up, of the supply nets: {net x y x_low x_high}
proc pin_layer_cuts {block layer} {
  set cuts {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[$via getBottomLayer] ne $layer} continue
        lappend cuts [list $net_name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
  return $cuts
}

# The wire of the given pin wires under each cut: cut -> count of wires
proc landings {cuts wires} {
  set counts {}
  foreach cut $cuts {
    lassign $cut net_name x y
    set hits 0
    if {[dict exists $wires [list $net_name $y]]} {
      foreach span [dict get $wires [list $net_name $y]] {
        lassign $span x_low x_high
        if {$x >= $x_low && $x <= $x_high} { incr hits }
      }
    }
    lappend counts $hits
  }
  return $counts
}

if {[catch {

  set_thread_count [setting FLOW_THREADS 4]
  set engine_odb [setting ENGINE_ODB $root/build/tlsrx_engine/final.odb]
  set slice_lef [setting SLICE_LEF $root/build/tlsrx_slice/tlsrx_slice.lef]
  set power_tsv [setting POWER_TSV $root/build/signoff/tlsrx_engine/power/instances.tsv]
  set slice_power_tsv [setting SLICE_POWER_TSV $root/build/signoff/tlsrx_slice/power/instances.tsv]
  set slice_config [setting SLICE_CONFIG $root/signoff/tlsrx_slice.toml]
  set source_config [setting SOURCES $root/signoff/tlsrx_engine.toml]
  set work [setting WORK $root/build/irhier]
  set tiles [setting TILES 8x8]
  set supply_volts 0.7
  set limit_percent 1.5
  # the specification's 2% per rail for both levels' drops added
  set sum_limit_percent 2.0
  set slice_ir [setting SLICE_IR $root/build/signoff/tlsrx_slice/ir]
  if {![regexp {^([1-9][0-9]*)x([1-9][0-9]*)$} $tiles whole columns rows]} {
    error "TILES '$tiles' is not of the form COLUMNSxROWS"
  }
  file mkdir $work

  # views
  set kit $::env(FLOW_HOME)/platforms/asap7
  foreach lef [list $kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $slice_lef] {
    require_file $lef LEF
    read_lef $lef
  }
  require_file $engine_odb database
  read_db $engine_odb
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]

  # power of every instance
  set table [read_power_table $power_tsv]
  set powers [dict create]
  set slices {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    set supplied 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} { set supplied 1 }
    }
    if {![dict exists $table $name]} {
      if {$supplied} { error "$power_tsv has no row for instance $name ([$master getName])" }
      continue
    }
    lassign [dict get $table $name] cell watts
    if {$cell ne [$master getName]} { error "$power_tsv gives $name as $cell, the database as [$master getName]" }
    if {[$master isBlock]} {
      lappend slices $inst
      # The engine's report has no power view of the slice, so its row is empty.
      if {$watts == 0} {
        if {[$master getName] ne "tlsrx_slice"} { error "$power_tsv gives block $name no power" }
        if {![info exists slice_watts]} { set slice_watts [slice_power $slice_power_tsv $slice_config] }
        set watts $slice_watts
      }
    }
    dict set powers $inst $watts
  }
  if {[llength $slices] == 0} { error "$engine_odb holds no slice instance" }

  # slices to tiles
  set pin_layer [$tech findLayer M6]
  set cuts [pin_layer_cuts $block $pin_layer]
  set slice_wires [dict create]
  foreach inst $slices {
    dict for {key spans} [pin_wires $inst $pin_layer] { foreach span $spans { dict lappend slice_wires $key $span } }
  }
  set before [landings $cuts $slice_wires]
  set landed 0
  foreach count $before {
    if {$count > 1} { error "a cut lands on two slice pin wires" }
    incr landed $count
  }
  puts "$landed of [llength $cuts] cuts from M6 up land on the slices' supply pins"
  if {$landed == 0} { error "no cut lands on a slice supply pin" }

  set tile_lib [odb::dbLib_create $db slice_tiles $tech "/"]
  set tile_wires [dict create]
  set tile_power [dict create]
  set placements {}
  foreach inst $slices {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] slice_x slice_y
    set flip_x [expr {[$inst getOrient] in {MY R180}}]
    set flip_y [expr {[$inst getOrient] in {MX R180}}]
    set name [$inst getName]

    # slice-local supply wires and cut columns
    set wires {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend wires [list [$mterm getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set columns_used {}
    foreach cut $cuts {
      lassign $cut net_name x y x_low x_high
      if {$x < $slice_x || $x > $slice_x + $width || $y < $slice_y || $y > $slice_y + $height} continue
      if {$flip_x} {
        lappend columns_used [list [expr {$slice_x + $width - $x_high}] [expr {$slice_x + $width - $x_low}]]
      } else {
        lappend columns_used [list [expr {$x_low - $slice_x}] [expr {$x_high - $slice_x}]]
      }
    }
    if {[llength $columns_used] == 0} { error "no cut lands on $name" }
    set rows_used {}
    foreach wire $wires { lappend rows_used [list [lindex $wire 3] [lindex $wire 5]] }
    set x_edges [boundaries $columns_used $width $columns "cut columns"]
    set y_edges [boundaries $rows_used $height $rows "pin wires"]

    set share [expr {[dict get $powers $inst] / ($columns * $rows)}]
    set supply_nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        dict set supply_nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    dict unset powers $inst

    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x_low [lindex $x_edges $column]
        set x_high [lindex $x_edges [expr {$column + 1}]]
        set y_low [lindex $y_edges $row]
        set y_high [lindex $y_edges [expr {$row + 1}]]
        set tile_name "${name}_tile_${row}_${column}"
        set tile_master [odb::dbMaster_create $tile_lib [string map {\\ {}} $tile_name]]
        $tile_master setType BLOCK
        $tile_master setWidth [expr {$x_high - $x_low}]
        $tile_master setHeight [expr {$y_high - $y_low}]
        dict for {pin_name net} $supply_nets {
          set mterm [odb::dbMTerm_create $tile_master $pin_name INOUT [$net getSigType]]
          set mpin [odb::dbMPin_create $mterm]
          set shapes 0
          foreach wire $wires {
            lassign $wire wire_pin layer left bottom right top
            if {$wire_pin ne $pin_name} continue
            set middle [expr {($bottom + $top) / 2}]
            if {$middle < $y_low || $middle >= $y_high || $right <= $x_low || $left >= $x_high} continue
            odb::dbBox_create $mpin $layer [expr {max($left, $x_low) - $x_low}] [expr {$bottom - $y_low}] \
              [expr {min($right, $x_high) - $x_low}] [expr {$top - $y_low}]
            incr shapes
          }
          if {$shapes == 0} { error "tile $row,$column of $name has no $pin_name wire" }
        }
        $tile_master setFrozen
        set tile_x [expr {$flip_x ? $slice_x + $width - $x_high : $slice_x + $x_low}]
        set tile_y [expr {$flip_y ? $slice_y + $height - $y_high : $slice_y + $y_low}]
        lappend placements [list $tile_master $tile_name $orient $tile_x $tile_y $supply_nets $share $name $row $column]
      }
    }
  }

  # The timing network learns of new masters only as a library read from LEF.
  $db triggerPostReadLef $tech $tile_lib
  foreach placement $placements {
    lassign $placement tile_master tile_name orient tile_x tile_y supply_nets share name row column
    set tile [odb::dbInst_create $block $tile_master $tile_name]
    $tile setOrient $orient
    $tile setLocation $tile_x $tile_y
    $tile setPlacementStatus FIRM
    dict for {pin_name net} $supply_nets { [$tile findITerm $pin_name] connect $net }
    dict set powers $tile $share
    dict set tile_power [string map {\\ {}} [$tile getName]] [list $name $row $column]
    dict for {key spans} [pin_wires $tile $pin_layer] { foreach span $spans { dict lappend tile_wires $key $span } }
  }

  # Each cut must land on one tile wire exactly where it landed on a slice wire.
  set after [landings $cuts $tile_wires]
  foreach count_before $before count_after $after cut $cuts {
    if {$count_before != $count_after} {
      lassign $cut net_name x y
      error "the $net_name cut at ([microns $x], [microns $y]) lands on $count_after tile wires, on $count_before slice wires"
    }
  }
  puts "[llength $slices] slices replaced by $columns x $rows tiles each; all $landed cuts land on the tiles as on the slices"

  # Resistance per square of each metal is the kit's resistance per micron
  # (setRC.tcl, kOhm/um) times the layer's minimum width from the tech LEF,
  # and each cut's resistance is the kit's figure for its via layer. The kit
  # gives none above M7 and V8: M8 and M9 take M7's figure and V9 takes V8's.
  set rc_file $kit/setRC.tcl
  require_file $rc_file "kit RC file"
  set channel [open $rc_file r]
  set rc_text [read $channel]
  close $channel
  set ohms [dict create]
  foreach {whole kind name value} [regexp -all -inline -line {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || ![string is double -strict $value]} { error "$rc_file: cannot use '$whole'" }
    if {$kind eq "layer"} {
      dict set ohms $name [expr {$value * 1000.0 * [$layer getWidth] / $dbu}]
    } else {
      dict set ohms $name [expr {$value * 1000.0}]
    }
  }
  foreach {name copy} {M8 M7 M9 M7 V9 V8} {
    if {![dict exists $ohms $copy]} { error "$rc_file gives no resistance for $copy" }
    dict set ohms $name [dict get $ohms $copy]
  }
  foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    if {![dict exists $ohms $name]} { error "$rc_file gives no resistance for $name" }
  }
  dict for {name value} $ohms { [$tech findLayer $name] setResistance $value }
  puts "ohms per square or per cut: [dict map {name value} $ohms { format %.4g $value }]"

  # powers and supplies
  set total 0.0
  set drawing [dict create]
  dict for {inst watts} $powers {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
    if {$watts > 0} { dict set drawing [string map {\\ {}} [$inst getName]] 1 }
  }
  puts [format "%d instances draw %.4f W" [dict size $powers] $total]
  set_pdnsim_net_voltage -net VDD -voltage $supply_volts
  set_pdnsim_net_voltage -net VSS -voltage 0

  # bumps as the only sources
  set half [expr {round(0.8 * $dbu)}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "$engine_odb has no net $net_name" }
    # Pins that the grid generator made where straps meet the die's edge are
    # no supply entries: they become plain wires, and the bumps the sources.
    foreach bterm [$net getBTerms] {
      set wire [odb::dbSWire_create $net ROUTED]
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $bpin
      }
      odb::dbBTerm_destroy $bterm
    }
    set points [read_sources $source_config $net_name]
    set straps [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { dict lappend straps [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
    set port [odb::dbBTerm_create $net ${net_name}_bumps]
    $port setIoType INOUT
    set pin [odb::dbBPin_create $port]
    foreach point $points {
      lassign $point layer_name x_um y_um
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} { error "$net_name source ($x_um, $y_um) names no layer $layer_name" }
      set x [expr {round($x_um * $dbu)}]
      set y [expr {round($y_um * $dbu)}]
      if {$x - $half < [$die xMin] || $x + $half > [$die xMax] || $y - $half < [$die yMin] || $y + $half > [$die yMax]} {
        error "$net_name source ($x_um, $y_um) lies outside the die"
      }
      set touches 0
      if {[dict exists $straps $layer]} {
        foreach strap [dict get $straps $layer] {
          lassign $strap left bottom right top
          if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            set touches 1
            break
          }
        }
      }
      if {!$touches} { error "$net_name source ($x_um, $y_um) meets no $layer_name shape of $net_name" }
      odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM
    puts "$net_name: [llength $points] source points from $source_config"
  }

  # the slice's own worst drop on each rail, from its sign-off run
  set slice_drops [dict create]
  foreach net_name {VDD VSS} {
    set path $slice_ir/$net_name.voltage.csv
    require_file $path "slice voltage file"
    set channel [open $path r]
    set header [gets $channel]
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
      close $channel
      error "$path: unexpected header '$header'"
    }
    set worst ""
    while {[gets $channel line] >= 0} {
      set fields [split $line ,]
      set volts [lindex $fields 5]
      if {[llength $fields] != 6 || ![string is double -strict $volts]} {
        close $channel
        error "$path: cannot parse '$line'"
      }
      set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
      if {$worst eq "" || $drop > $worst} { set worst $drop }
    }
    close $channel
    if {$worst eq ""} { error "$path holds no node" }
    dict set slice_drops $net_name $worst
    puts [format "%s: slice's own worst drop %.2f mV (%.2f %%) from %s" $net_name [expr {$worst * 1e3}] \
      [expr {100.0 * $worst / $supply_volts}] $path]
  }

  # solve
  set results [dict create]
  set sums [dict create]
  foreach net_name {VDD VSS} {
    set voltage_file $work/$net_name.voltage.csv
    file delete $voltage_file
    set start [clock milliseconds]
    tee -variable solver_report [list analyze_power_grid -net $net_name -voltage_file $voltage_file]
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    if {![regexp {Worstcase IR drop:\s*(\S+) V} $solver_report whole solver_drop]} {
      error "$net_name: the solver reported no worst-case drop"
    }
    if {![regexp {Total power\s*:\s*(\S+) W} $solver_report whole solver_power] || abs($solver_power - $total) > 0.01 * $total} {
      error "$net_name: the solver drew [expr {[info exists solver_power] ? $solver_power : "no"}] W, not the [format %.4f $total] W given"
    }
    require_file $voltage_file "voltage file"

    # worst node and worst cell of the top from the voltage file
    set channel [open $voltage_file r]
    set header [gets $channel]
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
      close $channel
      error "$voltage_file: unexpected header '$header'"
    }
    set worst_node ""
    set worst_cell ""
    set worst_tiles [dict create]
    set nodes 0
    while {[gets $channel line] >= 0} {
      set fields [split $line ,]
      lassign $fields instance terminal layer x y volts
      if {[llength $fields] != 6 || ![string is double -strict $volts]} {
        close $channel
        error "$voltage_file: cannot parse '$line'"
      }
      incr nodes
      set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
      set instance [string map {\\ {}} $instance]
      set row [list $drop $instance $layer $x $y]
      if {$worst_node eq "" || $drop > [lindex $worst_node 0]} { set worst_node $row }
      if {[dict exists $tile_power $instance]} {
        set slice [lindex [dict get $tile_power $instance] 0]
        if {![dict exists $worst_tiles $slice] || $drop > [lindex [dict get $worst_tiles $slice] 0]} {
          dict set worst_tiles $slice $row
        }
      }
      if {![dict exists $tile_power $instance] && [dict exists $drawing $instance] && ($worst_cell eq "" || $drop > [lindex $worst_cell 0])} { set worst_cell $row }
    }
    close $channel
    if {$nodes == 0 || $worst_cell eq ""} { error "$voltage_file holds no instance node" }

    set drop [expr {max($solver_drop, [lindex $worst_node 0])}]
    set percent [expr {100.0 * $drop / $supply_volts}]
    lassign $worst_node node_drop instance layer x y
    if {[dict exists $tile_power $instance]} {
      lassign [dict get $tile_power $instance] slice row column
      set place "tile $row,$column of [string map {\\ {}} $slice]"
    } else {
      set place "cell $instance"
    }
    puts [format "%s: worst drop %.2f mV (%.2f %%), worst node %.2f mV at %s (%s, %s) on %s" \
      $net_name [expr {$drop * 1e3}] $percent [expr {$node_drop * 1e3}] $layer $x $y $place]
    lassign $worst_cell cell_drop instance layer x y
    puts [format "%s: worst top cell drawing power %s, %.2f mV (%.2f %%) at (%s, %s)" \
      $net_name $instance [expr {$cell_drop * 1e3}] [expr {100.0 * $cell_drop / $supply_volts}] $x $y]
    puts [format "%s: solved in %.0f s over %d instance nodes" $net_name $seconds $nodes]
    dict set results $net_name $percent

    # Both levels added at each slice's worst point: the top's worst node on
    # the slice's tiles plus the slice's own worst drop, wherever it lies in
    # the slice, which is conservative.
    if {[dict size $worst_tiles] != [llength $slices]} {
      error "$net_name: [dict size $worst_tiles] of [llength $slices] slices have a node in the voltage file"
    }
    set worst_sum 0.0
    dict for {slice row} $worst_tiles {
      lassign $row tile_drop instance layer x y
      set sum [expr {$tile_drop + [dict get $slice_drops $net_name]}]
      puts [format "%s: %s, top %.2f mV at (%s, %s) plus the slice's %.2f mV: %.2f mV (%.2f %%)" $net_name \
        [string map {\\ {}} $slice] [expr {$tile_drop * 1e3}] $x $y [expr {[dict get $slice_drops $net_name] * 1e3}] \
        [expr {$sum * 1e3}] [expr {100.0 * $sum / $supply_volts}]]
      set worst_sum [expr {max($worst_sum, $sum)}]
    }
    dict set sums $net_name [expr {100.0 * $worst_sum / $supply_volts}]
  }

} message]} {
  puts "Error: $message"
  exit 1
}

set over 0
dict for {net_name percent} $results {
  puts [format "IR %s %.2f %% (at most %s)" $net_name $percent $limit_percent]
  if {$percent > $limit_percent} { set over 1 }
}
dict for {net_name percent} $sums {
  puts [format "IR %s both levels %.2f %% at the worst slice (at most %s)" $net_name $percent $sum_limit_percent]
  if {$percent > $sum_limit_percent} { set over 1 }
}
exit $over
