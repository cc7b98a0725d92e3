// Field store: the twelve field SRAMs in three columns from west to east
// (statistics banks 0-3, statistics banks 4-7, mode banks 0-3). A read request
// is registered at the entry and moves east one column per cycle, and so do
// the band words that the entry takes in the next cycle. A word therefore only
// has to avoid the banks of the request that sits in the entry register, and
// meets it again in the column that it writes. Each column merges its units
// into the row window as it passes, which leaves FIELD_READ_LATENCY cycles
// after the request.
module field_store
  import hmp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t              cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  // reads
  input  logic              rd_valid,
  input  logic [4:0]        rd_ring_row,
  input  logic [8:0]        rd_unit,
  output logic              win_valid,
  output logic [WIN_W-1:0]  win_data,

  // north band
  input  logic              wr_n_valid,
  output logic              wr_n_ready,
  input  logic              wr_n_mode,
  input  logic [2:0]        wr_n_bank,
  input  logic [7:0]        wr_n_addr,
  input  logic [127:0]      wr_n_data,
  output logic              wr_n_done,

  // south band
  input  logic              wr_s_valid,
  output logic              wr_s_ready,
  input  logic              wr_s_mode,
  input  logic [2:0]        wr_s_bank,
  input  logic [7:0]        wr_s_addr,
  input  logic [127:0]      wr_s_data,
  output logic              wr_s_done
);

  localparam int SPAN = WIN_UNITS - 1;

  // Request decode
  // Statistics word w0 = rd_unit / 4 and the words after it sit in banks
  // w0 mod 8 upwards, and a bank below w0 mod 8 holds its word at the next
  // address. Mode words rotate by the ring row across the four mode banks.
  logic [7:0] ring_base;
  logic [7:0] row_addr;
  logic [2:0] stat_first;
  logic [4:0] stat_reach;
  logic [2:0] stat_count;
  logic [1:0] mode_first;
  logic [4:0] mode_reach;
  logic [1:0] mode_count;
  logic [7:0] stat_read;
  logic [7:0] stat_next;
  logic [3:0] mode_read;
  logic [3:0] mode_next;

  assign ring_base = 8'(rd_ring_row) * 8'(cfg.pitch32);
  assign row_addr = ring_base + 8'(rd_unit[8:5]);

  assign stat_first = rd_unit[4:2];
  assign stat_reach = 5'(rd_unit[1:0]) + 5'(SPAN);
  assign stat_count = 3'(stat_reach >> 2) + 3'd1;

  assign mode_first = rd_unit[4:3] + rd_ring_row[1:0];
  assign mode_reach = 5'(rd_unit[2:0]) + 5'(SPAN);
  assign mode_count = 2'(mode_reach >> 3) + 2'd1;

  assign stat_next = ~(8'hff << stat_first);

  for (genvar bank = 0; bank < STAT_BANKS; bank++) begin : gen_stat_decode
    logic [2:0] offset;

    assign offset = 3'(bank) - stat_first;
    assign stat_read[bank] = rd_valid & (offset < stat_count);
  end

  for (genvar bank = 0; bank < MODE_BANKS; bank++) begin : gen_mode_decode
    logic [1:0] offset;

    assign offset = 2'(bank) - mode_first;
    assign mode_read[bank] = rd_valid & (offset < mode_count);
    assign mode_next[bank] = (3'(rd_unit[4:3]) + 3'(offset)) >= 3'd4;
  end

  // Request pipeline, stage k holds the request of k cycles ago
  // Column c reads in stage c + 1 and places its units in stage c + 2.
  logic [5:1] stage_valid;
  logic [3:1][7:0] stage_addr;
  logic [7:0] stage1_stat_read;
  logic [7:0] stage1_stat_next;
  logic [7:4] stage2_stat_read;
  logic [7:4] stage2_stat_next;
  logic [3:1][3:0] stage_mode_read;
  logic [3:1][3:0] stage_mode_next;
  logic [2:1][4:0] stage_stat_rotate;
  logic [4:1][4:0] stage_mode_rotate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage1_stat_read <= '0;
      stage2_stat_read <= '0;
      stage_mode_read <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], rd_valid};
      stage1_stat_read <= stat_read;
      stage2_stat_read <= stage1_stat_read[7:4];
      stage_mode_read <= {stage_mode_read[2:1], mode_read};
    end
  end

  always_ff @(posedge clk) begin
    stage_addr <= {stage_addr[2:1], row_addr};
    stage1_stat_next <= stat_next;
    stage2_stat_next <= stage1_stat_next[7:4];
    stage_mode_next <= {stage_mode_next[2:1], mode_next};
    stage_stat_rotate <= {stage_stat_rotate[1], rd_unit[4:0]};
    stage_mode_rotate <= {stage_mode_rotate[3:1], mode_first, rd_unit[2:0]};
  end

  assign win_valid = stage_valid[5];

  // Band entry
  // A word is taken unless the request in stage 1 reads its bank. The word
  // then writes column c in stage c, the cycle in which that request reads
  // column c, so the two never meet on one bank.
  logic [1:0]        entry_valid;
  logic [1:0]        entry_mode;
  logic [1:0][2:0]   entry_bank;
  logic [1:0][7:0]   entry_addr;
  logic [1:0][127:0] entry_data;
  logic [1:0]        entry_ready;
  logic [1:0]        entry_taken;
  logic [1:0]        entry_done;

  assign entry_valid = {wr_s_valid, wr_n_valid};
  assign entry_mode = {wr_s_mode, wr_n_mode};
  assign entry_bank = {wr_s_bank, wr_n_bank};
  assign entry_addr = {wr_s_addr, wr_n_addr};
  assign entry_data = {wr_s_data, wr_n_data};

  assign wr_n_ready = entry_ready[0];
  assign wr_s_ready = entry_ready[1];
  assign wr_n_done = entry_done[0];
  assign wr_s_done = entry_done[1];

  // Band buses, registered at each column boundary
  logic [1:0]        bus1_valid;
  logic [1:0]        bus1_mode;
  logic [1:0][2:0]   bus1_bank;
  logic [1:0][7:0]   bus1_addr;
  logic [1:0][127:0] bus1_data;
  logic [1:0]        bus2_valid;
  logic [1:0][1:0]   bus2_bank;
  logic [1:0][7:0]   bus2_addr;
  logic [1:0][127:0] bus2_data;
  logic [3:0]        column0_write;
  logic [3:0]        column1_write;
  logic [3:0]        column2_write;

  for (genvar band = 0; band < 2; band++) begin : gen_band
    logic       busy;
    logic [2:0] done_delay;

    assign busy = entry_mode[band] ? stage_mode_read[1][entry_bank[band][1:0]] : stage1_stat_read[entry_bank[band]];
    assign entry_ready[band] = ~busy;
    assign entry_taken[band] = entry_valid[band] & ~busy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bus1_valid[band] <= 1'b0;
        bus2_valid[band] <= 1'b0;
      end else begin
        bus1_valid[band] <= entry_taken[band] & (entry_mode[band] | entry_bank[band][2]);
        bus2_valid[band] <= bus1_valid[band] & bus1_mode[band];
      end
    end

    always_ff @(posedge clk) begin
      bus1_mode[band] <= entry_mode[band];
      bus1_bank[band] <= entry_bank[band];
      bus1_addr[band] <= entry_addr[band];
      bus1_data[band] <= entry_data[band];
      bus2_bank[band] <= bus1_bank[band][1:0];
      bus2_addr[band] <= bus1_addr[band];
      bus2_data[band] <= bus1_data[band];
    end

    // Done three cycles after the entry, when even column 2 has written
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_delay <= '0;
      end else begin
        done_delay <= {done_delay[1:0], entry_taken[band]};
      end
    end

    assign entry_done[band] = done_delay[2];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_write_enable
    localparam int BAND = bank % 2;

    assign column0_write[bank] = entry_taken[BAND] & ~entry_mode[BAND] & (entry_bank[BAND] == 3'(bank));
    assign column1_write[bank] = bus1_valid[BAND] & ~bus1_mode[BAND] & (bus1_bank[BAND] == 3'(4 + bank));
    assign column2_write[bank] = bus2_valid[BAND] & (bus2_bank[BAND] == 2'(bank));
  end

  // Column 0: statistics banks 0 to 3
  // The four words hold 16 units in bank order, and window unit j is
  // segment unit (rotate + j) modulo 16.
  logic [3:0][FIELD_DW-1:0]   column0_words;
  logic [WIN_UNITS-1:0][31:0] column0_units;
  logic [WIN_UNITS-1:0][31:0] stat_window0;

  field_column u_column0 (
    .clk          (clk),
    .read_enable  (stage1_stat_read[3:0]),
    .read_next    (stage1_stat_next[3:0]),
    .read_addr    (stage_addr[1]),
    .write_enable (column0_write),
    .north_addr   (entry_addr[0]),
    .north_data   (entry_data[0]),
    .south_addr   (entry_addr[1]),
    .south_data   (entry_data[1]),
    .read_data    (column0_words)
  );

  assign column0_units = (WIN_UNITS * 32)'({column0_words, column0_words} >> {stage_stat_rotate[2][3:0], 5'd0});

  always_ff @(posedge clk) begin
    stat_window0 <= column0_units;
  end

  // Column 1: statistics banks 4 to 7
  // It owns window unit j when bit 4 of rd_unit + j is set. Each window unit
  // has its own one-hot select, decoded a cycle early and already cleared
  // where column 0 owns the unit, because a shared rotate would fan out
  // across the whole segment in the merge cycle.
  logic [3:0][FIELD_DW-1:0]   column1_words;
  logic [WIN_UNITS-1:0][15:0] column1_select;
  logic [WIN_UNITS-1:0]       column0_keep;
  logic [WIN_UNITS-1:0][31:0] stat_window1;

  field_column u_column1 (
    .clk          (clk),
    .read_enable  (stage2_stat_read),
    .read_next    (stage2_stat_next),
    .read_addr    (stage_addr[2]),
    .write_enable (column1_write),
    .north_addr   (bus1_addr[0]),
    .north_data   (bus1_data[0]),
    .south_addr   (bus1_addr[1]),
    .south_data   (bus1_data[1]),
    .read_data    (column1_words)
  );

  for (genvar unit = 0; unit < WIN_UNITS; unit++) begin : gen_stat_merge
    logic [4:0]  position;
    logic [31:0] picked;

    assign position = stage_stat_rotate[2] + 5'(unit);

    always_ff @(posedge clk) begin
      column1_select[unit] <= (position >= 5'd16) ? (16'd1 << position[3:0]) : '0;
      column0_keep[unit] <= position < 5'd16;
    end

    always_comb begin
      picked = {32{column0_keep[unit]}} & stat_window0[unit];
      for (int k = 0; k < 16; k++) begin
        picked = picked | ({32{column1_select[unit][k]}} & column1_words[k / 4][32 * (k % 4) +: 32]);
      end
    end

    always_ff @(posedge clk) begin
      stat_window1[unit] <= picked;
    end
  end

  // Column 2: mode banks 0 to 3, 32 units of 16 bits
  logic [3:0][FIELD_DW-1:0]   column2_words;
  logic [WIN_UNITS-1:0][15:0] column2_units;

  field_column u_column2 (
    .clk          (clk),
    .read_enable  (stage_mode_read[3]),
    .read_next    (stage_mode_next[3]),
    .read_addr    (stage_addr[3]),
    .write_enable (column2_write),
    .north_addr   (bus2_addr[0]),
    .north_data   (bus2_data[0]),
    .south_addr   (bus2_addr[1]),
    .south_data   (bus2_data[1]),
    .read_data    (column2_words)
  );

  assign column2_units = (WIN_UNITS * 16)'({column2_words, column2_words} >> {stage_mode_rotate[4], 4'd0});

  for (genvar unit = 0; unit < WIN_UNITS; unit++) begin : gen_window
    always_ff @(posedge clk) begin
      win_data[UNIT_W*unit +: UNIT_W] <= {column2_units[unit], stat_window1[unit]};
    end
  end

endmodule
