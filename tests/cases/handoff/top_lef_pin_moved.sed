# level: tir_top
# edits: build/tir_top/views/tir_top.lef
# rejects: FAIL tir_top lef-def: shape differs: acq_clk
/^  PIN acq_clk$/,/^  END acq_clk$/s/RECT .*/RECT  235.104 194.316 235.128 194.4 ;/
