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

# Feed points: the chip's bumps as 16 um pads on our M9 straps, each rail's bumps on a 40 um grid
# (written by make power-sources, flow/power_sources.tcl)
[power]
sources.VDD = [["M9", 7.360, 4.160], ["M9", 7.360, 5.160], ["M9", 7.360, 6.160], ["M9", 7.360, 7.160], ["M9", 7.360, 8.160], ["M9", 7.360, 9.160], ["M9", 7.360, 10.160], ["M9", 7.360, 11.160], ["M9", 7.360, 12.160], ["M9", 7.360, 13.160], ["M9", 7.360, 14.160], ["M9", 7.360, 15.160], ["M9", 7.360, 16.160], ["M9", 7.360, 17.160], ["M9", 7.360, 18.160], ["M9", 7.360, 19.160], ["M9", 7.360, 20.160], ["M9", 7.360, 44.160], ["M9", 7.360, 45.160], ["M9", 7.360, 46.160], ["M9", 7.360, 47.160], ["M9", 7.360, 48.160], ["M9", 7.360, 49.160], ["M9", 7.360, 50.160], ["M9", 7.360, 51.160], ["M9", 7.360, 52.160], ["M9", 7.360, 53.160], ["M9", 7.360, 54.160], ["M9", 7.360, 55.160], ["M9", 7.360, 56.160], ["M9", 7.360, 57.160], ["M9", 7.360, 58.160], ["M9", 7.360, 59.160], ["M9", 7.360, 60.160], ["M9", 7.360, 84.160], ["M9", 7.360, 85.160], ["M9", 7.360, 86.160], ["M9", 7.360, 87.160], ["M9", 7.360, 88.160], ["M9", 7.360, 89.160], ["M9", 7.360, 90.160], ["M9", 7.360, 91.160], ["M9", 7.360, 92.160], ["M9", 7.360, 93.160], ["M9", 7.360, 94.160], ["M9", 7.360, 95.160], ["M9", 7.360, 96.160], ["M9", 7.360, 97.160], ["M9", 7.360, 98.160], ["M9", 7.360, 99.160], ["M9", 7.360, 100.160], ["M9", 7.360, 124.160], ["M9", 7.360, 125.160], ["M9", 7.360, 126.160], ["M9", 7.360, 127.160], ["M9", 7.360, 128.160], ["M9", 7.360, 129.160], ["M9", 7.360, 130.160], ["M9", 7.360, 131.160], ["M9", 7.360, 132.160], ["M9", 7.360, 133.160], ["M9", 7.360, 134.160], ["M9", 7.360, 135.160], ["M9", 7.360, 136.160], ["M9", 7.360, 137.160], ["M9", 7.360, 138.160], ["M9", 7.360, 139.160], ["M9", 7.360, 140.160], ["M9", 47.360, 4.160], ["M9", 47.360, 5.160], ["M9", 47.360, 6.160], ["M9", 47.360, 7.160], ["M9", 47.360, 8.160], ["M9", 47.360, 9.160], ["M9", 47.360, 10.160], ["M9", 47.360, 11.160], ["M9", 47.360, 12.160], ["M9", 47.360, 13.160], ["M9", 47.360, 14.160], ["M9", 47.360, 15.160], ["M9", 47.360, 16.160], ["M9", 47.360, 17.160], ["M9", 47.360, 18.160], ["M9", 47.360, 19.160], ["M9", 47.360, 20.160], ["M9", 47.360, 44.160], ["M9", 47.360, 45.160], ["M9", 47.360, 46.160], ["M9", 47.360, 47.160], ["M9", 47.360, 48.160], ["M9", 47.360, 49.160], ["M9", 47.360, 50.160], ["M9", 47.360, 51.160], ["M9", 47.360, 52.160], ["M9", 47.360, 53.160], ["M9", 47.360, 54.160], ["M9", 47.360, 55.160], ["M9", 47.360, 56.160], ["M9", 47.360, 57.160], ["M9", 47.360, 58.160], ["M9", 47.360, 59.160], ["M9", 47.360, 60.160], ["M9", 47.360, 84.160], ["M9", 47.360, 85.160], ["M9", 47.360, 86.160], ["M9", 47.360, 87.160], ["M9", 47.360, 88.160], ["M9", 47.360, 89.160], ["M9", 47.360, 90.160], ["M9", 47.360, 91.160], ["M9", 47.360, 92.160], ["M9", 47.360, 93.160], ["M9", 47.360, 94.160], ["M9", 47.360, 95.160], ["M9", 47.360, 96.160], ["M9", 47.360, 97.160], ["M9", 47.360, 98.160], ["M9", 47.360, 99.160], ["M9", 47.360, 100.160], ["M9", 47.360, 124.160], ["M9", 47.360, 125.160], ["M9", 47.360, 126.160], ["M9", 47.360, 127.160], ["M9", 47.360, 128.160], ["M9", 47.360, 129.160], ["M9", 47.360, 130.160], ["M9", 47.360, 131.160], ["M9", 47.360, 132.160], ["M9", 47.360, 133.160], ["M9", 47.360, 134.160], ["M9", 47.360, 135.160], ["M9", 47.360, 136.160], ["M9", 47.360, 137.160], ["M9", 47.360, 138.160], ["M9", 47.360, 139.160], ["M9", 47.360, 140.160], ["M9", 87.360, 4.160], ["M9", 87.360, 5.160], ["M9", 87.360, 6.160], ["M9", 87.360, 7.160], ["M9", 87.360, 8.160], ["M9", 87.360, 9.160], ["M9", 87.360, 10.160], ["M9", 87.360, 11.160], ["M9", 87.360, 12.160], ["M9", 87.360, 13.160], ["M9", 87.360, 14.160], ["M9", 87.360, 15.160], ["M9", 87.360, 16.160], ["M9", 87.360, 17.160], ["M9", 87.360, 18.160], ["M9", 87.360, 19.160], ["M9", 87.360, 20.160], ["M9", 87.360, 44.160], ["M9", 87.360, 45.160], ["M9", 87.360, 46.160], ["M9", 87.360, 47.160], ["M9", 87.360, 48.160], ["M9", 87.360, 49.160], ["M9", 87.360, 50.160], ["M9", 87.360, 51.160], ["M9", 87.360, 52.160], ["M9", 87.360, 53.160], ["M9", 87.360, 54.160], ["M9", 87.360, 55.160], ["M9", 87.360, 56.160], ["M9", 87.360, 57.160], ["M9", 87.360, 58.160], ["M9", 87.360, 59.160], ["M9", 87.360, 60.160], ["M9", 87.360, 84.160], ["M9", 87.360, 85.160], ["M9", 87.360, 86.160], ["M9", 87.360, 87.160], ["M9", 87.360, 88.160], ["M9", 87.360, 89.160], ["M9", 87.360, 90.160], ["M9", 87.360, 91.160], ["M9", 87.360, 92.160], ["M9", 87.360, 93.160], ["M9", 87.360, 94.160], ["M9", 87.360, 95.160], ["M9", 87.360, 96.160], ["M9", 87.360, 97.160], ["M9", 87.360, 98.160], ["M9", 87.360, 99.160], ["M9", 87.360, 100.160], ["M9", 87.360, 124.160], ["M9", 87.360, 125.160], ["M9", 87.360, 126.160], ["M9", 87.360, 127.160], ["M9", 87.360, 128.160], ["M9", 87.360, 129.160], ["M9", 87.360, 130.160], ["M9", 87.360, 131.160], ["M9", 87.360, 132.160], ["M9", 87.360, 133.160], ["M9", 87.360, 134.160], ["M9", 87.360, 135.160], ["M9", 87.360, 136.160], ["M9", 87.360, 137.160], ["M9", 87.360, 138.160], ["M9", 87.360, 139.160], ["M9", 87.360, 140.160], ["M9", 127.360, 4.160], ["M9", 127.360, 5.160], ["M9", 127.360, 6.160], ["M9", 127.360, 7.160], ["M9", 127.360, 8.160], ["M9", 127.360, 9.160], ["M9", 127.360, 10.160], ["M9", 127.360, 11.160], ["M9", 127.360, 12.160], ["M9", 127.360, 13.160], ["M9", 127.360, 14.160], ["M9", 127.360, 15.160], ["M9", 127.360, 16.160], ["M9", 127.360, 17.160], ["M9", 127.360, 18.160], ["M9", 127.360, 19.160], ["M9", 127.360, 20.160], ["M9", 127.360, 44.160], ["M9", 127.360, 45.160], ["M9", 127.360, 46.160], ["M9", 127.360, 47.160], ["M9", 127.360, 48.160], ["M9", 127.360, 49.160], ["M9", 127.360, 50.160], ["M9", 127.360, 51.160], ["M9", 127.360, 52.160], ["M9", 127.360, 53.160], ["M9", 127.360, 54.160], ["M9", 127.360, 55.160], ["M9", 127.360, 56.160], ["M9", 127.360, 57.160], ["M9", 127.360, 58.160], ["M9", 127.360, 59.160], ["M9", 127.360, 60.160], ["M9", 127.360, 84.160], ["M9", 127.360, 85.160], ["M9", 127.360, 86.160], ["M9", 127.360, 87.160], ["M9", 127.360, 88.160], ["M9", 127.360, 89.160], ["M9", 127.360, 90.160], ["M9", 127.360, 91.160], ["M9", 127.360, 92.160], ["M9", 127.360, 93.160], ["M9", 127.360, 94.160], ["M9", 127.360, 95.160], ["M9", 127.360, 96.160], ["M9", 127.360, 97.160], ["M9", 127.360, 98.160], ["M9", 127.360, 99.160], ["M9", 127.360, 100.160], ["M9", 127.360, 124.160], ["M9", 127.360, 125.160], ["M9", 127.360, 126.160], ["M9", 127.360, 127.160], ["M9", 127.360, 128.160], ["M9", 127.360, 129.160], ["M9", 127.360, 130.160], ["M9", 127.360, 131.160], ["M9", 127.360, 132.160], ["M9", 127.360, 133.160], ["M9", 127.360, 134.160], ["M9", 127.360, 135.160], ["M9", 127.360, 136.160], ["M9", 127.360, 137.160], ["M9", 127.360, 138.160], ["M9", 127.360, 139.160], ["M9", 127.360, 140.160], ["M9", 167.360, 4.160], ["M9", 167.360, 5.160], ["M9", 167.360, 6.160], ["M9", 167.360, 7.160], ["M9", 167.360, 8.160], ["M9", 167.360, 9.160], ["M9", 167.360, 10.160], ["M9", 167.360, 11.160], ["M9", 167.360, 12.160], ["M9", 167.360, 13.160], ["M9", 167.360, 14.160], ["M9", 167.360, 15.160], ["M9", 167.360, 16.160], ["M9", 167.360, 17.160], ["M9", 167.360, 18.160], ["M9", 167.360, 19.160], ["M9", 167.360, 20.160], ["M9", 167.360, 44.160], ["M9", 167.360, 45.160], ["M9", 167.360, 46.160], ["M9", 167.360, 47.160], ["M9", 167.360, 48.160], ["M9", 167.360, 49.160], ["M9", 167.360, 50.160], ["M9", 167.360, 51.160], ["M9", 167.360, 52.160], ["M9", 167.360, 53.160], ["M9", 167.360, 54.160], ["M9", 167.360, 55.160], ["M9", 167.360, 56.160], ["M9", 167.360, 57.160], ["M9", 167.360, 58.160], ["M9", 167.360, 59.160], ["M9", 167.360, 60.160], ["M9", 167.360, 84.160], ["M9", 167.360, 85.160], ["M9", 167.360, 86.160], ["M9", 167.360, 87.160], ["M9", 167.360, 88.160], ["M9", 167.360, 89.160], ["M9", 167.360, 90.160], ["M9", 167.360, 91.160], ["M9", 167.360, 92.160], ["M9", 167.360, 93.160], ["M9", 167.360, 94.160], ["M9", 167.360, 95.160], ["M9", 167.360, 96.160], ["M9", 167.360, 97.160], ["M9", 167.360, 98.160], ["M9", 167.360, 99.160], ["M9", 167.360, 100.160], ["M9", 167.360, 124.160], ["M9", 167.360, 125.160], ["M9", 167.360, 126.160], ["M9", 167.360, 127.160], ["M9", 167.360, 128.160], ["M9", 167.360, 129.160], ["M9", 167.360, 130.160], ["M9", 167.360, 131.160], ["M9", 167.360, 132.160], ["M9", 167.360, 133.160], ["M9", 167.360, 134.160], ["M9", 167.360, 135.160], ["M9", 167.360, 136.160], ["M9", 167.360, 137.160], ["M9", 167.360, 138.160], ["M9", 167.360, 139.160], ["M9", 167.360, 140.160], ["M9", 207.360, 4.160], ["M9", 207.360, 5.160], ["M9", 207.360, 6.160], ["M9", 207.360, 7.160], ["M9", 207.360, 8.160], ["M9", 207.360, 9.160], ["M9", 207.360, 10.160], ["M9", 207.360, 11.160], ["M9", 207.360, 12.160], ["M9", 207.360, 13.160], ["M9", 207.360, 14.160], ["M9", 207.360, 15.160], ["M9", 207.360, 16.160], ["M9", 207.360, 17.160], ["M9", 207.360, 18.160], ["M9", 207.360, 19.160], ["M9", 207.360, 20.160], ["M9", 207.360, 44.160], ["M9", 207.360, 45.160], ["M9", 207.360, 46.160], ["M9", 207.360, 47.160], ["M9", 207.360, 48.160], ["M9", 207.360, 49.160], ["M9", 207.360, 50.160], ["M9", 207.360, 51.160], ["M9", 207.360, 52.160], ["M9", 207.360, 53.160], ["M9", 207.360, 54.160], ["M9", 207.360, 55.160], ["M9", 207.360, 56.160], ["M9", 207.360, 57.160], ["M9", 207.360, 58.160], ["M9", 207.360, 59.160], ["M9", 207.360, 60.160], ["M9", 207.360, 84.160], ["M9", 207.360, 85.160], ["M9", 207.360, 86.160], ["M9", 207.360, 87.160], ["M9", 207.360, 88.160], ["M9", 207.360, 89.160], ["M9", 207.360, 90.160], ["M9", 207.360, 91.160], ["M9", 207.360, 92.160], ["M9", 207.360, 93.160], ["M9", 207.360, 94.160], ["M9", 207.360, 95.160], ["M9", 207.360, 96.160], ["M9", 207.360, 97.160], ["M9", 207.360, 98.160], ["M9", 207.360, 99.160], ["M9", 207.360, 100.160], ["M9", 207.360, 124.160], ["M9", 207.360, 125.160], ["M9", 207.360, 126.160], ["M9", 207.360, 127.160], ["M9", 207.360, 128.160], ["M9", 207.360, 129.160], ["M9", 207.360, 130.160], ["M9", 207.360, 131.160], ["M9", 207.360, 132.160], ["M9", 207.360, 133.160], ["M9", 207.360, 134.160], ["M9", 207.360, 135.160], ["M9", 207.360, 136.160], ["M9", 207.360, 137.160], ["M9", 207.360, 138.160], ["M9", 207.360, 139.160], ["M9", 207.360, 140.160], ["M9", 247.360, 4.160], ["M9", 247.360, 5.160], ["M9", 247.360, 6.160], ["M9", 247.360, 7.160], ["M9", 247.360, 8.160], ["M9", 247.360, 9.160], ["M9", 247.360, 10.160], ["M9", 247.360, 11.160], ["M9", 247.360, 12.160], ["M9", 247.360, 13.160], ["M9", 247.360, 14.160], ["M9", 247.360, 15.160], ["M9", 247.360, 16.160], ["M9", 247.360, 17.160], ["M9", 247.360, 18.160], ["M9", 247.360, 19.160], ["M9", 247.360, 20.160], ["M9", 247.360, 44.160], ["M9", 247.360, 45.160], ["M9", 247.360, 46.160], ["M9", 247.360, 47.160], ["M9", 247.360, 48.160], ["M9", 247.360, 49.160], ["M9", 247.360, 50.160], ["M9", 247.360, 51.160], ["M9", 247.360, 52.160], ["M9", 247.360, 53.160], ["M9", 247.360, 54.160], ["M9", 247.360, 55.160], ["M9", 247.360, 56.160], ["M9", 247.360, 57.160], ["M9", 247.360, 58.160], ["M9", 247.360, 59.160], ["M9", 247.360, 60.160], ["M9", 247.360, 84.160], ["M9", 247.360, 85.160], ["M9", 247.360, 86.160], ["M9", 247.360, 87.160], ["M9", 247.360, 88.160], ["M9", 247.360, 89.160], ["M9", 247.360, 90.160], ["M9", 247.360, 91.160], ["M9", 247.360, 92.160], ["M9", 247.360, 93.160], ["M9", 247.360, 94.160], ["M9", 247.360, 95.160], ["M9", 247.360, 96.160], ["M9", 247.360, 97.160], ["M9", 247.360, 98.160], ["M9", 247.360, 99.160], ["M9", 247.360, 100.160], ["M9", 247.360, 124.160], ["M9", 247.360, 125.160], ["M9", 247.360, 126.160], ["M9", 247.360, 127.160], ["M9", 247.360, 128.160], ["M9", 247.360, 129.160], ["M9", 247.360, 130.160], ["M9", 247.360, 131.160], ["M9", 247.360, 132.160], ["M9", 247.360, 133.160], ["M9", 247.360, 134.160], ["M9", 247.360, 135.160], ["M9", 247.360, 136.160], ["M9", 247.360, 137.160], ["M9", 247.360, 138.160], ["M9", 247.360, 139.160], ["M9", 247.360, 140.160]]
sources.VSS = [["M9", 24.160, 24.160], ["M9", 24.160, 25.160], ["M9", 24.160, 26.160], ["M9", 24.160, 27.160], ["M9", 24.160, 28.160], ["M9", 24.160, 29.160], ["M9", 24.160, 30.160], ["M9", 24.160, 31.160], ["M9", 24.160, 32.160], ["M9", 24.160, 33.160], ["M9", 24.160, 34.160], ["M9", 24.160, 35.160], ["M9", 24.160, 36.160], ["M9", 24.160, 37.160], ["M9", 24.160, 38.160], ["M9", 24.160, 39.160], ["M9", 24.160, 40.160], ["M9", 24.160, 64.160], ["M9", 24.160, 65.160], ["M9", 24.160, 66.160], ["M9", 24.160, 67.160], ["M9", 24.160, 68.160], ["M9", 24.160, 69.160], ["M9", 24.160, 70.160], ["M9", 24.160, 71.160], ["M9", 24.160, 72.160], ["M9", 24.160, 73.160], ["M9", 24.160, 74.160], ["M9", 24.160, 75.160], ["M9", 24.160, 76.160], ["M9", 24.160, 77.160], ["M9", 24.160, 78.160], ["M9", 24.160, 79.160], ["M9", 24.160, 80.160], ["M9", 24.160, 104.160], ["M9", 24.160, 105.160], ["M9", 24.160, 106.160], ["M9", 24.160, 107.160], ["M9", 24.160, 108.160], ["M9", 24.160, 109.160], ["M9", 24.160, 110.160], ["M9", 24.160, 111.160], ["M9", 24.160, 112.160], ["M9", 24.160, 113.160], ["M9", 24.160, 114.160], ["M9", 24.160, 115.160], ["M9", 24.160, 116.160], ["M9", 24.160, 117.160], ["M9", 24.160, 118.160], ["M9", 24.160, 119.160], ["M9", 24.160, 120.160], ["M9", 24.160, 144.160], ["M9", 24.160, 145.160], ["M9", 24.160, 146.160], ["M9", 24.160, 147.160], ["M9", 24.160, 148.160], ["M9", 24.160, 149.160], ["M9", 24.160, 150.160], ["M9", 24.160, 151.160], ["M9", 24.160, 152.160], ["M9", 24.160, 153.160], ["M9", 24.160, 154.160], ["M9", 24.160, 155.160], ["M9", 24.160, 156.160], ["M9", 24.160, 157.160], ["M9", 24.160, 158.160], ["M9", 24.160, 159.160], ["M9", 24.160, 160.160], ["M9", 64.160, 24.160], ["M9", 64.160, 25.160], ["M9", 64.160, 26.160], ["M9", 64.160, 27.160], ["M9", 64.160, 28.160], ["M9", 64.160, 29.160], ["M9", 64.160, 30.160], ["M9", 64.160, 31.160], ["M9", 64.160, 32.160], ["M9", 64.160, 33.160], ["M9", 64.160, 34.160], ["M9", 64.160, 35.160], ["M9", 64.160, 36.160], ["M9", 64.160, 37.160], ["M9", 64.160, 38.160], ["M9", 64.160, 39.160], ["M9", 64.160, 40.160], ["M9", 64.160, 64.160], ["M9", 64.160, 65.160], ["M9", 64.160, 66.160], ["M9", 64.160, 67.160], ["M9", 64.160, 68.160], ["M9", 64.160, 69.160], ["M9", 64.160, 70.160], ["M9", 64.160, 71.160], ["M9", 64.160, 72.160], ["M9", 64.160, 73.160], ["M9", 64.160, 74.160], ["M9", 64.160, 75.160], ["M9", 64.160, 76.160], ["M9", 64.160, 77.160], ["M9", 64.160, 78.160], ["M9", 64.160, 79.160], ["M9", 64.160, 80.160], ["M9", 64.160, 104.160], ["M9", 64.160, 105.160], ["M9", 64.160, 106.160], ["M9", 64.160, 107.160], ["M9", 64.160, 108.160], ["M9", 64.160, 109.160], ["M9", 64.160, 110.160], ["M9", 64.160, 111.160], ["M9", 64.160, 112.160], ["M9", 64.160, 113.160], ["M9", 64.160, 114.160], ["M9", 64.160, 115.160], ["M9", 64.160, 116.160], ["M9", 64.160, 117.160], ["M9", 64.160, 118.160], ["M9", 64.160, 119.160], ["M9", 64.160, 120.160], ["M9", 64.160, 144.160], ["M9", 64.160, 145.160], ["M9", 64.160, 146.160], ["M9", 64.160, 147.160], ["M9", 64.160, 148.160], ["M9", 64.160, 149.160], ["M9", 64.160, 150.160], ["M9", 64.160, 151.160], ["M9", 64.160, 152.160], ["M9", 64.160, 153.160], ["M9", 64.160, 154.160], ["M9", 64.160, 155.160], ["M9", 64.160, 156.160], ["M9", 64.160, 157.160], ["M9", 64.160, 158.160], ["M9", 64.160, 159.160], ["M9", 64.160, 160.160], ["M9", 104.160, 24.160], ["M9", 104.160, 25.160], ["M9", 104.160, 26.160], ["M9", 104.160, 27.160], ["M9", 104.160, 28.160], ["M9", 104.160, 29.160], ["M9", 104.160, 30.160], ["M9", 104.160, 31.160], ["M9", 104.160, 32.160], ["M9", 104.160, 33.160], ["M9", 104.160, 34.160], ["M9", 104.160, 35.160], ["M9", 104.160, 36.160], ["M9", 104.160, 37.160], ["M9", 104.160, 38.160], ["M9", 104.160, 39.160], ["M9", 104.160, 40.160], ["M9", 104.160, 64.160], ["M9", 104.160, 65.160], ["M9", 104.160, 66.160], ["M9", 104.160, 67.160], ["M9", 104.160, 68.160], ["M9", 104.160, 69.160], ["M9", 104.160, 70.160], ["M9", 104.160, 71.160], ["M9", 104.160, 72.160], ["M9", 104.160, 73.160], ["M9", 104.160, 74.160], ["M9", 104.160, 75.160], ["M9", 104.160, 76.160], ["M9", 104.160, 77.160], ["M9", 104.160, 78.160], ["M9", 104.160, 79.160], ["M9", 104.160, 80.160], ["M9", 104.160, 104.160], ["M9", 104.160, 105.160], ["M9", 104.160, 106.160], ["M9", 104.160, 107.160], ["M9", 104.160, 108.160], ["M9", 104.160, 109.160], ["M9", 104.160, 110.160], ["M9", 104.160, 111.160], ["M9", 104.160, 112.160], ["M9", 104.160, 113.160], ["M9", 104.160, 114.160], ["M9", 104.160, 115.160], ["M9", 104.160, 116.160], ["M9", 104.160, 117.160], ["M9", 104.160, 118.160], ["M9", 104.160, 119.160], ["M9", 104.160, 120.160], ["M9", 104.160, 144.160], ["M9", 104.160, 145.160], ["M9", 104.160, 146.160], ["M9", 104.160, 147.160], ["M9", 104.160, 148.160], ["M9", 104.160, 149.160], ["M9", 104.160, 150.160], ["M9", 104.160, 151.160], ["M9", 104.160, 152.160], ["M9", 104.160, 153.160], ["M9", 104.160, 154.160], ["M9", 104.160, 155.160], ["M9", 104.160, 156.160], ["M9", 104.160, 157.160], ["M9", 104.160, 158.160], ["M9", 104.160, 159.160], ["M9", 104.160, 160.160], ["M9", 144.160, 24.160], ["M9", 144.160, 25.160], ["M9", 144.160, 26.160], ["M9", 144.160, 27.160], ["M9", 144.160, 28.160], ["M9", 144.160, 29.160], ["M9", 144.160, 30.160], ["M9", 144.160, 31.160], ["M9", 144.160, 32.160], ["M9", 144.160, 33.160], ["M9", 144.160, 34.160], ["M9", 144.160, 35.160], ["M9", 144.160, 36.160], ["M9", 144.160, 37.160], ["M9", 144.160, 38.160], ["M9", 144.160, 39.160], ["M9", 144.160, 40.160], ["M9", 144.160, 64.160], ["M9", 144.160, 65.160], ["M9", 144.160, 66.160], ["M9", 144.160, 67.160], ["M9", 144.160, 68.160], ["M9", 144.160, 69.160], ["M9", 144.160, 70.160], ["M9", 144.160, 71.160], ["M9", 144.160, 72.160], ["M9", 144.160, 73.160], ["M9", 144.160, 74.160], ["M9", 144.160, 75.160], ["M9", 144.160, 76.160], ["M9", 144.160, 77.160], ["M9", 144.160, 78.160], ["M9", 144.160, 79.160], ["M9", 144.160, 80.160], ["M9", 144.160, 104.160], ["M9", 144.160, 105.160], ["M9", 144.160, 106.160], ["M9", 144.160, 107.160], ["M9", 144.160, 108.160], ["M9", 144.160, 109.160], ["M9", 144.160, 110.160], ["M9", 144.160, 111.160], ["M9", 144.160, 112.160], ["M9", 144.160, 113.160], ["M9", 144.160, 114.160], ["M9", 144.160, 115.160], ["M9", 144.160, 116.160], ["M9", 144.160, 117.160], ["M9", 144.160, 118.160], ["M9", 144.160, 119.160], ["M9", 144.160, 120.160], ["M9", 144.160, 144.160], ["M9", 144.160, 145.160], ["M9", 144.160, 146.160], ["M9", 144.160, 147.160], ["M9", 144.160, 148.160], ["M9", 144.160, 149.160], ["M9", 144.160, 150.160], ["M9", 144.160, 151.160], ["M9", 144.160, 152.160], ["M9", 144.160, 153.160], ["M9", 144.160, 154.160], ["M9", 144.160, 155.160], ["M9", 144.160, 156.160], ["M9", 144.160, 157.160], ["M9", 144.160, 158.160], ["M9", 144.160, 159.160], ["M9", 144.160, 160.160], ["M9", 184.160, 24.160], ["M9", 184.160, 25.160], ["M9", 184.160, 26.160], ["M9", 184.160, 27.160], ["M9", 184.160, 28.160], ["M9", 184.160, 29.160], ["M9", 184.160, 30.160], ["M9", 184.160, 31.160], ["M9", 184.160, 32.160], ["M9", 184.160, 33.160], ["M9", 184.160, 34.160], ["M9", 184.160, 35.160], ["M9", 184.160, 36.160], ["M9", 184.160, 37.160], ["M9", 184.160, 38.160], ["M9", 184.160, 39.160], ["M9", 184.160, 40.160], ["M9", 184.160, 64.160], ["M9", 184.160, 65.160], ["M9", 184.160, 66.160], ["M9", 184.160, 67.160], ["M9", 184.160, 68.160], ["M9", 184.160, 69.160], ["M9", 184.160, 70.160], ["M9", 184.160, 71.160], ["M9", 184.160, 72.160], ["M9", 184.160, 73.160], ["M9", 184.160, 74.160], ["M9", 184.160, 75.160], ["M9", 184.160, 76.160], ["M9", 184.160, 77.160], ["M9", 184.160, 78.160], ["M9", 184.160, 79.160], ["M9", 184.160, 80.160], ["M9", 184.160, 104.160], ["M9", 184.160, 105.160], ["M9", 184.160, 106.160], ["M9", 184.160, 107.160], ["M9", 184.160, 108.160], ["M9", 184.160, 109.160], ["M9", 184.160, 110.160], ["M9", 184.160, 111.160], ["M9", 184.160, 112.160], ["M9", 184.160, 113.160], ["M9", 184.160, 114.160], ["M9", 184.160, 115.160], ["M9", 184.160, 116.160], ["M9", 184.160, 117.160], ["M9", 184.160, 118.160], ["M9", 184.160, 119.160], ["M9", 184.160, 120.160], ["M9", 184.160, 144.160], ["M9", 184.160, 145.160], ["M9", 184.160, 146.160], ["M9", 184.160, 147.160], ["M9", 184.160, 148.160], ["M9", 184.160, 149.160], ["M9", 184.160, 150.160], ["M9", 184.160, 151.160], ["M9", 184.160, 152.160], ["M9", 184.160, 153.160], ["M9", 184.160, 154.160], ["M9", 184.160, 155.160], ["M9", 184.160, 156.160], ["M9", 184.160, 157.160], ["M9", 184.160, 158.160], ["M9", 184.160, 159.160], ["M9", 184.160, 160.160], ["M9", 224.160, 24.160], ["M9", 224.160, 25.160], ["M9", 224.160, 26.160], ["M9", 224.160, 27.160], ["M9", 224.160, 28.160], ["M9", 224.160, 29.160], ["M9", 224.160, 30.160], ["M9", 224.160, 31.160], ["M9", 224.160, 32.160], ["M9", 224.160, 33.160], ["M9", 224.160, 34.160], ["M9", 224.160, 35.160], ["M9", 224.160, 36.160], ["M9", 224.160, 37.160], ["M9", 224.160, 38.160], ["M9", 224.160, 39.160], ["M9", 224.160, 40.160], ["M9", 224.160, 64.160], ["M9", 224.160, 65.160], ["M9", 224.160, 66.160], ["M9", 224.160, 67.160], ["M9", 224.160, 68.160], ["M9", 224.160, 69.160], ["M9", 224.160, 70.160], ["M9", 224.160, 71.160], ["M9", 224.160, 72.160], ["M9", 224.160, 73.160], ["M9", 224.160, 74.160], ["M9", 224.160, 75.160], ["M9", 224.160, 76.160], ["M9", 224.160, 77.160], ["M9", 224.160, 78.160], ["M9", 224.160, 79.160], ["M9", 224.160, 80.160], ["M9", 224.160, 104.160], ["M9", 224.160, 105.160], ["M9", 224.160, 106.160], ["M9", 224.160, 107.160], ["M9", 224.160, 108.160], ["M9", 224.160, 109.160], ["M9", 224.160, 110.160], ["M9", 224.160, 111.160], ["M9", 224.160, 112.160], ["M9", 224.160, 113.160], ["M9", 224.160, 114.160], ["M9", 224.160, 115.160], ["M9", 224.160, 116.160], ["M9", 224.160, 117.160], ["M9", 224.160, 118.160], ["M9", 224.160, 119.160], ["M9", 224.160, 120.160], ["M9", 224.160, 144.160], ["M9", 224.160, 145.160], ["M9", 224.160, 146.160], ["M9", 224.160, 147.160], ["M9", 224.160, 148.160], ["M9", 224.160, 149.160], ["M9", 224.160, 150.160], ["M9", 224.160, 151.160], ["M9", 224.160, 152.160], ["M9", 224.160, 153.160], ["M9", 224.160, 154.160], ["M9", 224.160, 155.160], ["M9", 224.160, 156.160], ["M9", 224.160, 157.160], ["M9", 224.160, 158.160], ["M9", 224.160, 159.160], ["M9", 224.160, 160.160]]
