# Port timing of the flat routed block at one corner, from the netlist and SPEF views

source flow/setup.tcl
source flow/views_ports.tcl
set views $::env(VIEWS_DIR)
set corner [string toupper $::env(VIEW_CORNER)]

read_lefs
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $nldm/$::env(SRAM_MACRO).lib
read_verilog $views/tmu.v
link_design tmu
read_spef $views/tmu.spef

# The constraints that the models were written from
set ::clock_tree_built 1
read_sdc constraints/views.sdc

set file [open $views/flat_[string tolower $corner].slack w]
foreach clock [all_clocks] { puts $file "clock [get_name $clock] [get_property $clock period]" }
dict for {port values} [port_slacks $::env(VIEW_LOAD)] { puts $file "$port $values" }
close $file
puts "views: flat block timed at $corner on [llength [all_inputs -no_clocks]] inputs and [llength [all_outputs]] outputs"
