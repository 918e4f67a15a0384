// ----------------------------------------------------------------------------
// lorca_config_sync.sv    Settings copy and snapshot handshake per domain
// ----------------------------------------------------------------------------

module lorca_config_sync #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic             config_toggle,
  input  logic [WIDTH-1:0] config_in,
  input  logic             snapshot_toggle,
  output logic [WIDTH-1:0] config_out,
  output logic             snapshot_load,
  output logic             snapshot_ack
);

  logic config_toggle_synced;
  logic config_toggle_seen;
  logic startup_load;
  logic config_enable;
  logic clk_config;
  logic snapshot_toggle_synced;
  logic snapshot_toggle_seen;

  // ---------------------------------------------------------------------------
  // Settings copy
  // ---------------------------------------------------------------------------

  lorca_sync u_sync_config (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (config_toggle),
    .data_out (config_toggle_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_load <= 1'b1;
      config_toggle_seen <= 1'b0;
    end else begin
      startup_load <= 1'b0;
      config_toggle_seen <= config_toggle_synced;
    end
  end

  // config_in is sampled without a synchronizer. It is stable here, because
  // it only changes together with config_toggle, and a domain reset is
  // released within a few cycles of the write that ends it while two SPI
  // writes are microseconds apart.
  assign config_enable = startup_load || (config_toggle_synced != config_toggle_seen);

  lorca_clock_gate u_cg_config (
    .clk_in      (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .clk_out     (clk_config)
  );

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      config_out <= RESET_VALUE;
    end else begin
      config_out <= config_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot handshake
  // ---------------------------------------------------------------------------

  lorca_sync u_sync_snapshot (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (snapshot_toggle),
    .data_out (snapshot_toggle_synced)
  );

  // The ack moves on the edge that loads the snapshot registers, so they are
  // stable before it reaches the SPI side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_toggle_seen <= 1'b0;
      snapshot_load <= 1'b0;
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_toggle_seen <= snapshot_toggle_synced;
      snapshot_load <= snapshot_toggle_synced != snapshot_toggle_seen;
      snapshot_ack <= snapshot_toggle_seen;
    end
  end

endmodule
