# Gates of the release 1.1 patch, built from the spare cells' types alone, with settings from the environment that
# eco/eco.mk sets

set out $::env(ECO_GATES_DIR)
set nldm $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# Slow corner, RVT, as the spare gates are
set libraries {}
foreach kind {INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz
              OA_RVT_SS_nldm_211120.lib.gz} {
    lappend libraries $nldm/asap7sc7p5t_$kind
}
read_liberty $libraries

# Only the spare gates of a cluster and its tie-low cell may be used. The flop is in no library read here.
set spare_gates [list $::env(SPARE_TIE)]
foreach {cell count} $::env(SPARE_MIX) { lappend spare_gates $cell }
set_dont_use [get_lib_cells *]
unset_dont_use -quiet $spare_gates
set_tie_cells -low [list $::env(SPARE_TIE) L]

read_rtl -top tmu_desc_rule_splice $::env(ECO_GATES_RTL)
link_design tmu_desc_rule_splice

# No path is timed, so the build is for area and the fewest spares
synthesize -effort high -goal area

report_cell_usage -flat > $out/cell_usage.rpt
write_netlist -flat -noattr $out/gates.v
