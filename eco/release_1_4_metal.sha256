fcc35436df27704317e003613608782ad2ce9acbf7f26feaa1a95c92926f0300  build/tir_top_metal/final/tir_top.gds
