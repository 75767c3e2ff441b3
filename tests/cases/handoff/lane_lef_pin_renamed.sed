# level: tir_lane
# edits: build/tir_lane/views/tir_lane.lef
# rejects: FAIL tir_lane lef-def: only in LEF: ring_in_vld; only in DEF: ring_in_valid
s/\<ring_in_valid\>/ring_in_vld/
