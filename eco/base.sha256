# released base of the ECO stage, written by make eco_base_sum FLOW_BUILD=build/flow
aa034c3f9592ce4645301bdc540fcafeeec693f48bafaf660d9a2c0b745d2047 final.def
b73410cc2bd3d7f107e66afaa12ad3d4d414cc779bb7d152101cb24fadb481f8 final.odb
620a4138e2a9fef1ca4ab62a38e513c099458e4dcc0234ad975006b4fe0df957 final.spef
