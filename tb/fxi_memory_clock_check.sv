module fxi_memory_clock_check #(
  parameter string GATE = ""
) (
  input logic clk,        // ungated core clock at the wrapper
  input logic enable,     // the enable pin that the macro samples
  input logic macro_clk   // the macro's clock pin
);

  import fxi_tb_pkg::*;

  fxi_clock_count count;
  bit             enabled;
  bit             shifting;
  bit             sampled;
  int             rises;
  string          path;
  int             last_dot;

  // The report names the gate, a sibling of this instance
  initial begin
    path = $sformatf("%m");
    last_dot = 0;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") last_dot = i;
    end
    count = new({path.substr(0, last_dot), GATE});
    memory_clocks.push_back(count);
    sampled = 1'b0;
    rises = 0;
  end

  // EXPECTED EDGE
  // The enable and scan_en are taken at the core clock edge, where the macro samples its enable.
  always @(posedge clk) begin
    enabled = enable;
    shifting = scan_enable;
    sampled = 1'b1;
  end

  // The pin is the core clock gated, so it never rises while the core clock is low
  always @(posedge macro_clk) begin
    rises++;
    if (!clk) begin
      count.failures++;
      report_error($sformatf("memory clock %s: rising edge while the core clock is low", count.name));
    end
  end

  // JUDGE
  // Half a cycle later the pin must have risen once if expected and never otherwise.
  always @(negedge clk) begin
    if (sampled) begin
      count.cycles++;
      if (shifting) count.shifted++;
      else if (enabled) count.enabled++;
      if (rises == 0) count.stopped++;
      if (rises != int'(enabled | shifting)) begin
        count.failures++;
        report_error($sformatf("memory clock %s: %0d rising edges in its cycle %0d, with enable %b and scan_en %b",
                               count.name, rises, count.cycles, enabled, shifting));
      end
    end
    sampled = 1'b0;
    rises = 0;
  end

endmodule

// BINDINGS
bind fxi_regfile_128x64 fxi_memory_clock_check #(.GATE("u_write_gate")) u_write_clock_check (
  .clk       (clk),
  .enable    (u_macro.wen_in),
  .macro_clk (u_macro.wclk)
);

bind fxi_regfile_128x64 fxi_memory_clock_check #(.GATE("u_read_gate")) u_read_clock_check (
  .clk       (clk),
  .enable    (u_macro.ren_in),
  .macro_clk (u_macro.rclk)
);

bind fxi_table_64x28 fxi_memory_clock_check #(.GATE("u_gate")) u_clock_check (
  .clk       (clk),
  .enable    (u_macro.ce_in),
  .macro_clk (u_macro.clk)
);
