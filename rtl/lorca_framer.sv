// ----------------------------------------------------------------------------
// lorca_framer.sv    Block framer with staging buffer
// ----------------------------------------------------------------------------

module lorca_framer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        port_reset,
  input  logic [5:0]  frag_ready,
  input  logic [41:0] frag_words,
  input  logic [5:0]  frag_next_ready,
  output logic [5:0]  rd_en,
  input  logic [5:0]  rd_valid,
  input  logic [95:0] rd_data,
  input  logic [15:0] close_idle,
  output logic        staged_valid,
  input  logic        copy_start,
  input  logic [11:0] copy_seq,
  input  logic        copy_restart,
  input  logic [5:0]  copy_slot,
  output logic        wr_en,
  output logic [5:0]  wr_slot,
  output logic [3:0]  wr_word,
  output logic [31:0] wr_data
);

  import lorca_crc_pkg::*;

  localparam logic [4:0] BLOCK_HALFWORDS = 5'd28;
  localparam logic [4:0] FIRST_NONE      = 5'd31;

  // Bits of crc ^ word that feed one bit of the updated CRC
  function automatic logic [31:0] crc32_row(input logic [4:0] row);
    logic [31:0] column;
    logic [31:0] mask;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      column = crc32_word(32'h00000001 << bit_index, 32'h00000000);
      mask[bit_index] = column[row];
    end
    return mask;
  endfunction

  // Arbiter
  logic [5:0]   first_ports;
  logic [5:0]   requests;
  logic [7:0]   rotated;
  logic [2:0]   zero_count;
  logic         no_request;
  logic [2:0]   winner;
  logic [2:0]   rotate_amount;
  logic         candidate_valid;
  logic [5:0]   candidate_port;
  logic [2:0]   candidate_amount;
  logic [6:0]   candidate_words;

  // Reads
  logic         room;
  logic         strobe_next;
  logic         select;
  logic         strobe_first;
  logic         strobe_last;
  logic [5:0]   current_port;
  logic [5:0]   remaining;
  logic [4:0]   requested;
  logic [5:0]   return_port_1;
  logic         return_first_1;
  logic         return_last_1;
  logic [5:0]   return_port_2;
  logic         return_first_2;
  logic         return_last_2;
  logic [15:0]  return_data;
  logic [15:0]  halfword;
  logic         halfword_valid;
  logic         halfword_first;
  logic         halfword_last;
  logic         reading;
  logic         fragment_open;
  logic         cut_now;

  // Staging block
  logic [15:0]  staging [BLOCK_HALFWORDS];
  logic         staging_write;
  logic [27:0]  staging_enable;
  logic [27:0]  clk_staging;
  logic [4:0]   fill_index;
  logic [4:0]   first;
  logic         block_cut;
  logic [15:0]  idle_count;
  logic         idle_cycle;
  logic         idle_limit;
  logic         idle_count_enable;
  logic         clk_idle_count;

  // Copy
  logic [4:0]   copy_fill;
  logic         copy_enable;
  logic         clk_copy;
  logic [31:0]  crc;
  logic [31:0]  crc_mixed;
  logic [31:0]  crc_next;
  logic [31:0]  copy_word;
  logic         wr_en_next;
  logic [3:0]   wr_word_next;

  // ---------------------------------------------------------------------------
  // Round-robin arbiter
  // ---------------------------------------------------------------------------

  // The candidate is registered a cycle ahead of its use. A port whose
  // first read is on rd_en now still shows frag_ready for that fragment, so
  // it asks with frag_next_ready instead. A chained fragment can then be
  // chosen in the cycle after that first read, when the port's frag_ready
  // and frag_words already show it.
  assign first_ports = strobe_first ? rd_en : 6'b000000;
  assign requests    = (frag_ready & ~first_ports) | (frag_next_ready & first_ports);

  lorca_rotate #(
    .WIDTH (8)
  ) u_rotate (
    .value   ({2'b00, requests}),
    .amount  (rotate_amount),
    .rotated (rotated)
  );

  lorca_lzd #(
    .WIDTH (8)
  ) u_lzd (
    .value    (rotated),
    .count    (zero_count),
    .all_zero (no_request)
  );

  assign winner = rotate_amount + zero_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_port <= 6'b000000;
      candidate_amount <= 3'd0;
    end else begin
      candidate_valid <= !no_request;
      for (int port = 0; port < 6; port++) begin
        candidate_port[port] <= winner == 3'(port);
      end
      candidate_amount <= (winner == 3'd5) ? 3'd0 : winner + 3'd1;
    end
  end

  always_comb begin
    candidate_words = 7'd0;
    for (int port = 0; port < 6; port++) begin
      candidate_words = candidate_words | (candidate_port[port] ? frag_words[7 * port +: 7] : 7'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Read requests
  // ---------------------------------------------------------------------------

  // requested counts the reads of the open block, including those in flight,
  // so reading stops exactly at 28 halfwords. Reading resumes in the cycle
  // of copy_start, which keeps a block of one-word fragments from a single
  // port within 58 cycles.
  assign room        = (copy_start || (!staged_valid && (requested != BLOCK_HALFWORDS))) && !port_reset;
  assign strobe_next = room && (remaining != 6'd0);
  assign select      = room && (remaining == 6'd0) && candidate_valid && ((candidate_port & frag_ready) != 6'b000000);

  assign reading     = (remaining != 6'd0)
                       || (rd_en != 6'b000000)
                       || (return_port_1 != 6'b000000)
                       || (return_port_2 != 6'b000000)
                       || halfword_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 6'b000000;
      strobe_first <= 1'b0;
      strobe_last <= 1'b0;
      current_port <= 6'b000000;
      remaining <= 6'd0;
      rotate_amount <= 3'd0;
    end else begin
      rd_en <= 6'b000000;
      strobe_first <= 1'b0;
      strobe_last <= 1'b0;

      if (port_reset) begin
        remaining <= 6'd0;
      end else if (strobe_next) begin
        rd_en <= current_port;
        strobe_last <= remaining == 6'd1;
        remaining <= remaining - 6'd1;
      end else if (select) begin
        rd_en <= candidate_port;
        strobe_first <= 1'b1;
        current_port <= candidate_port;
        remaining <= 6'(candidate_words - 7'd1);
        rotate_amount <= candidate_amount;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read returns
  // ---------------------------------------------------------------------------

  always_comb begin
    return_data = 16'h0000;
    for (int port = 0; port < 6; port++) begin
      return_data = return_data | (return_port_2[port] ? rd_data[16 * port +: 16] : 16'h0000);
    end
  end

  // A port reset drops every read in flight, because the port's read side
  // no longer returns them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_port_1 <= 6'b000000;
      return_first_1 <= 1'b0;
      return_last_1 <= 1'b0;
      return_port_2 <= 6'b000000;
      return_first_2 <= 1'b0;
      return_last_2 <= 1'b0;
      halfword <= 16'h0000;
      halfword_valid <= 1'b0;
      halfword_first <= 1'b0;
      halfword_last <= 1'b0;
    end else begin
      return_port_1 <= port_reset ? 6'b000000 : rd_en;
      return_first_1 <= strobe_first;
      return_last_1 <= strobe_last;
      return_port_2 <= port_reset ? 6'b000000 : return_port_1;
      return_first_2 <= return_first_1;
      return_last_2 <= return_last_1;
      halfword <= return_data;
      halfword_valid <= !port_reset && (return_port_2 != 6'b000000);
      halfword_first <= return_first_2;
      halfword_last <= return_last_2;
    end
  end

  // ---------------------------------------------------------------------------
  // Staging block
  // ---------------------------------------------------------------------------

  assign staging_write = halfword_valid && !port_reset;

  // Packing resumes as soon as copy_start has taken the closed block. The
  // first new halfword is written five cycles after copy_start and the copy
  // reads two halfwords per cycle, so the new block never overtakes it.
  for (genvar index = 0; index < BLOCK_HALFWORDS; index++) begin : g_staging
    logic [15:0] stored;

    assign staging_enable[index] = staging_write && (fill_index == 5'(index));

    lorca_clock_gate u_cg_staging (
      .clk_in      (clk),
      .enable      (staging_enable[index]),
      .test_enable (scan_en),
      .clk_out     (clk_staging[index])
    );

    always_ff @(posedge clk_staging[index]) begin
      stored <= halfword;
    end

    assign staging[index] = stored;
  end

  // Idle counter
  assign idle_cycle = !staged_valid
                      && (fill_index != 5'd0)
                      && !reading
                      && (frag_ready == 6'b000000);

  assign idle_limit = idle_count >= close_idle;

  // The counter holds in the cycle that closes the block, so the gate is
  // shut then as well as while the counter rests at zero
  assign idle_count_enable = idle_cycle ? !idle_limit : (idle_count != 16'd0);

  lorca_clock_gate u_cg_idle_count (
    .clk_in      (clk),
    .enable      (idle_count_enable),
    .test_enable (scan_en),
    .clk_out     (clk_idle_count)
  );

  always_ff @(posedge clk_idle_count or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 16'd0;
    end else begin
      idle_count <= idle_cycle ? idle_count + 16'd1 : 16'd0;
    end
  end

  // fragment_open marks a fragment that is partly packed. A port reset cuts
  // that fragment and closes the block with the cut bit, even when the
  // block is still empty because the packed part went out in earlier
  // blocks, so the receiver always learns of the cut. A fragment with
  // nothing packed yet is dropped without a trace and the block stays open.
  assign cut_now = port_reset && fragment_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      fill_index <= 5'd0;
      requested <= 5'd0;
      first <= FIRST_NONE;
      block_cut <= 1'b0;
      fragment_open <= 1'b0;
    end else begin
      if (port_reset) begin
        requested <= fill_index;
      end else if (strobe_next || select) begin
        requested <= requested + 5'd1;
      end

      if (port_reset) begin
        fragment_open <= 1'b0;
      end else if (staging_write) begin
        fragment_open <= !halfword_last;
      end

      if (staging_write) begin
        fill_index <= fill_index + 5'd1;
        if (halfword_first && (first == FIRST_NONE)) begin
          first <= fill_index;
        end
        if (fill_index == BLOCK_HALFWORDS - 5'd1) begin
          staged_valid <= 1'b1;
        end
      end

      if (idle_cycle && idle_limit) begin
        staged_valid <= 1'b1;
      end

      if (cut_now) begin
        block_cut <= 1'b1;
        staged_valid <= 1'b1;
      end

      if (copy_start) begin
        staged_valid <= 1'b0;
        fill_index <= 5'd0;
        requested <= {4'd0, strobe_next || select};
        first <= FIRST_NONE;
        block_cut <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Block copy
  // ---------------------------------------------------------------------------

  always_comb begin
    wr_en_next = wr_en && (wr_word != 4'd15);
    wr_word_next = wr_en ? wr_word + 4'd1 : wr_word;
    if (copy_start) begin
      wr_en_next = 1'b1;
      wr_word_next = 4'd0;
    end
  end

  // Word w + 1 carries halfwords 2w and 2w + 1, zero from the fill point on
  always_comb begin
    copy_word = 32'h00000000;
    for (int word = 0; word < 14; word++) begin
      if (wr_word == 4'(word)) begin
        if (5'(2 * word) < copy_fill) begin
          copy_word[31:16] = staging[2 * word];
        end
        if (5'(2 * word + 1) < copy_fill) begin
          copy_word[15:0] = staging[2 * word + 1];
        end
      end
    end
  end

  // A 32-bit word update equals the zero-data update of crc ^ word. Each
  // bit is written as an XOR reduction over its row, which maps to a
  // balanced tree of 6 levels. The bit-serial form synthesized to 13.
  assign crc_mixed = crc ^ wr_data;

  for (genvar row = 0; row < 32; row++) begin : g_crc_row
    localparam logic [31:0] ROW_MASK = crc32_row(5'(row));

    assign crc_next[row] = ^(crc_mixed & ROW_MASK);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_slot <= 6'd0;
      wr_word <= 4'd0;
      copy_fill <= 5'd0;
    end else begin
      wr_en <= wr_en_next;
      wr_word <= wr_word_next;

      if (copy_start) begin
        wr_slot <= copy_slot;
        copy_fill <= fill_index;
      end
    end
  end

  // Data and CRC registers
  assign copy_enable = copy_start || (wr_en && (wr_word != 4'd15));

  lorca_clock_gate u_cg_copy (
    .clk_in      (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .clk_out     (clk_copy)
  );

  always_ff @(posedge clk_copy or negedge rst_n) begin
    if (!rst_n) begin
      wr_data <= 32'h00000000;
      crc <= 32'hffffffff;
    end else if (copy_start) begin
      wr_data <= {copy_seq, first, copy_restart, block_cut || cut_now, 13'h0000};
      crc <= 32'hffffffff;
    end else begin
      crc <= crc_next;
      wr_data <= (wr_word == 4'd14) ? ~crc_next : copy_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  copy_words_consecutive : assert property (
    @(posedge clk) disable iff (!rst_n)
    !wr_en || (wr_word == 4'd15) || (wr_en_next && (wr_word_next == wr_word + 4'd1))
  );

  copy_starts_staged_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    !copy_start || (staged_valid && !wr_en)
  );

  staging_no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    (requested <= BLOCK_HALFWORDS) && (!staging_write || (!staged_valid && (fill_index < BLOCK_HALFWORDS)))
  );

  returns_match_reads : assert property (
    @(posedge clk) disable iff (!rst_n || port_reset)
    rd_valid == return_port_2
  );

endmodule
