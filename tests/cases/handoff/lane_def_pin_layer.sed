# level: tir_lane
# edits: build/tir_lane/final/tir_lane.def
# rejects: FAIL tir_lane lef-def: layer differs: rx_valid
/^    - rx_valid + NET/,/;/s/LAYER M5/LAYER M4/
