# Texel store of release 3.0 against release 1.2's, with settings from the environment that checks/store.mk sets

proc setting {name} { return $::env($name) }

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the real folder
# and reads its inputs from the folder below.
file delete -force [setting STORE_EQUIV_DIR]
file mkdir [setting STORE_EQUIV_DIR]/in
set work [exec realpath [setting STORE_EQUIV_DIR]]
set top tmu_texel_store
set root [pwd]

# Slow-corner cells of every threshold, and the SRAM
set nldm [setting PLATFORM_DIR]/lib/NLDM
set libraries {}
foreach vt {LVT SLVT RVT} {
    foreach kind {SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                  AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz} {
        lappend libraries $nldm/asap7sc7p5t_[subst $kind]
    }
}
lappend libraries $nldm/[setting SRAM_MACRO].lib
set library_flags [concat {*}[lmap library $libraries { list --lib $library }]]

proc run {log command} {
    if {[catch {exec {*}$command >& $log}]} {
        puts [exec tail -20 $log]
        return 0
    }
    return 1
}

# References of both modules, and the new module synthesized; both sides take the proof's SRAM wrapper
set banks [setting BANKS]
foreach {side files} [list old [setting STORE_OLD_FILES] new [setting STORE_NEW_FILES]] {
    set command [list gatesyn ref --top $top -G BANKS=$banks -o $work/in/$side.v --findings $work/in/$side.findings]
    if {![run $work/ref_$side.log [concat $command $library_flags $files]]} {
        puts "store-equiv: the reference of the $side module could not be written"
        exit 1
    }
}
set command [list gatesyn --top $top -G BANKS=$banks --same-polarity --threads [setting STORE_EQUIV_THREADS] \
    --stages $work/in/stages -o $work/in/netlist.v]
if {![run $work/synth.log [concat $command $library_flags [setting STORE_NEW_FILES]]]} {
    puts "store-equiv: the new module could not be synthesized"
    exit 1
}

proc quoted {items} { join [lmap item $items { string cat ' $item ' }] ", " }

# Two proofs: release 1.2's module against the netlist, which is the claim, and the new module against the same
# netlist, which ties the netlist to the new RTL. Scan enable is left free, since neither side has a chain. An x
# of a reference (none is expected, see the findings) must match every value. Under the proof's SRAM wrapper
# the write-data registers drive nothing, and the checker leaves them out.
set status 0
foreach golden {old new} {
    set channel [open $work/$golden.yaml w]
    puts $channel "input_paths:
  - \['in/$golden.v', 'in/$golden.v.boxes'\]
  - \['in/netlist.v', 'in/$golden.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[[quoted $libraries]\]
mode: replace
golden_x: free
coarse_cells: true
clock: \['clk'\]
hints: \['in/stages'\]
report_json: '$golden.json'
log_file: '$golden.log'
threads: [setting STORE_EQUIV_THREADS]
budget_wall_s: [setting STORE_EQUIV_WALL_S]"
    close $channel

    # Only exit 0 is a proof: 1 is a difference, 2 no answer in the budget, 3 to 5 a refused input or a crash
    cd $work
    if {[catch {exec eqcheck --config $golden.yaml >& $golden.run.log}]} {
        set exit_code [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : 5}]
    } else {
        set exit_code 0
    }
    cd $root

    set channel [open $work/$golden.run.log]
    set verdict [lsearch -all -inline [split [read $channel] "\n"] {*Verdict*}]
    close $channel
    puts [expr {[llength $verdict] ? [lindex $verdict end] : "no verdict"}]
    puts "store-equiv: $golden module against the new netlist, BANKS=$banks, exit $exit_code, log in $work/$golden.run.log"
    if {$exit_code != 0} { set status 1 }
}
exit $status
