# -----------------------------------------------------------------------------
# power_netlist.tcl  Database copy and netlist for activity annotation
# -----------------------------------------------------------------------------

read_db $::env(POWER_SOURCE_ODB)

# Flat names keep the hierarchy's slashes, which SAIF names cannot hold, so
# every slash becomes a dot in the copy that is both simulated and analysed.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first "/" $name] < 0} continue
  set new_name [string map {/ .} $name]
  if {![$object rename $new_name]} {
    error "cannot rename $name to $new_name, the name is taken"
  }
  incr renamed
}
puts "renamed $renamed instances and nets"

write_db $::env(POWER_ODB)
write_verilog $::env(POWER_NETLIST)
