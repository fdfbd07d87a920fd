# Both levels: detailed routing along the guides that the database holds

source [file dirname [info script]]/$::env(LEVEL).tcl
source $root/flow/kit.tcl
read_db $build/5_1_grt.odb
if {![grt::have_routes]} { error "$build/5_1_grt.odb holds no global routes" }

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# a trunk rule that serves global routing only
if {[info exists trunk_rule_detailed] && !$trunk_rule_detailed} {
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      $net setNonDefaultRule NULL
      incr released
    }
  }
  puts "trunk rule taken off $released nets for detailed routing"
}
# Clock pins reach M5 through stacks placed inside their cells, since the
# router's own pin access leaves them on M3 and M4 outside the cells.
if {$clock_stacks} { source $root/flow/clock_stacks.tcl }
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
if {$clock_stacks} { source $root/flow/clock_stacks_join.tcl }
check_antennas -report_file $build/antenna.rpt
write_db $build/5_2_route.odb
