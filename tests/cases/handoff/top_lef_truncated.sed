# level: tir_top
# edits: build/tir_top/views/tir_top.lef
# rejects: tir_top.lef: ends inside MACRO tir_top
/^END tir_top$/,$d
