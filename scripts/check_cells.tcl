# Threshold mix of the logic cells, utilization and the outline's aspect ratio

set database $::env(CHECK_DB)
if {![file exists $database]} {
    puts "check-vt: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc area {master} { expr {[$master getWidth] / $::scale * [$master getHeight] / $::scale} }

# Cells by flavour
# Taps, fillers and decaps have no signal pin and no flavour that matters for leakage, so they are left out of
# the count; taps still count towards utilization.
set flavours {R RVT L LVT SL SLVT}
set count {RVT 0 LVT 0 SLVT 0}
set cell_area 0.0
set macro_area 0.0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set cell_area [expr {$cell_area + [area $master]}]
    if {[regexp {^TAPCELL} $name]} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
        puts "check-vt: cell $name of [$inst getName] has no threshold flavour"
        exit 1
    }
    dict incr count [dict get $flavours $suffix]
}
set cells [expr {[dict get $count RVT] + [dict get $count LVT] + [dict get $count SLVT]}]
if {$cells == 0} {
    puts "check-vt: no logic cells in $database"
    exit 1
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
set core_width [expr {[$core dx] / $scale}]
set core_height [expr {[$core dy] / $scale}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

set misses 0
proc verdict {ok text} {
    if {!$ok} { incr ::misses }
    puts [format "%-6s %s" [expr {$ok ? "pass" : "FAIL"}] $text]
}

puts "check-vt: $database"
puts [format "       %d logic cells: LVT %d, RVT %d, SLVT %d; %d taps" $cells [dict get $count LVT] \
    [dict get $count RVT] [dict get $count SLVT] $physical]
set share [expr {100.0 * [dict get $count SLVT] / $cells}]
verdict [expr {$share <= $::env(SLVT_LIMIT_PCT)}] [format "SLVT %.1f%% of the logic cells, limit %s%%" $share \
    $::env(SLVT_LIMIT_PCT)]
verdict [expr {$die_aspect >= $::env(ASPECT_MIN) && $die_aspect <= $::env(ASPECT_MAX)}] \
    [format "outline %.3f x %.3f um, aspect %.3f, limits %s to %s" [expr {[$die dx] / $scale}] \
    [expr {[$die dy] / $scale}] $die_aspect $::env(ASPECT_MIN) $::env(ASPECT_MAX)]
puts [format "note   core %.3f x %.3f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "note   utilization %.1f%% of the core: cells and taps %.1f um2, SRAMs %.1f um2 (start %s%%)" \
    $utilization $cell_area $macro_area $::env(CORE_UTILIZATION)]

if {$misses} {
    puts "check-vt: $misses misses"
    exit 1
}
puts "check-vt: pass"
