# The slice is a hardened block at the top, so its instances carry no
# parameters: the timer's netlist reader takes none on a cell.
set slice_rtl [read [open $::env(PROJECT_ROOT)/rtl/tlsrx_slice.sv]]
foreach {match name} [regexp -all -inline {(?:local)?param(?:eter)?\s+(?:int\s+)?(\w+)\s*=} $slice_rtl] {
  setparam -unset $name t:tlsrx_slice
}
