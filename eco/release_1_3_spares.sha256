d7adec2a9c82974fd4cb74eeeb806e4664d134a6b5e4ff47cd102f3b635af633  build/tir_lane_spares/final/tir_lane.gds
63116e6979720aea782958a43434a68adb6b809f9d23d5c420c1b5c9b60fc0dc  build/tir_top_spares/final/tir_top.gds
