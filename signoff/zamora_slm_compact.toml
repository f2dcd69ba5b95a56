include = ["signoff/zamora_slm.limits.toml", "signoff/compact/feed_$feed.toml", "signoff/revision_1_1.toml", "signoff/modes_709ps.toml"]
design = "build/eco/src/design.json"

# FEED POINTS
# The compact's own, on its smaller grid (make compact-feed-points).
[vars]
feed = "40um"

# COMPACT DERIVATIVE
# Revision 1.1's patched copy and its synthesized netlist, laid out again in a
# smaller outline (Zamora-SLM plan, Compact derivative).
[files]
synth = "build/eco/synth/zamora_slm.v"
def = "build/compact/flow/final.def"
gds = "build/compact/flow/final.gds"

# OUTLINE
# Revision 1.1's synthesized cells and the 35 macros fill at least 72.0% of the core.
[[goal]]
figure = "die_area_um2"
max = 66800
