# Synthesis of tmu at the slow corner, with settings from the environment that tools.mk sets

set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM
file mkdir $out

set_thread_count $::env(THREADS)

# Slow corner, LVT first (flops and clock gates), then the other thresholds (SLVT and RVT unless the settings say)
set libraries {}
foreach vt $::env(SYNTH_VTS) {
    foreach kind {SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                  AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz} {
        lappend libraries $nldm/asap7sc7p5t_[subst $kind]
    }
}
lappend libraries $nldm/$::env(SRAM_MACRO).lib
read_liberty $libraries
read_lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/$::env(SRAM_MACRO).lef]
source $platform/setRC.tcl

# Every flop must have a scan twin (DFFHQNx1-3 become SDFHx1-3 after the floorplan), and flops and clock gates
# stay LVT. Latches, negative-edge flops and the platform's thin cells are left out.
set_dont_use $::env(DONT_USE)

# Register names and polarity kept for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells are optimised across the units' borders and then grouped back into them, so that the flat netlist names
# each cell by its unit
set_keep_hierarchy -all -across
set_flatten_separator .

read_rtl -top tmu -parameter BANKS=$::env(BANKS) $::env(RTL_FILES)
link_design tmu

read_sdc -read_dir /opt/signoff -read_dir [pwd]/constraints $::env(SDC_FILE)

# Paths between registers are built this much longer than the constraints say, to leave room for the clock tree
set_layout_estimate -figures [list derate $::env(SYNTH_EXTRA_DERATE)]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/checks.rpt
write_netlist -flat -paths $out/tmu.v
