set "::so::activity(beam_valid)" {36249.9 0.927999}
set "::so::activity(u_core_clock.u_stop_sync.q\$_DFF_PP0_.CLK)" {2.5497e+08 0.499995}
set "::so::activity(u_core_clock.u_stop_sync.q\$_DFF_PP0_.Q)" {2265.62 0.99}
set "::so::activity(u_core_domain.u_engines.g_engine\[0\].u_engine.power\[0\]\$_DFFE_PP0P_.CLK)" {2.5497e+08 0.499995}
set "::so::activity(u_core_domain.u_engines.g_engine\[0\].u_engine.power\[0\]\$_DFFE_PP0P_.Q)" {1.2e+07 0.5}
set "::so::activity(u_core_domain.u_engines.u_basis.coefficient\[0\]\$_DFF_PP0_.CLK)" {2.5497e+08 0.499995}
set "::so::activity(u_core_domain.u_engines.u_basis.coefficient\[0\]\$_DFF_PP0_.D)" {fast 0.5}
set "::so::activity(u_register_file.number\[0\]\$_DFFE_PP0P_.CLK)" {3.99984e+07 0.499969}
set "::so::activity(u_register_file.number\[0\]\$_DFFE_PP0P_.Q)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
