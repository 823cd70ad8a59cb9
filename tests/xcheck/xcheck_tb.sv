// Four-state reset check: no control output is unknown once both resets have been applied
`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 4;
  localparam int CORE_SETTLE = 8;
  localparam int RING_SETTLE = 4;
  localparam int CORE_CHECKED = 500;
  localparam int RING_CHECKED = 100;
  localparam int REPORTED = 20;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ingress_tvalid = 1'b0;
  logic [255:0] ingress_tdata = 'x;
  logic [31:0]  ingress_tkeep = 'x;
  logic         ingress_tlast = 1'bx;
  logic [8:0]   ingress_tid = 'x;
  logic         ingress_tuser = 1'bx;
  logic         egress_tready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_start = 1'bx;
  logic [31:0]  ring_in_data = 'x;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;

  wire          ingress_tready;
  wire          egress_tvalid;
  wire [127:0]  egress_tdata;
  wire [15:0]   egress_tkeep;
  wire          egress_tlast;
  wire          ring_out_valid;
  wire          ring_out_start;
  wire [31:0]   ring_out_data;
  wire [31:0]   scan_out;

  handloom dut (.*);

  // 943 ps core clock, 5 ns ring clock
  always begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end

  always #2.5 ring_clk = ~ring_clk;

  int misses = 0;
  int core_samples = 0;
  int ring_samples = 0;
  bit core_done = 0;
  bit ring_done = 0;

  task automatic miss(input string name, input string value, input string domain);
    if (misses < REPORTED)
      $display("xcheck: %s unknown (%s) at %0t ps, %s domain", name, value, $realtime, domain);
    misses++;
  endtask

  // core domain
  // At power-on the ring node's request to the core is unknown until the ring reset has acted,
  // and a core that left its reset first would take it as a request (in silicon a 0 or a 1, and a
  // 1 is answered BUSY in the clear walk). The integration notes therefore release rst_n no
  // earlier than ring_rst_n, and so does this check: the core reset lasts at least RESET_CYCLES.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    wait (ring_rst_n === 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (CORE_SETTLE) @(negedge clk);
    repeat (CORE_CHECKED) begin
      @(negedge clk);
      core_samples++;
      if (^ingress_tready === 1'bx) miss("ingress_tready", $sformatf("%b", ingress_tready), "core");
      if (^egress_tvalid === 1'bx) miss("egress_tvalid", $sformatf("%b", egress_tvalid), "core");
      if (^egress_tlast === 1'bx) miss("egress_tlast", $sformatf("%b", egress_tlast), "core");
      if (^scan_out === 1'bx) miss("scan_out", $sformatf("%h", scan_out), "core");
      if (egress_tvalid === 1'b1 && ^egress_tdata === 1'bx)
        miss("egress_tdata with egress_tvalid high", $sformatf("%h", egress_tdata), "core");
      if (egress_tvalid === 1'b1 && ^egress_tkeep === 1'bx)
        miss("egress_tkeep with egress_tvalid high", $sformatf("%h", egress_tkeep), "core");
    end
    core_done = 1;
  end

  // ring domain
  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RING_SETTLE) @(negedge ring_clk);
    repeat (RING_CHECKED) begin
      @(negedge ring_clk);
      ring_samples++;
      if (^ring_out_valid === 1'bx) miss("ring_out_valid", $sformatf("%b", ring_out_valid), "ring");
      if (^ring_out_start === 1'bx) miss("ring_out_start", $sformatf("%b", ring_out_start), "ring");
      if (ring_out_valid === 1'b1 && ^ring_out_data === 1'bx)
        miss("ring_out_data with ring_out_valid high", $sformatf("%h", ring_out_data), "ring");
    end
    ring_done = 1;
  end

  // verdict
  initial begin
    wait (core_done && ring_done);
    if (misses == 0)
      $display("xcheck: PASS, %0d core and %0d ring samples with every control output known",
               core_samples, ring_samples);
    else
      $display("xcheck: FAIL, %0d unknown samples in %0d core and %0d ring samples",
               misses, core_samples, ring_samples);
    $finish;
  end

  // A hung clock or a stopped simulation must not read as a pass.
  initial begin
    #5000;
    $display("xcheck: FAIL, time-out before every sample was taken");
    $finish;
  end

endmodule
