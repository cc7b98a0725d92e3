// Core control: active setting, commit check, status, errors and counters.
// Commands arrive as pulses one s_axi_aclk cycle long and act on their rising
// edge only. They run in the order CLEAR, COMMIT, NODE_READ on a copy of the
// staging registers, with core_busy high throughout. The commit check walks
// the target rows one per cycle with running sums. An accepted geometry waits
// in a pending copy until the ingest takes a sop record, and then stays bound
// to that picture until its start.
module core_ctrl
  import hmp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  stage_t      stage,
  input  logic        cmd_commit,
  input  logic        cmd_clear,
  input  logic        cmd_node_read,
  output logic        core_busy,
  output core_regs_t  core_regs,

  output cfg_t        cfg,
  output logic [2:0][SCORE_W-1:0] thr_lo,
  output logic [2:0][SCORE_W-1:0] thr_hi,

  input  logic        pic_start,
  input  logic        sop_taken,
  input  logic        rec_taken,
  input  logic        hint_taken,
  input  logic        ctu_taken,
  input  logic        err_record,
  input  logic        err_short,
  input  logic        idle,

  output logic        node_rd_req,
  output logic        node_rd_bank,
  output logic [6:0]  node_rd_index,
  input  logic        node_rd_done,
  input  logic [63:0] node_rd_data
);

  // Pitch in 32-unit words, ceil(W / 32)
  function automatic logic [5:0] pitch_for(input logic [9:0] width);
    return 6'(({1'b0, width} + 11'd31) >> 5);
  endfunction

  // Ring rows, min(32, 256 / pitch)
  // Widths past 512 units are refused, so pitches above 16 share one entry.
  function automatic logic [5:0] ring_rows_for(input logic [5:0] pitch);
    logic [5:0] rows;
    case (pitch)
      6'd9: rows = 6'd28;
      6'd10: rows = 6'd25;
      6'd11: rows = 6'd23;
      6'd12: rows = 6'd21;
      6'd13: rows = 6'd19;
      6'd14: rows = 6'd18;
      6'd15: rows = 6'd17;
      6'd16: rows = 6'd16;
      default: rows = (pitch < 6'd9) ? 6'd32 : 6'd16;
    endcase
    return rows;
  endfunction

  localparam logic [5:0] RESET_PITCH = pitch_for(RESET_WIDTH);

  // Fields in the order of cfg_t
  localparam cfg_t RESET_CFG = {
    RESET_WIDTH,
    RESET_HEIGHT,
    RESET_CTU_CODE,
    RESET_STEP,
    11'd0,
    11'd0,
    RESET_TGT_W,
    RESET_TGT_H,
    RESET_PITCH[4:0],
    ring_rows_for(RESET_PITCH)
  };

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    CHECK_START,
    CHECK,
    DECIDE,
    NODE_WAIT,
    FINISH
  } state_t;

  state_t state;
  state_t next_state;

  // Command edges
  logic clear_sample;
  logic commit_sample;
  logic node_sample;
  logic clear_last;
  logic commit_last;
  logic node_last;
  logic clear_rise;
  logic commit_rise;
  logic node_rise;
  logic any_rise;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_sample <= 1'b0;
      commit_sample <= 1'b0;
      node_sample <= 1'b0;
      clear_last <= 1'b0;
      commit_last <= 1'b0;
      node_last <= 1'b0;
    end else begin
      clear_sample <= cmd_clear;
      commit_sample <= cmd_commit;
      node_sample <= cmd_node_read;
      clear_last <= clear_sample;
      commit_last <= commit_sample;
      node_last <= node_sample;
    end
  end

  assign clear_rise = clear_sample & ~clear_last;
  assign commit_rise = commit_sample & ~commit_last;
  assign node_rise = node_sample & ~node_last;
  assign any_rise = clear_rise | commit_rise | node_rise;

  // Commands to run
  // The AXI side sends a command only once it has seen core_busy low, so a
  // rise never meets a running command.
  logic run_commit;
  logic run_node;
  logic command_start;

  assign command_start = (state == IDLE) & any_rise;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_commit <= 1'b0;
      run_node <= 1'b0;
    end else if (command_start) begin
      run_commit <= commit_rise;
      run_node <= node_rise;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= next_state != IDLE;
    end
  end

  // Copy of the staged setting
  cfg_t new_cfg;
  logic [2:0][SCORE_W-1:0] new_lo;
  logic [2:0][SCORE_W-1:0] new_hi;
  logic [5:0] new_pitch;

  assign new_pitch = pitch_for(new_cfg.width);

  always_ff @(posedge clk) begin
    if (command_start) begin
      new_cfg.width <= stage.width;
      new_cfg.height <= stage.height;
      new_cfg.ctu_code <= stage.ctu_code;
      new_cfg.step <= stage.step;
      new_cfg.phase_x <= stage.phase_x;
      new_cfg.phase_y <= stage.phase_y;
      new_cfg.tgt_w <= stage.tgt_w;
      new_cfg.tgt_h <= stage.tgt_h;
      new_lo <= stage.thr_lo;
      new_hi <= stage.thr_hi;
    end
    if (state == CHECK_START) begin
      new_cfg.pitch32 <= new_pitch[4:0];
      new_cfg.ring_rows <= ring_rows_for(new_pitch);
    end
  end

  // Conditions on single fields
  logic size_bad;
  logic step_bad;
  logic target_bad;
  logic threshold_bad;
  logic field_bad;

  assign size_bad = (new_cfg.width == 10'd0) || (new_cfg.width > 10'd512) || (new_cfg.height == 10'd0);
  assign step_bad = (new_cfg.step < 10'd256) || (new_cfg.step > 10'd512);
  assign target_bad = (new_cfg.tgt_w == 7'd0) || (new_cfg.tgt_w > 7'd64) || (new_cfg.tgt_h == 7'd0);
  assign threshold_bad = (new_lo[0] > new_hi[0]) || (new_lo[1] > new_hi[1]) || (new_lo[2] > new_hi[2]);
  assign field_bad = size_bad | step_bad | target_bad | threshold_bad;

  // Row walk, one row per cycle
  // row_top is Y0(8t) and row_bottom is Y0(8t) + 64 * step - 1, both in Q8
  // samples, and column_left is X0(8t). Sums overflow only for settings that
  // the field conditions refuse.
  logic [6:0]  row_index;
  logic [21:0] row_top;
  logic [21:0] row_bottom;
  logic [20:0] column_left;
  logic [15:0] step64;
  logic        row_valid;
  logic        column_valid;
  logic [10:0] fy0;
  logic [10:0] fy1;
  logic [9:0]  fx0;
  logic        start_bad;

  assign step64 = {new_cfg.step, 6'b0};
  assign row_valid = row_index < new_cfg.tgt_h;
  assign column_valid = row_index < new_cfg.tgt_w;
  assign fy0 = row_top[21:11];
  assign fy1 = row_bottom[21:11];
  assign fx0 = column_left[20:11];
  assign start_bad = (row_valid && (fy0 >= {1'b0, new_cfg.height})) || (column_valid && (fx0 >= new_cfg.width));

  // Ring span, one row behind
  // fy1 is not clipped to H - 1 first, because the end of its source CTU row
  // is clipped to H and comes out the same.
  logic        span_valid;
  logic [10:0] span_fy0;
  logic [10:0] span_fy1;
  logic [10:0] ctu_mask;
  logic [11:0] ctu_row_end;
  logic [11:0] span_end;
  logic [11:0] span_limit;
  logic        span_bad;

  assign ctu_mask = {7'b0, ~(4'b1110 << new_cfg.ctu_code)};
  assign ctu_row_end = {1'b0, span_fy1 | ctu_mask} + 12'd1;
  assign span_end = (ctu_row_end < {2'b0, new_cfg.height}) ? ctu_row_end : {2'b0, new_cfg.height};
  assign span_limit = {1'b0, span_fy0} + {6'b0, new_cfg.ring_rows};
  assign span_bad = span_valid && (span_end > span_limit);

  logic refused;

  always_ff @(posedge clk) begin
    if (state == CHECK_START) begin
      row_index <= 7'd0;
      row_top <= {11'b0, new_cfg.phase_y};
      row_bottom <= {11'b0, new_cfg.phase_y} + {6'b0, new_cfg.step - 10'd1, 6'h3F};
      column_left <= {10'b0, new_cfg.phase_x};
      span_valid <= 1'b0;
      refused <= field_bad;
    end else if (state == CHECK) begin
      if (row_valid || column_valid) begin
        row_index <= row_index + 7'd1;
        row_top <= row_top + {6'b0, step64};
        row_bottom <= row_bottom + {6'b0, step64};
        column_left <= column_left + {5'b0, step64};
      end
      span_valid <= row_valid;
      span_fy0 <= fy0;
      span_fy1 <= fy1;
      refused <= refused | start_bad | span_bad;
    end
  end

  logic accept;
  logic refuse;

  assign accept = (state == DECIDE) & ~refused;
  assign refuse = (state == DECIDE) & refused;

  // Command steps
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (clear_rise) begin
          next_state = CLEAR;
        end else if (commit_rise) begin
          next_state = CHECK_START;
        end else if (node_rise) begin
          next_state = NODE_WAIT;
        end
      end
      CLEAR: begin
        if (run_commit) begin
          next_state = CHECK_START;
        end else if (run_node) begin
          next_state = NODE_WAIT;
        end else begin
          next_state = FINISH;
        end
      end
      CHECK_START: begin
        next_state = CHECK;
      end
      CHECK: begin
        if (!row_valid && !column_valid) begin
          next_state = DECIDE;
        end
      end
      DECIDE: begin
        if (run_node) begin
          next_state = NODE_WAIT;
        end else begin
          next_state = FINISH;
        end
      end
      NODE_WAIT: begin
        if (node_rd_done) begin
          next_state = FINISH;
        end
      end
      // FINISH and unused codes
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  // Active setting
  cfg_t pending;
  logic geometry_pending;
  logic pending_load;

  // The pending copy loads one edge after accept, in step with sop_taken,
  // which the ingest registers one edge after the record handshake. A sop
  // taken in the cycle of accept therefore leaves the new geometry pending.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_load <= 1'b0;
    end else begin
      pending_load <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending <= new_cfg;
    end
  end

  // Geometry bound to waiting pictures, oldest in slot 0
  // A sop record can wait at the ingest's head for thousands of cycles, and a
  // second one in its skid entry, so two bound copies are kept. A slot whose
  // sop came with no geometry pending keeps the one in force.
  cfg_t [1:0] bound;
  logic [1:0] bound_held;
  logic [1:0] bound_new;
  logic [1:0] held_after_start;
  logic [1:0] bind_slot;

  assign held_after_start = pic_start ? {1'b0, bound_held[1]} : bound_held;
  assign bind_slot = {2{sop_taken}} & (held_after_start[0] ? 2'b10 : 2'b01);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_held <= 2'b00;
      bound_new <= 2'b00;
    end else begin
      bound_held <= held_after_start | bind_slot;
      if (bind_slot[0]) begin
        bound_new[0] <= geometry_pending;
      end else if (pic_start) begin
        bound_new[0] <= bound_new[1];
      end
      if (bind_slot[1]) begin
        bound_new[1] <= geometry_pending;
      end else if (pic_start) begin
        bound_new[1] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bind_slot[0]) begin
      bound[0] <= pending;
    end else if (pic_start) begin
      bound[0] <= bound[1];
    end
    if (bind_slot[1]) begin
      bound[1] <= pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg <= RESET_CFG;
      geometry_pending <= 1'b0;
      thr_lo <= {3{RESET_THR_LO}};
      thr_hi <= {3{RESET_THR_HI}};
    end else begin
      if (pic_start && bound_new[0]) begin
        cfg <= bound[0];
      end

      if (pending_load) begin
        geometry_pending <= 1'b1;
      end else if (sop_taken) begin
        geometry_pending <= 1'b0;
      end

      if (accept) begin
        thr_lo <= new_lo;
        thr_hi <= new_hi;
      end
    end
  end

  // Events from the units
  logic rec_event;
  logic hint_event;
  logic ctu_event;
  logic record_event;
  logic short_event;
  logic idle_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_event <= 1'b0;
      hint_event <= 1'b0;
      ctu_event <= 1'b0;
      record_event <= 1'b0;
      short_event <= 1'b0;
      idle_now <= 1'b1;
    end else begin
      rec_event <= rec_taken;
      hint_event <= hint_taken;
      ctu_event <= ctu_taken;
      record_event <= err_record;
      short_event <= err_short;
      idle_now <= idle;
    end
  end

  // Errors
  // An event in the CLEAR cycle itself is kept, so that none is lost.
  logic [2:0] error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 3'b000;
    end else if (state == CLEAR) begin
      error <= {short_event, record_event, 1'b0};
    end else begin
      error[0] <= refuse | (error[0] & ~accept);
      error[1] <= error[1] | record_event;
      error[2] <= error[2] | short_event;
    end
  end

  // Counters
  // Each count steps in two 16-bit halves. The upper half steps on a flag,
  // set a cycle ahead, that marks the lower half all ones, so no carry runs
  // through 32 bits in one cycle.
  logic [2:0]       count_event;
  logic [2:0][31:0] count;

  assign count_event = {ctu_event, hint_event, rec_event};

  for (genvar i = 0; i < 3; i++) begin : g_count
    logic low_full;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[i] <= 32'd0;
        low_full <= 1'b0;
      end else if (state == CLEAR) begin
        count[i] <= {31'd0, count_event[i]};
        low_full <= 1'b0;
      end else if (count_event[i]) begin
        count[i][15:0] <= count[i][15:0] + 16'd1;
        low_full <= count[i][15:0] == 16'hFFFE;
        if (low_full) begin
          count[i][31:16] <= count[i][31:16] + 16'd1;
        end
      end
    end
  end

  // Node readback
  logic        node_start;
  logic        node_valid;
  logic [63:0] node_data;

  assign node_start = (next_state == NODE_WAIT) && (state != NODE_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_rd_req <= 1'b0;
      node_rd_bank <= 1'b0;
      node_rd_index <= 7'd0;
      node_valid <= 1'b0;
      node_data <= 64'd0;
    end else begin
      node_rd_req <= node_start;
      if (command_start) begin
        node_rd_bank <= stage.node_bank;
        node_rd_index <= stage.node_index;
      end
      if (node_start) begin
        node_valid <= 1'b0;
      end else if (state == NODE_WAIT && node_rd_done) begin
        node_valid <= 1'b1;
        node_data <= node_rd_data;
      end
    end
  end

  // AXI register view
  assign core_regs.status = {node_valid, idle_now, geometry_pending};
  assign core_regs.error = error;
  assign core_regs.node_data = node_data;
  assign core_regs.rec_count = count[0];
  assign core_regs.hint_count = count[1];
  assign core_regs.ctu_count = count[2];

endmodule
