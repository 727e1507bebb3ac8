# released base of the ECO stage, written by make eco_base_sum FLOW_BUILD=build/flow in the clone of run S31 (release 2.6, layout N6)
7dcccec122dbe8470befac7222a3d2ff527fff251d189348026381c3f5ee68e1 final.def
e920c8735d63fbac0f8f870c09e78f818da7771dd0350ded07ecd874b7754c38 final.odb
5ad166bda17f555a75c884d0bcd9dee9a366dc8a15b85fd8cf3167b2bb91201b final.spef
