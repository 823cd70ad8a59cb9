// Stand-in for the four-state reset check: the egress valid flop has no reset
module handloom (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ingress_tvalid,
  output logic         ingress_tready,
  input  logic [255:0] ingress_tdata,
  input  logic [31:0]  ingress_tkeep,
  input  logic         ingress_tlast,
  input  logic [8:0]   ingress_tid,
  input  logic         ingress_tuser,
  output logic         egress_tvalid,
  input  logic         egress_tready,
  output logic [127:0] egress_tdata,
  output logic [15:0]  egress_tkeep,
  output logic         egress_tlast,
  input  logic         ring_in_valid,
  input  logic         ring_in_start,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_start,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  logic rst;
  logic ring_rst;

  hl_reset_sync u_core_reset (.clk(clk), .reset_n(rst_n), .port_reset(), .reset(rst));
  hl_reset_sync u_ring_reset (.clk(ring_clk), .reset_n(ring_rst_n), .port_reset(), .reset(ring_rst));

  assign scan_out = '0;

  // core side
  always_ff @(posedge clk) begin
    if (rst) begin
      ingress_tready <= 1'b0;
      egress_tlast <= 1'b0;
    end else begin
      ingress_tready <= 1'b1;
      egress_tlast <= egress_tvalid && egress_tlast;
    end
  end

  // The fault: a control flop that holds its own value and is never reset.
  always_ff @(posedge clk) begin
    egress_tvalid <= egress_tvalid || ingress_tvalid;
    egress_tdata <= {4{ingress_tdata[31:0]}};
    egress_tkeep <= ingress_tkeep[15:0];
  end

  // ring side
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_start <= ring_in_valid && ring_in_start;
      ring_out_data <= ring_in_valid ? ring_in_data : '0;
    end
  end

endmodule
