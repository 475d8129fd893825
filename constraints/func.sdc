# tdmr_detector, function mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Test controls
# Scan shift and the reset bypass are off in function mode.
set_case_analysis 0 [get_ports scan_en]
# Resets come through reset_sync, not straight from the pins.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they carry a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# Samples from the equalizer, west edge
set core_reference [at_mean_arrival clk]
set sample_ports [get_ports {smp_valid smp_start smp_data[*]}]
set_input_delay {*}$core_reference -max 400 $sample_ports
set_input_delay {*}$core_reference -min 0 $sample_ports

# Neighbor values from the track buffer, south edge
set neighbor_ports [get_ports {nbr_valid nbr_start nbr_data[*]}]
set_input_delay {*}$core_reference -max 600 $neighbor_ports
set_input_delay {*}$core_reference -min 0 $neighbor_ports

# LLRs to the LDPC decoder, east edge
set llr_ports [get_ports {llr_valid llr_data[*] llr_window[*]}]
set_output_delay {*}$core_reference -max 450 $llr_ports
set_output_delay {*}$core_reference -min 0 $llr_ports

# Scan data, idle in function mode but timed on clk
set_input_delay {*}$core_reference -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]

# APB, south edge
set apb_reference [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -max 2000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 2000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# Reset pins
# Both resets are asserted asynchronously and reach only the first stage of
# their reset_sync. Each is launched from its own clock so that the first
# stage has a start point, and keeps a bound of one core period and no hold
# check in place of a budget.
set_input_delay {*}$core_reference 0 [get_ports rst_n]
set_input_delay {*}$apb_reference 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB and core crossings
# The request and acknowledge levels and the core reset cross through
# sync_2ff, and the held address, data and read data stay stable for at least
# two cycles of the receiving clock before they are sampled. A bound of one
# core period keeps their skew well inside that window.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks pclk]
# Same crossings: the two clocks are asynchronous, so hold has no meaning here.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
