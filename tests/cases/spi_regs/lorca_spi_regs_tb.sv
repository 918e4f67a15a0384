// ----------------------------------------------------------------------------
// lorca_spi_regs_tb.sv    SPI register unit testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lorca_spi_regs_tb;

  localparam real SCK_HALF  = 50.0;
  localparam real CORE_HALF = 3.571;
  localparam real FE_HALF   = 12.5;

  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        rst_n;
  logic        test_mode;
  logic        clk_core;
  logic        clk_fe;
  logic        fe_running;

  logic        core_reset_req;
  logic        fe_reset_req;
  logic [5:0]  port_enable;
  logic [7:0]  xoff_on;
  logic [7:0]  xoff_off;
  logic [15:0] close_idle;
  logic [15:0] timeout_tick;
  logic        config_toggle;
  logic        snapshot_toggle;
  logic        snapshot_ack_fe;
  logic        snapshot_ack_core;

  logic [21:0] config_fe;
  logic [31:0] config_core;
  logic        snapshot_load_fe;
  logic        snapshot_load_core;

  // Counter owners: live counters and their snapshot registers
  logic [15:0] fe_counter [13];
  logic [15:0] fe_snapshot [13];
  logic [15:0] core_counter [8];
  logic [15:0] core_snapshot [8];
  logic [95:0] port_accepted_count;
  logic [95:0] port_discarded_count;

  int          errors;
  int          checks;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF) clk_core = !clk_core;
  end

  initial begin
    clk_fe = 1'b0;
    #7.3;
    forever begin
      #(FE_HALF);
      if (fe_running) begin
        clk_fe = !clk_fe;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Unit and domain copies
  // ---------------------------------------------------------------------------

  lorca_spi_regs u_dut (
    .clk_spi              (spi_sck),
    .rst_n                (rst_n),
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
    .ack_errors_count     (fe_snapshot[12]),
    .blocks_new_count     (core_snapshot[0]),
    .blocks_resent_count  (core_snapshot[1]),
    .acks_count           (core_snapshot[2]),
    .nacks_count          (core_snapshot[3]),
    .acks_ignored_count   (core_snapshot[4]),
    .timeouts_count       (core_snapshot[5]),
    .window_base          (core_snapshot[6][11:0]),
    .window_next          (core_snapshot[7][11:0])
  );

  lorca_config_sync #(
    .WIDTH       (22),
    .RESET_VALUE ({6'h3f, 8'h80, 8'h60})
  ) u_config_fe (
    .clk             (clk_fe),
    .scan_en         (1'b0),
    .rst_n           (rst_n),
    .config_toggle   (config_toggle),
    .config_in       ({port_enable, xoff_on, xoff_off}),
    .snapshot_toggle (snapshot_toggle),
    .config_out      (config_fe),
    .snapshot_load   (snapshot_load_fe),
    .snapshot_ack    (snapshot_ack_fe)
  );

  lorca_config_sync #(
    .WIDTH       (32),
    .RESET_VALUE ({16'h0100, 16'h0800})
  ) u_config_core (
    .clk             (clk_core),
    .scan_en         (1'b0),
    .rst_n           (rst_n),
    .config_toggle   (config_toggle),
    .config_in       ({close_idle, timeout_tick}),
    .snapshot_toggle (snapshot_toggle),
    .config_out      (config_core),
    .snapshot_load   (snapshot_load_core),
    .snapshot_ack    (snapshot_ack_core)
  );

  always_ff @(posedge clk_fe or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 13; i++) begin
        fe_counter[i] <= 16'(i * 4099 + 17);
        fe_snapshot[i] <= 16'h0000;
      end
    end else begin
      for (int i = 0; i < 13; i++) begin
        fe_counter[i] <= fe_counter[i] + 16'(i + 1);
        if (snapshot_load_fe) begin
          fe_snapshot[i] <= fe_counter[i];
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        core_counter[i] <= 16'(i * 7919 + 3);
        core_snapshot[i] <= 16'h0000;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        core_counter[i] <= core_counter[i] + 16'(3 * i + 1);
        if (snapshot_load_core) begin
          core_snapshot[i] <= core_counter[i];
        end
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 6; n++) begin
      port_accepted_count[16 * n +: 16] = fe_snapshot[n];
      port_discarded_count[16 * n +: 16] = fe_snapshot[6 + n];
    end
  end

  // ---------------------------------------------------------------------------
  // MISO launch check
  // ---------------------------------------------------------------------------

  // spi_miso may only move after a falling edge, never with a rising one
  always @(posedge spi_miso or negedge spi_miso) begin
    if (!spi_cs_n && spi_sck && !test_mode) begin
      $display("FAIL miso changed while spi_sck is high at %0t", $time);
      errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // Copy latency
  // ---------------------------------------------------------------------------

  // Each domain must load its copy two to four of its own cycles after the
  // write, and only then
  realtime toggle_time;
  int  fe_copies;
  int  core_copies;

  always @(posedge config_toggle or negedge config_toggle) begin
    toggle_time = $realtime;
  end

  always @(config_fe) begin
    if (rst_n && fe_running && $realtime > 10.0) begin
      fe_copies++;
      if (($realtime - toggle_time) < 2 * 2 * FE_HALF || ($realtime - toggle_time) > 4 * 2 * FE_HALF) begin
        $display("FAIL front-end copy %0.1f ns after the write", $realtime - toggle_time);
        errors++;
      end
    end
  end

  always @(config_core) begin
    if (rst_n && $realtime > 10.0) begin
      core_copies++;
      if (($realtime - toggle_time) < 2 * 2 * CORE_HALF || ($realtime - toggle_time) > 4 * 2 * CORE_HALF) begin
        $display("FAIL core copy %0.1f ns after the write", $realtime - toggle_time);
        errors++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Settings copy gate checks
  // ---------------------------------------------------------------------------

  // A copy may hold except in its first cycle after rst_n and in the cycle
  // after config_toggle, delayed by the two synchronizer flops, has changed.
  // The delay is rebuilt here from config_toggle instead of reading
  // config_enable, so that a wrong enable in the copy is caught.
  localparam int SYNC_STAGES = 2;

  logic [SYNC_STAGES:0] fe_toggle_delay;
  logic                 fe_startup;
  logic                 fe_may_hold;
  logic [SYNC_STAGES:0] core_toggle_delay;
  logic                 core_startup;
  logic                 core_may_hold;

  always_ff @(posedge clk_fe or negedge rst_n) begin
    if (!rst_n) begin
      fe_toggle_delay <= '0;
      fe_startup <= 1'b1;
    end else begin
      fe_toggle_delay <= {fe_toggle_delay[SYNC_STAGES-1:0], config_toggle};
      fe_startup <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      core_toggle_delay <= '0;
      core_startup <= 1'b1;
    end else begin
      core_toggle_delay <= {core_toggle_delay[SYNC_STAGES-1:0], config_toggle};
      core_startup <= 1'b0;
    end
  end

  assign fe_may_hold = !fe_startup && (fe_toggle_delay[SYNC_STAGES] == fe_toggle_delay[SYNC_STAGES-1]);
  assign core_may_hold = !core_startup && (core_toggle_delay[SYNC_STAGES] == core_toggle_delay[SYNC_STAGES-1]);

  gate_write_check #(
    .NAME  ("u_config_fe.u_cg_config"),
    .WIDTH (22)
  ) u_check_config_fe (
    .clk       (clk_fe),
    .gated_clk (u_config_fe.u_cg_config.clk_out),
    .active    (rst_n),
    .may_hold  (fe_may_hold),
    .d         ({port_enable, xoff_on, xoff_off}),
    .q         (config_fe)
  );

  gate_write_check #(
    .NAME  ("u_config_core.u_cg_config"),
    .WIDTH (32)
  ) u_check_config_core (
    .clk       (clk_core),
    .gated_clk (u_config_core.u_cg_config.clk_out),
    .active    (rst_n),
    .may_hold  (core_may_hold),
    .d         ({close_idle, timeout_tick}),
    .q         (config_core)
  );

  // Bad input, one gate enable held low
  initial begin
    string gate;
    if ($value$plusargs("cut_gate=%s", gate)) begin
      $display("INFO enable of %s forced low", gate);
      case (gate)
        "u_config_fe": force u_config_fe.u_cg_config.enable = 1'b0;
        "u_config_core": force u_config_core.u_cg_config.enable = 1'b0;
        default: $fatal(1, "FAIL unknown gate %s", gate);
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // SPI master
  // ---------------------------------------------------------------------------

  // Mode 0: MOSI set while spi_sck is low, MISO sampled on the rising edge.
  // clocks sets the number of rising edges, so short and long transfers
  // can be made.
  task automatic transfer(input logic [23:0] frame, input int clocks, output logic [23:0] received);
    received = 24'h000000;
    spi_cs_n = 1'b0;
    #(SCK_HALF);
    for (int i = 0; i < clocks; i++) begin
      spi_mosi = (i < 24) ? frame[23 - i] : 1'b0;
      #(SCK_HALF);
      spi_sck = 1'b1;
      if (i < 24) begin
        received[23 - i] = spi_miso;
      end else if (spi_miso !== 1'b0) begin
        $display("FAIL miso high after the 24th clock");
        errors++;
      end
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SCK_HALF);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    logic [23:0] received;
    transfer({1'b0, address, value}, 24, received);
    if (received !== 24'h000000) begin
      $display("FAIL miso not 0 during a write: %h", received);
      errors++;
    end
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    logic [23:0] received;
    transfer({1'b1, address, 16'h0000}, 24, received);
    if (received[23:16] !== 8'h00) begin
      $display("FAIL miso not 0 during the command: %h", received);
      errors++;
    end
    value = received[15:0];
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    read_register(address, value);
    checks++;
    if (value !== expected) begin
      $display("FAIL %s: address %h read %h, expected %h", what, address, value, expected);
      errors++;
    end
  endtask

  task automatic expect_equal(input logic [31:0] value, input logic [31:0] expected, input string what);
    checks++;
    if (value !== expected) begin
      $display("FAIL %s: %h, expected %h", what, value, expected);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  task automatic check_reset_values();
    expect_register(7'h00, 16'h4c52, "ID");
    expect_register(7'h01, 16'h0000, "CONTROL reset");
    expect_register(7'h02, 16'h003f, "PORT_ENABLE reset");
    expect_register(7'h03, 16'h0080, "XOFF_ON reset");
    expect_register(7'h04, 16'h0060, "XOFF_OFF reset");
    expect_register(7'h05, 16'h0100, "CLOSE_IDLE reset");
    expect_register(7'h06, 16'h0800, "TIMEOUT_TICK reset");
    expect_register(7'h07, 16'h0001, "STATUS reset");
    for (int address = 8'h10; address <= 8'h28; address++) begin
      if (!((address >= 8'h16 && address <= 8'h17) || (address >= 8'h1e && address <= 8'h1f))) begin
        expect_register(7'(address), 16'h0000, "counter reset");
      end
    end
  endtask

  task automatic check_writes();
    logic toggle_before;
    toggle_before = config_toggle;
    write_register(7'h02, 16'hffd5);
    expect_register(7'h02, 16'h0015, "PORT_ENABLE write");
    expect_equal(32'(port_enable), 32'h15, "port_enable output");
    expect_equal(32'(config_toggle), 32'(!toggle_before), "config_toggle flips");
    write_register(7'h04, 16'h1234);
    expect_register(7'h04, 16'h0034, "XOFF_OFF write");
    expect_equal(32'(xoff_off), 32'h34, "xoff_off output");
    write_register(7'h05, 16'hbeef);
    expect_register(7'h05, 16'hbeef, "CLOSE_IDLE write");
    expect_equal(32'(close_idle), 32'hbeef, "close_idle output");
    write_register(7'h06, 16'h0000);
    expect_register(7'h06, 16'h0000, "TIMEOUT_TICK write");
    expect_equal(32'(timeout_tick), 32'h0000, "timeout_tick output");
    expect_equal(32'(config_toggle), 32'(toggle_before), "config_toggle after four writes");
    write_register(7'h01, 16'h0003);
    expect_register(7'h01, 16'h0003, "CONTROL write");
    expect_equal(32'({fe_reset_req, core_reset_req}), 32'h3, "reset requests set");
    write_register(7'h01, 16'h0002);
    expect_equal(32'({fe_reset_req, core_reset_req}), 32'h2, "core request cleared");
    write_register(7'h01, 16'h0000);
    expect_equal(32'({fe_reset_req, core_reset_req}), 32'h0, "requests cleared");
  endtask

  task automatic check_xoff_on();
    logic [15:0] values [6] = '{16'd0, 16'd100, 16'd191, 16'd192, 16'd193, 16'd255};
    logic [15:0] stored [6] = '{16'd0, 16'd100, 16'd191, 16'd192, 16'd192, 16'd192};
    for (int i = 0; i < 6; i++) begin
      write_register(7'h03, values[i]);
      expect_register(7'h03, stored[i], "XOFF_ON saturation");
      expect_equal(32'(xoff_on), 32'(stored[i]), "xoff_on output");
    end
    write_register(7'h03, 16'h0150);
    expect_register(7'h03, 16'd192, "XOFF_ON write with upper bits");
    write_register(7'h03, 16'h0080);
  endtask

  task automatic check_ignored();
    logic [23:0] received;
    logic        toggle_before;
    toggle_before = config_toggle;

    // Short transfers
    transfer({1'b0, 7'h05, 16'h1111}, 23, received);
    transfer({1'b0, 7'h05, 16'h2222}, 8, received);
    transfer({1'b0, 7'h05, 16'h3333}, 1, received);
    expect_register(7'h05, 16'hbeef, "short write ignored");
    expect_equal(32'(config_toggle), 32'(toggle_before), "no toggle on short writes");

    // Clocks after the 24th
    transfer({1'b0, 7'h05, 16'h4444}, 30, received);
    expect_register(7'h05, 16'h4444, "long write takes the first 24 bits");
    expect_equal(32'(config_toggle), 32'(!toggle_before), "one toggle on a long write");
    transfer({1'b1, 7'h00, 16'h0000}, 28, received);
    expect_equal(32'(received[15:0]), 32'h4c52, "long read");

    // Read-only and unmapped addresses
    write_register(7'h00, 16'h0000);
    expect_register(7'h00, 16'h4c52, "ID write ignored");
    write_register(7'h07, 16'h0000);
    expect_register(7'h07, 16'h0001, "STATUS write ignored");
    expect_register(7'h08, 16'h0000, "unmapped 0x08");
    expect_register(7'h0f, 16'h0000, "unmapped 0x0f");
    expect_register(7'h16, 16'h0000, "unmapped 0x16");
    expect_register(7'h1f, 16'h0000, "unmapped 0x1f");
    expect_register(7'h29, 16'h0000, "unmapped 0x29");
    expect_register(7'h7f, 16'h0000, "unmapped 0x7f");
    write_register(7'h45, 16'h5555);
    expect_register(7'h05, 16'h4444, "unmapped write ignored");
  endtask

  task automatic check_config_copy();
    time write_end;
    logic [21:0] expected_fe;
    logic [31:0] expected_core;
    write_register(7'h06, 16'h0abc);
    write_end = $time;
    expected_fe = {port_enable, xoff_on, xoff_off};
    expected_core = {close_idle, timeout_tick};
    #(2 * 4 * FE_HALF);
    expect_equal(32'(config_fe), 32'(expected_fe), "front-end copy");
    expect_equal(config_core, expected_core, "core copy");
  endtask

  task automatic check_snapshot();
    logic [15:0] value;
    logic [15:0] expected_fe [13];
    logic [15:0] expected_core [8];

    // Front end stopped, so its ack cannot return
    @(posedge clk_fe);
    fe_running = 1'b0;
    write_register(7'h01, 16'h0004);
    expect_register(7'h01, 16'h0000, "SNAPSHOT reads 0");
    expect_register(7'h07, 16'h0000, "SNAPSHOT_DONE waits for the front end");
    expect_equal(32'(snapshot_toggle), 32'(snapshot_ack_core), "core ack returned");
    expect_equal(32'(snapshot_toggle), 32'(!snapshot_ack_fe), "front-end ack pending");

    fe_running = 1'b1;
    #(10 * 2 * FE_HALF);
    expect_register(7'h07, 16'h0001, "SNAPSHOT_DONE after both acks");
    for (int i = 0; i < 13; i++) begin
      expected_fe[i] = fe_snapshot[i];
    end
    for (int i = 0; i < 8; i++) begin
      expected_core[i] = core_snapshot[i];
    end
    expect_equal(32'(expected_fe[0] != 16'h0000), 32'h1, "snapshot taken");
    for (int n = 0; n < 6; n++) begin
      expect_register(7'(8'h10 + n), expected_fe[n], "PORT_ACCEPTED");
      expect_register(7'(8'h18 + n), expected_fe[6 + n], "PORT_DISCARDED");
    end
    expect_register(7'h25, expected_fe[12], "ACK_ERRORS");
    for (int i = 0; i < 5; i++) begin
      expect_register(7'(8'h20 + i), expected_core[i], "core counter");
    end
    expect_register(7'h26, expected_core[5], "TIMEOUTS");
    expect_register(7'h27, {4'h0, expected_core[6][11:0]}, "WINDOW_BASE");
    expect_register(7'h28, {4'h0, expected_core[7][11:0]}, "WINDOW_NEXT");

    // A second snapshot takes new values
    write_register(7'h01, 16'h0004);
    #(10 * 2 * FE_HALF);
    expect_register(7'h07, 16'h0001, "second SNAPSHOT_DONE");
    read_register(7'h10, value);
    checks++;
    if (value === expected_fe[0]) begin
      $display("FAIL second snapshot kept the old value %h", value);
      errors++;
    end
    expect_equal(32'(value), 32'(fe_snapshot[0]), "second snapshot value");
  endtask

  task automatic check_reset_ignores_transfers();
    logic [23:0] received;
    rst_n = 1'b0;
    #100;
    transfer({1'b0, 7'h05, 16'h7777}, 24, received);
    rst_n = 1'b1;
    #100;
    expect_register(7'h05, 16'h0100, "write during rst_n ignored");
  endtask

  task automatic check_test_mode_reset();
    // In test mode spi_cs_n no longer clears the transfer
    test_mode = 1'b1;
    spi_cs_n = 1'b1;
    #(SCK_HALF);
    for (int i = 0; i < 3; i++) begin
      spi_sck = 1'b1;
      #(SCK_HALF);
      spi_sck = 1'b0;
      #(SCK_HALF);
    end
    expect_equal(32'(u_dut.bit_count), 32'd3, "test mode bit count runs with spi_cs_n high");
    test_mode = 1'b0;
    #(SCK_HALF);
    expect_equal(32'(u_dut.bit_count), 32'd0, "functional mode clears it again");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    errors = 0;
    checks = 0;
    fe_copies = 0;
    core_copies = 0;
    toggle_time = 0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    fe_running = 1'b1;
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    #200;

    check_reset_values();
    check_writes();
    check_xoff_on();
    check_ignored();
    check_config_copy();
    check_snapshot();
    check_reset_ignores_transfers();
    check_test_mode_reset();

    expect_equal(32'(fe_copies > 0 && core_copies > 0), 32'h1, "copies seen");
    errors += gate_write_check_pkg::summary();
    if (errors == 0) begin
      $display("INFO %0d checks, %0d front-end and %0d core copies timed", checks, fe_copies, core_copies);
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL with %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
