module route_computer
  import rc_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  // route request, west edge
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_op,
  input  logic [8:0]  req_dest,
  input  logic [3:0]  req_index,
  input  logic [15:0] req_data,

  // route response, east edge
  output logic        resp_valid,
  input  logic        resp_ready,
  output logic        resp_none,
  output logic [3:0]  resp_index,
  output logic [8:0]  resp_router,
  output logic [4:0]  resp_port,
  output logic [2:0]  resp_hops,
  output logic [15:0] resp_cost,

  // congestion feedback, north edge
  input  logic        fb_valid,
  input  logic [8:0]  fb_dest,
  input  logic [3:0]  fb_index,
  input  logic [7:0]  fb_sample,

  // scan, south edge (chains are stitched after synthesis)
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int QUADS = (LANES + 3) / 4;

  logic         port_enable;
  logic         table_enable;
  logic         reset;

  // S1
  logic         s1_valid;
  logic [1:0]   s1_op;
  logic [8:0]   s1_dest;
  logic [3:0]   s1_index;
  logic [15:0]  s1_data;
  logic         leave;
  logic         leave_unstalled;
  logic         enter_route;
  logic         enter_register_write;

  // stall
  logic         stall_next;
  logic [QUADS-1:0] stall_quad;
  logic         stall_middle;
  logic         stall_back;

  // table port
  logic [3:0]   path_enable;
  logic         path_write;
  logic [1:0]   congestion_enable;
  logic         congestion_write;
  logic [7:0]   table_address;
  logic [7:0]   path_field;
  logic [15:0]  congestion_field;
  logic [15:0]  merge_entry;
  logic         lookup_s2;
  logic         half_s2;
  logic         staging_capture;
  logic [63:0]  path_staging [4];
  logic [63:0]  congestion_staging [2];
  logic [127:0] congestion0_read;
  logic [127:0] congestion1_read;

  // congestion update
  logic         update_waiting;
  logic [7:0]   update_head_address;
  logic         update_head_bank;
  logic [7:0]   update_address;
  logic         update_bank;
  logic         update_grant;
  logic         update_capture;
  logic         update_write;
  logic [127:0] update_data;

  // request fields down the pipeline
  logic [8:0]   dest_s3;
  logic [3:0]   hash_s3;
  logic         write_s4;
  logic         write_s5;
  logic         write_s6;
  logic [8:0]   address_s4;
  logic [8:0]   address_s5;
  logic [8:0]   address_s6;
  logic [15:0]  data_s4;
  logic [15:0]  data_s5;
  logic [15:0]  data_s6;
  logic         route_valid_s8;
  logic         route_valid_s9;

  // registers
  logic [HEALTH_COPIES-1:0][511:0] health;
  logic [255:0] load;
  logic [8:0]   own_router;
  logic         hyperx;
  logic [3:0]   x_width;
  logic [LANES*6-1:0] port_weight;
  logic [LANES*6-1:0] path_weight;
  logic [15:0]  bias;

  // lanes and minimum
  logic [LANES-1:0]    lane_unhealthy;
  logic [LANES*16-1:0] lane_cost;
  logic [LANES*4-1:0]  lane_rotated;
  logic [LANES*9-1:0]  lane_router;
  logic [LANES*5-1:0]  lane_port;
  logic [LANES*3-1:0]  lane_hops;
  logic         best_none;
  logic [3:0]   best_index;
  logic [8:0]   best_router;
  logic [4:0]   best_port;
  logic [2:0]   best_hops;
  logic [15:0]  best_cost;
  logic [1:0]   occupancy;

  rc_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .reset(reset),
    .table_enable(table_enable)
  );

  // request port and S1
  rc_request_parser u_request_parser (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_dest(req_dest),
    .req_index(req_index),
    .req_data(req_data),
    .leave(leave),
    .leave_unstalled(leave_unstalled),
    .s1_valid(s1_valid),
    .s1_op(s1_op),
    .s1_dest(s1_dest),
    .s1_index(s1_index),
    .s1_data(s1_data)
  );

  rc_table_sequencer u_table_sequencer (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .table_enable(table_enable),
    .s1_valid(s1_valid),
    .s1_op(s1_op),
    .s1_dest(s1_dest),
    .s1_index(s1_index),
    .s1_data(s1_data),
    .stall_next(stall_next),
    .leave(leave),
    .leave_unstalled(leave_unstalled),
    .enter_route(enter_route),
    .enter_register_write(enter_register_write),
    .update_waiting(update_waiting),
    .update_head_address(update_head_address),
    .update_head_bank(update_head_bank),
    .update_address(update_address),
    .update_bank(update_bank),
    .update_grant(update_grant),
    .update_capture(update_capture),
    .update_write(update_write),
    .path_enable(path_enable),
    .path_write(path_write),
    .congestion_enable(congestion_enable),
    .congestion_write(congestion_write),
    .table_address(table_address),
    .path_field(path_field),
    .congestion_field(congestion_field),
    .merge_entry(merge_entry)
  );

  rc_pipeline_registers u_pipeline_registers (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .enter_route(enter_route),
    .enter_register_write(enter_register_write),
    .s1_dest(s1_dest),
    .s1_index(s1_index),
    .s1_data(s1_data),
    .stall(stall_middle),
    .lookup_s2(lookup_s2),
    .half_s2(half_s2),
    .dest_s3(dest_s3),
    .hash_s3(hash_s3),
    .write_s4(write_s4),
    .write_s5(write_s5),
    .write_s6(write_s6),
    .address_s4(address_s4),
    .address_s5(address_s5),
    .address_s6(address_s6),
    .data_s4(data_s4),
    .data_s5(data_s5),
    .data_s6(data_s6),
    .route_valid_s8(route_valid_s8),
    .route_valid_s9(route_valid_s9)
  );

  rc_stall_control #(
    .QUADS(QUADS)
  ) u_stall_control (
    .clk(core_clk),
    .reset(reset),
    .route_valid_s8(route_valid_s8),
    .route_valid_s9(route_valid_s9),
    .occupancy(occupancy),
    .stall_next(stall_next),
    .stall_quad(stall_quad),
    .stall_middle(stall_middle),
    .stall_back(stall_back)
  );

  // table banks, north row
  assign staging_capture = lookup_s2 & ~stall_middle;

  rc_table_bank #(
    .FIELD_WIDTH(16)
  ) u_bank_p0 (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(path_enable[0]),
    .write_enable(path_write),
    .address(table_address),
    .merge_field(path_field),
    .merge_entry(merge_entry),
    .external_write(1'b0),
    .external_data('0),
    .read_data(),
    .capture(staging_capture),
    .half(half_s2),
    .staging(path_staging[0])
  );

  rc_table_bank #(
    .FIELD_WIDTH(16)
  ) u_bank_p1 (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(path_enable[1]),
    .write_enable(path_write),
    .address(table_address),
    .merge_field(path_field),
    .merge_entry(merge_entry),
    .external_write(1'b0),
    .external_data('0),
    .read_data(),
    .capture(staging_capture),
    .half(half_s2),
    .staging(path_staging[1])
  );

  rc_table_bank #(
    .FIELD_WIDTH(16)
  ) u_bank_p2 (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(path_enable[2]),
    .write_enable(path_write),
    .address(table_address),
    .merge_field(path_field),
    .merge_entry(merge_entry),
    .external_write(1'b0),
    .external_data('0),
    .read_data(),
    .capture(staging_capture),
    .half(half_s2),
    .staging(path_staging[2])
  );

  rc_table_bank #(
    .FIELD_WIDTH(16)
  ) u_bank_p3 (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(path_enable[3]),
    .write_enable(path_write),
    .address(table_address),
    .merge_field(path_field),
    .merge_entry(merge_entry),
    .external_write(1'b0),
    .external_data('0),
    .read_data(),
    .capture(staging_capture),
    .half(half_s2),
    .staging(path_staging[3])
  );

  rc_table_bank #(
    .FIELD_WIDTH(8)
  ) u_bank_c0 (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(congestion_enable[0]),
    .write_enable(congestion_write),
    .address(table_address),
    .merge_field(congestion_field),
    .merge_entry(merge_entry[7:0]),
    .external_write(update_write),
    .external_data(update_data),
    .read_data(congestion0_read),
    .capture(staging_capture),
    .half(half_s2),
    .staging(congestion_staging[0])
  );

  rc_table_bank #(
    .FIELD_WIDTH(8)
  ) u_bank_c1 (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(congestion_enable[1]),
    .write_enable(congestion_write),
    .address(table_address),
    .merge_field(congestion_field),
    .merge_entry(merge_entry[7:0]),
    .external_write(update_write),
    .external_data(update_data),
    .read_data(congestion1_read),
    .capture(staging_capture),
    .half(half_s2),
    .staging(congestion_staging[1])
  );

  // congestion feedback, north edge
  rc_update_unit u_update_unit (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .fb_valid(fb_valid),
    .fb_dest(fb_dest),
    .fb_index(fb_index),
    .fb_sample(fb_sample),
    .grant(update_grant),
    .capture(update_capture),
    .waiting(update_waiting),
    .head_address(update_head_address),
    .head_bank(update_head_bank),
    .congestion0_read(congestion0_read),
    .congestion1_read(congestion1_read),
    .update_address(update_address),
    .update_bank(update_bank),
    .write_data(update_data)
  );

  rc_config u_config (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .write_s4(write_s4),
    .write_s5(write_s5),
    .write_s6(write_s6),
    .address_s4(address_s4),
    .address_s5(address_s5),
    .address_s6(address_s6),
    .data_s4(data_s4),
    .data_s5(data_s5),
    .data_s6(data_s6),
    .health(health),
    .load(load),
    .own_router(own_router),
    .hyperx(hyperx),
    .x_width(x_width),
    .port_weight(port_weight),
    .path_weight(path_weight),
    .bias(bias)
  );

  // candidate lanes, quad q under path bank q
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    rc_lane #(
      .INDEX(lane)
    ) u_lane (
      .clk(core_clk),
      .reset(reset),
      .scan_en(scan_en),
      .hold(stall_quad[lane / 4]),
      .path_entry(path_staging[lane / 4][16 * (lane % 4) +: 16]),
      .congestion(congestion_staging[lane / 8][8 * (lane % 8) +: 8]),
      .dest(dest_s3),
      .hash(hash_s3),
      .health(health[lane / HEALTH_COPY_LANES]),
      .load(load),
      .own_router(own_router),
      .hyperx(hyperx),
      .x_width(x_width),
      .port_weight(port_weight[6 * lane +: 6]),
      .path_weight(path_weight[6 * lane +: 6]),
      .bias(bias),
      .unhealthy(lane_unhealthy[lane]),
      .cost(lane_cost[16 * lane +: 16]),
      .rotated(lane_rotated[4 * lane +: 4]),
      .router(lane_router[9 * lane +: 9]),
      .port(lane_port[5 * lane +: 5]),
      .hops(lane_hops[3 * lane +: 3])
    );
  end

  rc_min_tree u_min_tree (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .hold(stall_middle),
    .unhealthy(lane_unhealthy),
    .cost(lane_cost),
    .rotated(lane_rotated),
    .router(lane_router),
    .port(lane_port),
    .hops(lane_hops),
    .none(best_none),
    .index(best_index),
    .out_router(best_router),
    .out_port(best_port),
    .out_hops(best_hops),
    .out_cost(best_cost)
  );

  // response port, east edge
  rc_response_buffer u_response_buffer (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .port_enable(port_enable),
    .push(route_valid_s9 & ~stall_back),
    .none(best_none),
    .index(best_index),
    .router(best_router),
    .port(best_port),
    .hops(best_hops),
    .cost(best_cost),
    .occupancy(occupancy),
    .resp_valid(resp_valid),
    .resp_ready(resp_ready),
    .resp_none(resp_none),
    .resp_index(resp_index),
    .resp_router(resp_router),
    .resp_port(resp_port),
    .resp_hops(resp_hops),
    .resp_cost(resp_cost)
  );

  assign scan_out = '0;

endmodule
