# Read only by the timing models, after the functional constraints. Synthesis, layout and sign-off
# keep the pin bounds of resets.sdc and stops.sdc, which the block meets inside itself.

# Every reset pin clears only reset synchronizer stages, its own domain's and its partners' flags, and
# the test bypass is closed in functional mode. A release at any time is resolved inside the
# synchronizers, so the chip needs only a level free of glitches, held for the minimum length.
set_false_path -from [get_ports {cclk_rst_n sclk_rst_n lclk_rst_n pclk_rst_n}]

# Every stop request enters only the first stage of a synchronizer on its domain's ungated clock, so
# it can change at any time against every block clock.
set_false_path -from [get_ports {stop_cclk_req stop_sclk_req stop_lclk_req stop_pclk_req}]
