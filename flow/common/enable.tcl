# ENABLE TIMING
# The worst setup and hold of the paths from scan_en, in the shift constraints that leave it
# free, with the number of ends that they reach. Fails where no path leaves scan_en, since
# then the enable tree was not timed.
proc report_enable {label args} {
    set line "enable $label:"
    foreach side {max min} {
        set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args]
        if {[llength $paths] == 0} { error "enable $label: no $side path from scan_en" }
        set worst ""
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        set name [expr {$side eq "max" ? "setup" : "hold"}]
        append line [format " %s WNS %.1f ps at %d ends," $name $worst [llength $paths]]
    }
    puts [string trimright $line ,]
}
