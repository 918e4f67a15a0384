// ----------------------------------------------------------------------------
// lorca_link_tx.sv    Link transmitter, block reads and gearbox
// ----------------------------------------------------------------------------

module lorca_link_tx (
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  output logic        next_req,
  input  logic        next_valid,
  input  logic        next_new,
  input  logic [5:0]  next_slot,
  output logic        block_start,
  input  logic        start_accept,
  input  logic        quiet_time,
  output logic        rd_en,
  output logic [5:0]  rd_slot,
  output logic [3:0]  rd_word,
  input  logic [31:0] rd_data,
  output logic [15:0] link_data,
  output logic        link_frame
);

  logic       link_toggle;
  logic       toggle_sample;
  logic       toggle_previous;
  logic       link_edge_next;

  logic       start;
  logic       busy;
  logic [5:0] block_cycle;

  logic       read_in_flight;
  logic       first_in_flight;
  logic [3:0] send_valid_group;
  logic [3:0] send_high_group;
  logic       send_first;

  // ---------------------------------------------------------------------------
  // Link phase
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_toggle <= 1'b0;
    end else begin
      link_toggle <= !link_toggle;
    end
  end

  // The sample changes on the core edges between link edges, so a change
  // seen in this cycle means the coming core edge is also a link edge
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      toggle_sample <= 1'b0;
      toggle_previous <= 1'b0;
    end else begin
      toggle_sample <= link_toggle;
      toggle_previous <= toggle_sample;
    end
  end

  assign link_edge_next = toggle_sample != toggle_previous;

  // ---------------------------------------------------------------------------
  // Block sequence
  // ---------------------------------------------------------------------------

  // block_cycle counts from the first read of the block (0) and reads fall
  // on multiples of 4. The last read is at 60 and the block frees the
  // sequencer after 61, in time for the next block to follow back to back.
  assign block_start = next_valid && !busy;
  assign start       = block_start && start_accept;

  // Request over block_cycle 56 to 61 and while idle
  assign next_req = !busy || ((block_cycle[5:3] == 3'b111) && (block_cycle[2:1] != 2'b11));

  // The first read is placed so that its data reaches the replay buffer's
  // read flops on a core edge between link edges. block_cycle starts at 63,
  // or, when the coming edge is not a link edge, at 0 for a resend and at 62
  // for a new block. A new block is never read in the cycle after its start,
  // because the framer writes word 0 of that slot in that cycle.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      block_cycle <= 6'd0;
      rd_en <= 1'b0;
      rd_slot <= 6'd0;
    end else if (start) begin
      busy <= 1'b1;
      rd_slot <= next_slot;
      if (link_edge_next) begin
        block_cycle <= 6'd63;
        rd_en <= 1'b0;
      end else if (next_new) begin
        block_cycle <= 6'd62;
        rd_en <= 1'b0;
      end else begin
        block_cycle <= 6'd0;
        rd_en <= 1'b1;
      end
    end else if (busy) begin
      busy <= block_cycle != 6'd61;
      block_cycle <= block_cycle + 6'd1;
      rd_en <= block_cycle[1:0] == 2'd3;
    end else begin
      rd_en <= 1'b0;
    end
  end

  assign rd_word = block_cycle[5:2];

  // ---------------------------------------------------------------------------
  // Gearbox
  // ---------------------------------------------------------------------------

  // The replay buffer's read flops hold each word for four core cycles and
  // act as the gearbox register. The halfword select moves only on core
  // edges between link edges, so the link register always samples a stable
  // halfword.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_in_flight <= 1'b0;
      first_in_flight <= 1'b0;
    end else begin
      read_in_flight <= rd_en;
      first_in_flight <= rd_en && (rd_word == 4'd0);
    end
  end

  // Frame bit for the first halfword of a block
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      send_first <= 1'b0;
    end else if (!link_edge_next) begin
      send_first <= read_in_flight && first_in_flight;
    end
  end

  // ---------------------------------------------------------------------------
  // Link output register
  // ---------------------------------------------------------------------------

  // The quiet time after rst_n has an idle pattern of its own, so that the
  // receiver knows that numbering starts again with a restart block
  localparam logic [15:0] RESTART_IDLE = 16'hffff;

  // Each group of four link_data bits has its own copy of the halfword
  // selects beside its pads, so that no select net runs along the whole
  // east edge. The copies have equal inputs, so each carries a keep
  // attribute against merging in synthesis. A word goes out high half
  // first, and send_valid stays high through the low half.
  for (genvar group = 0; group < 4; group++) begin : g_output_group
    (* keep *)
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        send_valid_group[group] <= 1'b0;
        send_high_group[group] <= 1'b0;
      end else if (!link_edge_next) begin
        send_valid_group[group] <= read_in_flight || send_high_group[group];
        send_high_group[group] <= read_in_flight;
      end
    end

    always_ff @(posedge clk_link or negedge rst_link_n) begin
      if (!rst_link_n) begin
        link_data[4 * group +: 4] <= 4'h0;
      end else if (!send_valid_group[group]) begin
        link_data[4 * group +: 4] <= quiet_time ? RESTART_IDLE[4 * group +: 4] : 4'h0;
      end else if (send_high_group[group]) begin
        link_data[4 * group +: 4] <= rd_data[16 + 4 * group +: 4];
      end else begin
        link_data[4 * group +: 4] <= rd_data[4 * group +: 4];
      end
    end
  end

  // link_frame sits beside link_data[7] and takes group 1's copy
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_frame <= 1'b0;
    end else begin
      link_frame <= send_valid_group[1] && send_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  read_lands_between_link_edges : assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    !(read_in_flight && link_edge_next)
  );

  select_copies_agree : assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    ((send_high_group == 4'b0000) || (send_high_group == 4'b1111))
    && ((send_valid_group == 4'b0000) || (send_valid_group == 4'b1111))
  );

  new_block_read_behind_copy : assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    !(rd_en && $past(start && next_new))
  );

endmodule
