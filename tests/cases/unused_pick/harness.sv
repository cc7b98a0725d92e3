// regrid_sched with the field store's window-valid pipeline around it
module harness
  import hmp_pkg::*;
#(
  parameter int DELAY = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  cfg_t             cfg,
  input  logic             pic_start,
  input  logic             done_valid,
  input  logic [8:0]       done_row,
  input  logic [8:0]       done_col,
  input  logic [WIN_W-1:0] win_data,
  input  logic             lr_ready
);
  // reset first
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // window read latency of the field store
  logic rd_valid;
  logic [DELAY:1] stage_valid;
  always_ff @(posedge clk) begin
    if (!rst_n) stage_valid <= '0;
    else stage_valid <= {stage_valid[DELAY-1:1], rd_valid};
  end

  regrid_sched u_sched (
    .clk(clk), .rst_n(rst_n), .cfg(cfg), .pic_start(pic_start),
    .done_valid(done_valid), .done_row(done_row), .done_col(done_col),
    .sched_idle(), .rel_fy0(), .rel_fy0_next(), .rel_fx0(),
    .rd_valid(rd_valid), .rd_ring_row(), .rd_unit(),
    .win_valid(stage_valid[DELAY]), .win_data(win_data),
    .lr_valid(), .lr_ready(lr_ready), .lr_ctu_col(), .lr_ctu_row(), .lr_first_ctu(), .lr_last_ctu(),
    .lr_leaf_row(), .lr_leaf_col(), .lr_count(), .lr_energy(), .lr_bits(), .lr_vi(), .lr_vn(), .lr_vs()
  );
endmodule

// An unused pick's energy and bits are cleared, but they only ever meet a
// weight of zero in a valid slot, so the clear value never reaches a sum.
module lane_check (
  input logic             clk,
  input logic [2:0]       pick_used,
  input logic [2:0]       stage_valid,
  input logic [2:0][14:0] weight
);
  logic [2:0] unused = '0;
  always_ff @(posedge clk) unused <= ~pick_used;
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (stage_valid[0] && unused[i]) assert (weight[i] == '0);
    end
  end
endmodule

bind regrid_lane lane_check u_lane_check (.clk(clk), .pick_used(pick_used), .stage_valid(stage_valid), .weight(weight));
