// ----------------------------------------------------------------------------
// lorca_core.sv    Core integration of every unit and gate
// ----------------------------------------------------------------------------

module lorca_core #(
  parameter int WINDOW_BLOCKS = 64
) (
  input  logic        clk_core,
  input  logic        clk_fe,
  input  logic        spi_sck,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [23:0] port_data,
  input  logic [5:0]  port_frame,
  output logic [5:0]  port_xoff,
  input  logic [3:0]  ack_data,
  input  logic        ack_frame,
  output logic [15:0] link_data,
  output logic        link_frame,
  output logic        link_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  // Clocks and resets
  logic        clk_core_root;
  logic        clk_fe_root;
  logic        clk_spi_root;
  logic        clk_link_root;
  logic [3:0]  group_enable;
  logic        rst_spi_n;
  logic        rst_chip_core_n;
  logic        rst_chip_fe_n;
  logic        rst_core_n;
  logic        rst_link_n;
  logic        rst_fe_n;
  logic        rst_bridge_core_n;
  logic        rst_bridge_fe_n;
  logic        core_freeze;

  // Gated clocks
  logic [5:0]  clk_port_fe;
  logic [5:0]  clk_port_xoff;
  logic [5:0]  clk_port_core;
  logic        clk_framer;
  logic        clk_retx;
  logic        clk_ack_fe;
  logic        clk_ack_core;
  logic        clk_replay;
  logic        clk_link_core;
  logic        clk_link;
  logic        clk_spi;

  // Settings
  logic        core_reset_req;
  logic        fe_reset_req;
  logic [5:0]  port_enable;
  logic [7:0]  xoff_on;
  logic [7:0]  xoff_off;
  logic [15:0] close_idle;
  logic [15:0] timeout_tick;
  logic        config_toggle;
  logic        snapshot_toggle;
  logic [5:0]  port_enable_fe;
  logic [7:0]  xoff_on_fe;
  logic [7:0]  xoff_off_fe;
  logic [15:0] close_idle_core;
  logic [15:0] timeout_tick_core;
  logic [31:0] config_core;
  logic [21:0] config_fe;
  logic        snapshot_load_fe;
  logic        snapshot_load_core;
  logic        snapshot_ack_fe;
  logic        snapshot_ack_core;

  // Snapshot registers
  logic [95:0] port_accepted_count;
  logic [95:0] port_discarded_count;
  logic [15:0] ack_errors_count;
  logic [15:0] blocks_new_count;
  logic [15:0] blocks_resent_count;
  logic [15:0] acks_count;
  logic [15:0] nacks_count;
  logic [15:0] acks_ignored_count;
  logic [15:0] timeouts_count;
  logic [11:0] window_base;
  logic [11:0] window_next;

  // Port buffers to framer
  logic [5:0]  frag_ready;
  logic [41:0] frag_words;
  logic [5:0]  frag_next_ready;
  logic [5:0]  port_rd_en;
  logic [5:0]  port_rd_valid;
  logic [95:0] port_rd_data;

  // Framer, controller and link
  logic        port_reset;
  logic        staged_valid;
  logic        copy_start;
  logic [11:0] copy_seq;
  logic        copy_restart;
  logic [5:0]  copy_slot;
  logic        replay_wr_en;
  logic [5:0]  replay_wr_slot;
  logic [3:0]  replay_wr_word;
  logic [31:0] replay_wr_data;
  logic        replay_rd_en;
  logic [5:0]  replay_rd_slot;
  logic [3:0]  replay_rd_word;
  logic [31:0] replay_rd_data;
  logic        next_req;
  logic        next_valid;
  logic        next_new;
  logic [5:0]  next_slot;
  logic        quiet_time;
  logic        block_start;
  logic        start_accept;
  logic        ack_valid;
  logic [11:0] ack_seq;
  logic        ack_nack;

  // Link output and scan placeholders
  logic [15:0] link_data_func;
  logic [7:0]  scan_out;

  // ---------------------------------------------------------------------------
  // Clocks, resets and shift phases
  // ---------------------------------------------------------------------------

  lorca_clock_reset u_clock_reset (
    .clk_core_pad      (clk_core),
    .clk_fe_pad        (clk_fe),
    .spi_sck_pad       (spi_sck),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .core_reset_req    (core_reset_req),
    .fe_reset_req      (fe_reset_req),
    .clk_core_root     (clk_core_root),
    .clk_fe_root       (clk_fe_root),
    .clk_spi_root      (clk_spi_root),
    .clk_link_root     (clk_link_root),
    .link_clk          (link_clk),
    .group_enable      (group_enable),
    .rst_spi_n         (rst_spi_n),
    .rst_chip_core_n   (rst_chip_core_n),
    .rst_chip_fe_n     (rst_chip_fe_n),
    .rst_core_n        (rst_core_n),
    .rst_link_n        (rst_link_n),
    .rst_fe_n          (rst_fe_n),
    .rst_bridge_core_n (rst_bridge_core_n),
    .rst_bridge_fe_n   (rst_bridge_fe_n),
    .core_freeze       (core_freeze)
  );

  // ---------------------------------------------------------------------------
  // Port receivers, shift groups 0 and 1
  // ---------------------------------------------------------------------------

  // Port 0
  lorca_clock_gate u_cg_port0_fe_g0 (
    .clk_in      (clk_fe_root),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .clk_out     (clk_port_fe[0])
  );

  // The XOFF flop's own gate, placed under its pad with the flop, so
  // that the flop takes its clock from the clk_fe trunk ahead of the
  // port's tree (plan, section 7)
  lorca_clock_gate u_cg_port0_xoff_g0 (
    .clk_in      (clk_fe_root),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .clk_out     (clk_port_xoff[0])
  );

  lorca_clock_gate u_cg_port0_core_g1 (
    .clk_in      (clk_core_root),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .clk_out     (clk_port_core[0])
  );

  lorca_port_rx #(
    .PORT_INDEX (3'd0)
  ) u_port0 (
    .clk_fe            (clk_port_fe[0]),
    .clk_xoff          (clk_port_xoff[0]),
    .clk_core          (clk_port_core[0]),
    .scan_en           (scan_en),
    .rst_fe_n          (rst_fe_n),
    .rst_bridge_fe_n   (rst_bridge_fe_n),
    .rst_bridge_core_n (rst_bridge_core_n),
    .data              (port_data[3:0]),
    .frame             (port_frame[0]),
    .xoff              (port_xoff[0]),
    .port_enable       (port_enable_fe[0]),
    .xoff_on           (xoff_on_fe),
    .xoff_off          (xoff_off_fe),
    .snapshot_load_fe  (snapshot_load_fe),
    .accepted_count    (port_accepted_count[15:0]),
    .discarded_count   (port_discarded_count[15:0]),
    .frag_ready        (frag_ready[0]),
    .frag_words        (frag_words[6:0]),
    .frag_next_ready   (frag_next_ready[0]),
    .rd_en             (port_rd_en[0]),
    .rd_valid          (port_rd_valid[0]),
    .rd_data           (port_rd_data[15:0])
  );

  // Port 1
  lorca_clock_gate u_cg_port1_fe_g0 (
    .clk_in      (clk_fe_root),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .clk_out     (clk_port_fe[1])
  );

  lorca_clock_gate u_cg_port1_xoff_g0 (
    .clk_in      (clk_fe_root),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .clk_out     (clk_port_xoff[1])
  );

  lorca_clock_gate u_cg_port1_core_g1 (
    .clk_in      (clk_core_root),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .clk_out     (clk_port_core[1])
  );

  lorca_port_rx #(
    .PORT_INDEX (3'd1)
  ) u_port1 (
    .clk_fe            (clk_port_fe[1]),
    .clk_xoff          (clk_port_xoff[1]),
    .clk_core          (clk_port_core[1]),
    .scan_en           (scan_en),
    .rst_fe_n          (rst_fe_n),
    .rst_bridge_fe_n   (rst_bridge_fe_n),
    .rst_bridge_core_n (rst_bridge_core_n),
    .data              (port_data[7:4]),
    .frame             (port_frame[1]),
    .xoff              (port_xoff[1]),
    .port_enable       (port_enable_fe[1]),
    .xoff_on           (xoff_on_fe),
    .xoff_off          (xoff_off_fe),
    .snapshot_load_fe  (snapshot_load_fe),
    .accepted_count    (port_accepted_count[31:16]),
    .discarded_count   (port_discarded_count[31:16]),
    .frag_ready        (frag_ready[1]),
    .frag_words        (frag_words[13:7]),
    .frag_next_ready   (frag_next_ready[1]),
    .rd_en             (port_rd_en[1]),
    .rd_valid          (port_rd_valid[1]),
    .rd_data           (port_rd_data[31:16])
  );

  // Port 2
  lorca_clock_gate u_cg_port2_fe_g0 (
    .clk_in      (clk_fe_root),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .clk_out     (clk_port_fe[2])
  );

  lorca_clock_gate u_cg_port2_xoff_g0 (
    .clk_in      (clk_fe_root),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .clk_out     (clk_port_xoff[2])
  );

  lorca_clock_gate u_cg_port2_core_g1 (
    .clk_in      (clk_core_root),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .clk_out     (clk_port_core[2])
  );

  lorca_port_rx #(
    .PORT_INDEX (3'd2)
  ) u_port2 (
    .clk_fe            (clk_port_fe[2]),
    .clk_xoff          (clk_port_xoff[2]),
    .clk_core          (clk_port_core[2]),
    .scan_en           (scan_en),
    .rst_fe_n          (rst_fe_n),
    .rst_bridge_fe_n   (rst_bridge_fe_n),
    .rst_bridge_core_n (rst_bridge_core_n),
    .data              (port_data[11:8]),
    .frame             (port_frame[2]),
    .xoff              (port_xoff[2]),
    .port_enable       (port_enable_fe[2]),
    .xoff_on           (xoff_on_fe),
    .xoff_off          (xoff_off_fe),
    .snapshot_load_fe  (snapshot_load_fe),
    .accepted_count    (port_accepted_count[47:32]),
    .discarded_count   (port_discarded_count[47:32]),
    .frag_ready        (frag_ready[2]),
    .frag_words        (frag_words[20:14]),
    .frag_next_ready   (frag_next_ready[2]),
    .rd_en             (port_rd_en[2]),
    .rd_valid          (port_rd_valid[2]),
    .rd_data           (port_rd_data[47:32])
  );

  // Port 3
  lorca_clock_gate u_cg_port3_fe_g0 (
    .clk_in      (clk_fe_root),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .clk_out     (clk_port_fe[3])
  );

  lorca_clock_gate u_cg_port3_xoff_g0 (
    .clk_in      (clk_fe_root),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .clk_out     (clk_port_xoff[3])
  );

  lorca_clock_gate u_cg_port3_core_g2 (
    .clk_in      (clk_core_root),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .clk_out     (clk_port_core[3])
  );

  lorca_port_rx #(
    .PORT_INDEX (3'd3)
  ) u_port3 (
    .clk_fe            (clk_port_fe[3]),
    .clk_xoff          (clk_port_xoff[3]),
    .clk_core          (clk_port_core[3]),
    .scan_en           (scan_en),
    .rst_fe_n          (rst_fe_n),
    .rst_bridge_fe_n   (rst_bridge_fe_n),
    .rst_bridge_core_n (rst_bridge_core_n),
    .data              (port_data[15:12]),
    .frame             (port_frame[3]),
    .xoff              (port_xoff[3]),
    .port_enable       (port_enable_fe[3]),
    .xoff_on           (xoff_on_fe),
    .xoff_off          (xoff_off_fe),
    .snapshot_load_fe  (snapshot_load_fe),
    .accepted_count    (port_accepted_count[63:48]),
    .discarded_count   (port_discarded_count[63:48]),
    .frag_ready        (frag_ready[3]),
    .frag_words        (frag_words[27:21]),
    .frag_next_ready   (frag_next_ready[3]),
    .rd_en             (port_rd_en[3]),
    .rd_valid          (port_rd_valid[3]),
    .rd_data           (port_rd_data[63:48])
  );

  // Port 4
  lorca_clock_gate u_cg_port4_fe_g3 (
    .clk_in      (clk_fe_root),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .clk_out     (clk_port_fe[4])
  );

  lorca_clock_gate u_cg_port4_xoff_g3 (
    .clk_in      (clk_fe_root),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .clk_out     (clk_port_xoff[4])
  );

  lorca_clock_gate u_cg_port4_core_g2 (
    .clk_in      (clk_core_root),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .clk_out     (clk_port_core[4])
  );

  lorca_port_rx #(
    .PORT_INDEX (3'd4)
  ) u_port4 (
    .clk_fe            (clk_port_fe[4]),
    .clk_xoff          (clk_port_xoff[4]),
    .clk_core          (clk_port_core[4]),
    .scan_en           (scan_en),
    .rst_fe_n          (rst_fe_n),
    .rst_bridge_fe_n   (rst_bridge_fe_n),
    .rst_bridge_core_n (rst_bridge_core_n),
    .data              (port_data[19:16]),
    .frame             (port_frame[4]),
    .xoff              (port_xoff[4]),
    .port_enable       (port_enable_fe[4]),
    .xoff_on           (xoff_on_fe),
    .xoff_off          (xoff_off_fe),
    .snapshot_load_fe  (snapshot_load_fe),
    .accepted_count    (port_accepted_count[79:64]),
    .discarded_count   (port_discarded_count[79:64]),
    .frag_ready        (frag_ready[4]),
    .frag_words        (frag_words[34:28]),
    .frag_next_ready   (frag_next_ready[4]),
    .rd_en             (port_rd_en[4]),
    .rd_valid          (port_rd_valid[4]),
    .rd_data           (port_rd_data[79:64])
  );

  // Port 5
  lorca_clock_gate u_cg_port5_fe_g3 (
    .clk_in      (clk_fe_root),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .clk_out     (clk_port_fe[5])
  );

  lorca_clock_gate u_cg_port5_xoff_g3 (
    .clk_in      (clk_fe_root),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .clk_out     (clk_port_xoff[5])
  );

  lorca_clock_gate u_cg_port5_core_g2 (
    .clk_in      (clk_core_root),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .clk_out     (clk_port_core[5])
  );

  lorca_port_rx #(
    .PORT_INDEX (3'd5)
  ) u_port5 (
    .clk_fe            (clk_port_fe[5]),
    .clk_xoff          (clk_port_xoff[5]),
    .clk_core          (clk_port_core[5]),
    .scan_en           (scan_en),
    .rst_fe_n          (rst_fe_n),
    .rst_bridge_fe_n   (rst_bridge_fe_n),
    .rst_bridge_core_n (rst_bridge_core_n),
    .data              (port_data[23:20]),
    .frame             (port_frame[5]),
    .xoff              (port_xoff[5]),
    .port_enable       (port_enable_fe[5]),
    .xoff_on           (xoff_on_fe),
    .xoff_off          (xoff_off_fe),
    .snapshot_load_fe  (snapshot_load_fe),
    .accepted_count    (port_accepted_count[95:80]),
    .discarded_count   (port_discarded_count[95:80]),
    .frag_ready        (frag_ready[5]),
    .frag_words        (frag_words[41:35]),
    .frag_next_ready   (frag_next_ready[5]),
    .rd_en             (port_rd_en[5]),
    .rd_valid          (port_rd_valid[5]),
    .rd_data           (port_rd_data[95:80])
  );

  // ---------------------------------------------------------------------------
  // Block framer, shift group 1
  // ---------------------------------------------------------------------------

  lorca_clock_gate u_cg_framer_g1 (
    .clk_in      (clk_core_root),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .clk_out     (clk_framer)
  );

  // The framer drops a fragment whose port buffer is cleared under it
  assign port_reset = !rst_bridge_core_n;

  lorca_framer u_framer (
    .clk             (clk_framer),
    .scan_en         (scan_en),
    .rst_n           (rst_core_n),
    .port_reset      (port_reset),
    .frag_ready      (frag_ready),
    .frag_words      (frag_words),
    .frag_next_ready (frag_next_ready),
    .rd_en           (port_rd_en),
    .rd_valid        (port_rd_valid),
    .rd_data         (port_rd_data),
    .close_idle      (close_idle_core),
    .staged_valid    (staged_valid),
    .copy_start      (copy_start),
    .copy_seq        (copy_seq),
    .copy_restart    (copy_restart),
    .copy_slot       (copy_slot),
    .wr_en           (replay_wr_en),
    .wr_slot         (replay_wr_slot),
    .wr_word         (replay_wr_word),
    .wr_data         (replay_wr_data)
  );

  // ---------------------------------------------------------------------------
  // Retransmission controller and core settings, shift group 2
  // ---------------------------------------------------------------------------

  lorca_clock_gate u_cg_retx_g2 (
    .clk_in      (clk_core_root),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .clk_out     (clk_retx)
  );

  lorca_retx_ctrl #(
    .WINDOW_BLOCKS (WINDOW_BLOCKS)
  ) u_retx (
    .clk                 (clk_retx),
    .scan_en             (scan_en),
    .rst_n               (rst_core_n),
    .rst_chip_n          (rst_chip_core_n),
    .core_freeze         (core_freeze),
    .ack_valid           (ack_valid),
    .ack_seq             (ack_seq),
    .ack_nack            (ack_nack),
    .timeout_tick        (timeout_tick_core),
    .staged_valid        (staged_valid),
    .next_req            (next_req),
    .next_valid          (next_valid),
    .next_new            (next_new),
    .next_slot           (next_slot),
    .quiet_time          (quiet_time),
    .block_start         (block_start),
    .start_accept        (start_accept),
    .copy_start          (copy_start),
    .copy_seq            (copy_seq),
    .copy_restart        (copy_restart),
    .copy_slot           (copy_slot),
    .snapshot_load       (snapshot_load_core),
    .blocks_new_count    (blocks_new_count),
    .blocks_resent_count (blocks_resent_count),
    .acks_count          (acks_count),
    .nacks_count         (nacks_count),
    .acks_ignored_count  (acks_ignored_count),
    .timeouts_count      (timeouts_count),
    .window_base         (window_base),
    .window_next         (window_next)
  );

  lorca_config_sync #(
    .WIDTH       (32),
    .RESET_VALUE ({16'h0100, 16'h0800})
  ) u_config_core (
    .clk             (clk_retx),
    .scan_en         (scan_en),
    .rst_n           (rst_chip_core_n),
    .config_toggle   (config_toggle),
    .config_in       ({close_idle, timeout_tick}),
    .snapshot_toggle (snapshot_toggle),
    .config_out      (config_core),
    .snapshot_load   (snapshot_load_core),
    .snapshot_ack    (snapshot_ack_core)
  );

  assign close_idle_core   = config_core[31:16];
  assign timeout_tick_core = config_core[15:0];

  // ---------------------------------------------------------------------------
  // Ack receiver and front-end settings, shift groups 0 and 2
  // ---------------------------------------------------------------------------

  lorca_clock_gate u_cg_ack_fe_g0 (
    .clk_in      (clk_fe_root),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .clk_out     (clk_ack_fe)
  );

  lorca_clock_gate u_cg_ack_core_g2 (
    .clk_in      (clk_core_root),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .clk_out     (clk_ack_core)
  );

  lorca_ack_rx u_ack_rx (
    .clk_fe            (clk_ack_fe),
    .clk_core          (clk_ack_core),
    .scan_en           (scan_en),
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

  lorca_config_sync #(
    .WIDTH       (22),
    .RESET_VALUE ({6'h3f, 8'h80, 8'h60})
  ) u_config_fe (
    .clk             (clk_ack_fe),
    .scan_en         (scan_en),
    .rst_n           (rst_chip_fe_n),
    .config_toggle   (config_toggle),
    .config_in       ({port_enable, xoff_on, xoff_off}),
    .snapshot_toggle (snapshot_toggle),
    .config_out      (config_fe),
    .snapshot_load   (snapshot_load_fe),
    .snapshot_ack    (snapshot_ack_fe)
  );

  assign port_enable_fe = config_fe[21:16];
  assign xoff_on_fe     = config_fe[15:8];
  assign xoff_off_fe    = config_fe[7:0];

  // ---------------------------------------------------------------------------
  // Replay buffer and link transmitter, shift group 3
  // ---------------------------------------------------------------------------

  lorca_clock_gate u_cg_replay_g3 (
    .clk_in      (clk_core_root),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .clk_out     (clk_replay)
  );

  lorca_replay_buffer u_replay (
    .clk     (clk_replay),
    .wr_en   (replay_wr_en),
    .wr_slot (replay_wr_slot),
    .wr_word (replay_wr_word),
    .wr_data (replay_wr_data),
    .rd_en   (replay_rd_en),
    .rd_slot (replay_rd_slot),
    .rd_word (replay_rd_word),
    .rd_data (replay_rd_data)
  );

  lorca_clock_gate u_cg_link_core_g3 (
    .clk_in      (clk_core_root),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .clk_out     (clk_link_core)
  );

  lorca_clock_gate u_cg_link_g3 (
    .clk_in      (clk_link_root),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .clk_out     (clk_link)
  );

  lorca_link_tx u_link_tx (
    .clk_core     (clk_link_core),
    .clk_link     (clk_link),
    .rst_core_n   (rst_core_n),
    .rst_link_n   (rst_link_n),
    .next_req     (next_req),
    .next_valid   (next_valid),
    .next_new     (next_new),
    .next_slot    (next_slot),
    .block_start  (block_start),
    .start_accept (start_accept),
    .quiet_time   (quiet_time),
    .rd_en        (replay_rd_en),
    .rd_slot      (replay_rd_slot),
    .rd_word      (replay_rd_word),
    .rd_data      (replay_rd_data),
    .link_data    (link_data_func),
    .link_frame   (link_frame)
  );

  // ---------------------------------------------------------------------------
  // Configuration registers, shift group 3
  // ---------------------------------------------------------------------------

  lorca_clock_gate u_cg_spi_g3 (
    .clk_in      (clk_spi_root),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .clk_out     (clk_spi)
  );

  lorca_spi_regs u_spi_regs (
    .clk_spi              (clk_spi),
    .rst_n                (rst_spi_n),
    .test_mode            (test_mode),
    .spi_cs_n             (spi_cs_n),
    .spi_mosi             (spi_mosi),
    .spi_miso             (spi_miso),
    .core_reset_req       (core_reset_req),
    .fe_reset_req         (fe_reset_req),
    .port_enable          (port_enable),
    .xoff_on              (xoff_on),
    .xoff_off             (xoff_off),
    .close_idle           (close_idle),
    .timeout_tick         (timeout_tick),
    .config_toggle        (config_toggle),
    .snapshot_toggle      (snapshot_toggle),
    .snapshot_ack_fe      (snapshot_ack_fe),
    .snapshot_ack_core    (snapshot_ack_core),
    .port_accepted_count  (port_accepted_count),
    .port_discarded_count (port_discarded_count),
    .ack_errors_count     (ack_errors_count),
    .blocks_new_count     (blocks_new_count),
    .blocks_resent_count  (blocks_resent_count),
    .acks_count           (acks_count),
    .nacks_count          (nacks_count),
    .acks_ignored_count   (acks_ignored_count),
    .timeouts_count       (timeouts_count),
    .window_base          (window_base),
    .window_next          (window_next)
  );

  // ---------------------------------------------------------------------------
  // Scan-out placeholders and test output multiplexers
  // ---------------------------------------------------------------------------

  lorca_scan_tie u_scan_tie0 (
    .scan_out (scan_out[0])
  );

  lorca_scan_tie u_scan_tie1 (
    .scan_out (scan_out[1])
  );

  lorca_scan_tie u_scan_tie2 (
    .scan_out (scan_out[2])
  );

  lorca_scan_tie u_scan_tie3 (
    .scan_out (scan_out[3])
  );

  lorca_scan_tie u_scan_tie4 (
    .scan_out (scan_out[4])
  );

  lorca_scan_tie u_scan_tie5 (
    .scan_out (scan_out[5])
  );

  lorca_scan_tie u_scan_tie6 (
    .scan_out (scan_out[6])
  );

  lorca_scan_tie u_scan_tie7 (
    .scan_out (scan_out[7])
  );

  // Chains 0 to 7 leave on link_data[7:0] in test mode
  assign link_data[15:8] = link_data_func[15:8];
  assign link_data[7:0]  = test_mode ? scan_out : link_data_func[7:0];

endmodule
