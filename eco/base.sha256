# released base of the ECO stage, written by make eco_base_sum FLOW_BUILD=build/flow
39870b2c30081f3d96b217ab6eb9f51b402fb7df364b482cfaf45fd37151712d final.def
f1b1d08f37380a8d25349e99aae54a895f9d74f4047296b125adf568475ad7cc final.odb
2c6de08dd339fa9295951d8b5a5eb5902bf744b5d19b119d8aa3c3ec66a1e6ea final.spef
