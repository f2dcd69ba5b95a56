include = ["signoff/zamora_slm.limits.toml", "signoff/feed_$feed.toml", "signoff/revision_1_1.toml", "signoff/modes_709ps.toml"]
design = "build/eco/src/design.json"

# FEED POINTS
# Release 1.1.1's, since the standard grade keeps its outline and power grid.
[vars]
feed = "40um"

# STANDARD GRADE
# The patched copy's synthesized netlist, laid out in release 1.1.1's outline
# with its pins (Zamora-SLM plan, Standard grade).
[files]
synth = "build/eco/synth/zamora_slm.v"
def = "build/std/flow/final.def"
gds = "build/std/flow/final.gds"
