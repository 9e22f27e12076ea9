include = ["signoff/oed.limits.toml", "signoff/oed_sources.toml", "signoff/oed_common.toml"]

# the metal-only change of make metal_change, held to the final layout that it starts from
[vars]
metal = "build/oed/metal"

[files]
synth = "build/oed/synth/oed.v"
def = "$metal/oed.def"
gds = "$metal/oed.gds"

# Cells, fill, pins and outline stay as they are, and M1, which carries the cells' pins and rails and no
# routing, with them. The change may reroute M2 to M7 and connect spare cells by their pins.
[frozen]
start = "build/oed/final/oed.def"
keep = ["base_layers", "pins", "pin_order", "outline", "logic"]
layers = ["M1"]
reason = "a change after the base layers are fixed is made in metal alone, on the spare cells of the floorplan"
