// Table contents across scan shifts and the reset that follows them
`timescale 1ns / 1ps

module scan_tables_tb;

  localparam int CHAINS = 8;
  localparam int BANKS = 6;
  localparam int WORDS = 256;
  localparam int WRITES = 48;
  localparam int ROUNDS = 5;
  localparam int SHOWN = 3;
  localparam real HALF_PERIOD = 5.0;

  localparam logic [1:0] OP_ROUTE = 2'd0;
  localparam logic [1:0] OP_PATH_WRITE = 2'd1;
  localparam logic [1:0] OP_CONGESTION_WRITE = 2'd2;

  typedef enum {TOGETHER, DELAYED, DURING_SHIFT} ending_t;

  // End of each round's shift. A round without a short shift shifts the
  // longest chain and up to 7 cycles more. That takes about a minute in
  // Icarus, so only two rounds do it.
  ending_t     ending_of [ROUNDS] = '{TOGETHER, DELAYED, DELAYED, DELAYED, DURING_SHIFT};
  int          delay_of [ROUNDS] = '{0, 3, 1, 2, 0};
  int          short_shift_of [ROUNDS] = '{0, 0, 1, 2, 1};

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        req_valid = 1'b0;
  wire         req_ready;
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
  wire  [7:0]  scan_out;

  logic [127:0] expected [BANKS * WORDS];
  wire  [BANKS-1:0] enables;
  string       bank_name [BANKS] = '{"P0", "P1", "P2", "P3", "C0", "C1"};
  int          longest;
  int          argument;
  int          differing;
  int          failures;
  int          write_errors;
  int          shift_changes;
  int          enabled_in_shift;
  int          shift_cycles;
  int          reset_at;
  int          delay;
  ending_t     ending;
  string       how;
  logic [8:0]  dest;

  route_computer dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_dest(req_dest),
    .req_index(req_index),
    .req_data(req_data),
    .resp_valid(),
    .resp_ready(resp_ready),
    .resp_none(),
    .resp_index(),
    .resp_router(),
    .resp_port(),
    .resp_hops(),
    .resp_cost(),
    .fb_valid(fb_valid),
    .fb_dest(fb_dest),
    .fb_index(fb_index),
    .fb_sample(fb_sample),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SRAM instances of the netlist
`define RAM_P0 dut.\u_bank_p0.u_ram.u_ram
`define RAM_P1 dut.\u_bank_p1.u_ram.u_ram
`define RAM_P2 dut.\u_bank_p2.u_ram.u_ram
`define RAM_P3 dut.\u_bank_p3.u_ram.u_ram
`define RAM_C0 dut.\u_bank_c0.u_ram.u_ram
`define RAM_C1 dut.\u_bank_c1.u_ram.u_ram
  `include "table_words.svh"

  // One rising edge. Inputs change only while the clock is low, and the
  // enables are sampled just ahead of the edge that would act on them.
  task automatic tick();
    #HALF_PERIOD;
    if (scan_en === 1'b1 && enables !== '0) begin
      if (enabled_in_shift < SHOWN) begin
        $display("SRAM enables %b at an edge with scan_en high, %0t", enables, $time);
      end
      enabled_in_shift++;
    end
    core_clk = 1'b1;
    #HALF_PERIOD core_clk = 1'b0;
  endtask

  task automatic wait_ready(string what);
    int cycles;
    cycles = 0;
    while (req_ready !== 1'b1 && cycles < 32) begin
      tick();
      cycles++;
    end
    if (req_ready !== 1'b1) begin
      $display("scan_tables: FAIL, req_ready low 32 cycles after %s", what);
      $finish;
    end
  endtask

  // Word and bit position of an entry in the table layout
  task automatic locate(logic path, logic [8:0] destination, logic [3:0] index, output int slot, output int entry);
    if (path) begin
      slot = index[3:2] * WORDS + destination[8:1];
      entry = 64 * destination[0] + 16 * index[1:0];
    end else begin
      slot = (4 + index[3]) * WORDS + destination[8:1];
      entry = 64 * destination[0] + 8 * index[2:0];
    end
  endtask

  task automatic request(logic [1:0] op, logic [8:0] destination, logic [3:0] index, logic [15:0] data);
    req_valid = 1'b1;
    req_op = op;
    req_dest = destination;
    req_index = index;
    req_data = data;
    wait_ready("a request");
    tick();
    req_valid = 1'b0;
  endtask

  task automatic random_write(logic [8:0] destination);
    logic [1:0] op;
    logic [3:0] index;
    logic [15:0] data;
    logic [127:0] word;
    int slot;
    int entry;
    op = $urandom_range(0, 1) ? OP_PATH_WRITE : OP_CONGESTION_WRITE;
    index = 4'($urandom);
    data = 16'($urandom);
    locate(op == OP_PATH_WRITE, destination, index, slot, entry);
    word = expected[slot];
    if (op == OP_PATH_WRITE) begin
      word[entry +: 16] = data;
    end else begin
      word[entry +: 8] = data[7:0];
    end
    expected[slot] = word;
    request(op, destination, index, data);
  endtask

  // new = old + ((sample - old) >>> 3)
  task automatic random_sample();
    logic [127:0] word;
    logic [7:0] old;
    logic signed [8:0] difference;
    int slot;
    int entry;
    fb_dest = 9'($urandom);
    fb_index = 4'($urandom);
    fb_sample = 8'($urandom);
    locate(1'b0, fb_dest, fb_index, slot, entry);
    word = expected[slot];
    old = word[entry +: 8];
    difference = {1'b0, fb_sample} - {1'b0, old};
    word[entry +: 8] = old + 8'(difference >>> 3);
    expected[slot] = word;
    fb_valid = 1'b1;
    tick();
    fb_valid = 1'b0;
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
      for (int address = 0; address < WORDS; address++) begin
        changed += memory_word(bank, address) !== expected[bank * WORDS + address];
      end
      if (changed != 0) begin
        $display("%s: bank %s, %0d of %0d words differ", what, bank_name[bank], changed, WORDS);
      end
      shown = 0;
      for (int address = 0; address < WORDS && shown < SHOWN && shown < changed; address++) begin
        actual = memory_word(bank, address);
        if (actual !== expected[bank * WORDS + address]) begin
          $display("  word %0d: %h, expected %h", address, actual, expected[bank * WORDS + address]);
          shown++;
        end
      end
      total += changed;
    end
    return total;
  endfunction

  task automatic wait_idle();
    repeat (40) tick();
  endtask

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), argument)) begin
        $display("scan_tables: FAIL, no length for chain %0d", chain);
        $finish;
      end
      if (argument > longest) begin
        longest = argument;
      end
    end

    // power-up reset
    repeat (4) tick();
    core_rst_n = 1'b1;
    wait_ready("power-up");

    // Known contents in every word, since an unknown word cannot show a change
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int address = 0; address < WORDS; address++) begin
        expected[bank * WORDS + address] = {$urandom, $urandom, $urandom, $urandom};
        load_word(bank, address, expected[bank * WORDS + address]);
      end
    end

    // Port writes. Every other one goes to the word of the write before it.
    dest = 9'($urandom);
    for (int write = 0; write < WRITES; write++) begin
      if (write % 2 == 0) begin
        dest = 9'($urandom);
      end else begin
        dest[0] = 1'($urandom);
      end
      random_write(dest);
    end
    wait_idle();
    write_errors = compare("port writes");
    $display("%0d port writes, %0d words differ", WRITES, write_errors);
    take_contents();

    // Shift rounds, each ending with a different reset
    shift_changes = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      ending = ending_of[round];
      delay = delay_of[round];
      shift_cycles = short_shift_of[round] != 0 ? short_shift_of[round] : longest + $urandom_range(0, 7);
      case (ending)
        TOGETHER: how = "reset falling with scan_en";
        DELAYED: how = $sformatf("reset falling after edge %0d with scan_en low", delay);
        default: how = "reset falling in the shift";
      endcase
      reset_at = ending == DURING_SHIFT ? $urandom_range(0, shift_cycles - 1) : shift_cycles;

      scan_en = 1'b1;
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        if (cycle == reset_at) begin
          core_rst_n = 1'b0;
        end
        scan_in = 8'($urandom);
        tick();
      end
      scan_en = 1'b0;
      repeat (delay) tick();
      core_rst_n = 1'b0;
      repeat (2) tick();
      core_rst_n = 1'b1;
      wait_ready("the reset");

      differing = compare($sformatf("round %0d", round));
      $display("round %0d: %0d-cycle shift, %s, %0d words changed", round, shift_cycles, how, differing);
      shift_changes += differing;

      // Contents as they are, then a write and an update that must land.
      // Routes held in the response queue and the update load the staging,
      // update and response registers with known data. The reset leaves the
      // SRAMs' unknown read data in them, and a short shift could otherwise
      // move an unknown into the reset flops.
      take_contents();
      random_write(9'($urandom));
      resp_ready = 1'b0;
      repeat (3) request(OP_ROUTE, 9'($urandom), 4'($urandom), 16'd0);
      random_sample();
      wait_idle();
      resp_ready = 1'b1;
      wait_idle();
      write_errors += compare($sformatf("traffic after round %0d", round));
    end

    failures = write_errors + shift_changes + enabled_in_shift;
    $display("scan_tables: %s, %0d words wrong after %0d writes and %0d updates, %0d words changed by %0d shift rounds, %0d shift edges with an SRAM enabled",
             failures == 0 ? "PASS" : "FAIL", write_errors, WRITES + ROUNDS, ROUNDS, shift_changes, ROUNDS,
             enabled_in_shift);
    $finish;
  end

endmodule
