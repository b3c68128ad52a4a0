// Single-port 64 x 28 table.
// The clock pin runs only in cycles where the table is enabled: a clock gate
// enabled by the same enable that the macro samples at that edge, and held
// open by the test enable in scan shift.
module fxi_table_64x28 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  logic gated_clk;

  fxi_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram7_64x28 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
