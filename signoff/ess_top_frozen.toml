# The chip's view of the block, held to release 1.1's final DEF as make eco-base
# rebuilds it and checks it by its checksum (flow/eco/base.sha256)

[frozen]
start = "$build/eco_base/src/build/ess_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 1.3 builds the top again from its RTL by the whole flow, so its placement and clock tree are new; the chip keeps its ports, their pins and order, the outline and the bump layers M8 to M9 of release 1.1, which release 1.2 held as well"
