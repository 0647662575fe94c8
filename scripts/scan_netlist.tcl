read_db $::env(DATABASE)

# EDIT lists scripts that change the database first, such as the bad cases
# that the check must reject
if {[info exists ::env(EDIT)]} {
  foreach script $::env(EDIT) {
    source $script
  }
}

write_verilog $::env(NETLIST)
