# tdmr_detector, scan shift mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Clocks
# Both clock ports come from one tester source at 100 MHz, in phase, so the
# two domains are timed together here.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Test controls
# Shift holds every scan flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The resets come straight from the pins, so the tester controls them.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they carry a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# Core-side ports
set core_reference [at_mean_arrival clk]
set core_inputs [get_ports {rst_n smp_valid smp_start smp_data[*] nbr_valid nbr_start nbr_data[*] scan_in[*]}]
set core_outputs [get_ports {llr_valid llr_data[*] llr_window[*] scan_out[*]}]
set_input_delay {*}$core_reference -max 3000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 3000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# APB-side ports
set apb_reference [at_mean_arrival pclk]
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -max 3000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 3000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs
