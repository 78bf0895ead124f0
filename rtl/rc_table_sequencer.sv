// Owner of the table macros' address, data and enables. The table port goes
// first to the update at the head of the feedback queue, then to the request in
// S1. A table write reads its word and writes it merged at the next edge, and an
// update writes at the second edge after its read, leaving the edge between to a
// lookup. A granted write or update always finishes, and the back-pressure stall
// holds back only lookups and register writes in S1.
module rc_table_sequencer
  import rc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        table_enable,

  input  logic        s1_valid,
  input  logic [1:0]  s1_op,
  input  logic [8:0]  s1_dest,
  input  logic [3:0]  s1_index,
  input  logic [15:0] s1_data,
  input  logic        stall_next,
  output logic        leave,
  output logic        leave_unstalled,
  output logic        enter_route,
  output logic        enter_register_write,

  input  logic        update_waiting,
  input  logic [7:0]  update_head_address,
  input  logic        update_head_bank,
  input  logic [7:0]  update_address,
  input  logic        update_bank,
  output logic        update_grant,
  output logic        update_capture,
  output logic        update_write,

  output logic [3:0]  path_enable,
  output logic        path_write,
  output logic [1:0]  congestion_enable,
  output logic        congestion_write,
  output logic [7:0]  table_address,
  output logic [7:0]  path_field,
  output logic [15:0] congestion_field,
  output logic [15:0] merge_entry
);

  logic       is_route;
  logic       is_path;
  logic       is_table_write;
  logic       is_register_write;
  logic       write_busy;
  logic       lookup_free;
  logic       write_free;
  logic       lookup_grant;
  logic       write_grant;

  logic [7:0] s1_address;
  logic [1:0] s1_path_bank;
  logic       s1_congestion_bank;
  logic [1:0] pending_path_bank;
  logic       pending_congestion_bank;
  logic [2:0] pending_path_slot;
  logic [3:0] pending_congestion_slot;

  logic       table_write;
  logic       pending_path;
  logic [7:0] pending_address;
  logic       pending_half;
  logic [3:0] pending_index;
  logic       pending_clock;

  assign s1_address = s1_dest[8:1];
  assign s1_path_bank = s1_index[3:2];
  assign s1_congestion_bank = s1_index[3];

  assign is_route = s1_op == OP_ROUTE;
  assign is_path = s1_op == OP_PATH_WRITE;
  assign is_table_write = (s1_op == OP_PATH_WRITE) | (s1_op == OP_CONGESTION_WRITE);
  assign is_register_write = s1_op == OP_REGISTER_WRITE;

  // grants for this edge
  assign write_busy = table_write | update_write;
  assign update_grant = update_waiting & ~write_busy & ~update_capture;
  assign lookup_free = ~write_busy & ~update_grant;
  assign write_free = lookup_free & ~update_capture;

  assign lookup_grant = s1_valid & is_route & lookup_free & ~stall_next;
  assign write_grant = s1_valid & is_table_write & write_free;

  assign enter_route = lookup_grant;
  assign enter_register_write = s1_valid & is_register_write & ~stall_next;
  assign leave = lookup_grant | write_grant | enter_register_write;
  assign leave_unstalled = s1_valid & ((is_route & lookup_free) | (is_table_write & write_free) | is_register_write);

  // table cycles in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      table_write <= 1'b0;
      update_capture <= 1'b0;
      update_write <= 1'b0;
    end else begin
      table_write <= write_grant;
      update_capture <= update_grant;
      update_write <= update_capture;
    end
  end

  // pending table write
  rc_clock_gate u_pending_gate (
    .clk(clk),
    .enable(write_grant | reset),
    .test_enable(scan_en),
    .gated_clk(pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_path <= is_path;
    pending_address <= s1_address;
    pending_half <= s1_dest[0];
    pending_index <= s1_index;
    merge_entry <= s1_data;
  end

  assign pending_path_bank = pending_index[3:2];
  assign pending_congestion_bank = pending_index[3];
  assign pending_path_slot = {pending_half, pending_index[1:0]};
  assign pending_congestion_slot = {pending_half, pending_index[2:0]};

  // macro address
  always_comb begin
    if (update_write) begin
      table_address = update_address;
    end else if (table_write) begin
      table_address = pending_address;
    end else if (update_grant) begin
      table_address = update_head_address;
    end else begin
      table_address = s1_address;
    end
  end

  // macro enables, none while in reset or until a reset after a shift
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      path_enable[bank] = table_enable & (lookup_grant | (write_grant & is_path & (s1_path_bank == 2'(bank))) | (table_write & pending_path & (pending_path_bank == 2'(bank))));
    end
    for (int bank = 0; bank < 2; bank++) begin
      congestion_enable[bank] = table_enable & (lookup_grant | (write_grant & ~is_path & (s1_congestion_bank == 1'(bank))) | (table_write & ~pending_path & (pending_congestion_bank == 1'(bank))) | (update_grant & (update_head_bank == 1'(bank))) | (update_write & (update_bank == 1'(bank))));
    end
  end

  assign path_write = table_write & pending_path;
  assign congestion_write = (table_write & ~pending_path) | update_write;

  // field replaced by a table write
  always_comb begin
    for (int field = 0; field < 8; field++) begin
      path_field[field] = pending_path_slot == 3'(field);
    end
    for (int field = 0; field < 16; field++) begin
      congestion_field[field] = pending_congestion_slot == 4'(field);
    end
  end

endmodule
