# ============================================================================
# mirror.tcl    Cell mirroring in a session of its own
# ============================================================================
# In the clock tree stage's own session, after the tree and the repairs,
# optimize_mirroring broke ties between equal mirrorings in an order that
# changed from run to run: two builds of the lane from the same placement at
# 10 threads differed in 5 cells' orientation, and every later stage differed
# (R21 record). Run in a new process on the same database it gave the same
# orientations every time, at 1 to 12 threads. It gains about 1.3% of wire
# length, so the stage keeps it and runs it there.
#
# Sourced, this file gives mirror_in_new_session. Run with MIRROR_DB and
# MIRROR_OUT set, it mirrors MIRROR_DB and writes every instance's orientation
# to MIRROR_OUT.

# Writes the block as it stands, mirrors it in a new process and takes the
# orientations back. Every instance must be named once in the new orientations.
proc mirror_in_new_session {work} {
    set db  $work/mirror_input.odb
    set txt $work/mirror_orientations.txt
    write_db $db
    exec env MIRROR_DB=$db MIRROR_OUT=$txt \
        openroad -threads 1 -exit -no_init flow/lib/mirror.tcl >@ stdout 2>@ stderr
    take_orientations $txt
    file delete $db
}

proc take_orientations {txt} {
    set orients [dict create]
    set handle [open $txt]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+) (R0|R90|R180|R270|MX|MY|MXR90|MYR90)$} $line -> name orient]} {
            close $handle
            error "mirror: unread line '$line' in $txt"
        }
        dict set orients $name $orient
    }
    close $handle
    set insts [[ord::get_db_block] getInsts]
    if {[dict size $orients] != [llength $insts]} {
        error "mirror: $txt names [dict size $orients] instances, the block has [llength $insts]"
    }
    set mirrored 0
    foreach inst $insts {
        set name [$inst getName]
        if {![dict exists $orients $name]} { error "mirror: $txt does not name $name" }
        set orient [dict get $orients $name]
        if {$orient ne [$inst getOrient]} {
            set location [$inst getLocation]
            $inst setOrient $orient
            $inst setLocation {*}$location
            incr mirrored
        }
    }
    puts "mirror: $mirrored instances mirrored"
}

if {[info exists ::env(MIRROR_DB)]} {
    read_db $::env(MIRROR_DB)
    optimize_mirroring
    set handle [open $::env(MIRROR_OUT) w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $handle "[$inst getName] [$inst getOrient]"
    }
    close $handle
}
