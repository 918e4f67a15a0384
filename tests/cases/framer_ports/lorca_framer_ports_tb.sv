// ----------------------------------------------------------------------------
// lorca_framer_ports_tb.sv    Port receivers and framer under a backlog
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module lorca_framer_ports_tb;

  localparam int FE_HALF      = 12500;
  localparam int CORE_HALF    = 3571;
  localparam int PORTS        = 6;
  localparam int BLOCK_BUDGET = 58;
  localparam int MIN_BLOCKS   = 4;

  // Fragments of one port in the order sent. A queue inside a class,
  // because Verilator drops push_back on an array of queues indexed by a
  // variable.
  class port_record;
    logic [15:0] words [$];
    int          sizes [$];
    longint      sure [$];

    function void add(input logic [15:0] fragment [$], input longint sure_cycle);
      foreach (fragment[index]) begin
        words.push_back(fragment[index]);
      end
      sizes.push_back(fragment.size());
      sure.push_back(sure_cycle);
    endfunction

    function int size_of(input int index);
      return sizes[index];
    endfunction

    function bit waiting(input int index, input longint now);
      return (sure.size() > index) && (sure[index] <= now);
    endfunction

    function int words_left();
      return words.size();
    endfunction

    function logic [15:0] take();
      return words.pop_front();
    endfunction

    function void clear();
      words.delete();
      sizes.delete();
      sure.delete();
    endfunction
  endclass

  logic        clk_fe;
  logic        clk_core;
  logic        scan_en;
  logic        rst_fe_n;
  logic        rst_bridge_fe_n;
  logic        rst_bridge_core_n;
  logic        rst_n;
  logic [3:0]  data [PORTS];
  logic [5:0]  frame;
  logic [5:0]  xoff;
  logic [5:0]  port_enable;
  logic [5:0]  frag_ready;
  logic [41:0] frag_words;
  logic [5:0]  frag_next_ready;
  logic [5:0]  rd_en;
  logic [5:0]  rd_valid;
  logic [95:0] rd_data;
  logic        staged_valid;
  logic        copy_start;
  logic [11:0] copy_seq;
  logic [5:0]  copy_slot;
  logic        wr_en;
  logic [5:0]  wr_slot;
  logic [3:0]  wr_word;
  logic [31:0] wr_data;

  int          errors;
  longint      cycle;

  // Senders
  bit          sending [PORTS];
  bit          busy [PORTS];
  int          length;
  int          tag_next [PORTS];
  port_record  sent [PORTS];

  // Controller
  bit          copy_hold;
  int          copies;

  // Reads and backlog
  int          started [PORTS];
  int          strobes_left [PORTS];
  bit          measure_rate;
  bit          rate_over;
  longint      last_read;
  bit          copy_in_gap;
  longint      measured_copy;
  int          measured_blocks;
  int          period_worst;
  int          lost_cycles;
  int          worst_gap;

  // Decoder
  logic [15:0] block_halfwords [28];
  int          fragment_left;
  int          fragment_port;
  int          delivered;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    port_rx_shell #(
      .PORT_INDEX (3'(port))
    ) u_port (
      .clk_fe            (clk_fe),
      .clk_xoff          (clk_fe),
      .clk_core          (clk_core),
      .scan_en           (scan_en),
      .rst_fe_n          (rst_fe_n),
      .rst_bridge_fe_n   (rst_bridge_fe_n),
      .rst_bridge_core_n (rst_bridge_core_n),
      .data              (data[port]),
      .frame             (frame[port]),
      .xoff              (xoff[port]),
      .port_enable       (port_enable[port]),
      .xoff_on           (8'd192),
      .xoff_off          (8'd180),
      .snapshot_load_fe  (1'b0),
      .accepted_count    (),
      .discarded_count   (),
      .frag_ready        (frag_ready[port]),
      .frag_words        (frag_words[7 * port +: 7]),
      .frag_next_ready   (frag_next_ready[port]),
      .rd_en             (rd_en[port]),
      .rd_valid          (rd_valid[port]),
      .rd_data           (rd_data[16 * port +: 16])
    );
  end

  // The remaining ports by name, frag_next_ready among them where the
  // framer has it
  lorca_framer u_framer (
    .clk          (clk_core),
    .port_reset   (1'b0),
    .close_idle   (16'd256),
    .copy_restart (1'b0),
    .*
  );

  assign scan_en = 1'b0;

  initial begin
    clk_fe = 1'b0;
    #($urandom_range(FE_HALF * 2));
    forever #(FE_HALF) clk_fe = !clk_fe;
  end

  initial begin
    clk_core = 1'b0;
    #($urandom_range(CORE_HALF * 2));
    forever #(CORE_HALF) clk_core = !clk_core;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Senders
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] crc16(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] state;
    state = crc;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      state = (state[15] ^ word[bit_index]) ? {state[14:0], 1'b0} ^ 16'h1021 : {state[14:0], 1'b0};
    end
    return state;
  endfunction

  // Fragments back to back, each started in the cycle after a sample that
  // showed XOFF low. A fragment counts as waiting once its words are
  // published, one per clk_fe cycle, and its header is read ahead. The
  // margin takes four core cycles per word and sixteen for the crossing.
  task automatic sender(input int port);
    logic [15:0] words [$];
    logic [15:0] stored [$];
    logic [15:0] crc;
    forever begin
      @(negedge clk_fe);
      frame[port] = 1'b0;
      data[port] = 4'h0;
      busy[port] = 1'b0;
      if (!sending[port] || xoff[port]) begin
        continue;
      end
      busy[port] = 1'b1;

      words.delete();
      words.push_back({3'b000, 7'(tag_next[port]), 6'(length)});
      tag_next[port]++;
      for (int index = 0; index < length; index++) begin
        words.push_back(16'($urandom));
      end
      crc = 16'hffff;
      foreach (words[index]) begin
        crc = crc16(crc, words[index]);
      end
      words.push_back(crc);

      for (int index = 0; index < 4 * words.size(); index++) begin
        @(negedge clk_fe);
        frame[port] = 1'b1;
        data[port] = words[index / 4][15 - 4 * (index % 4) -: 4];
      end

      stored = words[0:words.size() - 2];
      stored[0] = {3'(port), words[0][12:0]};
      sent[port].add(stored, cycle + (words.size() + 4) * 4 + 16);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Controller and replay buffer
  // ---------------------------------------------------------------------------

  // Each block is copied as soon as it is staged and the last copy is done
  always @(posedge clk_core) begin
    #100;
    copy_start = 1'b0;
    if (rst_n && !copy_hold && staged_valid && !wr_en) begin
      copy_start = 1'b1;
      copy_seq = 12'(copies);
      copy_slot = 6'(copies % 64);
      copies++;
    end
  end

  // Payload words 1 to 14 carry the halfwords, read here by their lengths
  always @(posedge clk_core) begin
    if (rst_n && wr_en && (wr_word >= 4'd1) && (wr_word <= 4'd14)) begin
      block_halfwords[2 * (wr_word - 1)] = wr_data[31:16];
      block_halfwords[2 * (wr_word - 1) + 1] = wr_data[15:0];
      if (wr_word == 4'd14) begin
        decode_block();
      end
    end
  end

  task automatic decode_block();
    logic [15:0] expected;
    for (int index = 0; index < 28; index++) begin
      if (fragment_left == 0) begin
        if (block_halfwords[index] == 16'h0000) begin
          break;
        end
        fragment_port = int'(block_halfwords[index][15:13]);
        fragment_left = int'(block_halfwords[index][5:0]) + 1;
        if (fragment_port >= PORTS) begin
          $display("FAIL header %h names port %0d, expected 0 to %0d", block_halfwords[index], fragment_port, PORTS - 1);
          errors++;
          fragment_left = 0;
          break;
        end
      end
      if (sent[fragment_port].words_left() == 0) begin
        $display("FAIL port %0d delivered %h, expected nothing", fragment_port, block_halfwords[index]);
        errors++;
      end else begin
        expected = sent[fragment_port].take();
        if (block_halfwords[index] !== expected) begin
          $display("FAIL port %0d delivered %h, expected %h", fragment_port, block_halfwords[index], expected);
          errors++;
        end
      end
      fragment_left--;
      if (fragment_left == 0) begin
        delivered++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Read rate under a backlog
  // ---------------------------------------------------------------------------

  function automatic bit senders_busy();
    for (int port = 0; port < PORTS; port++) begin
      if (busy[port]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit words_left();
    for (int port = 0; port < PORTS; port++) begin
      if (sent[port].words_left() != 0) begin
        return 1'b1;
      end
    end
    return senders_busy() || (fragment_left != 0);
  endfunction

  function automatic bit fragment_waiting();
    for (int port = 0; port < PORTS; port++) begin
      if (sent[port].waiting(started[port], cycle)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A pause in the reads is allowed only at a block boundary, which the
  // copy_start inside it marks. The measurement ends for good once no
  // fragment waits.
  always @(posedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      if (rd_en[port]) begin
        if (strobes_left[port] == 0) begin
          strobes_left[port] = sent[port].size_of(started[port]);
          started[port]++;
        end
        strobes_left[port]--;
      end
    end

    if (measure_rate && !fragment_waiting()) begin
      rate_over = 1'b1;
    end

    if (!measure_rate || rate_over) begin
      last_read = -1;
      measured_copy = -1;
      copy_in_gap = 1'b0;
    end else begin
      if (copy_start) begin
        if (measured_copy >= 0) begin
          measured_blocks++;
          if (cycle - measured_copy > period_worst) begin
            period_worst = int'(cycle - measured_copy);
          end
        end
        measured_copy = cycle;
        copy_in_gap = 1'b1;
      end
      if (rd_en != 6'b000000) begin
        if ((last_read >= 0) && !copy_in_gap && (cycle - last_read > 1)) begin
          lost_cycles += int'(cycle - last_read - 1);
          if (cycle - last_read - 1 > worst_gap) begin
            worst_gap = int'(cycle - last_read - 1);
          end
        end
        last_read = cycle;
        copy_in_gap = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #200;
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_bridge_fe_n = 1'b0;
    rst_bridge_core_n = 1'b0;
    core_cycles(4);
    for (int port = 0; port < PORTS; port++) begin
      sent[port].clear();
      started[port] = 0;
      strobes_left[port] = 0;
    end
    fragment_left = 0;
    @(negedge clk_fe);
    rst_fe_n = 1'b1;
    rst_bridge_fe_n = 1'b1;
    @(negedge clk_core);
    rst_bridge_core_n = 1'b1;
    rst_n = 1'b1;
  endtask

  // The ports fill to XOFF_ON while the staged block waits, then the
  // blocks are copied as fast as the framer closes them
  task automatic backlog(input int fragment_length, input int ports_used);
    string  name;
    int     first_port;
    longint deadline;
    name = $sformatf("%0d-word fragments from %0s", fragment_length, (ports_used == 1) ? "one port" : "six ports");
    first_port = (ports_used == 1) ? $urandom_range(PORTS - 1) : 0;
    length = fragment_length;
    copy_hold = 1'b1;
    measure_rate = 1'b0;
    rate_over = 1'b0;
    reset_all();
    for (int port = 0; port < PORTS; port++) begin
      port_enable[port] = (port >= first_port) && (port < first_port + ports_used);
      sending[port] = port_enable[port];
    end

    while (((xoff & port_enable) != port_enable) || !staged_valid || senders_busy()) begin
      core_cycles(1);
    end
    core_cycles(400);
    lost_cycles = 0;
    worst_gap = 0;
    measured_blocks = 0;
    period_worst = 0;
    measure_rate = 1'b1;
    copy_hold = 1'b0;
    while (!rate_over) begin
      core_cycles(1);
    end
    measure_rate = 1'b0;

    $display("INFO %s: %0d blocks with fragments waiting, at most %0d cycles from one copy_start to the next, %0d cycles lost between fragments",
             name, measured_blocks, period_worst, lost_cycles);
    if (measured_blocks < MIN_BLOCKS) begin
      $display("FAIL %s: %0d blocks measured with fragments waiting, expected at least %0d", name, measured_blocks, MIN_BLOCKS);
      errors++;
    end
    if (period_worst > BLOCK_BUDGET) begin
      $display("FAIL %s: a block took %0d cycles, expected at most %0d", name, period_worst, BLOCK_BUDGET);
      errors++;
    end
    if (lost_cycles != 0) begin
      $display("FAIL %s: %0d cycles without rd_en between fragments, up to %0d in a row, expected 0",
               name, lost_cycles, worst_gap);
      errors++;
    end

    // Drain, with the last block closed by fill
    for (int port = 0; port < PORTS; port++) begin
      sending[port] = 1'b0;
    end
    deadline = cycle + 20000;
    while (cycle < deadline) begin
      core_cycles(100);
      if (!words_left() && !staged_valid && !wr_en) begin
        break;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (sent[port].words_left() != 0) begin
        $display("FAIL %s: port %0d has %0d words never delivered, expected 0", name, port, sent[port].words_left());
        errors++;
      end
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    copies = 0;
    delivered = 0;
    copy_hold = 1'b1;
    copy_start = 1'b0;
    copy_seq = 12'd0;
    copy_slot = 6'd0;
    measure_rate = 1'b0;
    rate_over = 1'b0;
    length = 1;
    for (int port = 0; port < PORTS; port++) begin
      sending[port] = 1'b0;
      busy[port] = 1'b0;
      tag_next[port] = 0;
      sent[port] = new();
      frame[port] = 1'b0;
      data[port] = 4'h0;
      port_enable[port] = 1'b0;
    end
    rst_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_bridge_fe_n = 1'b0;
    rst_bridge_core_n = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      fork
        automatic int index = port;
        sender(index);
      join_none
    end
    #100000;

    backlog(1, 1);
    backlog(1, PORTS);
    backlog(2, 1);
    backlog(2, PORTS);
    backlog(63, 1);
    backlog(63, PORTS);

    $display("INFO %0d fragments delivered", delivered);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(64'd3000000000);
    $display("FAIL timeout");
    $display("TEST FAIL (timeout)");
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Port receiver connected by name, so that one without frag_next_ready
// (release 1.1) also builds and shows its lost cycles
// ----------------------------------------------------------------------------

module port_rx_shell #(
  parameter logic [2:0] PORT_INDEX = 3'd0
) (
  input  logic        clk_fe,
  input  logic        clk_xoff,
  input  logic        clk_core,
  input  logic        scan_en,
  input  logic        rst_fe_n,
  input  logic        rst_bridge_fe_n,
  input  logic        rst_bridge_core_n,
  input  logic [3:0]  data,
  input  logic        frame,
  output logic        xoff,
  input  logic        port_enable,
  input  logic [7:0]  xoff_on,
  input  logic [7:0]  xoff_off,
  input  logic        snapshot_load_fe,
  output logic [15:0] accepted_count,
  output logic [15:0] discarded_count,
  output logic        frag_ready,
  output logic [6:0]  frag_words,
  output logic        frag_next_ready,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [15:0] rd_data
);

  lorca_port_rx #(
    .PORT_INDEX (PORT_INDEX)
  ) u_port (.*);

endmodule
