# level: tir_lane
# edits: build/tir_lane/views/tir_lane_tt.lib
# rejects: FAIL tir_lane lib_tt-lef: only in LEF: dsk_seen
/^    pin("dsk_seen") {$/,/^    }$/d
