set platform $::env(PLATFORM_DIR)
set corner SS
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }

# TIMING VIEWS
foreach vt $vts {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        # The kit ships two dates of some views; the older one matches the rest of the set.
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
}

set_dont_use $dont_use
