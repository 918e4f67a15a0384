// ----------------------------------------------------------------------------
// lorca_port_rx_word_gate.sv    Port receiver against its word gate mutant
// ----------------------------------------------------------------------------

// Every register of a receiver but its word register
`define RECEIVER_STATE(unit) { \
  unit.data_capture, unit.frame_capture, unit.frame_state, unit.assembly, \
  unit.nibble_count, unit.word_valid, unit.header_due, unit.payload_left, \
  unit.crc, unit.write_pointer, unit.commit_pointer, unit.publish_pointer, \
  unit.publish_gray, unit.release_gray_fe, unit.release_pointer_fe, unit.xoff, \
  unit.accepted_total, unit.discarded_total, unit.accepted_count, \
  unit.discarded_count, unit.publish_gray_core, unit.published, \
  unit.ahead_state, unit.ahead_distance_last, unit.next_published, \
  unit.ahead_return, unit.ahead_pointer, unit.header_count, \
  unit.next_announced, unit.header_stored, unit.frag_words, unit.header_next, \
  unit.header_after, unit.header_taken, unit.read_pointer, \
  unit.read_remaining, unit.release_gray, unit.read_idle, unit.header_return, \
  unit.valid_return}

module lorca_port_rx_word_gate (
  input  logic        clk_fe,
  input  logic        clk_xoff,
  input  logic        clk_core,
  input  logic        scan_en,
  input  logic        rst_fe_n,
  input  logic        rst_bridge_fe_n,
  input  logic        rst_bridge_core_n,
  input  logic [3:0]  data,
  input  logic        frame,
  input  logic        port_enable,
  input  logic [7:0]  xoff_on,
  input  logic [7:0]  xoff_off,
  input  logic        snapshot_load_fe,
  input  logic        rd_en,
  input  logic [15:0] buffer_data
);

  typedef struct packed {
    logic        xoff;
    logic [15:0] accepted_count;
    logic [15:0] discarded_count;
    logic        frag_ready;
    logic [6:0]  frag_words;
    logic        frag_next_ready;
    logic        rd_valid;
    logic [15:0] rd_data;
  } pins_t;

  pins_t original;
  pins_t mutant;

  // ---------------------------------------------------------------------------
  // Receivers
  // ---------------------------------------------------------------------------

  lorca_port_rx #(
    .PORT_INDEX (3'd2)
  ) u_original (
    .clk_fe            (clk_fe),
    .clk_xoff          (clk_xoff),
    .clk_core          (clk_core),
    .scan_en           (scan_en),
    .rst_fe_n          (rst_fe_n),
    .rst_bridge_fe_n   (rst_bridge_fe_n),
    .rst_bridge_core_n (rst_bridge_core_n),
    .data              (data),
    .frame             (frame),
    .xoff              (original.xoff),
    .port_enable       (port_enable),
    .xoff_on           (xoff_on),
    .xoff_off          (xoff_off),
    .snapshot_load_fe  (snapshot_load_fe),
    .accepted_count    (original.accepted_count),
    .discarded_count   (original.discarded_count),
    .frag_ready        (original.frag_ready),
    .frag_words        (original.frag_words),
    .frag_next_ready   (original.frag_next_ready),
    .rd_en             (rd_en),
    .rd_valid          (original.rd_valid),
    .rd_data           (original.rd_data)
  );

  lorca_port_rx_mutant #(
    .PORT_INDEX (3'd2)
  ) u_mutant (
    .clk_fe            (clk_fe),
    .clk_xoff          (clk_xoff),
    .clk_core          (clk_core),
    .scan_en           (scan_en),
    .rst_fe_n          (rst_fe_n),
    .rst_bridge_fe_n   (rst_bridge_fe_n),
    .rst_bridge_core_n (rst_bridge_core_n),
    .data              (data),
    .frame             (frame),
    .xoff              (mutant.xoff),
    .port_enable       (port_enable),
    .xoff_on           (xoff_on),
    .xoff_off          (xoff_off),
    .snapshot_load_fe  (snapshot_load_fe),
    .accepted_count    (mutant.accepted_count),
    .discarded_count   (mutant.discarded_count),
    .frag_ready        (mutant.frag_ready),
    .frag_words        (mutant.frag_words),
    .frag_next_ready   (mutant.frag_next_ready),
    .rd_en             (rd_en),
    .rd_valid          (mutant.rd_valid),
    .rd_data           (mutant.rd_data)
  );

  // ---------------------------------------------------------------------------
  // Environment
  // ---------------------------------------------------------------------------

  // scan_en is held low, as the chains are inserted after synthesis and the
  // RTL cannot shift
  always_comb begin
    assume (!scan_en);
  end

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------

  // Outputs, in every step of every clock
  always_comb begin
    pins_equal : assert (original == mutant);
  end

  // Buffer inputs, which the shared read data relies on. Write data counts
  // only with the write enable, as the macro takes it only then.
  always_comb begin
    buffer_write_enable_equal  : assert (u_original.u_sram.wr_en == u_mutant.u_sram.wr_en);
    buffer_write_address_equal : assert (u_original.u_sram.wr_addr == u_mutant.u_sram.wr_addr);
    buffer_write_data_equal    : assert (!u_original.u_sram.wr_en
                                         || (u_original.u_sram.wr_data == u_mutant.u_sram.wr_data));
    buffer_read_enable_equal   : assert (u_original.u_sram.rd_en == u_mutant.u_sram.rd_en);
    buffer_read_address_equal  : assert (u_original.u_sram.rd_addr == u_mutant.u_sram.rd_addr);
  end

  // Reach of the mutant's extra load
  always_comb begin
    word_differs : cover (u_original.word != u_mutant.word);
  end

  // ---------------------------------------------------------------------------
  // Strengthening
  // ---------------------------------------------------------------------------

  // Every register but the word register is equal in both receivers, and
  // the word register is equal while word_valid is set. The induction needs
  // both to rule out states that reset never reaches.
  always_comb begin
    state_equal      : assert (`RECEIVER_STATE(u_original) == `RECEIVER_STATE(u_mutant));
    valid_word_equal : assert (!u_original.word_valid || (u_original.word == u_mutant.word));
  end

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_sync_equal
    always_comb begin
      release_meta_equal : assert (u_original.g_release_sync[bit_index].u_sync.meta
                                   == u_mutant.g_release_sync[bit_index].u_sync.meta);
      publish_meta_equal : assert (u_original.g_publish_sync[bit_index].u_sync.meta
                                   == u_mutant.g_publish_sync[bit_index].u_sync.meta);
    end
  end

endmodule

`undef RECEIVER_STATE
