// ----------------------------------------------------------------------------
// lorca_sram_2p_256x16_shared.sv    Port buffer stand-in for the word gate proof
// ----------------------------------------------------------------------------

// Both receivers of the miter read one free value in place of their buffers.
// This holds only while the miter proves the two buffers' inputs equal, so
// that their contents and read data would be equal too.
module lorca_sram_2p_256x16 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [15:0] rd_data
);

  assign rd_data = lorca_port_rx_word_gate.buffer_data;

endmodule
