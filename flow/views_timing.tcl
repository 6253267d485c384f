# A top that holds the block's model, timed at its ports against the flat routed block

source flow/setup.tcl
source flow/views_ports.tcl
set views $::env(VIEWS_DIR)
set corner [string tolower $::env(VIEW_CORNER)]
set trial $views/trial
file mkdir $trial

# A model may differ from the flat block by this much, in ps, in any port's setup or hold slack
set tolerance 2.0

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/tmu.lef
read_liberty $views/tmu_$corner.lib
set master [[ord::get_db] findMaster tmu]

# Every signal pin of the block on a port of the top
set buses {}
set bits {}
set scalars {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> bus bit]} {
        dict set buses $bus $direction
        dict lappend bits $bus $bit
    } else {
        dict set scalars [$mterm getName] $direction
    }
}
set file [open $trial/timing.v w]
puts $file "module timing_top ([join [concat [dict keys $buses] [dict keys $scalars]] {, }]);"
dict for {bus direction} $buses {
    set range [dict get $bits $bus]
    puts $file "  $direction \[[tcl::mathfunc::max {*}$range]:[tcl::mathfunc::min {*}$range]\] $bus;"
}
dict for {name direction} $scalars { puts $file "  $direction $name;" }
set connections [lmap name [concat [dict keys $buses] [dict keys $scalars]] { string cat . $name ( $name ) }]
puts $file "  tmu block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $trial/timing.v
link_design timing_top

# The top's own constraints: the block's clocks, each named after its port, and the specification's 5% OCV on every
# cell and net, the block's model included
set file [open $views/flat_$corner.slack]
set flat {}
while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "clock"} {
        create_clock -name [lindex $line 1] -period [lindex $line 2] [get_ports [lindex $line 1]]
    } else {
        dict set flat [lindex $line 0] [lrange $line 1 end]
    }
}
close $file
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port by port against the flat block, summed up by interface
# The resets are bound inside by exceptions of their own, which the model does not keep, and need no timing at the
# top, so they are left out.
set file [open constraints/crossings.sdc]
set exempt {}
foreach {- port} [regexp -all -inline -- {-from \[get_ports ([^\]\s]+)\]} [read $file]] { lappend exempt $port }
set exempt [lsort -unique $exempt]
close $file
set model [port_slacks $::env(VIEW_LOAD)]
set failures 0
if {![dict size $flat]} {
    puts "views: FAIL no port figures of the flat block in flat_$corner.slack"
    incr failures
}
set groups {}
set worst {}
dict for {port values} $flat {
    lassign $values direction flat_setup flat_hold
    if {$port in $exempt} continue
    if {![dict exists $model $port]} {
        puts "views: FAIL $port is no port of the model's top"
        incr failures
        continue
    }
    lassign [dict get $model $port] model_direction model_setup model_hold
    if {$model_direction ne $direction} {
        puts "views: FAIL $port is an $model_direction of the model and an $direction of the flat block"
        incr failures
    }
    set group "[lindex [split $port _] 0] ${direction}s"
    dict incr groups $group
    foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
        if {$flat_slack eq "none" && $model_slack eq "none"} continue
        if {$flat_slack eq "none" || $model_slack eq "none"} {
            puts "views: FAIL $port $check slack $model_slack ps on the model, $flat_slack ps flat"
            incr failures
            continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        if {abs($difference) > $tolerance} {
            puts "views: FAIL $port $check slack $model_slack ps on the model, $flat_slack ps flat"
            incr failures
        }
        set key "$group $check"
        if {![dict exists $worst $key] || abs($difference) > abs([dict get $worst $key])} { dict set worst $key $difference }
    }
}
dict for {port values} $model {
    if {![dict exists $flat $port]} {
        puts "views: FAIL $port is a port of the model's top and not of the flat block"
        incr failures
    }
}

foreach group [lsort [dict keys $groups]] {
    set figures [lmap check {setup hold} {
        if {[dict exists $worst "$group $check"]} {
            format "%s %+.2f ps" $check [dict get $worst "$group $check"]
        } else {
            string cat "no $check"
        }
    }]
    puts "views: [string toupper $corner] $group ([dict get $groups $group]), model less flat slack at worst: [join $figures {, }]"
}
if {$failures} {
    puts "views: $failures port figures of tmu_$corner.lib more than $tolerance ps from the flat block"
    exit 1
}
puts "views: tmu_$corner.lib times every port within $tolerance ps of the flat block, [join $exempt {, }] left out"
