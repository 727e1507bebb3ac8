# released base of the ECO stage, written by make eco_base_sum FLOW_BUILD=build/flow
d0178d48ff58f48accda7d887fc7573784982930b02c0de93d9ddd5014efb5a4 final.def
47c339fdad2e0a96b06dde0f20f30af5193d498c169ae36110ada31addcd4ce2 final.odb
a7908dd47a9c3a9b277eb51b1bf7357dd0d29951d91dcd794871c53796b26973 final.spef
