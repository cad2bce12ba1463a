set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set core_clock [at_mean_arrival cclk]
set_input_delay {*}$core_clock -max 10.0 $core_chains
set_input_delay {*}$core_clock -min 0.0 $core_chains
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

set sample_chains [get_ports {scan_in[4] scan_in[5]}]
set sample_outputs [get_ports {scan_out[4] scan_out[5]}]
set sample_clock [at_mean_arrival sclk]
set_input_delay {*}$sample_clock -max 10.0 $sample_chains
set_input_delay {*}$sample_clock -min 0.0 $sample_chains
set_output_delay {*}$sample_clock -max 10.0 $sample_outputs
set_output_delay {*}$sample_clock -min 0.0 $sample_outputs

set link_clock [at_mean_arrival lclk]
set_input_delay {*}$link_clock -max 10.0 [get_ports {scan_in[6]}]
set_input_delay {*}$link_clock -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$link_clock -max 10.0 [get_ports {scan_out[6]}]
set_output_delay {*}$link_clock -min 0.0 [get_ports {scan_out[6]}]

set register_clock [at_mean_arrival pclk]
set_input_delay {*}$register_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[7]}]
