# ORFS synthesis of the slice with flip-flops named after their RTL registers
yosys -import

# ORFS names the flops right after the generic synthesis, but the opt pass
# that follows rebuilds some of them under private names when it folds an
# enable into them (slot_valid, for one). We name every flop bit once more
# right before it is mapped to a cell, so the netlist can be compared with the
# RTL register by register. Under Tcl, Yosys's rename is called renames, and
# rename below is Tcl's own.
rename dfflibmap orfs_dfflibmap
proc dfflibmap { args } {
  splitnets
  renames -wire t:*DFF*
  orfs_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
