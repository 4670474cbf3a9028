// AHB-Lite slave with the layer registers, status and interrupt.
module swd_ahb_regs #(
  parameter int LANES = 6
) (
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  // Whole-word access only, so hsize and some address and data bits are unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   hready,
  output logic                   hreadyout,
  output logic [31:0]            hrdata,
  output logic                   hresp,
  output logic                   irq,
  output logic                   start_h,
  output logic [9:0]             chunks_h,
  output logic [15:0]            passes_h,
  output logic [LANES-1:0]       mask_h,
  output logic [LANES-1:0][11:0] nz_h,
  input  logic                   req_pending_h,
  input  logic                   ack_seen_h,
  input  logic                   core_reset_h,
  input  logic                   status_valid_h,
  input  logic                   status_busy_h,
  input  logic                   status_start_toggle_h,
  input  logic                   status_done_toggle_h,
  input  logic                   status_fill_error_toggle_h,
  input  logic [31:0]            status_pair_count_h
);

  localparam logic [3:0] REVISION = 4'd1;

  // Register indices (haddr[11:2])
  localparam logic [9:0] INDEX_CTRL = 10'd0;
  localparam logic [9:0] INDEX_STATUS = 10'd1;
  localparam logic [9:0] INDEX_CHUNKS = 10'd2;
  localparam logic [9:0] INDEX_PASSES = 10'd3;
  localparam logic [9:0] INDEX_MASK = 10'd4;
  localparam logic [9:0] INDEX_PAIR_COUNT = 10'd5;
  localparam logic [9:0] INDEX_CONFIG = 10'd6;
  localparam logic [9:0] INDEX_NZ = 10'd8;

  // Registers
  logic                   irq_en_q;
  logic [9:0]             chunks_q;
  logic [15:0]            passes_q;
  logic [LANES-1:0]       mask_q;
  logic [LANES-1:0][11:0] nz_q;
  logic                   done_q;
  logic                   fill_error_q;
  logic                   core_reset_seen_q;
  logic                   irq_q;

  // Status as last used
  logic                   resync_q;            // the next message used gives the expected start toggle
  logic                   event_resync_q;      // the next message's DONE and fill-error toggles are copied, not compared
  logic                   message_busy_q;
  logic                   message_start_q;
  logic                   message_done_q;
  logic                   message_fill_error_q;
  logic                   expected_start_q;
  logic [31:0]            pair_count_q;

  // Bus state
  logic                   hreadyout_q;
  logic                   hresp_q;
  logic [31:0]            hrdata_q;
  logic                   write_q;        // write data phase that completes in this cycle
  logic                   check_q;        // wait state of a write whose data decides its response
  logic                   select_ctrl_q;
  logic                   select_status_q;
  logic                   select_chunks_q;
  logic                   select_passes_q;
  logic                   select_mask_q;
  logic                   select_nz_q;
  logic [2:0]             select_lane_q;

  // Next state
  logic                   address_take;
  logic [9:0]             index;
  logic                   index_nz;
  logic [2:0]             index_lane;
  logic                   index_setting;
  logic                   index_checked;
  logic                   write_now;
  logic                   value_error;
  logic                   irq_en_next;
  logic [9:0]             chunks_next;
  logic [15:0]            passes_next;
  logic [LANES-1:0]       mask_next;
  logic [LANES-1:0][11:0] nz_next;
  logic                   done_next;
  logic                   fill_error_next;
  logic                   core_reset_seen_next;
  logic                   resync_next;
  logic                   event_resync_next;
  logic                   message_use;
  logic                   message_busy_next;
  logic                   message_start_next;
  logic                   message_done_next;
  logic                   message_fill_error_next;
  logic                   expected_start_next;
  logic [31:0]            pair_count_next;
  logic                   busy_next;
  logic [31:0]            read_value;

  // ADDRESS PHASE
  assign address_take = hsel & htrans[1] & hready;
  assign index = haddr[11:2];
  assign index_nz = (index[9:3] == INDEX_NZ[9:3]) & (32'(index[2:0]) < LANES);
  assign index_lane = index[2:0];
  assign index_setting = (index == INDEX_CHUNKS) | (index == INDEX_PASSES) | (index == INDEX_MASK) | index_nz;
  assign index_checked = (index == INDEX_CHUNKS) | (index == INDEX_PASSES) | index_nz;

  // DATA PHASE CHECKS
  always_comb begin
    value_error = 1'b0;
    if (select_ctrl_q) begin
      value_error = hwdata[0];
    end
    if (select_chunks_q) begin
      value_error = (hwdata[9:0] == 10'd0) | (hwdata[9:0] > 10'd512);
    end
    if (select_passes_q) begin
      value_error = hwdata[15:0] == 16'd0;
    end
    if (select_nz_q) begin
      value_error = hwdata[11:0] > 12'd2048;
    end
  end

  assign write_now = write_q | (check_q & ~value_error);
  // The request survives hresetn in swd_cdc, so a START cut by the reset must not reach it.
  assign start_h = write_now & select_ctrl_q & hwdata[0] & hresetn;

  // REGISTER WRITES
  always_comb begin
    irq_en_next = irq_en_q;
    chunks_next = chunks_q;
    passes_next = passes_q;
    mask_next = mask_q;
    nz_next = nz_q;
    if (write_now & select_ctrl_q) begin
      irq_en_next = hwdata[1];
    end
    if (write_now & select_chunks_q) begin
      chunks_next = hwdata[9:0];
    end
    if (write_now & select_passes_q) begin
      passes_next = hwdata[15:0];
    end
    if (write_now & select_mask_q) begin
      mask_next = hwdata[LANES-1:0];
    end
    if (write_now & select_nz_q) begin
      nz_next[select_lane_q] = hwdata[11:0];
    end
  end

  // STATUS
  // Messages that arrive while a request is pending carry only the pair count and the DONE and fill-error
  // toggles, because their busy bit and start toggle may predate the request. The toggles that the core
  // sends run on through a core reset, so only hresetn resynchronizes them.
  assign message_use = status_valid_h & ~req_pending_h;

  always_comb begin
    message_busy_next = message_busy_q;
    message_start_next = message_start_q;
    message_done_next = message_done_q;
    message_fill_error_next = message_fill_error_q;
    expected_start_next = expected_start_q ^ ack_seen_h;
    pair_count_next = pair_count_q;
    done_next = done_q & ~(write_q & select_status_q & hwdata[1]);
    fill_error_next = fill_error_q & ~(write_q & select_status_q & hwdata[3]);
    core_reset_seen_next = core_reset_h | (core_reset_seen_q & ~(write_q & select_status_q & hwdata[4]));
    resync_next = resync_q;
    event_resync_next = event_resync_q;
    // A DONE toggle that flips while a request is pending belongs to the layer that the request started,
    // since START is taken only while BUSY reads 0, and fill errors do not depend on a request.
    if (status_valid_h) begin
      pair_count_next = status_pair_count_h;
      message_done_next = status_done_toggle_h;
      message_fill_error_next = status_fill_error_toggle_h;
      event_resync_next = 1'b0;
      if (!event_resync_q) begin
        done_next = done_next | (status_done_toggle_h ^ message_done_q);
        fill_error_next = fill_error_next | (status_fill_error_toggle_h ^ message_fill_error_q);
      end
    end
    if (message_use) begin
      message_busy_next = status_busy_h;
      message_start_next = status_start_toggle_h;
      resync_next = 1'b0;
      if (resync_q) begin
        expected_start_next = status_start_toggle_h;
      end
    end
  end

  // START raises the pending request at this edge, so it counts as busy at once. The core reset counts as
  // busy in whichever order it and the core's first message after it cross.
  assign busy_next = req_pending_h | start_h | core_reset_h | resync_next | message_busy_next |
                     (message_start_next ^ expected_start_next);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_en_q <= 1'b0;
      chunks_q <= 10'd1;
      passes_q <= 16'd1;
      mask_q <= '1;
      nz_q <= '0;
      done_q <= 1'b0;
      fill_error_q <= 1'b0;
      core_reset_seen_q <= 1'b0;
      irq_q <= 1'b0;
      resync_q <= 1'b1;
      event_resync_q <= 1'b1;
      message_busy_q <= 1'b0;
      message_start_q <= 1'b0;
      message_done_q <= 1'b0;
      message_fill_error_q <= 1'b0;
      expected_start_q <= 1'b0;
      pair_count_q <= '0;
    end else begin
      irq_en_q <= irq_en_next;
      chunks_q <= chunks_next;
      passes_q <= passes_next;
      mask_q <= mask_next;
      nz_q <= nz_next;
      done_q <= done_next;
      fill_error_q <= fill_error_next;
      core_reset_seen_q <= core_reset_seen_next;
      irq_q <= done_next & irq_en_next;
      resync_q <= resync_next;
      event_resync_q <= event_resync_next;
      message_busy_q <= message_busy_next;
      message_start_q <= message_start_next;
      message_done_q <= message_done_next;
      message_fill_error_q <= message_fill_error_next;
      expected_start_q <= expected_start_next;
      pair_count_q <= pair_count_next;
    end
  end

  // READ DATA
  // Reads see the values after this edge, so a read right behind a write returns the new value.
  always_comb begin
    read_value = '0;
    case (index)
      INDEX_CTRL: begin
        read_value[1] = irq_en_next;
      end
      INDEX_STATUS: begin
        read_value[0] = busy_next;
        read_value[1] = done_next;
        read_value[2] = core_reset_h;
        read_value[3] = fill_error_next;
        read_value[4] = core_reset_seen_next;
      end
      INDEX_CHUNKS: begin
        read_value[9:0] = chunks_next;
      end
      INDEX_PASSES: begin
        read_value[15:0] = passes_next;
      end
      INDEX_MASK: begin
        read_value[LANES-1:0] = mask_next;
      end
      INDEX_PAIR_COUNT: begin
        read_value = pair_count_next;
      end
      INDEX_CONFIG: begin
        read_value[7:0] = {REVISION, 4'(LANES)};
      end
      default: begin
        if (index_nz) begin
          read_value[11:0] = nz_next[index_lane];
        end
      end
    endcase
  end

  // RESPONSE
  // A write whose data decides an error takes one wait state, because hwdata arrives too late in the
  // cycle to drive hreadyout and hresp from registers in the same data phase.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      write_q <= 1'b0;
      check_q <= 1'b0;
      select_ctrl_q <= 1'b0;
      select_status_q <= 1'b0;
      select_chunks_q <= 1'b0;
      select_passes_q <= 1'b0;
      select_mask_q <= 1'b0;
      select_nz_q <= 1'b0;
      select_lane_q <= '0;
    end else if (check_q) begin
      hreadyout_q <= ~value_error;
      hresp_q <= value_error;
      check_q <= 1'b0;
    end else if (!hreadyout_q) begin
      hreadyout_q <= 1'b1;
    end else begin
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      write_q <= 1'b0;
      select_ctrl_q <= 1'b0;
      select_status_q <= 1'b0;
      select_chunks_q <= 1'b0;
      select_passes_q <= 1'b0;
      select_mask_q <= 1'b0;
      select_nz_q <= 1'b0;
      if (address_take && !hwrite) begin
        hrdata_q <= read_value;
      end
      if (address_take && hwrite) begin
        select_ctrl_q <= index == INDEX_CTRL;
        select_status_q <= index == INDEX_STATUS;
        select_chunks_q <= index == INDEX_CHUNKS;
        select_passes_q <= index == INDEX_PASSES;
        select_mask_q <= index == INDEX_MASK;
        select_nz_q <= index_nz;
        select_lane_q <= index_lane;
        if (index_setting && busy_next) begin
          hreadyout_q <= 1'b0;
          hresp_q <= 1'b1;
        end else if ((index_checked && !busy_next) || (index == INDEX_CTRL && (busy_next || core_reset_h))) begin
          hreadyout_q <= 1'b0;
          check_q <= 1'b1;
        end else begin
          write_q <= 1'b1;
        end
      end
    end
  end

  // OUTPUTS
  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;
  assign irq = irq_q;
  assign chunks_h = chunks_q;
  assign passes_h = passes_q;
  assign mask_h = mask_q;
  assign nz_h = nz_q;

endmodule
