# Spare cells for metal-only changes

# Keep-outs: placement blockages, and every macro with its halo
# The SRAM row's blockage already holds the pin channels and the gaps between pairs.
set keep_outs {}
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [dbu $::env(SRAM_HALO)]
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc overlaps {box others} {
    lassign $box x1 y1 x2 y2
    foreach other $others {
        lassign $other ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} { return 1 }
    }
    return 0
}

# One cluster's cells, in the order they are laid out
set masters {}
foreach {name count} $::env(SPARE_MIX) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spare cell $name is not in the libraries" }
    for {set index 0} {$index < $count} {incr index} { lappend masters [list $master $index] }
}
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} { error "tie cell $::env(SPARE_TIE) is not in the libraries" }
lappend masters [list $tie_master 0]

# A cluster stands on two rows, each about half the cells' total width
set site [[lindex [[block] getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set total 0
foreach entry $masters { incr total [[lindex $entry 0] getWidth] }
set cluster_width [expr {$site_width * int(ceil($total / 2.0 / $site_width))}]
set cluster_height [expr {2 * $row_height}]

proc function_of {master} {
    regexp {^([A-Z0-9]+?)x} [$master getName] -> function
    string tolower $function
}

# Row under a point, with its orientation
proc row_at {x y} {
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $row }
    }
    return ""
}

# Grid
# Cluster centres lie on a regular grid over the core. A cluster whose cells, with a margin, would reach into a
# keep-out or beyond the core is left out.
set core [[block] getCoreArea]
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set margin [dbu $::env(SPARE_MARGIN)]
set clock_net [[[block] findBTerm clk] getNet]
set spares 0
set clusters 0

for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set centre_x [expr {[$core xMin] + round(($column + 0.5) * $pitch_x)}]
        set centre_y [expr {[$core yMin] + round(($row + 0.5) * $pitch_y)}]
        set x0 [expr {[$core xMin] + $site_width * round(($centre_x - $cluster_width / 2 - [$core xMin]) / $site_width)}]
        set y0 [expr {[$core yMin] + $row_height * round(($centre_y - $row_height - [$core yMin]) / $row_height)}]
        set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
            [expr {$x0 + $cluster_width + $margin}] [expr {$y0 + $cluster_height + $margin}]]
        if {[overlaps $box $keep_outs]} continue
        if {[lindex $box 0] < [$core xMin] || [lindex $box 1] < [$core yMin] || \
            [lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]} continue

        set prefix spare_${column}_${row}
        set tie [odb::dbInst_create [block] $tie_master ${prefix}_tie]
        set low [odb::dbNet_create [block] ${prefix}_low]
        foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $low } }

        # Two rows, filled from the west
        set x $x0
        set y $y0
        foreach entry $masters {
            lassign $entry master index
            if {$master eq $tie_master} {
                set inst $tie
            } else {
                set inst [odb::dbInst_create [block] $master ${prefix}_[function_of $master]_$index]
            }
            if {$x + [$master getWidth] > $x0 + $cluster_width && $y == $y0} {
                set x $x0
                set y [expr {$y0 + $row_height}]
            }
            set site_row [row_at $x $y]
            if {$site_row eq ""} { error "spare cluster $prefix lies on no row" }
            $inst setOrient [$site_row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]

            # Inputs low, outputs open
            # The flop's clock pin goes on clk, so that the tree builder takes it as a sink and a change that needs
            # a register finds one already clocked, and so that no register is left without a clock.
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low
                }
            }

            # A flop that cannot be touched stops the tree builder, so only the gates are held
            if {[$master findMTerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
            incr spares
        }
        $low setDoNotTouch 1
        incr clusters
    }
}
global_connect
puts "spare cells: $spares in $clusters clusters on a $columns by $rows grid,\
    pitch [format %.2f [microns $pitch_x]] by [format %.2f [microns $pitch_y]] um"
