903ffbbc0d5f176e7f56ed51192316172b7ac549f2df4f0f7165756756170329  build/tir_lane/views/tir_lane.lef
35632f77b0ee7e2c075cb75e9918c4930f6207b6b1ac88f325744ef416fb1ba7  build/tir_lane/final/tir_lane.gds
