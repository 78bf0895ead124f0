// Table contents across a shift and the reset after it, on the RTL
`timescale 1ps / 1ps

module scan_reset_tb;

  localparam int PERIOD = 889;
  localparam int BANKS = 6;
  localparam int WORDS = 256;
  localparam int ROUNDS = 6;
  localparam int SHOWN = 3;
  localparam int RESET_EDGES = 2;
  localparam int READY_CYCLES = 32;
  localparam int SETTLE_CYCLES = 10;
  localparam int RESPONSE_CYCLES = 40;
  localparam int WATCHDOG_CYCLES = 20000;

  // Candidates below this are evaluated whatever the lane count
  localparam int FEWEST_LANES = 12;

  localparam logic [1:0] OP_ROUTE = 2'd0;
  localparam logic [1:0] OP_PATH_WRITE = 2'd1;
  localparam logic [1:0] OP_CONGESTION_WRITE = 2'd2;

  // Entry written before the shifts (bank P0, word 2, bits 79:64)
  localparam logic [8:0]  KEPT_DEST = 9'h005;
  localparam logic [3:0]  KEPT_INDEX = 4'h0;
  localparam logic [15:0] KEPT_ENTRY = 16'h028c;

  // Shifted state: a path write to the kept entry in its write cycle, and a
  // congestion write waiting in S1 (bank C1, word 0xd1)
  localparam logic [7:0]  SHIFTED_ADDRESS = 8'd2;
  localparam logic [3:0]  SHIFTED_INDEX = 4'd0;
  localparam logic        SHIFTED_HALF = 1'b1;
  localparam logic [15:0] SHIFTED_MERGE = 16'h5a5a;
  localparam logic [8:0]  WAITING_DEST = 9'h1a3;
  localparam logic [3:0]  WAITING_INDEX = 4'h9;
  localparam logic [15:0] WAITING_DATA = 16'ha5a5;

  // How core_rst_n falls: with scan_en, before it in the shift, or after
  // a number of rising edges with scan_en low
  typedef enum {TOGETHER, IN_SHIFT, AFTER} ending_t;

  int          shift_of [ROUNDS] = '{4, 1, 3, 2, 2, 2};
  ending_t     ending_of [ROUNDS] = '{TOGETHER, TOGETHER, IN_SHIFT, AFTER, AFTER, AFTER};
  int          delay_of [ROUNDS] = '{0, 0, 0, 1, 2, 3};

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        req_valid = 1'b0;
  logic [1:0]  req_op = '0;
  logic [8:0]  req_dest = '0;
  logic [3:0]  req_index = '0;
  logic [15:0] req_data = '0;
  logic        resp_ready = 1'b1;
  logic        fb_valid = 1'b0;
  logic [8:0]  fb_dest = '0;
  logic [3:0]  fb_index = '0;
  logic [7:0]  fb_sample = '0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  wire         req_ready;
  wire         resp_valid;
  wire         resp_none;
  wire  [3:0]  resp_index;
  wire  [8:0]  resp_router;
  wire  [4:0]  resp_port;
  wire  [2:0]  resp_hops;
  wire  [15:0] resp_cost;
  wire  [7:0]  scan_out;

  route_computer dut (.*);

  always #(PERIOD / 2) core_clk = ~core_clk;

  logic [127:0] expected [BANKS * WORDS];
  string       bank_name [BANKS] = '{"P0", "P1", "P2", "P3", "C0", "C1"};
  wire  [BANKS-1:0] enables;
  logic [37:0] responses [$];
  int          cycle;
  int          write_errors;
  int          shift_changes;
  int          entry_lost;
  int          route_errors;
  int          enabled_in_shift;
  int          unforced;
  int          differing;
  string       how;

  // SRAM models
`define RAM_P0 dut.u_bank_p0.u_ram.u_ram
`define RAM_P1 dut.u_bank_p1.u_ram.u_ram
`define RAM_P2 dut.u_bank_p2.u_ram.u_ram
`define RAM_P3 dut.u_bank_p3.u_ram.u_ram
`define RAM_C0 dut.u_bank_c0.u_ram.u_ram
`define RAM_C1 dut.u_bank_c1.u_ram.u_ram
  `include "table_words.svh"

  // Word and bit position of an entry
  function automatic int slot_of(logic path, logic [8:0] destination, logic [3:0] index);
    return path ? index[3:2] * WORDS + destination[8:1] : (4 + index[3]) * WORDS + destination[8:1];
  endfunction

  function automatic int entry_of(logic path, logic [8:0] destination, logic [3:0] index);
    return path ? 64 * destination[0] + 16 * index[1:0] : 64 * destination[0] + 8 * index[2:0];
  endfunction

  function automatic logic [15:0] kept_entry_now();
    int slot;
    logic [127:0] word;
    slot = slot_of(1'b1, KEPT_DEST, KEPT_INDEX);
    word = memory_word(slot / WORDS, slot % WORDS);
    return word[entry_of(1'b1, KEPT_DEST, KEPT_INDEX) +: 16];
  endfunction

  function automatic string describe(logic [37:0] response);
    return $sformatf("none %b index %h router %h port %h hops %h cost %h", response[37], response[36:33],
                     response[32:24], response[23:19], response[18:16], response[15:0]);
  endfunction

  // Enables as they stand just ahead of each edge with scan_en high
  always @(posedge core_clk) begin
    cycle++;
    if (scan_en === 1'b1 && enables !== '0) begin
      if (enabled_in_shift < SHOWN) begin
        $display("cycle %0d: SRAM enables %b at an edge with scan_en high", cycle, enables);
      end
      enabled_in_shift++;
    end
  end

  always @(posedge core_clk) begin
    if (resp_valid === 1'b1 && resp_ready === 1'b1) begin
      responses.push_back({resp_none, resp_index, resp_router, resp_port, resp_hops, resp_cost});
    end
  end

  initial begin
    #(PERIOD * WATCHDOG_CYCLES);
    $display("scan_reset: FAIL, watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish(0);
  end

  task automatic wait_ready(string what);
    int cycles;
    cycles = 0;
    while (req_ready !== 1'b1 && cycles < READY_CYCLES) begin
      @(negedge core_clk);
      cycles++;
    end
    if (req_ready !== 1'b1) begin
      $display("scan_reset: FAIL, req_ready low %0d cycles after %s", READY_CYCLES, what);
      $finish(0);
    end
  endtask

  task automatic minimum_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (RESET_EDGES) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_ready("the reset");
  endtask

  task automatic request(logic [1:0] op, logic [8:0] destination, logic [3:0] index, logic [15:0] data);
    @(negedge core_clk);
    req_valid = 1'b1;
    req_op = op;
    req_dest = destination;
    req_index = index;
    req_data = data;
    wait_ready("a request");
    @(negedge core_clk);
    req_valid = 1'b0;
  endtask

  // Request and expected contents
  task automatic table_write(logic path, logic [8:0] destination, logic [3:0] index, logic [15:0] data);
    int slot;
    int entry;
    logic [127:0] word;
    slot = slot_of(path, destination, index);
    entry = entry_of(path, destination, index);
    word = expected[slot];
    if (path) begin
      word[entry +: 16] = data;
    end else begin
      word[entry +: 8] = data[7:0];
    end
    expected[slot] = word;
    request(path ? OP_PATH_WRITE : OP_CONGESTION_WRITE, destination, index, data);
  endtask

  // Every word against the expected contents; returns the words that differ
  function automatic int compare(string what);
    logic [127:0] actual;
    int changed;
    int shown;
    int total;
    total = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      changed = 0;
      shown = 0;
      for (int address = 0; address < WORDS; address++) begin
        actual = memory_word(bank, address);
        if (actual !== expected[bank * WORDS + address]) begin
          if (shown < SHOWN) begin
            $display("%s: bank %s word %0d is %h, expected %h", what, bank_name[bank], address, actual,
                     expected[bank * WORDS + address]);
            shown++;
          end
          changed++;
        end
      end
      if (changed > SHOWN) begin
        $display("%s: bank %s, %0d of %0d words differ", what, bank_name[bank], changed, WORDS);
      end
      total += changed;
    end
    return total;
  endfunction

  // Words that a round changed are put back, so that every round starts from
  // the same tables
  task automatic restore_contents();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int address = 0; address < WORDS; address++) begin
        if (memory_word(bank, address) !== expected[bank * WORDS + address]) begin
          load_word(bank, address, expected[bank * WORDS + address]);
        end
      end
    end
  endtask

  // The RTL has no chains, so the state that a shift can leave is forced in
  // just after the last shift edge and released at once. The flops keep it
  // until their next edge.
  task automatic leave_shifted_state();
    #1;
    force dut.u_reset_sync.delay_n = 1'b1;
    force dut.u_reset_sync.reset_n = 1'b1;
    force dut.u_table_sequencer.table_write = 1'b1;
    force dut.u_table_sequencer.pending_path = 1'b1;
    force dut.u_table_sequencer.pending_address = SHIFTED_ADDRESS;
    force dut.u_table_sequencer.pending_index = SHIFTED_INDEX;
    force dut.u_table_sequencer.pending_half = SHIFTED_HALF;
    force dut.u_table_sequencer.merge_entry = SHIFTED_MERGE;
    force dut.u_request_parser.head_valid = 1'b1;
    force dut.u_request_parser.head = {OP_CONGESTION_WRITE, WAITING_DEST, WAITING_INDEX, WAITING_DATA};
    #1;
    release dut.u_reset_sync.delay_n;
    release dut.u_reset_sync.reset_n;
    release dut.u_table_sequencer.table_write;
    release dut.u_table_sequencer.pending_path;
    release dut.u_table_sequencer.pending_address;
    release dut.u_table_sequencer.pending_index;
    release dut.u_table_sequencer.pending_half;
    release dut.u_table_sequencer.merge_entry;
    release dut.u_request_parser.head_valid;
    release dut.u_request_parser.head;
  endtask

  task automatic shift_and_reset(int shift_cycles, ending_t ending, int delay);
    @(negedge core_clk);
    scan_en = 1'b1;
    scan_in = 8'($urandom);
    for (int shift = 0; shift < shift_cycles; shift++) begin
      @(posedge core_clk);
      if (shift == shift_cycles - 1) begin
        leave_shifted_state();
      end
      @(negedge core_clk);
      scan_in = 8'($urandom);
      if (ending == IN_SHIFT && shift == 0) begin
        core_rst_n = 1'b0;
      end
    end

    // Without these requests the round would test nothing
    if (dut.path_write !== 1'b1 || dut.table_address !== SHIFTED_ADDRESS || dut.s1_valid !== 1'b1 ||
        dut.s1_op !== OP_CONGESTION_WRITE) begin
      $display("shifted state not in place: path_write %b table_address %h s1_valid %b s1_op %h", dut.path_write,
               dut.table_address, dut.s1_valid, dut.s1_op);
      unforced++;
    end
    scan_en = 1'b0;

    repeat (delay) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (RESET_EDGES) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_ready("the reset after a shift");
  endtask

  // A path write and a zero congestion entry for one candidate, then a route
  // with that candidate's index as its hash. At reset values the candidate
  // costs 0 and wins every tie, so the route must return its entry.
  task automatic write_and_route(string what);
    logic [8:0] destination;
    logic [3:0] index;
    logic [15:0] entry;
    logic [37:0] wanted;
    int cycles;
    do begin
      destination = 9'($urandom);
    end while (destination[8:1] == KEPT_DEST[8:1]);
    index = 4'($urandom_range(0, FEWEST_LANES - 1));
    entry = 16'($urandom);
    wanted = {1'b0, index, entry[15:7], entry[6:2], 3'(entry[1:0]) + 3'd1, 16'd0};

    responses.delete();
    table_write(1'b1, destination, index, entry);
    table_write(1'b0, destination, index, 16'd0);
    request(OP_ROUTE, destination, index, 16'd0);
    cycles = 0;
    while (responses.size() == 0 && cycles < RESPONSE_CYCLES) begin
      @(negedge core_clk);
      cycles++;
    end
    repeat (SETTLE_CYCLES) @(negedge core_clk);

    if (responses.size() != 1 || responses[0] !== wanted) begin
      $display("%s: route to %h hash %h, %0d responses, first %s, expected %s", what, destination, index,
               responses.size(), describe(responses.size() != 0 ? responses[0] : 38'bx), describe(wanted));
      route_errors++;
    end
    write_errors += compare(what);
  endtask

  initial begin
    repeat (3) @(negedge core_clk);
    minimum_reset();

    // Known contents in every word, since an unknown word cannot show a change
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int address = 0; address < WORDS; address++) begin
        expected[bank * WORDS + address] = {$urandom, $urandom, $urandom, $urandom};
        load_word(bank, address, expected[bank * WORDS + address]);
      end
    end

    table_write(1'b1, KEPT_DEST, KEPT_INDEX, KEPT_ENTRY);
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    if (kept_entry_now() !== KEPT_ENTRY) begin
      $display("path write: bank P0 word 2 bits 79:64 hold %h, expected %h", kept_entry_now(), KEPT_ENTRY);
    end
    write_errors += compare("path write");

    // Shift rounds
    for (int round = 0; round < ROUNDS; round++) begin
      take_contents();
      shift_and_reset(shift_of[round], ending_of[round], delay_of[round]);
      differing = compare($sformatf("round %0d", round));
      shift_changes += differing;
      if (kept_entry_now() !== KEPT_ENTRY) begin
        entry_lost++;
      end
      case (ending_of[round])
        TOGETHER: how = "with scan_en";
        IN_SHIFT: how = "in the shift";
        default: how = $sformatf("after edge %0d with scan_en low", delay_of[round]);
      endcase
      $display("round %0d: %0d-cycle shift, core_rst_n falling %s, entry %h, changed words %0d", round,
               shift_of[round], how, kept_entry_now(), differing);
      restore_contents();
      write_and_route($sformatf("write and route after round %0d", round));
    end

    if (write_errors + shift_changes + entry_lost + route_errors + enabled_in_shift + unforced == 0) begin
      $display("scan_reset: PASS, %0d shift rounds, entry %h kept and no word changed, a write and a route after each reset correct",
               ROUNDS, KEPT_ENTRY);
    end else begin
      $display("scan_reset: FAIL, %0d words changed by %0d shift rounds, entry lost in %0d, %0d words wrong after writes, %0d routes wrong, %0d shift edges with an SRAM enabled, shifted state missing in %0d",
               shift_changes, ROUNDS, entry_lost, write_errors, route_errors, enabled_in_shift, unforced);
    end
    $finish(0);
  end

endmodule
