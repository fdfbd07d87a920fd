# Usage: ODB=build/tlsrx_slice/final.odb openroad -exit -no_init scripts/utilization.tcl

set target_pct 56.0

proc fail {message} {
  puts "FAIL utilization: $message"
  exit 1
}

if {[catch {

if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} { fail "no database: set ODB to a slice .odb" }
if {[catch {read_db $::env(ODB)} message]} { fail "cannot read $::env(ODB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(ODB) holds no block" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Standard cells, taps and macros over the core. Fillers and decaps only
# fill the gaps left by the others, so they are left out.
set counted 0.0
set cells 0
set macros 0
set filler 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    incr filler
    continue
  }
  if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }
  set counted [expr {$counted + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} { incr macros } else { incr cells }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0 || $cells == 0} { fail "no core area or no standard cells in [$block getName]" }
set utilization [expr {100.0 * $counted / $core_area}]

# The specification gives 56% to the percent, so the figure must round to it.
puts [format "%s: %d standard cells and taps, %d macros, %.1f um2 over a core of %.1f um2; %d fillers and decaps left out" \
  [$block getName] $cells $macros [expr {$counted / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] $filler]
if {abs($utilization - $target_pct) < 0.5} {
  puts [format "PASS utilization: %.2f%% (specification %.0f%%)" $utilization $target_pct]
} else {
  fail [format "%.2f%% (specification %.0f%%)" $utilization $target_pct]
}

} message]} {
  fail "script error: $message"
}
