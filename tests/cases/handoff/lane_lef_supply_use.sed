# level: tir_lane
# edits: build/tir_lane/views/tir_lane.lef
# rejects: FAIL tir_lane lib_ss-lef: supply kind differs: VSS
/^  PIN VSS$/,/^  END VSS$/s/USE GROUND/USE POWER/
