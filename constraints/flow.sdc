# tdmr_detector, the flow's constraints (times in ps, loads in fF)
#
# Function mode with scan_en left free, so that the flow buffers the scan
# enable and repairs hold on the scan paths (flop to SI) as well as on the
# functional ones. Sign-off times func.sdc and shift.sdc, each with scan_en
# held by case analysis. test_mode stays at 0 here: with it free, rst_n
# would reach every register through the reset bypass within one core
# period, a path that exists only in shift mode at 100 MHz.
# The flow copies this file into its results, so func.sdc is found through
# the flow's input folder.
source [file join $::env(FLOW_INPUTS) constraints func.sdc]

# scan_en settles long before a capture or shift edge, and in shift it has
# 7 ns at 100 MHz. It is given no budget here, so that its tree of about
# 7,600 loads is buffered for slew and not sized for a 900 MHz path.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_reference 0 [get_ports scan_en]
