// ----------------------------------------------------------------------------
// lorca_clock_reset.sv    Clock roots, reset sequencing and shift phases
// ----------------------------------------------------------------------------

module lorca_clock_reset (
  input  logic       clk_core_pad,
  input  logic       clk_fe_pad,
  input  logic       spi_sck_pad,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       core_reset_req,
  input  logic       fe_reset_req,
  output logic       clk_core_root,
  output logic       clk_fe_root,
  output logic       clk_spi_root,
  output logic       clk_link_root,
  output logic       link_clk,
  output logic [3:0] group_enable,
  output logic       rst_spi_n,
  output logic       rst_chip_core_n,
  output logic       rst_chip_fe_n,
  output logic       rst_core_n,
  output logic       rst_link_n,
  output logic       rst_fe_n,
  output logic       rst_bridge_core_n,
  output logic       rst_bridge_fe_n,
  output logic       core_freeze
);

  logic       clk_core_gated;
  logic       clk_fe_gated;
  logic       clk_link_gated;
  logic [1:0] shift_phase_count;
  logic       link_divider;

  logic       chip_core_synced_n;
  logic       chip_fe_synced_n;
  logic       core_synced_n;
  logic       link_synced_n;
  logic       fe_synced_n;
  logic       bridge_core_synced_n;
  logic       bridge_fe_synced_n;

  logic       core_request;
  logic       fe_request;
  logic       fe_request_core;
  logic       core_release_fe;
  logic [1:0] freeze_count;
  logic       core_reset_enter;
  logic       core_release;

  logic       core_clear_n;
  logic       link_clear_n;
  logic       fe_clear_n;
  logic       bridge_core_clear_n;
  logic       bridge_fe_clear_n;

  // ---------------------------------------------------------------------------
  // Root clocks
  // ---------------------------------------------------------------------------

  assign clk_core_root = clk_core_pad;

  lorca_clock_mux u_mux_fe (
    .clk_func    (clk_fe_pad),
    .clk_test    (clk_core_pad),
    .select_test (test_mode),
    .clk_out     (clk_fe_root)
  );

  lorca_clock_mux u_mux_spi (
    .clk_func    (spi_sck_pad),
    .clk_test    (clk_core_pad),
    .select_test (test_mode),
    .clk_out     (clk_spi_root)
  );

  lorca_clock_mux u_mux_link (
    .clk_func    (link_divider),
    .clk_test    (clk_core_pad),
    .select_test (test_mode),
    .clk_out     (clk_link_root)
  );

  // ---------------------------------------------------------------------------
  // Shift phases and group 3 gates
  // ---------------------------------------------------------------------------

  // The counter runs on the ungated pad clock and stays out of the chains.
  // Its reset equals rst_n in test mode, where the count is used.
  always_ff @(posedge clk_core_pad or negedge rst_chip_core_n) begin
    if (!rst_chip_core_n) begin
      shift_phase_count <= 2'd0;
    end else if (!scan_en) begin
      shift_phase_count <= 2'd0;
    end else begin
      shift_phase_count <= shift_phase_count + 2'd1;
    end
  end

  assign group_enable[0] = !scan_en || (shift_phase_count == 2'd0);
  assign group_enable[1] = !scan_en || (shift_phase_count == 2'd1);
  assign group_enable[2] = !scan_en || (shift_phase_count == 2'd2);
  assign group_enable[3] = !scan_en || (shift_phase_count == 2'd3);

  lorca_clock_gate u_cg_clkrst_core_g3 (
    .clk_in      (clk_core_pad),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .clk_out     (clk_core_gated)
  );

  lorca_clock_gate u_cg_clkrst_fe_g3 (
    .clk_in      (clk_fe_root),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .clk_out     (clk_fe_gated)
  );

  lorca_clock_gate u_cg_clkrst_link_g3 (
    .clk_in      (clk_link_root),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .clk_out     (clk_link_gated)
  );

  // ---------------------------------------------------------------------------
  // Link divider and forwarded clock
  // ---------------------------------------------------------------------------

  // Both run from rst_n alone, so clk_link keeps running through a core reset
  // and the link reset below can be released on it.
  always_ff @(posedge clk_core_gated or negedge rst_chip_core_n) begin
    if (!rst_chip_core_n) begin
      link_divider <= 1'b0;
    end else begin
      link_divider <= !link_divider;
    end
  end

  // Sampled on the falling edge, so link_clk rises three core half periods
  // (10.71 ns) after the clk_link edge that launches the data
  always_ff @(negedge clk_core_gated or negedge rst_chip_core_n) begin
    if (!rst_chip_core_n) begin
      link_clk <= 1'b0;
    end else begin
      link_clk <= !link_divider;
    end
  end

  // ---------------------------------------------------------------------------
  // Chip reset, rst_n alone
  // ---------------------------------------------------------------------------

  assign rst_spi_n = rst_n;

  lorca_reset_sync u_reset_sync_chip_core (
    .clk       (clk_core_gated),
    .rst_in_n  (rst_n),
    .rst_out_n (chip_core_synced_n)
  );

  lorca_reset_sync u_reset_sync_chip_fe (
    .clk       (clk_fe_gated),
    .rst_in_n  (rst_n),
    .rst_out_n (chip_fe_synced_n)
  );

  // ---------------------------------------------------------------------------
  // Request synchronizers
  // ---------------------------------------------------------------------------

  lorca_sync u_sync_core_request (
    .clk      (clk_core_gated),
    .rst_n    (rst_chip_core_n),
    .data_in  (core_reset_req),
    .data_out (core_request)
  );

  lorca_sync u_sync_fe_request_core (
    .clk      (clk_core_gated),
    .rst_n    (rst_chip_core_n),
    .data_in  (fe_reset_req),
    .data_out (fe_request_core)
  );

  lorca_sync u_sync_fe_request (
    .clk      (clk_fe_gated),
    .rst_n    (rst_chip_fe_n),
    .data_in  (fe_reset_req),
    .data_out (fe_request)
  );

  // The front-end side of the port buffers follows the core reset itself,
  // not the raw bit, so it never clears while the core side still reads
  lorca_sync u_sync_core_release_fe (
    .clk      (clk_fe_gated),
    .rst_n    (rst_chip_fe_n),
    .data_in  (core_release),
    .data_out (core_release_fe)
  );

  // ---------------------------------------------------------------------------
  // Core reset sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core_gated or negedge rst_chip_core_n) begin
    if (!rst_chip_core_n) begin
      freeze_count <= 2'd0;
    end else if (!core_request) begin
      freeze_count <= 2'd0;
    end else if (freeze_count != 2'd3) begin
      freeze_count <= freeze_count + 2'd1;
    end
  end

  always_ff @(posedge clk_core_gated or negedge rst_chip_core_n) begin
    if (!rst_chip_core_n) begin
      core_reset_enter <= 1'b0;
    end else begin
      core_reset_enter <= core_request && (freeze_count == 2'd3);
    end
  end

  // Lets the core out of reset only once the link domain is out, so the link
  // is always ready first. It starts clear, which orders the release after
  // rst_n too.
  always_ff @(posedge clk_core_gated or negedge rst_chip_core_n) begin
    if (!rst_chip_core_n) begin
      core_release <= 1'b0;
    end else if (core_request && (freeze_count == 2'd3)) begin
      core_release <= 1'b0;
    end else if (!core_reset_enter && link_synced_n) begin
      core_release <= 1'b1;
    end
  end

  assign core_freeze = !test_mode && (core_request || !core_release || !core_synced_n);

  // ---------------------------------------------------------------------------
  // Domain reset synchronizers
  // ---------------------------------------------------------------------------

  // Every assert term is masked in test mode, because the second stages are
  // scan flops and shifting must never clear them
  assign core_clear_n        = rst_n && (test_mode || core_release);
  assign link_clear_n        = rst_n && (test_mode || !core_reset_enter);
  assign fe_clear_n          = rst_n && (test_mode || !fe_request);
  assign bridge_core_clear_n = rst_n && (test_mode || (core_release && !fe_request_core));
  assign bridge_fe_clear_n   = rst_n && (test_mode || (core_release_fe && !fe_request));

  lorca_reset_sync u_reset_sync_core (
    .clk       (clk_core_gated),
    .rst_in_n  (core_clear_n),
    .rst_out_n (core_synced_n)
  );

  lorca_reset_sync u_reset_sync_link (
    .clk       (clk_link_gated),
    .rst_in_n  (link_clear_n),
    .rst_out_n (link_synced_n)
  );

  lorca_reset_sync u_reset_sync_fe (
    .clk       (clk_fe_gated),
    .rst_in_n  (fe_clear_n),
    .rst_out_n (fe_synced_n)
  );

  lorca_reset_sync u_reset_sync_bridge_core (
    .clk       (clk_core_gated),
    .rst_in_n  (bridge_core_clear_n),
    .rst_out_n (bridge_core_synced_n)
  );

  lorca_reset_sync u_reset_sync_bridge_fe (
    .clk       (clk_fe_gated),
    .rst_in_n  (bridge_fe_clear_n),
    .rst_out_n (bridge_fe_synced_n)
  );

  // ---------------------------------------------------------------------------
  // Test bypass
  // ---------------------------------------------------------------------------

  assign rst_chip_core_n   = test_mode ? rst_n : chip_core_synced_n;
  assign rst_chip_fe_n     = test_mode ? rst_n : chip_fe_synced_n;
  assign rst_core_n        = test_mode ? rst_n : core_synced_n;
  assign rst_link_n        = test_mode ? rst_n : link_synced_n;
  assign rst_fe_n          = test_mode ? rst_n : fe_synced_n;
  assign rst_bridge_core_n = test_mode ? rst_n : bridge_core_synced_n;
  assign rst_bridge_fe_n   = test_mode ? rst_n : bridge_fe_synced_n;

endmodule
