module hint_mapper
  import hmp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,

  // block records
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [127:0] rec_data,

  // hint records
  output logic         hint_valid,
  input  logic         hint_ready,
  output logic [255:0] hint_data,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic axi_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_axi_reset (
    .clk       (s_axi_aclk),
    .rst_n_in  (s_axi_aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n)
  );

  // A copy of the core reset for the hint port on the east edge. The core
  // reset's tree starts at the west edge, and hint_valid leaves with only
  // 443 ps after its clock edge, too little to cross the die. Both copies
  // release within an edge of each other, while hint_out holds head_valid
  // low for longer.
  logic hint_rst_n;

  reset_sync u_hint_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (hint_rst_n)
  );

  // Registers
  stage_t     stage;
  core_regs_t core_regs;
  cfg_t       cfg;
  logic [2:0][SCORE_W-1:0] thr_lo;
  logic [2:0][SCORE_W-1:0] thr_hi;
  logic       cmd_commit;
  logic       cmd_clear;
  logic       cmd_node_read;
  logic       core_busy;

  axi_regs u_axi_regs (
    .s_axi_aclk    (s_axi_aclk),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .stage         (stage),
    .cmd_commit    (cmd_commit),
    .cmd_clear     (cmd_clear),
    .cmd_node_read (cmd_node_read),
    .core_rst_n    (core_rst_n),
    .core_busy     (core_busy),
    .core_regs     (core_regs)
  );

  // Core control
  logic        pic_start;
  logic        sop_taken;
  logic        rec_taken;
  logic        hint_taken;
  logic        ctu_taken;
  logic        err_record;
  logic        err_short;
  logic        ingest_idle;
  logic        sched_idle;
  logic        back_idle;
  logic        node_rd_req;
  logic        node_rd_bank;
  logic [6:0]  node_rd_index;
  logic        node_rd_done;
  logic [63:0] node_rd_data;

  assign hint_taken = hint_valid & hint_ready;

  core_ctrl u_core_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .stage         (stage),
    .cmd_commit    (cmd_commit),
    .cmd_clear     (cmd_clear),
    .cmd_node_read (cmd_node_read),
    .core_busy     (core_busy),
    .core_regs     (core_regs),
    .cfg           (cfg),
    .thr_lo        (thr_lo),
    .thr_hi        (thr_hi),
    .pic_start     (pic_start),
    .sop_taken     (sop_taken),
    .rec_taken     (rec_taken),
    .hint_taken    (hint_taken),
    .ctu_taken     (ctu_taken),
    .err_record    (err_record),
    .err_short     (err_short),
    .idle          (ingest_idle & sched_idle & back_idle),
    .node_rd_req   (node_rd_req),
    .node_rd_bank  (node_rd_bank),
    .node_rd_index (node_rd_index),
    .node_rd_done  (node_rd_done),
    .node_rd_data  (node_rd_data)
  );

  // Ingest
  logic        done_valid;
  logic [8:0]  done_row;
  logic [8:0]  done_col;
  logic [9:0]  rel_fy0;
  logic [9:0]  rel_fy0_next;
  logic [8:0]  rel_fx0;
  logic         wr_n_valid;
  logic         wr_n_ready;
  logic         wr_n_mode;
  logic [2:0]   wr_n_bank;
  logic [7:0]   wr_n_addr;
  logic [127:0] wr_n_data;
  logic         wr_n_done;
  logic         wr_s_valid;
  logic         wr_s_ready;
  logic         wr_s_mode;
  logic [2:0]   wr_s_bank;
  logic [7:0]   wr_s_addr;
  logic [127:0] wr_s_data;
  logic         wr_s_done;

  ingest u_ingest (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg          (cfg),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .pic_start    (pic_start),
    .done_valid   (done_valid),
    .done_row     (done_row),
    .done_col     (done_col),
    .ingest_idle  (ingest_idle),
    .rec_taken    (rec_taken),
    .sop_taken    (sop_taken),
    .err_record   (err_record),
    .err_short    (err_short),
    .sched_idle   (sched_idle),
    .rel_fy0      (rel_fy0),
    .rel_fy0_next (rel_fy0_next),
    .rel_fx0      (rel_fx0),
    .wr_n_valid   (wr_n_valid),
    .wr_n_ready   (wr_n_ready),
    .wr_n_mode    (wr_n_mode),
    .wr_n_bank    (wr_n_bank),
    .wr_n_addr    (wr_n_addr),
    .wr_n_data    (wr_n_data),
    .wr_n_done    (wr_n_done),
    .wr_s_valid   (wr_s_valid),
    .wr_s_ready   (wr_s_ready),
    .wr_s_mode    (wr_s_mode),
    .wr_s_bank    (wr_s_bank),
    .wr_s_addr    (wr_s_addr),
    .wr_s_data    (wr_s_data),
    .wr_s_done    (wr_s_done)
  );

  // Field store
  logic              rd_valid;
  logic [4:0]        rd_ring_row;
  logic [8:0]        rd_unit;
  logic              win_valid;
  logic [WIN_W-1:0]  win_data;

  field_store u_field_store (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cfg         (cfg),
    .rd_valid    (rd_valid),
    .rd_ring_row (rd_ring_row),
    .rd_unit     (rd_unit),
    .win_valid   (win_valid),
    .win_data    (win_data),
    .wr_n_valid  (wr_n_valid),
    .wr_n_ready  (wr_n_ready),
    .wr_n_mode   (wr_n_mode),
    .wr_n_bank   (wr_n_bank),
    .wr_n_addr   (wr_n_addr),
    .wr_n_data   (wr_n_data),
    .wr_n_done   (wr_n_done),
    .wr_s_valid  (wr_s_valid),
    .wr_s_ready  (wr_s_ready),
    .wr_s_mode   (wr_s_mode),
    .wr_s_bank   (wr_s_bank),
    .wr_s_addr   (wr_s_addr),
    .wr_s_data   (wr_s_data),
    .wr_s_done   (wr_s_done)
  );

  // Scheduler and lanes
  logic                               lr_valid;
  logic                               lr_ready;
  logic [6:0]                         lr_ctu_col;
  logic [6:0]                         lr_ctu_row;
  logic                               lr_first_ctu;
  logic                               lr_last_ctu;
  logic [2:0]                         lr_leaf_row;
  logic [2:0]                         lr_leaf_col;
  logic [2:0]                         lr_count;
  logic [LANES-1:0][LEAF_SUM_W-1:0]   lr_energy;
  logic [LANES-1:0][LEAF_SUM_W-1:0]   lr_bits;
  logic [LANES-1:0][VOTE_W-1:0]       lr_vi;
  logic [LANES-1:0][VOTE_W-1:0]       lr_vn;
  logic [LANES-1:0][VOTE_W-1:0]       lr_vs;

  regrid_sched u_regrid_sched (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg          (cfg),
    .pic_start    (pic_start),
    .done_valid   (done_valid),
    .done_row     (done_row),
    .done_col     (done_col),
    .sched_idle   (sched_idle),
    .rel_fy0      (rel_fy0),
    .rel_fy0_next (rel_fy0_next),
    .rel_fx0      (rel_fx0),
    .rd_valid     (rd_valid),
    .rd_ring_row  (rd_ring_row),
    .rd_unit      (rd_unit),
    .win_valid    (win_valid),
    .win_data     (win_data),
    .lr_valid     (lr_valid),
    .lr_ready     (lr_ready),
    .lr_ctu_col   (lr_ctu_col),
    .lr_ctu_row   (lr_ctu_row),
    .lr_first_ctu (lr_first_ctu),
    .lr_last_ctu  (lr_last_ctu),
    .lr_leaf_row  (lr_leaf_row),
    .lr_leaf_col  (lr_leaf_col),
    .lr_count     (lr_count),
    .lr_energy    (lr_energy),
    .lr_bits      (lr_bits),
    .lr_vi        (lr_vi),
    .lr_vn        (lr_vn),
    .lr_vs        (lr_vs)
  );

  // Aggregator, walker, prior and hint output
  logic [1:0][20:0]              bank_may;
  logic [1:0][20:0]              bank_must;
  logic [1:0][6:0]               bank_col;
  logic [1:0][6:0]               bank_row;
  logic [1:0]                    bank_first;
  logic [1:0]                    bank_last;
  logic [1:0]                    walk_ready;
  logic [1:0]                    walk_done;
  logic [1:0]                    prior_ready;
  logic [1:0]                    prior_done;
  logic                          prior_rd_valid;
  logic                          prior_rd_bank;
  logic [2:0]                    prior_rd_index;
  logic [1:0][NODE_DW-1:0]       node_rdata;
  logic                          aggregator_idle;

  aggregator u_aggregator (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .thr_lo         (thr_lo),
    .thr_hi         (thr_hi),
    .ctu_taken      (ctu_taken),
    .lr_valid       (lr_valid),
    .lr_ready       (lr_ready),
    .lr_ctu_col     (lr_ctu_col),
    .lr_ctu_row     (lr_ctu_row),
    .lr_first_ctu   (lr_first_ctu),
    .lr_last_ctu    (lr_last_ctu),
    .lr_leaf_row    (lr_leaf_row),
    .lr_leaf_col    (lr_leaf_col),
    .lr_count       (lr_count),
    .lr_energy      (lr_energy),
    .lr_bits        (lr_bits),
    .lr_vi          (lr_vi),
    .lr_vn          (lr_vn),
    .lr_vs          (lr_vs),
    .bank_may       (bank_may),
    .bank_must      (bank_must),
    .bank_col       (bank_col),
    .bank_row       (bank_row),
    .bank_first     (bank_first),
    .bank_last      (bank_last),
    .walk_ready     (walk_ready),
    .walk_done      (walk_done),
    .prior_ready    (prior_ready),
    .prior_done     (prior_done),
    .prior_rd_valid (prior_rd_valid),
    .prior_rd_bank  (prior_rd_bank),
    .prior_rd_index (prior_rd_index),
    .node_rdata     (node_rdata),
    .node_rd_req    (node_rd_req),
    .node_rd_bank   (node_rd_bank),
    .node_rd_index  (node_rd_index),
    .node_rd_done   (node_rd_done),
    .node_rd_data   (node_rd_data),
    .idle           (aggregator_idle)
  );

  logic             walk_valid;
  logic             walk_take;
  logic [6:0]       walk_ctu_col;
  logic [6:0]       walk_ctu_row;
  logic             walk_ctu_first;
  logic             walk_ctu_last;
  logic [15:0][3:0] walk_regions;
  logic             walker_idle;

  walker u_walker (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .walk_ready   (walk_ready),
    .walk_done    (walk_done),
    .bank_may     (bank_may),
    .bank_must    (bank_must),
    .bank_col     (bank_col),
    .bank_row     (bank_row),
    .bank_first   (bank_first),
    .bank_last    (bank_last),
    .result_valid (walk_valid),
    .result_take  (walk_take),
    .ctu_col      (walk_ctu_col),
    .ctu_row      (walk_ctu_row),
    .ctu_first    (walk_ctu_first),
    .ctu_last     (walk_ctu_last),
    .regions      (walk_regions),
    .idle         (walker_idle)
  );

  logic             prior_valid;
  logic             prior_take;
  logic [14:0][7:0] priors;
  logic [15:0]      root_energy;
  logic             prior_idle;

  prior u_prior (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .prior_ready  (prior_ready),
    .prior_done   (prior_done),
    .rd_valid     (prior_rd_valid),
    .rd_bank      (prior_rd_bank),
    .rd_index     (prior_rd_index),
    .node_rdata   (node_rdata),
    .result_valid (prior_valid),
    .result_take  (prior_take),
    .priors       (priors),
    .root_energy  (root_energy),
    .idle         (prior_idle)
  );

  logic hint_idle;

  hint_out u_hint_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (hint_rst_n),
    .scan_en     (scan_en),
    .walk_valid  (walk_valid),
    .walk_take   (walk_take),
    .ctu_col     (walk_ctu_col),
    .ctu_row     (walk_ctu_row),
    .ctu_first   (walk_ctu_first),
    .ctu_last    (walk_ctu_last),
    .regions     (walk_regions),
    .prior_valid (prior_valid),
    .prior_take  (prior_take),
    .priors      (priors),
    .root_energy (root_energy),
    .hint_valid  (hint_valid),
    .hint_ready  (hint_ready),
    .hint_data   (hint_data),
    .idle        (hint_idle)
  );

  assign back_idle = aggregator_idle & walker_idle & prior_idle & hint_idle;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
