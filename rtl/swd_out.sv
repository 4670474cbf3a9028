// Per-lane output queues whose heads form the pair register.
module swd_out #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       beat_valid,
  input  logic [LANES-1:0][3:0]  beat_pvalid,
  input  logic [LANES-1:0][63:0] beat_pairs,
  input  logic [LANES-1:0]       beat_last,
  output logic [LANES-1:0]       room,
  input  logic                   pair_ready,
  output logic [4*LANES-1:0]     pair_valid,
  output logic [64*LANES-1:0]    pair_data,
  output logic [LANES-1:0]       pair_last,
  output logic                   empty,
  output logic [5:0]             pairs_taken
);

  // Number of valid pairs in a beat.
  function automatic logic [2:0] pair_count4(input logic [3:0] valid);
    return {2'b00, valid[0]} + {2'b00, valid[1]} + {2'b00, valid[2]} + {2'b00, valid[3]};
  endfunction

  logic [LANES-1:0]     head_valid;
  logic [LANES-1:0][2:0] head_count;   // valid pairs at the head
  logic [7:0][2:0]      lane_count;
  logic [3:0][3:0]      sum2;
  logic [1:0][4:0]      sum4;
  logic [5:0]           head_pairs;

  // LANE QUEUES
  // Entry: last flag, pair valid bits, pairs
  for (genvar l = 0; l < LANES; l++) begin : g_queue
    logic [68:0]      head;
    logic [1:0][68:0] back;           // entries behind the head
    logic             back_read;      // oldest entry behind the head
    logic             back_write;     // next free entry behind the head
    logic [1:0]       back_count;
    logic [68:0]      beat;
    logic [68:0]      back_head;
    logic             back_any;
    logic [68:0]      fill;
    logic             fill_valid;
    logic [68:0]      hold;
    logic             push;
    logic             pop;
    logic             head_valid_next;
    logic [1:0]       back_count_next;
    logic [2:0]       occupancy_take;
    logic [2:0]       occupancy_hold;
    logic             room_take;
    logic             room_hold;
    logic [2:0]       fill_count;
    logic [2:0]       hold_count;

    assign beat = {beat_last[l] & beat_valid[l], beat_pvalid[l] & {4{beat_valid[l]}}, beat_pairs[l]};
    assign back_head = back[back_read];
    assign back_any = back_count != 2'd0;

    // Next head
    // Only the final 2-to-1 choice depends on pair_ready, which arrives late in the cycle.
    assign fill = back_any ? back_head : beat;
    assign fill_valid = back_any | beat_valid[l];
    assign hold = head_valid[l] ? head : fill;
    assign head_valid_next = pair_ready ? fill_valid : (head_valid[l] | fill_valid);

    // Behind the head
    assign pop = pair_ready & back_any;
    assign push = beat_valid[l] & (back_any | (head_valid[l] & ~pair_ready));
    assign back_count_next = back_count + {1'b0, push} - {1'b0, pop};

    // Room for both values of pair_ready
    assign occupancy_take = {1'b0, back_count} + {2'b00, beat_valid[l]};
    assign occupancy_hold = {1'b0, back_count} + {2'b00, head_valid[l]} + {2'b00, beat_valid[l]};
    assign room_take = (occupancy_take + {2'b00, room[l]}) <= 3'd2;
    assign room_hold = (occupancy_hold + {2'b00, room[l]}) <= 3'd2;

    // The head's pair count is kept beside it, so the pair counter adds registers.
    assign fill_count = pair_count4(fill[67:64]);
    assign hold_count = head_valid[l] ? head_count[l] : fill_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[l] <= 1'b0;
        head[68:64] <= 5'b00000;
        head_count[l] <= 3'd0;
      end else begin
        head_valid[l] <= head_valid_next;
        head[68:64] <= pair_ready ? fill[68:64] : hold[68:64];
        head_count[l] <= pair_ready ? fill_count : hold_count;
      end
    end

    always_ff @(posedge clk) begin
      head[63:0] <= pair_ready ? fill[63:0] : hold[63:0];
    end

    // A beat is written behind the head even when it goes on to the head, so no entry enable waits for pair_ready.
    for (genvar e = 0; e < 2; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (beat_valid[l] && back_write == 1'(e)) begin
          back[e] <= beat;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        back_read <= 1'b0;
        back_write <= 1'b0;
        back_count <= 2'd0;
        room[l] <= 1'b1;
      end else begin
        back_count <= back_count_next;
        if (pop) begin
          back_read <= ~back_read;
        end
        if (push) begin
          back_write <= ~back_write;
        end
        room[l] <= pair_ready ? room_take : room_hold;
      end
    end

    // Pair outputs. The core reset gates pair_last with pair_valid, so that no beat shows in its first cycle.
    assign pair_valid[4*l +: 4] = head[67:64] & {4{rst_n}};
    assign pair_data[64*l +: 64] = head[63:0];
    assign pair_last[l] = head[68] & rst_n;
  end

  // PAIR COUNT
  // Lane counts are added as a tree of pairs, padded to eight lanes.
  for (genvar l = 0; l < 8; l++) begin : g_count
    if (l < LANES) begin : g_used
      assign lane_count[l] = head_count[l];
    end else begin : g_pad
      assign lane_count[l] = 3'd0;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_sum2
    assign sum2[p] = {1'b0, lane_count[2*p]} + {1'b0, lane_count[2*p + 1]};
  end

  assign sum4[0] = {1'b0, sum2[0]} + {1'b0, sum2[1]};
  assign sum4[1] = {1'b0, sum2[2]} + {1'b0, sum2[3]};
  assign head_pairs = {1'b0, sum4[0]} + {1'b0, sum4[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_taken <= 6'd0;
    end else begin
      pairs_taken <= pair_ready ? head_pairs : 6'd0;
    end
  end

  assign empty = ~|head_valid;

endmodule
