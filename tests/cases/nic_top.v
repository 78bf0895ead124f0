// Two route_computer instances, one per fabric port, every block port on a top port
module nic_top (
    core_clk,
    rc0_core_rst_n,
    rc0_req_valid,
    rc0_req_ready,
    rc0_req_op,
    rc0_req_dest,
    rc0_req_index,
    rc0_req_data,
    rc0_resp_valid,
    rc0_resp_ready,
    rc0_resp_none,
    rc0_resp_index,
    rc0_resp_router,
    rc0_resp_port,
    rc0_resp_hops,
    rc0_resp_cost,
    rc0_fb_valid,
    rc0_fb_dest,
    rc0_fb_index,
    rc0_fb_sample,
    rc0_scan_en,
    rc0_scan_in,
    rc0_scan_out,
    rc1_core_rst_n,
    rc1_req_valid,
    rc1_req_ready,
    rc1_req_op,
    rc1_req_dest,
    rc1_req_index,
    rc1_req_data,
    rc1_resp_valid,
    rc1_resp_ready,
    rc1_resp_none,
    rc1_resp_index,
    rc1_resp_router,
    rc1_resp_port,
    rc1_resp_hops,
    rc1_resp_cost,
    rc1_fb_valid,
    rc1_fb_dest,
    rc1_fb_index,
    rc1_fb_sample,
    rc1_scan_en,
    rc1_scan_in,
    rc1_scan_out
);
  input core_clk;
  input rc0_core_rst_n;
  input rc0_req_valid;
  output rc0_req_ready;
  input [1:0] rc0_req_op;
  input [8:0] rc0_req_dest;
  input [3:0] rc0_req_index;
  input [15:0] rc0_req_data;
  output rc0_resp_valid;
  input rc0_resp_ready;
  output rc0_resp_none;
  output [3:0] rc0_resp_index;
  output [8:0] rc0_resp_router;
  output [4:0] rc0_resp_port;
  output [2:0] rc0_resp_hops;
  output [15:0] rc0_resp_cost;
  input rc0_fb_valid;
  input [8:0] rc0_fb_dest;
  input [3:0] rc0_fb_index;
  input [7:0] rc0_fb_sample;
  input rc0_scan_en;
  input [7:0] rc0_scan_in;
  output [7:0] rc0_scan_out;
  input rc1_core_rst_n;
  input rc1_req_valid;
  output rc1_req_ready;
  input [1:0] rc1_req_op;
  input [8:0] rc1_req_dest;
  input [3:0] rc1_req_index;
  input [15:0] rc1_req_data;
  output rc1_resp_valid;
  input rc1_resp_ready;
  output rc1_resp_none;
  output [3:0] rc1_resp_index;
  output [8:0] rc1_resp_router;
  output [4:0] rc1_resp_port;
  output [2:0] rc1_resp_hops;
  output [15:0] rc1_resp_cost;
  input rc1_fb_valid;
  input [8:0] rc1_fb_dest;
  input [3:0] rc1_fb_index;
  input [7:0] rc1_fb_sample;
  input rc1_scan_en;
  input [7:0] rc1_scan_in;
  output [7:0] rc1_scan_out;

  route_computer u_rc0 (
    .core_clk(core_clk),
    .core_rst_n(rc0_core_rst_n),
    .req_valid(rc0_req_valid),
    .req_ready(rc0_req_ready),
    .req_op(rc0_req_op),
    .req_dest(rc0_req_dest),
    .req_index(rc0_req_index),
    .req_data(rc0_req_data),
    .resp_valid(rc0_resp_valid),
    .resp_ready(rc0_resp_ready),
    .resp_none(rc0_resp_none),
    .resp_index(rc0_resp_index),
    .resp_router(rc0_resp_router),
    .resp_port(rc0_resp_port),
    .resp_hops(rc0_resp_hops),
    .resp_cost(rc0_resp_cost),
    .fb_valid(rc0_fb_valid),
    .fb_dest(rc0_fb_dest),
    .fb_index(rc0_fb_index),
    .fb_sample(rc0_fb_sample),
    .scan_en(rc0_scan_en),
    .scan_in(rc0_scan_in),
    .scan_out(rc0_scan_out)
  );

  route_computer u_rc1 (
    .core_clk(core_clk),
    .core_rst_n(rc1_core_rst_n),
    .req_valid(rc1_req_valid),
    .req_ready(rc1_req_ready),
    .req_op(rc1_req_op),
    .req_dest(rc1_req_dest),
    .req_index(rc1_req_index),
    .req_data(rc1_req_data),
    .resp_valid(rc1_resp_valid),
    .resp_ready(rc1_resp_ready),
    .resp_none(rc1_resp_none),
    .resp_index(rc1_resp_index),
    .resp_router(rc1_resp_router),
    .resp_port(rc1_resp_port),
    .resp_hops(rc1_resp_hops),
    .resp_cost(rc1_resp_cost),
    .fb_valid(rc1_fb_valid),
    .fb_dest(rc1_fb_dest),
    .fb_index(rc1_fb_index),
    .fb_sample(rc1_fb_sample),
    .scan_en(rc1_scan_en),
    .scan_in(rc1_scan_in),
    .scan_out(rc1_scan_out)
  );

endmodule
