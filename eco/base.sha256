# released base of the ECO stage, written by make eco_base_sum FLOW_BUILD=build/x_spare
d67c8d19e3ffc69275eba0bc22d5e67258ba4f0d6808c535a4d4954041bc82a5 final.def
92b757bf8034d204d2463c830989f8ffb268fe87bb72891c591487100ac15a36 final.odb
a9c5743853ee2b994de737ed1624d997d52162ae910bd8566a58cb09ed4dd71f final.spef
