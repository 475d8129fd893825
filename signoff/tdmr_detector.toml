include = "signoff/tdmr_detector.limits.toml"
design = "design.json"

[files]
synth = "build/tdmr_detector/synth.v"
odb = "build/tdmr_detector/final.odb"
gds = "build/tdmr_detector/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flop for a scan flop after the floorplan, with SE on scan_en, and stitches the eight chains from scan_in to scan_out after placement, in place of the RTL's tie-low on scan_out. With scan_en held low every scan flop takes its D input and the function is the RTL's. test_mode is an RTL port (the reset bypass) and is not held."

[[allow]]
what = "latch"
names = ["scan_lockup_pclk"]
reason = "Lockup latch (DLLx1, open while pclk is low) between the pclk flops at the head of chain 0 and the first clk flop. It holds the shifted bit for half a cycle, so the chain tolerates the skew between the two clock trees in shift. It feeds only a scan input."

# Unread APB inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are 32-bit words at word-aligned addresses, so the two byte-address bits are ignored, as the interface description states."

[[allow]]
what = "unread_input"
names = ["apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "No register has a field above bit 22, so synthesis removes the held write-data flops of bits 31 to 23 and these pins drive nothing."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and reaches only the first stage of the core's reset_sync. test_mode is 0 in func, so the bypass to the pin is off."

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.stage1"]
modes = ["func"]
reason = "presetn is asserted asynchronously and reaches only the first stage of the APB reset_sync. test_mode is 0 in func, so the bypass to the pin is off."

# Core reset seen by the APB interface
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_sync.q", "u_core_reset.g_hold.holding"]
to = ["u_apb_if.u_core_rst_sync.stage1"]
reason = "The core's internal reset is the OR of the synchronised rst_n and the flop that stretches it by 16 core cycles. u_core_rst_sync brings it into pclk, where apb_if refuses transfers while the core is in reset. The OR can pulse low when rst_n falls again in the cycle in which the stretch ends, and apb_if then takes at most one access, which it refuses a cycle later."

# Request and acknowledge levels
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.req"]
to = ["u_cfg_regs.u_req_sync.stage1"]
reason = "The four-phase request level from apb_if enters the core through u_req_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.ack"]
to = ["u_apb_if.u_ack_sync.stage1"]
reason = "The four-phase acknowledge level from the core returns to apb_if through u_ack_sync."

# Held access and answer
[[crossing]]
scheme = "qualified"
from = ["u_apb_if.addr_q", "u_apb_if.req_wdata", "u_apb_if.req_write"]
reason = "The address, write data and direction of an access are captured before the request rises and held until the acknowledge has fallen, and presetn does not clear them. The core uses them only in the cycle in which it first sees the synchronised request high, through the write enables and clock gates of its registers and the answer gate."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.ack_rdata", "u_cfg_regs.ack_err"]
to = ["u_apb_if.apb_prdata", "u_apb_if.apb_pslverr"]
reason = "The read data and error flag are registered with the acknowledge and change only at the next access; a core reset leaves them as they are. apb_if samples them only in the cycle in which the synchronised acknowledge completes the transfer."

# Scan ports in function mode
# The specification gives no budget for the idle scan ports in func, so we
# hold them to those of the stream ports on clk, which func.sdc uses.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.450]


# Committed views
# views/ keeps the release copies that make views writes under
# build/views/release, and make views-commit refreshes it from the released
# run. Liberty is compared figure by figure, within 1%.
[[rebuilt]]
committed = "views/tdmr_detector.lef"
built = "build/views/release/tdmr_detector.lef"

[[rebuilt]]
committed = "views/tdmr_detector_ss.lib"
built = "build/views/release/tdmr_detector_ss.lib"

[[rebuilt]]
committed = "views/tdmr_detector_ff.lib"
built = "build/views/release/tdmr_detector_ff.lib"

[[rebuilt]]
committed = "views/func_resolved.sdc"
built = "build/views/release/func_resolved.sdc"

[[rebuilt]]
committed = "views/shift_resolved.sdc"
built = "build/views/release/shift_resolved.sdc"

[[rebuilt]]
committed = "views/loop_paths.txt"
built = "build/views/release/loop_paths.txt"

[[rebuilt]]
committed = "views/slvt_share.txt"
built = "build/views/release/slvt_share.txt"

# Planted faults
# Each case of the design review that the testbench covers is put back into
# the RTL by a patch. R8 to R10 have no bench case. R8 is the memory plan at
# 16 states, which the RTL cannot be built for. R9 is the placement of the
# SRAMs, planted below in the floorplan check. R10 is the drop of the SoC grid
# on top of the block's, which only a new grid and the ir check can show.
[[fault]]
patch = "tests/cases/faults/r01_follow_job_waits_for_input.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/r02_slot_by_index_in_sector.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/r03_read_pointer_follows_beats.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/r04_forward_read_at_llr_unit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/r05_gates_without_reset.patch"
fails = "bench"

[[fault]]
name = "r05_four_state"
patch = "tests/cases/faults/r05_gates_without_reset.patch"
command = "tests/four_state/run.sh rtl build/four_state/fault"
says = "FOUR-STATE FAIL"

[[fault]]
patch = "tests/cases/faults/r06_request_after_core_reset.patch"
fails = "bench"

# At 1.111 ns the core takes the held access within three core cycles of the
# request, before the pclk edge at which presetn could clear it. The second
# apb_reset run, with clk at 4.0 ns, shows this fault.
[[fault]]
patch = "tests/cases/faults/r06_held_access_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/r07_read_ahead_of_beats.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/r11_anchor_at_newest_beat.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/r12_run_does_not_end_sector.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/r12_sector_windows_reset_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/r13_last_job_at_completion.patch"
fails = "bench"

# A one-line fault from outside the review. Only the core_reset run with clk
# at 0.5 ns shows it: there apb_if can still hold a request high when the core
# leaves its reset.
[[fault]]
patch = "tests/cases/faults/armed_kept_through_core_reset.patch"
fails = "bench"

# Own layout checks, on the results of make signoff
# Floorplan check on the placed database
[[fault]]
name = "floorplan_bad_inputs"
build = "BAD_DIR=build/flow/fault_floorplan PLACED_DB=build/flow/orfs/results/asap7/tdmr_detector/base/3_place.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/floorplan_bad/make_bad_inputs.tcl && cp build/flow/fault_floorplan/placed.odb build/flow/orfs/results/asap7/tdmr_detector/base/3_place.odb && cp build/flow/fault_floorplan/config.mk flow/config.mk"
command = "CHECK_DB=build/flow/orfs/results/asap7/tdmr_detector/base/3_place.odb openroad -no_init -no_splash -threads 1 -exit flow/check_floorplan.tcl"
says = "pin llr_valid lies on the notch or its edges"
needs = ["build/flow/orfs/results/asap7/tdmr_detector/base/3_place.odb"]

[[fault]]
name = "r09_macro_in_channel"
build = "SOURCE_DB=build/flow/orfs/results/asap7/tdmr_detector/base/3_place.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/faults/macro_in_channel.tcl"
command = "CHECK_DB=build/flow/orfs/results/asap7/tdmr_detector/base/3_place.odb openroad -no_init -no_splash -threads 1 -exit flow/check_floorplan.tcl"
says = "stands in the channel of"
needs = ["build/flow/orfs/results/asap7/tdmr_detector/base/3_place.odb"]

# Checks of the final database and netlist
[[fault]]
name = "pins_final"
build = "BAD_DIR=build/flow/fault_pins SOURCE_DB=build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/layout_bad/make_pins_bad.tcl && mv build/flow/fault_pins/pins.odb build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.odb"
command = "CHECK_DB=build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.odb openroad -no_init -no_splash -threads 1 -exit flow/check_pins.tcl"
says = "port test_mode has 0 pins, not 1"
needs = ["build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.odb"]
release = true

[[fault]]
name = "slvt_share"
build = "BAD_DIR=build/flow/fault_slvt SOURCE_DB=build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/layout_bad/make_slvt_bad.tcl && mv build/flow/fault_slvt/slvt.odb build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.odb"
command = "CHECK_DB=build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.odb openroad -no_init -no_splash -threads 1 -exit flow/check_slvt.tcl"
says = "SLVT share 40.00%"
needs = ["build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.odb"]
release = true

[[fault]]
name = "port_clocks"
build = "BAD_DIR=build/flow/fault_clock SOURCE_DB=build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/layout_bad/make_clock_bad.tcl && mv build/flow/fault_clock/clock.odb build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.odb"
command = "CHECK_DB=build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.odb SPEF=build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.spef CORNER=SS MODE=func openroad -no_init -no_splash -threads 1 -exit flow/check_port_clocks.tcl"
says = "of 16 smp registers have no clock buffer before them"
needs = ["build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.odb", "build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.spef"]
release = true

[[fault]]
name = "loop_paths"
build = "cat tests/cases/loop_bad/false_path.sdc >> constraints/func.sdc"
command = "LOOP_DB=build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.odb LOOP_SPEF=build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.spef openroad -no_init -no_splash -threads 1 -exit flow/loop_paths.tcl"
says = "FAIL loop_u_fwd:"
needs = ["build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.odb", "build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.spef"]
release = true

[[fault]]
name = "scan_final"
build = "python3 tests/cases/scan_bad/make_bad_netlist.py build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.v build/flow/reports/scan_chains_cts.txt build/scan/fault/bad.v && cp build/scan/fault/bad.v build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.v"
command = "python3 tests/scan/run.py build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.v build/flow/reports/scan_chains_cts.txt build/scan/final"
says = "FAIL chain 1 length"
needs = ["build/flow/orfs/results/asap7/tdmr_detector/eco/6_final.v"]
release = true
