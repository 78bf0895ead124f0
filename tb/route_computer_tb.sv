`timescale 1ns/1ps

// Self-checking top-level testbench of the route computer
module route_computer_tb;

  import rc_pkg::*;
  import route_model::*;

  // Entry states of the table model
  localparam int UNKNOWN = 0;
  localparam int KNOWN = 1;
  localparam int EITHER = 2;

  // Receiver behaviours on resp_ready
  localparam int READY_HIGH = 0;
  localparam int READY_WINDOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_AFTER_VALID = 3;
  localparam int READY_LOW = 4;

  // Candidate router layouts of a destination
  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_GROUP = 1;

  // Routers whose health word isolates one candidate
  localparam logic [8:0] GROUP_BASE = 9'h1F0;
  localparam logic [8:0] GROUP_HEALTH_WORD = 9'h01F;

  // Outstanding routes the port may hold: three finished responses, the 12-cycle pipeline, the input buffer
  localparam int HELD_LIMIT = 3;
  localparam int OUTSTANDING_LIMIT = HELD_LIMIT + LATENCY_LIMIT + 2;

  // A write whose table cycles may still be pending at a reset
  localparam int WRITE_SETTLE = 64;

  localparam int CYCLE_LIMIT = 60000;

  logic core_clk;
  logic core_rst_n;
  logic req_valid;
  logic req_ready;
  logic [1:0] req_op;
  logic [8:0] req_dest;
  logic [3:0] req_index;
  logic [15:0] req_data;
  logic resp_valid;
  logic resp_ready;
  logic resp_none;
  logic [3:0] resp_index;
  logic [8:0] resp_router;
  logic [4:0] resp_port;
  logic [2:0] resp_hops;
  logic [15:0] resp_cost;
  logic fb_valid;
  logic [8:0] fb_dest;
  logic [3:0] fb_index;
  logic [7:0] fb_sample;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // The parallel stall registers are compared by stall_copies_check, which make's own RTL runs bind
  // to rc_stall_control. Sign-off's runs leave it out, because its bench may not reach inside the
  // design, so the assertion is not active in sign-off's RTL or netlist runs.
  route_computer dut (.*);

  typedef struct packed {
    logic [1:0] op;
    logic [8:0] dest;
    logic [3:0] index;
    logic [15:0] data;
    int not_before;
    logic isolated;
  } request_t;

  typedef struct packed {
    logic [8:0] dest;
    logic [3:0] index;
    logic [7:0] sample;
    int at;
  } sample_t;

  typedef struct packed {
    int accepted;
    int low_at_accept;
    int n_low;
    int number;
    logic [8:0] dest;
    logic [3:0] hash;
    logic check;
    logic isolated;
    logic alone;
    logic [15:0][15:0] path_first;
    logic [15:0][15:0] path_second;
    logic [15:0] path_either;
    logic [15:0][7:0] congestion_first;
    logic [15:0][7:0] congestion_second;
    logic [15:0] congestion_either;
    registers_t registers;
  } route_t;

  typedef struct packed {
    logic [1:0] op;
    logic [8:0] dest;
    logic [3:0] index;
    int accepted;
    int low_at_accept;
    int old_state;
    logic [15:0] old_value;
    logic [15:0] new_value;
  } table_write_t;

  real period_ns;
  logic req_ready_early;
  int period_ps;
  int half_ps;

  //---------------------------------------------------------------------------
  // Clock

  initial begin
    core_clk = 1'b0;
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    period_ps = int'(period_ns * 1000.0);
    half_ps = period_ps / 2;
    forever begin
      #(half_ps * 1ps);
      core_clk = 1'b1;
      #((period_ps - half_ps) * 1ps);
      core_clk = 1'b0;
    end
  end

  // Bench state, model and tests sit in a class so that Verilator compiles each method on its own,
  // since it would otherwise inline every task into one huge process
  class Bench;

    // Run control
    string test_name;
    int seed;
    int cycle;
    int errors;
    bit checks_armed;
    bit allow_unchecked;
    bit trace;
    bit transactions;

    // Model state
    registers_t registers;
    registers_t want_registers;
    logic [15:0] path_first [512][16];
    logic [15:0] path_second [512][16];
    int path_state [512][16];
    logic [7:0] congestion_first [512][16];
    logic [7:0] congestion_second [512][16];
    int congestion_state [512][16];
    int pending_samples [512][16];
    int last_sample [512][16];
    int last_congestion_write [512][16];
    int congestion_write_queued [512][16];
    logic [15:0] want_path [512][16];
    logic [7:0] want_congestion [512][16];

    // Kept samples in arrival order, of which those before kept_applied are in the table model
    int kept_cycle [$];
    logic [8:0] kept_dest [$];
    logic [3:0] kept_index [$];
    logic [7:0] kept_sample [$];
    int kept_applied;
    int arrivals [$];

    table_write_t recent_writes [$];
    route_t expected [$];
    response_t case_expected [$];
    bit case_mode;

    // Drivers
    request_t request_queue [$];
    request_t current_request;
    bit current_valid;
    sample_t sample_queue [$];
    sample_t current_sample;
    bit sample_valid;
    int ready_mode;
    int ready_low_from;
    int ready_low_to;
    int ready_permille;
    int ready_wait;
    int valid_seen;
    bit ready_now;
    int low_total;
    int last_low;
    int last_table_write;
    int last_sample_taken;
    int alone_checked;
    int max_outstanding;
    int last_request_accept;

    // Port history
    bit in_reset;
    bit waiting_ready;
    bit feedback_open;
    int release_cycle;
    int first_ready_cycle;
    int head_presented;
    bit previous_held;
    response_t previous_response;
    bit previous_reset;

    // Counts
    int routes_accepted;
    int writes_accepted;
    int responses_checked;
    int responses_unchecked;
    int cases_compared;
    int samples_kept;
    int samples_uncertain;
    int samples_refused;
    int resets_seen;
    int max_latency;
    int logged_requests;
    int logged_samples;
    int logged_responses;
    int logged_resets;
    bit measure_latency;
    bit measure_rate;
    int rate_accepted;
    int last_accept_cycle;
    int first_accept_cycle;
    int unsigned random_state;

    //---------------------------------------------------------------------------
    // Utilities

    function automatic void fail(string message);
      errors++;
      if (errors <= 30) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    endfunction

    function automatic int unsigned random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    function automatic int random_below(int limit);
      return int'(random_word() % limit);
    endfunction

    function automatic int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    // Inputs for the next cycle
    request_t drive_request;
    sample_t drive_sample;

    //---------------------------------------------------------------------------
    // Table model

    function automatic void apply_sample(logic [8:0] dest, logic [3:0] index, logic [7:0] sample);
      congestion_first[dest][index] = congestion_update(congestion_first[dest][index], sample);
      congestion_second[dest][index] = congestion_update(congestion_second[dest][index], sample);
    endfunction

    // Samples that every later route must see
    function automatic void age_samples();
      while (kept_applied < kept_cycle.size() && kept_cycle[kept_applied] <= cycle - UPDATE_DELAY) begin
        apply_sample(kept_dest[kept_applied], kept_index[kept_applied], kept_sample[kept_applied]);
        pending_samples[kept_dest[kept_applied]][kept_index[kept_applied]]--;
        kept_applied++;
      end
    endfunction

    function automatic void forget_settled_writes();
      while (recent_writes.size() > 0
             && cycle - recent_writes[0].accepted > WRITE_SETTLE + low_total - recent_writes[0].low_at_accept) begin
        void'(recent_writes.pop_front());
      end
    endfunction

    function automatic void uncheck_routes(logic [8:0] dest);
      for (int slot = 0; slot < expected.size(); slot++) begin
        if (expected[slot].dest == dest) begin
          expected[slot].check = 1'b0;
        end
      end
    endfunction

    // A reset keeps or drops each write and update in flight whole
    function automatic void reset_model();
      int events [int];
      int last_write [int];
      int first_pending;
      for (int slot = 0; slot < recent_writes.size(); slot++) begin
        int key;
        key = (recent_writes[slot].op == OP_PATH_WRITE ? 0 : 8192) + 16 * int'(recent_writes[slot].dest) + int'(recent_writes[slot].index);
        if (events.exists(key)) begin
          events[key]++;
        end else begin
          events[key] = 1;
        end
        last_write[key] = slot;
      end
      first_pending = kept_applied;
      for (int number = kept_applied; number < kept_cycle.size(); number++) begin
        int key;
        key = 8192 + 16 * int'(kept_dest[number]) + int'(kept_index[number]);
        if (events.exists(key)) begin
          events[key]++;
        end else begin
          events[key] = 1;
        end
      end
      foreach (events[key]) begin
        int dest;
        int index;
        dest = (key % 8192) / 16;
        index = key % 16;
        if (key < 8192) begin
          table_write_t write;
          write = recent_writes[last_write[key]];
          if (events[key] == 1 && write.old_state == KNOWN && path_state[dest][index] == KNOWN
              && path_first[dest][index] == write.new_value) begin
            path_state[dest][index] = EITHER;
            path_second[dest][index] = write.old_value;
          end else begin
            path_state[dest][index] = UNKNOWN;
          end
        end else if (last_write.exists(key)) begin
          table_write_t write;
          write = recent_writes[last_write[key]];
          if (events[key] == 1 && write.old_state == KNOWN && congestion_state[dest][index] == KNOWN
              && congestion_first[dest][index] == write.new_value[7:0]) begin
            congestion_state[dest][index] = EITHER;
            congestion_second[dest][index] = write.old_value[7:0];
          end else begin
            congestion_state[dest][index] = UNKNOWN;
          end
        end else begin
          if (events[key] == 1 && congestion_state[dest][index] == KNOWN) begin
            int number;
            number = first_pending;
            while (!(kept_dest[number] == dest && kept_index[number] == index)) begin
              number++;
            end
            congestion_state[dest][index] = EITHER;
            congestion_second[dest][index] = congestion_update(congestion_first[dest][index], kept_sample[number]);
          end else begin
            congestion_state[dest][index] = UNKNOWN;
          end
        end
      end
      for (int number = kept_applied; number < kept_cycle.size(); number++) begin
        pending_samples[kept_dest[number]][kept_index[number]]--;
      end
      kept_applied = kept_cycle.size();
      recent_writes.delete();
      arrivals.delete();
      expected.delete();
      case_expected.delete();
      head_presented = -1;
      registers = reset_registers();
      want_registers = reset_registers();
      if (current_valid && current_request.op == OP_REGISTER_WRITE) begin
        want_registers = write_register(want_registers, current_request.dest, current_request.data);
      end
      foreach (request_queue[slot]) begin
        if (request_queue[slot].op == OP_REGISTER_WRITE) begin
          want_registers = write_register(want_registers, request_queue[slot].dest, request_queue[slot].data);
        end
      end
    endfunction

    //---------------------------------------------------------------------------
    // Route result against the window

    function automatic bit response_matches(route_t route, int presented, response_t got, output response_t example);
      int n_high;
      int eithers [$];
      logic [15:0][7:0] first;
      logic [15:0][7:0] second;
      n_high = route.n_low;
      while (n_high < kept_cycle.size() && kept_cycle[n_high] < presented - BASE_LATENCY) begin
        n_high++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (route.path_either[lane]) begin
          eithers.push_back(lane);
        end
        if (route.congestion_either[lane]) begin
          eithers.push_back(16 + lane);
        end
      end
      first = route.congestion_first;
      second = route.congestion_second;
      example = '0;
      for (int n = route.n_low; n <= n_high; n++) begin
        if (n > route.n_low) begin
          int number;
          number = n - 1;
          if (kept_dest[number] != route.dest || kept_index[number] >= LANES) begin
            continue;
          end
          first[kept_index[number]] = congestion_update(first[kept_index[number]], kept_sample[number]);
          second[kept_index[number]] = congestion_update(second[kept_index[number]], kept_sample[number]);
        end
        for (int combination = 0; combination < (1 << eithers.size()); combination++) begin
          logic [15:0][15:0] path;
          logic [15:0][7:0] congestion;
          response_t value;
          path = route.path_first;
          congestion = first;
          for (int position = 0; position < eithers.size(); position++) begin
            if (combination[position]) begin
              if (eithers[position] < 16) begin
                path[eithers[position]] = route.path_second[eithers[position]];
              end else begin
                congestion[eithers[position] - 16] = second[eithers[position] - 16];
              end
            end
          end
          value = evaluate(route.registers, route.dest, route.hash, path, congestion);
          if (n == route.n_low && combination == 0) begin
            example = value;
          end
          if (value == got) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    //---------------------------------------------------------------------------
    // Transfers seen at each edge

    function automatic void accept_request();
      request_t item;
      item = current_request;
      last_request_accept = cycle;
      if (trace) begin
        $display("trace %0d: accept op %0d dest 0x%03h index %0d data 0x%04h", cycle, item.op, item.dest, item.index, item.data);
      end
      if (transactions) begin
        $display("txn %0d request %0d %0d %0d %0d", cycle, item.op, item.dest, item.index, item.data);
        logged_requests++;
      end
      if (item.op == OP_ROUTE) begin
        route_t route;
        int eithers;
        route.accepted = cycle;
        route.low_at_accept = low_total;
        route.n_low = kept_applied;
        route.number = routes_accepted;
        route.dest = item.dest;
        route.hash = item.index;
        route.isolated = item.isolated;
        route.alone = expected.size() == 0 && cycle - last_low > 20 && cycle - last_table_write > 20
                   && cycle - release_cycle > 20 && resets_seen > 0;
        route.registers = registers;
        route.check = 1'b1;
        route.path_either = '0;
        route.congestion_either = '0;
        eithers = 0;
        for (int lane = 0; lane < 16; lane++) begin
          route.path_first[lane] = path_first[item.dest][lane];
          route.path_second[lane] = path_second[item.dest][lane];
          route.congestion_first[lane] = congestion_first[item.dest][lane];
          route.congestion_second[lane] = congestion_second[item.dest][lane];
          if (lane < LANES) begin
            if (path_state[item.dest][lane] == UNKNOWN || congestion_state[item.dest][lane] == UNKNOWN) begin
              route.check = 1'b0;
            end
            if (path_state[item.dest][lane] == EITHER) begin
              route.path_either[lane] = 1'b1;
              eithers++;
            end
            if (congestion_state[item.dest][lane] == EITHER) begin
              route.congestion_either[lane] = 1'b1;
              eithers++;
            end
          end
        end
        if (eithers > 6) begin
          route.check = 1'b0;
        end
        expected.push_back(route);
        routes_accepted++;
        if (measure_rate) begin
          rate_accepted++;
        end
        if (first_accept_cycle < 0) begin
          first_accept_cycle = cycle;
        end
        last_accept_cycle = cycle;
      end else if (item.op == OP_REGISTER_WRITE) begin
        registers = write_register(registers, item.dest, item.data);
        writes_accepted++;
      end else begin
        table_write_t write;
        write.op = item.op;
        write.dest = item.dest;
        write.index = item.index;
        write.accepted = cycle;
        write.low_at_accept = low_total;
        last_table_write = cycle;
        write.new_value = item.data;
        if (item.op == OP_PATH_WRITE) begin
          write.old_state = path_state[item.dest][item.index];
          write.old_value = path_first[item.dest][item.index];
          path_state[item.dest][item.index] = KNOWN;
          path_first[item.dest][item.index] = item.data;
          path_second[item.dest][item.index] = item.data;
        end else begin
          write.old_state = congestion_state[item.dest][item.index];
          write.old_value = {8'h00, congestion_first[item.dest][item.index]};
          write.new_value = {8'h00, item.data[7:0]};
          congestion_write_queued[item.dest][item.index]--;
          last_congestion_write[item.dest][item.index] = cycle;
          congestion_first[item.dest][item.index] = item.data[7:0];
          congestion_second[item.dest][item.index] = item.data[7:0];
          // The order against a sample this close is free
          if (last_sample[item.dest][item.index] > cycle - UPDATE_DELAY) begin
            congestion_state[item.dest][item.index] = UNKNOWN;
          end else begin
            congestion_state[item.dest][item.index] = KNOWN;
          end
        end
        if (write.old_state == EITHER) begin
          write.old_state = UNKNOWN;
        end
        recent_writes.push_back(write);
        writes_accepted++;
      end
    endfunction

    function automatic void take_sample();
      logic [8:0] dest;
      logic [3:0] index;
      int waiting;
      bit certain;
      dest = current_sample.dest;
      index = current_sample.index;
      if (trace) begin
        $display("trace %0d: sample dest 0x%03h index %0d value %0d", cycle, dest, index, current_sample.sample);
      end
      if (transactions) begin
        $display("txn %0d sample %0d %0d %0d", cycle, dest, index, current_sample.sample);
        logged_samples++;
      end
      // Samples that can still be waiting in the queue arrived in the last D cycles
      while (arrivals.size() > 0 && arrivals[0] < cycle - UPDATE_DELAY) begin
        void'(arrivals.pop_front());
      end
      waiting = arrivals.size();
      certain = feedback_open && waiting < FEEDBACK_DEPTH;
      arrivals.push_back(cycle);
      last_sample_taken = cycle;
      last_sample[dest][index] = cycle;
      if (last_congestion_write[dest][index] > cycle - UPDATE_DELAY) begin
        congestion_state[dest][index] = UNKNOWN;
      end
      if (certain) begin
        kept_cycle.push_back(cycle);
        kept_dest.push_back(dest);
        kept_index.push_back(index);
        kept_sample.push_back(current_sample.sample);
        pending_samples[dest][index]++;
        samples_kept++;
      end else begin
        // Maybe dropped or ignored: the entry holds one outcome or the other
        if (congestion_state[dest][index] == KNOWN && pending_samples[dest][index] == 0) begin
          congestion_state[dest][index] = EITHER;
          congestion_second[dest][index] = congestion_update(congestion_first[dest][index], current_sample.sample);
        end else begin
          congestion_state[dest][index] = UNKNOWN;
        end
        uncheck_routes(dest);
        samples_uncertain++;
      end
    endfunction

    function automatic void take_response();
      route_t route;
      response_t got;
      response_t example;
      int latency;
      got.none = resp_none;
      got.index = resp_index;
      got.router = resp_router;
      got.port = resp_port;
      got.hops = resp_hops;
      got.cost = resp_cost;
      if (expected.size() == 0) begin
        fail($sformatf("response with no route outstanding: %s", show(got)));
        return;
      end
      if (head_presented < 0) begin
        head_presented = cycle;
        route = expected[0];
        latency = cycle - route.accepted;
        if (measure_latency) begin
          if (low_total != route.low_at_accept) begin
            fail("bench: back-pressure while latency is measured");
          end
          if (latency > max_latency) begin
            max_latency = latency;
          end
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("route %0d to 0x%03h met no back-pressure and took %0d cycles", route.number, route.dest, latency));
          end
        end
        // Nothing pending at acceptance and nothing since: the bare pipeline latency
        if (route.isolated) begin
          if (low_total != route.low_at_accept || last_sample_taken >= route.accepted - 40) begin
            fail($sformatf("bench: route %0d meant to be alone met back-pressure or feedback", route.number));
          end else if (latency != BASE_LATENCY) begin
            fail($sformatf("route %0d to 0x%03h, alone in the block, answered after %0d cycles, not %0d",
                           route.number, route.dest, latency, BASE_LATENCY));
          end
        end else if (route.alone && low_total == route.low_at_accept && last_sample_taken < route.accepted - 40) begin
          alone_checked++;
          if (latency != BASE_LATENCY) begin
            fail($sformatf("route %0d to 0x%03h, alone in the block, answered after %0d cycles, not %0d",
                           route.number, route.dest, latency, BASE_LATENCY));
          end
        end
      end
      if (!ready_now) begin
        return;
      end
      route = expected.pop_front();
      if (transactions) begin
        $display("txn %0d response %0d %0d %0d %0d %0d %0d %0d", cycle, head_presented,
                 got.none, got.index, got.router, got.port, got.hops, got.cost);
        logged_responses++;
      end
      if (trace) begin
        $display("trace %0d: response to route %0d: %s", cycle, route.number, show(got));
      end
      if (case_mode) begin
        if (case_expected.size() == 0) begin
          fail($sformatf("directed case: response %s with no expected response left", show(got)));
        end else begin
          response_t wanted;
          wanted = case_expected.pop_front();
          cases_compared++;
          if (wanted != got) begin
            fail($sformatf("directed case %0d to 0x%03h hash %0d: expected %s, got %s",
                           cases_compared, route.dest, route.hash, show(wanted), show(got)));
          end
        end
      end
      if (route.check) begin
        if (response_matches(route, head_presented, got, example)) begin
          responses_checked++;
        end else begin
          fail($sformatf("route %0d to 0x%03h hash %0d accepted in cycle %0d, presented in %0d: expected %s, got %s",
                         route.number, route.dest, route.hash, route.accepted, head_presented, show(example), show(got)));
        end
      end else begin
        responses_unchecked++;
        if (!allow_unchecked) begin
          string lanes;
          lanes = "";
          for (int lane = 0; lane < LANES; lane++) begin
            if (path_state[route.dest][lane] == UNKNOWN || congestion_state[route.dest][lane] == UNKNOWN) begin
              lanes = $sformatf("%s %0d", lanes, lane);
            end
          end
          fail($sformatf("bench: route %0d to 0x%03h has unknown table entries (now at lanes%s)", route.number, route.dest, lanes));
        end
      end
      head_presented = -1;
    endfunction

    //---------------------------------------------------------------------------
    // Next cycle's inputs

    function automatic void drive_inputs(bit accepted);
      bit next_ready;
      if (accepted || !current_valid) begin
        current_valid = 1'b0;
        if (request_queue.size() > 0 && request_queue[0].not_before <= cycle + 1) begin
          current_request = request_queue.pop_front();
          current_valid = 1'b1;
        end
      end
      sample_valid = 1'b0;
      if (sample_queue.size() > 0 && sample_queue[0].at <= cycle + 1) begin
        current_sample = sample_queue.pop_front();
        sample_valid = 1'b1;
      end
      case (ready_mode)
        READY_HIGH: next_ready = 1'b1;
        READY_WINDOW: next_ready = !(cycle + 1 >= ready_low_from && cycle + 1 < ready_low_to);
        READY_RANDOM: next_ready = random_below(1000) < ready_permille;
        READY_AFTER_VALID: begin
          if (resp_valid && !(ready_now && core_rst_n)) begin
            valid_seen++;
          end else begin
            valid_seen = 0;
          end
          next_ready = valid_seen > ready_wait;
        end
        default: next_ready = 1'b0;
      endcase
      ready_now = next_ready;
      // Fields carry noise while their valid is low
      drive_request = current_request;
      if (!current_valid) begin
        drive_request.op = 2'(random_word());
        drive_request.dest = 9'(random_word());
        drive_request.index = 4'(random_word());
        drive_request.data = 16'(random_word());
      end
      drive_sample = current_sample;
      if (!sample_valid) begin
        drive_sample.dest = 9'(random_word());
        drive_sample.index = 4'(random_word());
        drive_sample.sample = 8'(random_word());
      end
    endfunction

    //---------------------------------------------------------------------------
    // Every edge: protocol assertions, transfers, model

    task automatic on_edge();
      bit accepted;
      response_t shown;
      cycle = cycle + 1;
      accepted = 1'b0;
      shown.none = resp_none;
      shown.index = resp_index;
      shown.router = resp_router;
      shown.port = resp_port;
      shown.hops = resp_hops;
      shown.cost = resp_cost;
      if (!core_rst_n) begin
        if (!in_reset) begin
          if (trace) begin
            $display("trace %0d: reset", cycle);
          end
          // The table writes that the bench takes as possibly cut, the last ones accepted
          if (transactions) begin
            $display("txn %0d reset %0d", cycle, recent_writes.size());
            logged_resets++;
          end
          reset_model();
          in_reset = 1'b1;
          resets_seen++;
        end
        feedback_open = 1'b0;
        waiting_ready = 1'b0;
        if (checks_armed) begin
          assert (!req_ready) else fail("assertion: req_ready high at an edge with core_rst_n low");
          assert (!resp_valid) else fail("assertion: resp_valid high at an edge with core_rst_n low");
        end
      end else begin
        if (in_reset) begin
          in_reset = 1'b0;
          release_cycle = cycle;
          waiting_ready = 1'b1;
        end
        if (waiting_ready) begin
          if (req_ready) begin
            waiting_ready = 1'b0;
            feedback_open = 1'b1;
            first_ready_cycle = cycle;
            if (transactions) begin
              $display("txn %0d ready", cycle);
            end
          end else if (cycle - release_cycle >= 6) begin
            fail($sformatf("req_ready still low %0d cycles after core_rst_n rose", cycle - release_cycle));
            waiting_ready = 1'b0;
            feedback_open = 1'b1;
          end
        end
        if (previous_held && !previous_reset) begin
          assert (resp_valid && shown == previous_response)
            else fail($sformatf("assertion: held response changed before resp_ready: was %s, now valid %0d %s",
                                show(previous_response), resp_valid, show(shown)));
        end
        if (!previous_reset) begin
          assert (req_ready == req_ready_early)
            else fail("assertion: req_ready changed within a cycle, after the request inputs changed");
        end
        age_samples();
        forget_settled_writes();
        if (current_valid && req_ready) begin
          accept_request();
          accepted = 1'b1;
        end
        if (sample_valid) begin
          take_sample();
        end
        if (resp_valid) begin
          take_response();
        end
        if (expected.size() > max_outstanding) begin
          max_outstanding = expected.size();
        end
        assert (expected.size() <= OUTSTANDING_LIMIT)
          else fail($sformatf("assertion: %0d routes outstanding, more than the port and pipeline hold", expected.size()));
      end
      if (!core_rst_n && sample_valid) begin
        samples_refused++;
      end
      previous_held = resp_valid && !ready_now;
      previous_response = shown;
      previous_reset = !core_rst_n;
      if (!ready_now) begin
        low_total++;
        last_low = cycle;
      end
      if (cycle > CYCLE_LIMIT) begin
        fail("watchdog: cycle limit reached");
        finish_run();
      end
      if (errors > 40) begin
        finish_run();
      end
      drive_inputs(accepted);
    endtask

    //---------------------------------------------------------------------------
    // Stimulus tasks (they run at the falling edge)

    task automatic tick(int count);
      repeat (count) @(negedge core_clk);
    endtask

    // Lets time pass now and then in a search that the state may not allow yet
    task automatic wait_sometimes();
      if (random_below(64) == 0) begin
        tick(1);
      end
    endtask

    task automatic push_request(logic [1:0] op, logic [8:0] dest, logic [3:0] index, logic [15:0] data,
                                int not_before = 0, logic isolated = 1'b0);
      request_t item;
      item.op = op;
      item.dest = dest;
      item.index = index;
      item.data = data;
      item.not_before = not_before;
      item.isolated = isolated;
      request_queue.push_back(item);
      if (op == OP_PATH_WRITE) begin
        want_path[dest][index] = data;
      end else if (op == OP_CONGESTION_WRITE) begin
        want_congestion[dest][index] = data[7:0];
        congestion_write_queued[dest][index]++;
      end else if (op == OP_REGISTER_WRITE) begin
        want_registers = write_register(want_registers, dest, data);
      end
    endtask

    task automatic route(logic [8:0] dest, logic [3:0] hash, int not_before = 0);
      push_request(OP_ROUTE, dest, hash, 16'(random_word()), not_before);
    endtask

    task automatic path_write(logic [8:0] dest, logic [3:0] index, logic [15:0] value, int not_before = 0);
      push_request(OP_PATH_WRITE, dest, index, value, not_before);
    endtask

    task automatic congestion_write(logic [8:0] dest, logic [3:0] index, logic [7:0] value, int not_before = 0);
      push_request(OP_CONGESTION_WRITE, dest, index, {8'(random_word()), value}, not_before);
    endtask

    task automatic register_write(logic [8:0] address, logic [15:0] value, int not_before = 0);
      push_request(OP_REGISTER_WRITE, address, 4'(random_word()), value, not_before);
    endtask

    task automatic send_sample(logic [8:0] dest, logic [3:0] index, logic [7:0] sample, int at = 0);
      sample_t item;
      item.dest = dest;
      item.index = index;
      item.sample = sample;
      item.at = at;
      sample_queue.push_back(item);
    endtask

    task automatic finish_run();
      $display("routes accepted %0d, responses checked %0d, unchecked %0d, directed cases compared %0d, latency checked alone %0d",
               routes_accepted, responses_checked, responses_unchecked, cases_compared, alone_checked);
      $display("writes accepted %0d, samples kept %0d, uncertain %0d, refused in reset %0d, resets %0d, cycles %0d, most routes outstanding %0d",
               writes_accepted, samples_kept, samples_uncertain, samples_refused, resets_seen, cycle, max_outstanding);
      if (errors == 0 && responses_checked == 0 && cases_compared == 0) begin
        fail("no response was checked");
      end
      if (stall_copy_edges > 0) begin
        $display("stall copies equal at %0d edges", stall_copy_edges);
      end else begin
        $display("stall copies not compared: stall_copies_check is not bound in this build");
      end
      if (transactions) begin
        $display("txn %0d end %0d %0d %0d %0d", cycle, logged_requests, logged_samples, logged_responses, logged_resets);
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      end
      $finish;
    endtask

    task automatic wait_requests(int limit = 4000);
      int start;
      start = cycle;
      while (request_queue.size() > 0 || current_valid) begin
        if (cycle - start > limit && cycle - last_request_accept > limit) begin
          fail($sformatf("requests not accepted within %0d cycles (req_ready stuck low?)", limit));
          finish_run();
        end
        tick(1);
      end
    endtask

    task automatic drain(int limit = 4000);
      int start;
      wait_requests(limit);
      start = cycle;
      while (expected.size() > 0 || sample_queue.size() > 0) begin
        if (cycle - start > limit) begin
          fail($sformatf("%0d routes still unanswered after %0d cycles", expected.size(), limit));
          finish_run();
        end
        tick(1);
      end
      tick(1);
    endtask

    // Let every table write finish so that a reset cannot cut it
    task automatic settle();
      drain();
      tick(WRITE_SETTLE + 2);
    endtask

    task automatic set_ready(int mode);
      ready_mode = mode;
    endtask

    task automatic ready_window(int from, int length);
      ready_low_from = from;
      ready_low_to = from + length;
      ready_mode = READY_WINDOW;
    endtask

    // Drop core_rst_n at a fraction of cycle fall_cycle, hold it across edges rising edges
    task automatic reset_pulse(int fall_cycle, real fraction, int edges);
      int fall_delay;
      while (cycle < fall_cycle - 2) begin
        tick(1);
      end
      if (cycle == fall_cycle - 2) begin
        fall_delay = half_ps + int'(fraction * real'(period_ps));
        #(fall_delay * 1ps);
      end else begin
        fail("bench: reset scheduled in the past");
      end
      core_rst_n = 1'b0;
      repeat (edges) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
    endtask

    //---------------------------------------------------------------------------
    // Table and register set-up

    function automatic logic [15:0] make_path(logic [8:0] dest, int index, int style);
      logic [8:0] router;
      if (style == STYLE_GROUP) begin
        router = GROUP_BASE + 9'(index);
      end else if (random_below(4) == 0) begin
        router = dest;
      end else begin
        router = 9'(random_word());
      end
      return {router, 5'(random_word()), 2'(random_word())};
    endfunction

    task automatic setup_destination(logic [8:0] dest, int style, int candidates = LANES);
      for (int index = 0; index < candidates; index++) begin
        path_write(dest, 4'(index), make_path(dest, index, style));
        congestion_write(dest, 4'(index), 8'(random_word()));
      end
    endtask

    task automatic configure(int load_limit, int weight_limit, int bias_limit);
      for (int port = 0; port < 32; port++) begin
        register_write(9'h020 + 9'(port), 16'(random_below(load_limit + 1)) | 16'(random_word() & 32'hFF00));
      end
      register_write(REG_PORT_WEIGHT, 16'(random_range(1, weight_limit)));
      register_write(REG_PATH_WEIGHT, 16'(random_range(1, weight_limit)));
      register_write(REG_BIAS, 16'(random_below(bias_limit + 1)));
      register_write(REG_OWN_ROUTER, 16'(random_word()));
      register_write(REG_TOPOLOGY, 16'h0000);
    endtask

    // Make the candidate's router the only healthy one among the destination's candidates
    task automatic isolate(logic [8:0] dest, int index);
      logic [511:0] health;
      health = want_registers.health;
      for (int lane = 0; lane < LANES; lane++) begin
        health[want_path[dest][lane][15:7]] = 1'b0;
      end
      health[want_path[dest][index][15:7]] = 1'b1;
      for (int word = 0; word < 32; word++) begin
        if (health[16 * word +: 16] != want_registers.health[16 * word +: 16]) begin
          register_write(9'(word), health[16 * word +: 16]);
        end
      end
    endtask

    task automatic read_back(logic [8:0] dest, int first_lane, int lanes);
      for (int lane = first_lane; lane < first_lane + lanes && lane < LANES; lane++) begin
        isolate(dest, lane);
        route(dest, 4'(random_word()));
      end
    endtask

    task automatic all_healthy();
      for (int word = 0; word < 32; word++) begin
        if (want_registers.health[16 * word +: 16] != 16'hFFFF) begin
          register_write(9'(word), 16'hFFFF);
        end
      end
    endtask

    // Rewrite every entry of the destinations whose state is not certain
    task automatic resync(logic [8:0] dests [$]);
      foreach (dests[slot]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (path_state[dests[slot]][lane] != KNOWN) begin
            path_write(dests[slot], 4'(lane), want_path[dests[slot]][lane]);
          end
          if (congestion_state[dests[slot]][lane] != KNOWN) begin
            congestion_write(dests[slot], 4'(lane), 8'(random_word()));
          end
        end
      end
    endtask

    function automatic bit destination_known(logic [8:0] dest);
      for (int lane = 0; lane < LANES; lane++) begin
        if (path_state[dest][lane] == UNKNOWN || congestion_state[dest][lane] == UNKNOWN) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function automatic void pick_destinations(ref logic [8:0] dests [$], input int count, input bit pairs);
      dests.delete();
      while (dests.size() < count) begin
        logic [8:0] dest;
        bit fresh;
        dest = 9'(random_word());
        if (pairs) begin
          dest[0] = 1'b0;
        end
        fresh = 1'b1;
        foreach (dests[slot]) begin
          if (dests[slot][8:1] == dest[8:1]) begin
            fresh = 1'b0;
          end
        end
        if (fresh) begin
          dests.push_back(dest);
          if (pairs) begin
            dests.push_back(dest | 9'h001);
          end
        end
      end
    endfunction

  `include "tb/route_computer_tests.svh"

    function new();
      cycle = 0;
      errors = 0;
      checks_armed = 1'b0;
      allow_unchecked = 1'b0;
      registers = reset_registers();
      want_registers = reset_registers();
      for (int dest = 0; dest < 512; dest++) begin
        for (int index = 0; index < 16; index++) begin
          path_first[dest][index] = '0;
          path_second[dest][index] = '0;
          path_state[dest][index] = UNKNOWN;
          congestion_first[dest][index] = '0;
          congestion_second[dest][index] = '0;
          congestion_state[dest][index] = UNKNOWN;
          pending_samples[dest][index] = 0;
          last_sample[dest][index] = -1000;
          last_congestion_write[dest][index] = -1000;
          congestion_write_queued[dest][index] = 0;
          want_path[dest][index] = '0;
          want_congestion[dest][index] = '0;
        end
      end
      kept_cycle.delete();
      kept_dest.delete();
      kept_index.delete();
      kept_sample.delete();
      kept_applied = 0;
      arrivals.delete();
      recent_writes.delete();
      expected.delete();
      case_expected.delete();
      case_mode = 1'b0;
      request_queue.delete();
      sample_queue.delete();
      current_valid = 1'b0;
      sample_valid = 1'b0;
      current_request = '0;
      current_sample = '0;
      ready_mode = READY_HIGH;
      ready_low_from = 0;
      ready_low_to = 0;
      ready_permille = 1000;
      ready_wait = 0;
      valid_seen = 0;
      ready_now = 1'b0;
      low_total = 0;
      last_low = 0;
      last_table_write = 0;
      last_sample_taken = -1000;
      alone_checked = 0;
      max_outstanding = 0;
      last_request_accept = 0;
      in_reset = 1'b1;
      waiting_ready = 1'b0;
      feedback_open = 1'b0;
      release_cycle = 0;
      first_ready_cycle = 0;
      head_presented = -1;
      previous_held = 1'b0;
      previous_response = '0;
      previous_reset = 1'b1;
      routes_accepted = 0;
      writes_accepted = 0;
      responses_checked = 0;
      responses_unchecked = 0;
      cases_compared = 0;
      samples_kept = 0;
      samples_uncertain = 0;
      samples_refused = 0;
      resets_seen = 0;
      max_latency = 0;
      logged_requests = 0;
      logged_samples = 0;
      logged_responses = 0;
      logged_resets = 0;
      measure_latency = 1'b0;
      measure_rate = 1'b0;
      rate_accepted = 0;
      last_accept_cycle = -1;
      first_accept_cycle = -1;
      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      trace = $test$plusargs("trace");
      // Transactions for the reference model's replay go to the log with a "txn" prefix, because
      // a sign-off bench writes no files
      transactions = $test$plusargs("transactions");
      random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
      if (random_state == 0) begin
        random_state = 1;
      end
    endfunction

    task automatic run();
      string names [$];
      string name;
      $display("test %s seed %0d period %0.3f ns LANES %0d", test_name, seed, period_ns, LANES);

      // Power-on reset across four edges
      repeat (4) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      checks_armed = 1'b1;
      tick(8);
      model_self_test();

      // Tests named with commas run one after another, because sign-off allows twelve runs
      name = "";
      for (int position = 0; position <= test_name.len(); position++) begin
        if (position == test_name.len() || test_name[position] == ",") begin
          names.push_back(name);
          name = "";
        end else begin
          name = {name, test_name.substr(position, position)};
        end
      end

      foreach (names[slot]) begin
        case (names[slot])
          "workload": test_workload();
          "backpressure": test_backpressure();
          "feedback_hold": test_feedback_hold();
          "write_stall": test_write_stall();
          "update_order": test_update_order();
          "reset_stalled": test_reset_stalled();
          "reset_transfer": test_reset_transfer();
          "reset_registers": test_reset_registers();
          "reset_register_write": test_reset_register_write();
          "hyperx": test_hyperx();
          "cases": test_cases();
          "random": test_random();
          "corners": test_corners();
          default: fail($sformatf("unknown test %s", names[slot]));
        endcase
        drain();
      end
      finish_run();
    endtask

  endclass

  Bench bench;

  task automatic fail_early();
    $display("BENCH FAIL: clock edge before the bench started");
    $finish;
  endtask

  // Every edge: protocol assertions, transfers and the model
  always @(posedge core_clk) begin
    if (bench == null) begin
      fail_early();
    end
    bench.on_edge();
  end

  // Next inputs a fifth of a period after the edge, and req_ready as it stands before they change
  always @(posedge core_clk) begin
    #(period_ps * 0.1ps);
    req_ready_early = req_ready;
    #(period_ps * 0.1ps);
    req_valid = bench.current_valid;
    req_op = bench.drive_request.op;
    req_dest = bench.drive_request.dest;
    req_index = bench.drive_request.index;
    req_data = bench.drive_request.data;
    fb_valid = bench.sample_valid;
    fb_dest = bench.drive_sample.dest;
    fb_index = bench.drive_sample.index;
    fb_sample = bench.drive_sample.sample;
    resp_ready = bench.ready_now;
  end

  // Ports close as soon as reset falls, before any edge
  always @(negedge core_rst_n) begin
    if (bench != null && bench.checks_armed) begin
      #(1ps);
      assert (!req_ready && !resp_valid)
        else bench.fail($sformatf("assertion: req_ready %0d resp_valid %0d just after core_rst_n fell", req_ready, resp_valid));
    end
  end

  initial begin
    core_rst_n = 1'b0;
    req_valid = 1'b0;
    req_op = '0;
    req_dest = '0;
    req_index = '0;
    req_data = '0;
    fb_valid = 1'b0;
    fb_dest = '0;
    fb_index = '0;
    fb_sample = '0;
    resp_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bench = new();
    bench.run();
  end

endmodule
