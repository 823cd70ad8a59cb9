include = "signoff/handloom.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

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

# Reset synchronizers: the raw pins reach only their two-flop chains and the core reset's catch.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at the pin and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the core reset's catch flop in the ring domain; the shift constraints time rst_n from clk and ring_rst_n from ring_clk, so ring_rst_n crosses nothing there"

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
from = ["ring_out_*"]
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

# Feed points: the chip's bumps as 16 um pads on our M9 straps, each rail's bumps on a 40 um grid
# (written by make power-sources, flow/power_sources.tcl)
[power]
sources.VDD = [["M9", 7.360, 4.160], ["M9", 7.360, 5.160], ["M9", 7.360, 6.160], ["M9", 7.360, 7.160], ["M9", 7.360, 8.160], ["M9", 7.360, 9.160], ["M9", 7.360, 10.160], ["M9", 7.360, 11.160], ["M9", 7.360, 12.160], ["M9", 7.360, 13.160], ["M9", 7.360, 14.160], ["M9", 7.360, 15.160], ["M9", 7.360, 16.160], ["M9", 7.360, 17.160], ["M9", 7.360, 18.160], ["M9", 7.360, 19.160], ["M9", 7.360, 20.160], ["M9", 7.360, 44.160], ["M9", 7.360, 45.160], ["M9", 7.360, 46.160], ["M9", 7.360, 47.160], ["M9", 7.360, 48.160], ["M9", 7.360, 49.160], ["M9", 7.360, 50.160], ["M9", 7.360, 51.160], ["M9", 7.360, 52.160], ["M9", 7.360, 53.160], ["M9", 7.360, 54.160], ["M9", 7.360, 55.160], ["M9", 7.360, 56.160], ["M9", 7.360, 57.160], ["M9", 7.360, 58.160], ["M9", 7.360, 59.160], ["M9", 7.360, 60.160], ["M9", 7.360, 84.160], ["M9", 7.360, 85.160], ["M9", 7.360, 86.160], ["M9", 7.360, 87.160], ["M9", 7.360, 88.160], ["M9", 7.360, 89.160], ["M9", 7.360, 90.160], ["M9", 7.360, 91.160], ["M9", 7.360, 92.160], ["M9", 7.360, 93.160], ["M9", 7.360, 94.160], ["M9", 7.360, 95.160], ["M9", 7.360, 96.160], ["M9", 7.360, 97.160], ["M9", 7.360, 98.160], ["M9", 7.360, 99.160], ["M9", 7.360, 100.160], ["M9", 7.360, 124.160], ["M9", 7.360, 125.160], ["M9", 7.360, 126.160], ["M9", 7.360, 127.160], ["M9", 7.360, 128.160], ["M9", 7.360, 129.160], ["M9", 7.360, 130.160], ["M9", 7.360, 131.160], ["M9", 7.360, 132.160], ["M9", 7.360, 133.160], ["M9", 7.360, 134.160], ["M9", 7.360, 135.160], ["M9", 7.360, 136.160], ["M9", 7.360, 137.160], ["M9", 7.360, 138.160], ["M9", 7.360, 139.160], ["M9", 7.360, 140.160], ["M9", 47.360, 4.160], ["M9", 47.360, 5.160], ["M9", 47.360, 6.160], ["M9", 47.360, 7.160], ["M9", 47.360, 8.160], ["M9", 47.360, 9.160], ["M9", 47.360, 10.160], ["M9", 47.360, 11.160], ["M9", 47.360, 12.160], ["M9", 47.360, 13.160], ["M9", 47.360, 14.160], ["M9", 47.360, 15.160], ["M9", 47.360, 16.160], ["M9", 47.360, 17.160], ["M9", 47.360, 18.160], ["M9", 47.360, 19.160], ["M9", 47.360, 20.160], ["M9", 47.360, 44.160], ["M9", 47.360, 45.160], ["M9", 47.360, 46.160], ["M9", 47.360, 47.160], ["M9", 47.360, 48.160], ["M9", 47.360, 49.160], ["M9", 47.360, 50.160], ["M9", 47.360, 51.160], ["M9", 47.360, 52.160], ["M9", 47.360, 53.160], ["M9", 47.360, 54.160], ["M9", 47.360, 55.160], ["M9", 47.360, 56.160], ["M9", 47.360, 57.160], ["M9", 47.360, 58.160], ["M9", 47.360, 59.160], ["M9", 47.360, 60.160], ["M9", 47.360, 84.160], ["M9", 47.360, 85.160], ["M9", 47.360, 86.160], ["M9", 47.360, 87.160], ["M9", 47.360, 88.160], ["M9", 47.360, 89.160], ["M9", 47.360, 90.160], ["M9", 47.360, 91.160], ["M9", 47.360, 92.160], ["M9", 47.360, 93.160], ["M9", 47.360, 94.160], ["M9", 47.360, 95.160], ["M9", 47.360, 96.160], ["M9", 47.360, 97.160], ["M9", 47.360, 98.160], ["M9", 47.360, 99.160], ["M9", 47.360, 100.160], ["M9", 47.360, 124.160], ["M9", 47.360, 125.160], ["M9", 47.360, 126.160], ["M9", 47.360, 127.160], ["M9", 47.360, 128.160], ["M9", 47.360, 129.160], ["M9", 47.360, 130.160], ["M9", 47.360, 131.160], ["M9", 47.360, 132.160], ["M9", 47.360, 133.160], ["M9", 47.360, 134.160], ["M9", 47.360, 135.160], ["M9", 47.360, 136.160], ["M9", 47.360, 137.160], ["M9", 47.360, 138.160], ["M9", 47.360, 139.160], ["M9", 47.360, 140.160], ["M9", 87.360, 4.160], ["M9", 87.360, 5.160], ["M9", 87.360, 6.160], ["M9", 87.360, 7.160], ["M9", 87.360, 8.160], ["M9", 87.360, 9.160], ["M9", 87.360, 10.160], ["M9", 87.360, 11.160], ["M9", 87.360, 12.160], ["M9", 87.360, 13.160], ["M9", 87.360, 14.160], ["M9", 87.360, 15.160], ["M9", 87.360, 16.160], ["M9", 87.360, 17.160], ["M9", 87.360, 18.160], ["M9", 87.360, 19.160], ["M9", 87.360, 20.160], ["M9", 87.360, 44.160], ["M9", 87.360, 45.160], ["M9", 87.360, 46.160], ["M9", 87.360, 47.160], ["M9", 87.360, 48.160], ["M9", 87.360, 49.160], ["M9", 87.360, 50.160], ["M9", 87.360, 51.160], ["M9", 87.360, 52.160], ["M9", 87.360, 53.160], ["M9", 87.360, 54.160], ["M9", 87.360, 55.160], ["M9", 87.360, 56.160], ["M9", 87.360, 57.160], ["M9", 87.360, 58.160], ["M9", 87.360, 59.160], ["M9", 87.360, 60.160], ["M9", 87.360, 84.160], ["M9", 87.360, 85.160], ["M9", 87.360, 86.160], ["M9", 87.360, 87.160], ["M9", 87.360, 88.160], ["M9", 87.360, 89.160], ["M9", 87.360, 90.160], ["M9", 87.360, 91.160], ["M9", 87.360, 92.160], ["M9", 87.360, 93.160], ["M9", 87.360, 94.160], ["M9", 87.360, 95.160], ["M9", 87.360, 96.160], ["M9", 87.360, 97.160], ["M9", 87.360, 98.160], ["M9", 87.360, 99.160], ["M9", 87.360, 100.160], ["M9", 87.360, 124.160], ["M9", 87.360, 125.160], ["M9", 87.360, 126.160], ["M9", 87.360, 127.160], ["M9", 87.360, 128.160], ["M9", 87.360, 129.160], ["M9", 87.360, 130.160], ["M9", 87.360, 131.160], ["M9", 87.360, 132.160], ["M9", 87.360, 133.160], ["M9", 87.360, 134.160], ["M9", 87.360, 135.160], ["M9", 87.360, 136.160], ["M9", 87.360, 137.160], ["M9", 87.360, 138.160], ["M9", 87.360, 139.160], ["M9", 87.360, 140.160], ["M9", 127.360, 4.160], ["M9", 127.360, 5.160], ["M9", 127.360, 6.160], ["M9", 127.360, 7.160], ["M9", 127.360, 8.160], ["M9", 127.360, 9.160], ["M9", 127.360, 10.160], ["M9", 127.360, 11.160], ["M9", 127.360, 12.160], ["M9", 127.360, 13.160], ["M9", 127.360, 14.160], ["M9", 127.360, 15.160], ["M9", 127.360, 16.160], ["M9", 127.360, 17.160], ["M9", 127.360, 18.160], ["M9", 127.360, 19.160], ["M9", 127.360, 20.160], ["M9", 127.360, 44.160], ["M9", 127.360, 45.160], ["M9", 127.360, 46.160], ["M9", 127.360, 47.160], ["M9", 127.360, 48.160], ["M9", 127.360, 49.160], ["M9", 127.360, 50.160], ["M9", 127.360, 51.160], ["M9", 127.360, 52.160], ["M9", 127.360, 53.160], ["M9", 127.360, 54.160], ["M9", 127.360, 55.160], ["M9", 127.360, 56.160], ["M9", 127.360, 57.160], ["M9", 127.360, 58.160], ["M9", 127.360, 59.160], ["M9", 127.360, 60.160], ["M9", 127.360, 84.160], ["M9", 127.360, 85.160], ["M9", 127.360, 86.160], ["M9", 127.360, 87.160], ["M9", 127.360, 88.160], ["M9", 127.360, 89.160], ["M9", 127.360, 90.160], ["M9", 127.360, 91.160], ["M9", 127.360, 92.160], ["M9", 127.360, 93.160], ["M9", 127.360, 94.160], ["M9", 127.360, 95.160], ["M9", 127.360, 96.160], ["M9", 127.360, 97.160], ["M9", 127.360, 98.160], ["M9", 127.360, 99.160], ["M9", 127.360, 100.160], ["M9", 127.360, 124.160], ["M9", 127.360, 125.160], ["M9", 127.360, 126.160], ["M9", 127.360, 127.160], ["M9", 127.360, 128.160], ["M9", 127.360, 129.160], ["M9", 127.360, 130.160], ["M9", 127.360, 131.160], ["M9", 127.360, 132.160], ["M9", 127.360, 133.160], ["M9", 127.360, 134.160], ["M9", 127.360, 135.160], ["M9", 127.360, 136.160], ["M9", 127.360, 137.160], ["M9", 127.360, 138.160], ["M9", 127.360, 139.160], ["M9", 127.360, 140.160], ["M9", 167.360, 4.160], ["M9", 167.360, 5.160], ["M9", 167.360, 6.160], ["M9", 167.360, 7.160], ["M9", 167.360, 8.160], ["M9", 167.360, 9.160], ["M9", 167.360, 10.160], ["M9", 167.360, 11.160], ["M9", 167.360, 12.160], ["M9", 167.360, 13.160], ["M9", 167.360, 14.160], ["M9", 167.360, 15.160], ["M9", 167.360, 16.160], ["M9", 167.360, 17.160], ["M9", 167.360, 18.160], ["M9", 167.360, 19.160], ["M9", 167.360, 20.160], ["M9", 167.360, 44.160], ["M9", 167.360, 45.160], ["M9", 167.360, 46.160], ["M9", 167.360, 47.160], ["M9", 167.360, 48.160], ["M9", 167.360, 49.160], ["M9", 167.360, 50.160], ["M9", 167.360, 51.160], ["M9", 167.360, 52.160], ["M9", 167.360, 53.160], ["M9", 167.360, 54.160], ["M9", 167.360, 55.160], ["M9", 167.360, 56.160], ["M9", 167.360, 57.160], ["M9", 167.360, 58.160], ["M9", 167.360, 59.160], ["M9", 167.360, 60.160], ["M9", 167.360, 84.160], ["M9", 167.360, 85.160], ["M9", 167.360, 86.160], ["M9", 167.360, 87.160], ["M9", 167.360, 88.160], ["M9", 167.360, 89.160], ["M9", 167.360, 90.160], ["M9", 167.360, 91.160], ["M9", 167.360, 92.160], ["M9", 167.360, 93.160], ["M9", 167.360, 94.160], ["M9", 167.360, 95.160], ["M9", 167.360, 96.160], ["M9", 167.360, 97.160], ["M9", 167.360, 98.160], ["M9", 167.360, 99.160], ["M9", 167.360, 100.160], ["M9", 167.360, 124.160], ["M9", 167.360, 125.160], ["M9", 167.360, 126.160], ["M9", 167.360, 127.160], ["M9", 167.360, 128.160], ["M9", 167.360, 129.160], ["M9", 167.360, 130.160], ["M9", 167.360, 131.160], ["M9", 167.360, 132.160], ["M9", 167.360, 133.160], ["M9", 167.360, 134.160], ["M9", 167.360, 135.160], ["M9", 167.360, 136.160], ["M9", 167.360, 137.160], ["M9", 167.360, 138.160], ["M9", 167.360, 139.160], ["M9", 167.360, 140.160], ["M9", 207.360, 4.160], ["M9", 207.360, 5.160], ["M9", 207.360, 6.160], ["M9", 207.360, 7.160], ["M9", 207.360, 8.160], ["M9", 207.360, 9.160], ["M9", 207.360, 10.160], ["M9", 207.360, 11.160], ["M9", 207.360, 12.160], ["M9", 207.360, 13.160], ["M9", 207.360, 14.160], ["M9", 207.360, 15.160], ["M9", 207.360, 16.160], ["M9", 207.360, 17.160], ["M9", 207.360, 18.160], ["M9", 207.360, 19.160], ["M9", 207.360, 20.160], ["M9", 207.360, 44.160], ["M9", 207.360, 45.160], ["M9", 207.360, 46.160], ["M9", 207.360, 47.160], ["M9", 207.360, 48.160], ["M9", 207.360, 49.160], ["M9", 207.360, 50.160], ["M9", 207.360, 51.160], ["M9", 207.360, 52.160], ["M9", 207.360, 53.160], ["M9", 207.360, 54.160], ["M9", 207.360, 55.160], ["M9", 207.360, 56.160], ["M9", 207.360, 57.160], ["M9", 207.360, 58.160], ["M9", 207.360, 59.160], ["M9", 207.360, 60.160], ["M9", 207.360, 84.160], ["M9", 207.360, 85.160], ["M9", 207.360, 86.160], ["M9", 207.360, 87.160], ["M9", 207.360, 88.160], ["M9", 207.360, 89.160], ["M9", 207.360, 90.160], ["M9", 207.360, 91.160], ["M9", 207.360, 92.160], ["M9", 207.360, 93.160], ["M9", 207.360, 94.160], ["M9", 207.360, 95.160], ["M9", 207.360, 96.160], ["M9", 207.360, 97.160], ["M9", 207.360, 98.160], ["M9", 207.360, 99.160], ["M9", 207.360, 100.160], ["M9", 207.360, 124.160], ["M9", 207.360, 125.160], ["M9", 207.360, 126.160], ["M9", 207.360, 127.160], ["M9", 207.360, 128.160], ["M9", 207.360, 129.160], ["M9", 207.360, 130.160], ["M9", 207.360, 131.160], ["M9", 207.360, 132.160], ["M9", 207.360, 133.160], ["M9", 207.360, 134.160], ["M9", 207.360, 135.160], ["M9", 207.360, 136.160], ["M9", 207.360, 137.160], ["M9", 207.360, 138.160], ["M9", 207.360, 139.160], ["M9", 207.360, 140.160], ["M9", 247.360, 4.160], ["M9", 247.360, 5.160], ["M9", 247.360, 6.160], ["M9", 247.360, 7.160], ["M9", 247.360, 8.160], ["M9", 247.360, 9.160], ["M9", 247.360, 10.160], ["M9", 247.360, 11.160], ["M9", 247.360, 12.160], ["M9", 247.360, 13.160], ["M9", 247.360, 14.160], ["M9", 247.360, 15.160], ["M9", 247.360, 16.160], ["M9", 247.360, 17.160], ["M9", 247.360, 18.160], ["M9", 247.360, 19.160], ["M9", 247.360, 20.160], ["M9", 247.360, 44.160], ["M9", 247.360, 45.160], ["M9", 247.360, 46.160], ["M9", 247.360, 47.160], ["M9", 247.360, 48.160], ["M9", 247.360, 49.160], ["M9", 247.360, 50.160], ["M9", 247.360, 51.160], ["M9", 247.360, 52.160], ["M9", 247.360, 53.160], ["M9", 247.360, 54.160], ["M9", 247.360, 55.160], ["M9", 247.360, 56.160], ["M9", 247.360, 57.160], ["M9", 247.360, 58.160], ["M9", 247.360, 59.160], ["M9", 247.360, 60.160], ["M9", 247.360, 84.160], ["M9", 247.360, 85.160], ["M9", 247.360, 86.160], ["M9", 247.360, 87.160], ["M9", 247.360, 88.160], ["M9", 247.360, 89.160], ["M9", 247.360, 90.160], ["M9", 247.360, 91.160], ["M9", 247.360, 92.160], ["M9", 247.360, 93.160], ["M9", 247.360, 94.160], ["M9", 247.360, 95.160], ["M9", 247.360, 96.160], ["M9", 247.360, 97.160], ["M9", 247.360, 98.160], ["M9", 247.360, 99.160], ["M9", 247.360, 100.160], ["M9", 247.360, 124.160], ["M9", 247.360, 125.160], ["M9", 247.360, 126.160], ["M9", 247.360, 127.160], ["M9", 247.360, 128.160], ["M9", 247.360, 129.160], ["M9", 247.360, 130.160], ["M9", 247.360, 131.160], ["M9", 247.360, 132.160], ["M9", 247.360, 133.160], ["M9", 247.360, 134.160], ["M9", 247.360, 135.160], ["M9", 247.360, 136.160], ["M9", 247.360, 137.160], ["M9", 247.360, 138.160], ["M9", 247.360, 139.160], ["M9", 247.360, 140.160]]
sources.VSS = [["M9", 34.160, 24.160], ["M9", 34.160, 25.160], ["M9", 34.160, 26.160], ["M9", 34.160, 27.160], ["M9", 34.160, 28.160], ["M9", 34.160, 29.160], ["M9", 34.160, 30.160], ["M9", 34.160, 31.160], ["M9", 34.160, 32.160], ["M9", 34.160, 33.160], ["M9", 34.160, 34.160], ["M9", 34.160, 35.160], ["M9", 34.160, 36.160], ["M9", 34.160, 37.160], ["M9", 34.160, 38.160], ["M9", 34.160, 39.160], ["M9", 34.160, 40.160], ["M9", 34.160, 64.160], ["M9", 34.160, 65.160], ["M9", 34.160, 66.160], ["M9", 34.160, 67.160], ["M9", 34.160, 68.160], ["M9", 34.160, 69.160], ["M9", 34.160, 70.160], ["M9", 34.160, 71.160], ["M9", 34.160, 72.160], ["M9", 34.160, 73.160], ["M9", 34.160, 74.160], ["M9", 34.160, 75.160], ["M9", 34.160, 76.160], ["M9", 34.160, 77.160], ["M9", 34.160, 78.160], ["M9", 34.160, 79.160], ["M9", 34.160, 80.160], ["M9", 34.160, 104.160], ["M9", 34.160, 105.160], ["M9", 34.160, 106.160], ["M9", 34.160, 107.160], ["M9", 34.160, 108.160], ["M9", 34.160, 109.160], ["M9", 34.160, 110.160], ["M9", 34.160, 111.160], ["M9", 34.160, 112.160], ["M9", 34.160, 113.160], ["M9", 34.160, 114.160], ["M9", 34.160, 115.160], ["M9", 34.160, 116.160], ["M9", 34.160, 117.160], ["M9", 34.160, 118.160], ["M9", 34.160, 119.160], ["M9", 34.160, 120.160], ["M9", 34.160, 144.160], ["M9", 34.160, 145.160], ["M9", 34.160, 146.160], ["M9", 34.160, 147.160], ["M9", 34.160, 148.160], ["M9", 34.160, 149.160], ["M9", 34.160, 150.160], ["M9", 34.160, 151.160], ["M9", 34.160, 152.160], ["M9", 34.160, 153.160], ["M9", 34.160, 154.160], ["M9", 34.160, 155.160], ["M9", 34.160, 156.160], ["M9", 34.160, 157.160], ["M9", 34.160, 158.160], ["M9", 34.160, 159.160], ["M9", 34.160, 160.160], ["M9", 74.160, 24.160], ["M9", 74.160, 25.160], ["M9", 74.160, 26.160], ["M9", 74.160, 27.160], ["M9", 74.160, 28.160], ["M9", 74.160, 29.160], ["M9", 74.160, 30.160], ["M9", 74.160, 31.160], ["M9", 74.160, 32.160], ["M9", 74.160, 33.160], ["M9", 74.160, 34.160], ["M9", 74.160, 35.160], ["M9", 74.160, 36.160], ["M9", 74.160, 37.160], ["M9", 74.160, 38.160], ["M9", 74.160, 39.160], ["M9", 74.160, 40.160], ["M9", 74.160, 64.160], ["M9", 74.160, 65.160], ["M9", 74.160, 66.160], ["M9", 74.160, 67.160], ["M9", 74.160, 68.160], ["M9", 74.160, 69.160], ["M9", 74.160, 70.160], ["M9", 74.160, 71.160], ["M9", 74.160, 72.160], ["M9", 74.160, 73.160], ["M9", 74.160, 74.160], ["M9", 74.160, 75.160], ["M9", 74.160, 76.160], ["M9", 74.160, 77.160], ["M9", 74.160, 78.160], ["M9", 74.160, 79.160], ["M9", 74.160, 80.160], ["M9", 74.160, 104.160], ["M9", 74.160, 105.160], ["M9", 74.160, 106.160], ["M9", 74.160, 107.160], ["M9", 74.160, 108.160], ["M9", 74.160, 109.160], ["M9", 74.160, 110.160], ["M9", 74.160, 111.160], ["M9", 74.160, 112.160], ["M9", 74.160, 113.160], ["M9", 74.160, 114.160], ["M9", 74.160, 115.160], ["M9", 74.160, 116.160], ["M9", 74.160, 117.160], ["M9", 74.160, 118.160], ["M9", 74.160, 119.160], ["M9", 74.160, 120.160], ["M9", 74.160, 144.160], ["M9", 74.160, 145.160], ["M9", 74.160, 146.160], ["M9", 74.160, 147.160], ["M9", 74.160, 148.160], ["M9", 74.160, 149.160], ["M9", 74.160, 150.160], ["M9", 74.160, 151.160], ["M9", 74.160, 152.160], ["M9", 74.160, 153.160], ["M9", 74.160, 154.160], ["M9", 74.160, 155.160], ["M9", 74.160, 156.160], ["M9", 74.160, 157.160], ["M9", 74.160, 158.160], ["M9", 74.160, 159.160], ["M9", 74.160, 160.160], ["M9", 114.160, 24.160], ["M9", 114.160, 25.160], ["M9", 114.160, 26.160], ["M9", 114.160, 27.160], ["M9", 114.160, 28.160], ["M9", 114.160, 29.160], ["M9", 114.160, 30.160], ["M9", 114.160, 31.160], ["M9", 114.160, 32.160], ["M9", 114.160, 33.160], ["M9", 114.160, 34.160], ["M9", 114.160, 35.160], ["M9", 114.160, 36.160], ["M9", 114.160, 37.160], ["M9", 114.160, 38.160], ["M9", 114.160, 39.160], ["M9", 114.160, 40.160], ["M9", 114.160, 64.160], ["M9", 114.160, 65.160], ["M9", 114.160, 66.160], ["M9", 114.160, 67.160], ["M9", 114.160, 68.160], ["M9", 114.160, 69.160], ["M9", 114.160, 70.160], ["M9", 114.160, 71.160], ["M9", 114.160, 72.160], ["M9", 114.160, 73.160], ["M9", 114.160, 74.160], ["M9", 114.160, 75.160], ["M9", 114.160, 76.160], ["M9", 114.160, 77.160], ["M9", 114.160, 78.160], ["M9", 114.160, 79.160], ["M9", 114.160, 80.160], ["M9", 114.160, 104.160], ["M9", 114.160, 105.160], ["M9", 114.160, 106.160], ["M9", 114.160, 107.160], ["M9", 114.160, 108.160], ["M9", 114.160, 109.160], ["M9", 114.160, 110.160], ["M9", 114.160, 111.160], ["M9", 114.160, 112.160], ["M9", 114.160, 113.160], ["M9", 114.160, 114.160], ["M9", 114.160, 115.160], ["M9", 114.160, 116.160], ["M9", 114.160, 117.160], ["M9", 114.160, 118.160], ["M9", 114.160, 119.160], ["M9", 114.160, 120.160], ["M9", 114.160, 144.160], ["M9", 114.160, 145.160], ["M9", 114.160, 146.160], ["M9", 114.160, 147.160], ["M9", 114.160, 148.160], ["M9", 114.160, 149.160], ["M9", 114.160, 150.160], ["M9", 114.160, 151.160], ["M9", 114.160, 152.160], ["M9", 114.160, 153.160], ["M9", 114.160, 154.160], ["M9", 114.160, 155.160], ["M9", 114.160, 156.160], ["M9", 114.160, 157.160], ["M9", 114.160, 158.160], ["M9", 114.160, 159.160], ["M9", 114.160, 160.160], ["M9", 154.160, 24.160], ["M9", 154.160, 25.160], ["M9", 154.160, 26.160], ["M9", 154.160, 27.160], ["M9", 154.160, 28.160], ["M9", 154.160, 29.160], ["M9", 154.160, 30.160], ["M9", 154.160, 31.160], ["M9", 154.160, 32.160], ["M9", 154.160, 33.160], ["M9", 154.160, 34.160], ["M9", 154.160, 35.160], ["M9", 154.160, 36.160], ["M9", 154.160, 37.160], ["M9", 154.160, 38.160], ["M9", 154.160, 39.160], ["M9", 154.160, 40.160], ["M9", 154.160, 64.160], ["M9", 154.160, 65.160], ["M9", 154.160, 66.160], ["M9", 154.160, 67.160], ["M9", 154.160, 68.160], ["M9", 154.160, 69.160], ["M9", 154.160, 70.160], ["M9", 154.160, 71.160], ["M9", 154.160, 72.160], ["M9", 154.160, 73.160], ["M9", 154.160, 74.160], ["M9", 154.160, 75.160], ["M9", 154.160, 76.160], ["M9", 154.160, 77.160], ["M9", 154.160, 78.160], ["M9", 154.160, 79.160], ["M9", 154.160, 80.160], ["M9", 154.160, 104.160], ["M9", 154.160, 105.160], ["M9", 154.160, 106.160], ["M9", 154.160, 107.160], ["M9", 154.160, 108.160], ["M9", 154.160, 109.160], ["M9", 154.160, 110.160], ["M9", 154.160, 111.160], ["M9", 154.160, 112.160], ["M9", 154.160, 113.160], ["M9", 154.160, 114.160], ["M9", 154.160, 115.160], ["M9", 154.160, 116.160], ["M9", 154.160, 117.160], ["M9", 154.160, 118.160], ["M9", 154.160, 119.160], ["M9", 154.160, 120.160], ["M9", 154.160, 144.160], ["M9", 154.160, 145.160], ["M9", 154.160, 146.160], ["M9", 154.160, 147.160], ["M9", 154.160, 148.160], ["M9", 154.160, 149.160], ["M9", 154.160, 150.160], ["M9", 154.160, 151.160], ["M9", 154.160, 152.160], ["M9", 154.160, 153.160], ["M9", 154.160, 154.160], ["M9", 154.160, 155.160], ["M9", 154.160, 156.160], ["M9", 154.160, 157.160], ["M9", 154.160, 158.160], ["M9", 154.160, 159.160], ["M9", 154.160, 160.160], ["M9", 194.160, 24.160], ["M9", 194.160, 25.160], ["M9", 194.160, 26.160], ["M9", 194.160, 27.160], ["M9", 194.160, 28.160], ["M9", 194.160, 29.160], ["M9", 194.160, 30.160], ["M9", 194.160, 31.160], ["M9", 194.160, 32.160], ["M9", 194.160, 33.160], ["M9", 194.160, 34.160], ["M9", 194.160, 35.160], ["M9", 194.160, 36.160], ["M9", 194.160, 37.160], ["M9", 194.160, 38.160], ["M9", 194.160, 39.160], ["M9", 194.160, 40.160], ["M9", 194.160, 64.160], ["M9", 194.160, 65.160], ["M9", 194.160, 66.160], ["M9", 194.160, 67.160], ["M9", 194.160, 68.160], ["M9", 194.160, 69.160], ["M9", 194.160, 70.160], ["M9", 194.160, 71.160], ["M9", 194.160, 72.160], ["M9", 194.160, 73.160], ["M9", 194.160, 74.160], ["M9", 194.160, 75.160], ["M9", 194.160, 76.160], ["M9", 194.160, 77.160], ["M9", 194.160, 78.160], ["M9", 194.160, 79.160], ["M9", 194.160, 80.160], ["M9", 194.160, 104.160], ["M9", 194.160, 105.160], ["M9", 194.160, 106.160], ["M9", 194.160, 107.160], ["M9", 194.160, 108.160], ["M9", 194.160, 109.160], ["M9", 194.160, 110.160], ["M9", 194.160, 111.160], ["M9", 194.160, 112.160], ["M9", 194.160, 113.160], ["M9", 194.160, 114.160], ["M9", 194.160, 115.160], ["M9", 194.160, 116.160], ["M9", 194.160, 117.160], ["M9", 194.160, 118.160], ["M9", 194.160, 119.160], ["M9", 194.160, 120.160], ["M9", 194.160, 144.160], ["M9", 194.160, 145.160], ["M9", 194.160, 146.160], ["M9", 194.160, 147.160], ["M9", 194.160, 148.160], ["M9", 194.160, 149.160], ["M9", 194.160, 150.160], ["M9", 194.160, 151.160], ["M9", 194.160, 152.160], ["M9", 194.160, 153.160], ["M9", 194.160, 154.160], ["M9", 194.160, 155.160], ["M9", 194.160, 156.160], ["M9", 194.160, 157.160], ["M9", 194.160, 158.160], ["M9", 194.160, 159.160], ["M9", 194.160, 160.160], ["M9", 234.160, 24.160], ["M9", 234.160, 25.160], ["M9", 234.160, 26.160], ["M9", 234.160, 27.160], ["M9", 234.160, 28.160], ["M9", 234.160, 29.160], ["M9", 234.160, 30.160], ["M9", 234.160, 31.160], ["M9", 234.160, 32.160], ["M9", 234.160, 33.160], ["M9", 234.160, 34.160], ["M9", 234.160, 35.160], ["M9", 234.160, 36.160], ["M9", 234.160, 37.160], ["M9", 234.160, 38.160], ["M9", 234.160, 39.160], ["M9", 234.160, 40.160], ["M9", 234.160, 64.160], ["M9", 234.160, 65.160], ["M9", 234.160, 66.160], ["M9", 234.160, 67.160], ["M9", 234.160, 68.160], ["M9", 234.160, 69.160], ["M9", 234.160, 70.160], ["M9", 234.160, 71.160], ["M9", 234.160, 72.160], ["M9", 234.160, 73.160], ["M9", 234.160, 74.160], ["M9", 234.160, 75.160], ["M9", 234.160, 76.160], ["M9", 234.160, 77.160], ["M9", 234.160, 78.160], ["M9", 234.160, 79.160], ["M9", 234.160, 80.160], ["M9", 234.160, 104.160], ["M9", 234.160, 105.160], ["M9", 234.160, 106.160], ["M9", 234.160, 107.160], ["M9", 234.160, 108.160], ["M9", 234.160, 109.160], ["M9", 234.160, 110.160], ["M9", 234.160, 111.160], ["M9", 234.160, 112.160], ["M9", 234.160, 113.160], ["M9", 234.160, 114.160], ["M9", 234.160, 115.160], ["M9", 234.160, 116.160], ["M9", 234.160, 117.160], ["M9", 234.160, 118.160], ["M9", 234.160, 119.160], ["M9", 234.160, 120.160], ["M9", 234.160, 144.160], ["M9", 234.160, 145.160], ["M9", 234.160, 146.160], ["M9", 234.160, 147.160], ["M9", 234.160, 148.160], ["M9", 234.160, 149.160], ["M9", 234.160, 150.160], ["M9", 234.160, 151.160], ["M9", 234.160, 152.160], ["M9", 234.160, 153.160], ["M9", 234.160, 154.160], ["M9", 234.160, 155.160], ["M9", 234.160, 156.160], ["M9", 234.160, 157.160], ["M9", 234.160, 158.160], ["M9", 234.160, 159.160], ["M9", 234.160, 160.160]]
# Activity of the workload run at 64 flows alone, every slot busy at the peak rate. The full run
# measures 32 flows first and restarts with a flush in between.
workload = "test=workload +flows=64"
