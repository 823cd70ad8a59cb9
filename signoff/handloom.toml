include = "signoff/handloom.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
