// ----------------------------------------------------------------------------
// lorca_framer_tb.sv    Block framer unit testbench
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module lorca_framer_tb;

  localparam int CORE_HALF    = 3571;
  localparam int PORTS        = 6;
  localparam int FRAGMENTS    = 32768;
  localparam int RING         = 1024;
  localparam int RATE_BLOCKS  = 20;
  localparam int BLOCK_BUDGET = 58;

  logic        clk;
  logic        scan_en;
  logic        rst_n;
  logic        port_reset;
  logic [5:0]  frag_ready;
  logic [41:0] frag_words;
  logic [5:0]  frag_next_ready;
  logic [5:0]  rd_en;
  logic [5:0]  rd_valid;
  logic [95:0] rd_data;
  logic [15:0] close_idle;
  logic        staged_valid;
  logic        copy_start;
  logic [11:0] copy_seq;
  logic        copy_restart;
  logic [5:0]  copy_slot;
  logic        wr_en;
  logic [5:0]  wr_slot;
  logic [3:0]  wr_word;
  logic [31:0] wr_data;

  int          errors;
  longint      cycle;

  // Fragment store
  logic [15:0] store_words [FRAGMENTS][64];
  int          store_size [FRAGMENTS];
  bit          store_may_lose [FRAGMENTS];
  longint      store_announce [FRAGMENTS];
  longint      store_last_strobe [FRAGMENTS];
  int          store_count;

  // Model ports, with one ring of offered and one of started fragments each
  int          offered [PORTS][RING];
  int          offered_head [PORTS];
  int          offered_tail [PORTS];
  int          started [PORTS][RING];
  int          started_head [PORTS];
  int          started_tail [PORTS];
  int          current [PORTS];
  int          strobes_left [PORTS];
  longint      ready_time [PORTS];
  int          serial_next [PORTS];
  logic [15:0] return_word_1 [PORTS];
  logic [15:0] return_word_2 [PORTS];
  logic [5:0]  return_valid_1;
  logic [5:0]  return_valid_2;
  logic [5:0]  first_now;
  bit          generate_enable;
  int          short_percent;
  int          fixed_length;
  int          ready_delay_max;
  int          announce_delay_max;
  longint      announce_last [PORTS];

  // Arbitration history
  logic [5:0]  ready_history_1;
  logic [5:0]  ready_history_2;
  logic [5:0]  next_history_1;
  logic [5:0]  next_history_2;
  logic [5:0]  first_history_1;
  logic [5:0]  first_history_2;
  int          last_served;

  // Controller and replay model
  int          copy_gap_min;
  int          copy_delay_max;
  longint      last_copy;
  longint      copy_cycle;
  int          sequence_next;
  logic [31:0] block [16];
  int          block_words;
  int          block_count;
  int          blocks_cut;
  int          blocks_filled;
  bit          copy_restart_sent;
  logic [11:0] copy_seq_sent;
  logic [5:0]  copy_slot_sent;
  longint      open_cycle;
  logic        staged_last;
  logic        copy_start_last;
  int          build_worst;
  bit          measure_build;
  int          idle_run;

  // Backlog measurement
  bit          measure_rate;
  longint      last_read;
  bit          copy_in_gap;
  int          lost_cycles;
  int          worst_gap;
  longint      measured_copy;
  int          measured_blocks;
  int          period_worst;

  // Decoder
  bit          pending;
  int          pending_left;
  int          pending_size;
  logic [15:0] pending_words [64];
  int          delivered;
  int          lost;
  int          cuts_by_first;

  // Connected by name, so that the testbench also builds against a framer
  // without frag_next_ready (release 1.1), whose lost cycles it shows
  lorca_framer dut (.*);

  initial begin
    clk = 1'b0;
    forever #(CORE_HALF) clk = !clk;
  end

  // ---------------------------------------------------------------------------
  // Reference CRC-32/BZIP2
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] crc32(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] state;
    state = crc;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      state = (state[31] ^ word[bit_index]) ? {state[30:0], 1'b0} ^ 32'h04c11db7 : {state[30:0], 1'b0};
    end
    return state;
  endfunction

  // ---------------------------------------------------------------------------
  // Model ports
  // ---------------------------------------------------------------------------

  task automatic offer_fragment(input int port);
    int id;
    int length;
    id = store_count;
    store_count++;
    if (fixed_length > 0) begin
      length = fixed_length;
    end else begin
      length = ($urandom_range(99) < short_percent) ? $urandom_range(3, 1) : $urandom_range(63, 1);
    end
    store_words[id][0] = {3'(port), 7'(serial_next[port]), 6'(length)};
    for (int index = 1; index <= length; index++) begin
      store_words[id][index] = 16'($urandom);
    end
    store_size[id] = length + 1;
    store_may_lose[id] = 1'b0;
    store_last_strobe[id] = -1;
    store_announce[id] = cycle + $urandom_range(announce_delay_max, 1);
    if (store_announce[id] < announce_last[port]) begin
      store_announce[id] = announce_last[port];
    end
    announce_last[port] = store_announce[id];
    serial_next[port]++;
    offered[port][offered_tail[port] % RING] = id;
    offered_tail[port]++;
  endtask

  // The ports sample rd_en at the edge and answer just after it, as the
  // port receiver does with its registered read data. A fragment is
  // announced (its header held) from store_announce on. After a first
  // rd_en, frag_ready stays high for the next fragment when frag_next_ready
  // showed it, and is otherwise low for one to ready_delay_max cycles.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    first_now = 6'b000000;
    for (int port = 0; port < PORTS; port++) begin
      return_word_2[port] <= return_word_1[port];
      if (port_reset) begin
        if (rd_en[port] && (strobes_left[port] == 0)) begin
          last_served = port;
        end
        strobes_left[port] = 0;
      end else if (rd_en[port]) begin
        if (strobes_left[port] == 0) begin
          if (!frag_ready[port]) begin
            $display("FAIL port %0d read without a ready fragment", port);
            errors++;
          end else begin
            current[port] = offered[port][offered_head[port] % RING];
            offered_head[port]++;
            started[port][started_tail[port] % RING] = current[port];
            started_tail[port]++;
            strobes_left[port] = store_size[current[port]];
            if (!frag_next_ready[port]) begin
              ready_time[port] = cycle + 1 + $urandom_range(ready_delay_max, 1);
            end
            first_now[port] = 1'b1;
          end
        end
        if (strobes_left[port] != 0) begin
          return_word_1[port] <= store_words[current[port]][store_size[current[port]] - strobes_left[port]];
          strobes_left[port]--;
          if (strobes_left[port] == 0) begin
            store_last_strobe[current[port]] = cycle;
          end
        end else begin
          $display("FAIL port %0d read past the end of its fragment", port);
          errors++;
        end
      end
    end
    return_valid_1 <= port_reset ? 6'b000000 : rd_en;
    return_valid_2 <= port_reset ? 6'b000000 : return_valid_1;

    // The framer chooses in the cycle before the first rd_en, from the
    // requests of the cycle before that
    if (rst_n && !port_reset) begin
      for (int port = 0; port < PORTS; port++) begin
        if (first_now[port]) begin
          check_round_robin(port);
        end
      end
    end
    ready_history_1 <= frag_ready;
    ready_history_2 <= ready_history_1;
    next_history_1 <= frag_next_ready;
    next_history_2 <= next_history_1;
    first_history_1 <= first_now;
    first_history_2 <= first_history_1;
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      rd_valid[port] = return_valid_2[port];
      rd_data[16 * port +: 16] = return_valid_2[port] ? return_word_2[port] : 16'hdead;
    end
  end

  // frag_ready, frag_words and frag_next_ready change just after the edge
  always @(posedge clk) begin
    #100;
    for (int port = 0; port < PORTS; port++) begin
      if (port_reset) begin
        offered_head[port] = offered_tail[port];
        ready_time[port] = cycle + 4;
      end else if (generate_enable && (offered_tail[port] - offered_head[port] < 3) && ($urandom_range(3) == 0)) begin
        offer_fragment(port);
      end
      frag_ready[port] = (offered_tail[port] != offered_head[port]) && (cycle >= ready_time[port])
                         && (cycle >= store_announce[offered[port][offered_head[port] % RING]]) && !port_reset;
      frag_words[7 * port +: 7] = frag_ready[port] ? 7'(store_size[offered[port][offered_head[port] % RING]]) : 7'h7f;
      frag_next_ready[port] = frag_ready[port] && (offered_tail[port] - offered_head[port] >= 2)
                              && (cycle >= store_announce[offered[port][(offered_head[port] + 1) % RING]]);
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin order
  // ---------------------------------------------------------------------------

  task automatic check_round_robin(input int port);
    logic [5:0] requests;
    int         expected;
    requests = (ready_history_2 & ~first_history_2) | (next_history_2 & first_history_2);
    expected = -1;
    for (int step = 1; step <= PORTS; step++) begin
      if ((expected < 0) && requests[(last_served + step) % PORTS]) begin
        expected = (last_served + step) % PORTS;
      end
    end
    if (expected != port) begin
      $display("FAIL round robin chose port %0d after port %0d, expected %0d (requests %b)",
               port, last_served, expected, requests);
      errors++;
    end
    last_served = port;
  endtask

  // ---------------------------------------------------------------------------
  // Controller model
  // ---------------------------------------------------------------------------

  initial begin
    copy_start = 1'b0;
    copy_seq = 12'd0;
    copy_restart = 1'b0;
    copy_slot = 6'd0;
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      #100;
      copy_start = 1'b0;
      if (staged_valid && !wr_en && (cycle - last_copy >= copy_gap_min)
          && ($urandom_range(copy_delay_max) == 0)) begin
        copy_start = 1'b1;
        copy_seq = 12'(sequence_next);
        copy_restart = 1'($urandom_range(1));
        copy_slot = 6'(sequence_next % 64);
        sequence_next++;
        last_copy = cycle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Replay buffer model and copy timing
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      if (copy_start) begin
        copy_cycle = cycle;
        copy_seq_sent = copy_seq;
        copy_restart_sent = copy_restart;
        copy_slot_sent = copy_slot;
        block_words = 0;
      end
      if (wr_en) begin
        if ((cycle != copy_cycle + 1 + block_words) || (wr_word != 4'(block_words)) || (wr_slot != copy_slot_sent)) begin
          $display("FAIL replay write of word %0d to slot %0d in cycle %0d after copy_start, expected word %0d",
                   wr_word, wr_slot, cycle - copy_cycle, block_words);
          errors++;
        end
        block[wr_word] = wr_data;
        block_words++;
        if (block_words == 16) begin
          check_block();
        end
      end else if ((block_words != 0) && (block_words != 16)) begin
        $display("FAIL replay writes stopped after %0d words", block_words);
        errors++;
        block_words = 16;
      end
    end
  end

  // Packing of the next block starts at copy_start, so its time is measured
  // from there to the rise of staged_valid
  always @(posedge clk) begin
    staged_last <= staged_valid;
    copy_start_last <= copy_start;
    if (copy_start) begin
      open_cycle <= cycle;
    end
    if (rst_n && copy_start_last && staged_valid) begin
      $display("FAIL staged_valid still high after copy_start");
      errors++;
    end
    if (rst_n && staged_valid && !staged_last) begin
      if (measure_build && (open_cycle != 0) && (cycle - open_cycle > build_worst)) begin
        build_worst = int'(cycle - open_cycle);
      end
      if ((dut.fill_index != 5'd28) && !dut.block_cut && !port_reset && (idle_run < int'(close_idle))) begin
        $display("FAIL block closed with fill after %0d idle cycles", idle_run);
        errors++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Idle close
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n || (frag_ready != 6'b000000) || (rd_en != 6'b000000) || staged_valid) begin
      idle_run <= 0;
    end else begin
      idle_run <= idle_run + 1;
    end
    if (rst_n && !staged_valid && !port_reset && (dut.fill_index != 5'd0) && (idle_run > int'(close_idle) + 8)) begin
      $display("FAIL block with data still open after %0d idle cycles", idle_run);
      errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // Read rate under a backlog
  // ---------------------------------------------------------------------------

  // A pause in the reads is allowed only at a block boundary, which the
  // copy_start inside it marks
  always @(posedge clk) begin
    if (!measure_rate) begin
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
  // Block decoder
  // ---------------------------------------------------------------------------

  // Fragments of one port arrive in the order they were read. A fragment
  // touched by a port reset may be missing.
  task automatic deliver(input int port, input int size, input logic [15:0] words [64]);
    int  id;
    bit  matched;
    bit  same;
    matched = 1'b0;
    while (!matched && (started_head[port] != started_tail[port])) begin
      id = started[port][started_head[port] % RING];
      started_head[port]++;
      same = size == store_size[id];
      for (int index = 0; index < size; index++) begin
        if (words[index] !== store_words[id][index]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        matched = 1'b1;
      end else if (!store_may_lose[id]) begin
        $display("FAIL port %0d fragment %h arrived as %h with %0d words, expected %0d",
                 port, store_words[id][0], words[0], size, store_size[id]);
        errors++;
        matched = 1'b1;
      end else begin
        lost++;
      end
    end
    if (!matched) begin
      $display("FAIL port %0d delivered a fragment never read, header %h", port, words[0]);
      errors++;
    end
    delivered++;
  endtask

  // The receiver side: fragments are taken from the payload by their
  // lengths and may continue into the next block
  task automatic check_block();
    logic [31:0] crc;
    logic [15:0] halfwords [28];
    int          first_field;
    int          first_expected;
    bit          cut;
    int          index;
    int          first_seen;
    int          take;
    bit          block_fill;
    int          items;
    int          item_port [29];
    int          item_size [29];
    bit          item_complete [29];
    logic [15:0] item_words [29][64];

    block_count++;
    crc = 32'hffffffff;
    for (int word = 0; word < 15; word++) begin
      crc = crc32(crc, block[word]);
    end
    if (block[15] != ~crc) begin
      $display("FAIL block %0d CRC %h, expected %h", block_count, block[15], ~crc);
      errors++;
    end
    if ((block[0][31:20] != copy_seq_sent) || (block[0][14] != copy_restart_sent) || (block[0][12:0] != 13'h0000)) begin
      $display("FAIL block header %h for sequence %h restart %0b", block[0], copy_seq_sent, copy_restart_sent);
      errors++;
    end
    first_field = int'(block[0][19:15]);
    cut = block[0][13];
    for (int word = 0; word < 14; word++) begin
      halfwords[2 * word] = block[word + 1][31:16];
      halfwords[2 * word + 1] = block[word + 1][15:0];
    end

    index = 0;
    items = 0;
    first_seen = -1;
    block_fill = 1'b0;

    // A header at 0 while a continuation is due marks a fragment cut after
    // its earlier part went out
    if (pending && (first_field == 0)) begin
      pending = 1'b0;
      cuts_by_first++;
    end
    if (pending) begin
      take = (pending_left < 28) ? pending_left : 28;
      item_port[items] = int'(pending_words[0][15:13]);
      for (int step = 0; step < pending_size; step++) begin
        item_words[items][step] = pending_words[step];
      end
      for (int step = 0; step < take; step++) begin
        item_words[items][pending_size + step] = halfwords[index];
        index++;
      end
      item_size[items] = pending_size + take;
      item_complete[items] = take == pending_left;
      items++;
    end

    while ((index < 28) && !block_fill) begin
      if (halfwords[index] == 16'h0000) begin
        block_fill = 1'b1;
        for (int rest = index; rest < 28; rest++) begin
          if (halfwords[rest] != 16'h0000) begin
            $display("FAIL block %0d has data %h at %0d after fill", block_count, halfwords[rest], rest);
            errors++;
          end
        end
      end else begin
        if (first_seen < 0) begin
          first_seen = index;
        end
        pending_left = int'(halfwords[index][5:0]) + 1;
        take = (pending_left < 28 - index) ? pending_left : 28 - index;
        item_port[items] = int'(halfwords[index][15:13]);
        for (int step = 0; step < take; step++) begin
          item_words[items][step] = halfwords[index];
          index++;
        end
        item_size[items] = take;
        item_complete[items] = take == pending_left;
        items++;
      end
    end

    first_expected = (first_seen < 0) ? 31 : first_seen;
    if (first_field != first_expected) begin
      $display("FAIL block %0d first %0d, the first header is at %0d", block_count, first_field, first_expected);
      errors++;
    end

    // With cut set the last fragment of the block is dropped, whatever its
    // apparent length
    if (cut) begin
      blocks_cut++;
      if (items == 0) begin
        $display("FAIL block %0d has the cut bit and no fragment", block_count);
        errors++;
      end else begin
        items--;
        item_complete[items] = 1'b1;
      end
    end
    if (block_fill) begin
      blocks_filled++;
    end

    pending = 1'b0;
    for (int item = 0; item < items; item++) begin
      if (item_complete[item]) begin
        deliver(item_port[item], item_size[item], item_words[item]);
      end else begin
        pending = 1'b1;
        pending_size = item_size[item];
        pending_left = int'(item_words[item][0][5:0]) + 1 - item_size[item];
        for (int step = 0; step < 64; step++) begin
          pending_words[step] = item_words[item][step];
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Gated banks
  // ---------------------------------------------------------------------------

  // Every gated bank is checked on every edge. A write is needed where D
  // differs from Q and the traffic on the ports does not let the bank hold.
  // Every returned halfword that no port reset drops is packed at the next
  // place of the open block, which is counted here from the ports.
  logic        pack_due;
  logic        pack_now;
  logic [4:0]  pack_place;

  assign pack_now = pack_due && !port_reset;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_due <= 1'b0;
      pack_place <= 5'd0;
    end else begin
      pack_due <= !port_reset && (rd_valid != 6'b000000);
      if (copy_start) begin
        pack_place <= 5'd0;
      end else if (pack_now) begin
        pack_place <= pack_place + 5'd1;
      end
    end
  end

  for (genvar index = 0; index < 28; index++) begin : g_staging_check
    gate_write_check #(
      .NAME  ("g_staging.u_cg_staging"),
      .INDEX (index),
      .WIDTH (16)
    ) u_check (
      .clk       (clk),
      .gated_clk (dut.g_staging[index].u_cg_staging.clk_out),
      .active    (rst_n),
      .may_hold  (!(pack_now && (pack_place == 5'(index)))),
      .d         (dut.halfword),
      .q         (dut.staging[index])
    );
  end

  // The idle count may stop at CLOSE_IDLE, in the cycle that closes the
  // block. Every other count and every clear is needed.
  logic [15:0] idle_count_d;

  assign idle_count_d = dut.idle_cycle ? dut.idle_count + 16'd1 : 16'd0;

  gate_write_check #(
    .NAME  ("u_cg_idle_count"),
    .WIDTH (16)
  ) u_check_idle_count (
    .clk       (clk),
    .gated_clk (dut.clk_idle_count),
    .active    (rst_n),
    .may_hold  ((idle_count_d == dut.idle_count + 16'd1) && (dut.idle_count >= close_idle)),
    .d         (idle_count_d),
    .q         (dut.idle_count)
  );

  // The block header is loaded at copy_start and every cycle of the copy
  // after it presents a new word, the CRC word last
  logic [63:0] copy_d;

  always_comb begin
    if (copy_start) begin
      copy_d = {copy_seq, dut.first, copy_restart, dut.block_cut || dut.cut_now, 13'h0000, 32'hffffffff};
    end else begin
      copy_d = {(wr_word == 4'd14) ? ~dut.crc_next : dut.copy_word, dut.crc_next};
    end
  end

  gate_write_check #(
    .NAME  ("u_cg_copy"),
    .WIDTH (64)
  ) u_check_copy (
    .clk       (clk),
    .gated_clk (dut.clk_copy),
    .active    (rst_n),
    .may_hold  (!(copy_start || (wr_en && (wr_word != 4'd15)))),
    .d         (copy_d),
    .q         ({wr_data, dut.crc})
  );

  // Bad input, one gate enable held low
  initial begin
    string gate;
    if ($value$plusargs("cut_gate=%s", gate)) begin
      $display("INFO enable of %s forced low", gate);
      case (gate)
        "u_cg_staging_5": force dut.g_staging[5].u_cg_staging.enable = 1'b0;
        "u_cg_idle_count": force dut.u_cg_idle_count.enable = 1'b0;
        "u_cg_copy": force dut.u_cg_copy.enable = 1'b0;
        default: $fatal(1, "FAIL unknown gate %s", gate);
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #200;
  endtask

  task automatic pulse_port_reset(input int length);
    int id;
    @(posedge clk);
    #200;
    port_reset = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = started_head[port]; index != started_tail[port]; index++) begin
        id = started[port][index % RING];
        if ((store_last_strobe[id] < 0) || (cycle - store_last_strobe[id] < 6)) begin
          store_may_lose[id] = 1'b1;
        end
      end
    end
    cycles(length);
    port_reset = 1'b0;
  endtask

  function automatic bit ports_empty();
    for (int port = 0; port < PORTS; port++) begin
      if (offered_head[port] != offered_tail[port]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic quiesce();
    generate_enable = 1'b0;
    while ((frag_ready != 6'b000000) || !ports_empty()) begin
      cycles(1);
    end
    while (staged_valid || wr_en || (dut.fill_index != 5'd0) || (dut.remaining != 6'd0)) begin
      cycles(1);
    end
    cycles(40);
  endtask

  // Fragments of one length wait on one port or on all six, and the
  // controller copies each block as soon as it is staged
  task automatic backlog(input int length, input int ports_used);
    string name;
    int    first_port;
    int    per_port;
    int    copies;
    name = $sformatf("%0d-word fragments from %0s", length, (ports_used == 1) ? "one port" : "six ports");
    first_port = (ports_used == 1) ? $urandom_range(PORTS - 1) : 0;
    per_port = (RATE_BLOCKS + 6) * 28 / (length + 1) / ports_used + 2;
    fixed_length = length;
    ready_delay_max = 1;
    announce_delay_max = 1;
    copy_delay_max = 0;
    copy_gap_min = 17;
    for (int index = 0; index < per_port; index++) begin
      for (int port = first_port; port < first_port + ports_used; port++) begin
        offer_fragment(port);
      end
    end

    copies = sequence_next;
    while (sequence_next < copies + 2) begin
      cycles(1);
    end
    lost_cycles = 0;
    worst_gap = 0;
    measured_blocks = 0;
    period_worst = 0;
    measure_rate = 1'b1;
    while (measured_blocks < RATE_BLOCKS) begin
      cycles(1);
    end
    measure_rate = 1'b0;

    $display("INFO %s: %0d blocks, at most %0d cycles from one copy_start to the next, %0d cycles lost between fragments",
             name, measured_blocks, period_worst, lost_cycles);
    if (period_worst > BLOCK_BUDGET) begin
      $display("FAIL %s: a block took %0d cycles, expected at most %0d", name, period_worst, BLOCK_BUDGET);
      errors++;
    end
    if (lost_cycles != 0) begin
      $display("FAIL %s: %0d cycles without rd_en between fragments, up to %0d in a row, expected 0",
               name, lost_cycles, worst_gap);
      errors++;
    end
    quiesce();
    check_leftover(name);
    fixed_length = 0;
    ready_delay_max = 4;
    announce_delay_max = 8;
  endtask

  task automatic check_leftover(input string step);
    int id;
    for (int port = 0; port < PORTS; port++) begin
      while (started_head[port] != started_tail[port]) begin
        id = started[port][started_head[port] % RING];
        if (!store_may_lose[id]) begin
          $display("FAIL %s: port %0d fragment %h never arrived", step, port, store_words[id][0]);
          errors++;
        end else begin
          lost++;
        end
        started_head[port]++;
      end
    end
    if (pending) begin
      $display("FAIL %s: a fragment is left open at the end", step);
      errors++;
    end
    $display("INFO %s: %0d blocks, %0d with fill, %0d cut, %0d cut ends shown by first, %0d fragments delivered, %0d lost to resets",
             step, block_count, blocks_filled, blocks_cut, cuts_by_first, delivered, lost);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    store_count = 0;
    delivered = 0;
    lost = 0;
    cuts_by_first = 0;
    block_count = 0;
    blocks_cut = 0;
    blocks_filled = 0;
    block_words = 16;
    pending = 1'b0;
    last_served = 5;
    sequence_next = 0;
    last_copy = 0;
    open_cycle = 0;
    build_worst = 0;
    measure_build = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      offered_head[port] = 0;
      offered_tail[port] = 0;
      started_head[port] = 0;
      started_tail[port] = 0;
      strobes_left[port] = 0;
      ready_time[port] = 0;
      announce_last[port] = 0;
      serial_next[port] = 0;
      current[port] = 0;
    end
    scan_en = 1'b0;
    rst_n = 1'b0;
    port_reset = 1'b0;
    frag_ready = 6'b000000;
    frag_next_ready = 6'b000000;
    frag_words = 42'h0;
    close_idle = 16'd24;
    generate_enable = 1'b0;
    short_percent = 30;
    fixed_length = 0;
    ready_delay_max = 4;
    announce_delay_max = 8;
    measure_rate = 1'b0;
    copy_gap_min = 17;
    copy_delay_max = 3;
    #50000;
    rst_n = 1'b1;
    cycles(5);

    // Saturated ports, the controller copies at once
    copy_delay_max = 0;
    generate_enable = 1'b1;
    cycles(200);
    measure_build = 1'b1;
    cycles(4000);
    measure_build = 1'b0;
    quiesce();
    check_leftover("saturated");
    $display("INFO saturated: staged_valid at most %0d cycles after copy_start", build_worst);
    if (build_worst > 34) begin
      $display("FAIL a block took %0d cycles to pack after copy_start", build_worst);
      errors++;
    end

    // Short fragments only, so most blocks hold many fragment starts
    short_percent = 100;
    copy_delay_max = 20;
    generate_enable = 1'b1;
    cycles(3000);
    quiesce();
    check_leftover("short fragments");

    // Sparse traffic, blocks closed with fill
    short_percent = 60;
    close_idle = 16'd40;
    for (int round = 0; round < 80; round++) begin
      offer_fragment($urandom_range(PORTS - 1));
      if ($urandom_range(3) == 0) begin
        offer_fragment($urandom_range(PORTS - 1));
      end
      cycles($urandom_range(200, 10));
    end
    quiesce();
    check_leftover("sparse");
    short_percent = 30;

    // Port resets at random points
    copy_delay_max = 40;
    for (int round = 0; round < 60; round++) begin
      generate_enable = 1'b1;
      cycles($urandom_range(300, 5));
      pulse_port_reset($urandom_range(6, 1));
    end
    quiesce();
    check_leftover("port resets");

    // Port reset while a fragment waits for a staged block
    copy_delay_max = 0;
    copy_gap_min = 400;
    for (int round = 0; round < 20; round++) begin
      generate_enable = 1'b1;
      while (!staged_valid || (dut.remaining == 6'd0)) begin
        cycles(1);
      end
      cycles($urandom_range(5));
      generate_enable = 1'b0;
      pulse_port_reset(3);
    end
    copy_gap_min = 17;
    quiesce();
    check_leftover("reset while staged");

    // Backlogs of the shortest, a short and the longest fragments
    backlog(1, 1);
    backlog(1, PORTS);
    backlog(2, 1);
    backlog(2, PORTS);
    backlog(63, 1);
    backlog(63, PORTS);

    errors += gate_write_check_pkg::summary();
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(64'd2000000000);
    $display("FAIL timeout");
    $display("TEST FAIL (timeout)");
    $finish;
  end

endmodule
