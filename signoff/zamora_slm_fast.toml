include = ["signoff/zamora_slm_fast.limits.toml", "signoff/feed_$feed.toml", "signoff/revision_1_1.toml"]
design = "build/fast/design.json"

# FEED POINTS
# Release 1.1.1's, since the grade keeps its outline and power grid.
[vars]
feed = "40um"

# MODES
# The released constraints at the grade's core clock of 666 ps, written by
# make fast-source (scripts/speed_grade.py).
[[mode]]
name = "func"
sdc = ["build/fast/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fast/constraints/shift.sdc"]

# 1.50 GHZ GRADE
# Revision 1.1's patched copy, synthesized at 666 ps and laid out in release
# 1.1.1's outline with its pins (Zamora-SLM plan, 1.50 GHz grade).
[files]
synth = "build/fast/synth/zamora_slm.v"
def = "build/fast/flow/final.def"
gds = "build/fast/flow/final.gds"
