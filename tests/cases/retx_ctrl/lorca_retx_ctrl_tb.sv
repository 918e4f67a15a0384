// ----------------------------------------------------------------------------
// lorca_retx_ctrl_tb.sv    Retransmission controller testbench with reference model
// ----------------------------------------------------------------------------

module lorca_retx_ctrl_tb;

  parameter int WINDOW_BLOCKS = 64;

  localparam int W = WINDOW_BLOCKS;
  localparam int QUIET_CYCLES = 8192;

  typedef enum int {
    SENT,
    ACKED,
    RESEND
  } slot_state_t;

  logic        clk;
  logic        rst_n;
  logic        rst_chip_n;
  logic        core_freeze;
  logic        ack_valid;
  logic [11:0] ack_seq;
  logic        ack_nack;
  logic [15:0] timeout_tick;
  logic        staged_valid;
  logic        next_req;
  logic        next_valid;
  logic        next_new;
  logic [5:0]  next_slot;
  logic        block_start;
  logic        start_accept;
  logic        copy_start;
  logic [11:0] copy_seq;
  logic        copy_restart;
  logic [5:0]  copy_slot;
  logic        snapshot_load;
  logic [15:0] blocks_new_count;
  logic [15:0] blocks_resent_count;
  logic [15:0] acks_count;
  logic [15:0] nacks_count;
  logic [15:0] acks_ignored_count;
  logic [15:0] timeouts_count;
  logic [11:0] window_base;
  logic [11:0] window_next;

  lorca_retx_ctrl #(
    .WINDOW_BLOCKS (WINDOW_BLOCKS)
  ) dut (
    .clk                 (clk),
    .scan_en             (1'b0),
    .rst_n               (rst_n),
    .rst_chip_n          (rst_chip_n),
    .core_freeze         (core_freeze),
    .ack_valid           (ack_valid),
    .ack_seq             (ack_seq),
    .ack_nack            (ack_nack),
    .timeout_tick        (timeout_tick),
    .staged_valid        (staged_valid),
    .next_req            (next_req),
    .next_valid          (next_valid),
    .next_new            (next_new),
    .next_slot           (next_slot),
    .block_start         (block_start),
    .start_accept        (start_accept),
    .copy_start          (copy_start),
    .copy_seq            (copy_seq),
    .copy_restart        (copy_restart),
    .copy_slot           (copy_slot),
    .snapshot_load       (snapshot_load),
    .blocks_new_count    (blocks_new_count),
    .blocks_resent_count (blocks_resent_count),
    .acks_count          (acks_count),
    .nacks_count         (nacks_count),
    .acks_ignored_count  (acks_ignored_count),
    .timeouts_count      (timeouts_count),
    .window_base         (window_base),
    .window_next         (window_next)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  int errors = 0;
  int cycle = 0;
  int release_cycle = 0;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  task automatic expect_true(input logic condition, input string message);
    if (condition !== 1'b1) begin
      fail(message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  slot_state_t model_state [W];
  int          model_age [W];
  int          model_base;
  int          model_next;
  int          model_quiet;
  bit          model_freeze_seen;
  bit          model_restart;
  bit          model_valid;
  bit          model_new;
  int          model_slot;
  int          model_tick_count;
  bit          model_age_tick;
  int          model_snapshot_base;
  int          model_snapshot_next;

  // Counters, with a short history for the pipelined DUT counts
  int          model_blocks_new [4];
  int          model_blocks_resent [4];
  int          model_acks [4];
  int          model_nacks [4];
  int          model_ignored [4];
  int          model_timeouts [4];
  int          snapshot_blocks_new;
  int          snapshot_blocks_resent;
  int          snapshot_acks;
  int          snapshot_nacks;
  int          snapshot_ignored;
  int          snapshot_timeouts;
  bit          snapshot_taken;

  // Coverage of the random run
  int          seen_new;
  int          seen_resent;
  int          seen_acks;
  int          seen_nacks;
  int          seen_ignored;
  int          seen_timeouts;
  int          seen_timeout_bursts;
  int          seen_full;
  int          seen_ack_at_start;
  int          seen_nack_at_start;
  int          seen_core_resets;

  // Combinational results of the current cycle
  bit          expect_accept;
  bit          expect_copy;
  bit          model_start_new;
  bit          model_start_resend;

  function automatic int window_count();
    return (model_next - model_base) & 'hfff;
  endfunction

  function automatic bit slot_in_window(input int slot);
    return ((slot - model_base) & (W - 1)) < window_count();
  endfunction

  function automatic bit quiet_over();
    return model_quiet >= QUIET_CYCLES;
  endfunction

  function automatic bit new_allowed();
    return staged_valid && (window_count() < W) && !core_freeze && quiet_over();
  endfunction

  task automatic model_outputs();
    model_start_new = block_start && model_valid && model_new && (model_slot == model_next % W) && new_allowed();
    model_start_resend = block_start && model_valid && !model_new && slot_in_window(model_slot) && (model_state[model_slot] == RESEND) && !core_freeze;
    expect_accept = model_start_new || model_start_resend;
    expect_copy = model_start_new;
  endtask

  task automatic model_chip_reset();
    model_base = 0;
    model_next = 0;
    model_quiet = 0;
    model_freeze_seen = 1;
  endtask

  task automatic model_core_reset();
    for (int slot = 0; slot < W; slot++) begin
      model_state[slot] = ACKED;
      model_age[slot] = 0;
    end
    model_restart = 1;
    model_valid = 0;
    model_new = 0;
    model_slot = 0;
    model_tick_count = 0;
    model_age_tick = 0;
    model_snapshot_base = 0;
    model_snapshot_next = 0;
    for (int index = 0; index < 4; index++) begin
      model_blocks_new[index] = 0;
      model_blocks_resent[index] = 0;
      model_acks[index] = 0;
      model_nacks[index] = 0;
      model_ignored[index] = 0;
      model_timeouts[index] = 0;
    end
    snapshot_blocks_new = 0;
    snapshot_blocks_resent = 0;
    snapshot_acks = 0;
    snapshot_nacks = 0;
    snapshot_ignored = 0;
    snapshot_timeouts = 0;
  endtask

  // One clock edge of the model, from the state and inputs of this cycle
  task automatic model_edge();
    slot_state_t state_before [W];
    int          advance;
    int          slot;
    int          offset;
    bit          touched [W];
    int          acks_now;
    int          nacks_now;
    int          ignored_now;
    int          timeouts_now;
    bit          ack_enable;
    int          resend_found;

    model_outputs();
    for (int index = 0; index < W; index++) begin
      state_before[index] = model_state[index];
    end
    acks_now = 0;
    nacks_now = 0;
    ignored_now = 0;
    timeouts_now = 0;
    for (int index = 0; index < W; index++) begin
      touched[index] = 0;
    end

    // Snapshot of the pointers
    if (snapshot_load) begin
      model_snapshot_base = model_base;
      model_snapshot_next = model_next;
      snapshot_taken = 1;
      snapshot_blocks_new = model_blocks_new[0];
      snapshot_blocks_resent = model_blocks_resent[0];
      snapshot_acks = model_acks[1];
      snapshot_nacks = model_nacks[1];
      snapshot_ignored = model_ignored[1];
      snapshot_timeouts = model_timeouts[1];
    end

    // Release scan on the state before the edge
    advance = 0;
    while (advance < window_count() && state_before[(model_base + advance) % W] == ACKED) begin
      advance++;
    end

    // Resend scan
    resend_found = -1;
    for (int position = 0; position < window_count(); position++) begin
      if (resend_found < 0 && state_before[(model_base + position) % W] == RESEND) begin
        resend_found = (model_base + position) % W;
      end
    end

    // Ack or nack
    ack_enable = ack_valid && quiet_over() && !core_freeze;
    if (ack_enable) begin
      offset = (int'(ack_seq) - model_base) & 'hfff;
      slot = int'(ack_seq) % W;
      if (offset >= window_count()) begin
        ignored_now++;
      end else if (!ack_nack) begin
        if (state_before[slot] != ACKED) begin
          model_state[slot] = ACKED;
          touched[slot] = 1;
          acks_now++;
        end else begin
          ignored_now++;
        end
      end else begin
        if (state_before[slot] == SENT) begin
          model_state[slot] = RESEND;
          touched[slot] = 1;
          nacks_now++;
        end else begin
          ignored_now++;
        end
      end
    end

    // Block start, after the ack of the same cycle
    if (model_start_resend && ack_enable && int'(ack_seq) % W == model_slot) begin
      if (ack_nack) begin
        seen_nack_at_start++;
      end else begin
        seen_ack_at_start++;
      end
    end
    if (model_start_resend) begin
      if (model_state[model_slot] != ACKED) begin
        model_state[model_slot] = SENT;
        model_age[model_slot] = 0;
      end
      touched[model_slot] = 1;
    end
    if (model_start_new) begin
      slot = model_next % W;
      model_state[slot] = SENT;
      model_age[slot] = 0;
      touched[slot] = 1;
      model_restart = 0;
    end

    // Timeout tick
    if (model_age_tick && !core_freeze) begin
      for (int index = 0; index < W; index++) begin
        if (slot_in_window(index) && state_before[index] == SENT && !touched[index]) begin
          if (model_age[index] == 3) begin
            model_state[index] = RESEND;
            timeouts_now++;
          end else begin
            model_age[index]++;
          end
        end
      end
    end

    // Block choice
    if (next_req) begin
      if (resend_found >= 0 && !core_freeze) begin
        model_valid = 1;
        model_new = 0;
        model_slot = resend_found;
      end else if (new_allowed()) begin
        model_valid = 1;
        model_new = 1;
        model_slot = model_next % W;
      end else begin
        model_valid = 0;
      end
    end

    // Pointers
    if (core_freeze) begin
      if (!model_freeze_seen) begin
        model_next = (model_next + W) & 'hfff;
        model_base = model_next;
      end
    end else begin
      model_base = (model_base + advance) & 'hfff;
      if (model_start_new) begin
        model_next = (model_next + 1) & 'hfff;
      end
    end
    model_freeze_seen = core_freeze;

    // Tick counter
    if (timeout_tick == 0) begin
      model_tick_count = 0;
      model_age_tick = 0;
    end else if (model_tick_count + 1 >= int'(timeout_tick)) begin
      model_tick_count = 0;
      model_age_tick = 1;
    end else begin
      model_tick_count++;
      model_age_tick = 0;
    end

    if (model_quiet < QUIET_CYCLES) begin
      model_quiet++;
    end

    seen_new += int'(model_start_new);
    seen_resent += int'(model_start_resend);
    seen_acks += acks_now;
    seen_nacks += nacks_now;
    seen_ignored += ignored_now;
    seen_timeouts += timeouts_now;
    seen_timeout_bursts += int'(timeouts_now > 1);
    seen_full += int'(window_count() == W);

    // Counter history, newest first
    for (int index = 3; index > 0; index--) begin
      model_blocks_new[index] = model_blocks_new[index-1];
      model_blocks_resent[index] = model_blocks_resent[index-1];
      model_acks[index] = model_acks[index-1];
      model_nacks[index] = model_nacks[index-1];
      model_ignored[index] = model_ignored[index-1];
      model_timeouts[index] = model_timeouts[index-1];
    end
    model_blocks_new[0] = (model_blocks_new[0] + int'(model_start_new)) & 'hffff;
    model_blocks_resent[0] = (model_blocks_resent[0] + int'(model_start_resend)) & 'hffff;
    model_acks[0] = (model_acks[0] + acks_now) & 'hffff;
    model_nacks[0] = (model_nacks[0] + nacks_now) & 'hffff;
    model_ignored[0] = (model_ignored[0] + ignored_now) & 'hffff;
    model_timeouts[0] = (model_timeouts[0] + timeouts_now) & 'hffff;
  endtask

  // ---------------------------------------------------------------------------
  // Model step and comparison
  // ---------------------------------------------------------------------------

  bit model_active = 0;

  // Compare in the middle of the cycle, after the inputs have settled
  always @(negedge clk) begin
    if (model_active && rst_n && rst_chip_n) begin
      model_outputs();
      if (start_accept !== expect_accept) fail($sformatf("start_accept %b, model %b", start_accept, expect_accept));
      if (copy_start !== expect_copy) fail($sformatf("copy_start %b, model %b", copy_start, expect_copy));
      if (expect_copy && copy_seq !== 12'(model_next)) fail($sformatf("copy_seq %0d, model %0d", copy_seq, model_next));
      if (expect_copy && copy_slot !== 6'(model_next % W)) fail($sformatf("copy_slot %0d", copy_slot));
      if (expect_copy && copy_restart !== model_restart) fail($sformatf("copy_restart %b, model %b", copy_restart, model_restart));
      if (next_valid !== model_valid) fail($sformatf("next_valid %b, model %b", next_valid, model_valid));
      if (model_valid && next_new !== model_new) fail($sformatf("next_new %b, model %b", next_new, model_new));
      if (model_valid && next_slot !== 6'(model_slot)) fail($sformatf("next_slot %0d, model %0d", next_slot, model_slot));
      if (window_base !== 12'(model_snapshot_base)) fail($sformatf("window_base %0d, model %0d", window_base, model_snapshot_base));
      if (window_next !== 12'(model_snapshot_next)) fail($sformatf("window_next %0d, model %0d", window_next, model_snapshot_next));
      if (snapshot_taken) begin
        if (blocks_new_count !== 16'(snapshot_blocks_new)) fail($sformatf("BLOCKS_NEW %0d, model %0d", blocks_new_count, snapshot_blocks_new));
        if (blocks_resent_count !== 16'(snapshot_blocks_resent)) fail($sformatf("BLOCKS_RESENT %0d, model %0d", blocks_resent_count, snapshot_blocks_resent));
        if (acks_count !== 16'(snapshot_acks)) fail($sformatf("ACKS %0d, model %0d", acks_count, snapshot_acks));
        if (nacks_count !== 16'(snapshot_nacks)) fail($sformatf("NACKS %0d, model %0d", nacks_count, snapshot_nacks));
        if (acks_ignored_count !== 16'(snapshot_ignored)) fail($sformatf("ACKS_IGNORED %0d, model %0d", acks_ignored_count, snapshot_ignored));
        if (timeouts_count !== 16'(snapshot_timeouts)) fail($sformatf("TIMEOUTS %0d, model %0d", timeouts_count, snapshot_timeouts));
      end
      check_age_counts();
    end
  end

  always @(posedge clk) begin
    if (model_active) begin
      if (!rst_chip_n) begin
        model_chip_reset();
      end
      if (!rst_n) begin
        model_core_reset();
        if (core_freeze) begin
          model_freeze_seen = 1;
        end else if (rst_chip_n) begin
          model_freeze_seen = 0;
        end
        if (rst_chip_n && model_quiet < QUIET_CYCLES) begin
          model_quiet++;
        end
      end else begin
        model_edge();
      end
    end
    cycle++;
  end

  // The sent blocks counted by age must match the slot states
  task automatic check_age_counts();
    int expected [4];
    for (int bucket = 0; bucket < 4; bucket++) begin
      expected[bucket] = 0;
    end
    for (int slot = 0; slot < W; slot++) begin
      if (!dut.acked[slot] && !dut.resend[slot]) begin
        expected[dut.age[slot]]++;
      end
    end
    for (int bucket = 0; bucket < 4; bucket++) begin
      if (int'(dut.sent_by_age[bucket]) != expected[bucket]) begin
        fail($sformatf("sent_by_age[%0d] = %0d, slots say %0d", bucket, dut.sent_by_age[bucket], expected[bucket]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Gated banks
  // ---------------------------------------------------------------------------

  // A slot keeps its state and age wherever its own write terms are low, so
  // every change of a slot group's D needs the group's gate, whatever the
  // cause. The counters, the snapshot and the quiet time hold except on the
  // model's events, which are taken at the falling edge, before the model
  // steps at the rising one.
  localparam int SLOT_GROUPS = W / 8;

  logic start_new_due;
  logic start_resend_due;
  logic acks_due;
  logic nacks_due;
  logic ignored_due;
  logic timeouts_due;
  logic quiet_due;

  always @(negedge clk) begin
    model_outputs();
    start_new_due = model_start_new;
    start_resend_due = model_start_resend;
    acks_due = model_acks[0] != model_acks[1];
    nacks_due = model_nacks[0] != model_nacks[1];
    ignored_due = model_ignored[0] != model_ignored[1];
    timeouts_due = model_timeouts[0] != model_timeouts[1];
    quiet_due = model_quiet < QUIET_CYCLES;
  end

  for (genvar group = 0; group < SLOT_GROUPS; group++) begin : g_slot_check
    logic [31:0] slots_d;
    logic [31:0] slots_q;

    always_comb begin
      for (int index = 0; index < 8; index++) begin
        int slot;
        slot = 8 * group + index;
        slots_q[4 * index +: 4] = {dut.acked[slot], dut.resend[slot], dut.age[slot]};
        slots_d[4 * index +: 4] = slots_q[4 * index +: 4];
        if (dut.ack_write[slot]) begin
          slots_d[4 * index + 3] = 1'b1;
          slots_d[4 * index + 2] = 1'b0;
        end else if (dut.start_write[slot]) begin
          slots_d[4 * index + 3] = 1'b0;
          slots_d[4 * index + 2] = 1'b0;
        end else if (dut.nack_write[slot] || dut.timeout_write[slot]) begin
          slots_d[4 * index + 2] = 1'b1;
        end
        if (dut.start_write[slot]) begin
          slots_d[4 * index +: 2] = 2'd0;
        end else if (dut.aging && dut.sent[slot]) begin
          slots_d[4 * index +: 2] = dut.age[slot] + 2'd1;
        end
      end
    end

    gate_write_check #(
      .NAME  ("g_slot_group.u_cg_slots"),
      .INDEX (group),
      .WIDTH (32)
    ) u_check (
      .clk       (clk),
      .gated_clk (dut.g_slot_group[group].u_cg_slots.clk_out),
      .active    (rst_n),
      .may_hold  (1'b0),
      .d         (slots_d),
      .q         (slots_q)
    );
  end

  gate_write_check #(.NAME ("u_cg_blocks_new_total"), .WIDTH (16)) u_check_blocks_new_total (
    .clk       (clk),
    .gated_clk (dut.clk_blocks_new_total),
    .active    (rst_n),
    .may_hold  (!start_new_due),
    .d         (dut.blocks_new_total + 16'd1),
    .q         (dut.blocks_new_total)
  );

  gate_write_check #(.NAME ("u_cg_blocks_resent_total"), .WIDTH (16)) u_check_blocks_resent_total (
    .clk       (clk),
    .gated_clk (dut.clk_blocks_resent_total),
    .active    (rst_n),
    .may_hold  (!start_resend_due),
    .d         (dut.blocks_resent_total + 16'd1),
    .q         (dut.blocks_resent_total)
  );

  // The ack counts follow their ack by one cycle
  gate_write_check #(.NAME ("u_cg_acks_total"), .WIDTH (16)) u_check_acks_total (
    .clk       (clk),
    .gated_clk (dut.clk_acks_total),
    .active    (rst_n),
    .may_hold  (!acks_due),
    .d         (dut.acks_total + 16'd1),
    .q         (dut.acks_total)
  );

  gate_write_check #(.NAME ("u_cg_nacks_total"), .WIDTH (16)) u_check_nacks_total (
    .clk       (clk),
    .gated_clk (dut.clk_nacks_total),
    .active    (rst_n),
    .may_hold  (!nacks_due),
    .d         (dut.nacks_total + 16'd1),
    .q         (dut.nacks_total)
  );

  gate_write_check #(.NAME ("u_cg_acks_ignored_total"), .WIDTH (16)) u_check_acks_ignored_total (
    .clk       (clk),
    .gated_clk (dut.clk_acks_ignored_total),
    .active    (rst_n),
    .may_hold  (!ignored_due),
    .d         (dut.acks_ignored_total + 16'd1),
    .q         (dut.acks_ignored_total)
  );

  // The timeouts of a tick are added one cycle after it
  gate_write_check #(.NAME ("u_cg_timeouts_total"), .WIDTH (16)) u_check_timeouts_total (
    .clk       (clk),
    .gated_clk (dut.clk_timeouts_total),
    .active    (rst_n),
    .may_hold  (!timeouts_due),
    .d         (dut.timeouts_total + 16'(dut.timeouts_step)),
    .q         (dut.timeouts_total)
  );

  gate_write_check #(.NAME ("u_cg_snapshot"), .WIDTH (120)) u_check_snapshot (
    .clk       (clk),
    .gated_clk (dut.clk_snapshot),
    .active    (rst_n),
    .may_hold  (!snapshot_load),
    .d         ({dut.blocks_new_total, dut.blocks_resent_total, dut.acks_total, dut.nacks_total,
                 dut.acks_ignored_total, dut.timeouts_total, dut.base_seq, dut.next_seq}),
    .q         ({blocks_new_count, blocks_resent_count, acks_count, nacks_count,
                 acks_ignored_count, timeouts_count, window_base, window_next})
  );

  gate_write_check #(.NAME ("u_cg_quiet"), .WIDTH (14)) u_check_quiet (
    .clk       (clk),
    .gated_clk (dut.clk_quiet),
    .active    (rst_chip_n),
    .may_hold  (!quiet_due),
    .d         (dut.quiet_count + 14'd1),
    .q         (dut.quiet_count)
  );

  // Bad input, one gate enable held low. The force waits for the release
  // of rst_n, because the slot groups take their reset values through
  // their gates in a two-state simulation.
  initial begin
    string gate;
    if ($value$plusargs("cut_gate=%s", gate)) begin
      @(posedge rst_n);
      $display("INFO enable of %s forced low", gate);
      case (gate)
        "u_cg_slots_0": force dut.g_slot_group[0].u_cg_slots.enable = 1'b0;
        "u_cg_slots_3": force dut.g_slot_group[3].u_cg_slots.enable = 1'b0;
        "u_cg_blocks_new_total": force dut.u_cg_blocks_new_total.enable = 1'b0;
        "u_cg_blocks_resent_total": force dut.u_cg_blocks_resent_total.enable = 1'b0;
        "u_cg_acks_total": force dut.u_cg_acks_total.enable = 1'b0;
        "u_cg_nacks_total": force dut.u_cg_nacks_total.enable = 1'b0;
        "u_cg_acks_ignored_total": force dut.u_cg_acks_ignored_total.enable = 1'b0;
        "u_cg_timeouts_total": force dut.u_cg_timeouts_total.enable = 1'b0;
        "u_cg_snapshot": force dut.u_cg_snapshot.enable = 1'b0;
        "u_cg_quiet": force dut.u_cg_quiet.enable = 1'b0;
        default: $fatal(1, "FAIL unknown gate %s", gate);
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus tasks
  // ---------------------------------------------------------------------------

  // Inputs change just after the rising edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic idle_inputs();
    ack_valid = 0;
    ack_seq = 0;
    ack_nack = 0;
    block_start = 0;
    snapshot_load = 0;
  endtask

  task automatic run_cycles(input int count);
    for (int index = 0; index < count; index++) begin
      next_cycle();
      idle_inputs();
    end
  endtask

  // core_freeze stays high for a few cycles after the release, as in the chip
  task automatic chip_reset();
    rst_n = 0;
    rst_chip_n = 0;
    core_freeze = 1;
    idle_inputs();
    staged_valid = 0;
    next_req = 0;
    run_cycles(3);
    rst_n = 1;
    rst_chip_n = 1;
    release_cycle = cycle;
    run_cycles(4);
    core_freeze = 0;
  endtask

  // Freeze for four cycles, then reset the core for a few
  task automatic core_reset();
    idle_inputs();
    core_freeze = 1;
    run_cycles(4);
    rst_n = 0;
    run_cycles(5);
    rst_n = 1;
    core_freeze = 0;
  endtask

  task automatic send_ack(input int seq, input bit nack);
    ack_valid = 1;
    ack_seq = 12'(seq);
    ack_nack = nack;
    next_cycle();
    idle_inputs();
  endtask

  task automatic take_snapshot();
    snapshot_load = 1;
    next_cycle();
    idle_inputs();
    run_cycles(4);
    snapshot_load = 1;
    next_cycle();
    idle_inputs();
  endtask

  // The link asks for a block and starts it as soon as one is chosen
  task automatic start_block(output bit accepted, output bit was_new, output int slot);
    int wait_cycles;
    next_req = 1;
    next_cycle();
    wait_cycles = 0;
    while (!next_valid && wait_cycles < 20) begin
      next_cycle();
      wait_cycles++;
    end
    accepted = 0;
    was_new = next_new;
    slot = int'(next_slot);
    if (next_valid) begin
      block_start = 1;
      #2;
      accepted = start_accept;
      next_cycle();
      block_start = 0;
    end
    next_req = 0;
  endtask

  task automatic start_new_blocks(input int count);
    bit accepted;
    bit was_new;
    int slot;
    staged_valid = 1;
    for (int index = 0; index < count; index++) begin
      start_block(accepted, was_new, slot);
      expect_true(accepted && was_new, $sformatf("new block %0d not started", index));
    end
    staged_valid = 0;
  endtask

  function automatic int snapshot_base();
    return int'(window_base);
  endfunction

  // ---------------------------------------------------------------------------
  // Directed cases
  // ---------------------------------------------------------------------------

  task automatic case_quiet_time();
    int first_valid;
    staged_valid = 1;
    next_req = 1;
    first_valid = -1;
    for (int index = 0; index < QUIET_CYCLES; index++) begin
      if (index == 100) begin
        ack_valid = 1;
        ack_seq = 0;
      end
      next_cycle();
      idle_inputs();
      if (next_valid && first_valid < 0) begin
        first_valid = cycle - release_cycle;
      end
    end
    expect_true(first_valid == QUIET_CYCLES + 1, $sformatf("first choice %0d cycles after the release", first_valid));
    next_req = 0;
    staged_valid = 0;
    take_snapshot();
    expect_true(acks_ignored_count == 0 && acks_count == 0, "ack during the quiet time was counted");
  endtask

  task automatic case_new_and_acks(input int first_seq);
    int count_before;
    take_snapshot();
    expect_true(int'(window_base) == first_seq && int'(window_next) == first_seq, "window not empty at start");
    start_new_blocks(5);
    take_snapshot();
    expect_true(int'(window_next) == first_seq + 5, "next after five starts");
    send_ack(first_seq, 0);
    send_ack(first_seq + 2, 0);
    run_cycles(2);
    take_snapshot();
    expect_true(int'(window_base) == first_seq + 1, "base after acks of 0 and 2");
    send_ack(first_seq + 1, 0);
    run_cycles(2);
    take_snapshot();
    expect_true(int'(window_base) == first_seq + 3, "base after ack of 1");
    count_before = int'(acks_ignored_count);
    send_ack(first_seq + 1, 0);
    send_ack(first_seq + 100, 0);
    send_ack(first_seq + 100, 1);
    send_ack(first_seq + 4, 0);
    send_ack(first_seq + 4, 1);
    send_ack(first_seq + 3, 0);
    run_cycles(2);
    take_snapshot();
    expect_true(int'(acks_ignored_count) == count_before + 4, "repeated and outside acks not ignored");
    expect_true(int'(window_base) == first_seq + 5, "base after all acks");
  endtask

  task automatic case_nack_resend(input int first_seq);
    bit accepted;
    bit was_new;
    int slot;
    start_new_blocks(3);
    send_ack(first_seq + 1, 1);
    send_ack(first_seq + 1, 1);
    staged_valid = 1;
    start_block(accepted, was_new, slot);
    expect_true(accepted && !was_new && slot == (first_seq + 1) % W, "nacked block not resent first");
    staged_valid = 0;
    send_ack(first_seq + 1, 1);
    send_ack(first_seq, 0);
    send_ack(first_seq + 2, 0);
    start_block(accepted, was_new, slot);
    expect_true(accepted && !was_new && slot == (first_seq + 1) % W, "second nack not resent");
    send_ack(first_seq + 1, 0);
    run_cycles(3);
    take_snapshot();
    expect_true(window_base == window_next, "window not empty after acks");
  endtask

  // An idle link asks every cycle, so the resend choice follows the nack
  // by two edges and the start can come in cycle 2 of the nack budget
  task automatic case_nack_latency(input int first_seq);
    start_new_blocks(1);
    next_req = 1;
    run_cycles(2);
    expect_true(!next_valid, "choice before the nack");
    ack_valid = 1;
    ack_seq = 12'(first_seq);
    ack_nack = 1;
    next_cycle();
    idle_inputs();
    expect_true(!next_valid, "resend chosen in cycle 1");
    next_cycle();
    expect_true(next_valid && !next_new && int'(next_slot) == first_seq % W, "resend not chosen in cycle 2");
    block_start = 1;
    #2;
    expect_true(start_accept, "resend start refused in cycle 2");
    next_cycle();
    block_start = 0;
    next_req = 0;
    send_ack(first_seq, 0);
    run_cycles(2);
  endtask

  // Nack then ack before the resend: the choice is dropped at the start
  task automatic case_stale_choice(input int first_seq);
    start_new_blocks(2);
    send_ack(first_seq, 1);
    next_req = 1;
    run_cycles(2);
    expect_true(next_valid && !next_new, "no resend choice");
    send_ack(first_seq, 0);
    block_start = 1;
    #2;
    expect_true(!start_accept, "acked choice was accepted");
    next_cycle();
    block_start = 0;
    run_cycles(3);
    expect_true(!next_valid, "choice after ack");
    next_req = 0;
    send_ack(first_seq + 1, 0);
    run_cycles(3);
  endtask

  // A second start right after a new start finds the choice stale
  task automatic case_stale_new(input int first_seq);
    staged_valid = 1;
    next_req = 1;
    run_cycles(2);
    expect_true(next_valid && next_new && int'(next_slot) == first_seq % W, "no new choice");
    block_start = 1;
    #2;
    expect_true(start_accept && copy_start && int'(copy_seq) == first_seq, "new start refused");
    next_cycle();
    #2;
    expect_true(next_valid && next_new && int'(next_slot) == first_seq % W, "choice not stale");
    expect_true(!start_accept, "stale new choice accepted");
    next_cycle();
    block_start = 0;
    next_req = 0;
    staged_valid = 0;
    send_ack(first_seq, 0);
    run_cycles(2);
  endtask

  // Ack or nack in the same cycle as the resend start
  task automatic case_same_cycle(input int first_seq, input bit nack);
    start_new_blocks(1);
    send_ack(first_seq, 1);
    next_req = 1;
    run_cycles(2);
    expect_true(next_valid && !next_new, "no resend choice");
    block_start = 1;
    ack_valid = 1;
    ack_seq = 12'(first_seq);
    ack_nack = nack;
    #2;
    expect_true(start_accept, "resend start refused");
    next_cycle();
    idle_inputs();
    next_req = 0;
    run_cycles(3);
    take_snapshot();
    if (nack) begin
      expect_true(window_base == 12'(first_seq), "nack at the start released the block");
      send_ack(first_seq, 0);
      run_cycles(3);
    end else begin
      expect_true(window_base == 12'(first_seq + 1), "ack at the start did not release the block");
    end
  endtask

  task automatic case_timeouts(input int first_seq);
    bit accepted;
    bit was_new;
    int slot;
    int count_before;
    take_snapshot();
    count_before = int'(timeouts_count);
    timeout_tick = 16'd10;
    start_new_blocks(1);
    run_cycles(25);
    next_req = 1;
    run_cycles(2);
    expect_true(!next_valid, "resend chosen before three ticks");
    run_cycles(20);
    expect_true(next_valid && !next_new && int'(next_slot) == first_seq % W, "no resend after four ticks");
    next_req = 0;
    start_block(accepted, was_new, slot);
    expect_true(accepted && !was_new, "timed-out block not resent");
    send_ack(first_seq, 0);
    timeout_tick = 16'd0;
    run_cycles(3);
    take_snapshot();
    expect_true(int'(timeouts_count) == count_before + 1, "TIMEOUTS after one timeout");
  endtask

  // A full window: new blocks wait, a nack for base is resent first, and
  // one tick times out every block
  task automatic case_window_full(input int first_seq);
    bit accepted;
    bit was_new;
    int slot;
    int count_before;
    start_new_blocks(W);
    staged_valid = 1;
    next_req = 1;
    run_cycles(3);
    expect_true(!next_valid, "new block chosen with a full window");
    block_start = 1;
    #2;
    expect_true(!start_accept, "start accepted with a full window");
    next_cycle();
    block_start = 0;
    next_req = 0;
    send_ack(first_seq, 1);
    start_block(accepted, was_new, slot);
    expect_true(accepted && !was_new && slot == first_seq % W, "base not resent first");
    take_snapshot();
    count_before = int'(timeouts_count);
    timeout_tick = 16'd3;
    run_cycles(30);
    timeout_tick = 16'd0;
    run_cycles(3);
    take_snapshot();
    expect_true(int'(timeouts_count) == count_before + W, $sformatf("TIMEOUTS rose by %0d, expected %0d", int'(timeouts_count) - count_before, W));
    for (int index = W - 1; index >= 0; index--) begin
      send_ack(first_seq + index, 0);
    end
    run_cycles(2);
    take_snapshot();
    expect_true(int'(window_base) == ((first_seq + W) & 'hfff), "base after acking a full window");
    staged_valid = 0;
    run_cycles(2);
  endtask

  task automatic case_core_reset(input int first_seq);
    bit accepted;
    bit was_new;
    int slot;
    start_new_blocks(3);
    send_ack(first_seq, 0);
    core_reset();
    run_cycles(2);
    take_snapshot();
    expect_true(int'(window_base) == first_seq + 3 + W && int'(window_next) == first_seq + 3 + W, "renumbering after a core reset");
    expect_true(acks_count == 0 && blocks_new_count == 0, "counters kept through a core reset");
    send_ack(first_seq + 1, 0);
    staged_valid = 1;
    start_block(accepted, was_new, slot);
    staged_valid = 0;
    expect_true(accepted && was_new, "no new block after a core reset");
    take_snapshot();
    expect_true(acks_ignored_count == 1 && acks_count == 0, "old ack not ignored after a core reset");
    send_ack(first_seq + 3 + W, 0);
    run_cycles(2);
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  // Each phase draws its own rates, so the window fills, drains and times out
  task automatic random_traffic(input int cycles);
    int busy;
    int pick;
    int span;
    int ack_rate;
    int nack_rate;
    int longest_block;
    busy = 1;
    for (int index = 0; index < cycles; index++) begin
      if (index % 1500 == 0) begin
        ack_rate = $urandom_range(0, 4) == 0 ? 0 : $urandom_range(2, 60);
        nack_rate = $urandom_range(0, 3) == 0 ? 1 : 5;
        longest_block = $urandom_range(2, 64);
        pick = $urandom_range(0, 6);
        timeout_tick = (pick == 0) ? 16'd0 : (pick == 1) ? 16'd1 : (pick == 2) ? 16'd2 : 16'($urandom_range(3, 300));
      end
      idle_inputs();

      // Link: a block lasts a random time, next_req covers its last cycles
      if (busy > 0) begin
        busy--;
      end
      next_req = (busy <= 3);
      if (busy == 0 && next_valid && $urandom_range(0, 3) != 0) begin
        block_start = 1;
        busy = $urandom_range(2, longest_block);
      end

      // Acks, mostly inside the window
      if (ack_rate != 0 && $urandom_range(1, ack_rate) == 1) begin
        span = (int'(next_seq_now()) - int'(base_seq_now())) & 'hfff;
        pick = $urandom_range(0, 9);
        ack_valid = 1;
        ack_nack = ($urandom_range(1, nack_rate) == 1);
        if (pick < 7 && span > 0) begin
          ack_seq = 12'(int'(base_seq_now()) + $urandom_range(0, span - 1));
        end else if (pick < 8) begin
          ack_seq = base_seq_now() - 12'd1;
        end else if (pick < 9) begin
          ack_seq = next_seq_now() + 12'($urandom_range(0, 1));
        end else begin
          ack_seq = 12'($urandom);
        end
      end

      if ($urandom_range(0, 15) == 0) begin
        staged_valid = !staged_valid;
      end
      snapshot_load = ($urandom_range(0, 7) == 0);

      next_cycle();
      if ($urandom_range(0, 4999) == 0) begin
        block_start = 0;
        busy = 0;
        seen_core_resets++;
        core_reset();
      end
    end
    idle_inputs();
    next_req = 0;
  endtask

  function automatic logic [11:0] base_seq_now();
    return dut.base_seq;
  endfunction

  function automatic logic [11:0] next_seq_now();
    return dut.next_seq;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int first_seq;
    int seed;
    int seed_state;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_state = seed;
    void'($urandom(seed_state));
    timeout_tick = 16'd0;
    staged_valid = 0;
    next_req = 0;
    model_chip_reset();
    model_core_reset();
    model_active = 1;
    chip_reset();
    snapshot_taken = 0;

    case_quiet_time();
    case_new_and_acks(0);
    case_nack_resend(5);
    case_stale_choice(8);
    case_stale_new(10);
    case_same_cycle(11, 0);
    case_same_cycle(12, 1);
    case_nack_latency(13);
    case_timeouts(14);
    case_window_full(15);
    first_seq = 15 + W;
    case_core_reset(first_seq);
    case_new_and_acks(first_seq + 3 + W + 1);

    seen_new = 0;
    seen_resent = 0;
    seen_acks = 0;
    seen_nacks = 0;
    seen_ignored = 0;
    seen_timeouts = 0;
    seen_timeout_bursts = 0;
    seen_full = 0;
    seen_ack_at_start = 0;
    seen_nack_at_start = 0;
    seen_core_resets = 0;
    random_traffic(90000);
    $display("random run: %0d new, %0d resent, %0d acks, %0d nacks, %0d ignored, %0d timeouts (%0d ticks with several)",
             seen_new, seen_resent, seen_acks, seen_nacks, seen_ignored, seen_timeouts, seen_timeout_bursts);
    $display("random run: %0d cycles full, %0d acks and %0d nacks at a resend start, %0d core resets",
             seen_full, seen_ack_at_start, seen_nack_at_start, seen_core_resets);
    if (seen_ack_at_start + seen_nack_at_start == 0 || seen_timeout_bursts == 0 || seen_full == 0) begin
      fail("random run missed a case");
    end
    timeout_tick = 16'd0;
    run_cycles(200);
    take_snapshot();

    errors += gate_write_check_pkg::summary();
    if (errors == 0) begin
      $display("PASS lorca_retx_ctrl_tb WINDOW_BLOCKS=%0d seed %0d: %0d cycles", W, seed, cycle);
      $finish;
    end else begin
      $display("FAIL lorca_retx_ctrl_tb WINDOW_BLOCKS=%0d seed %0d: %0d errors", W, seed, errors);
      $fatal(1);
    end
  end

endmodule
