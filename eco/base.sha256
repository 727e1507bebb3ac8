# released base of the ECO stage, written by make eco_base_sum FLOW_BUILD=build/flow
bd4b19e05a6bc74fa0f8ebb3f08fa80f3ced41e99a71a114b6197dbf7f50e96b final.def
a8fedd372fc656bb72869d8253b6ae015de9f6475d9f7708aed9bc0b3a7f074d final.odb
0d37dfe3afb5bf20f3a4603b976bdd21094cdcf3ee193cb236897fc9ea4497ca final.spef
