# CLOCKS
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

# MODE
# Scan mode is tied by mode: 0 in func, 1 in shift. Scan enable is held at 0 in func only,
# and in shift stays free at the shift budget, so that shift times its tree too.
set_case_analysis $scan_state [get_ports scan_mode]
if {$scan_state == 0} { set_case_analysis 0 [get_ports scan_en] }

source constraints/margins.sdc

# TYPICAL-ONLY MACROS
source constraints/sram_derate.sdc

# CLOCK CROSSINGS
# Requests and acknowledges between the APB and core domains pass through two-stage
# synchronizers, with their data held stable meanwhile. The bound keeps each crossing
# within one core cycle, and hold between the unrelated clocks is not checked.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# RESETS
# Both reset pins are asynchronous. Each clears its synchronizer at once and gates the
# handshake outputs of its domain, so every path from the pin is bounded instead of
# timed against a clock, and has no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports apb_presetn]
set_max_delay 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# DOORBELLS
set_input_delay {*}$core -max $doorbell_budget [get_ports {db_valid db_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {db_valid db_data[*]}]
set_output_delay {*}$core -max $doorbell_budget [get_ports db_ready]
set_output_delay {*}$core -min 0 [get_ports db_ready]

# DESCRIPTORS
set_input_delay {*}$core -max $descriptor_budget [get_ports desc_ready]
set_input_delay {*}$core -min 0 [get_ports desc_ready]
set_output_delay {*}$core -max $descriptor_budget [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]

# CREDIT UPDATES
set_input_delay {*}$core -max $credit_budget [get_ports {cr_valid cr_vl[*] cr_fccl[*]}]
set_input_delay {*}$core -min 0 [get_ports {cr_valid cr_vl[*] cr_fccl[*]}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN
set core_scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# The one scan_en pin serves flops of both clocks, which stay asynchronous in shift. The
# tester holds it to the shift budget against each clock, so it also has an apb_pclk
# delay. A path from one clock's delay into the other clock's flops is a crossing, and
# is bounded by one shift period instead of the 1,176 ps crossing bound above, which no
# path from a 4.0 ns input delay can meet. Hold across the clocks is not checked. The
# bounds end at the enable's own ends, split by the clock of their flops, since sign-off
# credited no path to a bound through the port, and its timer crashed on one through the
# port's net.
if {$scan_state == 1} {
    set_input_delay {*}$apb -max $scan_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
    set apb_registers [lmap register [all_registers -clock apb_pclk] { get_full_name $register }]
    # A clock gate counts with the registers that it clocks, found back from their clock
    # pins through the clock tree's buffers
    foreach clock_pin [get_pins -quiet -of_objects [all_registers -clock apb_pclk] -filter "name == CLK"] {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
        while {[llength $driver] == 1} {
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {[string match ICG* $master]} { lappend apb_registers [get_full_name $cell] }
            if {![string match {BUF*} $master]} break
            set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]] -filter "direction == output"]
        }
    }
    set apb_registers [lsort -unique $apb_registers]
    set enable_apb_ends {}
    set enable_clk_ends {}
    foreach end [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
        if {[get_full_name [get_cells -of_objects $end]] in $apb_registers} {
            lappend enable_apb_ends $end
        } else {
            lappend enable_clk_ends $end
        }
    }
    # Before the scan flops are in, the enable reaches no end
    if {[llength $enable_apb_ends]} {
        set_max_delay $clock_period -ignore_clock_latency -from [get_clocks clk] -to $enable_apb_ends ;# enable on clk's delay
    }
    if {[llength $enable_clk_ends]} {
        set_max_delay $clock_period -ignore_clock_latency -from [get_clocks apb_pclk] -to $enable_clk_ends ;# enable on apb_pclk's delay
    }
}

set_input_delay {*}$apb -max 4000 [get_ports scan_apb_in]
set_input_delay {*}$apb -min 0 [get_ports scan_apb_in]
set_output_delay {*}$apb -max 4000 [get_ports scan_apb_out]
set_output_delay {*}$apb -min 0 [get_ports scan_apb_out]
