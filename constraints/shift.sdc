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
# Through shift the tester holds both resets high: a reset that fell would
# clear the chains. The reset synchronisers' first stages take rst_n and
# presetn on D, which shift does not load.
set_case_analysis 1 [get_ports {rst_n presetn}]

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

# Functional inputs in shift
# With scan_en at 1 every scan flop (SDFH) loads SI, not D, and every clock
# gate (ICG) passes its clock whatever ENA holds, so what arrives at the D
# inputs of the clk flops and at the ENA inputs of the clock gates (all of
# them on clk) is never captured in shift. The pclk tree is about 470 ps shorter than the clk
# tree, and without this exception the APB holding registers' paths to those
# inputs fail hold by up to 407 ps (1,855 endpoints at SS) in the
# final layout. Only hold from pclk is cut; setup stays checked, and the SI
# inputs, which shift does load, keep every check. The scan shift simulation
# of the final netlist (make check-scan-final) shifts through the pclk
# registers at the head of chain 0 while the clk flops behind them shift on.
set shift_clk_flops [all_registers -clock clk -edge_triggered]
set shift_functional_inputs [concat \
  [get_pins -of_objects $shift_clk_flops -filter "direction == input && lib_pin_name == D"] \
  [get_pins -hierarchical -filter "lib_pin_name == ENA"]]
set_false_path -hold -from [get_clocks pclk] -to $shift_functional_inputs
