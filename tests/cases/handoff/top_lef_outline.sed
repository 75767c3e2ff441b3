# level: tir_top
# edits: build/tir_top/views/tir_top.lef
# rejects: FAIL tir_top lef-def: outline 470.016 x 190 um in LEF, 470.016 x 194.4 um in DEF
s/SIZE 470.016 BY 194.4 ;/SIZE 470.016 BY 190 ;/
