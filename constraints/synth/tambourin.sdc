# Synthesis reads the functional constraints with two changes, so that it can turn register
# enables into clock gates. It gates an enable only where every input that reaches the registers'
# set, clear or enable logic is timed, and both kinds of pin below reach every clear pin: the reset
# pins through each synchronizer, and test_mode through the synchronizer's test bypass.
#  - The reset pins are timed from their own domain's clock at the pin, in place of the bound of
#    constraints/func/resets.sdc, which synthesis takes as an exception.
#  - test_mode and scan_en, held by case analysis, are also timed from the core clock.
# Layout and sign-off read constraints/func/tambourin.sdc unchanged.
source /opt/signoff/sdc.tcl

source constraints/func/clocks.sdc
source constraints/func/test.sdc
source constraints/func/boundary.sdc

source constraints/func/beams.sdc
source constraints/func/cable.sdc
source constraints/func/registers.sdc
source constraints/func/scan.sdc

foreach domain {cclk sclk lclk pclk} {
    set_input_delay 0 -clock $domain [get_ports ${domain}_rst_n]
}
set_input_delay 0 -clock cclk [get_ports {test_mode scan_en}]

source constraints/func/stops.sdc
source constraints/func/crossings.sdc
source constraints/func/memories.sdc
