# Usage: ODB=build/<level>/final.odb openroad -exit -no_init scripts/hold_buffer_area.tcl

set limit_pct 10.0

proc fail {message} {
  puts "FAIL hold_buffer_area: $message"
  exit 1
}

if {[catch {

if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} { fail "no database: set ODB to a level's .odb" }
if {[catch {read_db $::env(ODB)} message]} { fail "cannot read $::env(ODB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(ODB) holds no block" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Hold repair names its buffers hold<n>. Cell area is the standard cells
# without fillers and decaps; macros are not cells.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area <= 0} { fail "no standard cell area found in [$block getName]" }

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s: %d hold buffers, %.2f um2 of %.2f um2 cell area" [$block getName] $hold_count $hold_area $cell_area]
if {$share < $limit_pct} {
  puts [format "PASS hold_buffer_area: %.2f%% of cell area (limit %.0f%%)" $share $limit_pct]
} else {
  fail [format "%.2f%% of cell area (limit %.0f%%)" $share $limit_pct]
}

} message]} {
  fail "script error: $message"
}
