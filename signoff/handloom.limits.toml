# handloom: HTTP/1.x parsing engine, flat block in ASAP7.
# The specification's limits; implementation paths stay in signoff/handloom.toml.
kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; the ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at full read rate, for the IR-drop analysis. The figure below is
# added to what each macro's own view draws. Both views give 1.345 pJ per
# clock edge and 0.129 mW of leakage, so 2.98 mW at 1.06 GHz. The 256x128
# macros are brought up to the specification's 4 mW; the 256x32 view already
# draws more than the specification's 1.5 mW and gets nothing added.
[power]
macro_mw = { fakeram_256x128 = 1.02 }

# Functional mode: core clock 1.06 GHz, ring clock 200 MHz, asynchronous.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Scan shift: every clock at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Ingress from the abutting reassembly unit.
[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Egress to the classifier, across a channel.
[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# Register ring, on ring_clk.
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clock entry from the chip spine.
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

# Scan shift: every port at the 100 MHz tester clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every other port: drivers and loads only.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained header rate with 32 or more active flows: one byte per cycle per
# lane. The first synthesis set LANES to 3.
[[goal]]
figure = "bench_header_bytes_per_cycle"
min = 3.0

# Outline fixed at RTL freeze by 52% starting utilization: 257.202 x 173.880 um.
[[goal]]
figure = "die_area_um2"
max = 44723
