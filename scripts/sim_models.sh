#!/bin/sh
# Behavioural views of the kit cells and macros that the RTL instantiates, for our own simulations.
# The kit's SRAM models OR each write into the old word; the copies here write the word.
set -e
out=${1:-build/models}
mkdir -p "$out"
for ram in fakeram_256x128 fakeram7_256x32; do
  sed -e 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' \
      -e '/\$display/d' \
      "$FLOW_HOME/platforms/asap7/verilog/$ram.v" > "$out/$ram.v"
  grep -q '<= wd_in;' "$out/$ram.v"
done
cat > "$out/ICGx1_ASAP7_75t_L.v" <<'VERILOG'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
VERILOG
