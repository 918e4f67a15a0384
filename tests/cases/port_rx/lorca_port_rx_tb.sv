// ----------------------------------------------------------------------------
// lorca_port_rx_tb.sv    Port receiver unit testbench
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module lorca_port_rx_tb;

  localparam logic [2:0] PORT_INDEX = 3'd5;
  localparam int         FE_HALF    = 12500;
  localparam int         CORE_HALF  = 3571;

  // Fragment kinds
  localparam int KIND_GOOD   = 0;
  localparam int KIND_CRC    = 1;
  localparam int KIND_SHORT  = 2;
  localparam int KIND_LONG   = 3;
  localparam int KIND_ZERO   = 4;

  // Expected outcome
  localparam int MUST_ACCEPT = 0;
  localparam int MUST_DROP   = 1;
  localparam int MAY_ACCEPT  = 2;

  class fragment;
    int          outcome;
    logic [15:0] words [$];
  endclass

  logic        clk_fe;
  logic        clk_core;
  logic        rst_fe_n;
  logic        rst_bridge_fe_n;
  logic        rst_bridge_core_n;
  logic [3:0]  data;
  logic        frame;
  logic        xoff;
  logic        port_enable;
  logic [7:0]  xoff_on;
  logic [7:0]  xoff_off;
  logic        snapshot_load_fe;
  logic [15:0] accepted_count;
  logic [15:0] discarded_count;
  logic        frag_ready;
  logic [6:0]  frag_words;
  logic        frag_next_ready;
  logic        rd_en;
  logic        rd_valid;
  logic [15:0] rd_data;

  fragment     expected [$];
  int          errors;
  int          sent_enabled;
  int          received;
  int          received_since_reset;
  int          accepted_before_reset;

  // Sender and reader controls
  logic        xoff_sample;
  int          fill_peak;
  bit          sender_done;
  bit          obey_xoff;
  int          sender_gap_max;
  int          reader_gap_percent;
  bit          reader_hold;
  bit          reader_busy;
  bit          measure_switch;
  int          switch_worst;
  int          switch_count;
  longint      core_cycle;
  longint      last_strobe_cycle;
  bit          switch_pending;
  int          preloaded_left;
  int          next_ready_count;
  int          next_ready_due;

  // Checker state
  logic        frag_ready_seen;
  logic        first_strobe_last;
  logic        ready_last;
  logic        next_ready_last;
  logic [6:0]  words_last;
  logic [8:0]  outputs_early;
  logic [1:0]  strobe_pipe;
  int          checker_words_left;
  int          announced [$];
  logic [15:0] collected [$];
  int          collect_words;

  lorca_port_rx #(
    .PORT_INDEX (PORT_INDEX)
  ) dut (
    .clk_fe            (clk_fe),
    .clk_xoff          (clk_fe),
    .clk_core          (clk_core),
    .scan_en           (1'b0),
    .rst_fe_n          (rst_fe_n),
    .rst_bridge_fe_n   (rst_bridge_fe_n),
    .rst_bridge_core_n (rst_bridge_core_n),
    .data              (data),
    .frame             (frame),
    .xoff              (xoff),
    .port_enable       (port_enable),
    .xoff_on           (xoff_on),
    .xoff_off          (xoff_off),
    .snapshot_load_fe  (snapshot_load_fe),
    .accepted_count    (accepted_count),
    .discarded_count   (discarded_count),
    .frag_ready        (frag_ready),
    .frag_words        (frag_words),
    .frag_next_ready   (frag_next_ready),
    .rd_en             (rd_en),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data)
  );

  // ---------------------------------------------------------------------------
  // Clocks with a random phase
  // ---------------------------------------------------------------------------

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
    core_cycle <= core_cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Reference CRC-16
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] crc16(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] state;
    state = crc;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      state = (state[15] ^ word[bit_index]) ? {state[14:0], 1'b0} ^ 16'h1021 : {state[14:0], 1'b0};
    end
    return state;
  endfunction

  // ---------------------------------------------------------------------------
  // Sender
  // ---------------------------------------------------------------------------

  always @(posedge clk_fe) begin
    xoff_sample <= xoff;
    if (int'(dut.fill) > fill_peak) begin
      fill_peak = int'(dut.fill);
    end
  end

  task automatic fe_cycles(input int count);
    repeat (count) @(posedge clk_fe);
    #1000;
  endtask

  task automatic send_fragment(input int kind, input int length_field, input bit counted);
    logic [15:0] words [$];
    logic [15:0] crc;
    logic [15:0] header;
    fragment     entry;
    int          nibbles;
    int          total;

    header = {3'($urandom), 7'($urandom), 6'(length_field)};
    words.push_back(header);
    for (int index = 0; index < length_field; index++) begin
      words.push_back(16'($urandom));
    end
    crc = 16'hffff;
    foreach (words[index]) begin
      crc = crc16(crc, words[index]);
    end
    if (kind == KIND_CRC) begin
      crc = crc ^ (16'h0001 << $urandom_range(15));
    end
    words.push_back(crc);

    total = 4 * words.size();
    nibbles = total;
    if (kind == KIND_SHORT) begin
      nibbles = $urandom_range(total - 1, 1);
    end else if (kind == KIND_LONG) begin
      nibbles = total + $urandom_range(6, 1);
    end

    // Wait for a sample that shows XOFF low
    if (obey_xoff) begin
      while (xoff_sample) begin
        fe_cycles(1);
      end
    end

    if (counted) begin
      entry = new();
      entry.words = words[0:words.size() - 2];
      entry.words[0][15:13] = PORT_INDEX;
      if (kind != KIND_GOOD) begin
        entry.outcome = MUST_DROP;
      end else if (obey_xoff) begin
        entry.outcome = MUST_ACCEPT;
      end else begin
        entry.outcome = MAY_ACCEPT;
      end
      expected.push_back(entry);
      sent_enabled++;
    end

    for (int index = 0; index < nibbles; index++) begin
      frame = 1'b1;
      if (index < total) begin
        data = words[index / 4][15 - 4 * (index % 4) -: 4];
      end else begin
        data = 4'($urandom);
      end
      fe_cycles(1);
    end
    frame = 1'b0;
    data = 4'($urandom);
    fe_cycles($urandom_range(sender_gap_max, 1));
  endtask

  task automatic send_random(input int count);
    int dice;
    int kind;
    int length_field;
    for (int index = 0; index < count; index++) begin
      dice = $urandom_range(99);
      if (dice < 62) begin
        kind = KIND_GOOD;
      end else if (dice < 72) begin
        kind = KIND_CRC;
      end else if (dice < 82) begin
        kind = KIND_SHORT;
      end else if (dice < 92) begin
        kind = KIND_LONG;
      end else begin
        kind = KIND_ZERO;
      end
      length_field = (kind == KIND_ZERO) ? 0 : $urandom_range(63, 1);
      if ($urandom_range(3) == 0) begin
        length_field = (kind == KIND_ZERO) ? 0 : $urandom_range(3, 1);
      end
      send_fragment(kind, length_field, 1'b1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reader, standing in for the framer
  // ---------------------------------------------------------------------------

  // Decisions are taken on the values sampled at a core edge and driven
  // just after it, as a registered framer would
  initial begin
    int words_left;
    rd_en = 1'b0;
    reader_busy = 1'b0;
    words_left = 0;
    forever begin
      @(posedge clk_core);
      #500;
      rd_en = 1'b0;
      if (!rst_bridge_core_n) begin
        words_left = 0;
        reader_busy = 1'b0;
      end else if (words_left > 0) begin
        if ($urandom_range(99) >= reader_gap_percent) begin
          rd_en = 1'b1;
          words_left--;
          if (words_left == 0) begin
            last_strobe_cycle = core_cycle;
            switch_pending = 1'b1;
          end
        end
      end else if (frag_ready_seen && !reader_hold && ($urandom_range(99) >= reader_gap_percent)) begin
        rd_en = 1'b1;
        words_left = frag_words - 1;
        reader_busy = 1'b1;
      end
      if (words_left == 0 && !rd_en) begin
        reader_busy = 1'b0;
      end
    end
  end

  always @(posedge clk_core) begin
    frag_ready_seen <= frag_ready;
  end

  // Interface checks
  always @(posedge clk_core) begin
    first_strobe_last <= rd_en && (checker_words_left == 0);
    strobe_pipe <= {strobe_pipe[0], rd_en};
    ready_last <= frag_ready;
    next_ready_last <= frag_next_ready;
    words_last <= frag_words;
    if (!rst_bridge_core_n) begin
      checker_words_left <= 0;
      strobe_pipe <= 2'b00;
      ready_last <= 1'b0;
      next_ready_last <= 1'b0;
      announced.delete();
      if (frag_ready || frag_next_ready || (frag_words != 7'd0)) begin
        $display("FAIL bridge reset leaves frag_ready %0b, frag_next_ready %0b, frag_words %0d",
                 frag_ready, frag_next_ready, frag_words);
        errors++;
      end
    end else begin
      if (rd_valid !== strobe_pipe[1]) begin
        $display("FAIL rd_valid %0b two cycles after rd_en %0b", rd_valid, strobe_pipe[1]);
        errors++;
      end

      // Fragment hand-over
      if (frag_next_ready && !frag_ready) begin
        $display("FAIL frag_next_ready high without frag_ready");
        errors++;
      end
      if (first_strobe_last) begin
        if (frag_ready !== next_ready_last) begin
          $display("FAIL frag_ready %0b in the cycle after the first rd_en, frag_next_ready was %0b",
                   frag_ready, next_ready_last);
          errors++;
        end
      end else begin
        if (ready_last && !frag_ready) begin
          $display("FAIL frag_ready fell without a first rd_en");
          errors++;
        end
        if (ready_last && (frag_words != words_last)) begin
          $display("FAIL frag_words changed from %0d to %0d without a first rd_en", words_last, frag_words);
          errors++;
        end
        if (next_ready_last && !frag_next_ready) begin
          $display("FAIL frag_next_ready fell without a first rd_en");
          errors++;
        end
      end

      if (measure_switch && switch_pending && frag_ready) begin
        if (core_cycle - last_strobe_cycle > switch_worst) begin
          switch_worst = int'(core_cycle - last_strobe_cycle);
        end
        switch_count++;
        switch_pending = 1'b0;
      end
      if (rd_en) begin
        if (checker_words_left == 0) begin
          if (!frag_ready) begin
            $display("FAIL first rd_en without frag_ready");
            errors++;
          end
          announced.push_back(int'(frag_words));
          checker_words_left <= frag_words - 1;
          if (measure_switch) begin
            preloaded_left--;
            if (preloaded_left >= 4) begin
              next_ready_due++;
              if (frag_next_ready) begin
                next_ready_count++;
              end else begin
                $display("FAIL frag_next_ready low at a first rd_en with %0d whole fragments behind", preloaded_left);
                errors++;
              end
            end
          end
        end else begin
          checker_words_left <= checker_words_left - 1;
        end
      end
    end
  end

  // The reader drives rd_en 500 ps after the edge, so any change between
  // 400 ps and the falling edge comes from rd_en within the cycle.
  always @(posedge clk_core) begin
    #400;
    outputs_early = {frag_ready, frag_next_ready, frag_words};
    @(negedge clk_core);
    if (rst_bridge_core_n && ({frag_ready, frag_next_ready, frag_words} !== outputs_early)) begin
      $display("FAIL frag_ready, frag_next_ready or frag_words follow rd_en within the cycle");
      errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  function automatic bit same_words(input fragment entry);
    if (entry.words.size() != collected.size()) begin
      return 1'b0;
    end
    foreach (collected[index]) begin
      if (collected[index] !== entry.words[index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic match_fragment();
    fragment entry;
    bit      matched;
    matched = 1'b0;
    while (!matched && (expected.size() > 0)) begin
      entry = expected.pop_front();
      if (entry.outcome == MUST_DROP) begin
        continue;
      end
      if (same_words(entry)) begin
        matched = 1'b1;
      end else if (entry.outcome == MUST_ACCEPT) begin
        $display("FAIL fragment with header %h does not match the expected header %h", collected[0], entry.words[0]);
        errors++;
        matched = 1'b1;
      end
    end
    if (!matched) begin
      $display("FAIL unexpected fragment with header %h", collected[0]);
      errors++;
    end
  endtask

  always @(posedge clk_core) begin
    if (!rst_bridge_core_n) begin
      collected.delete();
      collect_words = 0;
    end else if (rd_valid) begin
      if (collected.size() == 0) begin
        collect_words = rd_data[5:0] + 1;
        if (rd_data[15:13] != PORT_INDEX) begin
          $display("FAIL header %h carries port %0d", rd_data, rd_data[15:13]);
          errors++;
        end
        if ((announced.size() == 0) || (collect_words != announced[0])) begin
          $display("FAIL frag_words does not match a header of length %0d", rd_data[5:0]);
          errors++;
        end
        if (announced.size() > 0) begin
          void'(announced.pop_front());
        end
      end
      collected.push_back(rd_data);
      if (collected.size() == collect_words) begin
        match_fragment();
        received++;
        received_since_reset++;
        collected.delete();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gated banks, front-end side
  // ---------------------------------------------------------------------------

  localparam int RX_IDLE   = 0;
  localparam int RX_ACTIVE = 1;
  localparam int RX_SKIP   = 2;

  // Every gated bank is checked on every edge of its clock. A write is
  // needed where D differs from Q and the traffic does not let the bank
  // hold. On this side the traffic is read from a model of the receiver
  // that follows the pins one clk_fe cycle late, as the receiver does. A
  // word is judged in the cycle after its last nibble, and a fragment ends
  // at its CRC word, at a header of length 0, at a word without room in
  // the buffer or when the frame falls.
  int          rx_state;
  logic        pin_frame;
  logic [3:0]  pin_data;
  logic [1:0]  rx_nibble;
  logic [11:0] rx_high;
  logic [15:0] rx_word;
  logic        rx_word_due;
  logic        rx_header_due;
  logic [5:0]  rx_left;
  logic [15:0] rx_crc;
  logic        header_now;
  logic        payload_now;
  logic        crc_now;
  logic        rx_done;
  logic        rx_accept;
  logic        rx_discard;
  logic        word_load;
  logic        crc_load;
  logic        rx_store;
  logic [8:0]  rx_stored;
  logic [8:0]  rx_commit;

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] value);
    logic [8:0] result;
    result[8] = value[8];
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  assign header_now  = rx_word_due && rx_header_due;
  assign payload_now = rx_word_due && !rx_header_due && (rx_left != 6'd0);
  assign crc_now     = rx_word_due && !rx_header_due && (rx_left == 6'd0);
  assign rx_done     = (rx_state == RX_ACTIVE)
                       && (crc_now || !pin_frame || (header_now && (rx_word[5:0] == 6'd0))
                           || ((header_now || payload_now) && dut.fill[8]));
  assign rx_accept   = rx_done && crc_now && !pin_frame && (rx_crc == rx_word);
  assign rx_discard  = rx_done && !rx_accept;
  assign word_load   = (rx_state == RX_ACTIVE) && !rx_done && (rx_nibble == 2'd3);
  assign crc_load    = ((rx_state == RX_IDLE) && pin_frame && port_enable)
                       || ((rx_state == RX_ACTIVE) && !rx_done && (header_now || payload_now));
  assign rx_store    = (rx_state == RX_ACTIVE) && !rx_done && (header_now || payload_now);

  always @(posedge clk_fe or negedge rst_bridge_fe_n) begin
    if (!rst_bridge_fe_n) begin
      rx_state <= RX_SKIP;
      pin_frame <= 1'b1;
      pin_data <= 4'h0;
      rx_nibble <= 2'd0;
      rx_high <= 12'h000;
      rx_word <= 16'h0000;
      rx_word_due <= 1'b0;
      rx_header_due <= 1'b0;
      rx_left <= 6'd0;
      rx_crc <= 16'hffff;
    end else begin
      pin_frame <= frame;
      pin_data <= data;
      rx_word_due <= 1'b0;
      case (rx_state)
        RX_IDLE: begin
          if (pin_frame) begin
            rx_state <= port_enable ? RX_ACTIVE : RX_SKIP;
            rx_high <= {8'h00, pin_data};
            rx_nibble <= 2'd1;
            rx_header_due <= 1'b1;
            rx_crc <= 16'hffff;
          end
        end
        RX_ACTIVE: begin
          if (rx_done) begin
            rx_state <= pin_frame ? RX_SKIP : RX_IDLE;
          end else begin
            rx_high <= {rx_high[7:0], pin_data};
            rx_nibble <= rx_nibble + 2'd1;
            if (rx_nibble == 2'd3) begin
              rx_word <= {rx_high, pin_data};
              rx_word_due <= 1'b1;
            end
            if (header_now || payload_now) begin
              rx_crc <= crc16(rx_crc, rx_word);
            end
          end
          if (header_now) begin
            rx_header_due <= 1'b0;
            rx_left <= rx_word[5:0];
          end
          if (payload_now) begin
            rx_left <= rx_left - 6'd1;
          end
        end
        default: begin
          if (!pin_frame) begin
            rx_state <= RX_IDLE;
          end
        end
      endcase
    end
  end

  // Words stored for the open fragment, and the commit point they move
  // when it is accepted
  always @(posedge clk_fe or negedge rst_bridge_fe_n) begin
    if (!rst_bridge_fe_n) begin
      rx_stored <= 9'd0;
      rx_commit <= 9'd0;
    end else begin
      if (rx_state != RX_ACTIVE) begin
        rx_stored <= 9'd0;
      end else if (rx_store) begin
        rx_stored <= rx_stored + 9'd1;
      end
      if (rx_accept) begin
        rx_commit <= rx_commit + rx_stored;
      end
    end
  end

  gate_write_check #(
    .NAME  ("u_cg_word"),
    .WIDTH (16)
  ) u_check_word (
    .clk       (clk_fe),
    .gated_clk (dut.clk_word),
    .active    (rst_bridge_fe_n),
    .may_hold  (!word_load),
    .d         ({dut.assembly, dut.data_capture}),
    .q         (dut.word)
  );

  gate_write_check #(
    .NAME  ("u_cg_crc"),
    .WIDTH (16)
  ) u_check_crc (
    .clk       (clk_fe),
    .gated_clk (dut.clk_crc),
    .active    (rst_bridge_fe_n),
    .may_hold  (!crc_load),
    .d         ((dut.frame_state == 2'd1) ? crc16(dut.crc, dut.word) : 16'hffff),
    .q         (dut.crc)
  );

  // Words are stored as they complete, and a discard takes the write
  // pointer back to the commit point
  gate_write_check #(
    .NAME  ("u_cg_write_pointer"),
    .WIDTH (9)
  ) u_check_write_pointer (
    .clk       (clk_fe),
    .gated_clk (dut.clk_write_pointer),
    .active    (rst_bridge_fe_n),
    .may_hold  (!(rx_store || rx_discard)),
    .d         (dut.fragment_discard ? dut.commit_pointer : dut.write_pointer + 9'd1),
    .q         (dut.write_pointer)
  );

  // The published point steps once a cycle until it meets the commit
  // point that the model's accepted fragments give
  gate_write_check #(
    .NAME  ("u_cg_publish_pointer"),
    .WIDTH (9)
  ) u_check_publish_pointer (
    .clk       (clk_fe),
    .gated_clk (dut.clk_publish_pointer),
    .active    (rst_bridge_fe_n),
    .may_hold  (dut.publish_pointer == rx_commit),
    .d         (dut.publish_pointer + 9'd1),
    .q         (dut.publish_pointer)
  );

  // The Gray copies and the decoded release pointer were written in every
  // cycle, so any change of their D needs the gate
  gate_write_check #(
    .NAME  ("u_cg_publish_gray"),
    .WIDTH (9)
  ) u_check_publish_gray (
    .clk       (clk_fe),
    .gated_clk (dut.clk_publish_gray),
    .active    (rst_bridge_fe_n),
    .may_hold  (1'b0),
    .d         (to_gray(dut.publish_pointer)),
    .q         (dut.publish_gray)
  );

  gate_write_check #(
    .NAME  ("u_cg_release_pointer_fe"),
    .WIDTH (9)
  ) u_check_release_pointer_fe (
    .clk       (clk_fe),
    .gated_clk (dut.clk_release_pointer_fe),
    .active    (rst_bridge_fe_n),
    .may_hold  (1'b0),
    .d         (from_gray(dut.release_gray_fe)),
    .q         (dut.release_pointer_fe)
  );

  // The commit point and the accepted count share a gate, each with its
  // own reset
  gate_write_check #(
    .NAME  ("u_cg_accepted.commit_pointer"),
    .WIDTH (9)
  ) u_check_commit (
    .clk       (clk_fe),
    .gated_clk (dut.clk_accepted),
    .active    (rst_bridge_fe_n),
    .may_hold  (!rx_accept),
    .d         (dut.write_pointer),
    .q         (dut.commit_pointer)
  );

  gate_write_check #(
    .NAME  ("u_cg_accepted.accepted_total"),
    .WIDTH (16)
  ) u_check_accepted (
    .clk       (clk_fe),
    .gated_clk (dut.clk_accepted),
    .active    (rst_fe_n && rst_bridge_fe_n),
    .may_hold  (!rx_accept),
    .d         (dut.accepted_total + 16'd1),
    .q         (dut.accepted_total)
  );

  gate_write_check #(
    .NAME  ("u_cg_discarded"),
    .WIDTH (16)
  ) u_check_discarded (
    .clk       (clk_fe),
    .gated_clk (dut.clk_discarded),
    .active    (rst_fe_n && rst_bridge_fe_n),
    .may_hold  (!rx_discard),
    .d         (dut.discarded_total + 16'd1),
    .q         (dut.discarded_total)
  );

  gate_write_check #(
    .NAME  ("u_cg_snapshot"),
    .WIDTH (32)
  ) u_check_snapshot (
    .clk       (clk_fe),
    .gated_clk (dut.clk_snapshot),
    .active    (rst_fe_n),
    .may_hold  (!snapshot_load_fe),
    .d         ({dut.accepted_total, dut.discarded_total}),
    .q         ({accepted_count, discarded_count})
  );

  // ---------------------------------------------------------------------------
  // Gated banks, core side
  // ---------------------------------------------------------------------------

  // A read that is not a payload strobe fetches a header, which comes back
  // two cycles later and joins the queue behind the headers that stay. A
  // first strobe moves every held header up one place.
  logic        first_read;
  logic [1:0]  header_reads;
  logic        header_back;
  int          queue_count;

  assign first_read  = rd_en && (checker_words_left == 0);
  assign header_back = header_reads[1];

  always @(posedge clk_core or negedge rst_bridge_core_n) begin
    if (!rst_bridge_core_n) begin
      header_reads <= 2'b00;
      queue_count <= 0;
    end else begin
      header_reads <= {header_reads[0], dut.buffer_read && !(rd_en && (checker_words_left != 0))};
      queue_count <= queue_count - int'(first_read) + int'(header_back);
    end
  end

  function automatic bit place_due(input int place);
    return (first_read && (place + 1 < queue_count)) || (header_back && (place == queue_count - int'(first_read)));
  endfunction

  gate_write_check #(
    .NAME  ("u_cg_header_stored"),
    .WIDTH (23)
  ) u_check_header_stored (
    .clk       (clk_core),
    .gated_clk (dut.clk_header_stored),
    .active    (rst_bridge_core_n),
    .may_hold  (!place_due(0)),
    .d         ((dut.first_strobe && !dut.return_into[1])
                ? {dut.header_next, {1'b0, dut.header_next[5:0]} + 7'd1}
                : {dut.buffer_data, dut.return_words}),
    .q         ({dut.header_stored, frag_words})
  );

  gate_write_check #(
    .NAME  ("u_cg_header_next"),
    .WIDTH (16)
  ) u_check_header_next (
    .clk       (clk_core),
    .gated_clk (dut.clk_header_next),
    .active    (rst_bridge_core_n),
    .may_hold  (!place_due(1)),
    .d         ((dut.first_strobe && !dut.return_into[2]) ? dut.header_after : dut.buffer_data),
    .q         (dut.header_next)
  );

  gate_write_check #(
    .NAME  ("u_cg_header_after"),
    .WIDTH (16)
  ) u_check_header_after (
    .clk       (clk_core),
    .gated_clk (dut.clk_header_after),
    .active    (rst_bridge_core_n),
    .may_hold  (!place_due(2)),
    .d         (dut.buffer_data),
    .q         (dut.header_after)
  );

  // The next header address moves past every header as it comes back
  gate_write_check #(
    .NAME  ("u_cg_ahead"),
    .WIDTH (9)
  ) u_check_ahead (
    .clk       (clk_core),
    .gated_clk (dut.clk_ahead),
    .active    (rst_bridge_core_n),
    .may_hold  (!header_back),
    .d         (dut.return_pointer),
    .q         (dut.ahead_pointer)
  );

  // The copy of the head follows it while no fragment is being read
  gate_write_check #(
    .NAME  ("u_cg_header_taken"),
    .WIDTH (16)
  ) u_check_header_taken (
    .clk       (clk_core),
    .gated_clk (dut.clk_header_taken),
    .active    (rst_bridge_core_n),
    .may_hold  (checker_words_left != 0),
    .d         (dut.header_stored),
    .q         (dut.header_taken)
  );

  // Every rd_en reads one word
  gate_write_check #(
    .NAME  ("u_cg_read"),
    .WIDTH (15)
  ) u_check_read (
    .clk       (clk_core),
    .gated_clk (dut.clk_read),
    .active    (rst_bridge_core_n),
    .may_hold  (!rd_en),
    .d         ({dut.read_pointer + 9'd1, dut.read_idle ? dut.header_stored[5:0] : dut.read_remaining - 6'd1}),
    .q         ({dut.read_pointer, dut.read_remaining})
  );

  // The core side takes single forward steps of the published point only
  gate_write_check #(
    .NAME  ("u_cg_published"),
    .WIDTH (9)
  ) u_check_published (
    .clk       (clk_core),
    .gated_clk (dut.clk_published),
    .active    (rst_bridge_core_n),
    .may_hold  (from_gray(dut.publish_gray_core) != dut.published + 9'd1),
    .d         (from_gray(dut.publish_gray_core)),
    .q         (dut.published)
  );

  gate_write_check #(
    .NAME  ("u_cg_release_gray"),
    .WIDTH (9)
  ) u_check_release_gray (
    .clk       (clk_core),
    .gated_clk (dut.clk_release_gray),
    .active    (rst_bridge_core_n),
    .may_hold  (1'b0),
    .d         (to_gray(dut.read_pointer)),
    .q         (dut.release_gray)
  );

  // Bad input, one gate enable held low
  initial begin
    string gate;
    if ($value$plusargs("cut_gate=%s", gate)) begin
      $display("INFO enable of %s forced low", gate);
      case (gate)
        "u_cg_word": force dut.u_cg_word.enable = 1'b0;
        "u_cg_crc": force dut.u_cg_crc.enable = 1'b0;
        "u_cg_accepted": force dut.u_cg_accepted.enable = 1'b0;
        "u_cg_discarded": force dut.u_cg_discarded.enable = 1'b0;
        "u_cg_header_next": force dut.u_cg_header_next.enable = 1'b0;
        "u_cg_header_after": force dut.u_cg_header_after.enable = 1'b0;
        "u_cg_ahead": force dut.u_cg_ahead.enable = 1'b0;
        "u_cg_header_taken": force dut.u_cg_header_taken.enable = 1'b0;
        "u_cg_read": force dut.u_cg_read.enable = 1'b0;
        "u_cg_write_pointer": force dut.u_cg_write_pointer.enable = 1'b0;
        "u_cg_publish_pointer": force dut.u_cg_publish_pointer.enable = 1'b0;
        "u_cg_publish_gray": force dut.u_cg_publish_gray.enable = 1'b0;
        "u_cg_release_pointer_fe": force dut.u_cg_release_pointer_fe.enable = 1'b0;
        "u_cg_published": force dut.u_cg_published.enable = 1'b0;
        "u_cg_release_gray": force dut.u_cg_release_gray.enable = 1'b0;
        "u_cg_snapshot": force dut.u_cg_snapshot.enable = 1'b0;
        "u_cg_header_stored": force dut.u_cg_header_stored.enable = 1'b0;
        default: $fatal(1, "FAIL unknown gate %s", gate);
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic snapshot();
    @(posedge clk_fe);
    #1000;
    snapshot_load_fe = 1'b1;
    fe_cycles(1);
    snapshot_load_fe = 1'b0;
    fe_cycles(1);
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 400) begin
      @(posedge clk_core);
      quiet = (frag_ready || reader_busy || rd_valid) ? 0 : quiet + 1;
    end
  endtask

  task automatic back_to_back(input string step, input int lengths [$]);
    reader_gap_percent = 0;
    reader_hold = 1'b1;
    foreach (lengths[index]) begin
      send_fragment(KIND_GOOD, lengths[index], 1'b1);
    end
    // The reader starts only after every fragment is published, so
    // preloaded_left counts the whole fragments beyond the one being read.
    fe_cycles(200);
    switch_pending = 1'b0;
    switch_worst = 0;
    switch_count = 0;
    next_ready_count = 0;
    next_ready_due = 0;
    preloaded_left = lengths.size();
    measure_switch = 1'b1;
    reader_hold = 1'b0;
    drain();
    measure_switch = 1'b0;
    check_leftover(step);
    $display("INFO %s: frag_ready rose at most %0d cycles after the last rd_en (%0d switches)",
             step, switch_worst, switch_count);
    $display("INFO %s: frag_next_ready high at %0d of %0d first rd_en with four or more fragments behind",
             step, next_ready_count, next_ready_due);
    if (switch_worst > 2) begin
      $display("FAIL frag_ready came back %0d cycles after the last rd_en", switch_worst);
      errors++;
    end
  endtask

  task automatic check_counts(input string step);
    int accepted_expected;
    int discarded_expected;
    snapshot();
    accepted_expected = accepted_before_reset + received_since_reset;
    discarded_expected = sent_enabled - accepted_expected;
    if ((accepted_count != 16'(accepted_expected)) || (discarded_count != 16'(discarded_expected))) begin
      $display("FAIL %s: counters %0d accepted, %0d discarded, expected %0d and %0d",
               step, accepted_count, discarded_count, accepted_expected, discarded_expected);
      errors++;
    end else begin
      $display("INFO %s: %0d accepted, %0d discarded", step, accepted_count, discarded_count);
    end
  endtask

  task automatic check_leftover(input string step);
    foreach (expected[index]) begin
      if (expected[index].outcome == MUST_ACCEPT) begin
        $display("FAIL %s: fragment with header %h never arrived", step, expected[index].words[0]);
        errors++;
      end
    end
    expected.delete();
  endtask

  initial begin
    int lengths [$];
    errors = 0;
    sent_enabled = 0;
    received = 0;
    received_since_reset = 0;
    accepted_before_reset = 0;
    core_cycle = 0;
    switch_worst = 0;
    switch_count = 0;
    measure_switch = 1'b0;
    switch_pending = 1'b0;
    data = 4'h0;
    frame = 1'b0;
    port_enable = 1'b1;
    xoff_on = 8'd128;
    xoff_off = 8'd96;
    snapshot_load_fe = 1'b0;
    obey_xoff = 1'b1;
    sender_gap_max = 4;
    reader_gap_percent = 20;
    reader_hold = 1'b0;
    rst_fe_n = 1'b0;
    rst_bridge_fe_n = 1'b0;
    rst_bridge_core_n = 1'b0;
    #200000;
    rst_fe_n = 1'b1;
    rst_bridge_fe_n = 1'b1;
    rst_bridge_core_n = 1'b1;
    fe_cycles(4);

    if (!xoff) begin
      $display("INFO xoff low after reset");
    end

    // Random traffic, reader with gaps
    send_random(500);
    drain();
    check_leftover("random traffic");
    check_counts("random traffic");

    // Reader holds until XOFF stops the sender, at the highest XOFF_ON
    xoff_on = 8'd192;
    xoff_off = 8'd96;
    fill_peak = 0;
    for (int round = 0; round < 6; round++) begin
      reader_hold = 1'b1;
      sender_done = 1'b0;
      fork
        begin
          send_random(60);
          sender_done = 1'b1;
        end
        begin
          wait (xoff || sender_done);
          fe_cycles(400);
          reader_hold = 1'b0;
        end
      join
      drain();
    end
    check_leftover("xoff rounds");
    check_counts("xoff rounds");
    $display("INFO xoff rounds: fill level peaked at %0d words", fill_peak);
    if (xoff) begin
      $display("FAIL xoff high with an empty buffer");
      errors++;
    end

    // Back-to-back reads of a full buffer
    lengths.delete();
    for (int index = 0; index < 30; index++) begin
      lengths.push_back($urandom_range(6, 1));
    end
    back_to_back("back to back", lengths);

    // Two long fragments among short ones, kept below XOFF_ON
    lengths.delete();
    for (int index = 0; index < 10; index++) begin
      lengths.push_back(((index % 5) == 0) ? $urandom_range(63, 32) : $urandom_range(6, 1));
    end
    back_to_back("back to back, long", lengths);

    // Sender ignores XOFF while the reader holds, so the buffer overflows
    reader_gap_percent = 10;
    reader_hold = 1'b1;
    obey_xoff = 1'b0;
    sender_gap_max = 2;
    for (int index = 0; index < 30; index++) begin
      send_fragment(KIND_GOOD, $urandom_range(63, 20), 1'b1);
    end
    reader_hold = 1'b0;
    obey_xoff = 1'b1;
    sender_gap_max = 4;
    drain();
    send_random(40);
    drain();
    check_leftover("overflow");
    check_counts("overflow");

    // Disabled port: frames ignored and XOFF high
    port_enable = 1'b0;
    fe_cycles(3);
    if (!xoff) begin
      $display("FAIL xoff low while the port is disabled");
      errors++;
    end
    obey_xoff = 1'b0;
    for (int index = 0; index < 5; index++) begin
      send_fragment(KIND_GOOD, $urandom_range(63, 1), 1'b0);
    end
    obey_xoff = 1'b1;
    port_enable = 1'b1;
    fe_cycles(3);

    // A fragment in progress when the port is disabled is still judged
    fork
      send_fragment(KIND_GOOD, 40, 1'b1);
      begin
        fe_cycles(20);
        port_enable = 1'b0;
      end
    join
    port_enable = 1'b1;
    fe_cycles(3);
    drain();
    check_leftover("disable");
    check_counts("disable");

    // Bridge reset with words in the buffer, counters kept
    reader_hold = 1'b1;
    for (int index = 0; index < 4; index++) begin
      send_fragment(KIND_GOOD, $urandom_range(30, 1), 1'b1);
    end
    fe_cycles(100);
    snapshot();
    accepted_before_reset = accepted_count;
    received_since_reset = 0;
    rst_bridge_fe_n = 1'b0;
    #3000;
    rst_bridge_core_n = 1'b0;
    fe_cycles(10);
    if (!xoff) begin
      $display("FAIL xoff low during the bridge reset");
      errors++;
    end
    rst_bridge_core_n = 1'b1;
    fe_cycles(1);
    rst_bridge_fe_n = 1'b1;
    expected.delete();
    reader_hold = 1'b0;
    fe_cycles(20);
    if (frag_ready || frag_next_ready) begin
      $display("FAIL frag_ready or frag_next_ready after the bridge reset");
      errors++;
    end
    send_random(60);
    drain();
    check_leftover("bridge reset");
    check_counts("bridge reset");

    $display("INFO %0d fragments sent while enabled, %0d received", sent_enabled, received);
    errors += gate_write_check_pkg::summary();
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(64'd20000000000);
    $display("FAIL timeout: xoff %0b frag_ready %0b reader_busy %0b frame_state %0d ahead_state %0d fill %0d published %0d ahead %0d read %0d",
             xoff, frag_ready, reader_busy, dut.frame_state, dut.ahead_state, dut.fill, dut.published, dut.ahead_pointer, dut.read_pointer);
    $display("TEST FAIL (timeout)");
    $finish;
  end

endmodule
