// Reference behaviour of the route computer, as the interface specification states it
package route_model;

  import rc_pkg::*;

  // Longest update delay D and the latency that the window counts back from
  localparam int UPDATE_DELAY = 32;
  localparam int BASE_LATENCY = 10;
  localparam int LATENCY_LIMIT = 12;

  // Edges at which stall_copies_check compared the stall registers, zero where it is not built in
  int unsigned stall_copy_edges = 0;

  typedef struct packed {
    logic [511:0] health;
    logic [31:0][7:0] load;
    logic [5:0] port_weight;
    logic [5:0] path_weight;
    logic [15:0] bias;
    logic [8:0] own;
    logic [4:0] topology;
  } registers_t;

  // Same layout as an expected response of the directed cases
  typedef struct packed {
    logic none;
    logic [3:0] index;
    logic [8:0] router;
    logic [4:0] port;
    logic [2:0] hops;
    logic [15:0] cost;
  } response_t;

  function automatic registers_t reset_registers();
    registers_t value;
    value.health = '1;
    value.load = '0;
    value.port_weight = RESET_PORT_WEIGHT;
    value.path_weight = RESET_PATH_WEIGHT;
    value.bias = '0;
    value.own = '0;
    value.topology = '0;
    return value;
  endfunction

  // Unlisted addresses leave every register alone
  function automatic registers_t write_register(registers_t value, logic [8:0] address, logic [15:0] data);
    registers_t next = value;
    if (address < 9'h020) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        next.health[16 * address + bit_index] = data[bit_index];
      end
    end else if (address < 9'h040) begin
      next.load[address - 9'h020] = data[7:0];
    end else if (address == 9'h040) begin
      next.port_weight = data[5:0];
    end else if (address == 9'h041) begin
      next.path_weight = data[5:0];
    end else if (address == 9'h042) begin
      next.bias = data;
    end else if (address == 9'h043) begin
      next.own = data[8:0];
    end else if (address == 9'h044) begin
      next.topology = data[4:0];
    end
    return next;
  endfunction

  function automatic logic [7:0] congestion_update(logic [7:0] old, logic [7:0] sample);
    int difference;
    int step;
    difference = int'(sample) - int'(old);
    step = difference >>> 3;
    return 8'((int'(old) + step) & 255);
  endfunction

  // Number of HyperX coordinates in which two routers differ
  function automatic int coordinate_distance(logic [8:0] first, logic [8:0] second, logic [3:0] width);
    int x_bits;
    logic [8:0] x_mask;
    logic [8:0] differ;
    x_bits = (width > 9) ? 9 : int'(width);
    x_mask = 9'((1 << x_bits) - 1);
    differ = first ^ second;
    return int'((differ & x_mask) != 0) + int'((differ & ~x_mask) != 0);
  endfunction

  // Key and hop count of one candidate
  typedef struct packed {
    logic unhealthy;
    logic [2:0] hops;
    logic [15:0] cost;
  } candidate_t;

  function automatic candidate_t price(registers_t registers, logic [8:0] destination,
                                       logic [15:0] path, logic [7:0] congestion);
    candidate_t value;
    logic [8:0] router;
    logic [4:0] port;
    logic non_minimal;
    int hops;
    int sum;
    int raw;
    router = path[15:7];
    port = path[6:2];
    value.unhealthy = !registers.health[router];
    if (registers.topology[4]) begin
      int raw_hops;
      raw_hops = coordinate_distance(registers.own, router, registers.topology[3:0])
               + coordinate_distance(router, destination, registers.topology[3:0]);
      hops = (raw_hops < 1) ? 1 : raw_hops;
      non_minimal = raw_hops > coordinate_distance(registers.own, destination, registers.topology[3:0]);
    end else begin
      hops = int'(path[1:0]) + 1;
      non_minimal = router != destination;
    end
    sum = int'(registers.load[port]) * int'(registers.port_weight) + int'(congestion) * int'(registers.path_weight);
    raw = sum * hops + (non_minimal ? int'(registers.bias) : 0);
    value.hops = 3'(hops);
    value.cost = (raw > 65535) ? 16'hFFFF : 16'(raw);
    return value;
  endfunction

  function automatic response_t evaluate(registers_t registers, logic [8:0] destination, logic [3:0] hash,
                                         logic [15:0][15:0] path, logic [15:0][7:0] congestion);
    response_t best;
    logic best_unhealthy;
    int best_cost;
    int best_rotated;
    logic all_unhealthy;
    best = '0;
    best_unhealthy = 1'b1;
    best_cost = 0;
    best_rotated = 0;
    all_unhealthy = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      candidate_t candidate;
      int cost;
      int rotated;
      logic better;
      candidate = price(registers, destination, path[lane], congestion[lane]);
      cost = int'(candidate.cost);
      rotated = (((lane - int'(hash)) % LANES) + LANES) % LANES;
      if (lane == 0) begin
        better = 1'b1;
      end else if (candidate.unhealthy != best_unhealthy) begin
        better = !candidate.unhealthy;
      end else if (cost != best_cost) begin
        better = cost < best_cost;
      end else begin
        better = rotated < best_rotated;
      end
      if (!candidate.unhealthy) begin
        all_unhealthy = 1'b0;
      end
      if (better) begin
        best_unhealthy = candidate.unhealthy;
        best_cost = cost;
        best_rotated = rotated;
        best.index = 4'(lane);
        best.router = path[lane][15:7];
        best.port = path[lane][6:2];
        best.hops = candidate.hops;
        best.cost = candidate.cost;
      end
    end
    best.none = all_unhealthy;
    return best;
  endfunction

  function automatic string show(response_t value);
    return $sformatf("none %0d index %0d router 0x%03h port %0d hops %0d cost 0x%04h",
                     value.none, value.index, value.router, value.port, value.hops, value.cost);
  endfunction

endpackage
