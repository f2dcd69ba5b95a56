include = ["signoff/zamora_slm.limits.toml", "signoff/feed_$feed.toml", "signoff/revision_1_1.toml", "signoff/modes_709ps.toml"]
design = "build/eco/src/design.json"

# FEED POINTS
[vars]
feed = "40um"

# REVISION 1.1 ECO
# The design and bench are the patched copy that make eco-source writes, and the
# layout is the ECO's edit of the release 1.0.1 database.
[files]
synth = "build/eco/synth/zamora_slm.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.config_tx_loopback$_DFFE_PP_"]
reason = "the new CONFIG flop joins the clock leaf of the CONFIG flops; the two gates that are made smaller keep their names and places, so they need no entry"

# ECO TARGETS
# Set from the ECO plan before the first ECO run (Zamora-SLM plan, Revision 1.1).
[[goal]]
figure = "cells_added"
max = 15

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 4

[[goal]]
figure = "cells_moved"
max = 4

[[goal]]
figure = "nets_rerouted"
max = 64
