include = ["signoff/oed.limits.toml", "signoff/oed_sources.toml", "signoff/oed_common.toml"]

# the metal-only change of make metal_change, held to the final layout that it starts from
[vars]
metal = "build/oed/metal"

[files]
synth = "build/oed/synth/oed.v"
def = "$metal/oed.def"
gds = "$metal/oed.gds"

# Cells, fill, pins and outline stay as they are. No metal layer is held: the cells' pins are on M1, so
# a spare's new connection needs a V1 cut on it, which the check counts as a change of M1 (route 75).
[frozen]
start = "build/oed/final/oed.def"
keep = ["base_layers", "pins", "pin_order", "outline", "logic"]
reason = "a change after the base layers are fixed is made in metal alone, on the spare cells of the floorplan"
