// Top level of the sparse weight decoder.
module swd_top #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  act_valid,
  output logic                  act_ready,
  input  logic [127:0]          act_data,
  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  logic [10:0]           fill_addr,
  input  logic [127:0]          fill_data,
  output logic [4*LANES-1:0]    pair_valid,
  output logic [64*LANES-1:0]   pair_data,
  output logic [LANES-1:0]      pair_last,
  input  logic                  pair_ready,
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic [31:0]           hrdata,
  output logic                  hresp,
  output logic                  irq,
  input  logic                  scan_en,
  input  logic                  test_mode,
  // Chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]           scan_out
);

  localparam int NZ_BANKS = (LANES + 1) / 2;
  localparam int BM_BANKS = (LANES + 3) / 4;

  // Core reset
  logic                   core_rst_n;

  // Layer control
  logic                   start;
  logic                   running;
  logic [9:0]             chunks;
  logic [15:0]            passes;
  logic [LANES-1:0]       mask;
  logic [LANES-1:0][11:0] nz;
  logic                   retire;
  logic                   retire_allow;
  logic [LANES-1:0]       lane_finished;

  // Window
  logic [LANES-1:0][3:0]  lane_fin;
  logic [3:0]             present;
  logic [3:0][127:0]      slot_data;
  logic [1:0]             head;

  // Bank ports of the lanes
  logic [LANES-1:0]       bm_req;
  logic [LANES-1:0][5:0]  bm_addr;
  logic [LANES-1:0]       bm_gnt;
  logic [LANES-1:0]       bm_rvalid;
  logic [LANES-1:0][127:0] bm_rdata;
  logic [LANES-1:0]       nz_req;
  logic [LANES-1:0][6:0]  nz_addr;
  logic [LANES-1:0]       nz_gnt;
  logic [LANES-1:0]       nz_rvalid;
  logic [LANES-1:0][127:0] nz_rdata;

  // Beats
  logic [LANES-1:0]       beat_valid;
  logic [LANES-1:0][3:0]  beat_pvalid;
  logic [LANES-1:0][63:0] beat_pairs;
  logic [LANES-1:0]       beat_last;
  logic [LANES-1:0]       room;
  logic                   out_empty;
  logic [5:0]             pairs_taken;

  // Fill
  logic [5:0]             wr_valid;
  logic [5:0][7:0]        wr_addr;
  logic [5:0][127:0]      wr_data;
  logic [5:0]             wr_take;
  logic                   fill_empty;
  logic                   fill_error;

  // Crossings
  logic                   set_req;
  logic                   set_ack;
  logic [9:0]             set_chunks;
  logic [15:0]            set_passes;
  logic [LANES-1:0]       set_mask;
  logic [LANES-1:0][11:0] set_nz;
  logic                   busy;
  logic                   start_toggle;
  logic                   done_toggle;
  logic                   fill_error_toggle;
  logic [31:0]            pair_count;
  logic                   start_h;
  logic [9:0]             chunks_h;
  logic [15:0]            passes_h;
  logic [LANES-1:0]       mask_h;
  logic [LANES-1:0][11:0] nz_h;
  logic                   req_pending_h;
  logic                   ack_seen_h;
  logic                   core_reset_h;
  logic                   status_valid_h;
  logic                   status_busy_h;
  logic                   status_start_toggle_h;
  logic                   status_done_toggle_h;
  logic                   status_fill_error_toggle_h;
  logic [31:0]            status_pair_count_h;

  // RESET SYNCHRONIZER
  swd_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // WINDOW
  swd_window #(
    .LANES (LANES)
  ) u_window (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (core_rst_n),
    .act_valid    (act_valid),
    .act_data     (act_data),
    .act_ready    (act_ready),
    .running      (running),
    .lane_mask    (mask),
    .retire_allow (retire_allow),
    .lane_fin     (lane_fin),
    .present      (present),
    .slot_data    (slot_data),
    .head         (head),
    .retire       (retire)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    swd_lane u_lane (
      .clk         (clk),
      .scan_en     (scan_en),
      .rst_n       (core_rst_n),
      .start       (start),
      .enabled     (mask[lane]),
      .chunks      (chunks),
      .passes      (passes),
      .nz_count    (nz[lane]),
      .finished    (lane_finished[lane]),
      .head        (head),
      .present     (present),
      .slot_data   (slot_data),
      .retire      (retire),
      .fin         (lane_fin[lane]),
      .bm_req      (bm_req[lane]),
      .bm_addr     (bm_addr[lane]),
      .bm_gnt      (bm_gnt[lane]),
      .bm_rvalid   (bm_rvalid[lane]),
      .bm_rdata    (bm_rdata[lane]),
      .nz_req      (nz_req[lane]),
      .nz_addr     (nz_addr[lane]),
      .nz_gnt      (nz_gnt[lane]),
      .nz_rvalid   (nz_rvalid[lane]),
      .nz_rdata    (nz_rdata[lane]),
      .beat_valid  (beat_valid[lane]),
      .beat_pvalid (beat_pvalid[lane]),
      .beat_pairs  (beat_pairs[lane]),
      .beat_last   (beat_last[lane]),
      .room        (room[lane])
    );
  end

  // NONZERO BANKS
  for (genvar bank = 0; bank < NZ_BANKS; bank++) begin : g_nz
    logic [1:0]      req;
    logic [1:0][6:0] addr;
    logic [1:0]      gnt;
    logic [1:0]      rvalid;
    logic [127:0]    rdata;

    for (genvar port = 0; port < 2; port++) begin : g_port
      if (2 * bank + port < LANES) begin : g_used
        assign req[port] = nz_req[2*bank+port];
        assign addr[port] = nz_addr[2*bank+port];
        assign nz_gnt[2*bank+port] = gnt[port];
        assign nz_rvalid[2*bank+port] = rvalid[port];
        assign nz_rdata[2*bank+port] = rdata;
      end else begin : g_unused
        assign req[port] = 1'b0;
        assign addr[port] = '0;
      end
    end

    swd_bank #(
      .PORTS (2)
    ) u_bank (
      .clk      (clk),
      .scan_en  (scan_en),
      .rst_n    (core_rst_n),
      .req      (req),
      .addr     (addr),
      .gnt      (gnt),
      .rvalid   (rvalid),
      .rdata    (rdata),
      .wr_valid (wr_valid[bank]),
      .wr_addr  (wr_addr[bank]),
      .wr_data  (wr_data[bank]),
      .wr_take  (wr_take[bank])
    );
  end

  for (genvar bank = NZ_BANKS; bank < 4; bank++) begin : g_nz_absent
    assign wr_take[bank] = 1'b0;
  end

  // BITMAP BANKS
  for (genvar bank = 0; bank < BM_BANKS; bank++) begin : g_bm
    logic [3:0]      req;
    logic [3:0][5:0] addr;
    logic [3:0]      gnt;
    logic [3:0]      rvalid;
    logic [127:0]    rdata;

    for (genvar port = 0; port < 4; port++) begin : g_port
      if (4 * bank + port < LANES) begin : g_used
        assign req[port] = bm_req[4*bank+port];
        assign addr[port] = bm_addr[4*bank+port];
        assign bm_gnt[4*bank+port] = gnt[port];
        assign bm_rvalid[4*bank+port] = rvalid[port];
        assign bm_rdata[4*bank+port] = rdata;
      end else begin : g_unused
        assign req[port] = 1'b0;
        assign addr[port] = '0;
      end
    end

    swd_bank #(
      .PORTS (4)
    ) u_bank (
      .clk      (clk),
      .scan_en  (scan_en),
      .rst_n    (core_rst_n),
      .req      (req),
      .addr     (addr),
      .gnt      (gnt),
      .rvalid   (rvalid),
      .rdata    (rdata),
      .wr_valid (wr_valid[4+bank]),
      .wr_addr  (wr_addr[4+bank]),
      .wr_data  (wr_data[4+bank]),
      .wr_take  (wr_take[4+bank])
    );
  end

  for (genvar bank = BM_BANKS; bank < 2; bank++) begin : g_bm_absent
    assign wr_take[4+bank] = 1'b0;
  end

  // FILL
  swd_fill #(
    .LANES (LANES)
  ) u_fill (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .fill_valid (fill_valid),
    .fill_addr  (fill_addr),
    .fill_data  (fill_data),
    .fill_ready (fill_ready),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_take    (wr_take),
    .empty      (fill_empty),
    .error      (fill_error)
  );

  // OUTPUT QUEUES
  swd_out #(
    .LANES (LANES)
  ) u_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .beat_valid  (beat_valid),
    .beat_pvalid (beat_pvalid),
    .beat_pairs  (beat_pairs),
    .beat_last   (beat_last),
    .room        (room),
    .pair_ready  (pair_ready),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data),
    .pair_last   (pair_last),
    .empty       (out_empty),
    .pairs_taken (pairs_taken)
  );

  // LAYER CONTROL
  swd_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .set_req           (set_req),
    .set_ack           (set_ack),
    .set_chunks        (set_chunks),
    .set_passes        (set_passes),
    .set_mask          (set_mask),
    .set_nz            (set_nz),
    .fill_empty        (fill_empty),
    .start             (start),
    .running           (running),
    .chunks            (chunks),
    .passes            (passes),
    .mask              (mask),
    .nz                (nz),
    .retire            (retire),
    .retire_allow      (retire_allow),
    .lane_finished     (lane_finished),
    .out_empty         (out_empty),
    .pairs_taken       (pairs_taken),
    .fill_error        (fill_error),
    .busy              (busy),
    .start_toggle      (start_toggle),
    .done_toggle       (done_toggle),
    .fill_error_toggle (fill_error_toggle),
    .pair_count        (pair_count)
  );

  // CLOCK CROSSINGS
  swd_cdc #(
    .LANES (LANES)
  ) u_cdc (
    .hclk                       (hclk),
    .hresetn                    (hresetn),
    .start_h                    (start_h),
    .chunks_h                   (chunks_h),
    .passes_h                   (passes_h),
    .mask_h                     (mask_h),
    .nz_h                       (nz_h),
    .req_pending_h              (req_pending_h),
    .ack_seen_h                 (ack_seen_h),
    .core_reset_h               (core_reset_h),
    .status_valid_h             (status_valid_h),
    .status_busy_h              (status_busy_h),
    .status_start_toggle_h      (status_start_toggle_h),
    .status_done_toggle_h       (status_done_toggle_h),
    .status_fill_error_toggle_h (status_fill_error_toggle_h),
    .status_pair_count_h        (status_pair_count_h),
    .clk                        (clk),
    .rst_n                      (core_rst_n),
    .set_req                    (set_req),
    .set_ack                    (set_ack),
    .set_chunks                 (set_chunks),
    .set_passes                 (set_passes),
    .set_mask                   (set_mask),
    .set_nz                     (set_nz),
    .busy                       (busy),
    .start_toggle               (start_toggle),
    .done_toggle                (done_toggle),
    .fill_error_toggle          (fill_error_toggle),
    .pair_count                 (pair_count)
  );

  // AHB SLAVE
  swd_ahb_regs #(
    .LANES (LANES)
  ) u_ahb (
    .hclk                       (hclk),
    .hresetn                    (hresetn),
    .hsel                       (hsel),
    .haddr                      (haddr),
    .htrans                     (htrans),
    .hwrite                     (hwrite),
    .hsize                      (hsize),
    .hwdata                     (hwdata),
    .hready                     (hready),
    .hreadyout                  (hreadyout),
    .hrdata                     (hrdata),
    .hresp                      (hresp),
    .irq                        (irq),
    .start_h                    (start_h),
    .chunks_h                   (chunks_h),
    .passes_h                   (passes_h),
    .mask_h                     (mask_h),
    .nz_h                       (nz_h),
    .req_pending_h              (req_pending_h),
    .ack_seen_h                 (ack_seen_h),
    .core_reset_h               (core_reset_h),
    .status_valid_h             (status_valid_h),
    .status_busy_h              (status_busy_h),
    .status_start_toggle_h      (status_start_toggle_h),
    .status_done_toggle_h       (status_done_toggle_h),
    .status_fill_error_toggle_h (status_fill_error_toggle_h),
    .status_pair_count_h        (status_pair_count_h)
  );

  // SCAN
  assign scan_out = '0;

endmodule
