# Timing model of the routed block at one corner

source flow/setup.tcl
read_db $build/final.odb

# One corner a session, since with both loaded the fast model gets the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $nldm/$::env(SRAM_MACRO).lib

read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/views.sdc
check_constraint_objects constraints/views.sdc

set name tmu_[string tolower $corner]
set model $::env(VIEWS_DIR)/$name.lib
write_timing_model -library_name $name -cell_name tmu $model

# The writer gives the area of the cells, and the top needs the outline's
set die [[block] getDieArea]
set area [format %.3f [expr {[microns [$die dx]] * [microns [$die dy]]}]]
set file [open $model]
set text [read $file]
close $file
if {![regsub {(cell \("tmu"\) \{\s*area : )[0-9.]+} $text "\\1$area" text]} { error "$model: no area of cell tmu" }

# The writer puts the derates into the setup and hold arcs only, and the top derates the rest like any cell
set rule "Setup and hold arcs include the block's OCV derates. Clock-to-output and clock tree arcs do not, so the top\
    applies its own cell-delay derate to this cell and no cell-check derate."
if {![regsub {\n  comment : "[^"]*";} $text "\n  comment : \"$rule\";" text]} { error "$model: no library comment" }
set file [open $model w]
puts -nonewline $file $text
close $file
puts "views: $model, corner $corner, area $area um2"
