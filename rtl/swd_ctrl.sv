// Layer start, settings, retire count, completion and pair counter.
module swd_ctrl #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   set_req,
  output logic                   set_ack,
  input  logic [9:0]             set_chunks,
  input  logic [15:0]            set_passes,
  input  logic [LANES-1:0]       set_mask,
  input  logic [LANES-1:0][11:0] set_nz,
  input  logic                   fill_empty,
  output logic                   start,
  output logic                   running,
  output logic [9:0]             chunks,
  output logic [15:0]            passes,
  output logic [LANES-1:0]       mask,
  output logic [LANES-1:0][11:0] nz,
  input  logic                   retire,
  output logic                   retire_allow,
  input  logic [LANES-1:0]       lane_finished,
  input  logic                   out_empty,
  input  logic [5:0]             pairs_taken,
  input  logic                   fill_error,
  output logic                   busy,
  output logic                   start_toggle,
  output logic                   done_toggle,
  output logic                   fill_error_toggle,
  output logic [31:0]            pair_count
);

  logic                   set_ack_q;
  logic                   start_q;
  logic                   running_q;
  logic                   allow_q;
  logic [9:0]             chunks_q;
  logic [15:0]            passes_q;
  logic [LANES-1:0]       mask_q;
  logic [LANES-1:0][11:0] nz_q;
  logic [9:0]             chunks_left_q;     // chunks of the pass still to free, minus one
  logic [15:0]            passes_left_q;     // passes still to free, minus one
  logic                   start_toggle_q;
  logic                   done_toggle_q;
  logic                   fill_error_toggle_q;
  logic [31:0]            pair_count_q;
  logic                   capture;
  logic                   freed;
  logic                   pass_end;
  logic                   layer_end;
  logic                   complete;

  // START
  assign capture = set_req & ~set_ack_q & ~running_q & fill_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_ack_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      if (capture) begin
        set_ack_q <= 1'b1;
      end else if (!set_req) begin
        set_ack_q <= 1'b0;
      end
      start_q <= capture;
    end
  end

  // SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunks_q <= 10'd1;
      passes_q <= 16'd1;
      mask_q <= '0;
      nz_q <= '0;
    end else if (capture) begin
      chunks_q <= set_chunks;
      passes_q <= set_passes;
      mask_q <= set_mask;
      nz_q <= set_nz;
    end
  end

  // RETIRE COUNT
  // Chunks and passes are counted apart, so no C x P product is formed.
  assign freed = retire & allow_q;
  assign pass_end = chunks_left_q == '0;
  assign layer_end = pass_end & (passes_left_q == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allow_q <= 1'b0;
      chunks_left_q <= '0;
      passes_left_q <= '0;
    end else if (capture) begin
      allow_q <= 1'b1;
      chunks_left_q <= set_chunks - 1'b1;
      passes_left_q <= set_passes - 1'b1;
    end else if (freed) begin
      if (layer_end) begin
        allow_q <= 1'b0;
      end
      if (pass_end) begin
        chunks_left_q <= chunks_q - 1'b1;
        passes_left_q <= passes_left_q - 1'b1;
      end else begin
        chunks_left_q <= chunks_left_q - 1'b1;
      end
    end
  end

  // COMPLETION
  assign complete = running_q & ~allow_q & (&lane_finished) & out_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else if (capture) begin
      running_q <= 1'b1;
    end else if (complete) begin
      running_q <= 1'b0;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_toggle_q <= 1'b0;
      done_toggle_q <= 1'b0;
      fill_error_toggle_q <= 1'b0;
      pair_count_q <= '0;
    end else begin
      start_toggle_q <= start_toggle_q ^ capture;
      done_toggle_q <= done_toggle_q ^ complete;
      fill_error_toggle_q <= fill_error_toggle_q ^ fill_error;
      if (capture) begin
        pair_count_q <= '0;
      end else begin
        pair_count_q <= pair_count_q + 32'(pairs_taken);
      end
    end
  end

  assign set_ack = set_ack_q;
  assign start = start_q;
  assign running = running_q;
  assign chunks = chunks_q;
  assign passes = passes_q;
  assign mask = mask_q;
  assign nz = nz_q;
  assign retire_allow = allow_q;
  assign busy = running_q;
  assign start_toggle = start_toggle_q;
  assign done_toggle = done_toggle_q;
  assign fill_error_toggle = fill_error_toggle_q;
  assign pair_count = pair_count_q;

endmodule
