// ----------------------------------------------------------------------------
// gate_write_check.sv    Write check of one clock-gated register bank
// ----------------------------------------------------------------------------

// Totals of every checker in the testbench
package gate_write_check_pkg;

  int failures = 0;
  int needed_writes [string];
  int open_edges [string];

  // Returns the failures plus one for every gate that never met a needed
  // write, because such a check has shown nothing
  function automatic int summary();
    int result;
    result = failures;
    foreach (needed_writes[name]) begin
      $display("INFO gate %s: %0d needed writes, %0d open edges", name, needed_writes[name], open_edges[name]);
      if (needed_writes[name] == 0) begin
        $display("FAIL gate %s: no needed write was seen, the check did not run", name);
        result++;
      end
    end
    if (needed_writes.num() == 0) begin
      $display("FAIL gate checks: no checker in the testbench");
      result++;
    end
    return result;
  endfunction

endpackage

// The bank's D and Q are sampled at the rising edge of the ungated clock
// and judged at its falling edge, after the gated edge if there was one. A
// write is needed wherever D differs from Q and the testbench does not
// allow the bank to hold. On an edge with the gate closed, a needed write
// fails, and so does any change of Q. On an open edge, Q must have taken D,
// which shows that d and q name the bank. may_hold is sampled with D, or
// at the falling edge with HOLD_AFTER set, when it is read from what the
// edge has done.
module gate_write_check #(
  parameter string NAME       = "",
  parameter int    INDEX      = -1,
  parameter int    WIDTH      = 1,
  parameter bit    HOLD_AFTER = 1'b0
) (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             active,
  input  logic             may_hold,
  input  logic [WIDTH-1:0] d,
  input  logic [WIDTH-1:0] q
);

  import gate_write_check_pkg::*;

  localparam int REPORT_LIMIT = 5;

  string            label;
  int               reported;
  logic [WIDTH-1:0] d_sampled;
  logic [WIDTH-1:0] q_before;
  logic             hold_sampled;
  logic             armed;
  logic             opened;

  initial begin
    label = (INDEX < 0) ? NAME : $sformatf("%s[%0d]", NAME, INDEX);
    needed_writes[label] = 0;
    open_edges[label] = 0;
    reported = 0;
    armed = 1'b0;
    opened = 1'b0;
  end

  task automatic fail(input string message);
    failures++;
    if (reported < REPORT_LIMIT) begin
      $display("FAIL gate %s: %s at %0t (D %h, Q %h before and %h after the edge)",
               label, message, $time, d_sampled, q_before, q);
    end
    reported++;
  endtask

  // A reset within the cycle makes Q move without a clock
  always @(negedge active) begin
    armed = 1'b0;
  end

  always @(posedge gated_clk) begin
    opened = 1'b1;
  end

  always @(posedge clk) begin
    d_sampled = d;
    q_before = q;
    hold_sampled = may_hold;
    armed = active;
  end

  always @(negedge clk) begin
    if (HOLD_AFTER) begin
      hold_sampled = may_hold;
    end
    if (armed && active) begin
      if ((d_sampled !== q_before) && !hold_sampled) begin
        needed_writes[label]++;
      end
      if (opened) begin
        open_edges[label]++;
        if (q !== d_sampled) begin
          fail("Q did not take D on an open edge");
        end
      end else begin
        if ((d_sampled !== q_before) && !hold_sampled) begin
          fail("needed write with the gate closed");
        end
        if (q !== q_before) begin
          fail("Q changed with the gate closed");
        end
      end
    end
    armed = 1'b0;
    opened = 1'b0;
  end

endmodule
