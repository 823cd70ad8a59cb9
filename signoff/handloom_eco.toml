# ECO revision: the stricter framing rule, patched into a copy of the frozen sources
include = "signoff/handloom_eco.limits.toml"
design = "eco/design_eco.json"
patience = 4

[vars]
flow = "build/eco/flow"

# The physical ECO stage writes these from the routed base.
[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# ---- [frozen]: filled in with the physical ECO stage ----
# It names the routed base database as its start, keeps what the ECO must leave alone
# (macros, clock tree, pins, outline) and lists under except what the change may alter,
# with the reason.

# ECO disturbance: at most 1% of the routed base's standard-cell instances are moved.
[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / placed_cells"
max = 1.0

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/handloom_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/handloom_shift.sdc"]

# Reset synchronizers: the raw pins reach only their two-flop chains.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at the pin and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the same reset synchronizers; scan shift leaves them as they are"

# Register-ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["ring_request", "core_acknowledge"]
reason = "four-phase request and acknowledge between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["ring_write", "ring_address*", "ring_count*", "ring_data*", "core_status*", "core_read_data*"]
reason = "held stable while the request (or acknowledge) is high and taken only after its synchronizer"

# The last scan chain runs through the ring_clk flops and ends on scan_out[31].
[[crossing]]
scheme = "other"
from = ["node_out_data[26]"]
to = ["scan_out[31]"]
modes = ["func"]
reason = "scan_out[31] ends the ring_clk scan chain; in functional mode nothing reads it and it has a false path, and the shift mode times it against ring_clk"

# Egress word 3 has no lane behind it with three lanes.
[[allow]]
what = "constant_output"
names = ["egress_tdata[96]", "egress_tdata[97]", "egress_tdata[98]", "egress_tdata[99]", "egress_tdata[100]", "egress_tdata[101]", "egress_tdata[102]", "egress_tdata[103]", "egress_tdata[104]", "egress_tdata[105]", "egress_tdata[106]", "egress_tdata[107]", "egress_tdata[108]", "egress_tdata[109]", "egress_tdata[110]", "egress_tdata[111]", "egress_tdata[112]", "egress_tdata[113]", "egress_tdata[114]", "egress_tdata[115]", "egress_tdata[116]", "egress_tdata[117]", "egress_tdata[118]", "egress_tdata[119]", "egress_tdata[120]", "egress_tdata[121]", "egress_tdata[122]", "egress_tdata[123]", "egress_tdata[124]", "egress_tdata[125]", "egress_tdata[126]", "egress_tdata[127]", "egress_tkeep[12]", "egress_tkeep[13]", "egress_tkeep[14]", "egress_tkeep[15]"]
reason = "with LANES = 3 egress word 3 and its tkeep bits carry no token and are driven low"

[[allow]]
what = "unread_input"
names = ["ingress_tlast"]
reason = "slots give up flows at beat boundaries, so the end of a segment needs no action"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Feed points: the chip's bumps, on our M9 straps at a 40 um pitch (written by make power-sources, flow/power_sources.tcl)
[power]
sources.VDD = [["M9", 106.660, 102.160], ["M9", 106.660, 142.160], ["M9", 106.660, 22.160], ["M9", 106.660, 62.160], ["M9", 146.660, 102.160], ["M9", 146.660, 142.160], ["M9", 146.660, 22.160], ["M9", 146.660, 62.160], ["M9", 186.660, 102.160], ["M9", 186.660, 142.160], ["M9", 186.660, 22.160], ["M9", 186.660, 62.160], ["M9", 226.660, 102.160], ["M9", 226.660, 142.160], ["M9", 226.660, 22.160], ["M9", 226.660, 62.160], ["M9", 26.660, 102.160], ["M9", 26.660, 142.160], ["M9", 26.660, 22.160], ["M9", 26.660, 62.160], ["M9", 66.660, 102.160], ["M9", 66.660, 142.160], ["M9", 66.660, 22.160], ["M9", 66.660, 62.160]]
sources.VSS = [["M9", 103.460, 102.160], ["M9", 103.460, 142.160], ["M9", 103.460, 22.160], ["M9", 103.460, 62.160], ["M9", 143.460, 102.160], ["M9", 143.460, 142.160], ["M9", 143.460, 22.160], ["M9", 143.460, 62.160], ["M9", 183.460, 102.160], ["M9", 183.460, 142.160], ["M9", 183.460, 22.160], ["M9", 183.460, 62.160], ["M9", 223.460, 102.160], ["M9", 223.460, 142.160], ["M9", 223.460, 22.160], ["M9", 223.460, 62.160], ["M9", 23.460, 102.160], ["M9", 23.460, 142.160], ["M9", 23.460, 22.160], ["M9", 23.460, 62.160], ["M9", 63.460, 102.160], ["M9", 63.460, 142.160], ["M9", 63.460, 22.160], ["M9", 63.460, 62.160]]
