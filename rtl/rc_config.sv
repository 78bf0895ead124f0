// Configuration registers. Each register is written from the stage that reads
// it (S4 for the health bitmap, load array, own router and topology, S5 for
// the weights, S6 for the bias). A route then sees the writes accepted before
// it and none after it. Every register sits behind its own clock gate, and the
// health bitmap is kept twice, one copy for each half of the lanes.
module rc_config
  import rc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write_s4,
  input  logic         write_s5,
  input  logic         write_s6,
  input  logic [8:0]   address_s4,
  input  logic [8:0]   address_s5,
  input  logic [8:0]   address_s6,
  input  logic [15:0]  data_s4,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  data_s5,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  data_s6,
  output logic [HEALTH_COPIES-1:0][511:0] health,
  output logic [255:0] load,
  output logic [8:0]   own_router,
  output logic         hyperx,
  output logic [3:0]   x_width,
  output logic [LANES*6-1:0] port_weight,
  output logic [LANES*6-1:0] path_weight,
  output logic [15:0]  bias
);

  // health word enables
  logic [31:0] health_enable;

  for (genvar word = 0; word < 32; word++) begin : g_health_enable
    assign health_enable[word] = (write_s4 & (address_s4 == REG_HEALTH_BASE + 9'(word))) | reset;
  end

  // health bitmap, one copy for each half of the lanes
  // Lanes 0 to 7 read copy 0 and lanes 8 to 15 read copy 1, so each copy can
  // be placed beside its own readers. Both copies take every write at the same
  // edge. Every word of each copy has its own gate, so synthesis keeps the
  // copies apart.
  for (genvar copy = 0; copy < HEALTH_COPIES; copy++) begin : g_health_copy
    for (genvar word = 0; word < 32; word++) begin : g_word
      logic        word_clk;
      logic [15:0] value;

      (* keep *)
      rc_clock_gate u_gate (
        .clk(clk),
        .enable(health_enable[word]),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (reset) begin
          value <= 16'hFFFF;
        end else begin
          value <= data_s4;
        end
      end

      assign health[copy][16 * word +: 16] = value;
    end
  end

  // load array entries
  for (genvar entry = 0; entry < 32; entry++) begin : g_load
    logic       enable;
    logic       entry_clk;
    logic [7:0] value;

    assign enable = (write_s4 & (address_s4 == REG_LOAD_BASE + 9'(entry))) | reset;

    (* keep *)
    rc_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        value <= 8'h00;
      end else begin
        value <= data_s4[7:0];
      end
    end

    assign load[8 * entry +: 8] = value;
  end

  // own router
  logic own_router_enable;
  logic own_router_clk;

  assign own_router_enable = (write_s4 & (address_s4 == REG_OWN_ROUTER)) | reset;

  (* keep *)
  rc_clock_gate u_own_router_gate (
    .clk(clk),
    .enable(own_router_enable),
    .test_enable(scan_en),
    .gated_clk(own_router_clk)
  );

  always_ff @(posedge own_router_clk) begin
    if (reset) begin
      own_router <= 9'h000;
    end else begin
      own_router <= data_s4[8:0];
    end
  end

  // topology
  logic topology_enable;
  logic topology_clk;

  assign topology_enable = (write_s4 & (address_s4 == REG_TOPOLOGY)) | reset;

  (* keep *)
  rc_clock_gate u_topology_gate (
    .clk(clk),
    .enable(topology_enable),
    .test_enable(scan_en),
    .gated_clk(topology_clk)
  );

  always_ff @(posedge topology_clk) begin
    if (reset) begin
      hyperx <= 1'b0;
      x_width <= 4'h0;
    end else begin
      hyperx <= data_s4[4];
      x_width <= data_s4[3:0];
    end
  end

  // port and path weights, one copy for each lane
  // Each lane multiplies by its own copy, placed beside it. A single pair of
  // registers drove 96 product rows across the die and missed setup on the
  // wire alone. Every copy has its own gate, so synthesis keeps them apart.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_weight
    logic       port_enable;
    logic       path_enable;
    logic       port_clk;
    logic       path_clk;
    logic [5:0] port_value;
    logic [5:0] path_value;

    assign port_enable = (write_s5 & (address_s5 == REG_PORT_WEIGHT)) | reset;
    assign path_enable = (write_s5 & (address_s5 == REG_PATH_WEIGHT)) | reset;

    (* keep *)
    rc_clock_gate u_port_gate (
      .clk(clk),
      .enable(port_enable),
      .test_enable(scan_en),
      .gated_clk(port_clk)
    );

    (* keep *)
    rc_clock_gate u_path_gate (
      .clk(clk),
      .enable(path_enable),
      .test_enable(scan_en),
      .gated_clk(path_clk)
    );

    always_ff @(posedge port_clk) begin
      if (reset) begin
        port_value <= RESET_PORT_WEIGHT;
      end else begin
        port_value <= data_s5[5:0];
      end
    end

    always_ff @(posedge path_clk) begin
      if (reset) begin
        path_value <= RESET_PATH_WEIGHT;
      end else begin
        path_value <= data_s5[5:0];
      end
    end

    assign port_weight[6 * lane +: 6] = port_value;
    assign path_weight[6 * lane +: 6] = path_value;
  end

  // non-minimal bias
  logic bias_enable;
  logic bias_clk;

  assign bias_enable = (write_s6 & (address_s6 == REG_BIAS)) | reset;

  (* keep *)
  rc_clock_gate u_bias_gate (
    .clk(clk),
    .enable(bias_enable),
    .test_enable(scan_en),
    .gated_clk(bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    if (reset) begin
      bias <= 16'h0000;
    end else begin
      bias <= data_s6;
    end
  end

endmodule
