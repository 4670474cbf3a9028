// Fill port with address decode and a short write queue for each bank.
module swd_fill #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                fill_valid,
  input  logic [10:0]         fill_addr,
  input  logic [127:0]        fill_data,
  output logic                fill_ready,
  output logic [5:0]          wr_valid,
  output logic [5:0][7:0]     wr_addr,
  output logic [5:0][127:0]   wr_data,
  input  logic [5:0]          wr_take,
  output logic                empty,
  output logic                error
);

  localparam int NZ_BANKS = (LANES + 1) / 2;
  localparam int BM_BANKS = (LANES + 3) / 4;

  // Banks 0 to 3 hold nonzeros, 4 and 5 hold bitmaps, and 6 and 7 are reserved.
  localparam logic [7:0] PRESENT = {2'b00, 2'((1 << BM_BANKS) - 1), 4'((1 << NZ_BANKS) - 1)};

  // Built lanes by bank and word bits 7:6. A nonzero word's bit 7 and a bitmap word's bits 7:6 pick
  // the lane, so words of lanes that are not built are dropped like beats to a missing bank.
  function automatic logic [31:0] lane_table();
    logic [31:0] table_bits;
    table_bits = '0;
    for (int bank = 0; bank < 6; bank++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (bank < 4) begin
          table_bits[4 * bank + quarter] = 2 * bank + quarter / 2 < LANES;
        end else begin
          table_bits[4 * bank + quarter] = 4 * (bank - 4) + quarter < LANES;
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [31:0] BUILT = lane_table();

  logic         ready_q;
  logic         in_valid_q;
  logic [2:0]   in_bank_q;
  logic [7:0]   in_word_q;
  logic [127:0] in_data_q;
  logic         error_q;
  logic         take_in;
  logic         in_drop;
  logic         in_move;
  logic         in_valid_next;
  logic [2:0]   bank_next;
  logic [1:0]   quarter_next;      // word bits 7:6 of the beat held at the next edge
  logic [7:0]   full;              // both entries of the bank's queue are taken
  logic [7:0]   full_next;

  // INPUT REGISTER
  // The beat is taken with the ungated ready, which keeps rst_n off the enable of the wide data. The
  // valid flag is reset anyway.
  assign take_in = fill_valid & ready_q;
  assign in_drop = ~BUILT[{in_bank_q, in_word_q[7:6]}];
  assign in_move = in_valid_q & (in_drop | ~full[in_bank_q]);
  assign in_valid_next = take_in | (in_valid_q & ~in_move);
  assign bank_next = take_in ? fill_addr[10:8] : in_bank_q;
  assign quarter_next = take_in ? fill_addr[7:6] : in_word_q[7:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      ready_q <= 1'b1;
      error_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid_next;
      ready_q <= ~in_valid_next | ~BUILT[{bank_next, quarter_next}] | ~full_next[bank_next];
      error_q <= in_valid_q & in_drop;
    end
  end

  // The register loads whenever it is free, valid or not, so fill_valid drives no data enable. A held
  // beat always moves out in a cycle in which ready_q is high.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      in_bank_q <= fill_addr[10:8];
      in_word_q <= fill_addr[7:0];
      in_data_q <= fill_data;
    end
  end

  assign fill_ready = ready_q & rst_n;

  // WRITE QUEUES
  assign full[7:6] = 2'b00;
  assign full_next[7:6] = 2'b00;

  for (genvar bank = 0; bank < 6; bank++) begin : g_queue
    if (PRESENT[bank]) begin : g_present
      logic         valid0_q;
      logic         valid1_q;
      logic [7:0]   addr0_q;
      logic [7:0]   addr1_q;
      logic [127:0] data0_q;
      logic [127:0] data1_q;
      logic         push;
      logic         pop;
      logic         shift;
      logic         load0;
      logic         load1;

      assign push = in_valid_q & ~in_drop & (in_bank_q == 3'(bank)) & ~valid1_q;
      assign pop = wr_take[bank];
      assign shift = pop & valid1_q;
      assign load0 = push & (~valid0_q | (pop & ~valid1_q));
      assign load1 = push & valid0_q & ~pop;
      assign full[bank] = valid1_q;
      assign full_next[bank] = ~pop & (valid1_q | (push & valid0_q));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid0_q <= 1'b0;
          valid1_q <= 1'b0;
        end else begin
          valid0_q <= valid1_q | push | (valid0_q & ~pop);
          valid1_q <= full_next[bank];
        end
      end

      always_ff @(posedge clk) begin
        if (shift) begin
          addr0_q <= addr1_q;
          data0_q <= data1_q;
        end else if (load0) begin
          addr0_q <= in_word_q;
          data0_q <= in_data_q;
        end
        if (load1) begin
          addr1_q <= in_word_q;
          data1_q <= in_data_q;
        end
      end

      assign wr_valid[bank] = valid0_q;
      assign wr_addr[bank] = addr0_q;
      assign wr_data[bank] = data0_q;
    end else begin : g_absent
      assign full[bank] = 1'b0;
      assign full_next[bank] = 1'b0;
      assign wr_valid[bank] = 1'b0;
      assign wr_addr[bank] = '0;
      assign wr_data[bank] = '0;
    end
  end

  // STATUS
  assign empty = ~in_valid_q & ~(|wr_valid);
  assign error = error_q;

endmodule
