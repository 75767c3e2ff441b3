# level: tir_lane
# edits: build/tir_lane/views/tir_lane_ff.lib
# rejects: FAIL tir_lane lib_ff-lef: cannot read
# removed
