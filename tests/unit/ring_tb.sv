// Unit testbench for hl_ring and hl_loader across ring_clk and clk, with stub lanes
`timescale 1ns/1ps

module ring_tb;

  import hl_pkg::*;

  parameter int LANES = 3;
  realtime core_period = 0.943ns;
  localparam realtime RING_PERIOD = 5ns;
  localparam logic [31:0] ID_WORD = {ID_VALUE, 8'(LANES)};

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    real period_ns;
    if ($value$plusargs("core_period_ns=%f", period_ns)) begin
      core_period = period_ns * 1ns;
    end
  end

  always #(core_period / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  // resets as in the top
  logic rst;
  logic ring_port_rst;
  logic ring_rst;
  logic core_in_reset;

  hl_reset_sync u_core_reset (.clk(clk), .reset_n(rst_n), .port_reset(), .reset(rst));
  hl_reset_sync u_ring_reset (.clk(ring_clk), .reset_n(ring_rst_n), .port_reset(ring_port_rst), .reset(ring_rst));
  hl_reset_catch u_core_reset_to_ring (.clk(ring_clk), .reset_n(rst_n), .reset(core_in_reset));

  // ring ports
  logic        ring_in_valid = 1'b0;
  logic        ring_in_start = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_start;
  logic [31:0] ring_out_data;

  // crossing
  logic             ring_request;
  logic             ring_write;
  logic [15:0]      ring_address;
  logic [2:0]       ring_count;
  logic [3:0][31:0] ring_data;
  logic             core_acknowledge;
  logic [2:0]       core_status;
  logic [3:0][31:0] core_read_data;

  // core side
  logic                   run_enable;
  logic                   flush;
  logic                   clearing;
  logic                   lanes_idle;
  logic [LANES-1:0]       parsed;
  logic                   all_slots_used;
  logic                   table_valid;
  logic                   table_write;
  logic                   table_select;
  logic [7:0]             table_row;
  logic [1:0]             table_word;
  logic [31:0]            table_data;
  logic [1:0]             table_read_lane;
  logic [LANES-1:0]       table_read_valid;
  logic [LANES-1:0][31:0] table_read_data;

  hl_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_port_rst    (ring_port_rst),
    .ring_rst         (ring_rst),
    .scan_en          (1'b0),
    .ring_in_valid    (ring_in_valid),
    .ring_in_start    (ring_in_start),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_start   (ring_out_start),
    .ring_out_data    (ring_out_data),
    .ring_request     (ring_request),
    .ring_write       (ring_write),
    .ring_address     (ring_address),
    .ring_count       (ring_count),
    .ring_data        (ring_data),
    .core_acknowledge (core_acknowledge),
    .core_status      (core_status),
    .core_read_data   (core_read_data),
    .core_in_reset    (core_in_reset)
  );

  hl_loader #(
    .LANES (LANES)
  ) u_loader (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .ring_request     (ring_request),
    .ring_write       (ring_write),
    .ring_address     (ring_address),
    .ring_count       (ring_count),
    .ring_data        (ring_data),
    .core_acknowledge (core_acknowledge),
    .core_status      (core_status),
    .core_read_data   (core_read_data),
    .run_enable       (run_enable),
    .flush            (flush),
    .clearing         (clearing),
    .lanes_idle       (lanes_idle),
    .parsed           (parsed),
    .all_slots_used   (all_slots_used),
    .table_valid      (table_valid),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_row        (table_row),
    .table_word       (table_word),
    .table_data       (table_data),
    .table_read_lane  (table_read_lane),
    .table_read_valid (table_read_valid),
    .table_read_data  (table_read_data)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("RING_TB ERROR at %0t: %s", $realtime, message);
    end
  endtask

  // stub context manager: clear walk after reset and flush
  int clear_count;
  int flushes = 0;

  always @(posedge clk) begin
    if (rst) begin
      clear_count <= 256;
    end else if (flush) begin
      clear_count <= 256;
      flushes <= flushes + 1;
    end else if (clear_count != 0) begin
      clear_count <= clear_count - 1;
    end
  end

  assign clearing = rst || clear_count != 0;

  // stub lanes: idle after a delay, random parse pulses, table macros
  int idle_delay = 16;
  bit lanes_mute = 1'b0;
  int stopped_cycles;
  longint parsed_total = 0;
  longint running_cycles = 0;
  logic [31:0]  state_table [LANES][256];
  logic [127:0] transition_table [LANES][256];
  logic [127:0] staging [LANES];
  logic [LANES-1:0]       read_stage_1_valid;
  logic [LANES-1:0][31:0] read_stage_1_data;

  assign lanes_idle = stopped_cycles >= idle_delay;
  assign all_slots_used = 1'b1;

  always @(posedge clk) begin
    if (rst) begin
      stopped_cycles <= 0;
      parsed <= '0;
      parsed_total <= 0;
      running_cycles <= 0;
    end else begin
      stopped_cycles <= run_enable ? 0 : (stopped_cycles < 100000 ? stopped_cycles + 1 : stopped_cycles);
      parsed <= run_enable ? LANES'($urandom) : '0;
      parsed_total <= parsed_total + $countones(parsed);
      if (run_enable) begin
        running_cycles <= running_cycles + 1;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_stub
    always @(posedge clk) begin
      read_stage_1_valid[lane] <= 1'b0;
      table_read_valid[lane] <= read_stage_1_valid[lane];
      table_read_data[lane] <= read_stage_1_data[lane];
      if (table_valid) begin
        if (!lanes_idle || run_enable) begin
          fail($sformatf("lane %0d table access while not idle", lane));
        end
        if (table_write && !table_select) begin
          state_table[lane][table_row] <= table_data;
        end else if (table_write) begin
          staging[lane][32*table_word +: 32] <= table_data;
          if (table_word == 2'd3) begin
            transition_table[lane][table_row] <= {table_data, staging[lane][95:0]};
          end
        end else begin
          read_stage_1_valid[lane] <= !lanes_mute;
          read_stage_1_data[lane] <= table_select ? transition_table[lane][table_row][32*table_word +: 32]
                                                  : state_table[lane][table_row];
        end
      end
    end
  end

  // ring output monitor
  typedef struct {
    logic        start;
    logic [31:0] data;
  } ring_word_t;

  ring_word_t out_queue [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      out_queue.push_back('{ring_out_start, ring_out_data});
    end else if (ring_out_start || ring_out_data != '0) begin
      fail("ring_out_start or data set without valid");
    end
  end

  // ring master
  task automatic send_words(ring_word_t words [$], int gap_percent = 0);
    foreach (words[i]) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_start = 1'b0;
        ring_in_data = 32'($urandom);
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_start = words[i].start;
      ring_in_data = words[i].data;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = '0;
  endtask

  function automatic logic [31:0] header(int hop, int op, int count, int address);
    return {4'(hop), 4'(op), 8'(count), 16'(address)};
  endfunction

  // waits for our response frame; returns 0 on a time-out
  task automatic get_response(output logic [31:0] head, output logic [31:0] words [4],
                              output bit received, input int timeout_ns = 5000);
    realtime deadline;
    int index;
    received = 0;
    index = -1;
    deadline = $realtime + timeout_ns;
    while ($realtime < deadline) begin
      @(posedge ring_clk);
      #1;
      while (out_queue.size() > 0) begin
        ring_word_t word;
        word = out_queue.pop_front();
        if (word.start) begin
          head = word.data;
          index = 0;
          if (word.data[31:24] != 8'h02) begin
            // forwarded traffic, checked by its own test
            index = -1;
          end else if (word.data[23:16] == 8'd0) begin
            received = 1;
            return;
          end
        end else if (index >= 0) begin
          words[index] = word.data;
          index++;
          if (index == int'(head[23:16])) begin
            received = 1;
            return;
          end
        end
      end
    end
  endtask

  task automatic access(input logic write, input int address, input int count,
                        input logic [31:0] data [4], output logic [2:0] status,
                        output logic [31:0] read_data [4], output bit received,
                        input int gap_percent = 0);
    ring_word_t words [$];
    logic [31:0] head;
    words.push_back('{1'b1, header(0, write ? 1 : 0, count, address)});
    if (write) begin
      for (int i = 0; i < count && i < 4; i++) begin
        words.push_back('{1'b0, data[i]});
      end
    end
    send_words(words, gap_percent);
    get_response(head, read_data, received);
    status = head[2:0];
    if (received) begin
      int expected_count;
      expected_count = (!write && count >= 1 && count <= 4 && head[15:0] != 16'(STATUS_BAD_FRAME)) ? count : 0;
      if (head[23:16] != 8'(expected_count) || head[15:3] != '0) begin
        fail($sformatf("response header %h for %s of %0d words", head, write ? "write" : "read", count));
      end
      if (head[2:0] != STATUS_OK) begin
        for (int i = 0; i < int'(head[23:16]); i++) begin
          if (read_data[i] != '0) begin
            fail($sformatf("read data %h with status %0d", read_data[i], head[2:0]));
          end
        end
      end
    end
  endtask

  // convenience wrappers that expect a status
  task automatic write_words(int address, int count, logic [31:0] data [4], logic [2:0] expected);
    logic [2:0] status;
    logic [31:0] read_data [4];
    bit received;
    access(1'b1, address, count, data, status, read_data, received);
    if (!received) begin
      fail($sformatf("no response to write of %h", address));
    end else if (status != expected) begin
      fail($sformatf("write %h status %0d, expected %0d", address, status, expected));
    end
  endtask

  task automatic write_word(int address, logic [31:0] value, logic [2:0] expected);
    logic [31:0] data [4];
    data[0] = value;
    write_words(address, 1, data, expected);
  endtask

  task automatic read_words(int address, int count, output logic [31:0] read_data [4],
                            input logic [2:0] expected);
    logic [2:0] status;
    logic [31:0] data [4];
    bit received;
    access(1'b0, address, count, data, status, read_data, received);
    if (!received) begin
      fail($sformatf("no response to read of %h", address));
    end else if (status != expected) begin
      fail($sformatf("read %h status %0d, expected %0d", address, status, expected));
    end
  endtask

  task automatic read_word(int address, output logic [31:0] value, input logic [2:0] expected);
    logic [31:0] read_data [4];
    read_words(address, 1, read_data, expected);
    value = read_data[0];
  endtask

  task automatic expect_read(int address, logic [31:0] expected_value);
    logic [31:0] value;
    read_word(address, value, STATUS_OK);
    if (value != expected_value) begin
      fail($sformatf("read %h gave %h, expected %h", address, value, expected_value));
    end
  endtask

  task automatic wait_not_busy();
    logic [31:0] value;
    logic [2:0] status;
    logic [31:0] read_data [4];
    logic [31:0] data [4];
    bit received;
    repeat (200) begin
      access(1'b0, ADDRESS_ID, 1, data, status, read_data, received);
      if (received && status == STATUS_OK) begin
        if (read_data[0] != ID_WORD) begin
          fail($sformatf("ID read %h", read_data[0]));
        end
        return;
      end
    end
    fail("core stays busy");
  endtask

  task automatic core_reset(realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // tests
  task automatic test_forwarding();
    ring_word_t words [$];
    ring_word_t expected [$];
    int hop;
    out_queue.delete();
    for (int frame = 0; frame < 40; frame++) begin
      int op;
      int length;
      op = (frame % 4 == 0) ? 2 : ((frame % 4 == 1) ? $urandom_range(3, 15) : $urandom_range(0, 1));
      hop = (op <= 1) ? $urandom_range(1, 15) : $urandom_range(0, 15);
      length = $urandom_range(0, 6);
      words.push_back('{1'b1, header(hop, op, length, $urandom)});
      expected.push_back('{1'b1, header(op <= 1 ? hop - 1 : hop, op, length, words[$].data[15:0])});
      for (int i = 0; i < length; i++) begin
        logic [31:0] value;
        value = $urandom;
        words.push_back('{1'b0, value});
        expected.push_back('{1'b0, value});
      end
    end
    send_words(words, 20);
    repeat (3) @(posedge ring_clk);
    #1;
    if (out_queue.size() != expected.size()) begin
      fail($sformatf("forwarded %0d words, expected %0d", out_queue.size(), expected.size()));
    end
    foreach (expected[i]) begin
      if (i < out_queue.size() && (out_queue[i].start != expected[i].start || out_queue[i].data != expected[i].data)) begin
        fail($sformatf("forwarded word %0d: %b %h, expected %b %h", i, out_queue[i].start,
                       out_queue[i].data, expected[i].start, expected[i].data));
      end
    end
    out_queue.delete();
  endtask

  task automatic test_forward_latency();
    // one word in, the same word out on the next ring cycle
    out_queue.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_start = 1'b1;
    ring_in_data = header(3, 0, 1, 16'h1234);
    @(posedge ring_clk);
    #1;
    if (!(ring_out_valid && ring_out_start && ring_out_data == header(2, 0, 1, 16'h1234))) begin
      fail("forwarded header not on ring_out one cycle later");
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = '0;
    @(posedge ring_clk);
    #1;
    out_queue.delete();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] data [4];
    logic [31:0] read_data [4];
    expect_read(ADDRESS_ID, ID_WORD);
    expect_read(ADDRESS_CONTROL, 32'h0);
    write_word(ADDRESS_CONTROL, 32'h0000_0020, STATUS_OK);
    expect_read(ADDRESS_CONTROL, 32'h0000_0020);
    expect_read(ADDRESS_STATUS, 32'h0000_0018);

    // bad addresses and frames
    read_word(16'h0009, value, STATUS_BAD_ADDRESS);
    read_word(16'h0006, value, STATUS_BAD_ADDRESS);
    read_word(16'h0100, value, STATUS_BAD_ADDRESS);
    read_word(16'h1100, value, STATUS_BAD_ADDRESS);
    read_word(16'h2400, value, STATUS_BAD_ADDRESS);
    write_word(ADDRESS_ID, 32'h1, STATUS_BAD_ADDRESS);
    write_word(ADDRESS_STATUS, 32'h1, STATUS_BAD_ADDRESS);
    write_word(16'h0005, 32'h1, STATUS_BAD_ADDRESS);
    data = '{32'h1, 32'h2, 32'h3, 32'h4};
    write_words(16'h10FE, 3, data, STATUS_BAD_ADDRESS);
    read_words(16'h0007, 3, read_data, STATUS_BAD_ADDRESS);
    read_words(16'h0000, 4, read_data, STATUS_OK);
    if (read_data[0] != ID_WORD || read_data[1] != 32'h20) begin
      fail($sformatf("four-word read %h %h", read_data[0], read_data[1]));
    end
    read_words(16'h0000, 0, read_data, STATUS_BAD_FRAME);
    read_words(16'h0000, 5, read_data, STATUS_BAD_FRAME);
    write_words(ADDRESS_CONTROL, 0, data, STATUS_BAD_FRAME);
    expect_read(ADDRESS_CONTROL, 32'h0000_0020);
    write_word(ADDRESS_CONTROL, 32'h0, STATUS_OK);
  endtask

  task automatic test_statistics();
    logic [31:0] parsed_read;
    logic [31:0] cycles_read;
    logic [31:0] snap_parsed;
    logic [31:0] snap_cycles;
    logic [31:0] low;
    logic [31:0] high;
    write_word(ADDRESS_CONTROL, 32'h1, STATUS_OK);
    repeat (3000) @(posedge clk);

    // snapshot while running lies between two live reads
    read_word(16'h0005, low, STATUS_OK);
    write_word(16'h0006, 32'h0, STATUS_OK);
    read_word(16'h0005, high, STATUS_OK);
    read_word(16'h0008, snap_cycles, STATUS_OK);
    if (!(snap_cycles > low && snap_cycles < high)) begin
      fail($sformatf("running snapshot %0d outside %0d..%0d", snap_cycles, low, high));
    end

    // stopped, every count is exact
    write_word(ADDRESS_CONTROL, 32'h0, STATUS_OK);
    #200ns;
    write_word(16'h0006, 32'h0, STATUS_OK);
    read_word(16'h0004, parsed_read, STATUS_OK);
    read_word(16'h0005, cycles_read, STATUS_OK);
    read_word(16'h0007, snap_parsed, STATUS_OK);
    read_word(16'h0008, snap_cycles, STATUS_OK);
    if (parsed_read != 32'(parsed_total) || snap_parsed != 32'(parsed_total)) begin
      fail($sformatf("PARSED_BYTES %0d snapshot %0d, expected %0d", parsed_read, snap_parsed, parsed_total));
    end
    if (cycles_read != 32'(running_cycles) || snap_cycles != 32'(running_cycles)) begin
      fail($sformatf("CYCLES %0d snapshot %0d, expected %0d", cycles_read, snap_cycles, running_cycles));
    end
    if (parsed_total < 1000) begin
      fail("too few parse pulses for the statistics check");
    end
  endtask

  task automatic test_tables();
    logic [31:0] value;
    logic [31:0] data [4];
    logic [31:0] read_data [4];
    logic [31:0] refused;
    logic [127:0] row;

    // refused while running
    read_word(ADDRESS_REFUSED, refused, STATUS_OK);
    write_word(ADDRESS_CONTROL, 32'h1, STATUS_OK);
    write_word(16'h1005, 32'hDEAD_BEEF, STATUS_REFUSED);
    read_word(16'h1005, value, STATUS_REFUSED);
    expect_read(ADDRESS_REFUSED, refused + 1);
    write_word(ADDRESS_CONTROL, 32'h0, STATUS_OK);

    // refused while stopped but lanes not idle
    idle_delay = 2000;
    write_word(ADDRESS_CONTROL, 32'h1, STATUS_OK);
    write_word(ADDRESS_CONTROL, 32'h0, STATUS_OK);
    write_word(16'h1005, 32'hDEAD_BEEF, STATUS_REFUSED);
    expect_read(ADDRESS_REFUSED, refused + 2);
    #2us;
    idle_delay = 16;
    for (int lane = 0; lane < LANES; lane++) begin
      if (state_table[lane][5] == 32'hDEAD_BEEF) begin
        fail("refused write reached a lane");
      end
    end

    // state table write and readback from every lane
    write_word(16'h1005, 32'hCAFE_0005, STATUS_OK);
    expect_read(ADDRESS_STATUS, 32'h0000_001C);
    for (int lane = 0; lane < LANES; lane++) begin
      if (state_table[lane][5] != 32'hCAFE_0005) begin
        fail($sformatf("lane %0d state row 5 %h", lane, state_table[lane][5]));
      end
      write_word(ADDRESS_CONTROL, 32'(lane << 4), STATUS_OK);
      expect_read(16'h1005, 32'hCAFE_0005);
      expect_read(16'h1006, state_table[lane][6]);
    end

    // transition table row, four words, readback of each word
    data = '{32'h1111_0000, 32'h2222_0001, 32'h3333_0002, 32'h4444_0003};
    write_words(16'h2000 + 4 * 9, 4, data, STATUS_OK);
    row = {data[3], data[2], data[1], data[0]};
    for (int lane = 0; lane < LANES; lane++) begin
      if (transition_table[lane][9] != row) begin
        fail($sformatf("lane %0d transition row 9 %h", lane, transition_table[lane][9]));
      end
    end
    write_word(ADDRESS_CONTROL, 32'((LANES - 1) << 4), STATUS_OK);
    read_words(16'h2000 + 4 * 9, 4, read_data, STATUS_OK);
    for (int word = 0; word < 4; word++) begin
      if (read_data[word] != data[word]) begin
        fail($sformatf("transition word %0d read %h", word, read_data[word]));
      end
    end
    read_words(16'h2000 + 4 * 9 + 2, 4, read_data, STATUS_OK);
    if (read_data[0] != data[2] || read_data[2] != transition_table[LANES - 1][10][31:0]) begin
      fail("transition read across rows");
    end

    // readback of a lane that does not exist, and of lanes that never answer
    for (int lane = LANES; lane < 4; lane++) begin
      write_word(ADDRESS_CONTROL, 32'(lane << 4), STATUS_OK);
      read_word(16'h1005, value, STATUS_BAD_ADDRESS);
      read_words(16'h2000 + 4 * 9, 2, read_data, STATUS_BAD_ADDRESS);
      expect_read(ADDRESS_CONTROL, 32'(lane << 4));
    end
    write_word(ADDRESS_CONTROL, 32'h0, STATUS_OK);
    lanes_mute = 1'b1;
    read_word(16'h1005, value, STATUS_BAD_ADDRESS);
    read_words(16'h2000 + 4 * 9, 3, read_data, STATUS_BAD_ADDRESS);
    lanes_mute = 1'b0;
    expect_read(16'h1005, 32'hCAFE_0005);

    // restart with dirty tables flushes exactly once
    begin
      int flushes_before;
      flushes_before = flushes;
      write_word(ADDRESS_CONTROL, 32'h1, STATUS_OK);
      read_word(ADDRESS_STATUS, value, STATUS_BUSY);
      wait_not_busy();
      expect_read(ADDRESS_STATUS, 32'h0000_0011);
      write_word(ADDRESS_CONTROL, 32'h0, STATUS_OK);
      #100ns;
      write_word(ADDRESS_CONTROL, 32'h1, STATUS_OK);
      expect_read(ADDRESS_CONTROL, 32'h1);
      write_word(ADDRESS_CONTROL, 32'h0, STATUS_OK);
      if (flushes != flushes_before + 1) begin
        fail($sformatf("%0d flushes, expected 1", flushes - flushes_before));
      end
    end
    #100ns;
  endtask

  task automatic test_cut_frame();
    ring_word_t words [$];
    logic [31:0] head;
    logic [31:0] read_data [4];
    bit received;

    // a write cut by a new start leaves no trace
    out_queue.delete();
    words.push_back('{1'b1, header(0, 1, 4, 16'h1020)});
    words.push_back('{1'b0, 32'hBAD0_0000});
    words.push_back('{1'b0, 32'hBAD0_0001});
    words.push_back('{1'b1, header(0, 0, 1, 16'h1020)});
    send_words(words);
    get_response(head, read_data, received);
    if (!received || head[2:0] != STATUS_OK || head[23:16] != 8'd1) begin
      fail($sformatf("cut frame: response %h", head));
    end else if (read_data[0] == 32'hBAD0_0000 || state_table[0][32] == 32'hBAD0_0000) begin
      fail("cut frame was performed");
    end
    #200ns;
    if (out_queue.size() != 0) begin
      fail("extra words after a cut frame");
    end

    // a forwarded frame cut by our own frame
    words.delete();
    words.push_back('{1'b1, header(2, 1, 4, 16'h0001)});
    words.push_back('{1'b0, 32'h1});
    words.push_back('{1'b1, header(0, 0, 1, ADDRESS_ID)});
    send_words(words);
    get_response(head, read_data, received);
    if (!received || read_data[0] != ID_WORD) begin
      fail("read after a cut forwarded frame");
    end
    out_queue.delete();

    // words after a response are dropped until the next start
    words.delete();
    words.push_back('{1'b1, header(0, 0, 1, ADDRESS_ID)});
    send_words(words);
    get_response(head, read_data, received);
    words.delete();
    words.push_back('{1'b0, header(0, 1, 1, ADDRESS_CONTROL)});
    words.push_back('{1'b0, 32'h1});
    send_words(words);
    #200ns;
    if (out_queue.size() != 0 || run_enable) begin
      fail("words without a start were used");
    end
  endtask

  task automatic test_ring_reset();
    ring_word_t words [$];
    logic [31:0] data [4];

    // reset in the middle of a write frame; the tail must be ignored
    words.push_back('{1'b1, header(0, 1, 1, ADDRESS_CONTROL)});
    send_words(words);
    ring_rst_n = 1'b0;
    #25ns;
    ring_rst_n = 1'b1;
    words.delete();
    words.push_back('{1'b0, 32'h1});
    words.push_back('{1'b0, 32'h1});
    send_words(words);
    #300ns;
    if (out_queue.size() != 0 || run_enable) begin
      fail("frame tail after a ring reset was used");
    end
    expect_read(ADDRESS_CONTROL, 32'h0);

    // ring reset at random points of a handshake, then a checked read
    for (int trial = 0; trial < 60; trial++) begin
      logic [31:0] value;
      value = $urandom;
      fork
        begin
          logic [2:0] status;
          logic [31:0] read_data [4];
          bit received;
          data[0] = value;
          access(1'b1, 16'h1040 + trial, 1, data, status, read_data, received);
        end
        begin
          #($urandom_range(0, 120) * 1ns);
          ring_rst_n = 1'b0;
          #($urandom_range(20, 50) * 1ns);
          ring_rst_n = 1'b1;
        end
      join

      // the node takes no word until its reset synchronizer has released
      wait (!ring_rst);
      @(posedge ring_clk);
      #($urandom_range(0, 100) * 1ns);
      out_queue.delete();
      expect_read(16'h1040 + trial, state_table[0][64 + trial]);
      if (state_table[0][64 + trial] != value && state_table[0][64 + trial] != initial_state_row(0, 64 + trial)) begin
        fail("ring reset left a corrupted table row");
      end
    end
  endtask

  // A ring reset while the core is busy with a slow request, then a new request at once.
  // The new answer must never be the old request's late acknowledge, and the old request
  // must not pick up the new frame's payload (a read turning into a table write).
  task automatic test_ring_reset_race();
    int stale = 0;
    int good = 0;
    for (int trial = 0; trial < 100; trial++) begin
      ring_word_t words [$];
      logic [31:0] head;
      logic [31:0] read_data [4];
      bit received;
      bit new_write;
      logic [127:0] rows [LANES][256];

      wait_not_busy();
      write_word(ADDRESS_CONTROL, 32'h30, STATUS_OK);
      rows = transition_table;
      new_write = trial % 2;
      out_queue.delete();
      words.push_back('{1'b1, header(0, 0, 4, 16'h2000 + 4 * $urandom_range(0, 255))});
      send_words(words);
      wait (ring_request);
      #($urandom_range(0, 20000) * 1ps);
      ring_rst_n = 1'b0;
      #20ns;
      ring_rst_n = 1'b1;
      wait (!ring_rst);
      words.delete();
      if (new_write) begin
        words.push_back('{1'b1, header(0, 1, 1, ADDRESS_CONTROL)});
        words.push_back('{1'b0, 32'h30});
      end else begin
        words.push_back('{1'b1, header(0, 0, 1, ADDRESS_ID)});
      end
      send_words(words);
      get_response(head, read_data, received);
      if (rows != transition_table) begin
        fail($sformatf("ring reset race %0d: a read changed the transition table", trial));
      end
      if (!received) begin
        fail($sformatf("ring reset race %0d: no response", trial));
      end else if (new_write) begin
        if (head[2:0] == STATUS_OK) begin
          good++;
        end
      end else if (head[2:0] == STATUS_OK && read_data[0] != ID_WORD) begin
        stale++;
        fail($sformatf("ring reset race %0d: OK with %h", trial, read_data[0]));
      end else if (head[2:0] == STATUS_OK) begin
        good++;
      end
      #($urandom_range(0, 50) * 1ns);
    end
    $display("RING_TB ring reset race: %0d correct OK, %0d stale", good, stale);
  endtask

  // A core held in reset must be answered BUSY within a few ring cycles.
  task automatic test_long_core_reset();
    for (int trial = 0; trial < 20; trial++) begin
      logic [2:0] status;
      logic [31:0] read_data [4];
      logic [31:0] data [4];
      bit received;
      realtime sent;

      wait_not_busy();
      fork
        begin
          #($urandom_range(0, 60000) * 1ps);
          core_reset(10us);
        end
        begin
          #1ns;
          sent = $realtime;
          access(1'b0, ADDRESS_ID, 1, data, status, read_data, received);
          if (!received) begin
            fail("no answer while the core is held in reset");
          end else if (status == STATUS_BUSY && $realtime - sent > 1us) begin
            fail($sformatf("BUSY after %0t while the core is held in reset", $realtime - sent));
          end else if (status == STATUS_OK && read_data[0] != ID_WORD) begin
            fail("wrong OK while the core is held in reset");
          end
        end
      join
    end
  endtask

  function automatic logic [31:0] initial_state_row(int lane, int row);
    return {8'(lane), 8'hA5, 16'(row)};
  endfunction

  // core reset at random points of a handshake
  int busy_answers = 0;
  int ok_answers = 0;
  int lost_answers = 0;

  task automatic test_core_reset();
    // readback lane 0 both before and after any reset
    wait_not_busy();
    write_word(ADDRESS_CONTROL, 32'h0, STATUS_OK);
    for (int trial = 0; trial < 300; trial++) begin
      int kind;
      int row;
      logic [31:0] value;
      logic [31:0] previous [LANES];
      logic [2:0] status;
      logic [31:0] read_data [4];
      logic [31:0] data [4];
      bit received;

      wait_not_busy();
      kind = $urandom_range(0, 2);
      row = $urandom_range(128, 255);
      value = $urandom;
      foreach (previous[lane]) begin
        previous[lane] = state_table[lane][row];
      end
      data[0] = value;
      fork
        begin
          if (kind == 0) begin
            access(1'b1, 16'h1000 + row, 1, data, status, read_data, received);
          end else if (kind == 1) begin
            access(1'b0, 16'h1000 + row, 1, data, status, read_data, received);
          end else begin
            access(1'b0, ADDRESS_ID, 1, data, status, read_data, received);
          end
        end
        begin
          #($urandom_range(0, 100000) * 1ps);
          core_reset($urandom_range(8, 40) * 0.5ns);
        end
      join

      // A second request sent at once was not hit by the reset, so a BUSY answer to it
      // must mean that it was not performed.
      begin
        logic [2:0] second_status;
        logic [31:0] second_value;
        logic [31:0] second_previous;
        logic [31:0] second_data [4];
        logic [31:0] second_read [4];
        bit second_received;
        second_value = $urandom;
        second_previous = state_table[1][row - 64];
        second_data[0] = second_value;
        access(1'b1, 16'h1000 + row - 64, 1, second_data, second_status, second_read, second_received);
        #2us;
        if (!second_received) begin
          fail($sformatf("trial %0d: no response to the second request", trial));
        end else if (second_status == STATUS_BUSY && state_table[1][row - 64] != second_previous) begin
          fail($sformatf("trial %0d: second request answered BUSY but performed", trial));
        end else if (second_status == STATUS_OK && state_table[1][row - 64] != second_value) begin
          fail($sformatf("trial %0d: second request answered OK but not performed", trial));
        end else if (second_status != STATUS_OK && second_status != STATUS_BUSY) begin
          fail($sformatf("trial %0d: second request status %0d", trial, second_status));
        end
      end

      if (!received) begin
        lost_answers++;
        fail($sformatf("trial %0d: no response", trial));
      end else if (status == STATUS_BUSY) begin
        busy_answers++;
      end else if (status != STATUS_OK) begin
        fail($sformatf("trial %0d: status %0d", trial, status));
      end else begin
        ok_answers++;
        if (kind == 0) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (state_table[lane][row] != value) begin
              fail($sformatf("trial %0d: OK but lane %0d row %0d holds %h, not %h", trial, lane, row,
                             state_table[lane][row], value));
            end
          end
        end else if (kind == 1) begin
          if (read_data[0] != state_table[0][row]) begin
            fail($sformatf("trial %0d: OK read %h, row holds %h", trial, read_data[0], state_table[0][row]));
          end
        end else if (read_data[0] != ID_WORD) begin
          fail($sformatf("trial %0d: OK ID read %h", trial, read_data[0]));
        end
      end
      // a write cut by reset reaches every lane or none
      if (kind == 0 && state_table[0][row] == value) begin
        for (int lane = 1; lane < LANES; lane++) begin
          if (state_table[lane][row] != value) begin
            fail($sformatf("trial %0d: lane %0d missed row %0d", trial, lane, row));
          end
        end
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (state_table[lane][row] != previous[lane]) begin
            fail($sformatf("trial %0d: lane %0d row %0d changed to %h", trial, lane, row, state_table[lane][row]));
          end
        end
      end
    end
    $display("RING_TB core reset trials: %0d OK, %0d BUSY, %0d lost", ok_answers, busy_answers, lost_answers);
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < 256; row++) begin
        state_table[lane][row] = initial_state_row(lane, row);
        transition_table[lane][row] = {4{8'(lane), 8'h5A, 16'(row)}};
      end
    end
    #40ns;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #30ns;

    test_forward_latency();
    test_forwarding();
    wait_not_busy();
    test_registers();
    test_statistics();
    test_tables();
    test_cut_frame();
    test_ring_reset();
    test_ring_reset_race();
    test_core_reset();
    test_long_core_reset();

    if (errors == 0) begin
      $display("RING_TB PASS");
    end else begin
      $display("RING_TB FAIL errors=%0d", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("RING_TB FAIL watchdog");
    $finish;
  end

endmodule
