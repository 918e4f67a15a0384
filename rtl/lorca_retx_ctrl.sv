// ----------------------------------------------------------------------------
// lorca_retx_ctrl.sv    Retransmission window, slot states and block choice
// ----------------------------------------------------------------------------

module lorca_retx_ctrl #(
  parameter int WINDOW_BLOCKS = 64
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        rst_chip_n,
  input  logic        core_freeze,
  input  logic        ack_valid,
  input  logic [11:0] ack_seq,
  input  logic        ack_nack,
  input  logic [15:0] timeout_tick,
  input  logic        staged_valid,
  input  logic        next_req,
  output logic        next_valid,
  output logic        next_new,
  output logic [5:0]  next_slot,
  output logic        quiet_time,
  input  logic        block_start,
  output logic        start_accept,
  output logic        copy_start,
  output logic [11:0] copy_seq,
  output logic        copy_restart,
  output logic [5:0]  copy_slot,
  input  logic        snapshot_load,
  output logic [15:0] blocks_new_count,
  output logic [15:0] blocks_resent_count,
  output logic [15:0] acks_count,
  output logic [15:0] nacks_count,
  output logic [15:0] acks_ignored_count,
  output logic [15:0] timeouts_count,
  output logic [11:0] window_base,
  output logic [11:0] window_next
);

  localparam int          SLOT_BITS    = $clog2(WINDOW_BLOCKS);
  localparam int          QUIET_BITS   = 13;
  localparam logic [11:0] WINDOW_STEP  = 12'(WINDOW_BLOCKS);
  localparam int          GROUP_SLOTS  = 8;
  localparam int          SLOT_GROUPS  = WINDOW_BLOCKS / GROUP_SLOTS;
  localparam int          GROUP_BITS   = SLOT_BITS - $clog2(GROUP_SLOTS);

  // Kept through a core reset
  logic [11:0]            base_seq;
  logic [11:0]            next_seq;
  logic [SLOT_BITS:0]     window_count;
  logic                   freeze_seen;
  logic [QUIET_BITS:0]    quiet_count;
  logic                   quiet_over;
  logic                   quiet_enable;
  logic                   clk_quiet;

  // Slot states, sent when neither bit is set
  logic [WINDOW_BLOCKS-1:0]      acked;
  logic [WINDOW_BLOCKS-1:0]      resend;
  logic [WINDOW_BLOCKS-1:0][1:0] age;
  logic [WINDOW_BLOCKS-1:0]      sent;

  logic [SLOT_BITS-1:0]   base_slot;
  logic [SLOT_BITS-1:0]   next_seq_slot;
  logic [SLOT_BITS-1:0]   chosen_slot;
  logic                   restart_pending;

  logic [WINDOW_BLOCKS-1:0] window_mask;
  logic [WINDOW_BLOCKS-1:0] acked_from_base;
  logic [WINDOW_BLOCKS-1:0] release_open;
  logic [SLOT_BITS-1:0]     release_count;
  logic                     release_all;
  logic [SLOT_BITS:0]       release_advance;
  logic [SLOT_BITS:0]       release_low;
  logic [11-SLOT_BITS:0]    base_high_step;
  logic [11:0]              base_released;

  logic [WINDOW_BLOCKS-1:0] resend_from_base;
  logic [SLOT_BITS-1:0]     resend_offset;
  logic                     resend_none;
  logic [SLOT_BITS-1:0]     resend_slot;

  logic                   ack_enable;
  logic [11:0]            ack_offset;
  logic                   ack_in_window;
  logic [SLOT_BITS-1:0]   ack_slot;
  logic                   ack_marks;
  logic                   nack_marks;
  logic                   ack_ignored;

  logic                   new_allowed;
  logic                   start_new;
  logic                   start_resend;

  logic [15:0]            tick_count;
  logic [15:0]            tick_count_next;
  logic                   age_tick;
  logic                   aging;

  logic [WINDOW_BLOCKS-1:0] start_write;
  logic [WINDOW_BLOCKS-1:0] ack_write;
  logic [WINDOW_BLOCKS-1:0] nack_write;
  logic [WINDOW_BLOCKS-1:0] timeout_write;

  logic                   start_sent;
  logic                   sent_leave;
  logic [1:0]             leave_age;
  logic [3:0]             leave_from;
  logic [SLOT_BITS:0]     sent_by_age [4];
  logic [SLOT_BITS:0]     sent_by_age_less [4];
  logic [SLOT_BITS:0]     timeouts_step;

  logic                   ack_counted;
  logic                   nack_counted;
  logic                   ignored_counted;
  logic [15:0]            blocks_new_total;
  logic [15:0]            blocks_resent_total;
  logic [15:0]            acks_total;
  logic [15:0]            nacks_total;
  logic [15:0]            acks_ignored_total;
  logic [15:0]            timeouts_total;

  logic                   blocks_new_total_enable;
  logic                   blocks_resent_total_enable;
  logic                   acks_total_enable;
  logic                   nacks_total_enable;
  logic                   acks_ignored_total_enable;
  logic                   timeouts_total_enable;
  logic                   snapshot_enable;
  logic                   clk_blocks_new_total;
  logic                   clk_blocks_resent_total;
  logic                   clk_acks_total;
  logic                   clk_nacks_total;
  logic                   clk_acks_ignored_total;
  logic                   clk_timeouts_total;
  logic                   clk_snapshot;

  assign base_slot = base_seq[SLOT_BITS-1:0];
  assign next_seq_slot = next_seq[SLOT_BITS-1:0];
  assign chosen_slot = next_slot[SLOT_BITS-1:0];
  assign sent = ~acked & ~resend;

  // ---------------------------------------------------------------------------
  // Quiet time after rst_n
  // ---------------------------------------------------------------------------

  assign quiet_over = quiet_count[QUIET_BITS];
  assign quiet_time = !quiet_over;
  assign quiet_enable = !quiet_over;

  lorca_clock_gate u_cg_quiet (
    .clk_in      (clk),
    .enable      (quiet_enable),
    .test_enable (scan_en),
    .clk_out     (clk_quiet)
  );

  always_ff @(posedge clk_quiet or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      quiet_count <= '0;
    end else begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Release scan
  // ---------------------------------------------------------------------------

  // Window positions counted from base
  always_comb begin
    for (int position = 0; position < WINDOW_BLOCKS; position++) begin
      window_mask[position] = position < window_count;
    end
  end

  lorca_rotate #(
    .WIDTH (WINDOW_BLOCKS)
  ) u_rotate_acked (
    .value   (acked),
    .amount  (base_slot),
    .rotated (acked_from_base)
  );

  assign release_open = ~(acked_from_base & window_mask);

  lorca_lzd #(
    .WIDTH (WINDOW_BLOCKS)
  ) u_lzd_release (
    .value    (release_open),
    .count    (release_count),
    .all_zero (release_all)
  );

  // A full window of acked blocks gives all_zero with a count of 0, which is
  // exactly WINDOW_BLOCKS once all_zero is put on top
  assign release_advance = {release_all, release_count};

  // The part of base above the slot bits steps by one at most, so it is
  // taken from a ready increment and only the slot bits wait for the add
  assign release_low = {1'b0, base_slot} + {1'b0, release_count};
  assign base_high_step = base_seq[11:SLOT_BITS] + 1'b1;
  assign base_released[SLOT_BITS-1:0] = release_low[SLOT_BITS-1:0];
  assign base_released[11:SLOT_BITS] = (release_low[SLOT_BITS] || release_all) ? base_high_step : base_seq[11:SLOT_BITS];

  // ---------------------------------------------------------------------------
  // Resend scan
  // ---------------------------------------------------------------------------

  // Resend bits exist only inside the window, so no mask is needed
  lorca_rotate #(
    .WIDTH (WINDOW_BLOCKS)
  ) u_rotate_resend (
    .value   (resend),
    .amount  (base_slot),
    .rotated (resend_from_base)
  );

  lorca_lzd #(
    .WIDTH (WINDOW_BLOCKS)
  ) u_lzd_resend (
    .value    (resend_from_base),
    .count    (resend_offset),
    .all_zero (resend_none)
  );

  assign resend_slot = base_slot + resend_offset;

  // ---------------------------------------------------------------------------
  // Ack decode
  // ---------------------------------------------------------------------------

  // Acks are dropped during the quiet time and the core reset freeze
  assign ack_enable = ack_valid && quiet_over && !core_freeze;
  assign ack_offset = ack_seq - base_seq;
  assign ack_in_window = ack_offset < 12'(window_count);
  assign ack_slot = ack_seq[SLOT_BITS-1:0];

  assign ack_marks = ack_enable && ack_in_window && !ack_nack && !acked[ack_slot];
  assign nack_marks = ack_enable && ack_in_window && ack_nack && sent[ack_slot];
  assign ack_ignored = ack_enable && !ack_marks && !nack_marks;

  // ---------------------------------------------------------------------------
  // Block start
  // ---------------------------------------------------------------------------

  assign new_allowed = staged_valid && !window_count[SLOT_BITS] && !core_freeze && quiet_over;

  // A new choice loaded in the cycle of the previous start still names that
  // start's slot, so it is refused and the link asks again
  assign start_new = block_start && next_valid && next_new && (chosen_slot == next_seq_slot) && new_allowed;
  assign start_resend = block_start && next_valid && !next_new && resend[chosen_slot] && !core_freeze;
  assign start_accept = start_new || start_resend;

  assign copy_start = start_new;
  assign copy_seq = next_seq;
  assign copy_restart = restart_pending;
  assign copy_slot = 6'(next_seq_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
    end else if (start_new) begin
      restart_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Block choice
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_new <= 1'b0;
      next_slot <= '0;
    end else if (next_req) begin
      if (!resend_none && !core_freeze) begin
        next_valid <= 1'b1;
        next_new <= 1'b0;
        next_slot <= 6'(resend_slot);
      end else if (new_allowed) begin
        next_valid <= 1'b1;
        next_new <= 1'b1;
        next_slot <= 6'(next_seq_slot);
      end else begin
        next_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window pointers
  // ---------------------------------------------------------------------------

  // Reset to 1, because core_freeze is still high when rst_n is released
  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      freeze_seen <= 1'b1;
    end else begin
      freeze_seen <= core_freeze;
    end
  end

  // Held while core_freeze is high, so the registers see no change of their
  // inputs when rst_n falls four cycles into the freeze. Numbering resumes a
  // whole window on, so acks still in flight fall outside.
  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      base_seq <= '0;
      next_seq <= '0;
      window_count <= '0;
    end else if (core_freeze) begin
      if (!freeze_seen) begin
        base_seq <= next_seq + WINDOW_STEP;
        next_seq <= next_seq + WINDOW_STEP;
        window_count <= '0;
      end
    end else begin
      base_seq <= base_released;
      window_count <= window_count - release_advance + (SLOT_BITS + 1)'(start_new);
      if (start_new) begin
        next_seq <= next_seq + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Timeout tick
  // ---------------------------------------------------------------------------

  assign tick_count_next = tick_count + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      age_tick <= 1'b0;
    end else if ((timeout_tick == 16'd0) || (tick_count_next >= timeout_tick)) begin
      tick_count <= '0;
      age_tick <= timeout_tick != 16'd0;
    end else begin
      tick_count <= tick_count_next;
      age_tick <= 1'b0;
    end
  end

  // The window is empty during the freeze
  assign aging = age_tick && !core_freeze;

  // ---------------------------------------------------------------------------
  // Slot states
  // ---------------------------------------------------------------------------

  // Every start writes the chosen slot, which is the next slot for a new
  // block. An ack goes ahead of a start in the same cycle. Only a resend
  // start can meet it, because a new slot lies outside the window. Acks and
  // nacks also go ahead of a tick.
  always_comb begin
    for (int slot = 0; slot < WINDOW_BLOCKS; slot++) begin
      start_write[slot] = start_accept && (chosen_slot == SLOT_BITS'(slot));
      ack_write[slot] = ack_enable && ack_in_window && !ack_nack && (ack_slot == SLOT_BITS'(slot));
      nack_write[slot] = ack_enable && ack_in_window && ack_nack && (ack_slot == SLOT_BITS'(slot)) && sent[slot];
      timeout_write[slot] = aging && sent[slot] && (age[slot] == 2'd3);
    end
  end

  // A group's gate opens on every tick and on any start or ack word that
  // names one of its slots, so each slot keeps its own write select. It also
  // opens in reset, because the slots reset to ones and a two-state
  // simulation that starts with rst_n low clears them only on a clock edge.
  for (genvar group = 0; group < SLOT_GROUPS; group++) begin : g_slot_group
    localparam int FIRST_SLOT = group * GROUP_SLOTS;

    logic                        slots_enable;
    logic                        clk_slots;
    logic [GROUP_SLOTS-1:0]      group_acked;
    logic [GROUP_SLOTS-1:0]      group_resend;
    logic [GROUP_SLOTS-1:0][1:0] group_age;

    assign slots_enable = !rst_n
                       || aging
                       || (block_start && next_valid && (chosen_slot[SLOT_BITS-1 -: GROUP_BITS] == GROUP_BITS'(group)))
                       || (ack_enable && (ack_slot[SLOT_BITS-1 -: GROUP_BITS] == GROUP_BITS'(group)));

    lorca_clock_gate u_cg_slots (
      .clk_in      (clk),
      .enable      (slots_enable),
      .test_enable (scan_en),
      .clk_out     (clk_slots)
    );

    // Free slots reset to acked, so only the release scan needs the window
    always_ff @(posedge clk_slots or negedge rst_n) begin
      if (!rst_n) begin
        group_acked <= '1;
        group_resend <= '0;
        group_age <= '0;
      end else begin
        for (int index = 0; index < GROUP_SLOTS; index++) begin
          if (ack_write[FIRST_SLOT + index]) begin
            group_acked[index] <= 1'b1;
            group_resend[index] <= 1'b0;
          end else if (start_write[FIRST_SLOT + index]) begin
            group_acked[index] <= 1'b0;
            group_resend[index] <= 1'b0;
          end else if (nack_write[FIRST_SLOT + index] || timeout_write[FIRST_SLOT + index]) begin
            group_resend[index] <= 1'b1;
          end

          if (start_write[FIRST_SLOT + index]) begin
            group_age[index] <= 2'd0;
          end else if (aging && sent[FIRST_SLOT + index]) begin
            group_age[index] <= group_age[index] + 2'd1;
          end
        end
      end
    end

    assign acked[FIRST_SLOT +: GROUP_SLOTS] = group_acked;
    assign resend[FIRST_SLOT +: GROUP_SLOTS] = group_resend;
    assign age[FIRST_SLOT +: GROUP_SLOTS] = group_age;
  end

  // ---------------------------------------------------------------------------
  // Timeout count
  // ---------------------------------------------------------------------------

  // One tick can time out every slot at once, so the sent blocks are kept
  // counted by age, and a tick adds those at age 3 to the count. An ack or
  // nack takes its block out of the count for its age.
  assign start_sent = start_new || (start_resend && !(ack_enable && ack_in_window && !ack_nack && (ack_slot == chosen_slot)));
  assign sent_leave = ack_enable && ack_in_window && sent[ack_slot];
  assign leave_age = age[ack_slot];

  always_comb begin
    for (int bucket = 0; bucket < 4; bucket++) begin
      leave_from[bucket] = sent_leave && (leave_age == 2'(bucket));
      sent_by_age_less[bucket] = sent_by_age[bucket] - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bucket = 0; bucket < 4; bucket++) begin
        sent_by_age[bucket] <= '0;
      end
      timeouts_step <= '0;
    end else if (aging) begin
      sent_by_age[0] <= (SLOT_BITS + 1)'(start_sent);
      for (int bucket = 1; bucket < 4; bucket++) begin
        sent_by_age[bucket] <= leave_from[bucket-1] ? sent_by_age_less[bucket-1] : sent_by_age[bucket-1];
      end
      timeouts_step <= leave_from[3] ? sent_by_age_less[3] : sent_by_age[3];
    end else begin
      if (start_sent && !leave_from[0]) begin
        sent_by_age[0] <= sent_by_age[0] + 1'b1;
      end else if (!start_sent && leave_from[0]) begin
        sent_by_age[0] <= sent_by_age_less[0];
      end
      for (int bucket = 1; bucket < 4; bucket++) begin
        if (leave_from[bucket]) begin
          sent_by_age[bucket] <= sent_by_age_less[bucket];
        end
      end
      timeouts_step <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_counted <= 1'b0;
      nack_counted <= 1'b0;
      ignored_counted <= 1'b0;
    end else begin
      ack_counted <= ack_marks;
      nack_counted <= nack_marks;
      ignored_counted <= ack_ignored;
    end
  end

  // Totals
  assign blocks_new_total_enable = start_new;
  assign blocks_resent_total_enable = start_resend;
  assign acks_total_enable = ack_counted;
  assign nacks_total_enable = nack_counted;
  assign acks_ignored_total_enable = ignored_counted;
  assign timeouts_total_enable = timeouts_step != '0;

  lorca_clock_gate u_cg_blocks_new_total (
    .clk_in      (clk),
    .enable      (blocks_new_total_enable),
    .test_enable (scan_en),
    .clk_out     (clk_blocks_new_total)
  );

  lorca_clock_gate u_cg_blocks_resent_total (
    .clk_in      (clk),
    .enable      (blocks_resent_total_enable),
    .test_enable (scan_en),
    .clk_out     (clk_blocks_resent_total)
  );

  lorca_clock_gate u_cg_acks_total (
    .clk_in      (clk),
    .enable      (acks_total_enable),
    .test_enable (scan_en),
    .clk_out     (clk_acks_total)
  );

  lorca_clock_gate u_cg_nacks_total (
    .clk_in      (clk),
    .enable      (nacks_total_enable),
    .test_enable (scan_en),
    .clk_out     (clk_nacks_total)
  );

  lorca_clock_gate u_cg_acks_ignored_total (
    .clk_in      (clk),
    .enable      (acks_ignored_total_enable),
    .test_enable (scan_en),
    .clk_out     (clk_acks_ignored_total)
  );

  lorca_clock_gate u_cg_timeouts_total (
    .clk_in      (clk),
    .enable      (timeouts_total_enable),
    .test_enable (scan_en),
    .clk_out     (clk_timeouts_total)
  );

  always_ff @(posedge clk_blocks_new_total or negedge rst_n) begin
    if (!rst_n) begin
      blocks_new_total <= '0;
    end else begin
      blocks_new_total <= blocks_new_total + 16'd1;
    end
  end

  always_ff @(posedge clk_blocks_resent_total or negedge rst_n) begin
    if (!rst_n) begin
      blocks_resent_total <= '0;
    end else begin
      blocks_resent_total <= blocks_resent_total + 16'd1;
    end
  end

  always_ff @(posedge clk_acks_total or negedge rst_n) begin
    if (!rst_n) begin
      acks_total <= '0;
    end else begin
      acks_total <= acks_total + 16'd1;
    end
  end

  always_ff @(posedge clk_nacks_total or negedge rst_n) begin
    if (!rst_n) begin
      nacks_total <= '0;
    end else begin
      nacks_total <= nacks_total + 16'd1;
    end
  end

  always_ff @(posedge clk_acks_ignored_total or negedge rst_n) begin
    if (!rst_n) begin
      acks_ignored_total <= '0;
    end else begin
      acks_ignored_total <= acks_ignored_total + 16'd1;
    end
  end

  always_ff @(posedge clk_timeouts_total or negedge rst_n) begin
    if (!rst_n) begin
      timeouts_total <= '0;
    end else begin
      timeouts_total <= timeouts_total + 16'(timeouts_step);
    end
  end

  // Snapshot copies
  assign snapshot_enable = snapshot_load;

  lorca_clock_gate u_cg_snapshot (
    .clk_in      (clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .clk_out     (clk_snapshot)
  );

  always_ff @(posedge clk_snapshot or negedge rst_n) begin
    if (!rst_n) begin
      blocks_new_count <= '0;
      blocks_resent_count <= '0;
      acks_count <= '0;
      nacks_count <= '0;
      acks_ignored_count <= '0;
      timeouts_count <= '0;
      window_base <= '0;
      window_next <= '0;
    end else begin
      blocks_new_count <= blocks_new_total;
      blocks_resent_count <= blocks_resent_total;
      acks_count <= acks_total;
      nacks_count <= nacks_total;
      acks_ignored_count <= acks_ignored_total;
      timeouts_count <= timeouts_total;
      window_base <= base_seq;
      window_next <= next_seq;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_chip_n) window_count <= (SLOT_BITS + 1)'(WINDOW_BLOCKS));

  assert property (@(posedge clk) disable iff (!rst_chip_n) 12'(window_count) == next_seq - base_seq);

  assert property (@(posedge clk) disable iff (!rst_n) !start_new || !window_count[SLOT_BITS]);

  assert property (@(posedge clk) disable iff (!rst_n) !start_resend || !acked[chosen_slot]);

  assert property (@(posedge clk) disable iff (!rst_n) (acked & resend) == '0);

  // Outside the window every slot is acked and none waits for resend
  assert property (@(posedge clk) disable iff (!rst_n || core_freeze) (acked_from_base | window_mask) == '1);

  assert property (@(posedge clk) disable iff (!rst_n || core_freeze) (resend_from_base & ~window_mask) == '0);

endmodule
