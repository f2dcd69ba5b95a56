kind = "block"
kit = "asap7"
cells = 164000                 # twice the estimate of 82,000

# SPEED GRADE
# The 1.5 GHz grade of the block: core clock 666 ps (1.50 GHz), the
# AXI4-Lite clock divided by two from it, in the outline and pins of the
# 1.41 GHz grade.

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# STATIC IR DROP
[power]
corner = "SS"
# The specification's macro power at 1.41 GHz (4 mW and 2 mW), scaled to
# 1.50 GHz and rounded up.
macro_mw = { fakeram_256x128 = 4.3, fakeram_256x64 = 2.2, fakeram7_256x32 = 2.2 }

# CLOCKS
[[timing.clock]]
name = ["clk_div2", "axil_clk"]
modes = ["func"]
period_ns = 1.332

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.666

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

# PORT BUDGETS
[[timing.port]]
name = ["s_re_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["sci_*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = ["tmr_*"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["m_rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_report_latency_cycles"
max = 24000

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 76200
