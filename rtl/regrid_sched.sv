// Re-grid scheduler: walks the target CTUs of a picture in raster order and
// starts one leaf group every four cycles (three unit-row reads and a free
// cycle), with a CTU held back until the ingest's completion pointer covers
// its footprint. Group positions are running sums in Q8 samples, which three
// register stages turn into overlaps, window offsets and the footprint check.
// The lane control trails the reads by the field read latency, and lane
// results wait in a short queue whose credits stop new groups while the
// aggregator is not ready.
module regrid_sched
  import hmp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                              cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              pic_start,

  // completion pointer
  input  logic                              done_valid,
  input  logic [8:0]                        done_row,
  input  logic [8:0]                        done_col,

  // release
  output logic                              sched_idle,
  output logic [9:0]                        rel_fy0,
  output logic [9:0]                        rel_fy0_next,
  output logic [8:0]                        rel_fx0,

  // row reads
  output logic                              rd_valid,
  output logic [4:0]                        rd_ring_row,
  output logic [8:0]                        rd_unit,
  input  logic                              win_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WIN_W-1:0]                  win_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // leaf results
  output logic                              lr_valid,
  input  logic                              lr_ready,
  output logic [6:0]                        lr_ctu_col,
  output logic [6:0]                        lr_ctu_row,
  output logic                              lr_first_ctu,
  output logic                              lr_last_ctu,
  output logic [2:0]                        lr_leaf_row,
  output logic [2:0]                        lr_leaf_col,
  output logic [2:0]                        lr_count,
  output logic [LANES-1:0][LEAF_SUM_W-1:0]  lr_energy,
  output logic [LANES-1:0][LEAF_SUM_W-1:0]  lr_bits,
  output logic [LANES-1:0][VOTE_W-1:0]      lr_vi,
  output logic [LANES-1:0][VOTE_W-1:0]      lr_vn,
  output logic [LANES-1:0][VOTE_W-1:0]      lr_vs
);

  localparam int LATENCY = FIELD_READ_LATENCY;
  localparam int GROUPS = (8 + LANES - 1) / LANES;
  localparam int GROUP_W = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  // The lanes take a group's parameters L - 2 cycles after its first read
  // (L must be at least 2), and a new group can start every four cycles.
  localparam int PARAM_SLOTS = (LATENCY + 2) / 4;
  localparam int PARAM_W = (PARAM_SLOTS > 1) ? $clog2(PARAM_SLOTS) : 1;

  // A group's result can leave L + 7 cycles after its start at the earliest.
  // This many entries let groups start every four cycles while lr_ready is
  // high.
  localparam int RESULT_DEPTH = (LATENCY + 10) / 4;
  localparam int RESULT_W = $clog2(RESULT_DEPTH + 1);

  // Overlaps of a span with its first three units, for a span that starts
  // frac Q8 samples into its first unit
  function automatic logic [2:0][11:0] split_span(input logic [12:0] length, input logic [10:0] frac);
    logic [13:0] reach;
    reach = 14'(length) + 14'(frac);
    if (reach <= 14'd2048) begin
      split_span = {12'd0, 12'd0, length[11:0]};
    end else if (reach <= 14'd4096) begin
      split_span = {12'd0, 12'(reach - 14'd2048), 12'(12'd2048 - 12'(frac))};
    end else begin
      split_span = {12'(reach - 14'd4096), 12'd2048, 12'(12'd2048 - 12'(frac))};
    end
  endfunction

  // Span of a leaf that starts at start and ends at stop = start + full, cut
  // at the picture edge, which lies room past the group start. The compares
  // run beside the short subtraction to keep the stage shallow.
  function automatic logic [12:0] clip_span(input logic [23:0] room, input logic [15:0] start, input logic [15:0] stop, input logic [12:0] full);
    if (room[23] || (room <= 24'(start))) begin
      clip_span = '0;
    end else if (room >= 24'(stop)) begin
      clip_span = full;
    end else begin
      clip_span = room[12:0] - start[12:0];
    end
  endfunction

  function automatic logic [4:0] ring_add(input logic [4:0] ring, input logic [1:0] rows, input logic [5:0] ring_rows);
    logic [6:0] sum;
    sum = 7'(ring) + 7'(rows);
    if (sum >= 7'(ring_rows)) begin
      sum = sum - 7'(ring_rows);
    end
    ring_add = sum[4:0];
  endfunction

  function automatic logic [2:0] group_leaves(input logic [GROUP_W-1:0] group);
    if (8 - int'(group) * LANES < LANES) begin
      group_leaves = 3'(8 - int'(group) * LANES);
    end else begin
      group_leaves = 3'(LANES);
    end
  endfunction

  // Picture constants
  logic [12:0]            step8;
  logic [15:0]            step64;
  logic [21:0]            width_q8;
  logic [21:0]            height_q8;
  logic [15:0]            group_step;
  logic [LANES:0][15:0]   lane_step;
  logic [21:0]            first_xn;

  assign step8 = {cfg.step, 3'b0};
  assign step64 = {cfg.step, 6'b0};
  assign width_q8 = {1'b0, cfg.width, 11'b0};
  assign height_q8 = {1'b0, cfg.height, 11'b0};
  assign group_step = lane_step[LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l <= LANES; l++) begin
      lane_step[l] <= 16'(l * step8);
    end
    first_xn <= 22'(cfg.phase_x) + 22'(step64);
  end

  // Picture start
  // The new geometry is in cfg from the cycle after pic_start, so the walks
  // begin one cycle later.
  logic opening;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opening <= 1'b0;
    end else begin
      opening <= pic_start;
    end
  end

  // Completion pointer, registered at the input
  logic       done_seen;
  logic [8:0] done_seen_row;
  logic [8:0] done_seen_col;

  always_ff @(posedge clk) begin
    if (!rst_n || pic_start) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_valid;
    end
    done_seen_row <= done_row;
    done_seen_col <= done_col;
  end

  // Group walk
  logic               take;
  logic               walk_active;
  logic [6:0]         walk_row;
  logic [6:0]         walk_col;
  logic [2:0]         walk_leaf_row;
  logic [GROUP_W-1:0] walk_group;
  logic [21:0]        walk_xc;
  logic [21:0]        walk_xn;
  logic [21:0]        walk_xg;
  logic [21:0]        walk_yc;
  logic [21:0]        walk_yn;
  logic [21:0]        walk_yr;
  logic [4:0]         walk_ring_c;
  logic [4:0]         walk_ring_r;
  logic [4:0]         walk_ring_next;
  logic [2:0]         walk_count;
  logic               walk_first_group;
  logic               walk_last_group;
  logic               walk_last_leaf_row;
  logic               walk_last_col;
  logic               walk_last_row;

  assign walk_count = group_leaves(walk_group);
  assign walk_first_group = (walk_leaf_row == 3'd0) && (walk_group == '0);
  assign walk_last_group = walk_group == GROUP_W'(GROUPS - 1);
  assign walk_last_leaf_row = walk_leaf_row == 3'd7;
  assign walk_last_col = walk_col == cfg.tgt_w - 7'd1;
  assign walk_last_row = walk_row == cfg.tgt_h - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
    end else if (opening) begin
      walk_active <= 1'b1;
    end else if (take && walk_last_group && walk_last_leaf_row && walk_last_col && walk_last_row) begin
      walk_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      walk_row <= '0;
      walk_col <= '0;
      walk_leaf_row <= '0;
      walk_group <= '0;
      walk_xc <= 22'(cfg.phase_x);
      walk_xn <= 22'(cfg.phase_x) + 22'(step64);
      walk_xg <= 22'(cfg.phase_x);
      walk_yc <= 22'(cfg.phase_y);
      walk_yn <= 22'(cfg.phase_y) + 22'(step64);
      walk_yr <= 22'(cfg.phase_y);
      walk_ring_c <= '0;
      walk_ring_r <= '0;
    end else if (take) begin
      if (!walk_last_group) begin
        walk_group <= walk_group + 1'b1;
        walk_xg <= walk_xg + 22'(group_step);
      end else begin
        walk_group <= '0;
        if (!walk_last_leaf_row) begin
          walk_leaf_row <= walk_leaf_row + 3'd1;
          walk_xg <= walk_xc;
          walk_yr <= walk_yr + 22'(step8);
          walk_ring_r <= walk_ring_next;
        end else begin
          walk_leaf_row <= '0;
          if (!walk_last_col) begin
            walk_col <= walk_col + 7'd1;
            walk_xc <= walk_xn;
            walk_xn <= walk_xn + 22'(step64);
            walk_xg <= walk_xn;
            walk_yr <= walk_yc;
            walk_ring_r <= walk_ring_c;
          end else begin
            walk_col <= '0;
            walk_row <= walk_row + 7'd1;
            walk_xc <= 22'(cfg.phase_x);
            walk_xn <= first_xn;
            walk_xg <= 22'(cfg.phase_x);
            walk_yc <= walk_yn;
            walk_yn <= walk_yn + 22'(step64);
            walk_yr <= walk_yn;
            walk_ring_c <= walk_ring_next;
            walk_ring_r <= walk_ring_next;
          end
        end
      end
    end
  end

  // Prepare stages
  // The walk position stays put until its group is taken, and a group is
  // taken only once every stage has seen that position (fresh = 3).
  logic [1:0] fresh;

  always_ff @(posedge clk) begin
    if (!rst_n || opening || take) begin
      fresh <= '0;
    end else if (fresh != 2'd3) begin
      fresh <= fresh + 2'd1;
    end
  end

  // Stage 1: room to the picture edges, footprint ends, ring row of the next
  // leaf row
  logic [23:0] room_x;
  logic [23:0] room_y;
  logic [21:0] x_end;
  logic [21:0] y_end;

  always_ff @(posedge clk) begin
    walk_ring_next <= ring_add(walk_ring_r, 2'((13'(walk_yr[10:0]) + step8) >> 11), cfg.ring_rows);
    room_x <= 24'(width_q8) - 24'(walk_xg);
    room_y <= 24'(height_q8) - 24'(walk_yr);
    x_end <= (walk_xn < width_q8) ? walk_xn : width_q8;
    y_end <= (walk_yn < height_q8) ? walk_yn : height_q8;
  end

  // Stage 2: leaf row span, the source CTU that completes the footprint
  // (the lane spans follow with the lanes below)
  logic [12:0] row_length;
  logic        group_empty;
  logic [8:0]  footprint_row;
  logic [8:0]  footprint_col;

  always_ff @(posedge clk) begin
    row_length <= clip_span(room_y, 16'd0, 16'(step8), step8);
    group_empty <= room_x[23] || (room_x == '0);
    footprint_row <= 9'((y_end - 22'd1) >> (12 + int'(cfg.ctu_code)));
    footprint_col <= 9'((x_end - 22'd1) >> (12 + int'(cfg.ctu_code)));
  end

  // Stage 3: row overlaps, footprint check
  logic [2:0][11:0] row_oy;
  logic             footprint_done;

  always_ff @(posedge clk) begin
    row_oy <= split_span(row_length, walk_yr[10:0]);
    footprint_done <= done_seen && ((done_seen_row > footprint_row) || ((done_seen_row == footprint_row) && (done_seen_col >= footprint_col)));
  end

  // Group start
  // An entry that leaves in this cycle can be reserved again at once. lr_ready
  // comes late from the aggregator, so it joins the take last.
  logic                take_ready;
  logic                alloc_open;
  logic                pop;
  logic [RESULT_W-1:0] alloc_count;
  logic [1:0]          issue_slot;

  assign pop = lr_valid && lr_ready;
  assign take_ready = walk_active && (fresh == 2'd3) && (issue_slot == 2'd3) && (!walk_first_group || footprint_done);
  assign alloc_open = alloc_count != RESULT_W'(RESULT_DEPTH);
  assign take = take_ready && (alloc_open || pop);

  // Slot issue
  // Slot 3 is the free cycle of a group and also the idle state. issue_oy
  // keeps the overlaps of the rows still to come.
  logic [1:0][11:0] issue_oy;
  logic             issue_empty;
  logic             issue_ctu_end;
  logic             next_valid;
  logic             next_first;
  logic             next_last;
  logic             next_ctu_end;
  logic [11:0]      next_oy;
  logic             next_read;

  always_comb begin
    next_valid = 1'b0;
    next_first = 1'b0;
    next_last = 1'b0;
    next_ctu_end = 1'b0;
    next_oy = '0;
    next_read = 1'b0;
    if (take) begin
      next_valid = 1'b1;
      next_first = 1'b1;
      next_oy = row_oy[0];
      next_read = !group_empty && (row_oy[0] != '0);
    end else if (issue_slot != 2'd3) begin
      next_valid = issue_slot != 2'd2;
      next_last = issue_slot == 2'd1;
      next_ctu_end = (issue_slot == 2'd1) && issue_ctu_end;
      next_oy = issue_oy[0];
      next_read = !issue_empty && (issue_oy[0] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot <= 2'd3;
      rd_valid <= 1'b0;
      rd_ring_row <= '0;
      rd_unit <= '0;
    end else begin
      rd_valid <= next_read;
      if (take) begin
        issue_slot <= 2'd0;
        rd_ring_row <= walk_ring_r;
        rd_unit <= walk_xg[19:11];
      end else if (issue_slot != 2'd3) begin
        issue_slot <= issue_slot + 2'd1;
        rd_ring_row <= ring_add(rd_ring_row, 2'd1, cfg.ring_rows);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      issue_oy <= row_oy[2:1];
      issue_empty <= group_empty;
      issue_ctu_end <= walk_last_group && walk_last_leaf_row;
    end else begin
      issue_oy <= {12'd0, issue_oy[1]};
    end
  end

  // Slot line: stage s holds the slot read s cycles ago
  logic [LATENCY:0]         line_valid;
  logic [LATENCY:0]         line_first;
  logic [LATENCY:0]         line_last;
  logic [LATENCY:0]         line_ctu_end;
  logic [LATENCY-2:0][11:0] line_oy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_first <= '0;
      line_last <= '0;
      line_ctu_end <= '0;
    end else begin
      line_valid <= {line_valid[LATENCY-1:0], next_valid};
      line_first <= {line_first[LATENCY-1:0], next_first};
      line_last <= {line_last[LATENCY-1:0], next_last};
      line_ctu_end <= {line_ctu_end[LATENCY-1:0], next_ctu_end};
    end
    line_oy[0] <= next_oy;
    for (int s = 1; s < LATENCY - 1; s++) begin
      line_oy[s] <= line_oy[s - 1];
    end
  end

  // Group parameter queue
  logic [PARAM_W-1:0] param_write;
  logic [PARAM_W-1:0] param_read;
  logic               param_load;

  assign param_load = line_first[LATENCY - 2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_write <= '0;
      param_read <= '0;
    end else begin
      if (take) begin
        param_write <= (param_write == PARAM_W'(PARAM_SLOTS - 1)) ? '0 : param_write + 1'b1;
      end
      if (param_load) begin
        param_read <= (param_read == PARAM_W'(PARAM_SLOTS - 1)) ? '0 : param_read + 1'b1;
      end
    end
  end

  // Lanes
  logic [WIN_UNITS-1:0][15:0] window_energy;
  logic [WIN_UNITS-1:0][15:0] window_bits;
  logic [WIN_UNITS-1:0]       window_inter;
  logic [WIN_UNITS-1:0]       window_skip;

  for (genvar u = 0; u < WIN_UNITS; u++) begin : g_unit
    assign window_energy[u] = win_data[UNIT_W * u +: 16];
    assign window_bits[u] = win_data[UNIT_W * u + 16 +: 16];
    assign window_inter[u] = win_data[UNIT_W * u + 32];
    assign window_skip[u] = win_data[UNIT_W * u + 33];
  end

  logic [LANES-1:0]                  leaf_valid;
  logic [LANES-1:0][LEAF_SUM_W-1:0]  leaf_energy;
  logic [LANES-1:0][LEAF_SUM_W-1:0]  leaf_bits;
  logic [LANES-1:0][VOTE_W-1:0]      leaf_vi;
  logic [LANES-1:0][VOTE_W-1:0]      leaf_vn;
  logic [LANES-1:0][VOTE_W-1:0]      leaf_vs;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [14:0]      reach;
    logic [2:0]       span_offset;
    logic [10:0]      span_frac;
    logic [12:0]      span_length;
    logic [2:0]       queue_offset [PARAM_SLOTS];
    logic [10:0]      queue_frac [PARAM_SLOTS];
    logic [12:0]      queue_length [PARAM_SLOTS];
    logic [2:0][11:0] ox;
    logic [2:0]       offset;
    logic [2:0][11:0] oy;

    // Stage 2: the leaf's span and its first unit within the window
    assign reach = 15'(walk_xg[10:0]) + 15'(lane_step[lane]);

    always_ff @(posedge clk) begin
      span_offset <= 3'(reach[14:11] - 4'(lane));
      span_frac <= reach[10:0];
      span_length <= (lane < int'(walk_count)) ? clip_span(room_x, lane_step[lane], lane_step[lane + 1], step8) : '0;
    end

    // Queued at the group start, opened into column overlaps for the lane
    always_ff @(posedge clk) begin
      if (take) begin
        queue_offset[param_write] <= span_offset;
        queue_frac[param_write] <= span_frac;
        queue_length[param_write] <= span_length;
      end
      if (param_load) begin
        ox <= split_span(queue_length[param_read], queue_frac[param_read]);
        offset <= queue_offset[param_read];
      end
    end

    // Last stage of the row overlap, one copy for each of the lane's three
    // weight multipliers. The copies are equal, so they are kept from being
    // merged into one flop that drives every lane across the strip.
    (* keep *)
    always_ff @(posedge clk) begin
      for (int i = 0; i < 3; i++) begin
        oy[i] <= line_oy[LATENCY - 2];
      end
    end

    regrid_lane #(
      .LANE (lane)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .ox          (ox),
      .offset      (offset),
      .oy          (oy),
      .slot_valid  (line_valid[LATENCY]),
      .slot_first  (line_first[LATENCY]),
      .slot_last   (line_last[LATENCY]),
      .win_valid   (win_valid),
      .unit_energy (window_energy[2 * lane + 2 : lane]),
      .unit_bits   (window_bits[2 * lane + 2 : lane]),
      .unit_inter  (window_inter[2 * lane + 2 : lane]),
      .unit_skip   (window_skip[2 * lane + 2 : lane]),
      .leaf_valid  (leaf_valid[lane]),
      .leaf_energy (leaf_energy[lane]),
      .leaf_bits   (leaf_bits[lane]),
      .leaf_vi     (leaf_vi[lane]),
      .leaf_vn     (leaf_vn[lane]),
      .leaf_vs     (leaf_vs[lane])
    );
  end

  // Result queue
  // Entry 0 drives lr_*. A group reserves its entry and writes its tag when it
  // starts, and the lane sums fill the entry when they come out.
  typedef struct packed {
    logic [6:0] ctu_col;
    logic [6:0] ctu_row;
    logic       first_ctu;
    logic       last_ctu;
    logic [2:0] leaf_row;
    logic [2:0] leaf_col;
    logic [2:0] count;
  } group_tag_t;

  typedef struct packed {
    logic [LANES-1:0][LEAF_SUM_W-1:0] energy;
    logic [LANES-1:0][LEAF_SUM_W-1:0] bits;
    logic [LANES-1:0][VOTE_W-1:0]     vi;
    logic [LANES-1:0][VOTE_W-1:0]     vn;
    logic [LANES-1:0][VOTE_W-1:0]     vs;
  } group_sums_t;

  group_tag_t          new_tag;
  group_sums_t         new_sums;
  group_tag_t          result_tag [RESULT_DEPTH];
  group_sums_t         result_sums [RESULT_DEPTH];
  group_tag_t          above_tag [RESULT_DEPTH];
  group_sums_t         above_sums [RESULT_DEPTH];
  logic [RESULT_W-1:0] fill_count;
  logic [RESULT_W-1:0] alloc_slot;
  logic [RESULT_W-1:0] fill_slot;
  logic                fill;

  assign new_tag.ctu_col = walk_col;
  assign new_tag.ctu_row = walk_row;
  assign new_tag.first_ctu = (walk_row == 7'd0) && (walk_col == 7'd0);
  assign new_tag.last_ctu = walk_last_row && walk_last_col;
  assign new_tag.leaf_row = walk_leaf_row;
  assign new_tag.leaf_col = 3'(int'(walk_group) * LANES);
  assign new_tag.count = walk_count;

  assign new_sums.energy = leaf_energy;
  assign new_sums.bits = leaf_bits;
  assign new_sums.vi = leaf_vi;
  assign new_sums.vn = leaf_vn;
  assign new_sums.vs = leaf_vs;

  assign fill = &leaf_valid;
  assign alloc_slot = alloc_count - RESULT_W'(pop);
  assign fill_slot = fill_count - RESULT_W'(pop);

  for (genvar e = 0; e < RESULT_DEPTH; e++) begin : g_above
    if (e + 1 < RESULT_DEPTH) begin : g_next
      assign above_tag[e] = result_tag[e + 1];
      assign above_sums[e] = result_sums[e + 1];
    end else begin : g_top
      assign above_tag[e] = result_tag[e];
      assign above_sums[e] = result_sums[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_count <= '0;
      fill_count <= '0;
      lr_valid <= 1'b0;
    end else begin
      alloc_count <= alloc_slot + RESULT_W'(take);
      fill_count <= fill_slot + RESULT_W'(fill);
      lr_valid <= (fill_slot != '0) || fill;
    end
  end

  // Entry writes for both outcomes of pop, which then only picks one
  logic [RESULT_DEPTH-1:0] tag_write_pop;
  logic [RESULT_DEPTH-1:0] tag_write_hold;
  logic [RESULT_DEPTH-1:0] sums_write_pop;
  logic [RESULT_DEPTH-1:0] sums_write_hold;

  for (genvar e = 0; e < RESULT_DEPTH; e++) begin : g_write
    assign tag_write_pop[e] = take_ready && (alloc_count == RESULT_W'(e + 1));
    assign tag_write_hold[e] = take_ready && alloc_open && (alloc_count == RESULT_W'(e));
    assign sums_write_pop[e] = fill && (fill_count == RESULT_W'(e + 1));
    assign sums_write_hold[e] = fill && (fill_count == RESULT_W'(e));
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RESULT_DEPTH; e++) begin
      if (pop) begin
        result_tag[e] <= tag_write_pop[e] ? new_tag : above_tag[e];
        result_sums[e] <= sums_write_pop[e] ? new_sums : above_sums[e];
      end else begin
        if (tag_write_hold[e]) begin
          result_tag[e] <= new_tag;
        end
        if (sums_write_hold[e]) begin
          result_sums[e] <= new_sums;
        end
      end
    end
  end

  group_tag_t  head_tag;
  group_sums_t head_sums;

  assign head_tag = result_tag[0];
  assign head_sums = result_sums[0];
  assign lr_ctu_col = head_tag.ctu_col;
  assign lr_ctu_row = head_tag.ctu_row;
  assign lr_first_ctu = head_tag.first_ctu;
  assign lr_last_ctu = head_tag.last_ctu;
  assign lr_leaf_row = head_tag.leaf_row;
  assign lr_leaf_col = head_tag.leaf_col;
  assign lr_count = head_tag.count;
  assign lr_energy = head_sums.energy;
  assign lr_bits = head_sums.bits;
  assign lr_vi = head_sums.vi;
  assign lr_vn = head_sums.vn;
  assign lr_vs = head_sums.vs;

  // Release walk
  // (rel_row, rel_col) is the oldest CTU whose reads are not finished. It
  // moves on when the window of that CTU's last read slot comes back, so the
  // SRAMs have certainly served the read by then.
  logic        rel_advance;
  logic [6:0]  rel_row;
  logic [6:0]  rel_col;
  logic [21:0] rel_xc;
  logic [21:0] rel_yn;
  logic        rel_last_col;
  logic        rel_last_row;

  assign rel_advance = line_ctu_end[LATENCY];
  assign rel_last_col = rel_col == cfg.tgt_w - 7'd1;
  assign rel_last_row = rel_row == cfg.tgt_h - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || pic_start) begin
      rel_row <= '0;
      rel_col <= '0;
      rel_xc <= '0;
      rel_yn <= '0;
      rel_fy0 <= '0;
    end else if (opening) begin
      rel_xc <= 22'(cfg.phase_x);
      rel_yn <= 22'(cfg.phase_y) + 22'(step64);
    end else if (rel_advance) begin
      if (!rel_last_col) begin
        rel_col <= rel_col + 7'd1;
        rel_xc <= rel_xc + 22'(step64);
      end else begin
        rel_col <= '0;
        rel_row <= rel_row + 7'd1;
        rel_xc <= 22'(cfg.phase_x);
        rel_yn <= rel_yn + 22'(step64);
        rel_fy0 <= rel_yn[20:11];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_idle <= 1'b1;
    end else if (pic_start) begin
      sched_idle <= 1'b0;
    end else if (rel_advance && rel_last_col && rel_last_row) begin
      sched_idle <= 1'b1;
    end
  end

  assign rel_fx0 = rel_xc[19:11];
  assign rel_fy0_next = rel_last_row ? 10'd1023 : rel_yn[20:11];

endmodule
