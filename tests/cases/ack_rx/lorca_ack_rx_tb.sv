// ----------------------------------------------------------------------------
// lorca_ack_rx_tb.sv    Ack receiver testbench, 40 and 140 MHz clocks
// ----------------------------------------------------------------------------

module lorca_ack_rx_tb;

  import lorca_crc_pkg::*;

  localparam int FE_HALF = 12500;
  localparam int CORE_HALF = 3571;
  localparam int RESET_WINDOW = 250000;
  localparam int IN_FLIGHT_WINDOW = 50000;

  logic        clk_fe;
  logic        clk_core;
  logic        rst_chip_fe_n;
  logic        rst_fe_n;
  logic        rst_bridge_fe_n;
  logic        rst_bridge_core_n;
  logic [3:0]  ack_data;
  logic        ack_frame;
  logic        ack_valid;
  logic [11:0] ack_seq;
  logic        ack_nack;
  logic        snapshot_load_fe;
  logic [15:0] ack_errors_count;

  lorca_ack_rx dut (
    .clk_fe            (clk_fe),
    .clk_core          (clk_core),
    .scan_en           (1'b0),
    .rst_chip_fe_n     (rst_chip_fe_n),
    .rst_fe_n          (rst_fe_n),
    .rst_bridge_fe_n   (rst_bridge_fe_n),
    .rst_bridge_core_n (rst_bridge_core_n),
    .ack_data          (ack_data),
    .ack_frame         (ack_frame),
    .ack_valid         (ack_valid),
    .ack_seq           (ack_seq),
    .ack_nack          (ack_nack),
    .snapshot_load_fe  (snapshot_load_fe),
    .ack_errors_count  (ack_errors_count)
  );

  int errors = 0;
  int seed;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("FAIL at %0t ps: %s", $time, message);
    end
    errors++;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks with a random phase
  // ---------------------------------------------------------------------------

  int fe_phase;
  int core_phase;

  initial begin
    int seed_state;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_state = seed;
    void'($urandom(seed_state));
    fe_phase = $urandom_range(0, 2 * FE_HALF - 1);
    core_phase = $urandom_range(0, 2 * CORE_HALF - 1);
  end

  initial begin
    clk_fe = 1'b0;
    #1;
    #(fe_phase);
    forever #(FE_HALF) clk_fe = !clk_fe;
  end

  initial begin
    clk_core = 1'b0;
    #1;
    #(core_phase);
    forever #(CORE_HALF) clk_core = !clk_core;
  end

  // ---------------------------------------------------------------------------
  // Expected words and the core-side checker
  // ---------------------------------------------------------------------------

  // Bit 13 marks a word near a reset that may be taken or dropped
  logic [13:0] expected [$];
  int          expected_errors = 0;
  int          delivered = 0;
  time         run_word_end [logic [12:0]];
  time         set_time;
  time         clear_time;
  string       reset_name;

  always @(posedge clk_core) begin
    logic [13:0] head;
    if (ack_valid) begin
      delivered++;
      while (expected.size() > 0 && expected[0][13] && expected[0][12:0] !== {ack_seq, ack_nack}) begin
        void'(expected.pop_front());
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected word %03h nack %b", ack_seq, ack_nack));
      end else begin
        head = expected.pop_front();
        if ({ack_seq, ack_nack} !== head[12:0] && run_word_end.exists(head[12:0]) && run_word_end[head[12:0]] < set_time - IN_FLIGHT_WINDOW) begin
          fail($sformatf("word %03h nack %b dropped, last nibble sampled %0d ps before the write that set %s",
                         head[12:1], head[0], set_time - run_word_end[head[12:0]], reset_name));
        end else if ({ack_seq, ack_nack} !== head[12:0]) begin
          fail($sformatf("word %03h nack %b, expected %03h nack %b", ack_seq, ack_nack, head[12:1], head[0]));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Front-end driver
  // ---------------------------------------------------------------------------

  // Inputs change 2 ns after the clk_fe edge
  task automatic fe_cycle();
    @(posedge clk_fe);
    #2000;
  endtask

  function automatic logic [15:0] make_word(input logic [11:0] seq, input logic nack, input bit corrupt);
    logic [15:0] word;
    word[15:4] = seq;
    word[3] = nack;
    word[2:0] = crc3_ack({seq, nack});
    if (corrupt) begin
      word = word ^ (16'd1 << $urandom_range(0, 15));
    end
    return word;
  endfunction

  // One frame of several words, and an optional cut in the last one
  task automatic send_frame(input int words, input int bad_mask, input int tail_nibbles, input bit expect_kept);
    logic [15:0] word;
    logic [11:0] seq;
    logic        nack;
    for (int index = 0; index < words; index++) begin
      seq = 12'($urandom);
      nack = 1'($urandom);
      word = make_word(seq, nack, bad_mask[index]);
      for (int nibble = 3; nibble >= 0; nibble--) begin
        ack_frame = 1'b1;
        ack_data = word[4*nibble +: 4];
        fe_cycle();
      end
      if (expect_kept) begin
        if (bad_mask[index]) begin
          expected_errors++;
        end else begin
          expected.push_back({1'b0, seq, nack});
        end
      end
    end
    if (tail_nibbles > 0) begin
      for (int nibble = 0; nibble < tail_nibbles; nibble++) begin
        ack_frame = 1'b1;
        ack_data = 4'($urandom);
        fe_cycle();
      end
      if (expect_kept) begin
        expected_errors++;
      end
    end
    ack_frame = 1'b0;
    ack_data = 4'($urandom);
    fe_cycle();
  endtask

  task automatic idle_fe(input int cycles);
    ack_frame = 1'b0;
    for (int index = 0; index < cycles; index++) begin
      fe_cycle();
    end
  endtask

  // Wait until every word has come out, then compare the error count
  task automatic check_drained(input string step);
    int missing = 0;
    idle_fe(12);
    foreach (expected[index]) begin
      if (!expected[index][13]) begin
        missing++;
      end
    end
    if (missing != 0) begin
      fail($sformatf("%s: %0d words not delivered", step, missing));
    end
    expected.delete();
    snapshot_load_fe = 1'b1;
    fe_cycle();
    snapshot_load_fe = 1'b0;
    fe_cycle();
    if (int'(ack_errors_count) != expected_errors) begin
      fail($sformatf("%s: ACK_ERRORS %0d, expected %0d", step, ack_errors_count, expected_errors));
      expected_errors = int'(ack_errors_count);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // rst_n asserts every reset at once
  task automatic chip_reset_assert();
    rst_chip_fe_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_bridge_fe_n = 1'b0;
    rst_bridge_core_n = 1'b0;
    expected_errors = 0;
  endtask

  // Release after rst_n rises, in the order and within the delays of the
  // chip's synchronizers. The front-end side of the buffer waits for the
  // core to leave reset, and every side is out within 250 ns.
  task automatic chip_reset_release();
    fork
      begin
        repeat (2) @(posedge clk_fe);
        #1000;
        rst_chip_fe_n = 1'b1;
        rst_fe_n = 1'b1;
      end
      begin
        repeat (7) @(posedge clk_core);
        #1000;
        rst_bridge_core_n = 1'b1;
      end
      begin
        repeat (5) @(posedge clk_core);
        repeat (4) @(posedge clk_fe);
        #1000;
        rst_bridge_fe_n = 1'b1;
      end
    join
  endtask

  task automatic chip_reset();
    chip_reset_assert();
    #100000;
    chip_reset_release();
    idle_fe(4);
  endtask

  // CONTROL writes that set and clear CORE_RESET or FE_RESET, taking
  // effect at set_time and clear_time, with the domain delays of the chip
  task automatic register_reset(input bit fe_bit);
    #(set_time - $time);
    fork
      begin
        repeat (fe_bit ? 2 : 7) @(posedge clk_core);
        #1000;
        rst_bridge_core_n = 1'b0;
      end
      begin
        if (!fe_bit) begin
          repeat (7) @(posedge clk_core);
        end
        repeat (2) @(posedge clk_fe);
        #1000;
        rst_bridge_fe_n = 1'b0;
        if (fe_bit) begin
          rst_fe_n = 1'b0;
          expected_errors = 0;
        end
      end
    join

    #(clear_time - $time);
    fork
      begin
        repeat (fe_bit ? 4 : 9) @(posedge clk_core);
        #1000;
        rst_bridge_core_n = 1'b1;
      end
      begin
        if (!fe_bit) begin
          repeat (7) @(posedge clk_core);
        end
        repeat (4) @(posedge clk_fe);
        #1000;
        rst_bridge_fe_n = 1'b1;
        rst_fe_n = 1'b1;
      end
    join
  endtask

  // The core side falls first and leaves first, as in a core or front-end reset
  task automatic bridge_reset();
    @(posedge clk_core);
    #1000;
    rst_bridge_core_n = 1'b0;
    idle_fe(2);
    @(posedge clk_fe);
    #1000;
    rst_bridge_fe_n = 1'b0;
    idle_fe(40);
    @(posedge clk_core);
    #1000;
    rst_bridge_core_n = 1'b1;
    idle_fe(3);
    @(posedge clk_fe);
    #1000;
    rst_bridge_fe_n = 1'b1;
    idle_fe(4);
  endtask

  // One side alone, with the pointers away from zero. Words sent while the
  // core side is in reset must be dropped without a count.
  task automatic single_reset(input bit core_side, input int fe_cycles, input bit words_during);
    @(posedge clk_fe);
    #($urandom_range(0, 2 * FE_HALF - 1));
    if (core_side) begin
      rst_bridge_core_n = 1'b0;
    end else begin
      rst_bridge_fe_n = 1'b0;
    end
    if (words_during) begin
      idle_fe(1);
      send_frame(3, 32'b010, 1, 0);
    end else begin
      #(2 * fe_cycles * FE_HALF);
    end
    if (core_side) begin
      @(posedge clk_core);
      #1000;
      rst_bridge_core_n = 1'b1;
    end else begin
      @(posedge clk_fe);
      #1000;
      rst_bridge_fe_n = 1'b1;
    end
    idle_fe(6);
  endtask

  // ---------------------------------------------------------------------------
  // Runs of words through a reset
  // ---------------------------------------------------------------------------

  logic [11:0] run_seq;

  // One good or corrupt word with the next sequence number, frame high.
  // Returns the clk_fe edge that samples its last nibble.
  task automatic send_run_word(input bit corrupt, output logic [12:0] value, output time sample);
    logic [15:0] word;
    value = {run_seq, 1'($urandom)};
    run_seq++;
    word = make_word(value[12:1], value[0], corrupt);
    for (int nibble = 3; nibble >= 0; nibble--) begin
      ack_frame = 1'b1;
      ack_data = word[4*nibble +: 4];
      fe_cycle();
    end
    sample = $time - 2000;
    run_word_end[value] = sample;
  endtask

  // Words that end while the bit is set must be dropped and not counted,
  // and words that end before the set or 250 ns or more after the clear
  // must be taken. Either outcome is allowed within 250 ns of each write.
  // The frame stays high throughout, and corrupt words are sent only where
  // a drop is certain.
  task automatic reset_run(input bit fe_bit);
    int          hold;
    int          word_time;
    int          dropped;
    int          taken;
    logic [12:0] value;
    time         sample;
    time         last_end;
    bit          corrupt;

    hold = $urandom_range(1000000, 2000000);
    word_time = 8 * FE_HALF;
    dropped = 0;
    taken = 0;
    set_time = $time + $urandom_range(16, 40) * FE_HALF + $urandom_range(0, 2 * FE_HALF - 1);
    clear_time = set_time + hold;
    reset_name = fe_bit ? "FE_RESET" : "CORE_RESET";
    run_word_end.delete();
    fork
      begin
        while ($time < clear_time + RESET_WINDOW + 4 * word_time) begin
          last_end = $time + word_time;
          corrupt = last_end >= set_time + RESET_WINDOW + 2 * FE_HALF
                    && last_end < clear_time - 2 * FE_HALF && $urandom_range(0, 2) == 0;
          send_run_word(corrupt, value, sample);
          if (sample < set_time - IN_FLIGHT_WINDOW) begin
            expected.push_back({1'b0, value});
            taken++;
          end else if (sample < set_time + RESET_WINDOW) begin
            expected.push_back({1'b1, value});
          end else if (sample < clear_time) begin
            dropped++;
          end else if (sample < clear_time + RESET_WINDOW) begin
            expected.push_back({1'b1, value});
          end else begin
            expected.push_back({1'b0, value});
            taken++;
          end
        end
        ack_frame = 1'b0;
        fe_cycle();
      end
      register_reset(fe_bit);
    join
    if (dropped < 6 || taken < 5) begin
      fail($sformatf("reset run with %0d words dropped and %0d taken", dropped, taken));
    end
  endtask

  // rst_n falls inside the first word and the frame stays high until at
  // least 250 ns after its release. Every word up to the first low sample
  // must be dropped and not counted, and every word after it taken.
  task automatic chip_reset_run(input int words_after);
    logic [12:0] value;
    time         sample;
    time         release_time;
    bit          released;
    int          extra;

    released = 1'b0;
    extra = $urandom_range(0, 800000);
    fork
      begin
        while (!released || $time < release_time + RESET_WINDOW + extra) begin
          send_run_word($urandom_range(0, 3) == 0, value, sample);
        end
        ack_frame = 1'b0;
        ack_data = 4'($urandom);
        fe_cycle();
        for (int index = 0; index < words_after; index++) begin
          send_run_word(index % 4 == 2, value, sample);
          if (index % 4 == 2) begin
            expected_errors++;
          end else begin
            expected.push_back({1'b0, value});
          end
        end
        ack_frame = 1'b0;
        fe_cycle();
      end
      begin
        #($urandom_range(0, 6 * FE_HALF));
        chip_reset_assert();
        #($urandom_range(100000, 300000));
        release_time = $time;
        released = 1'b1;
        chip_reset_release();
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Gated banks
  // ---------------------------------------------------------------------------

  // Every gated bank is checked on every edge. A write is needed where D
  // differs from Q and the traffic does not let the bank hold. The ack
  // words are taken from the pins here. After rst_n the frame counts only
  // once ack_frame has been low, and a word is its four nibbles, the most
  // significant first.
  logic        pin_aligned;
  logic        pin_frame;
  logic [3:0]  pin_data;
  logic [1:0]  pin_nibble;
  logic [11:0] pin_high;
  logic [15:0] pin_word;
  logic        word_ends;
  logic        word_good;
  logic        frame_cut;
  logic [2:0]  entry_place;
  logic        writer_ran;

  always @(posedge clk_fe or negedge rst_chip_fe_n) begin
    if (!rst_chip_fe_n) begin
      pin_aligned <= 1'b0;
      pin_frame <= 1'b0;
      pin_data <= 4'h0;
      pin_nibble <= 2'd0;
      pin_high <= 12'h000;
    end else begin
      pin_aligned <= pin_aligned || !ack_frame;
      pin_frame <= ack_frame && pin_aligned;
      pin_data <= ack_data;
      pin_nibble <= pin_frame ? pin_nibble + 2'd1 : 2'd0;
      if (pin_frame) begin
        pin_high <= {pin_high[7:0], pin_data};
      end
    end
  end

  assign pin_word = {pin_high, pin_data};
  assign word_ends = pin_frame && (pin_nibble == 2'd3);
  assign word_good = crc3_ack(pin_word[15:3]) == pin_word[2:0];
  assign frame_cut = !pin_frame && (pin_nibble != 2'd0);

  // Good words fill the entries in turn from entry 0, which the write side
  // returns to while the core side is in reset
  always @(posedge clk_fe or negedge rst_bridge_fe_n) begin
    if (!rst_bridge_fe_n) begin
      entry_place <= 3'd0;
    end else if (!dut.reader_running) begin
      entry_place <= 3'd0;
    end else if (word_ends && word_good) begin
      entry_place <= entry_place + 3'd1;
    end
  end

  gate_write_check #(
    .NAME  ("u_cg_word_high"),
    .WIDTH (12)
  ) u_check_word_high (
    .clk       (clk_fe),
    .gated_clk (dut.clk_word_high),
    .active    (rst_chip_fe_n),
    .may_hold  (!pin_frame),
    .d         ({dut.word_high[7:0], dut.data_capture}),
    .q         (dut.word_high)
  );

  gate_write_check #(
    .NAME  ("u_cg_write"),
    .WIDTH (8)
  ) u_check_write (
    .clk       (clk_fe),
    .gated_clk (dut.clk_write),
    .active    (rst_bridge_fe_n),
    .may_hold  (dut.reader_running && !(word_ends && word_good)),
    .d         (dut.reader_running ? {dut.write_pointer_next, dut.write_pointer_next ^ (dut.write_pointer_next >> 1)} : 8'h00),
    .q         ({dut.write_pointer, dut.write_gray})
  );

  for (genvar index = 0; index < 8; index++) begin : g_entry_check
    gate_write_check #(
      .NAME  ("g_entry.u_cg_entry"),
      .INDEX (index),
      .WIDTH (13)
    ) u_check (
      .clk       (clk_fe),
      .gated_clk (dut.g_entry[index].u_cg_entry.clk_out),
      .active    (rst_bridge_fe_n),
      .may_hold  (!(dut.reader_running && word_ends && word_good && (entry_place == 3'(index)))),
      .d         (pin_word[15:3]),
      .q         (dut.entry[index])
    );
  end

  // Every ack_valid takes one word from the buffer, and the read pointer
  // returns to zero while the front-end side is in reset. Both are read
  // after the edge.
  always @(posedge clk_core) begin
    writer_ran <= dut.writer_running;
  end

  gate_write_check #(
    .NAME       ("u_cg_read"),
    .WIDTH      (8),
    .HOLD_AFTER (1'b1)
  ) u_check_read (
    .clk       (clk_core),
    .gated_clk (dut.clk_read),
    .active    (rst_bridge_core_n),
    .may_hold  (writer_ran && !ack_valid),
    .d         (dut.writer_running ? {dut.read_pointer_next, dut.read_pointer_next ^ (dut.read_pointer_next >> 1)} : 8'h00),
    .q         ({dut.read_pointer, dut.read_gray})
  );

  gate_write_check #(
    .NAME       ("u_cg_ack_out"),
    .WIDTH      (13),
    .HOLD_AFTER (1'b1)
  ) u_check_ack_out (
    .clk       (clk_core),
    .gated_clk (dut.clk_ack_out),
    .active    (rst_bridge_core_n),
    .may_hold  (!ack_valid),
    .d         (dut.entry[dut.read_pointer[2:0]]),
    .q         ({ack_seq, ack_nack})
  );

  // A bad word and a frame that ends inside a word count while the core
  // side runs
  gate_write_check #(
    .NAME  ("u_cg_errors"),
    .WIDTH (16)
  ) u_check_errors (
    .clk       (clk_fe),
    .gated_clk (dut.clk_errors),
    .active    (rst_fe_n),
    .may_hold  (!(dut.reader_running && ((word_ends && !word_good) || frame_cut))),
    .d         (dut.ack_errors_total + 16'd1),
    .q         (dut.ack_errors_total)
  );

  gate_write_check #(
    .NAME  ("u_cg_snapshot"),
    .WIDTH (16)
  ) u_check_snapshot (
    .clk       (clk_fe),
    .gated_clk (dut.clk_snapshot),
    .active    (rst_fe_n),
    .may_hold  (!snapshot_load_fe),
    .d         (dut.ack_errors_total),
    .q         (ack_errors_count)
  );

  // Bad input, one gate enable held low
  initial begin
    string gate;
    if ($value$plusargs("cut_gate=%s", gate)) begin
      $display("INFO enable of %s forced low", gate);
      case (gate)
        "u_cg_entry_3": force dut.g_entry[3].u_cg_entry.enable = 1'b0;
        "u_cg_read": force dut.u_cg_read.enable = 1'b0;
        "u_cg_ack_out": force dut.u_cg_ack_out.enable = 1'b0;
        "u_cg_errors": force dut.u_cg_errors.enable = 1'b0;
        "u_cg_snapshot": force dut.u_cg_snapshot.enable = 1'b0;
        "u_cg_word_high": force dut.u_cg_word_high.enable = 1'b0;
        "u_cg_write": force dut.u_cg_write.enable = 1'b0;
        default: $fatal(1, "FAIL unknown gate %s", gate);
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int words;
    int bad_mask;
    int tail;
    ack_frame = 1'b0;
    ack_data = 4'd0;
    snapshot_load_fe = 1'b0;
    #2;
    chip_reset();

    // Single good words
    for (int index = 0; index < 20; index++) begin
      send_frame(1, 0, 0, 1);
      idle_fe($urandom_range(0, 3));
    end
    check_drained("single words");

    // Back-to-back words in long frames
    for (int index = 0; index < 10; index++) begin
      send_frame($urandom_range(2, 8), 0, 0, 1);
    end
    check_drained("back-to-back words");

    // CRC errors, alone and inside frames
    for (int index = 0; index < 10; index++) begin
      send_frame(1, 1, 0, 1);
      send_frame(4, 32'b0110, 0, 1);
    end
    check_drained("CRC errors");

    // Frames that end inside a word
    for (int tail_nibbles = 1; tail_nibbles <= 3; tail_nibbles++) begin
      send_frame(0, 0, tail_nibbles, 1);
      send_frame(2, 0, tail_nibbles, 1);
    end
    check_drained("short frames");

    // Random mix
    for (int index = 0; index < 300; index++) begin
      words = $urandom_range(0, 5);
      bad_mask = ($urandom_range(0, 3) == 0) ? int'($urandom) : 0;
      tail = ($urandom_range(0, 5) == 0) ? $urandom_range(1, 3) : 0;
      if (words == 0 && tail == 0) begin
        tail = 2;
      end
      send_frame(words, bad_mask, tail, 1);
      idle_fe($urandom_range(0, 2));
    end
    check_drained("random mix");

    // Bridge reset as the chip applies it
    bridge_reset();
    check_drained("after bridge reset");
    send_frame(3, 0, 0, 1);
    check_drained("words after bridge reset");

    // One side alone, which must neither replay nor invent words
    for (int index = 0; index < 8; index++) begin
      send_frame($urandom_range(1, 5), 0, 0, 1);
      check_drained("words before a single-side reset");
      single_reset(index % 2 == 0, 2, 0);
      check_drained("single-side reset");
    end
    single_reset(1, 0, 1);
    check_drained("words during a core-side reset");
    send_frame(4, 0, 0, 1);
    check_drained("words after single-side resets");

    // Back-to-back words through CORE_RESET and FE_RESET
    run_seq = 12'($urandom);
    for (int index = 0; index < 8; index++) begin
      reset_run(index % 2);
      check_drained({"run through ", reset_name});
    end

    // Chip reset inside a run
    for (int index = 0; index < 4; index++) begin
      chip_reset_run(8);
      check_drained("run through a chip reset");
    end
    send_frame(3, 0, 0, 1);
    check_drained("words after a chip reset in a run");

    if (delivered < 100) begin
      fail($sformatf("only %0d words delivered", delivered));
    end
    errors += gate_write_check_pkg::summary();
    if (errors == 0) begin
      $display("PASS lorca_ack_rx_tb seed %0d: %0d words delivered, %0d errors counted, phases %0d and %0d ps",
               seed, delivered, expected_errors, fe_phase, core_phase);
      $finish;
    end else begin
      $display("FAIL lorca_ack_rx_tb seed %0d: %0d errors", seed, errors);
      $fatal(1);
    end
  end

endmodule
