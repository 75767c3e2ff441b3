62df71b6735bbfa6f1993c9b7bf5576914fb7e6555b9d89d6ed1336bcb40cfe8  build/tir_top/final/tir_top.gds
