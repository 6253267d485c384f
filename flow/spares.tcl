# Spare cells in use

# Gates and flops; the tie cells only hold the others' inputs
proc spare_cells {} {
    lmap inst [[block] getInsts] {
        if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} { set inst } else continue
    }
}

# spare_<column>_<row>, and its tie net
proc spare_cluster {inst} {
    regexp {^spare_\d+_\d+} [$inst getName] cluster
    return $cluster
}

proc spare_tie_net {inst} { [block] findNet [spare_cluster $inst]_low }

# A spare is free while every input other than the flop's clock is on its cluster's tie net and its output drives
# nothing
proc spare_is_free {inst} {
    set low [spare_tie_net $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            if {$net ne $low} { return 0 }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { return 0 }
        }
    }
    return 1
}
