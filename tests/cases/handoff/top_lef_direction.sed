# level: tir_top
# edits: build/tir_top/views/tir_top.lef
# rejects: FAIL tir_top lef-def: direction differs: acq_valid
/^  PIN acq_valid$/,/^  END acq_valid$/s/DIRECTION OUTPUT/DIRECTION INPUT/
