# ==============================================================================
#  read_back_netlist.tcl   netlist against the cell libraries in Yosys
# ==============================================================================

yosys -import

foreach library $::env(READ_LIBERTY) {
    read_liberty -lib $library
}
read_verilog $::env(READ_NETLIST)
hierarchy -check -top $::env(READ_TOP)
check -assert

# Cell count of the top module
set stat_file $::env(READ_WORK)/stat.txt
tee -q -o $stat_file stat
set channel [open $stat_file]
regexp {(\d+) +cells} [read $channel] -> cells
close $channel
puts "report $::env(READ_TOP): $cells cells, hierarchy and checks clean"
