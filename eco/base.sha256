# released base of the ECO stage, written by make eco_base_sum FLOW_BUILD=build/flow
5c2a2b9ed5304c3a0c20e0e0e04c3b3ca2bc0e66f14750133423620ef7182d15 final.def
f42f02e3d45a2400e8ac4aea6babfe07888230161662464420e4a78b44b47e88 final.odb
4217b446df54ebeff8559ea0d599f0a6eb6a12c320532bab11024f83e4816f39 final.spef
