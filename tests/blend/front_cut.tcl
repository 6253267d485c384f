# Writes the corner and filled stages of a filter file as a module of their own, whose outputs are the
# filled texels, the fractions and the valid bits, for the equivalence check of those stages.
# Usage: tclsh front_cut.tcl FILTER_FILE MARKER OUT_FILE
# MARKER is the comment line that opens the first stage after the filled stage.

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh front_cut.tcl FILTER_FILE MARKER OUT_FILE"
    exit 1
}
lassign $argv source marker target

set channel [open $source]
set text [read $channel]
close $channel

set ports "  output reg         result_valid,\n  output reg \[63:0\]  result_rgba\n);"
set front_ports "  output reg         result_valid,\n  output     \[127:0\] front_texels,\n  output     \[7:0\]   front_frac_x,\n  output     \[7:0\]   front_frac_y\n);"
if {[string first $ports $text] < 0} {
    puts stderr "front_cut: the port list of $source does not end as expected"
    exit 1
}
set cut [string first "\n$marker\n" $text]
if {$cut < 0} {
    puts stderr "front_cut: no line '$marker' in $source"
    exit 1
}
if {[regsub {module tmu_filter \(} $text {module tmu_filter_front (} text] != 1} {
    puts stderr "front_cut: no module tmu_filter in $source"
    exit 1
}

set front [string range $text 0 [string first "\n$marker\n" $text]]
set front [string map [list $ports $front_ports] $front]
append front "  assign front_texels = filled_texels;\n  assign front_frac_x = corner_frac_x;\n  assign front_frac_y = corner_frac_y;\n\nendmodule\n"

set channel [open $target w]
puts -nonewline $channel "// Written by tests/blend/front_cut.tcl from $source\n$front"
close $channel
