set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(en)" {1e+08 0.25}
set "::so::activity(u_gate.u_cell.ENA)" {1e+08 0.25}
set "::so::activity(u_ram.u_macro.clk)" {2e+09 0.5}
set "::so::activity(u_ram.u_macro.ce_in)" {2e+08 0.125}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
