# SYNTHESIS
# At medium effort the lane maps 10.5 um2 larger than the base grade's, which with the spares
# counted puts its placed utilization at 64.09%, over the tolerance. High effort maps it smaller
# and faster than medium (run grade_b).
set synth_effort high
