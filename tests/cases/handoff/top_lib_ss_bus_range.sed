# level: tir_top
# edits: build/tir_top/views/tir_top_ss.lib
# rejects: FAIL tir_top lib_ss-lef: only in Liberty: ring_in_data[48]
/^  type ("ring_in_data") {$/,/^  }$/{
s/bit_width : 48/bit_width : 49/
s/bit_from : 47/bit_from : 48/
}
