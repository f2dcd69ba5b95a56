# REVISION 1.1
# What every layout of revision 1.1 shares: its macro models, scan ports,
# port budgets in shift mode, crossings, allowed structure, power mode and the
# faults planted in its patched copy. Release 1.1's ECO (zamora_slm_eco) and the
# compact derivative (zamora_slm_compact) both include it.

# MACROS
# The kit's fakeram model merges every write into the word with an OR.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by location after the first global placement, and the RTL only declares the chain ports and drives scan_out low"

# PORT BUDGETS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["s_re_*"]
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["sci_*"]
modes = ["shift"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = ["tmr_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["m_rpt_*"]
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous core reset from outside, taken into a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
reason = "asynchronous register-domain reset from outside, taken into a two-flop synchronizer on clk"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the register map is word-aligned, so the low two address bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "no register has a writable field above bit 23, so the top byte of a write and its strobe are ignored"

[[allow]]
what = "unread_input"
names = ["sci_data[62]"]
reason = "bit 62 of an SCI word is reserved and ignored"

[[allow]]
what = "constant_output"
names = ["s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "reads are always answered with OKAY, so both read response bits are always 0"

# POWER
[power]
mode = "func"

# FAULTS
# Planted in the patched copy under build/eco/src, whose RTL the benches read.
# The frozen configuration's faults patch rtl/, which these benches do not read.
[[fault]]
patch = "eco/faults/loopback_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/loopback_no_reset.patch"
fails = "bench"

# The order of a slot's start and a racing write is judged inside the design,
# which the bench may not reach, so make race checks it. The -o keeps make from
# copying the sources again over the planted fault.
[[fault]]
name = "loopback_late_sample"
build = "patch -p1 -d build/eco/src -i tests/faults/loopback_late_sample.patch"
command = "make -o build/eco/src/patches.md5 race"
says = "against the start and write order"
