# ============================================================================
# utilization.tcl    Lane, strip and die utilization of a stage
# ============================================================================

set block $::env(BLOCK)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
source flow/$block/setup.tcl

set failures 0

proc um2 {width height} { return [expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}] }
proc box_area {box} { return [um2 [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]] }

# Cell and macro area of one block's own instances
# Taps and scan flops count as cells, because they hold row area like any
# other cell. Fillers and decaps (class CORE SPACER) do not, because they only
# fill what is left. Hardened blocks are left to the caller.
proc own_areas {chip} {
    set cells 0.0
    set macros 0.0
    foreach inst [$chip getInsts] {
        set master [$inst getMaster]
        set size [um2 [$master getWidth] [$master getHeight]]
        if {[$master isFiller] || [$master getName] in $::blocks} {
            continue
        } elseif {[$master isBlock]} {
            set macros [expr {$macros + $size}]
        } else {
            set cells [expr {$cells + $size}]
        }
    }
    return [list $cells $macros]
}

proc figure {label value window detail} {
    global failures
    if {$window eq ""} {
        puts [format "INFO  %-22s %5.1f%%  %s (no limit)" $label $value $detail]
        return
    }
    lassign $window low high
    set verdict [expr {$value >= $low && $value <= $high ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s  %-22s %5.1f%%  %s (window %g to %g%%)" $verdict $label $value $detail $low $high]
}

# ----------------------------------------------------------------------------
# Block database
# ----------------------------------------------------------------------------
set file build/$block/$stage.odb
if {![file exists $file]} {
    puts "FAIL  $file is missing"
    exit 1
}
read_db $file
set chip [ord::get_db_block]
set core [$chip getCoreArea]
set core_area [box_area $core]
if {$core_area <= 0} {
    puts "FAIL  $file has no core area"
    exit 1
}
lassign [own_areas $chip] cells macros

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------
if {$block eq "fma_lane"} {
    figure "lane at $stage" [expr {100.0 * ($cells + $macros) / $core_area}] $utilization_window \
        [format "cells %.0f um2, banks %.0f um2, core %.0f um2" $cells $macros $core_area]
}

# ----------------------------------------------------------------------------
# Strip and whole die
# ----------------------------------------------------------------------------
# The strip is the core above the highest lane, the top's own cells and macros
# are set against it wherever they sit, channels and south margin included.
if {$block eq "flufftail"} {
    set lanes {}
    foreach inst [$chip getInsts] {
        if {[[$inst getMaster] getName] eq "fma_lane"} { lappend lanes $inst }
    }
    if {[llength $lanes] != 4} {
        puts "FAIL  expected 4 fma_lane instances, found [llength $lanes]"
        exit 1
    }
    set strip_bottom [tcl::mathfunc::max {*}[lmap lane $lanes { [$lane getBBox] yMax }]]
    set strip_area [um2 [expr {[$core xMax] - [$core xMin]}] [expr {[$core yMax] - $strip_bottom}]]
    set outside 0.0
    foreach inst [$chip getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock]} { continue }
        set box [$inst getBBox]
        if {[$box yMin] + [$box yMax] < 2 * $strip_bottom} {
            set outside [expr {$outside + [um2 [$master getWidth] [$master getHeight]]}]
        }
    }
    figure "strip at $stage" [expr {100.0 * ($cells + $macros) / $strip_area}] $strip_utilization_window \
        [format "cells %.0f um2 (%.0f below the strip), macros %.0f um2, strip %.0f um2" \
            $cells $outside $macros $strip_area]

    set lane_file build/fma_lane/$stage.odb
    if {![file exists $lane_file]} {
        puts "FAIL  $lane_file is missing, so the flat figure cannot be formed"
        exit 1
    }
    set lane_db [odb::dbDatabase_create]
    odb::read_db $lane_db $lane_file
    lassign [own_areas [[$lane_db getChip] getBlock]] lane_cells lane_macros
    set flat [expr {$cells + $macros + 4 * ($lane_cells + $lane_macros)}]
    figure "die flat at $stage" [expr {100.0 * $flat / $core_area}] "" \
        [format "cells and macros %.0f um2 with 4 lanes of %.0f um2, core %.0f um2" \
            $flat [expr {$lane_cells + $lane_macros}] $core_area]
}

if {$failures} { exit 1 }
