# released base of the ECO stage, written by make eco_base_sum FLOW_BUILD=build/flow
3f4c1623ded2bdb89c981d456fa54d258dd02a15eff1e9385b49dad6e691aee8 final.def
23a430ac368a916ad8741d8f24d76fb14765251502afa15ecf65a675ac5225ef final.odb
edc1e2462e3cc7a1d693f06f88ebcda97be5c5fc0b36408f115671f8cf550c5b final.spef
