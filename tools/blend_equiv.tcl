# Equivalence of the blend's corner and filled stages between two releases, register by register
# Usage: tclsh tools/blend_equiv.tcl WORK_DIR GOLDEN.v CANDIDATE.v CLOCK_GATE.v PLATFORM_DIR THREADS WALL_SECONDS

lassign $argv work_dir golden candidate clock_gate platform threads wall

# eqcheck refuses a path through a symbolic link and inputs in its working folder
file delete -force $work_dir
file mkdir $work_dir/in
set work [exec realpath $work_dir]
set root [pwd]

set nldm $platform/lib/NLDM
set libraries {}
foreach kind {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
              AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz} {
    lappend libraries $nldm/asap7sc7p5t_$kind
}

# The candidate as a gate netlist, with its registers kept, and both designs as references of word-level cells
set netlist [list gatesyn --top tmu_filter_front --threads $threads --same-polarity -o $work/in/netlist.v]
foreach library $libraries { lappend netlist --lib $library }
if {[catch {exec {*}$netlist $candidate $clock_gate >& $work/netlist.log}]} {
    puts [exec tail -20 $work/netlist.log]
    puts "blend_equiv: the candidate could not be synthesized"
    exit 1
}
foreach {name source} [list golden $golden candidate $candidate] {
    set command [list gatesyn ref --top tmu_filter_front -o $work/in/$name.v --findings $work/in/$name.findings]
    foreach library $libraries { lappend command --lib $library }
    if {[catch {exec {*}$command $source $clock_gate >& $work/$name.log}]} {
        puts [exec tail -20 $work/$name.log]
        puts "blend_equiv: the $name reference could not be written"
        exit 1
    }
}

proc quoted {items} { join [lmap item $items { string cat ' $item ' }] ", " }

# Registers paired one to one, and scan held off. The netlist is proved against release 1.2's stages and
# against its own RTL, so that the two RTL files are equal in these stages.
set failed 0
foreach reference {golden candidate} {
    set channel [open $work/$reference.yaml w]
    puts $channel "input_paths:
  - \['in/$reference.v', 'in/$reference.v.boxes'\]
  - \['in/netlist.v', 'in/$reference.v.boxes'\]
verilog_design1_top: 'tmu_filter_front'
verilog_design2_top: 'tmu_filter_front'
liberty_files: \[[quoted $libraries]\]
mode: settled
coarse_cells: true
clock: \['clk'\]
constants: {scan_en: 0}
report_json: '$reference.json'
log_file: '$reference.equiv.log'
threads: $threads
budget_wall_s: $wall"
    close $channel

    # Only exit 0 is a proof
    cd $work
    if {[catch {exec eqcheck --config $reference.yaml >& $reference.run.log}]} {
        set status [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : 5}]
    } else {
        set status 0
    }
    cd $root

    set channel [open $work/$reference.run.log]
    set verdict [lsearch -all -inline [split [read $channel] "\n"] {*Verdict*}]
    close $channel
    puts [expr {[llength $verdict] ? [lindex $verdict end] : "no verdict"}]
    puts "blend_equiv: netlist of $candidate against the $reference [set $reference], exit $status, log in $work/$reference.run.log"
    if {$status != 0} { set failed 1 }
}
exit $failed
