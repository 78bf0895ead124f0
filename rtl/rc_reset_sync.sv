// Reset synchronizer with asynchronous assertion, then two plain stages.
// port_enable_n falls with core_rst_n and gates the port handshakes at once.
// The block reset is taken from the last plain stage, so that every flop sees
// reset assertion at the same clock edge (an update never writes half-reset state).
// table_enable allows the table macros. It is low while scan_en is high and
// from then until an edge at which the block reset holds, so that no macro is
// enabled by the state that a shift leaves in the scan flops.
module rc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_en,
  output logic port_enable,
  output logic reset,
  output logic table_enable
);

  logic stage1_n;
  logic stage2_n;
  logic delay_n;
  logic reset_n;
  logic table_armed;

  // asynchronous-clear synchronizer, kept off the scan chains
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // clocked assertion for the block
  always_ff @(posedge clk) begin
    delay_n <= stage2_n;
    reset_n <= delay_n;
  end

  // Cleared by scan_en and set at an edge where the block reset holds. Its
  // asynchronous clear keeps it off the scan chains, so a shift cannot set it.
  always_ff @(posedge clk or posedge scan_en) begin
    if (scan_en) begin
      table_armed <= 1'b0;
    end else if (!reset_n) begin
      table_armed <= 1'b1;
    end
  end

  assign port_enable = stage2_n & reset_n;
  assign reset = ~reset_n;
  assign table_enable = table_armed & reset_n;

endmodule
