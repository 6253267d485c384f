# Equivalence of a gate netlist with the RTL, with settings from the environment that checks/equiv.mk sets

proc setting {name} { return $::env($name) }

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the real folder
# and reads its inputs from the folder below.
file delete -force [setting EQUIV_DIR]
file mkdir [setting EQUIV_DIR]/in
set work [exec realpath [setting EQUIV_DIR]]
set top [setting DESIGN]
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

# Reference from the RTL, without the outputs that only the stitched netlist drives
set reference [list gatesyn ref --top $top -G BANKS=[setting BANKS] -o $work/in/reference.v --findings $work/in/reference.findings]
foreach library $libraries { lappend reference --lib $library }
foreach port [setting EQUIV_REMOVED_PORTS] { lappend reference --remove-port $port }
if {[catch {exec {*}$reference {*}[setting RTL_FILES] >& $work/reference.log}]} {
    puts [exec tail -20 $work/reference.log]
    puts "equiv: the reference could not be written"
    exit 1
}

# Netlist copy with the same outputs taken off the port list; their drivers stay as wires
set channel [open [setting EQUIV_NETLIST]]
set netlist [read $channel]
close $channel
foreach port [setting EQUIV_REMOVED_PORTS] {
    set listed [string map [list PORT $port] {\n\s*PORT,\n}]
    set listed_last [string map [list PORT $port] {,\n\s*PORT\);}]
    set declared [string map [list PORT $port] {\n\s*output(\s+\[[^]]*\])?\s+PORT;}]
    if {![regsub $listed $netlist "\n" netlist] && ![regsub $listed_last $netlist ");" netlist]} {
        puts "equiv: $port is not in the port list of [setting EQUIV_NETLIST]"
        exit 1
    }
    if {![regsub $declared $netlist "\n wire\\1 $port;" netlist]} {
        puts "equiv: $port is not declared as an output in [setting EQUIV_NETLIST]"
        exit 1
    }
}
set channel [open $work/in/netlist.v w]
puts -nonewline $channel $netlist
close $channel

# The synthesis stages guide the search; nothing in them is believed
set hints {}
if {[file isdirectory [setting EQUIV_HINTS]]} {
    file copy [setting EQUIV_HINTS] $work/in/stages
    set hints {'in/stages'}
}

proc quoted {items} { join [lmap item $items { string cat ' $item ' }] ", " }

# Scan is held off. With two clocks the pulse guard has to be off, so glitches on clocks and resets and the
# crossings themselves are left to the sign-off crossing check. The reference holds x where the RTL leaves a value
# open (default arms of its multiplexers, a read past the result FIFO's fifteenth entry), and the netlist may give
# any value there. Tap cells have no function.
set channel [open $work/job.yaml w]
puts $channel "input_paths:
  - \['in/reference.v', 'in/reference.v.boxes'\]
  - \['in/netlist.v', 'in/reference.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[[quoted $libraries]\]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: \[[quoted [setting EQUIV_CLOCKS]]\]
control_rule: off
constants: {[join [lmap {port value} [setting EQUIV_HELD_PORTS] { string cat "$port: $value" }] {, }]}
ignored_cells: \['TAPCELL_ASAP7_75t_L'\]
hints: \[$hints\]
report_json: 'report.json'
log_file: 'equiv.log'
threads: [setting EQUIV_THREADS]
budget_wall_s: [setting EQUIV_WALL_S]"
close $channel

# Only exit 0 is a proof: 1 is a difference, 2 no answer in the budget, 3 to 5 a refused input or a crash
cd $work
if {[catch {exec eqcheck --config job.yaml >& run.log}]} {
    set status [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : 5}]
} else {
    set status 0
}
cd $root

set channel [open $work/run.log]
set verdict [lsearch -all -inline [split [read $channel] "\n"] {*Verdict*}]
close $channel
puts [expr {[llength $verdict] ? [lindex $verdict end] : "no verdict"}]
puts "equiv: [setting EQUIV_NETLIST] against the RTL, exit $status, log in $work/run.log"
exit [expr {$status == 0 ? 0 : 1}]
