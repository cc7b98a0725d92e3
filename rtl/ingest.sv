// Ingest: takes block records, spreads each over the units of its region in
// the fill buffer, and writes finished regions into the fields. A closed
// region is copied whole into the drain buffer, and each band writes its words
// of the drain buffer row by row once the scheduler has released the ring rows
// that they overwrite. The completion pointer moves when the last word of a
// region that holds a CTU's last record is done, and a record with sop waits
// until both buffers are written and the scheduler is idle.
module ingest
  import hmp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t         cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  // block records
  input  logic         rec_valid,
  output logic         rec_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] rec_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // pictures and completion
  output logic         pic_start,
  output logic         done_valid,
  output logic [8:0]   done_row,
  output logic [8:0]   done_col,
  output logic         ingest_idle,
  output logic         rec_taken,
  output logic         sop_taken,
  output logic         err_record,
  output logic         err_short,

  // release
  input  logic         sched_idle,
  input  logic [9:0]   rel_fy0,
  input  logic [9:0]   rel_fy0_next,
  input  logic [8:0]   rel_fx0,

  // north band
  output logic         wr_n_valid,
  input  logic         wr_n_ready,
  output logic         wr_n_mode,
  output logic [2:0]   wr_n_bank,
  output logic [7:0]   wr_n_addr,
  output logic [127:0] wr_n_data,
  input  logic         wr_n_done,

  // south band
  output logic         wr_s_valid,
  input  logic         wr_s_ready,
  output logic         wr_s_mode,
  output logic [2:0]   wr_s_bank,
  output logic [7:0]   wr_s_addr,
  output logic [127:0] wr_s_data,
  input  logic         wr_s_done
);

  // Geometry
  // A region is 8 units wide and 2, 4 or 8 units high (region_log 1, 2, 3).
  logic [1:0] region_log;
  logic [3:0] region_rows;
  logic [2:0] ctu_log;
  logic [3:0] ctu_mask;
  logic [9:0] width_last;
  logic [9:0] height_last;
  logic [8:0] last_ctu_row;
  logic [8:0] last_ctu_col;

  always_comb begin
    case (cfg.ctu_code)
      2'd0: region_log = 2'd1;
      2'd1: region_log = 2'd2;
      default: region_log = 2'd3;
    endcase
  end

  assign region_rows = 4'd1 << region_log;
  assign ctu_log = 3'(cfg.ctu_code) + 3'd1;
  assign ctu_mask = ~(4'b1110 << cfg.ctu_code);
  assign width_last = cfg.width - 10'd1;
  assign height_last = cfg.height - 10'd1;
  assign last_ctu_row = 9'(height_last >> ctu_log);
  assign last_ctu_col = 9'(width_last >> ctu_log);

  // Record fields
  typedef struct packed {
    logic        sop;
    logic        last;
    logic [9:0]  x;
    logic [9:0]  y;
    logic [1:0]  wlog;
    logic [1:0]  hlog;
    logic [10:0] mode;
    logic [31:0] stat;
  } record_t;

  record_t incoming;

  assign incoming.sop = rec_data[0];
  assign incoming.last = rec_data[1];
  assign incoming.x = rec_data[11:2];
  assign incoming.y = rec_data[21:12];
  assign incoming.wlog = rec_data[23:22];
  assign incoming.hlog = rec_data[25:24];
  assign incoming.mode = rec_data[36:26];
  assign incoming.stat = rec_data[95:64];

  // Input register with a skid entry
  // rec_ready comes from a flop, and the skid entry catches the record
  // offered while the head record stalls. The flop is also gated with the
  // core reset, because that reset is asserted asynchronously and the flop
  // only clears on the next edge.
  logic    ready;
  logic    accept;
  logic    head_take;
  logic    head_valid;
  logic    skid_valid;
  logic    head_free;
  logic    skid_next;
  record_t head;
  record_t skid;

  assign rec_ready = ready & rst_n;
  assign accept = rec_valid & ready;
  assign head_free = ~head_valid | head_take;
  assign skid_next = (skid_valid & ~head_take) | (accept & ~head_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      head_valid <= skid_valid | ~head_free | accept;
      skid_valid <= skid_next;
      ready <= ~skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid && head_take) begin
      head <= skid;
    end else if (accept && head_free) begin
      head <= incoming;
    end
    if (accept && !head_free) begin
      skid <= incoming;
    end
  end

  // Picture control
  typedef enum logic [2:0] {
    RUN,
    FLUSH,
    WAIT_SCHED,
    START,
    TAKE
  } picture_state_t;

  picture_state_t state;
  logic           pic_open;
  logic           sop_close;
  logic           buffers_empty;
  logic           picture_complete;
  logic           short_picture;

  assign short_picture = (state == FLUSH) & buffers_empty & pic_open & ~picture_complete;
  assign pic_start = (state == START);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RUN;
      pic_open <= 1'b0;
    end else begin
      case (state)
        RUN: begin
          if (sop_close) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (buffers_empty) begin
            state <= WAIT_SCHED;
          end
        end
        WAIT_SCHED: begin
          if (sched_idle) begin
            state <= START;
          end
        end
        START: begin
          state <= TAKE;
          pic_open <= 1'b1;
        end
        default: begin
          state <= RUN;
        end
      endcase
    end
  end

  // Head record against its region
  logic [5:0]  head_rx;
  logic [8:0]  head_ry;
  logic [2:0]  row_offset;
  logic [9:0]  head_top;
  logic [3:0]  col_end;
  logic [3:0]  row_end;
  logic [10:0] width_left;
  logic [10:0] height_left;
  logic        in_picture;
  logic        region_over;
  logic [7:0]  width_mask;
  logic [7:0]  height_mask;
  logic [7:0]  col_mask;
  logic [7:0]  row_mask;
  logic [9:0]  ctu_right;
  logic        closes_region;

  assign head_rx = head.x[8:3];
  assign head_ry = 9'(head.y >> region_log);
  assign row_offset = head.y[2:0] & 3'(region_rows - 4'd1);
  assign head_top = head.y & ~10'(region_rows - 4'd1);
  assign col_end = 4'(head.x[2:0]) + (4'd1 << head.wlog);
  assign row_end = 4'(row_offset) + (4'd1 << head.hlog);
  assign width_left = 11'(cfg.width) - 11'({head.x[9:3], 3'b000});
  assign height_left = 11'(cfg.height) - 11'(head_top);
  assign in_picture = (head.x < cfg.width) & (head.y < cfg.height);
  assign region_over = ((col_end > 4'd8) & (width_left > 11'd8)) | ((row_end > region_rows) & (height_left > 11'(region_rows)));

  assign width_mask = (width_left >= 11'd8) ? 8'hff : ~(8'hff << width_left[2:0]);
  assign height_mask = (height_left >= 11'd8) ? 8'hff : ~(8'hff << height_left[2:0]);
  assign col_mask = (8'hff << head.x[2:0]) & 8'(~(16'hffff << col_end)) & width_mask;
  assign row_mask = (8'hff << row_offset) & 8'(~(16'hffff << row_end)) & 8'(~(16'hffff << region_rows)) & height_mask;

  // A last record closes its region when its CTU ends on the region's right
  // edge or on the picture's.
  assign ctu_right = head.x | 10'(ctu_mask);
  assign closes_region = head.last & ((ctu_right[2:0] == 3'b111) | (11'(ctu_right) + 11'd1 >= 11'(cfg.width)));

  // Decoded record
  // A record leaves the head only while its own picture runs, so that it is
  // decoded with that picture's geometry. A record with sop waits at the
  // head until the picture has started.
  logic        act_valid;
  logic        act_consume;
  logic        act_drop;
  logic        act_over;
  logic        act_last;
  logic        act_closes;
  logic [5:0]  act_rx;
  logic [8:0]  act_ry;
  logic [7:0]  act_rows;
  logic [7:0]  act_cols;
  logic [8:0]  act_ctu_row;
  logic [8:0]  act_ctu_col;
  logic [31:0] act_stat;
  logic [10:0] act_mode;

  assign head_take = head_valid & (((state == RUN) & ~head.sop) | (state == TAKE)) & (~act_valid | act_consume);
  assign sop_close = (state == RUN) & head_valid & head.sop & ~act_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid <= 1'b0;
    end else begin
      act_valid <= head_take | (act_valid & ~act_consume);
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      act_drop <= ~(pic_open & in_picture);
      act_over <= region_over;
      act_last <= head.last;
      act_closes <= closes_region;
      act_rx <= head_rx;
      act_ry <= head_ry;
      act_rows <= row_mask;
      act_cols <= col_mask;
      act_ctu_row <= 9'(head.y >> ctu_log);
      act_ctu_col <= 9'(head.x >> ctu_log);
      act_stat <= head.stat;
      act_mode <= head.mode;
    end
  end

  // Record action
  // A record for another region, or any record once the fill buffer is
  // closed, needs the fill buffer copied out first. The copy and the new
  // region's first record share one edge. Regions of two and four rows can
  // also be copied on the edge that frees the drain buffer.
  logic       drop;
  logic       usable;
  logic       fill_open;
  logic       fill_closed;
  logic [5:0] fill_rx;
  logic [8:0] fill_ry;
  logic       same_region;
  logic       drain_busy;
  logic       drain_free;
  logic       short_regions;
  logic       ring_ready;
  logic       copy;
  logic       merge;
  logic       open;

  assign drop = act_valid & act_drop;
  assign usable = act_valid & ~act_drop;
  assign same_region = fill_open & ~fill_closed & (act_rx == fill_rx) & (act_ry == fill_ry);
  assign copy = fill_open & (~drain_busy | (drain_free & short_regions)) & ring_ready & (fill_closed | (usable & ~same_region));
  assign merge = usable & (same_region | ~fill_open | copy);
  assign open = merge & ~same_region;
  assign act_consume = drop | merge;

  // Fill buffer state
  logic       fill_has_last;
  logic [8:0] fill_ctu_row;
  logic [8:0] fill_ctu_col;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_open <= 1'b0;
      fill_closed <= 1'b0;
    end else if (merge) begin
      fill_open <= 1'b1;
      fill_closed <= act_closes;
    end else if (copy) begin
      fill_open <= 1'b0;
      fill_closed <= 1'b0;
    end else if (sop_close) begin
      fill_closed <= fill_open;
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      fill_rx <= act_rx;
      fill_ry <= act_ry;
    end
    if (open) begin
      fill_has_last <= act_last;
    end else if (merge) begin
      fill_has_last <= fill_has_last | act_last;
    end
    if (merge && act_last) begin
      fill_ctu_row <= act_ctu_row;
      fill_ctu_col <= act_ctu_col;
    end
  end

  // Fill buffer units
  // A unit's value is clocked only when a record covers it, through its own
  // clock gate. Its valid bit is cleared when the region opens, and units
  // left invalid are written as zero.
  logic [7:0][7:0][31:0] fill_stat;
  logic [7:0][7:0][10:0] fill_mode;
  logic [7:0][7:0]       fill_valid;

  for (genvar row = 0; row < 8; row++) begin : gen_fill_row
    for (genvar unit = 0; unit < 8; unit++) begin : gen_fill_unit
      logic        covered;
      logic        unit_clk;
      logic [31:0] stat;
      logic [10:0] mode;
      logic        valid;

      assign covered = merge & act_rows[row] & act_cols[unit];

      clock_gate u_gate (
        .clk     (clk),
        .enable  (covered),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (unit_clk)
      );

      always_ff @(posedge unit_clk) begin
        stat <= act_stat;
        mode <= act_mode;
      end

      always_ff @(posedge clk) begin
        if (open || covered) begin
          valid <= covered;
        end
      end

      assign fill_stat[row][unit] = stat;
      assign fill_mode[row][unit] = mode;
      assign fill_valid[row][unit] = valid;
    end
  end

  // Ring row tracker
  // The ring row of the fill region's top row is kept by stepping one region
  // row per cycle, up or down, so that no division by R is needed. The
  // quadrants of a superblock move it down and back up by one.
  logic [8:0] track_row;
  logic [4:0] track_ring;
  logic [5:0] ring_up_sum;
  logic [4:0] ring_up;
  logic [4:0] ring_down;

  assign ring_ready = (track_row == fill_ry);
  assign ring_up_sum = 6'(track_ring) + 6'(region_rows);
  assign ring_up = (ring_up_sum >= cfg.ring_rows) ? 5'(ring_up_sum - cfg.ring_rows) : ring_up_sum[4:0];
  assign ring_down = (5'(region_rows) > track_ring) ? 5'(6'(track_ring) + cfg.ring_rows - 6'(region_rows)) : track_ring - 5'(region_rows);

  always_ff @(posedge clk) begin
    if (!rst_n || pic_start) begin
      track_row <= '0;
      track_ring <= '0;
    end else if (fill_open && track_row < fill_ry) begin
      track_row <= track_row + 9'd1;
      track_ring <= ring_up;
    end else if (fill_open && track_row > fill_ry) begin
      track_row <= track_row - 9'd1;
      track_ring <= ring_down;
    end
  end

  // Release
  // A region's last written row yb and last column xb are checked against
  // the oldest unfinished target CTU. The fill region is checked one cycle
  // ahead of its copy, and its flag is cleared whenever a region opens, so
  // that it never speaks for the previous region.
  logic [9:0]  act_top;
  logic [10:0] act_bottom;
  logic [9:0]  fill_top;
  logic [9:0]  fill_last_row;
  logic [3:0]  fill_rows;
  logic [10:0] bound_now;
  logic [10:0] bound_next;
  logic        fill_release;
  logic        fill_go;
  logic [9:0]  drain_last_row;
  logic [5:0]  drain_rx;
  logic        drain_release;
  logic        drain_go;

  assign act_top = 10'(act_ry) << region_log;
  assign act_bottom = 11'(act_top) + 11'(region_rows);

  always_ff @(posedge clk) begin
    if (open) begin
      fill_top <= act_top;
      fill_last_row <= (act_bottom > 11'(cfg.height)) ? height_last : 10'(act_bottom - 11'd1);
    end
  end

  assign fill_rows = 4'(fill_last_row - fill_top) + 4'd1;

  assign bound_now = 11'(rel_fy0) + 11'(cfg.ring_rows);
  assign bound_next = 11'(rel_fy0_next) + 11'(cfg.ring_rows);
  assign fill_release = sched_idle | (11'(fill_last_row) < bound_now) | ((11'(fill_last_row) < bound_next) & ({fill_rx, 3'b111} < rel_fx0));
  assign drain_release = sched_idle | (11'(drain_last_row) < bound_now) | ((11'(drain_last_row) < bound_next) & ({drain_rx, 3'b111} < rel_fx0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_go <= 1'b0;
    end else begin
      fill_go <= ~open & fill_release;
    end
  end

  // Drain buffer state
  // Regions of two and four rows free the drain buffer once both bands have
  // loaded their last word, so that copies can follow four cycles apart, as
  // fast as the records of an AVC region arrive. A region with a last record
  // then waits for its words in the retirement queue. Regions of eight rows
  // keep the buffer until their words are taken and the queue is empty,
  // because the workload's hint trace holds their timing cycle for cycle.
  // Four of them make a target CTU at 2:1, so they keep up either way.
  logic [3:0] drain_rows;
  logic       drain_has_last;
  logic [8:0] drain_ctu_row;
  logic [8:0] drain_ctu_col;
  logic       retire_room;
  logic       retire_empty;
  logic [1:0] band_active;
  logic [1:0] out_valid;

  // A local copy of the region size keeps cfg's wide fanout off the copy
  // decision. It trails cfg by one cycle, and cfg only changes at a picture
  // start, several cycles before the picture's first copy.
  always_ff @(posedge clk) begin
    short_regions <= (region_log != 2'd3);
  end

  assign drain_free = drain_busy & ~|band_active & (short_regions ? (~drain_has_last | retire_room) : (~|out_valid & retire_empty));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      drain_go <= 1'b0;
    end else if (copy) begin
      drain_busy <= 1'b1;
      drain_go <= fill_go;
    end else if (drain_free) begin
      drain_busy <= 1'b0;
      drain_go <= 1'b0;
    end else begin
      drain_go <= drain_busy & drain_release;
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      drain_rx <= fill_rx;
      drain_last_row <= fill_last_row;
      drain_rows <= fill_rows;
      drain_has_last <= fill_has_last;
      drain_ctu_row <= fill_ctu_row;
      drain_ctu_col <= fill_ctu_col;
    end
  end

  // Drain buffer units, loaded by the copy
  logic [7:0][7:0][31:0] drain_stat;
  logic [7:0][7:0][10:0] drain_mode;
  logic [7:0][7:0]       drain_valid;

  for (genvar row = 0; row < 8; row++) begin : gen_drain_row
    logic                 row_clk;
    logic [7:0][31:0]     stat;
    logic [7:0][10:0]     mode;
    logic [7:0]           valid;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (copy),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stat <= fill_stat[row];
      mode <= fill_mode[row];
      valid <= fill_valid[row];
    end

    assign drain_stat[row] = stat;
    assign drain_mode[row] = mode;
    assign drain_valid[row] = valid;
  end

  // Band writers
  // The north band writes statistics word 0 of each row and the mode words
  // of rows whose mode bank is even, the south band the others. A band goes
  // through its rows in order, statistics word first.
  logic [1:0]        band_ready;
  logic [1:0]        band_done;
  logic [1:0]        out_mode;
  logic [1:0][2:0]   out_bank;
  logic [1:0][7:0]   out_addr;
  logic [1:0][127:0] out_data;
  logic [1:0][2:0]   outstanding;

  assign band_ready = {wr_s_ready, wr_n_ready};
  assign band_done = {wr_s_done, wr_n_done};

  for (genvar band = 0; band < 2; band++) begin : gen_band
    logic         active;
    logic [2:0]   row;
    logic [4:0]   ring;
    logic         mode_phase;
    logic [1:0]   mode_bank;
    logic         owns_mode;
    logic         last_row;
    logic         load;
    logic [7:0]   ring_base;
    logic [7:0][3:0][31:0] half_stat;
    logic [7:0][3:0] half_valid;
    logic [7:0]   row_valid;
    logic [3:0][31:0] stat_units;
    logic [3:0]   stat_valid;
    logic [7:0][10:0] mode_units;
    logic [127:0] stat_word;
    logic [127:0] mode_word;
    logic         out_clk;
    logic         valid;
    logic         word_mode;
    logic [2:0]   bank;
    logic [7:0]   addr;
    logic [127:0] data;

    assign mode_bank = drain_rx[1:0] + ring[1:0];
    assign owns_mode = (mode_bank[0] == 1'(band));
    assign last_row = (4'(row) + 4'd1 == drain_rows);
    assign load = active & drain_go & (~valid | band_ready[band]);
    assign ring_base = 8'(ring) * 8'(cfg.pitch32);
    for (genvar index = 0; index < 8; index++) begin : gen_half
      assign half_stat[index] = drain_stat[index][4*band +: 4];
      assign half_valid[index] = drain_valid[index][4*band +: 4];
    end

    assign stat_units = half_stat[row];
    assign stat_valid = half_valid[row];
    assign mode_units = drain_mode[row];
    assign row_valid = drain_valid[row];

    for (genvar unit = 0; unit < 4; unit++) begin : gen_stat_slot
      assign stat_word[32*unit +: 32] = stat_valid[unit] ? stat_units[unit] : 32'd0;
    end

    for (genvar unit = 0; unit < 8; unit++) begin : gen_mode_slot
      assign mode_word[16*unit +: 16] = row_valid[unit] ? 16'(mode_units[unit]) : 16'd0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active <= 1'b0;
      end else if (copy) begin
        active <= 1'b1;
      end else if (load && (mode_phase || !owns_mode) && last_row) begin
        active <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (copy) begin
        row <= '0;
        ring <= track_ring;
        mode_phase <= 1'b0;
      end else if (load) begin
        if (!mode_phase && owns_mode) begin
          mode_phase <= 1'b1;
        end else begin
          mode_phase <= 1'b0;
          row <= row + 3'd1;
          ring <= (6'(ring) + 6'd1 == cfg.ring_rows) ? 5'd0 : ring + 5'd1;
        end
      end
    end

    // Word register, held until the field store takes it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (load) begin
        valid <= 1'b1;
      end else if (band_ready[band]) begin
        valid <= 1'b0;
      end
    end

    clock_gate u_out_gate (
      .clk     (clk),
      .enable  (load),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (out_clk)
    );

    // Mode and bank are reset, since they pick the busy bit behind wr_ready
    always_ff @(posedge out_clk) begin
      if (!rst_n) begin
        word_mode <= 1'b0;
        bank <= '0;
      end else begin
        word_mode <= mode_phase;
        bank <= mode_phase ? {1'b0, mode_bank} : {drain_rx[1:0], 1'(band)};
      end
    end

    always_ff @(posedge out_clk) begin
      addr <= ring_base + 8'(drain_rx[5:2]);
      data <= mode_phase ? mode_word : stat_word;
    end

    // Words loaded and not yet done: the word register and up to three in
    // the field store, since done follows the entry by three cycles
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[band] <= '0;
      end else begin
        outstanding[band] <= outstanding[band] + 3'(load) - 3'(band_done[band]);
      end
    end

    assign band_active[band] = active;
    assign out_valid[band] = valid;
    assign out_mode[band] = word_mode;
    assign out_bank[band] = bank;
    assign out_addr[band] = addr;
    assign out_data[band] = data;
  end

  assign wr_n_valid = out_valid[0];
  assign wr_n_mode = out_mode[0];
  assign wr_n_bank = out_bank[0];
  assign wr_n_addr = out_addr[0];
  assign wr_n_data = out_data[0];
  assign wr_s_valid = out_valid[1];
  assign wr_s_mode = out_mode[1];
  assign wr_s_bank = out_bank[1];
  assign wr_s_addr = out_addr[1];
  assign wr_s_data = out_data[1];

  // Retirement queue, oldest region in slot 0
  // Done pulses return in order on each band, so the words outstanding when
  // a region's last word has been loaded are exactly the ones that it waits
  // for. A count stops at zero, because the next region's words can already
  // be done on one band while the other still counts. Two slots let the next
  // region leave the drain buffer while the previous one waits. Room is
  // judged on slot 1 alone, a flop, to keep the copy decision shallow.
  logic [1:0]           retire_held;
  logic [1:0]           retire_after;
  logic [1:0]           retire_write;
  logic [1:0][1:0][2:0] retire_count;
  logic [1:0][1:0][2:0] retire_next;
  logic [1:0][2:0]      retire_left;
  logic [1:0][8:0]      retire_ctu_row;
  logic [1:0][8:0]      retire_ctu_col;
  logic                 retire_now;

  assign retire_now = retire_held[0] & (retire_count[0] == '0);
  assign retire_room = ~retire_held[1];
  assign retire_empty = ~|retire_held;
  assign retire_after = retire_now ? {1'b0, retire_held[1]} : retire_held;
  assign retire_write = {2{drain_free & drain_has_last}} & (retire_after[0] ? 2'b10 : 2'b01);

  for (genvar band = 0; band < 2; band++) begin : gen_retire_count
    assign retire_left[band] = outstanding[band] - 3'(band_done[band]);

    for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
      assign retire_next[slot][band] = (retire_count[slot][band] == '0) ? '0 : retire_count[slot][band] - 3'(band_done[band]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_held <= '0;
    end else begin
      retire_held <= retire_after | retire_write;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_write[0]) begin
      retire_count[0] <= retire_left;
      retire_ctu_row[0] <= drain_ctu_row;
      retire_ctu_col[0] <= drain_ctu_col;
    end else if (retire_now) begin
      retire_count[0] <= retire_next[1];
      retire_ctu_row[0] <= retire_ctu_row[1];
      retire_ctu_col[0] <= retire_ctu_col[1];
    end else begin
      retire_count[0] <= retire_next[0];
    end
    if (retire_write[1]) begin
      retire_count[1] <= retire_left;
      retire_ctu_row[1] <= drain_ctu_row;
      retire_ctu_col[1] <= drain_ctu_col;
    end else begin
      retire_count[1] <= retire_next[1];
    end
  end

  // Completion pointer
  // A short picture is marked complete at its last source CTU, so that the
  // scheduler can finish its target CTUs from what the ring holds.
  assign buffers_empty = ~fill_open & ~drain_busy & retire_empty & (outstanding == '0);
  assign picture_complete = done_valid & (done_row == last_ctu_row) & (done_col == last_ctu_col);

  always_ff @(posedge clk) begin
    if (!rst_n || pic_start) begin
      done_valid <= 1'b0;
      done_row <= '0;
      done_col <= '0;
    end else if (short_picture) begin
      done_valid <= 1'b1;
      done_row <= last_ctu_row;
      done_col <= last_ctu_col;
    end else if (retire_now) begin
      done_valid <= 1'b1;
      done_row <= retire_ctu_row[0];
      done_col <= retire_ctu_col[0];
    end
  end

  // Status and error pulses
  assign ingest_idle = ~head_valid & ~skid_valid & ~act_valid & buffers_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_taken <= 1'b0;
      sop_taken <= 1'b0;
      err_record <= 1'b0;
      err_short <= 1'b0;
    end else begin
      rec_taken <= accept;
      sop_taken <= accept & incoming.sop;
      err_record <= drop | (merge & act_over);
      err_short <= short_picture;
    end
  end

endmodule
