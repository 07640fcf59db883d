# Deliberate faults for the flow check, which must fail on them: a query that matches
# nothing, and an output left without a delay
set_false_path -from [get_ports no_such_port]
unset_output_delay -clock clk [get_ports err_ptr_fatal]
