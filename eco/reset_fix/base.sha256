# base of the reset ECO stage: release 2.4's routed layout, which the flow's stages up to the repeater ECO
# rebuild from the base sources; these are the checksums of release 2.4's final.def and final.odb
# (run S26, eco/base.sha256 at commit a2f4eac), which that stage writes as 12_repeater_eco.def and .odb
39870b2c30081f3d96b217ab6eb9f51b402fb7df364b482cfaf45fd37151712d 12_repeater_eco.def
f1b1d08f37380a8d25349e99aae54a895f9d74f4047296b125adf568475ad7cc 12_repeater_eco.odb
