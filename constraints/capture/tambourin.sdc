source /opt/signoff/sdc.tcl

# capture pulses come at the shift rate, so the clocks, uncertainty and derates are those of shift
source constraints/shift/clocks.sdc
source constraints/capture/test.sdc
source constraints/func/boundary.sdc

source constraints/func/beams.sdc
source constraints/func/cable.sdc
source constraints/func/registers.sdc

# reset pins reach their registers through the bypass as in shift, and scan outputs show the chain ends
source constraints/shift/resets.sdc
source constraints/shift/scan.sdc
source constraints/func/stops.sdc

# one domain's clock pulses in a capture cycle, so a crossing keeps its functional bound and has no hold race
source constraints/func/crossings.sdc

# The ensemble SRAM read keeps one cycle here. Shift leaves the wrapper's read enable at any value, so the
# two-cycle read of the functional modes has no proof in capture, and 50 ns hold the whole access.
