// Parallel stall registers held equal at every edge
module stall_copies_check #(
  parameter int REGIONS = 6
) (
  input logic               clk,
  input logic               reset,
  input logic [REGIONS-1:0] stall
);

  // The copies start unknown, so comparison begins at the edge after the first reset edge
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (armed) begin
      assert (stall == '0 || stall == '1)
        else $error("assertion: stall copies differ (back, middle, quads) %b", stall);
      route_model::stall_copy_edges++;
    end
    if (reset) begin
      armed <= 1'b1;
    end
  end

endmodule

// Only make's own Verilator runs of the bench on the RTL (make bench-rtl)
// compile this file. Sign-off's bench may not reach inside the design, so
// design.json leaves the file out, and the assertion is active in none of
// sign-off's runs: bench, coverage, mutants, or gatesim on the synthesised and
// final netlists. The netlists are flattened and hold no rc_stall_control
// instance anyway, so a bind there would add nothing.
bind rc_stall_control stall_copies_check #(
  .REGIONS(QUADS + 2)
) u_stall_copies_check (
  .clk(clk),
  .reset(reset),
  .stall(stall)
);
