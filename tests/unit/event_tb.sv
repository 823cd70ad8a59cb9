// Unit testbench for hl_event: random lane pushes under credits, random egress_tready
`timescale 1ns/1ps

module event_tb;

  import hl_pkg::*;

  parameter int LANES = 4;
  localparam realtime PERIOD = 0.943ns;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic [LANES-1:0]       token_valid = '0;
  logic [LANES-1:0][31:0] token = '0;
  logic [LANES-1:0]       credit_return;
  logic                   egress_tvalid;
  logic [127:0]           egress_tdata;
  logic [15:0]            egress_tkeep;
  logic                   egress_tlast;
  logic                   egress_tready = 1'b0;

  hl_event #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .port_rst      (rst),
    .rst           (rst),
    .scan_en       (1'b0),
    .token_valid   (token_valid),
    .token         (token),
    .credit_return (credit_return),
    .egress_tvalid (egress_tvalid),
    .egress_tdata  (egress_tdata),
    .egress_tkeep  (egress_tkeep),
    .egress_tlast  (egress_tlast),
    .egress_tready (egress_tready)
  );

  always #(PERIOD / 2) clk = !clk;

  // expected records in production order
  typedef struct {
    logic [LANES-1:0]       mask;
    logic [LANES-1:0][31:0] words;
    logic                   last;
    longint                 cycle;
  } record_t;

  record_t expected [$];
  int      credits [LANES];
  int      tokens_sent [LANES];
  int      tokens_seen [LANES];
  int      credits_returned [LANES];
  longint  cycle = 0;
  int      errors = 0;
  int      beats = 0;
  int      ready_percent = 50;
  int      push_percent = 60;
  logic    checking = 1'b0;
  logic    check_next_valid = 1'b0;
  logic    check_armed = 1'b0;

  function automatic logic token_ends(logic [31:0] word);
    logic [3:0] kind;
    kind = word[22:19];
    return (kind == TOKEN_HEADERS_END && word[18:11] == 8'd0)
        || kind == TOKEN_MESSAGE_END
        || kind == TOKEN_ERROR;
  endfunction

  function automatic logic [31:0] make_token(int lane, int number);
    logic [3:0] kind;
    logic [7:0] argument;
    kind = 4'($urandom_range(1, 10));
    argument = ($urandom_range(0, 3) == 0) ? 8'd0 : 8'($urandom_range(1, 255));
    return {2'(lane), 7'($urandom), kind, argument, 11'(number)};
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("EVENT_TB ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // stimulus on the falling edge
  always @(negedge clk) begin
    record_t record;
    token_valid <= '0;
    egress_tready <= ($urandom_range(0, 99) < ready_percent);
    if (!rst && checking) begin
      record.mask = '0;
      record.words = '0;
      record.last = 1'b0;
      record.cycle = cycle + 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (credits[lane] > 0 && $urandom_range(0, 99) < push_percent) begin
          record.mask[lane] = 1'b1;
          record.words[lane] = make_token(lane, tokens_sent[lane]);
          record.last = record.last || token_ends(record.words[lane]);
          credits[lane]--;
          tokens_sent[lane]++;
        end
      end
      token_valid <= record.mask;
      token <= record.words;
      if (record.mask != '0) begin
        expected.push_back(record);
      end
    end
  end

  // checks on the rising edge
  always @(posedge clk) begin
    logic should_be_valid;
    cycle++;
    if (!rst && checking) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (credit_return[lane]) begin
          credits[lane]++;
          credits_returned[lane]++;
          if (credits[lane] > EVENT_FIFO_DEPTH) begin
            fail($sformatf("lane %0d credits above %0d", lane, EVENT_FIFO_DEPTH));
          end
        end
      end

      if (egress_tvalid && egress_tready) begin
        beats++;
        if (expected.size() == 0) begin
          fail("beat with no record outstanding");
        end else begin
          record_t record;
          record = expected.pop_front();
          for (int lane = 0; lane < LANES; lane++) begin
            if (egress_tkeep[4*lane +: 4] != {4{record.mask[lane]}}) begin
              fail($sformatf("lane %0d tkeep %h, mask %b", lane, egress_tkeep, record.mask));
            end
            if (record.mask[lane] && egress_tdata[32*lane +: 32] != record.words[lane]) begin
              fail($sformatf("lane %0d token %h, expected %h", lane, egress_tdata[32*lane +: 32], record.words[lane]));
            end
            if (record.mask[lane]) begin
              tokens_seen[lane]++;
            end
          end
          if (egress_tlast != record.last) begin
            fail($sformatf("tlast %b, expected %b", egress_tlast, record.last));
          end
        end
      end

      // A record pushed at cycle t can be in the output register from cycle t+3,
      // so whenever the register reloads it must be full if such a record waits.
      should_be_valid = expected.size() > 0 && expected[0].cycle <= cycle - 2;
      if (!egress_tvalid || egress_tready) begin
        check_next_valid = should_be_valid;
        check_armed = 1'b1;
      end else begin
        check_armed = 1'b0;
      end
    end
  end

  always @(negedge clk) begin
    if (!rst && checking && check_armed && egress_tvalid != check_next_valid) begin
      fail($sformatf("egress_tvalid %b after a reload, expected %b", egress_tvalid, check_next_valid));
    end
  end

  task automatic reset_bench();
    expected.delete();
    check_armed = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      credits[lane] = EVENT_FIFO_DEPTH;
      tokens_sent[lane] = 0;
      tokens_seen[lane] = 0;
      credits_returned[lane] = 0;
    end
  endtask

  task automatic run_phase(int cycles, int ready, int push);
    ready_percent = ready;
    push_percent = push;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain_and_check(string phase);
    ready_percent = 100;
    push_percent = 0;
    repeat (200) @(posedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%s: %0d records never left", phase, expected.size()));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (credits[lane] != EVENT_FIFO_DEPTH) begin
        fail($sformatf("%s: lane %0d holds %0d credits", phase, lane, credits[lane]));
      end
      if (tokens_seen[lane] != tokens_sent[lane] || credits_returned[lane] != tokens_sent[lane]) begin
        fail($sformatf("%s: lane %0d sent %0d seen %0d returned %0d", phase, lane,
                       tokens_sent[lane], tokens_seen[lane], credits_returned[lane]));
      end
    end
  endtask

  initial begin
    int full_beats;
    int full_cycles;

    reset_bench();
    repeat (4) @(posedge clk);
    #0.1ns rst = 1'b0;
    checking = 1'b1;

    // random traffic
    run_phase(20000, 50, 60);
    drain_and_check("random");

    // ready held high under full load must give a beat every cycle
    ready_percent = 100;
    push_percent = 100;
    repeat (50) @(posedge clk);
    full_beats = beats;
    full_cycles = 0;
    repeat (2000) begin
      @(posedge clk);
      full_cycles++;
    end
    full_beats = beats - full_beats;
    if (full_beats != full_cycles) begin
      fail($sformatf("steady ready: %0d beats in %0d cycles", full_beats, full_cycles));
    end
    drain_and_check("steady");

    // slow egress, every FIFO full
    run_phase(20000, 10, 90);
    drain_and_check("slow egress");

    // reset in mid-traffic
    run_phase(3000, 30, 80);
    @(negedge clk);
    checking = 1'b0;
    rst = 1'b1;
    repeat (3) @(negedge clk);
    if (egress_tvalid !== 1'b0 || credit_return !== '0) begin
      fail("egress_tvalid or credit_return high in reset");
    end
    reset_bench();
    rst = 1'b0;
    checking = 1'b1;
    @(posedge clk);
    if (egress_tvalid !== 1'b0) begin
      fail("egress_tvalid high after reset");
    end
    run_phase(10000, 60, 50);
    drain_and_check("after reset");

    if (errors == 0) begin
      $display("EVENT_TB PASS beats=%0d", beats);
    end else begin
      $display("EVENT_TB FAIL errors=%0d", errors);
    end
    $finish;
  end

endmodule
