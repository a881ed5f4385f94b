# ==============================================================================
# write_netlist.tcl
# Verilog netlist out of an OpenROAD database
# ==============================================================================

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# A net that keeps a port's name after the port was moved to another net
# (the tie net left behind by chain stitching) would be merged with the port
# by any Verilog reader, so it is written under a name of its own.
foreach net [$block getNets] {
    set name [$net getName]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
        $net rename "${name}_detached"
        puts "NETLIST renamed $name"
    }
}

write_verilog $::env(NETLIST_OUT)
