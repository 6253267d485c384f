# Area of a synthesized netlist and of a layout database by unit and by kind, and the layout's hold buffers by
# launching and capturing unit

# A session reads either the synthesized netlist (TABLE_LAYOUT netlist) or the final database (TABLE_LAYOUT final),
# and the make target joins the two.
set layout $::env(TABLE_LAYOUT)
set input $::env(TABLE_INPUT)
set out $::env(TABLE_OUT)
set platform $::env(PLATFORM_DIR)
set sram_master $::env(SRAM_MACRO)
set_thread_count $::env(TABLE_THREADS)

proc fail {message} {
    puts "area-table: $message"
    exit 1
}

if {$layout ni {netlist final}} { fail "unknown layout $layout" }
if {![file exists $input]} { fail "no file $input" }
file mkdir $out

proc area {master} {
    set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    expr {[$master getWidth] / $scale * [$master getHeight] / $scale}
}

# Units as in the unit picture: the first two levels inside the pipelines, the first level elsewhere, and the
# synthesized glue of the top level as its own
proc unit_of {name} {
    set levels [split $name .]
    if {[llength $levels] == 1} {
        if {[regexp {^_[0-9]+_$} $name]} { return top }
        return ""
    }
    if {![string match u_* [lindex $levels 0]]} { return "" }
    if {[lindex $levels 0] in {u_address u_filter} && [string match u_* [lindex $levels 1]]} {
        return [join [lrange $levels 0 1] .]
    }
    return [lindex $levels 0]
}

proc is_flop {master} { regexp {^(SDF|DFF)} $master }
proc is_buffer {master} { regexp {^(BUF|INV|CKINV|HB)} $master }

# Kind of a cell, from the names that the flow gives. Hold repair names its buffers hold<N>, the setup and design
# repair rebuffer<N>, load_slew<N> and the like, the port buffers input<N> and output<N>. The tree builder's
# buffers are clkbuf_*, and the flow's own SRAM clock buffers, root delay and spares carry names of their own.
proc kind_of {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        if {$master ne $::sram_master} { fail "$name is a macro $master" }
        return sram
    }
    if {[regexp {^TAPCELL} $master]} { return taps }
    if {[regexp {^FILLER} $master]} { return fill }
    if {[regexp {^DECAP} $master]} { return decap }
    if {[regexp {^spare_[0-9]+_[0-9]+_} $name]} { return spares }
    set flow_kind ""
    if {[regexp {^hold[0-9]+$} $name]} {
        set flow_kind hold
    } elseif {[regexp {^(clkbuf_|sram_clock_buffer_[0-9]+$|sram_data_clock_delay_[0-9]+_[0-9]+$|clk_root_delay_buffer$)} $name]} {
        set flow_kind clock
    } elseif {[regexp {^(rebuffer|load_slew|input|output|split|wire|max_length|max_cap)[0-9]+$} $name] ||
              $name in {scan_enable_port_buffer scan_enable_pclk_buffer}} {
        set flow_kind repair
    }
    # Repair's remapping rebuilds a cone in other gates, named remap<N>
    if {[regexp {^remap[0-9]+$} $name]} { return repair }
    if {$flow_kind ne ""} {
        if {![is_buffer $master]} { fail "$name looks like a $flow_kind buffer but is a $master" }
        return $flow_kind
    }
    if {[unit_of $name] eq ""} { fail "cannot classify $name ($master)" }
    if {[is_flop $master]} { return flops }
    if {[regexp {^ICG} $master]} { return gates }
    return logic
}

# Unit that a buffer added by the flow serves: the one unit whose cells its outputs reach through other such
# buffers, else the top level
proc served_unit {inst} {
    set units {}
    set queue [list $inst]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        if {[dict exists $seen [$cell getName]]} continue
        dict set seen [$cell getName] 1
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                set unit [dict get $::unit_of_inst [$next getName]]
                if {$unit eq ""} {
                    lappend queue $next
                } else {
                    dict set units $unit 1
                }
            }
        }
    }
    if {[dict size $units] == 1} { return [dict keys $units] }
    return top
}

set kinds {flops gates logic hold repair clock taps spares fill decap sram}
set kind_titles {flops flops gates "clock gates" logic "other logic" hold "hold buffers" repair "repair buffers"
    clock "clock tree" taps taps spares spares fill fill decap decap sram SRAMs}

# Cells, area and unit of every instance of the block read last
proc split_block {layout} {
    set block [ord::get_db_block]
    set insts [$block getInsts]
    if {[llength $insts] == 0} { fail "no instances in $layout" }
    set ::unit_of_inst {}
    set ::kind_of_inst {}
    foreach inst $insts {
        set kind [kind_of $inst]
        dict set ::kind_of_inst [$inst getName] $kind
        set unit [unit_of [$inst getName]]
        if {$kind in {flops gates logic}} {
            dict set ::unit_of_inst [$inst getName] $unit
        } else {
            dict set ::unit_of_inst [$inst getName] ""
        }
    }
    set table {}
    foreach inst $insts {
        set name [$inst getName]
        set kind [dict get $::kind_of_inst $name]
        set unit [dict get $::unit_of_inst $name]
        if {$kind in {hold repair clock}} {
            set unit [served_unit $inst]
        } elseif {$kind eq "sram"} {
            set unit [unit_of $name]
        } elseif {$unit eq ""} {
            set unit physical
        }
        dict update table "$unit $kind" entry {
            if {![info exists entry]} { set entry {0 0.0} }
            lassign $entry cells sum
            set entry [list [incr cells] [expr {$sum + [area [$inst getMaster]]}]]
        }
    }
    return $table
}

proc table_units {table} {
    set units {}
    foreach key [dict keys $table] { dict set units [lindex $key 0] 1 }
    return [lsort [dict keys $units]]
}

proc write_rows {channel layout table} {
    foreach key [lsort [dict keys $table]] {
        lassign $key unit kind
        lassign [dict get $table $key] cells sum
        puts $channel [format "%s,%s,%s,%d,%.3f" $layout $unit $kind $cells $sum]
    }
}

# Area in um2, one row a unit and one column a kind that the layout has
proc print_table {channel title table} {
    set present {}
    foreach kind $::kinds {
        foreach key [dict keys $table] {
            if {[lindex $key 1] eq $kind} { lappend present $kind; break }
        }
    }
    puts $channel $title
    set line [format "%-20s" unit]
    foreach kind $present { append line [format " %9s" $kind] }
    puts $channel "$line [format { %9s %7s} {cells um2} cells]"
    set column_sums {}
    set all_cells 0
    set all_area 0.0
    foreach unit [table_units $table] {
        set line [format "%-20s" $unit]
        set row_area 0.0
        set row_cells 0
        foreach kind $present {
            if {[dict exists $table "$unit $kind"]} {
                lassign [dict get $table "$unit $kind"] cells sum
            } else {
                lassign {0 0.0} cells sum
            }
            append line [format " %9.1f" $sum]
            dict set column_sums $kind [expr {[expr {[dict exists $column_sums $kind] ? [dict get $column_sums $kind] : 0.0}] + $sum}]
            if {$kind ne "sram" && $kind ni {fill decap}} {
                set row_area [expr {$row_area + $sum}]
                incr row_cells $cells
            }
        }
        set all_area [expr {$all_area + $row_area}]
        incr all_cells $row_cells
        puts $channel "$line [format { %9.1f %7d} $row_area $row_cells]"
    }
    set line [format "%-20s" all]
    foreach kind $present { append line [format " %9.1f" [dict get $column_sums $kind]] }
    puts $channel "$line [format { %9.1f %7d} $all_area $all_cells]"
    puts $channel "The cells column leaves out SRAMs, fill and decaps; taps, spares and the flow's buffers are in it."
    puts $channel ""
}


# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
if {$layout eq "netlist"} {
    read_verilog $input
    link_design tmu
} else {
    read_db $input
}
set table [split_block $input]

set channel [open $out/$layout.csv w]
write_rows $channel $layout $table
close $channel
set channel [open $out/$layout.txt w]
print_table $channel "Area of $input by unit and kind, um2" $table
close $channel
if {$layout eq "netlist"} {
    puts "area-table: $input, [llength [[ord::get_db_block] getInsts]] cells, wrote $out/$layout.csv and .txt"
    exit 0
}

# Timing at the fast corner, where hold is repaired
set sdc $::env(TABLE_SDC)
set spef $::env(TABLE_SPEF)
foreach file [list $sdc $spef] {
    if {![file exists $file]} { fail "no file $file" }
}
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
}
read_liberty $nldm/$sram_master.lib
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

proc pin_of {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { fail "no single pin $name" }
    return $pin
}

proc clock_arrival {name} {
    set value [get_property [pin_of $name] arrival_min_rise]
    if {![string is double -strict $value]} { fail "no clock arrival at $name" }
    return $value
}

# Pin class of an end of a hold buffer run
proc end_class {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master eq $::sram_master} {
        switch -glob $pin {
            addr_in* { return "SRAM address" }
            wd_in* { return "SRAM write data" }
            we_in - ce_in { return "SRAM enables" }
        }
        fail "hold buffers end on [$inst getName]/$pin"
    }
    if {$pin eq "SI" && [string match SDF* $master]} { return "scan input" }
    return functional
}

# Runs of hold buffers: the head is a hold buffer not driven by another one
set holds {}
dict for {name kind} $kind_of_inst {
    if {$kind eq "hold"} { dict set holds $name [[ord::get_db_block] findInst $name] }
}
if {[dict size $holds] == 0} { fail "no hold buffers in $input" }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] { return $bterm }
    return ""
}

# Ends of a run and its members, through hold and repair buffers
proc follow {head} {
    set members {}
    set ends {}
    set queue [list $head]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        if {[dict exists $seen [$cell getName]]} continue
        dict set seen [$cell getName] 1
        if {[dict get $::kind_of_inst [$cell getName]] eq "hold"} { lappend members $cell }
        if {[$cell findITerm Y] eq "NULL"} {
            lappend ends [list [unit_of [$cell getName]] "[$cell getName]" functional]
            continue
        }
        set net [[$cell findITerm Y] getNet]
        if {$net eq "NULL"} { fail "[$cell getName] drives nothing" }
        foreach bterm [$net getBTerms] { lappend ends [list port [$bterm getName] functional] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[dict get $::kind_of_inst [$load getName]] in {hold repair}} {
                lappend queue $load
            } else {
                lappend ends [list [unit_of [$load getName]] "[$load getName]/[[$iterm getMTerm] getName]" \
                    [end_class $iterm]]
            }
        }
    }
    if {![llength $ends]} { fail "hold buffers from [$head getName] end on no load" }
    list $members $ends
}

# Launching register of a run: the register or port that drives it through buffers, or the start of the
# shortest path through its head
proc launch_of {head} {
    set net [[$head findITerm A] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { fail "[$head getName] has an undriven input" }
        if {[string match *dbBTerm* $driver]} { return [list port [$driver getName]] }
        set inst [$driver getInst]
        set kind [dict get $::kind_of_inst [$inst getName]]
        if {$kind ni {hold repair}} break
        # A repair cell other than a buffer or inverter is logic, and the path's start decides
        if {[$inst findITerm A] eq "NULL"} break
        set net [[$inst findITerm A] getNet]
    }
    set master [[$inst getMaster] getName]
    if {[is_flop $master]} { return [list [unit_of [$inst getName]] "[$inst getName]/CLK"] }
    if {$master eq $::sram_master} { return [list [unit_of [$inst getName]] "[$inst getName]/clk"] }
    set paths [find_timing_paths -path_delay min -through [pin_of "[$head getName]/A"]]
    if {![llength $paths]} { fail "no timed path through [$head getName]/A" }
    set start [get_full_name [get_property [lindex $paths 0] startpoint]]
    if {[string first / $start] < 0} { return [list port $start] }
    set name [string range $start 0 [expr {[string last / $start] - 1}]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name at the start of a path through [$head getName]" }
    if {[is_flop [[$inst getMaster] getName]]} { return [list [unit_of $name] "$name/CLK"] }
    return [list [unit_of $name] $start]
}

# A run's head is driven by no hold buffer, directly or through repair buffers
proc is_head {inst} {
    set net [[$inst findITerm A] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} { return 1 }
        set kind [dict get $::kind_of_inst [[$driver getInst] getName]]
        if {$kind eq "hold"} { return 0 }
        if {$kind ne "repair" || [[$driver getInst] findITerm A] eq "NULL"} { return 1 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set pairs {}
set sram_rows {}
set runs 0
dict for {name inst} $holds {
    if {![is_head $inst]} continue
    incr runs
    lassign [follow $inst] members ends
    lassign [launch_of $inst] launch_unit launch_pin
    set capture_units [lsort -unique [lmap end $ends { lindex $end 0 }]]
    set classes [lsort -unique [lmap end $ends { lindex $end 2 }]]
    set capture_unit [expr {[llength $capture_units] == 1 ? [lindex $capture_units 0] : "several"}]
    set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "shared"}]
    dict incr pairs [list $launch_unit $capture_unit $class] [llength $members]
    if {[string match SRAM* $class] && [llength $ends] == 1} {
        set sram [lindex [split [lindex $ends 0 1] /] 0]
        set sram_arrival [clock_arrival $sram/clk]
        set launch_arrival [expr {$launch_unit eq "port" ? "" : [clock_arrival $launch_pin]}]
        lappend sram_rows [list $class [llength $members] $launch_pin $launch_arrival [lindex $ends 0 1] $sram_arrival]
    }
}
set counted [tcl::mathop::+ {*}[dict values $pairs]]
if {$counted != [dict size $holds]} { fail "$counted hold buffers in runs against [dict size $holds] in all" }

set channel [open $out/$layout.csv a]
dict for {key count} $pairs {
    lassign $key launch capture class
    puts $channel "hold,$launch,$capture,$class,$count"
}
close $channel

set channel [open $out/$layout.txt a]
puts $channel "Hold buffers of $input by launching and capturing unit ([dict size $holds] in $runs runs)"
puts $channel [format "%-20s %-20s %-16s %7s" launch capture "end pin" buffers]
foreach key [lsort [dict keys $pairs]] {
    lassign $key launch capture class
    puts $channel [format "%-20s %-20s %-16s %7d" $launch $capture $class [dict get $pairs $key]]
}
puts $channel ""

# SRAM inputs, with the clock arrivals at the fast corner
puts $channel "Hold buffers on SRAM inputs by pin class, clock arrivals at the fast corner from $spef, ps"
puts $channel [format "%-16s %5s %7s %14s %13s %9s" class runs buffers "launch arrival" "SRAM arrival" "SRAM late"]
foreach class {"SRAM address" "SRAM write data" "SRAM enables"} {
    set rows [lsearch -all -inline -index 0 $sram_rows $class]
    if {![llength $rows]} {
        puts $channel [format "%-16s %5d %7d" $class 0 0]
        continue
    }
    set buffers [tcl::mathop::+ {*}[lmap row $rows { lindex $row 1 }]]
    set timed [lsearch -all -inline -index 3 -not $rows {}]
    set launch [expr {[tcl::mathop::+ 0.0 {*}[lmap row $timed { lindex $row 3 }]] / max(1, [llength $timed])}]
    set sram [expr {[tcl::mathop::+ 0.0 {*}[lmap row $timed { lindex $row 5 }]] / max(1, [llength $timed])}]
    puts $channel [format "%-16s %5d %7d %14.1f %13.1f %9.1f" $class [llength $rows] $buffers $launch $sram \
        [expr {$sram - $launch}]]
}
puts $channel ""
close $channel

set channel [open $out/sram_runs.csv w]
puts $channel "class,buffers,launch_pin,launch_arrival_ps,sram_pin,sram_arrival_ps"
foreach row $sram_rows { puts $channel [join $row ,] }
close $channel
puts "area-table: $input, [dict size $holds] hold buffers in $runs runs, wrote $out/$layout.csv and .txt"
