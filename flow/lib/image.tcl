# ============================================================================
# image.tcl    Layout picture of a stage's database
# ============================================================================

source flow/lib/session.tcl
set stage $::env(STAGE)
read_db $out/$stage.odb
write_def $out/$stage.def

set lefs [concat [list $tech_lef] $cell_lefs [lmap macro $macros { macro_lef $macro }] \
    [lmap child $blocks { expr {"build/$child/abstract/$child.lef"} }]]
exec klayout -zz -r scripts/layout_image.py -rd def=$out/$stage.def -rd lefs=[join $lefs ,] \
    -rd png=$out/$stage.png -rd width=$::env(WIDTH) -rd hide=[expr {[info exists ::env(HIDE)] ? $::env(HIDE) : ""}]
puts "image: $out/$stage.png"
