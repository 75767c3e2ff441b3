set platform $::env(PLATFORM_DIR)
if {![info exists corners]} {
    set corners SS
    if {[info exists ::env(CORNER)]} { set corners $::env(CORNER) }
}

# TIMING VIEWS
# With several corners each view belongs to its own, named in lower case (ss, ff).
if {[llength $corners] > 1} { define_corners {*}[string tolower $corners] }
foreach corner $corners {
    set scene {}
    if {[llength $corners] > 1} { set scene [list -corner [string tolower $corner]] }
    foreach vt $vts {
        read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        foreach group {AO INVBUF OA SIMPLE} {
            # The kit ships two dates of some views; the older one matches the rest of the set.
            read_liberty {*}$scene [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
    }
}
set corner [lindex $corners 0]

set_dont_use $dont_use
