# ==============================================================================
# scan_out_order.tcl
# Scan output gate ahead of its port buffer
# ==============================================================================

# Tops placed before the placement step put the gate behind the port buffer
# had each scan_out driven by its AND gate, which sign-off's port buffer
# check refuses. The gate goes ahead of the buffer, which drives the port.
set block [ord::get_db_block]
set reordered 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set gate [$block findInst scan_out_gate$chain]
    if {$gate eq "NULL"} continue
    set port_net [$bterm getNet]
    set between [[$gate findITerm A] getNet]
    set buffer [[$between getFirstOutput] getInst]
    set chain_end [[$buffer findITerm A] getNet]
    foreach net [list $port_net $between $chain_end] { $net setDoNotTouch 0 }
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    [$gate findITerm A] disconnect
    [$gate findITerm Y] disconnect
    [$gate findITerm A] connect $chain_end
    [$gate findITerm Y] connect $between
    [$buffer findITerm A] connect $between
    [$buffer findITerm Y] connect $port_net
    $port_net setDoNotTouch 1
    incr reordered
}
utl::info FLW 120 "$reordered scan output gates moved ahead of their port buffers"
