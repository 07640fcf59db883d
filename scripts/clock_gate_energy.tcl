# Run by sta with GATE_WORK (a scratch folder) and GATE_LIBS (the typical SEQ Liberty of each
# flavour, RVT first). The power figures are the timer's own instance power, as in the sign-off
# power check, so its reading of the when conditions and of both supply pins' tables is the same.
set work $::env(GATE_WORK)
set libs $::env(GATE_LIBS)
set period_ns 1.176
set clock_slew_ns 0.020
set edges [expr {2.0 / ($period_ns * 1e-9)}]
set gated_flops 8
set flops {DFFHQNx1 DFFHQNx2 DFFHQNx3 SDFHx1 SDFHx2 SDFHx3 SDFHx4}
set flavours {R L SL}
set gate ICGx1_ASAP7_75t_R
set load_flop SDFHx1_ASAP7_75t_R

# PROBE NETLIST
# One flop of each kind on the clock port, and the gate with a group of flops on its output
file mkdir $work
set netlist [open $work/gate_probe.v w]
puts $netlist "module gate_probe (input clk, input ena, input se, input si, input d, output \[[expr {[llength $flops] * [llength $flavours] + $gated_flops - 1}]:0\] q);"
puts $netlist "  wire gclk;"
set bit 0
foreach flop $flops {
    foreach flavour $flavours {
        set cell ${flop}_ASAP7_75t_$flavour
        if {[string match SDF* $flop]} {
            puts $netlist "  $cell u_$cell (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(q\[$bit\]));"
        } else {
            puts $netlist "  $cell u_$cell (.CLK(clk), .D(d), .QN(q\[$bit\]));"
        }
        incr bit
    }
}
puts $netlist "  $gate u_gate (.CLK(clk), .ENA(ena), .SE(se), .GCLK(gclk));"
for {set i 0} {$i < $gated_flops} {incr i} {
    puts $netlist "  $load_flop u_gated_$i (.CLK(gclk), .D(d), .SE(se), .SI(si), .QN(q\[$bit\]));"
    incr bit
}
puts $netlist "endmodule"
close $netlist

# DESIGN
foreach lib $libs { read_liberty $lib }
read_verilog $work/gate_probe.v
link_design gate_probe
set_cmd_units -time ns -capacitance fF -power W
create_clock -name clk -period $period_ns [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_transition $clock_slew_ns [get_ports clk]
set voltage 0.7

proc pin_activity {pin density duty} {
    sta::set_power_pin_activity [get_pins $pin] $density $duty
}

proc power_of {instance} {
    return [sta::instance_power [get_cells $instance] [sta::cmd_scene]]
}

# Flops hold their state, half of them at 0 and half at 1, with the scan enable low
proc hold_state {value} {
    foreach pin [get_pins -of_objects [get_cells u_*] -filter "direction == input"] {
        set name [get_full_name $pin]
        switch -glob -- $name {
            */CLK { }
            */ENA { }
            */D { pin_activity $name 0 $value }
            */SE { pin_activity $name 0 0 }
            */SI { pin_activity $name 0 0.5 }
        }
    }
    foreach pin [get_pins -of_objects [get_cells u_*] -filter "direction == output"] {
        set name [get_full_name $pin]
        if {[string match */QN $name]} { pin_activity $name 0 [expr {1 - $value}] }
    }
}

proc clock_on {pins density} {
    foreach pin $pins { pin_activity $pin $density [expr {$density > 0 ? 0.5 : 0.0}] }
}

# FLOP CLOCK PINS
puts "clock at [format %.1f [expr {1e3 / $period_ns}]] MHz, [format %.0f [expr {$clock_slew_ns * 1e3}]] ps at the clock port, $voltage V, TT"
puts "FLOP cell internal_fj pin_ff switching_fj total_fj"
foreach flop $flops {
    foreach flavour $flavours {
        set cell ${flop}_ASAP7_75t_$flavour
        set energy 0.0
        foreach value {0 1} {
            hold_state $value
            clock_on [list u_$cell/CLK] $edges
            set energy [expr {$energy + [lindex [power_of u_$cell] 0] / ($edges / 2.0) / 2.0}]
        }
        set capacitance [get_property [get_lib_pins */$cell/CLK] capacitance]
        set switching [expr {$capacitance * $voltage * $voltage}]
        puts [format "FLOP %s %.4f %.4f %.4f %.4f" $cell [expr {$energy * 1e15}] $capacitance $switching \
            [expr {$energy * 1e15 + $switching}]]
    }
}

# CLOCK GATE
set gated_pins {}
for {set i 0} {$i < $gated_flops} {incr i} { lappend gated_pins u_gated_$i/CLK }
puts "GATE cell state internal_fj switching_fj clk_pin_ff load_ff"
foreach state {enabled disabled} {
    set energy 0.0
    set switching 0.0
    foreach value {0 1} {
        hold_state $value
        pin_activity u_gate/ENA 0 [expr {$state eq "enabled" ? 1.0 : 0.0}]
        clock_on [list u_gate/CLK] $edges
        clock_on [concat [list u_gate/GCLK] $gated_pins] [expr {$state eq "enabled" ? $edges : 0.0}]
        set power [power_of u_gate]
        set energy [expr {$energy + [lindex $power 0] / ($edges / 2.0) / 2.0}]
        set switching [expr {$switching + [lindex $power 1] / ($edges / 2.0) / 2.0}]
    }
    set load [expr {$gated_flops * [get_property [get_lib_pins */$load_flop/CLK] capacitance]}]
    puts [format "GATE %s %s %.4f %.4f %.4f %.4f" $gate $state [expr {$energy * 1e15}] [expr {$switching * 1e15}] \
        [get_property [get_lib_pins */$gate/CLK] capacitance] $load]
}

# Energy of one enable toggle at the gate's ENA pin
hold_state 0
pin_activity u_gate/ENA [expr {$edges / 2.0}] 0.5
clock_on [list u_gate/CLK] $edges
clock_on [concat [list u_gate/GCLK] $gated_pins] [expr {$edges / 2.0}]
set toggling [lindex [power_of u_gate] 0]
pin_activity u_gate/ENA 0 0.5
set steady [lindex [power_of u_gate] 0]
puts [format "ENABLE %s toggle_fj %.4f" $gate [expr {($toggling - $steady) / ($edges / 2.0) * 1e15}]]
puts "DONE"
