// Settings and status handshakes between the fabric and core clocks.
module swd_cdc #(
  parameter int LANES = 6
) (
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   start_h,
  input  logic [9:0]             chunks_h,
  input  logic [15:0]            passes_h,
  input  logic [LANES-1:0]       mask_h,
  input  logic [LANES-1:0][11:0] nz_h,
  output logic                   req_pending_h,
  output logic                   ack_seen_h,
  output logic                   core_reset_h,
  output logic                   status_valid_h,
  output logic                   status_busy_h,
  output logic                   status_start_toggle_h,
  output logic                   status_done_toggle_h,
  output logic                   status_fill_error_toggle_h,
  output logic [31:0]            status_pair_count_h,
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   set_req,
  input  logic                   set_ack,
  output logic [9:0]             set_chunks,
  output logic [15:0]            set_passes,
  output logic [LANES-1:0]       set_mask,
  output logic [LANES-1:0][11:0] set_nz,
  input  logic                   busy,
  input  logic                   start_toggle,
  input  logic                   done_toggle,
  input  logic                   fill_error_toggle,
  input  logic [31:0]            pair_count
);

  logic [2:0]             core_reset_hold_q;   // stretched, so that hclk sees the shortest core reset
  logic                   hresetn_sync;
  logic                   settings_reset_h;    // both resets, as seen on the hclk side
  logic                   both_reset;          // both resets, as seen on the clk side, for the status sender
  logic                   req_q;
  logic                   req_delay_q;
  logic                   ack_sync_h;
  logic                   ack_prev_q;
  logic                   start_take;
  logic [9:0]             chunks_shadow_q;
  logic [15:0]            passes_shadow_q;
  logic [LANES-1:0]       mask_shadow_q;
  logic [LANES-1:0][11:0] nz_shadow_q;
  logic                   req_sync;
  logic                   ack_q;
  logic                   ack_fall;
  logic [2:0]             toggle_prev_q;
  logic [2:0]             toggle_q;            // start, done and fill-error toggles as sent
  logic [2:0]             toggle_next;
  logic                   fill_flip;
  logic                   fill_unsent;         // a fill-error flip waits for the next message
  logic [35:0]            message_next;
  logic [35:0]            message_q;
  logic                   status_req_q;
  logic                   status_ack_sync;
  logic                   resend_q;
  logic                   launch;
  logic                   status_req_sync_h;
  logic                   status_ack_q;
  logic                   status_hold;
  logic                   status_take;

  // RESET STATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_hold_q <= 3'b111;
    end else begin
      core_reset_hold_q <= {core_reset_hold_q[1:0], 1'b0};
    end
  end

  // These two synchronizers run through either reset, since each must report the other domain's reset.
  swd_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_reset_hold_q[2]),
    .q     (core_reset_h)
  );

  swd_sync u_hresetn_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (hresetn_sync)
  );

  assign settings_reset_h = ~hresetn & core_reset_h;
  assign both_reset = ~rst_n & ~hresetn_sync;

  // SETTINGS REQUEST
  assign req_pending_h = req_q | ack_sync_h;
  assign start_take = start_h & ~req_pending_h;

  // A request in flight and its settings survive hresetn alone. Only this side decides that both resets are
  // asserted, and the acknowledge follows the request, so the two sides of the handshake cannot part.
  always_ff @(posedge hclk) begin
    if (settings_reset_h) begin
      req_q <= 1'b0;
      req_delay_q <= 1'b0;
      ack_prev_q <= 1'b0;
    end else begin
      if (ack_sync_h) begin
        req_q <= 1'b0;
      end else if (start_take) begin
        req_q <= 1'b1;
      end
      req_delay_q <= req_q;
      ack_prev_q <= ack_sync_h;
    end
  end

  // The shadows have no reset: the core may be capturing them when this side sees both resets, since
  // core_reset_h lags the core reset's end.
  always_ff @(posedge hclk) begin
    if (start_take) begin
      chunks_shadow_q <= chunks_h;
      passes_shadow_q <= passes_h;
      mask_shadow_q <= mask_h;
      nz_shadow_q <= nz_h;
    end
  end

  swd_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (~settings_reset_h),
    .d     (ack_q),
    .q     (ack_sync_h)
  );

  assign ack_seen_h = ack_sync_h & ~ack_prev_q;

  // SETTINGS ACKNOWLEDGE
  // The acknowledge is held here rather than in swd_ctrl, so that a core reset neither loses it nor lets
  // the core take the same request twice. It has no reset: it falls once the request has fallen, which
  // clears a value that it powers up with.
  swd_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_q),
    .q     (req_sync)
  );

  assign ack_fall = ack_q & ~set_ack & ~req_sync;

  always_ff @(posedge clk) begin
    if (set_ack) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  assign set_req = req_sync & ~ack_q;
  assign set_chunks = chunks_shadow_q;
  assign set_passes = passes_shadow_q;
  assign set_mask = mask_shadow_q;
  assign set_nz = nz_shadow_q;

  // STATUS TOGGLES
  // The core's toggles restart at its reset, so the ones sent here follow their flips instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_prev_q <= '0;
    end else begin
      toggle_prev_q <= {start_toggle, done_toggle, fill_error_toggle};
    end
  end

  // Fill errors can come in bursts, so the fill-error toggle sent flips at most once a message: two flips
  // between messages would otherwise cancel and the AHB side would see no error.
  assign fill_flip = toggle_prev_q[0] ^ fill_error_toggle;
  assign fill_unsent = toggle_q[0] ^ message_q[32];
  assign toggle_next[2:1] = toggle_q[2:1] ^ toggle_prev_q[2:1] ^ {start_toggle, done_toggle};
  assign toggle_next[0] = toggle_q[0] ^ (fill_flip & ~fill_unsent);

  always_ff @(posedge clk) begin
    if (both_reset) begin
      toggle_q <= '0;
    end else begin
      toggle_q <= toggle_next;
    end
  end

  // STATUS SENDER
  assign message_next = {busy, toggle_next, pair_count};
  assign launch = ~status_req_q & ~status_ack_sync & rst_n & hresetn_sync & (resend_q | (message_next != message_q));

  always_ff @(posedge clk) begin
    if (both_reset) begin
      status_req_q <= 1'b0;
      resend_q <= 1'b1;
      message_q <= '0;
    end else begin
      if (!hresetn_sync) begin
        status_req_q <= 1'b0;
      end else if (launch) begin
        status_req_q <= 1'b1;
      end else if (status_ack_sync) begin
        status_req_q <= 1'b0;
      end
      if (!rst_n || !hresetn_sync || ack_fall) begin
        resend_q <= 1'b1;
      end else if (launch) begin
        resend_q <= 1'b0;
      end
      if (launch) begin
        message_q <= message_next;
      end
    end
  end

  swd_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (~both_reset),
    .d     (status_ack_q),
    .q     (status_ack_sync)
  );

  // STATUS RECEIVER
  // A message arriving after the settings request has dropped, but before its acknowledge has,
  // waits here. Any message that arrives then was sent after the core took the settings.
  swd_sync u_status_req_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (status_req_q),
    .q     (status_req_sync_h)
  );

  assign status_hold = ack_sync_h & ~req_delay_q;
  assign status_take = status_req_sync_h & ~status_ack_q & ~status_hold;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_ack_q <= 1'b0;
    end else if (status_take) begin
      status_ack_q <= 1'b1;
    end else if (!status_req_sync_h) begin
      status_ack_q <= 1'b0;
    end
  end

  assign status_valid_h = status_take;
  assign status_busy_h = message_q[35];
  assign status_start_toggle_h = message_q[34];
  assign status_done_toggle_h = message_q[33];
  assign status_fill_error_toggle_h = message_q[32];
  assign status_pair_count_h = message_q[31:0];

endmodule
