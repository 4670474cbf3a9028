// Four-slot activation window shared by every lane.
module swd_window #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_n,
  input  logic                  act_valid,
  input  logic [127:0]          act_data,
  output logic                  act_ready,
  input  logic                  running,
  input  logic [LANES-1:0]      lane_mask,
  input  logic                  retire_allow,
  input  logic [LANES-1:0][3:0] lane_fin,
  output logic [3:0]            present,
  output logic [3:0][127:0]     slot_data,
  output logic [1:0]            head,
  output logic                  retire
);

  logic             gclk;
  logic             gate_en;
  logic             ready_q;      // slot at the write pointer is free
  logic [3:0]       write_slot;   // write pointer, one-hot
  logic [3:0]       open_slot;    // write pointer while its slot is free, one-hot
  logic [3:0]       head_slot;    // head pointer, one-hot
  logic             write;
  logic [LANES-1:0] lane_done;
  logic [3:0]       present_kept;
  logic [3:0]       write_slot_move;
  logic [3:0]       open_stay;
  logic [3:0]       open_move;
  logic [3:0]       present_next;
  logic [3:0]       write_slot_next;
  logic [3:0]       open_slot_next;

  // CLOCK GATE
  // The gate opens on the registered free flag rather than on act_valid, which arrives late from
  // the port and would have to reach the gate a tree depth ahead of the registers.
  assign write = act_valid & ready_q;
  assign gate_en = ready_q | retire | ~rst_n;

  swd_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // RETIRE
  for (genvar l = 0; l < LANES; l++) begin : g_lane_done
    assign lane_done[l] = (|(lane_fin[l] & head_slot)) | ~lane_mask[l];
  end

  assign retire = (|(present & head_slot)) & running & retire_allow & (&lane_done);

  // NEXT SLOT STATE
  // Both outcomes of act_valid are prepared, so the input only picks one.
  assign present_kept = present & ~(head_slot & {4{retire}});
  assign write_slot_move = {write_slot[2:0], write_slot[3]};
  assign open_stay = write_slot & ~present_kept;
  assign open_move = write_slot_move & ~present_kept;
  assign present_next = present_kept | (open_slot & {4{act_valid}});
  assign write_slot_next = write ? write_slot_move : write_slot;
  assign open_slot_next = write ? open_move : open_stay;

  // POINTERS AND FLAGS
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      present <= 4'b0000;
      write_slot <= 4'b0001;
      open_slot <= 4'b0001;
      ready_q <= 1'b1;
      head_slot <= 4'b0001;
      head <= 2'd0;
    end else begin
      present <= present_next;
      write_slot <= write_slot_next;
      open_slot <= open_slot_next;
      ready_q <= |open_slot_next;
      if (retire) begin
        head_slot <= {head_slot[2:0], head_slot[3]};
        head <= head + 2'd1;
      end
    end
  end

  // SLOTS
  // The open slot takes act_data at every edge, valid or not, so act_valid drives no data enable.
  // The slot is free, and only a write sets its present flag.
  for (genvar s = 0; s < 4; s++) begin : g_slot
    always_ff @(posedge gclk) begin
      if (open_slot[s]) begin
        slot_data[s] <= act_data;
      end
    end
  end

  assign act_ready = ready_q & rst_n;

endmodule
