543303ba4b3eddbb164389a27e72d3df1889501cb6d875d3542a7e77c16b6876  build/tir_top_eco/final/tir_top.gds
