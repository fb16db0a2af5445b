# ----------------------------------------------------------------------
# flat_session.tcl    Slice and partitions loaded and constrained flat
# ----------------------------------------------------------------------

set mode          [env_value LLR_MODE]
set corner        [env_value LLR_CORNER]
set stage         [env_value LLR_STAGE]
set slice_netlist [env_value LLR_SLICE_NETLIST]
set slice_spef    [env_value LLR_SLICE_SPEF]
set port_netlist  [env_value LLR_PORT_NETLIST]
set port_spef     [env_value LLR_PORT_SPEF]
set sdc           [file join [file dirname [info script]] .. constraints llr_slice.$mode.sdc]
set ports         {0 1 2 3 4 5 6 7}

if {$mode ni {func shift} || $corner ni {slow fast} || $stage ni {final placed}} {
    stop "mode $mode, corner $corner or stage $stage is unknown"
}
need_files $slice_netlist $slice_spef $port_netlist $port_spef $sdc
puts "Flat timing of llr_slice, $mode mode, $corner corner, $stage layout"

# ----------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------
read_cell_libraries
link_netlists llr_slice $port_netlist $slice_netlist

# Every SPEF is read before any delay is calculated, because OpenSTA
# joins a partition's port nets to the slice's nets only then
read_parasitics $slice_spef
foreach port $ports {
    read_parasitics $port_spef u_port_$port
}
check_annotation

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# A placed layout has no clock tree yet, so its clocks stay ideal
if {$stage eq "final"} {
    set ::clock_tree_built 1
}
source $sdc

# The slice SDC times each partition by its abstract, so it holds no
# exception for the crossings inside a partition. Flat timing sees those
# paths, and they get the partition's own crossing exceptions here, on the
# slice's clock names.
proc functional_d {clock prefix} {
    set pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[get_property $pin lib_pin_name] eq "D" && [string match $prefix* [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

foreach port $ports {
    if {$mode eq "func"} {
        set core [get_clocks core_clk]
        set tx   [get_clocks tx_clk_$port]
        set rx   [get_clocks rx_clk_$port]

        # Transmit FIFO, receive control FIFO and their reset handshakes
        foreach mac [list $tx $rx] {
            set_max_delay 1000 -ignore_clock_latency -from $core -to $mac
            set_max_delay 1000 -ignore_clock_latency -from $mac -to $core
            set_false_path -hold -from $core -to $mac
            set_false_path -hold -from $mac -to $core
        }

        # Scan hop from the receive to the transmit domain, through a lockup
        set_max_delay 1280 -ignore_clock_latency -from $rx -to $tx
        set_false_path -hold -from $rx -to $tx
    } else {
        # Functional crossings stay bounded in shift, cut at the D pins only
        set prefix u_port_$port/
        set core_d [functional_d scan_clk $prefix]
        foreach mac [list scan_clk_tx_$port scan_clk_rx_$port] {
            set mac_d [functional_d $mac $prefix]
            set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to $mac_d
            set_max_delay 1000 -ignore_clock_latency -from [get_clocks $mac] -to $core_d
            set_false_path -hold -from [get_clocks scan_clk] -to $mac_d
            set_false_path -hold -from [get_clocks $mac] -to $core_d
        }
    }
}
