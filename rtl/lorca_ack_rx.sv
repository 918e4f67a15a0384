// ----------------------------------------------------------------------------
// lorca_ack_rx.sv    Ack word receiver and clock-crossing buffer
// ----------------------------------------------------------------------------

module lorca_ack_rx (
  input  logic        clk_fe,
  input  logic        clk_core,
  input  logic        scan_en,
  input  logic        rst_chip_fe_n,
  input  logic        rst_fe_n,
  input  logic        rst_bridge_fe_n,
  input  logic        rst_bridge_core_n,
  input  logic [3:0]  ack_data,
  input  logic        ack_frame,
  output logic        ack_valid,
  output logic [11:0] ack_seq,
  output logic        ack_nack,
  input  logic        snapshot_load_fe,
  output logic [15:0] ack_errors_count
);

  import lorca_crc_pkg::*;

  localparam int DEPTH_BITS = 3;
  localparam int POINTER_BITS = DEPTH_BITS + 1;

  // Front-end side
  logic                    aligned;
  logic [3:0]              data_capture;
  logic                    frame_capture;
  logic [1:0]              nibble_index;
  logic [11:0]             word_high;
  logic [15:0]             word;
  logic                    word_done;
  logic                    word_good;
  logic                    frame_short;
  logic                    buffer_full;
  logic                    buffer_write;
  logic                    word_error;
  logic                    reader_running;
  logic [12:0]             entry [2**DEPTH_BITS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_fe;
  logic [15:0]             ack_errors_total;
  logic                    word_high_enable;
  logic                    write_enable;
  logic                    clk_word_high;
  logic                    clk_write;
  logic                    errors_enable;
  logic                    snapshot_enable;
  logic                    clk_errors;
  logic                    clk_snapshot;

  // Core side
  logic                    writer_running;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_core;
  logic                    buffer_empty;
  logic                    read_enable;
  logic                    ack_out_enable;
  logic                    clk_read;
  logic                    clk_ack_out;

  // ---------------------------------------------------------------------------
  // Buffer reset handshake
  // ---------------------------------------------------------------------------

  // Each side holds its pointer at zero while the other side is in reset.
  // The flags are reset synchronizers used as data. They fall with the other
  // side's reset, before a pointer change can cross, and rise two cycles
  // after its release. This relies on every bridge reset lasting at least
  // two clk_fe cycles, so the side left running has cleared its pointer
  // before the reset side runs again and no old write pointer is ever seen.
  lorca_reset_sync u_reader_running (
    .clk       (clk_fe),
    .rst_in_n  (rst_bridge_core_n),
    .rst_out_n (reader_running)
  );

  lorca_reset_sync u_writer_running (
    .clk       (clk_core),
    .rst_in_n  (rst_bridge_fe_n),
    .rst_out_n (writer_running)
  );

  // ---------------------------------------------------------------------------
  // Word capture
  // ---------------------------------------------------------------------------

  // The nibble phase runs through CORE_RESET and FE_RESET, so a run of ack
  // words stays framed across them. After rst_n the phase is unknown, and
  // the frame is taken as low until ack_frame has been seen low once.
  always_ff @(posedge clk_fe or negedge rst_chip_fe_n) begin
    if (!rst_chip_fe_n) begin
      aligned <= 1'b0;
    end else if (!ack_frame) begin
      aligned <= 1'b1;
    end
  end

  always_ff @(posedge clk_fe or negedge rst_chip_fe_n) begin
    if (!rst_chip_fe_n) begin
      data_capture <= '0;
      frame_capture <= 1'b0;
    end else begin
      data_capture <= ack_data;
      frame_capture <= ack_frame && aligned;
    end
  end

  always_ff @(posedge clk_fe or negedge rst_chip_fe_n) begin
    if (!rst_chip_fe_n) begin
      nibble_index <= '0;
    end else if (frame_capture) begin
      nibble_index <= nibble_index + 2'd1;
    end else begin
      nibble_index <= '0;
    end
  end

  // Word shift register
  assign word_high_enable = frame_capture;

  lorca_clock_gate u_cg_word_high (
    .clk_in      (clk_fe),
    .enable      (word_high_enable),
    .test_enable (scan_en),
    .clk_out     (clk_word_high)
  );

  always_ff @(posedge clk_word_high or negedge rst_chip_fe_n) begin
    if (!rst_chip_fe_n) begin
      word_high <= '0;
    end else begin
      word_high <= {word_high[7:0], data_capture};
    end
  end

  assign word = {word_high, data_capture};
  assign word_done = frame_capture && (nibble_index == 2'd3);
  assign word_good = crc3_ack(word[15:3]) == word[2:0];
  assign frame_short = !frame_capture && (nibble_index != 2'd0);

  // While the core side is in reset the pointer stays at zero, so words are
  // dropped, and they are not counted
  assign buffer_full = write_gray == {~read_gray_fe[POINTER_BITS-1:POINTER_BITS-2], read_gray_fe[POINTER_BITS-3:0]};
  assign buffer_write = word_done && word_good && !buffer_full;
  assign word_error = reader_running && ((word_done && (!word_good || buffer_full)) || frame_short);

  // ---------------------------------------------------------------------------
  // Buffer write side
  // ---------------------------------------------------------------------------

  // Entries, one gate each
  for (genvar index = 0; index < 2**DEPTH_BITS; index++) begin : g_entry
    logic        entry_enable;
    logic        clk_entry;
    logic [12:0] stored;

    assign entry_enable = buffer_write && (write_pointer[DEPTH_BITS-1:0] == DEPTH_BITS'(index));

    lorca_clock_gate u_cg_entry (
      .clk_in      (clk_fe),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .clk_out     (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      stored <= word[15:3];
    end

    assign entry[index] = stored;
  end

  // Write pointer
  assign write_pointer_next = write_pointer + 1'b1;
  assign write_enable = !reader_running || buffer_write;

  lorca_clock_gate u_cg_write (
    .clk_in      (clk_fe),
    .enable      (write_enable),
    .test_enable (scan_en),
    .clk_out     (clk_write)
  );

  always_ff @(posedge clk_write or negedge rst_bridge_fe_n) begin
    if (!rst_bridge_fe_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (!reader_running) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar index = 0; index < POINTER_BITS; index++) begin : g_sync_read
    lorca_sync u_sync (
      .clk      (clk_fe),
      .rst_n    (rst_bridge_fe_n),
      .data_in  (read_gray[index]),
      .data_out (read_gray_fe[index])
    );
  end

  // ---------------------------------------------------------------------------
  // Buffer read side
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < POINTER_BITS; index++) begin : g_sync_write
    lorca_sync u_sync (
      .clk      (clk_core),
      .rst_n    (rst_bridge_core_n),
      .data_in  (write_gray[index]),
      .data_out (write_gray_core[index])
    );
  end

  assign buffer_empty = read_gray == write_gray_core;
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge clk_core or negedge rst_bridge_core_n) begin
    if (!rst_bridge_core_n) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= writer_running && !buffer_empty;
    end
  end

  // Read pointer
  assign read_enable = !writer_running || !buffer_empty;

  lorca_clock_gate u_cg_read (
    .clk_in      (clk_core),
    .enable      (read_enable),
    .test_enable (scan_en),
    .clk_out     (clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_bridge_core_n) begin
    if (!rst_bridge_core_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (!writer_running) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Entries cross without a synchronizer. Each is stable from the write
  // pointer update that makes it visible until it has been read.
  assign ack_out_enable = writer_running && !buffer_empty;

  lorca_clock_gate u_cg_ack_out (
    .clk_in      (clk_core),
    .enable      (ack_out_enable),
    .test_enable (scan_en),
    .clk_out     (clk_ack_out)
  );

  always_ff @(posedge clk_ack_out or negedge rst_bridge_core_n) begin
    if (!rst_bridge_core_n) begin
      ack_seq <= '0;
      ack_nack <= 1'b0;
    end else begin
      ack_seq <= entry[read_pointer[DEPTH_BITS-1:0]][12:1];
      ack_nack <= entry[read_pointer[DEPTH_BITS-1:0]][0];
    end
  end

  // ---------------------------------------------------------------------------
  // Error counter
  // ---------------------------------------------------------------------------

  assign errors_enable = word_error;

  lorca_clock_gate u_cg_errors (
    .clk_in      (clk_fe),
    .enable      (errors_enable),
    .test_enable (scan_en),
    .clk_out     (clk_errors)
  );

  always_ff @(posedge clk_errors or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      ack_errors_total <= '0;
    end else begin
      ack_errors_total <= ack_errors_total + 16'd1;
    end
  end

  // Snapshot copy
  assign snapshot_enable = snapshot_load_fe;

  lorca_clock_gate u_cg_snapshot (
    .clk_in      (clk_fe),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .clk_out     (clk_snapshot)
  );

  always_ff @(posedge clk_snapshot or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      ack_errors_count <= '0;
    end else begin
      ack_errors_count <= ack_errors_total;
    end
  end

  // A word takes four clk_fe cycles and the core reads one per cycle, so
  // the buffer never holds more than two words
  assert property (@(posedge clk_fe) disable iff (!rst_bridge_fe_n) !(reader_running && word_done && word_good && buffer_full));

endmodule
