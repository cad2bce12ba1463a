include = "signoff/tambourin.limits.toml"
design = "design.json"
patience = 3

# the layout folder can be pointed at a trial run with -D layout=FOLDER
[vars]
layout = "build/layout"

[files]
synth = "build/synth/tambourin.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func/tambourin.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/tambourin.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture/tambourin.sdc"]

# the standard cells' and SRAMs' Liberty of the installed kit, which synthesis and every layout stage read;
# the command's default for the cells is the open flow platform's older copy
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# capture pulses at the shift rate: 3% setup uncertainty of the 50 ns period
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# the functional budgets hold at the shift and capture clocks too
[[timing.port]]
name = "beam_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "cable_*"
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "reg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 27.5]
output_ns = [0.0, 27.5]

# in test_mode the reset pins reach every register of their domain through the bypass
[[timing.port]]
name = "*_rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]

# scan ports against their chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The kit's extra rules run on one core and had not ended after more than an hour on this die, so DRC runs
# the main rules, as a release of this size does.
[decks]
extra_rules = false

# the kit's SRAM views, as the flow reads them; the command's default for the ensemble SRAM is the platform's copy
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the scan outputs are tied low in the RTL"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.write_gray", "u_input_fifo.read_gray", "u_output_fifo.write_published", "u_output_fifo.read_published"]
reason = "FIFO pointers in Gray code, registered before they cross and taken by two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_input_fifo.u_write_requester.request", "u_input_fifo.u_read_requester.request",
  "u_input_fifo.write_answer_ready", "u_input_fifo.read_answer_ready", "u_input_fifo.write_toggle",
  "u_input_fifo.u_read_requester.aligned",
  "u_output_fifo.core_request", "u_output_fifo.core_answer", "u_output_fifo.core_aligned",
  "u_output_fifo.link_request", "u_output_fifo.link_answer", "u_output_fifo.link_aligned",
]
reason = "single-bit levels of the FIFO realignment handshakes and the core wake toggle, each taken by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_register_file.sample_config_req", "u_register_file.core_config_req",
  "u_sample_config.ack", "u_core_config.ack",
  "u_sample_domain.u_sequencer.pending_valid", "u_core_domain.u_tracker.load_pending",
  "u_sample_config.number", "u_core_config.number",
]
reason = "configuration request and acknowledge levels, the pending and bank status bits and the received configuration numbers (static outside a transfer), each bit taken by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["stop_cclk_req", "stop_sclk_req", "stop_lclk_req", "stop_pclk_req"]
reason = "stop requests are asynchronous pins, synchronized in two stages on each domain's ungated clock"

[[crossing]]
scheme = "qualified"
from = [
  "u_input_fifo.memory*", "u_output_fifo.core_answer_pointer", "u_output_fifo.core_answer_position",
  "u_output_fifo.link_answer_pointer", "u_input_fifo.write_answer", "u_input_fifo.read_answer",
]
reason = "FIFO entries are read only behind the synchronized write pointer, and realignment answers are held until their ready level has been synchronized"

[[crossing]]
scheme = "qualified"
from = [
  "u_register_file.committed_number", "u_register_file.committed_length", "u_register_file.committed_phase",
  "u_register_file.committed_shift", "u_register_file.committed_basis", "u_register_file.committed_bases",
]
reason = "committed configuration is held from the request until the acknowledge returns, and each receiver loads it behind its synchronized request"

[[crossing]]
scheme = "reset"
from = ["cclk_rst_n", "sclk_rst_n", "lclk_rst_n", "pclk_rst_n"]
modes = ["func"]
reason = "each reset pin clears its own domain's synchronizers and the partners' reset-flag synchronizers, and each flag that a partner's reset sets or clears is read only through a two-stage synchronizer on the consuming clock (make check-reset-flags)"

[[crossing]]
scheme = "other"
from = ["cclk_rst_n", "sclk_rst_n", "lclk_rst_n", "pclk_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the pins are timed against each clock for recovery and removal"

# planted faults for the restart run's checks
[[fault]]
patch = "tests/faults/overlapping_resets.patch"
fails = "bench:run/test=restart"

[[fault]]
patch = "tests/faults/link_stop_drops_entry.patch"
fails = "bench:run/test=restart"

[[fault]]
patch = "tests/faults/beam_flag_without_reset.patch"
fails = "bench:run/test=restart"

# planted faults for the idle link reset sweep of link_stop and the high numbers of registers
[[fault]]
patch = "tests/faults/link_aligned_before_adoption.patch"
fails = "bench:run/test=link_stop"

[[fault]]
patch = "tests/faults/core_number_top_bit.patch"
fails = "bench:run/test=registers"

# planted faults for the input FIFO depth at a core stop and the register domain's restart
[[fault]]
patch = "tests/faults/input_fifo_one_entry.patch"
fails = "bench:run/test=stall"

[[fault]]
patch = "tests/faults/register_restart_late.patch"
fails = "bench:run/test=registers"

# planted faults for the header model, the output FIFO rules and their port stand-ins, the link loss count
# and the sample domain's restart
[[fault]]
patch = "tests/faults/header_previous_status.patch"
fails = "bench:run/test=restart"

[[fault]]
patch = "tests/faults/output_fifo_write_past_full.patch"
fails = "bench:run/test=restart"

[[fault]]
patch = "tests/faults/output_fifo_read_past_write.patch"
fails = "bench:run/test=restart"

[[fault]]
patch = "tests/faults/sample_drop_unflagged.patch"
fails = "bench:run/test=stall"

[[fault]]
patch = "tests/faults/early_link_reset_drops_ensemble.patch"
fails = "bench:run/test=restart"

[[fault]]
patch = "tests/faults/restart_flag_kept.patch"
fails = "bench:run/test=restart"

[[fault]]
patch = "tests/faults/final_status_without_lost.patch"
fails = "bench:run/test=restart"

[[fault]]
patch = "tests/faults/lost_count_doubled.patch"
fails = "bench:run/test=restart"

[[fault]]
patch = "tests/faults/sample_restart_through_quiet.patch"
fails = "bench:run/test=sample_stop"

# planted faults for the lost count bound, the overrun in the restart run, the link stop with the output FIFO
# full, the missing restart flag and the final status of a frame closed early
[[fault]]
patch = "tests/faults/lost_report_held.patch"
fails = "bench:run/test=restart"

[[fault]]
patch = "tests/faults/overrun_tag_held.patch"
fails = "bench:run/test=restart"

[[fault]]
patch = "tests/faults/link_idle_needs_empty_fifo.patch"
fails = "bench:run/test=restart"

[[fault]]
patch = "tests/faults/restart_flag_lost.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/closed_status_without_restart.patch"
fails = "bench:run/test=reset_each"

# planted fault for the dispatch of a new configuration's first gate
[[fault]]
patch = "tests/faults/new_config_without_drain.patch"
fails = "bench:run/test=config_change"

# planted fault for the header after a counted loss
[[fault]]
patch = "tests/faults/lost_count_kept.patch"
fails = "bench:run/test=reset_each"
