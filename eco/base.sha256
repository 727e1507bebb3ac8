# released base of the ECO stage, written by make eco_base_sum FLOW_BUILD=build/flow
65bff714e0c1d9e047cf2a418ec062e27dcd85917ac47065312d2d1651e96195 final.def
c4912aa129b555094e5a4ffaeb13afc493908bddd0db78cb6521cab711cdcca7 final.odb
17aaa3c6b1f1d9ac0ad82f3ddae75f1b36c8009b1f7452792b7f7b7d2a459df5 final.spef
