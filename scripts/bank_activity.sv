// ----------------------------------------------------------------------------
// bank_activity.sv    Write and cycle counters for register banks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module lorca_bank_writes #(
  parameter int INDEX = 0
) (
  input logic          clk,
  input logic [1023:0] value
);

  real             from_ns;
  real             to_ns;
  logic [1023:0]   previous;
  real             previous_ns = -1.0;
  longint unsigned writes = 0;

  initial begin
    if (!$value$plusargs("bank_from_ns=%f", from_ns)) $fatal(1, "no +bank_from_ns");
    if (!$value$plusargs("bank_to_ns=%f", to_ns)) $fatal(1, "no +bank_to_ns");
  end

  // A bank's own clock edge sees the value that its previous edge wrote, so
  // a change is counted against that previous edge
  always @(posedge clk) begin
    if (previous_ns >= from_ns && previous_ns < to_ns && value != previous) begin
      writes++;
    end
    previous = value;
    previous_ns = $realtime;
  end

  final $display("BANK WRITES %0d %m %0d", INDEX, writes);

endmodule

module lorca_bank_enable #(
  parameter int INDEX = 0
) (
  input logic clk,
  input logic enable
);

  real             from_ns;
  real             to_ns;
  longint unsigned enabled = 0;

  initial begin
    if (!$value$plusargs("bank_from_ns=%f", from_ns)) $fatal(1, "no +bank_from_ns");
    if (!$value$plusargs("bank_to_ns=%f", to_ns)) $fatal(1, "no +bank_to_ns");
  end

  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns && enable) begin
      enabled++;
    end
  end

  final $display("BANK ENABLED %0d %m %0d", INDEX, enabled);

endmodule

module lorca_bank_cycles #(
  parameter string NAME = ""
) (
  input logic clk
);

  real             from_ns;
  real             to_ns;
  longint unsigned cycles = 0;

  initial begin
    if (!$value$plusargs("bank_from_ns=%f", from_ns)) $fatal(1, "no +bank_from_ns");
    if (!$value$plusargs("bank_to_ns=%f", to_ns)) $fatal(1, "no +bank_to_ns");
  end

  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      cycles++;
    end
  end

  final $display("BANK CYCLES %s %0d", NAME, cycles);

endmodule
