# CLOCKS
create_clock -name clk -period $clock_period [get_ports clk]

# MODE
# Scan enable is held at 0 in func only. In shift it stays free and takes the shift budget
# below like any other input, so that shift times the enable tree to every SE pin as well
# as the shift and capture paths.
if {$scan_state == 0} { set_case_analysis 0 [get_ports scan_en] }

source constraints/margins.sdc

# TYPICAL-ONLY MACROS
# The stores have a typical view only, so their delays carry 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT BUDGETS
# Every port is registered on both sides of the channel, so one set serves every neighbour
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [delete_from_list [all_outputs] [get_ports {scan_out[*]}]]
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Each chain leaves through a lockup latch open on the low phase of the clock, so its scan
# data is launched at the falling edge and the port keeps the rest of the cycle
set_output_delay {*}$outside -max $scan_output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
