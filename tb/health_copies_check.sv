// Health bitmap copies held equal at every edge
module health_copies_check #(
  parameter int COPIES = 2
) (
  input logic                     clk,
  input logic                     reset,
  input logic [COPIES-1:0][511:0] health
);

  // The copies start unknown, so comparison begins at the edge after the first reset edge
  logic armed = 1'b0;
  int unsigned edges = 0;
  int unsigned differences = 0;

  always @(posedge clk) begin
    if (armed) begin
      for (int copy = 1; copy < COPIES; copy++) begin
        assert (health[copy] == health[0])
          else begin
            differences++;
            $error("assertion: health copy %0d differs from copy 0 in bits %h", copy, health[copy] ^ health[0]);
          end
      end
      edges++;
    end
    if (reset) begin
      armed <= 1'b1;
    end
  end

  // count for make's bench runs
  final begin
    if (edges > 0 && differences == 0) begin
      $display("health copies equal at %0d edges", edges);
    end else begin
      $display("health copies differ at %0d of %0d edges", differences, edges);
    end
  end

endmodule

// Like stall_copies_check.sv, only make's own Verilator runs of the bench on
// the RTL compile this file, and none of sign-off's runs carries it. The count
// is printed after BENCH PASS, from the final block, because the bench's own
// report is locked. The bench holds scan_en low, and the RTL has no scan
// chains, since they are stitched after synthesis. With scan_en high the RTL
// only opens every gate, and both copies then load the same data.
bind rc_config health_copies_check #(
  .COPIES(HEALTH_COPIES)
) u_health_copies_check (
  .clk(clk),
  .reset(reset),
  .health(health)
);
