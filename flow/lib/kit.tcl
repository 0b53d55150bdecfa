# ============================================================================
# kit.tcl    ASAP7 views and library lists
# ============================================================================

set kit_dir     $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir build/kit/lib

set tech_lef    $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs   [list \
    $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Cell suffix of each threshold flavour
set vt_suffix   [dict create LVT L RVT R SLVT SL]

# Standard-cell Liberty of one corner (SS, TT, FF) for the given flavours
proc cell_libs {corner vts} {
    global kit_lib_dir
    set files {}
    foreach vt $vts {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            lappend files $kit_lib_dir/asap7_${group}_${vt}_${corner}.lib
        }
    }
    return $files
}

# Memory macros of the design, all behind the project's wrappers
set kit_macros  {fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64}

# Macro views: the kit's LEF and the run-time Liberty without internal power
proc macro_lef {name} { return $::kit_dir/lef/$name.lef }
proc macro_lib {name} { return $::kit_lib_dir/$name.lib }

# ----------------------------------------------------------------------------
# Synthesis choices for the kit
# ----------------------------------------------------------------------------
# The first flavour gives the flops. DFFHQx4 has no scan twin, and the scan
# flops and clock gates enter only by name.
set synth_vts           {LVT RVT SLVT}
set synth_dont_use      {DFFHQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set synth_abc_driver    BUFx2_ASAP7_75t_L
set synth_abc_load      3.9
set synth_tie_high      {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low       {TIELOx1_ASAP7_75t_L L}
