// Test sequences of the route computer testbench, included in its bench class

    //---------------------------------------------------------------------------
    // Model against the worked examples of the interface specification

    task automatic model_self_test();
      registers_t settings;
      logic [15:0][15:0] path;
      logic [15:0][7:0] congestion;
      response_t result;
      if (congestion_update(8'd100, 8'd0) != 8'd87 || congestion_update(8'd0, 8'd255) != 8'd31) begin
        fail("model: congestion update differs from the specification's examples");
      end
      settings = reset_registers();
      settings.health = '0;
      settings.health[9'h005] = 1'b1;
      settings.load[7] = 8'd5;
      settings.bias = 16'h0020;
      path = '0;
      congestion = '0;
      path[3] = {9'h005, 5'd7, 2'd1};
      congestion[3] = 8'd10;
      result = evaluate(settings, 9'h100, 4'd0, path, congestion);
      if (result.none || result.index != 4'd3 || result.cost != 16'h0200) begin
        fail($sformatf("model: Slim Fly example gives %s", show(result)));
      end
      settings = reset_registers();
      settings.topology = 5'h14;
      settings.bias = 16'h0100;
      for (int lane = 0; lane < 16; lane++) begin
        path[lane] = {9'h1FF, 5'd0, 2'd0};
        congestion[lane] = 8'd1;
      end
      settings.health[9'h1FF] = 1'b0;
      path[0] = {9'h003, 5'd0, 2'd3};
      path[1] = {9'h053, 5'd0, 2'd3};
      path[2] = {9'h010, 5'd0, 2'd0};
      result = evaluate(settings, 9'h053, 4'd0, path, congestion);
      if (result.index != 4'd0 || result.hops != 3'd2 || result.cost != 16'd32) begin
        fail($sformatf("model: HyperX example gives %s", show(result)));
      end
      result = evaluate(settings, 9'h053, 4'd1, path, congestion);
      if (result.index != 4'd1 || result.cost != 16'd32) begin
        fail($sformatf("model: HyperX example with hash 1 gives %s", show(result)));
      end
      settings.health[9'h003] = 1'b0;
      settings.health[9'h053] = 1'b0;
      result = evaluate(settings, 9'h053, 4'd0, path, congestion);
      if (result.index != 4'd2 || result.hops != 3'd3 || result.cost != 16'd48 + 16'h0100) begin
        fail($sformatf("model: HyperX non-minimal example gives %s", show(result)));
      end
    endtask

    //---------------------------------------------------------------------------
    // Random traffic with every request kind, feedback and receiver pattern

    function automatic bit sample_allowed(logic [8:0] dest, logic [3:0] index);
      int recent;
      recent = sample_queue.size();
      foreach (arrivals[slot]) begin
        if (arrivals[slot] >= cycle - UPDATE_DELAY + 4) begin
          recent++;
        end
      end
      return recent < FEEDBACK_DEPTH - 1 && congestion_write_queued[dest][index] == 0
          && last_congestion_write[dest][index] < cycle - UPDATE_DELAY;
    endfunction

    function automatic bit congestion_write_allowed(logic [8:0] dest, logic [3:0] index);
      foreach (sample_queue[slot]) begin
        if (sample_queue[slot].dest == dest && sample_queue[slot].index == index) begin
          return 1'b0;
        end
      end
      return last_sample[dest][index] < cycle - UPDATE_DELAY - 2 && pending_samples[dest][index] == 0;
    endfunction

    task automatic random_register_write(bit topology_changes);
      int choice;
      choice = random_below(12);
      if (choice < 3) begin
        logic [15:0] word;
        word = 16'hFFFF;
        for (int cleared = 0; cleared < random_below(4); cleared++) begin
          word[random_below(16)] = 1'b0;
        end
        if (random_below(8) == 0) begin
          word = 16'(random_word());
        end
        register_write(9'(random_below(32)), word);
      end else if (choice < 6) begin
        register_write(9'h020 + 9'(random_below(32)), 16'(random_word()) & (random_below(4) == 0 ? 16'hFFFF : 16'hFF3F));
      end else if (choice == 6) begin
        register_write(REG_PORT_WEIGHT, 16'(random_word()));
      end else if (choice == 7) begin
        register_write(REG_PATH_WEIGHT, 16'(random_word()));
      end else if (choice == 8) begin
        register_write(REG_BIAS, 16'(random_word()) & (random_below(3) == 0 ? 16'hFFFF : 16'h03FF));
      end else if (choice == 9) begin
        register_write(REG_OWN_ROUTER, 16'(random_word()));
      end else if (choice == 10) begin
        if (topology_changes && random_below(2) == 0) begin
          register_write(REG_TOPOLOGY, 16'(random_word()) | 16'h0010);
        end else begin
          register_write(REG_TOPOLOGY, 16'(random_word()) & 16'hFFEF);
        end
      end else begin
        register_write(9'h045 + 9'(random_below(9'h1BA)), 16'(random_word()));
      end
    endtask

    task automatic random_traffic(logic [8:0] dests [$], int cycles, int permille, int reset_chance, bit topology_changes);
      int stop;
      stop = cycle + cycles;
      ready_permille = permille;
      ready_mode = READY_RANDOM;
      while (cycle < stop) begin
        if (request_queue.size() < 2) begin
          int choice;
          logic [8:0] dest;
          logic [3:0] lane;
          choice = random_below(100);
          dest = dests[random_below(dests.size())];
          lane = 4'(random_below(16));
          if (choice < 60) begin
            if (destination_known(dest)) begin
              route(dest, 4'(random_word()));
            end
          end else if (choice < 68) begin
            path_write(dest, lane, make_path(dest, 0, STYLE_RANDOM));
          end else if (choice < 80) begin
            // Prefer an entry that a reset or a lost sample left uncertain
            for (int slot = 0; slot < dests.size(); slot++) begin
              for (int index = 0; index < LANES; index++) begin
                if (path_state[dests[slot]][index] != KNOWN && random_below(2) == 0) begin
                  dest = dests[slot];
                  lane = 4'(index);
                end
                if (congestion_state[dests[slot]][index] != KNOWN && random_below(2) == 0) begin
                  dest = dests[slot];
                  lane = 4'(index);
                end
              end
            end
            if (path_state[dest][lane] != KNOWN) begin
              path_write(dest, lane, make_path(dest, 0, STYLE_RANDOM));
            end
            if (congestion_write_allowed(dest, lane)) begin
              congestion_write(dest, lane, 8'(random_word()));
            end
          end else if (choice < 90) begin
            random_register_write(topology_changes);
          end
        end
        if (random_below(6) == 0) begin
          logic [8:0] dest;
          logic [3:0] lane;
          dest = dests[random_below(dests.size())];
          lane = 4'(random_below(LANES));
          if (sample_allowed(dest, lane)) begin
            send_sample(dest, lane, 8'(random_word()));
          end
        end
        if (reset_chance > 0 && random_below(reset_chance) == 0) begin
          reset_pulse(cycle + 2, 0.1 + 0.8 * real'(random_below(100)) / 100.0, random_range(2, 5));
        end
        tick(1);
      end
    endtask

    //---------------------------------------------------------------------------
    // Sustained workload: throughput, latency and the activity for power

    task automatic test_workload();
      logic [8:0] dests [$];
      int start;
      int measured;
      real rate;
      configure(40, 24, 96);
      for (int word = 0; word < 4; word++) begin
        register_write(9'(random_below(32)), 16'hFFFF & ~(16'h0001 << random_below(16)) & ~(16'h0001 << random_below(16)));
      end
      pick_destinations(dests, 20, 1'b0);
      foreach (dests[slot]) begin
        setup_destination(dests[slot], STYLE_RANDOM);
      end
      drain();
      tick(16);
      measure_latency = 1'b1;

      // One route per cycle with no feedback and no table cycles pending
      first_accept_cycle = -1;
      for (int number = 0; number < 200; number++) begin
        route(dests[random_below(dests.size())], 4'(random_word()));
      end
      wait_requests();
      if (last_accept_cycle - first_accept_cycle != 199) begin
        fail($sformatf("200 back-to-back routes took %0d cycles to accept", last_accept_cycle - first_accept_cycle + 1));
      end

      // One sample every 16 cycles
      measured = 3200;
      for (int number = 0; number < 6; number++) begin
        route(dests[random_below(dests.size())], 4'(random_word()));
      end
      start = cycle + 3;
      for (int at = start; at < start + measured; at += 16) begin
        send_sample(dests[random_below(dests.size())], 4'(random_below(LANES)), 8'(random_word()), at);
      end
      while (cycle < start + measured) begin
        while (request_queue.size() < 6) begin
          route(dests[random_below(dests.size())], 4'(random_word()));
        end
        if (cycle == start - 1) begin
          measure_rate = 1'b1;
          $display("FIGURE measure_start_ns %0.1f", $realtime);
        end
        tick(1);
      end
      measure_rate = 1'b0;
      $display("FIGURE measure_end_ns %0.1f", $realtime);
      rate = real'(rate_accepted) / real'(measured);
      $display("FIGURE route_rate %0.4f", rate);
      $display("FIGURE latency_cycles %0d", max_latency);
      $display("routes accepted in the measured %0d cycles: %0d", measured, rate_accepted);
      if (rate < 0.875) begin
        fail($sformatf("sustained rate %0.4f is below 7/8", rate));
      end
      request_queue.delete();
      drain();
      measure_latency = 1'b0;
    endtask

    //---------------------------------------------------------------------------
    // Back-pressure in every phase (DR1, DR2)

    task automatic test_backpressure();
      logic [8:0] dests [$];
      int lengths [$] = '{1, 2, 3, 5, 8, 13};
      configure(30, 20, 64);
      pick_destinations(dests, 12, 1'b1);
      foreach (dests[slot]) begin
        setup_destination(dests[slot], STYLE_RANDOM);
      end
      drain();
      foreach (lengths[choice]) begin
        for (int phase = 0; phase < 16; phase++) begin
          int start;
          start = cycle + 3;
          for (int number = 0; number < 12; number++) begin
            route(dests[(number + phase) % 12], 4'(random_word()), start);
            if (number == 5 && phase % 4 == 1) begin
              logic [8:0] dest;
              dest = dests[(phase + 8) % 12];
              path_write(dest, 4'(random_below(LANES)), make_path(dest, 0, STYLE_RANDOM));
            end
          end
          if (phase % 4 == 2) begin
            send_sample(dests[(phase + 3) % 12], 4'(random_below(LANES)), 8'(random_word()), start + phase);
          end
          ready_window(start + phase, lengths[choice]);
          drain();
          set_ready(READY_HIGH);
        end
      end

      // Receiver that raises ready only after it sees valid
      for (int wait_cycles = 0; wait_cycles < 3; wait_cycles++) begin
        ready_wait = wait_cycles;
        set_ready(READY_AFTER_VALID);
        for (int number = 0; number < 16; number++) begin
          route(dests[random_below(12)], 4'(random_word()));
        end
        drain();
      end

      // Random ready with a route every cycle
      ready_permille = 500;
      set_ready(READY_RANDOM);
      for (int number = 0; number < 200; number++) begin
        route(dests[random_below(12)], 4'(random_word()));
      end
      drain();
      ready_permille = 150;
      for (int number = 0; number < 60; number++) begin
        route(dests[random_below(12)], 4'(random_word()));
      end
      drain();

      // Long stall until the request port closes
      set_ready(READY_LOW);
      for (int number = 0; number < 40; number++) begin
        route(dests[random_below(12)], 4'(random_word()));
      end
      tick(60);
      if (req_ready) begin
        fail("req_ready still high after 60 cycles with resp_ready low and routes offered");
      end
      set_ready(READY_HIGH);
      drain();
    endtask

    //---------------------------------------------------------------------------
    // Feedback while responses are held (DR4)

    task automatic test_feedback_hold();
      logic [8:0] dests [$];
      configure(30, 20, 64);
      pick_destinations(dests, 8, 1'b1);
      foreach (dests[slot]) begin
        setup_destination(dests[slot], STYLE_RANDOM);
      end
      drain();
      for (int iteration = 0; iteration < 10; iteration++) begin
        int start;
        int hold;
        logic [8:0] target;
        logic [3:0] lane;
        start = cycle + 3;
        hold = start + 3 + iteration % 6;
        for (int number = 0; number < 6; number++) begin
          route(dests[(number + iteration) % 6], 4'(random_word()), start);
        end
        for (int number = 0; number < 10; number++) begin
          route(dests[random_below(8)], 4'(random_word()), start + 8);
        end
        target = dests[iteration % 6];
        lane = 4'(random_below(LANES));
        send_sample(dests[6 + iteration % 2], 4'(random_below(LANES)), 8'(random_word()), hold + 2);
        send_sample(target, lane, 8'(random_word()), hold + 4);
        send_sample(target ^ 9'h001, 4'(random_below(LANES)), 8'(random_word()), hold + 6);
        send_sample(target, lane, 8'(random_word()), hold + 8);
        send_sample(target, 4'(random_below(LANES)), 8'(random_word()), hold + 10 + iteration);
        ready_window(hold, 40);
        drain();
        set_ready(READY_HIGH);
        start = cycle + UPDATE_DELAY;
        foreach (dests[slot]) begin
          route(dests[slot], 4'(random_word()), start);
        end
        drain();
      end
    endtask

    //---------------------------------------------------------------------------
    // Table writes split by back-pressure with feedback pending (DR5)

    task automatic test_write_stall();
      logic [8:0] dests [$];
      configure(20, 24, 0);
      register_write(REG_PATH_WEIGHT, 16'h0010);
      pick_destinations(dests, 4, 1'b1);
      foreach (dests[slot]) begin
        setup_destination(dests[slot], STYLE_GROUP);
      end
      drain();
      for (int kind = 0; kind < 2; kind++) begin
        for (int phase = -3; phase <= 4; phase++) begin
          for (int length = 1; length <= 3; length += 2) begin
            int start;
            logic [8:0] target;
            logic [3:0] lane;
            logic [8:0] other;
            logic [3:0] other_lane;
            logic [8:0] neighbour;
            logic [3:0] neighbour_lane;
            target = dests[(phase + 3 + length) % 2];
            other = dests[2 + random_below(2)];
            do begin
              wait_sometimes();
              lane = 4'(random_below(LANES));
            end while (!congestion_write_allowed(target, lane));
            do begin
              wait_sometimes();
              other_lane = 4'(random_below(LANES));
            end while (!sample_allowed(other, other_lane));
            do begin
              wait_sometimes();
              neighbour = dests[random_below(2)];
              neighbour_lane = 4'(random_below(LANES));
            end while ((neighbour == target && neighbour_lane == lane) || !sample_allowed(neighbour, neighbour_lane));
            start = cycle + 4;
            send_sample(other, other_lane, 8'(random_word()), start - 2);
            send_sample(neighbour, neighbour_lane, 8'(random_word()), start - 1);
            route(target, 4'(random_word()), start - 1);
            if (kind == 0) begin
              path_write(target, lane, {GROUP_BASE + 9'(random_below(16)), 5'(random_word()), 2'(random_word())}, start);
            end else begin
              congestion_write(target, lane, 8'(random_word()), start);
            end
            route(target, 4'(random_word()), start);
            route(target ^ 9'h001, 4'(random_word()), start);
            ready_window(start + phase, length);
            drain();
            set_ready(READY_HIGH);
            // Every entry of the written word, and of the same bank's word of the updated destinations
            foreach (dests[slot]) begin
              if (kind == 0) begin
                read_back(dests[slot], 4 * (lane / 4), 4);
              end else begin
                read_back(dests[slot], 8 * (lane / 8), 8);
              end
            end
            if (kind == 0 || lane / 8 != other_lane / 8) begin
              read_back(dests[2], 8 * (other_lane / 8), 8);
              read_back(dests[3], 8 * (other_lane / 8), 8);
            end
            if (kind == 0 || lane / 8 != neighbour_lane / 8) begin
              read_back(dests[0], 8 * (neighbour_lane / 8), 8);
              read_back(dests[1], 8 * (neighbour_lane / 8), 8);
            end
            drain();
          end
        end
      end
    endtask

    //---------------------------------------------------------------------------
    // Updates and routes to one word in every relative cycle (DR9)

    task automatic test_update_order();
      logic [8:0] dests [$];
      configure(20, 24, 64);
      register_write(REG_PATH_WEIGHT, 16'h0010);
      pick_destinations(dests, 4, 1'b1);
      foreach (dests[slot]) begin
        setup_destination(dests[slot], STYLE_GROUP);
      end
      drain();
      for (int delta = -6; delta <= 36; delta++) begin
        logic [8:0] target;
        logic [3:0] lane;
        logic [3:0] second_lane;
        int start;
        int sampled;
        target = dests[(delta + 6) % 4];
        do begin
          wait_sometimes();
          lane = 4'(random_below(LANES));
        end while (!sample_allowed(target, lane));
        isolate(target, int'(lane));
        wait_requests();
        start = cycle + 3;
        sampled = start + 6;
        send_sample(target, lane, 8'(random_word()), sampled);
        if (delta % 3 == 0) begin
          do begin
            wait_sometimes();
            second_lane = 4'(random_below(LANES));
          end while (second_lane == lane || !sample_allowed(target ^ 9'h001, second_lane));
          send_sample(target ^ 9'h001, second_lane, 8'(random_word()), sampled + 1);
          send_sample(target, lane, 8'(random_word()), sampled + 2);
        end
        if (delta % 4 == 1) begin
          do begin
            wait_sometimes();
            second_lane = 4'(random_below(LANES));
          end while (second_lane == lane || !congestion_write_allowed(target, second_lane));
          congestion_write(target, second_lane, 8'(random_word()), sampled + delta - 1);
        end
        route(target, 4'(random_word()), sampled + delta);
        if (delta % 5 == 2) begin
          path_write(target, 4'((lane + 1) % LANES), {GROUP_BASE + 9'((lane + 1) % LANES), 5'(random_word()), 2'(random_word())},
                     sampled + delta);
        end
        route(target ^ 9'h001, 4'(random_word()), sampled + delta);
        route(target, 4'(random_word()), sampled + delta);
        route(target, 4'(random_word()), sampled + UPDATE_DELAY + 3);
        wait_requests();
        while (cycle < start + 24) begin
          tick(1);
        end
      end
    endtask

    //---------------------------------------------------------------------------
    // Reset at minimum length with the pipeline full and stalled, and from random states (DR6)

    // Registers far from their reset values, so that a register that misses the reset shows
    task automatic scramble_registers();
      for (int word = 0; word < 32; word++) begin
        register_write(9'(word), 16'h0000);
      end
      for (int port = 0; port < 32; port++) begin
        register_write(9'h020 + 9'(port), 16'h00FF);
      end
      register_write(REG_PORT_WEIGHT, 16'h0001);
      register_write(REG_PATH_WEIGHT, 16'h003F);
      register_write(REG_BIAS, 16'hFFFF);
      register_write(REG_OWN_ROUTER, 16'h0155);
      register_write(REG_TOPOLOGY, 16'h0013);
    endtask

    task automatic test_reset_stalled();
      logic [8:0] dests [$];
      logic [8:0] register_dests [$];
      configure(30, 20, 64);
      pick_destinations(dests, 8, 1'b1);
      foreach (dests[slot]) begin
        setup_destination(dests[slot], STYLE_RANDOM);
      end
      // One destination per health word, its lanes through that word's routers and one port
      for (int word = 0; word < 32; word++) begin
        logic [8:0] dest;
        do begin
          wait_sometimes();
          dest = 9'(random_word());
        end while (dest inside {dests, register_dests});
        register_dests.push_back(dest);
        for (int lane = 0; lane < LANES; lane++) begin
          path_write(dest, 4'(lane), {9'(16 * word + lane), 5'(word), 2'(lane)});
          congestion_write(dest, 4'(lane), 8'(random_word()));
        end
      end
      settle();
      for (int iteration = 0; iteration < 6; iteration++) begin
        int closed;
        scramble_registers();
        drain();
        set_ready(READY_LOW);
        for (int number = 0; number < 30; number++) begin
          route(dests[random_below(8)], 4'(random_word()));
          if (iteration % 3 == 2 && number == 8) begin
            path_write(dests[0], 4'(random_below(LANES)), make_path(dests[0], 0, STYLE_RANDOM));
          end
        end
        if (iteration % 2 == 1) begin
          send_sample(dests[1], 4'(random_below(LANES)), 8'(random_word()), cycle + 20);
        end
        closed = 0;
        for (int waited = 0; waited < 200 && closed < 3; waited++) begin
          closed = req_ready ? 0 : closed + 1;
          tick(1);
        end
        if (closed < 3) begin
          fail("req_ready did not fall with the pipeline stalled");
        end
        tick(iteration);
        reset_pulse(cycle + 2, iteration % 2 == 0 ? 0.3 : 0.8, 2);
        first_accept_cycle = -1;
        if (iteration % 2 == 1) begin
          ready_window(cycle + 1, 20);
        end else begin
          set_ready(READY_HIGH);
        end
        wait_requests();
        if (first_accept_cycle != first_ready_cycle) begin
          fail($sformatf("the request offered across reset was accepted in cycle %0d, not in the first cycle of req_ready %0d",
                         first_accept_cycle, first_ready_cycle));
        end
        foreach (register_dests[slot]) begin
          route(register_dests[slot], 4'(random_word()));
        end
        drain();
        set_ready(READY_HIGH);
        configure(30, 20, 64);
        tick(UPDATE_DELAY + 2);
        resync(dests);
        foreach (dests[slot]) begin
          route(dests[slot], 4'(random_word()));
        end
        settle();
      end

      // From random states, alone and with traffic running through the reset
      allow_unchecked = 1'b1;
      for (int iteration = 0; iteration < 8; iteration++) begin
        random_traffic(dests, random_range(40, 120), 700, 0, 1'b0);
        if (iteration % 2 == 0) begin
          request_queue.delete();
          sample_queue.delete();
          foreach (dests[slot]) begin
            for (int lane = 0; lane < 16; lane++) begin
              congestion_write_queued[dests[slot]][lane] = 0;
            end
          end
          if (current_valid && current_request.op == OP_CONGESTION_WRITE) begin
            congestion_write_queued[current_request.dest][current_request.index] = 1;
          end
        end else begin
          for (int number = 0; number < 6; number++) begin
            route(dests[random_below(8)], 4'(random_word()));
            send_sample(dests[random_below(8)], 4'(random_below(LANES)), 8'(random_word()), cycle + 1 + number);
          end
        end
        reset_pulse(cycle + 2, 0.1 + 0.8 * real'(random_below(100)) / 100.0, random_range(2, 4));
        set_ready(READY_HIGH);
        drain();
        configure(30, 20, 64);
        tick(UPDATE_DELAY + 2);
        resync(dests);
        drain();
        foreach (dests[slot]) begin
          route(dests[slot], 4'(random_word()));
        end
        drain();
      end
    endtask

    //---------------------------------------------------------------------------
    // Reset in each cycle of a request, a response and a feedback transfer (DR7)

    task automatic test_reset_transfer();
      logic [8:0] dests [$];
      configure(30, 20, 64);
      pick_destinations(dests, 4, 1'b1);
      foreach (dests[slot]) begin
        setup_destination(dests[slot], STYLE_GROUP);
      end
      settle();

      // Around a route, with and without its response held
      for (int held = 0; held < 2; held++) begin
        for (int phase = -1; phase <= 12; phase++) begin
          for (int late = 0; late < 2; late++) begin
            int start;
            start = cycle + 3;
            route(dests[random_below(4)], 4'(random_word()), start);
            route(dests[random_below(4)], 4'(random_word()), start + 1);
            if (held == 1) begin
              ready_window(start + 8, 20);
            end
            reset_pulse(start + phase, late == 1 ? 0.85 : 0.3, 2);
            set_ready(READY_HIGH);
            drain();
          end
        end
      end
      configure(30, 20, 64);
      register_write(REG_PATH_WEIGHT, 16'h0010);
      drain();

      // Around a feedback sample: samples at an edge in reset are not taken
      for (int phase = -1; phase <= 5; phase++) begin
        logic [8:0] target;
        logic [3:0] lane;
        int start;
        target = dests[(phase + 1) % 4];
        lane = 4'(random_below(LANES));
        tick(UPDATE_DELAY + 2);
        resync(dests);
        settle();
        start = cycle + 3;
        send_sample(target, lane, 8'(random_word()), start);
        reset_pulse(start + phase, 0.5, 2);
        register_write(REG_PATH_WEIGHT, 16'h0010);
        read_back(target, 8 * (lane / 8), 8);
        read_back(target ^ 9'h001, 8 * (lane / 8), 8);
        drain();
      end

      // A sample in the middle of a long reset, then samples until req_ready rises
      for (int iteration = 0; iteration < 2; iteration++) begin
        logic [8:0] target;
        logic [3:0] lane;
        int start;
        target = dests[iteration];
        lane = 4'(random_below(LANES));
        tick(UPDATE_DELAY + 2);
        resync(dests);
        settle();
        start = cycle + 3;
        send_sample(target, lane, 8'(random_word()), start + 5);
        for (int number = 0; number < 8; number++) begin
          send_sample(dests[2 + iteration], 4'(number), 8'(random_word()), start + 11 + number);
        end
        reset_pulse(start, 0.5, 10);
        register_write(REG_PATH_WEIGHT, 16'h0010);
        tick(UPDATE_DELAY + 2);
        read_back(target, int'(lane), 1);
        read_back(dests[2 + iteration], 0, 8);
        drain();
      end

      // Around a path write and a congestion write
      for (int kind = 0; kind < 2; kind++) begin
        for (int phase = 1; phase <= 4; phase++) begin
          logic [8:0] target;
          logic [3:0] lane;
          int start;
          target = dests[phase % 4];
          do begin
            wait_sometimes();
            lane = 4'(random_below(LANES));
          end while (!congestion_write_allowed(target, lane));
          tick(4);
          start = cycle + 3;
          if (kind == 0) begin
            path_write(target, lane, {GROUP_BASE + 9'(random_below(16)), 5'(random_word()), 2'(random_word())}, start);
          end else begin
            congestion_write(target, lane, 8'(random_word()), start);
          end
          reset_pulse(start + phase, 0.5, 2);
          register_write(REG_PATH_WEIGHT, 16'h0010);
          read_back(target, 4 * (lane / 4), 4);
          read_back(target ^ 9'h001, 4 * (lane / 4), 4);
          drain();
          resync(dests);
          settle();
        end
      end
    endtask

    //---------------------------------------------------------------------------
    // Every lane's registers back at their reset values after a minimum reset

    // Register groups that a sweep must depend on
    localparam int FIELD_HEALTH = 0;
    localparam int FIELD_LOAD = 1;
    localparam int FIELD_PORT_WEIGHT = 2;
    localparam int FIELD_PATH_WEIGHT = 3;
    localparam int FIELD_BIAS = 4;
    localparam int FIELD_OWN = 5;
    localparam int FIELD_TOPOLOGY = 6;

    // Destination of health word w's sweep, in another health word so that every candidate is non-minimal
    function automatic logic [8:0] word_destination(int word);
      return 9'(16 * ((word + 16) % 32) + 9);
    endfunction

    function automatic registers_t with_field(registers_t value, registers_t written, int field);
      case (field)
        FIELD_HEALTH: value.health = written.health;
        FIELD_LOAD: value.load = written.load;
        FIELD_PORT_WEIGHT: value.port_weight = written.port_weight;
        FIELD_PATH_WEIGHT: value.path_weight = written.path_weight;
        FIELD_BIAS: value.bias = written.bias;
        FIELD_OWN: value.own = written.own;
        default: value.topology = written.topology;
      endcase
      return value;
    endfunction

    // Every lane must tie, so that hash h makes lane h win, and each named register at its value from
    // before the reset must change every lane's key. One lane that kept that value then moves the
    // winner at some hash.
    function automatic void check_sweep(logic [8:0] dest, registers_t written, int fields [$]);
      candidate_t first;
      first = price(want_registers, dest, want_path[dest][0], want_congestion[dest][0]);
      for (int lane = 0; lane < LANES; lane++) begin
        candidate_t now;
        now = price(want_registers, dest, want_path[dest][lane], want_congestion[dest][lane]);
        if (now.unhealthy || now.cost != first.cost) begin
          fail($sformatf("bench: lane %0d of 0x%03h does not tie with lane 0", lane, dest));
        end
        foreach (fields[slot]) begin
          candidate_t stale;
          stale = price(with_field(want_registers, written, fields[slot]), dest, want_path[dest][lane], want_congestion[dest][lane]);
          if (stale.unhealthy == now.unhealthy && stale.cost == now.cost) begin
            fail($sformatf("bench: register group %0d from before the reset leaves lane %0d of 0x%03h unchanged",
                           fields[slot], lane, dest));
          end
        end
      end
    endfunction

    task automatic sweep(logic [8:0] dest, registers_t written, int fields [$]);
      check_sweep(dest, written, fields);
      for (int hash = 0; hash < 16; hash++) begin
        route(dest, 4'(hash));
      end
    endtask

    task automatic test_reset_registers();
      logic [5:0] port_weights [2] = '{6'h01, 6'h2E};
      logic [5:0] path_weights [2] = '{6'h3F, 6'h00};
      logic [15:0] biases [2] = '{16'hFFFF, 16'h0001};
      logic [8:0] owns [2] = '{9'h155, 9'h0AA};
      logic [4:0] topologies [2] = '{5'h13, 5'h15};
      logic [7:0] loads_after [2] = '{8'h30, 8'h07};
      logic [8:0] own_dest;
      registers_t written;
      allow_unchecked = 1'b0;
      set_ready(READY_HIGH);
      own_dest = 9'h001;
      for (int pass = 0; pass < 2; pass++) begin
        // Candidate i of word w's destination goes through router (i + w) mod 16 of that word, and the
        // second pass turns the routers by eight. Ports differ in every lane, and costs are equal.
        for (int word = 0; word < 32; word++) begin
          for (int lane = 0; lane < 16; lane++) begin
            path_write(word_destination(word), 4'(lane),
                       {9'(16 * word + (lane + word + 8 * pass) % 16), 5'((word + lane) % 32), 2'd0});
            if (pass == 0) begin
              congestion_write(word_destination(word), 4'(lane), 8'd24);
            end
          end
        end
        // Every candidate through router 0, which HyperX prices by the own router
        if (pass == 0) begin
          for (int lane = 0; lane < 16; lane++) begin
            path_write(own_dest, 4'(lane), {9'h000, 5'(lane), 2'(random_word())});
            congestion_write(own_dest, 4'(lane), 8'd24);
          end
        end
        settle();

        // Away from reset. The second reset comes with the last of these writes still in the pipeline.
        for (int word = 0; word < 32; word++) begin
          register_write(9'(word), 16'h0000);
        end
        for (int port = 0; port < 32; port++) begin
          register_write(9'h020 + 9'(port), pass == 0 ? 16'h00FF : 16'(port + 1) | 16'hA500);
        end
        register_write(REG_PORT_WEIGHT, {10'(random_word()), port_weights[pass]});
        register_write(REG_PATH_WEIGHT, {10'(random_word()), path_weights[pass]});
        register_write(REG_BIAS, biases[pass]);
        register_write(REG_OWN_ROUTER, {7'(random_word()), owns[pass]});
        register_write(REG_TOPOLOGY, {11'(random_word()), topologies[pass]});
        written = want_registers;
        if (pass == 0) begin
          drain();
        end else begin
          wait_requests();
        end
        reset_pulse(cycle + 2, pass == 0 ? 0.3 : 0.8, 2);

        // Health, loads, path weight, bias and topology as reset left them
        for (int word = 0; word < 32; word++) begin
          sweep(word_destination(word), written, '{FIELD_HEALTH, FIELD_LOAD, FIELD_PATH_WEIGHT, FIELD_BIAS, FIELD_TOPOLOGY});
        end

        // Port weight, seen once the loads are written
        for (int port = 0; port < 32; port++) begin
          register_write(9'h020 + 9'(port), {8'(random_word()), loads_after[pass]});
        end
        sweep(word_destination(pass), written, '{FIELD_PORT_WEIGHT, FIELD_PATH_WEIGHT});
        sweep(word_destination(17 + pass), written, '{FIELD_PORT_WEIGHT, FIELD_PATH_WEIGHT});

        // Own router, seen once HyperX is written
        register_write(REG_TOPOLOGY, 16'h0010 | 16'(3 + pass));
        sweep(own_dest, written, '{FIELD_OWN});
        drain();
      end
    endtask

    //---------------------------------------------------------------------------
    // A register write accepted just before core_rst_n falls is not seen after the reset

    task automatic test_reset_register_write();
      logic [8:0] dest;
      int word;
      int port;
      logic [8:0] addresses [5];
      logic [15:0] values [5];
      logic [15:0][15:0] path;
      logic [15:0][7:0] congestion;
      allow_unchecked = 1'b0;
      set_ready(READY_HIGH);

      // Every candidate through a router of one health word and one port, non-minimal, with congestion
      word = 9;
      port = 13;
      dest = 9'h1A5;
      for (int lane = 0; lane < 16; lane++) begin
        path_write(dest, 4'(lane), {9'(16 * word + lane), 5'(port), 2'(lane % 4)});
        congestion_write(dest, 4'(lane), 8'(20 + 3 * lane));
      end
      settle();
      path = '0;
      congestion = '0;
      for (int lane = 0; lane < 16; lane++) begin
        path[lane] = want_path[dest][lane];
        congestion[lane] = want_congestion[dest][lane];
      end

      // One register of each landing stage: S4 (health, load, topology), S5 (path weight), S6 (bias)
      addresses = '{9'(word), REG_LOAD_BASE + 9'(port), REG_TOPOLOGY, REG_PATH_WEIGHT, REG_BIAS};
      values = '{16'h0000, 16'h00FF, 16'h0014, 16'h003F, 16'h1000};

      // Distance is the number of edges between the write's acceptance and the fall of core_rst_n,
      // so that the reset finds the write in each stage from the input register to S6, and after it
      foreach (addresses[slot]) begin
        for (int distance = 0; distance <= 10; distance++) begin
          int accept_at;
          int errors_before;
          logic [3:0] hash;
          drain();
          hash = 4'(random_word());
          if (evaluate(write_register(reset_registers(), addresses[slot], values[slot]), dest, hash, path, congestion)
              == evaluate(reset_registers(), dest, hash, path, congestion)) begin
            fail($sformatf("bench: register 0x%03h at 0x%04h does not change the route to 0x%03h", addresses[slot], values[slot], dest));
          end
          accept_at = cycle + 3;
          register_write(addresses[slot], values[slot], accept_at);
          reset_pulse(accept_at + 1 + distance, distance % 2 == 0 ? 0.3 : 0.7, 2);
          if (last_request_accept != accept_at) begin
            fail($sformatf("bench: register write accepted in cycle %0d, not %0d", last_request_accept, accept_at));
          end
          errors_before = errors;
          route(dest, hash);
          drain();
          if (errors != errors_before) begin
            fail($sformatf("register 0x%03h, written with %0d edges between its acceptance and the fall of core_rst_n, was not at its reset value after the reset",
                           addresses[slot], distance));
          end
        end
      end
    endtask

    //---------------------------------------------------------------------------
    // HyperX hop counts and minimal paths (DR8)

    function automatic logic [8:0] hyperx_router(int width, int x_side, int y_side, int x, int y);
      return 9'((y << width) | x);
    endfunction

    task automatic test_hyperx();
      logic [8:0] dests [$];
      int widths [$] = '{1, 4, 5, 8, 2, 3, 0, 9, 12};
      int x_sides [$] = '{2, 16, 32, 256, 3, 6, 1, 512, 512};
      int y_sides [$] = '{256, 32, 16, 2, 5, 10, 512, 1, 1};
      configure(20, 24, 0);
      register_write(REG_BIAS, 16'h0100);
      foreach (widths[config_index]) begin
        int width;
        int x_side;
        int y_side;
        logic [8:0] own;
        width = widths[config_index];
        x_side = x_sides[config_index];
        y_side = y_sides[config_index];
        own = hyperx_router(width, x_side, y_side, random_below(x_side), random_below(y_side));
        register_write(REG_TOPOLOGY, 16'h0010 | 16'(width) | 16'(random_word() & 32'hFFE0));
        register_write(REG_OWN_ROUTER, {7'(random_word()), own});
        dests.delete();
        dests.push_back(own);
        while (dests.size() < 4) begin
          dests.push_back(hyperx_router(width, x_side, y_side, random_below(x_side), random_below(y_side)));
        end
        foreach (dests[slot]) begin
          logic [8:0] dest;
          int own_x;
          int own_y;
          int dest_x;
          int dest_y;
          dest = dests[slot];
          own_x = int'(own) & ((1 << width) - 1);
          own_y = int'(own) >> width;
          dest_x = int'(dest) & ((1 << width) - 1);
          dest_y = int'(dest) >> width;
          if (width >= 9) begin
            own_x = int'(own);
            own_y = 0;
            dest_x = int'(dest);
            dest_y = 0;
          end
          for (int lane = 0; lane < LANES; lane++) begin
            logic [8:0] router;
            case (lane % 6)
              0: router = dest;
              1: router = own;
              2: router = hyperx_router(width, x_side, y_side, dest_x, own_y);
              3: router = hyperx_router(width, x_side, y_side, own_x, dest_y);
              default: router = hyperx_router(width, x_side, y_side, random_below(x_side), random_below(y_side));
            endcase
            if (width >= 9) begin
              router = (lane % 6 == 0) ? dest : (lane % 6 == 1) ? own : 9'(random_below(512));
            end
            path_write(dest, 4'(lane), {router, 5'(random_word()), 2'(random_word())});
            if (congestion_state[dest][lane] == UNKNOWN) begin
              congestion_write(dest, 4'(lane), 8'(random_below(24)));
            end
          end
        end
        foreach (dests[slot]) begin
          for (int number = 0; number < 4; number++) begin
            route(dests[slot], 4'(random_word()));
          end
        end
        // Own router changed between two routes
        route(dests[1], 4'(random_word()));
        register_write(REG_OWN_ROUTER, 16'(dests[1]));
        route(dests[1], 4'(random_word()));
        register_write(REG_OWN_ROUTER, 16'(own));
        drain();
      end

      // Routers one bit away from the destination or from the own router, in each lane in turn
      register_write(9'h020, 16'h0000);
      register_write(REG_PORT_WEIGHT, 16'h0010);
      register_write(REG_PATH_WEIGHT, 16'h0010);
      all_healthy();
      for (int width = 4; width <= 9; width += 5) begin
        logic [8:0] own;
        logic [8:0] dest;
        own = 9'h0A5;
        dest = 9'h13C;
        register_write(REG_TOPOLOGY, 16'h0010 | 16'(width));
        register_write(REG_OWN_ROUTER, 16'(own));
        for (int lane = 0; lane < LANES; lane++) begin
          path_write(dest, 4'(lane), {9'(random_word()), 5'd1, 2'd0});
          congestion_write(dest, 4'(lane), 8'd255);
        end
        for (int lane = 0; lane < LANES; lane++) begin
          congestion_write(dest, 4'(lane), 8'd1);
          for (int bit_index = 0; bit_index < 9; bit_index++) begin
            path_write(dest, 4'(lane), {dest ^ (9'h001 << bit_index), 5'd0, 2'd0});
            route(dest, 4'(random_word()));
            path_write(dest, 4'(lane), {own ^ (9'h001 << bit_index), 5'd0, 2'd0});
            route(dest, 4'(random_word()));
          end
          path_write(dest, 4'(lane), {9'(random_word()), 5'd1, 2'd0});
          congestion_write(dest, 4'(lane), 8'd255);
        end
        drain();
      end

      // The specification's example: a minimal path through an intermediate router pays no bias
      register_write(REG_TOPOLOGY, 16'h0014);
      register_write(REG_OWN_ROUTER, 16'h0000);
      register_write(REG_BIAS, 16'h0800);
      for (int lane = 0; lane < LANES; lane++) begin
        logic [8:0] router;
        router = (lane == 0) ? 9'h003 : (lane == 1) ? 9'h053 : (lane == 2) ? 9'h010 : 9'h1FF;
        path_write(9'h053, 4'(lane), {router, 5'd0, 2'd3});
        congestion_write(9'h053, 4'(lane), 8'd4);
      end
      register_write(GROUP_HEALTH_WORD, 16'h7FFF);
      for (int hash = 0; hash < 16; hash++) begin
        route(9'h053, 4'(hash));
      end
      register_write(9'h000, 16'hFFF7);
      route(9'h053, 4'd0);
      register_write(9'h005, 16'hFFF7);
      route(9'h053, 4'd0);
      register_write(REG_TOPOLOGY, 16'h0004);
      route(9'h053, 4'd0);
      drain();
    endtask

    //---------------------------------------------------------------------------
    // Directed cases of the reference model

    task automatic test_cases();
      logic [63:0] words [0:16383];
      int handle;
      int routes;
      int responses;
      bit ended;
      for (int slot = 0; slot < 16384; slot++) begin
        words[slot] = 64'hF000_0000_0000_0000;
      end
      handle = $fopen("tests/cases/route_cases.hex", "r");
      if (handle == 0) begin
        fail("directed cases: tests/cases/route_cases.hex cannot be read");
        return;
      end
      $fclose(handle);
      $readmemh("tests/cases/route_cases.hex", words);
      case_mode = 1'b1;
      allow_unchecked = 1'b1;
      routes = 0;
      responses = 0;
      ended = 1'b0;
      for (int slot = 0; slot < 16384 && !ended; slot++) begin
        case (words[slot][63:60])
          4'd0: ended = 1'b1;
          4'd1: begin
            push_request(words[slot][30:29], words[slot][28:20], words[slot][19:16], words[slot][15:0]);
            if (words[slot][30:29] == OP_ROUTE) begin
              routes++;
            end
          end
          4'd2: begin
            case_expected.push_back(words[slot][37:0]);
            responses++;
          end
          default: begin
            fail($sformatf("directed cases: word %0d has kind %0d", slot, words[slot][63:60]));
            ended = 1'b1;
          end
        endcase
      end
      $display("directed cases: %0d routes, %0d expected responses", routes, responses);
      if (routes == 0 || responses == 0) begin
        fail("directed cases: the file holds no route or no expected response");
      end
      if (routes != responses) begin
        fail($sformatf("directed cases: %0d routes but %0d expected responses", routes, responses));
      end
      drain(40000);
      if (case_expected.size() != 0) begin
        fail($sformatf("directed cases: %0d expected responses never came", case_expected.size()));
      end
    endtask

    //---------------------------------------------------------------------------
    // Random mix with resets and a feedback burst past the queue

    task automatic test_random();
      logic [8:0] dests [$];
      configure(60, 32, 512);
      pick_destinations(dests, 16, 1'b1);
      foreach (dests[slot]) begin
        setup_destination(dests[slot], STYLE_RANDOM, 16);
      end
      drain();
      allow_unchecked = 1'b1;
      random_traffic(dests, 1200, 900, 600, 1'b1);
      random_traffic(dests, 600, 300, 0, 1'b0);

      // Feedback burst past the queue: at least the first eight are kept, and the rest whole or not at all
      set_ready(READY_HIGH);
      drain();
      tick(UPDATE_DELAY + 2);
      for (int number = 0; number < 28; number++) begin
        send_sample(dests[number % 4], 4'(number / 4), 8'(random_word()), cycle + 2 + number);
      end
      tick(UPDATE_DELAY + 30);
      for (int number = 0; number < 28; number++) begin
        read_back(dests[number % 4], number / 4, 1);
      end
      foreach (dests[slot]) begin
        route(dests[slot], 4'(random_word()));
      end
      drain();
      all_healthy();
      resync(dests);
      drain();
      random_traffic(dests, 1200, 800, 500, 1'b1);
      set_ready(READY_HIGH);
      drain();
      tick(UPDATE_DELAY + 2);
      resync(dests);
      foreach (dests[slot]) begin
        route(dests[slot], 4'(random_word()));
      end
    endtask

    //---------------------------------------------------------------------------
    // Saturation, ties, no healthy candidate, ordering of writes and routes

    task automatic test_corners();
      logic [8:0] dests [$];
      logic [8:0] tie;
      logic [8:0] saturate;
      logic [8:0] plain;
      logic [8:0] group;
      configure(30, 20, 64);
      pick_destinations(dests, 4, 1'b0);
      tie = dests[0];
      saturate = dests[1];
      plain = dests[2];
      group = dests[3];
      for (int lane = 0; lane < 16; lane++) begin
        path_write(tie, 4'(lane), {9'(lane * 16 + 3), 5'd9, 2'd1});
        congestion_write(tie, 4'(lane), 8'd20);
        path_write(saturate, 4'(lane), {9'(lane * 16 + 5), 5'd31, 2'd3});
        congestion_write(saturate, 4'(lane), 8'd255);
        // Candidates past LANES would win if they were evaluated
        if (lane < LANES) begin
          path_write(plain, 4'(lane), make_path(plain, lane, STYLE_RANDOM));
          congestion_write(plain, 4'(lane), 8'(random_range(40, 255)));
        end else begin
          path_write(plain, 4'(lane), {9'(random_word()), 5'd0, 2'd0});
          congestion_write(plain, 4'(lane), 8'd0);
        end
        path_write(group, 4'(lane), make_path(group, lane, STYLE_GROUP));
        congestion_write(group, 4'(lane), 8'(random_word()));
      end
      all_healthy();
      drain();

      // Latency of a lone route
      tick(UPDATE_DELAY + 4);
      push_request(OP_ROUTE, plain, 4'd3, 16'h0000, 0, 1'b1);
      drain();
      tick(8);
      push_request(OP_ROUTE, tie, 4'd7, 16'h0000, 0, 1'b1);
      drain();

      // Ties in every rotation
      for (int hash = 0; hash < 16; hash++) begin
        route(tie, 4'(hash));
      end
      congestion_write(tie, 4'd3, 8'd10);
      congestion_write(tie, 4'(LANES - 2), 8'd10);
      for (int hash = 0; hash < 16; hash++) begin
        route(tie, 4'(hash));
      end

      // No healthy candidate
      register_write(GROUP_HEALTH_WORD, 16'h0000);
      for (int hash = 0; hash < 16; hash += 5) begin
        route(group, 4'(hash));
      end
      register_write(GROUP_HEALTH_WORD, 16'h0400);
      route(group, 4'd0);
      register_write(GROUP_HEALTH_WORD, 16'hFFFF);

      // Saturation at 0xFFFF and the values around it
      register_write(9'h020 + 9'd31, 16'h00FF);
      register_write(REG_PORT_WEIGHT, 16'h003F);
      register_write(REG_PATH_WEIGHT, 16'h003F);
      register_write(REG_BIAS, 16'hFFFF);
      route(saturate, 4'd0);
      register_write(REG_BIAS, 16'h0000);
      route(saturate, 4'd5);
      register_write(REG_PORT_WEIGHT, 16'h0000);
      register_write(REG_PATH_WEIGHT, 16'h0001);
      route(saturate, 4'd1);
      for (int lane = 0; lane < 16; lane++) begin
        path_write(saturate, 4'(lane), {9'(lane * 16 + 5), 5'd31, 2'd0});
        congestion_write(saturate, 4'(lane), 8'd1);
      end
      for (int bias = 16'hFFFD; bias <= 16'hFFFF; bias++) begin
        register_write(REG_BIAS, 16'(bias));
        route(saturate, 4'(bias));
      end
      register_write(REG_PATH_WEIGHT, 16'h0003);
      register_write(REG_BIAS, 16'hFFFC);
      route(saturate, 4'd2);
      register_write(REG_PATH_WEIGHT, 16'h0004);
      route(saturate, 4'd2);
      drain();

      // A register write between two routes lands exactly between them
      configure(30, 20, 64);
      for (int step = 0; step < 12; step++) begin
        route(plain, 4'(step));
        case (step)
          0: register_write(REG_PORT_WEIGHT, 16'h0001);
          1: register_write(REG_PATH_WEIGHT, 16'h0002);
          2: register_write(REG_BIAS, 16'h3000);
          3: register_write(REG_BIAS, 16'h0000);
          4: register_write(REG_TOPOLOGY, 16'h0013);
          5: register_write(REG_OWN_ROUTER, 16'h0155);
          6: register_write(REG_TOPOLOGY, 16'h0000);
          7: register_write(REG_PORT_WEIGHT, 16'hFFE8);
          8: register_write(REG_PATH_WEIGHT, 16'hFFC5);
          default: register_write(9'(random_below(32)), 16'hFFFF & ~(16'h0001 << random_below(16)));
        endcase
        route(plain, 4'(step));
      end
      drain();
      for (int lane = 0; lane < LANES; lane++) begin
        route(plain, 4'(lane));
        register_write(9'h020 + 9'(want_path[plain][lane][6:2]), 16'(random_word()));
        route(plain, 4'(lane));
        register_write(9'(want_path[plain][lane][15:11]), 16'(random_word()) | 16'h8421);
        route(plain, 4'(lane));
      end
      all_healthy();
      drain();

      // A table write, then a route in the next cycle, with only that candidate healthy
      for (int lane = 0; lane < LANES; lane++) begin
        isolate(group, lane);
        path_write(group, 4'(lane), {want_path[group][lane][15:7], 5'(random_word()), 2'(random_word())});
        route(group, 4'(random_word()));
        congestion_write(group, 4'(lane), 8'(random_word()));
        route(group, 4'(random_word()));
        path_write(group, 4'(lane), {want_path[group][lane][15:7], 5'(random_word()), 2'(random_word())});
        congestion_write(group, 4'(lane), 8'(random_word()));
        route(group, 4'(random_word()));
      end
      all_healthy();
      for (int lane = 0; lane < LANES; lane++) begin
        path_write(plain, 4'(lane), make_path(plain, lane, STYLE_RANDOM));
        route(plain, 4'(random_word()));
        congestion_write(plain, 4'(lane), 8'(random_below(8)));
        route(plain, 4'(random_word()));
      end
      drain();

      // Unlisted register addresses change nothing
      for (int number = 0; number < 24; number++) begin
        logic [8:0] address;
        address = (number < 11) ? 9'h045 + 9'(number) : 9'(random_range(9'h050, 9'h1FF));
        register_write(address, 16'(random_word()));
        route(plain, 4'(random_word()));
      end
      drain();

      // Every health bit, both ways, through the lane that reads it. Costs are equal, so
      // a cleared bit moves the tie to the next lane and a lone set bit decides alone.
      register_write(REG_BIAS, 16'h0000);
      register_write(REG_PORT_WEIGHT, 16'h0010);
      register_write(REG_PATH_WEIGHT, 16'h0010);
      for (int lane = 0; lane < LANES; lane++) begin
        congestion_write(tie, 4'(lane), 8'd7);
      end
      for (int word = 0; word < 32; word++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          path_write(tie, 4'(lane), {9'(16 * word + (lane + word) % 16), 5'd9, 2'd0});
        end
        register_write(9'(word), 16'h0000);
        route(tie, 4'(random_word()));
        for (int lane = 0; lane < LANES; lane++) begin
          register_write(9'(word), ~(16'h0001 << ((lane + word) % 16)));
          route(tie, 4'(lane));
          register_write(9'(word), 16'h0001 << ((lane + word) % 16));
          route(tie, 4'(random_word()));
        end
        register_write(9'(word), 16'hFFFF);
      end
      drain();

      // Every router in every lane, each in turn winning a tie with all routers healthy, then with none healthy
      for (int shift = 1; shift < 16; shift++) begin
        for (int word = 0; word < 32; word++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            path_write(tie, 4'(lane), {9'(16 * word + (lane + word + shift) % 16), 5'd9, 2'd0});
          end
          for (int lane = 0; lane < LANES; lane++) begin
            route(tie, 4'(lane));
          end
          register_write(9'(word), 16'h0000);
          route(tie, 4'(random_word()));
          register_write(9'(word), 16'hFFFF);
        end
      end
      drain();
    endtask
