# Port timing as a top sees it, shared by the flat block and the top that holds its model

# Every data port gets a delay of zero on each clock and every output the given load. Paths between clocks are
# false here, because the models hold arcs within one clock only, and the uncertainty is left out on both sides.
proc port_slacks {load} {
    foreach from [all_clocks] {
        foreach to [all_clocks] {
            if {$from ne $to} { set_false_path -from $from -to $to }
        }
    }
    set_clock_uncertainty 0 [all_clocks]
    foreach clock [all_clocks] {
        set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
        set_output_delay 0 -clock $clock -add_delay [all_outputs]
    }
    set_load $load [all_outputs]

    set slacks {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set values [list [get_property $port direction]]
        foreach delay {max min} {
            set slack [get_property $port slack_$delay]
            if {abs($slack) > 1e9} {
                lappend values none
            } else {
                lappend values [format %.2f $slack]
            }
        }
        dict set slacks [get_name $port] $values
    }
    return $slacks
}
