module swd_tb;

  localparam int LANES = 6;
  localparam int MAP_LANES = 8;                  // lanes that the register and fill maps have room for
  localparam logic [7:0] BUILT_MASK = 8'((1 << LANES) - 1);
  localparam int MAX_LAYERS = 64;
  localparam int MAX_ACTS = 32768;
  localparam int MAX_FILLS = 16384;
  localparam int MAX_BEATS = 65536;
  localparam int SCRATCH = 64;                   // fill beats at the end of the array that tests write

  // LAYER RECORD
  // C, P, mask, N of each lane, then the first chunk, first fill beat, fill beats, first beat and beats
  localparam int MASK_FIELD = 2;
  localparam int NZ_FIELD = 3;
  localparam int FIRST_CHUNK = NZ_FIELD + LANES;
  localparam int FIRST_FILL = FIRST_CHUNK + 1;
  localparam int FILL_BEATS = FIRST_CHUNK + 2;
  localparam int FIRST_BEAT = FIRST_CHUNK + 3;
  localparam int LAYER_BEATS = FIRST_CHUNK + 4;
  localparam int LAYER_WORDS = FIRST_CHUNK + 5;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CHUNKS = 12'h008;
  localparam logic [11:0] PASSES = 12'h00C;
  localparam logic [11:0] LANE_MASK = 12'h010;
  localparam logic [11:0] PAIR_COUNT = 12'h014;
  localparam logic [11:0] CONFIG = 12'h018;
  localparam logic [11:0] NZ_COUNT = 12'h020;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int CORE_RESET = 2;
  localparam int FILL_ERROR = 3;
  localparam int CORE_RESET_SEEN = 4;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // PORTS
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b1;
  logic                 act_valid = 1'b0;
  logic                 act_ready;
  logic [127:0]         act_data = '0;
  logic                 fill_valid = 1'b0;
  logic                 fill_ready;
  logic [10:0]          fill_addr = '0;
  logic [127:0]         fill_data = '0;
  logic [4*LANES-1:0]   pair_valid;
  logic [64*LANES-1:0]  pair_data;
  logic [LANES-1:0]     pair_last;
  logic                 pair_ready = 1'b1;
  logic                 hclk = 1'b0;
  logic                 hresetn = 1'b0;
  logic                 hsel = 1'b0;
  logic [11:0]          haddr = '0;
  logic [1:0]           htrans = 2'b00;
  logic                 hwrite = 1'b0;
  logic [2:0]           hsize = 3'b010;
  logic [31:0]          hwdata = '0;
  logic                 hready;
  logic                 hreadyout;
  logic [31:0]          hrdata;
  logic                 hresp;
  logic                 irq;
  logic                 scan_en = 1'b0;
  logic                 test_mode = 1'b0;
  logic [16:0]          scan_in = '0;
  logic [16:0]          scan_out;

  assign hready = hreadyout;

  swd_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .act_valid  (act_valid),
    .act_ready  (act_ready),
    .act_data   (act_data),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_addr  (fill_addr),
    .fill_data  (fill_data),
    .pair_valid (pair_valid),
    .pair_data  (pair_data),
    .pair_last  (pair_last),
    .pair_ready (pair_ready),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // The clk half period is rounded to an even number of picoseconds and hclk starts at an odd one, so no edge of
  // one clock ever meets an edge of the other and the bench's processes on the two clocks never race.
  real period_ns = 0.9434;
  real half_period = 0.472;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = 2.0 * $rtoi(period_ns * 250.0 + 0.5) / 1000.0;
    forever #(half_period) clk = ~clk;
  end

  localparam real HCLK_PERIOD = 2.5;

  initial begin : fabric_clock
    #0.371;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // CASE
  logic [31:0]  summary [16];
  logic [31:0]  layers [LAYER_WORDS*MAX_LAYERS];
  logic [127:0] acts [MAX_ACTS];
  logic [139:0] fills [MAX_FILLS];
  logic [95:0]  beats [MAX_BEATS];
  int           layer_total = 0;
  int           act_total = 0;
  int           fill_total = 0;
  int           beat_total = 0;
  int           measured_layer = -1;
  string        test_name = "";
  string        case_name = "";
  int           seed = 1;
  longint       watchdog_cycles = 50000;

  // FAILURES
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", swd_sram_log_pkg::cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL stopped after %0d failures", errors);
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", errors);
    $finish;
  endtask

  // RANDOM
  logic [31:0] random_state = 32'h1;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // ACTIVATION DRIVER STATE
  int     act_index = 0;                // next chunk of the stream
  int     act_limit = 0;                // chunks below this index may be offered
  bit     act_pending = 1'b0;           // a chunk is offered and not yet taken
  bit     act_random = 1'b0;
  int     act_gap = 0;
  longint accept_edge [MAX_ACTS];

  // FILL DRIVER STATE
  int           fill_index = 0;
  int           fill_limit = 0;
  int           fill_repeat_first = -1; // resend from here after the limit, while set
  bit           fill_pending = 1'b0;
  longint       fill_accepted = 0;
  int           reserved_accepted = 0;
  int           reserved_since_clear = 0;
  longint       fill_first_edge = -1;
  logic [127:0] bitmap_shadow [LANES][64];

  // FILL MODEL STATE
  typedef struct {
    int     index;
    int     bank;
    int     word;
    longint taken;
  } fill_beat_t;

  fill_beat_t fill_taken [$];                   // beats taken at edges the model has not reached
  fill_beat_t model_input;
  bit         model_input_valid = 1'b0;
  fill_beat_t model_queue [6][2];               // each bank's queue, oldest first
  int         model_count [6] = '{default: 0};
  bit         model_ready [2] = '{default: 1'b0};  // fill_ready seen after the last two edges
  longint     model_lost = 0;
  longint     model_written = 0;
  longint     model_full_edges = 0;             // edges after which a beat waited on a full queue

  // PAIR READY STATE
  int ready_mode = READY_HIGH;
  int stall_left = 0;
  int run_left = 0;
  int low_run = 0;
  int stall_histogram [4];              // low runs of 1, 2, 3 and 8 or more edges during a layer

  // CORE RESET STATE
  // Edges are numbered as swd_sram_log_pkg::cycle counts them. rst_n never changes on a clk edge in this bench.
  longint  reset_fall_edge = -1;         // first clk edge after rst_n fell
  longint  reset_rise_edge = -1;         // first clk edge after rst_n rose
  bit      reset_bypassed = 1'b0;        // test_mode was set when rst_n last changed
  realtime clk_rise_time = 0.0;
  realtime test_mode_time = 0.0;
  bit      act_idle_ready = 1'b0;        // act_ready high with no chunk offered at the coming edge
  bit      fill_idle_ready = 1'b0;

  // BUSY AROUND RESETS
  bit      busy_held = 1'b0;             // the AHB side has seen the core reset and not yet its status
  realtime busy_held_until = 0.0;        // last sample that must still show BUSY after the release
  bit      busy_to_done = 1'b0;          // a START is pending or its layer runs

  // MONITOR STATE
  // Arrays of queues have MAP_LANES entries, since Verilator 5.046 loses the pushes to an element of such an array
  // when its size is not a power of two.
  logic [95:0] expected [MAP_LANES][$];
  int          expected_chunk [MAP_LANES][$];
  int          armed_layer = -1;
  longint      layer_first_pair = -1;              // edges that took the layer's first and last pairs
  longint      layer_last_pair = -1;
  longint      accepted_at_first_pair = 0;         // fill beats taken and written by those edges
  longint      accepted_at_last_pair = 0;
  longint      written_at_first_pair = 0;
  longint      written_at_last_pair = 0;
  int          remaining_beats = 0;
  longint      layer_pairs_expected = 0;
  longint      layer_pairs_taken = 0;
  int          beats_taken [LANES];
  longint      last_taken_edge [LANES];
  int          last_chunk [LANES];
  longint      first_pair_edge [LANES];
  int          first_pair_chunk [LANES];
  bit          unexpected_reported [LANES];
  bit          hold_valid [LANES];
  logic [3:0]  hold_pvalid [LANES];
  logic [63:0] hold_data [LANES];
  logic        hold_last [LANES];

  // FIGURES
  longint measure_first = -1;
  longint measure_last = -1;
  longint measure_pairs = 0;
  bit     measure_clean = 1'b1;
  bit     measure_enabled = 1'b0;
  longint fill_accepted_at_last_beat = 0;
  bit     latency_on = 1'b0;
  int     latency_first_chunk = 0;
  int     latency_end_chunk = 0;
  int     act_latency_worst = -1;
  int     act_latency_samples = 0;
  int     nz_latency_worst = -1;

  // UNCHECKED LAYER
  bit     unchecked = 1'b0;                      // beats are taken without being compared

  // STEADY LAYERS
  bit     steady_allowed = 1'b0;
  bit     steady_on = 1'b0;

  // SRAM READS
  swd_sram_log_pkg::access_t layer_reads [$];     // reads of the last layer checked
  bit     bank_pairs_known = 1'b0;
  int     bank_srams [6][2];                     // NZ0 to NZ3, BM0 and BM1

  // CORE_RESET_SEEN
  bit     reset_seen_clear = 1'b0;               // written 1 with no reset of either domain since

  // CASE ACCESS
  function automatic int layer_field(int layer, int field);
    return int'(layers[LAYER_WORDS*layer+field]);
  endfunction

  function automatic int layer_chunks(int layer);
    return layer_field(layer, 0) * layer_field(layer, 1);
  endfunction

  function automatic int layer_end_chunk(int layer);
    return layer_field(layer, FIRST_CHUNK) + layer_chunks(layer);
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (summary[i]) summary[i] = '0;
    if (!file_exists({folder, "summary.memh"}) || !file_exists({folder, "layers.memh"}) ||
        !file_exists({folder, "acts.memh"}) || !file_exists({folder, "fills.memh"}) ||
        !file_exists({folder, "beats.memh"})) begin
      fail({"case files missing in ", folder});
      return;
    end
    $readmemh({folder, "summary.memh"}, summary);
    layer_total = int'(summary[0]);
    act_total = int'(summary[1]);
    fill_total = int'(summary[2]);
    beat_total = int'(summary[3]);
    measured_layer = int'(summary[5]);
    if (summary[7] != 32'(LANES)) begin
      fail($sformatf("case %s was written for %0d lanes, the bench has %0d", name, summary[7], LANES));
      return;
    end
    if (layer_total < 1 || layer_total > MAX_LAYERS || act_total > MAX_ACTS || fill_total > MAX_FILLS - SCRATCH ||
        beat_total > MAX_BEATS) begin
      fail($sformatf("case %s does not fit the bench (%0d layers, %0d chunks, %0d fill beats, %0d beats)",
                     name, layer_total, act_total, fill_total, beat_total));
      return;
    end
    $readmemh({folder, "layers.memh"}, layers);
    $readmemh({folder, "acts.memh"}, acts);
    $readmemh({folder, "fills.memh"}, fills);
    $readmemh({folder, "beats.memh"}, beats);
    $display("case %s: %0d layers, %0d chunks, %0d fill beats, %0d beats, measured layer %0d", name, layer_total,
             act_total, fill_total, beat_total, measured_layer);
    for (int k = 0; k < layer_total; k++) begin
      if (k > 0 && layer_field(k, FIRST_CHUNK) != layer_end_chunk(k - 1))
        fail($sformatf("case %s: layer %0d does not start where layer %0d's chunks end", name, k, k - 1));
      $display("  layer %0d: C %0d, P %0d, mask %02h, chunks %0d from %0d, fill %0d from %0d, beats %0d from %0d",
               k, layer_field(k, 0), layer_field(k, 1), layer_field(k, MASK_FIELD), layer_chunks(k),
               layer_field(k, FIRST_CHUNK), layer_field(k, FILL_BEATS), layer_field(k, FIRST_FILL),
               layer_field(k, LAYER_BEATS), layer_field(k, FIRST_BEAT));
    end
  endfunction

  // FILL SHADOW
  // The bench keeps the bitmap words it has written, to know which chunk each expected beat belongs to.
  function automatic void note_fill(logic [139:0] beat);
    int bank;
    int word;
    bank = int'(beat[138:136]);
    word = int'(beat[135:128]);
    if (!word_built(bank, word)) begin
      reserved_accepted++;
      reserved_since_clear++;
    end
    else if (bank == 4 || bank == 5)
      bitmap_shadow[4*(bank-4) + word/64][word%64] = beat[127:0];
  endfunction

  // PAIR READY DRIVER
  function automatic void drive_pair_ready();
    if (ready_mode == READY_HIGH)
      pair_ready = 1'b1;
    else if (ready_mode == READY_LOW)
      pair_ready = 1'b0;
    else begin
      if (stall_left == 0 && run_left == 0) begin
        case (random_below(8))
          0, 1: stall_left = 1;
          2: stall_left = 2;
          3: stall_left = 3;
          4: stall_left = 8 + random_below(40);
          default: stall_left = 0;
        endcase
        run_left = 1 + random_below(6);
      end
      if (stall_left > 0) begin
        pair_ready = 1'b0;
        stall_left--;
      end
      else begin
        pair_ready = 1'b1;
        run_left--;
      end
    end

    if (!pair_ready)
      steady_on = 1'b0;
    if (!pair_ready && armed_layer >= 0)
      low_run++;
    else if (low_run > 0) begin
      if (low_run <= 3)
        stall_histogram[low_run - 1]++;
      else if (low_run >= 8)
        stall_histogram[3]++;
      low_run = 0;
    end
  endfunction

  // ACTIVATION DRIVER
  // Drives at the falling edge for the coming rising edge, whose handshake is already decided here because
  // act_ready only changes at a rising edge, or with rst_n under test_mode, which the bench never changes in this
  // half cycle.
  function automatic void drive_activations();
    if (!act_pending) begin
      if (act_gap > 0)
        act_gap--;
      else if (act_index < act_limit && act_index < MAX_ACTS)
        act_pending = 1'b1;
    end
    act_valid = act_pending;
    act_data = acts[act_index % MAX_ACTS];
    if (act_pending && act_ready) begin
      accept_edge[act_index] = swd_sram_log_pkg::cycle;
      act_index++;
      act_pending = 1'b0;
      if (act_random && random_below(3) == 0)
        act_gap = 1 + random_below(3);
    end
  endfunction

  // FILL DRIVER
  function automatic void drive_fill();
    if (!fill_pending) begin
      if (fill_index >= fill_limit && fill_repeat_first >= 0)
        fill_index = fill_repeat_first;
      if (fill_index < fill_limit)
        fill_pending = 1'b1;
    end
    fill_valid = fill_pending;
    fill_addr = fills[fill_index % MAX_FILLS][138:128];
    fill_data = fills[fill_index % MAX_FILLS][127:0];
    if (fill_pending && fill_ready) begin
      note_fill(fills[fill_index % MAX_FILLS]);
      model_take(fill_index % MAX_FILLS);
      if (fill_first_edge < 0)
        fill_first_edge = swd_sram_log_pkg::cycle;
      fill_index++;
      fill_accepted++;
      fill_pending = 1'b0;
    end
  endfunction

  // FILL MODEL
  // The model follows each beat through the input register and its bank's two-entry queue to the SRAM write,
  // which comes one edge after the queue lets the beat go. An edge is stepped once the write log of the next
  // edge is in, and fill_ready after it must then be what the specification's Fill section gives.
  function automatic bit bank_present(int bank);
    if (bank < 4)
      return bank < (LANES + 1) / 2;
    else if (bank < 6)
      return bank - 4 < (LANES + 3) / 4;
    return 1'b0;
  endfunction

  // A beat is written only when the lane that owns its word is built. At six lanes that leaves out NZ3 and BM1
  // words 128 to 255 as well as banks 6 and 7.
  function automatic int word_lane(int bank, int word);
    if (bank < 4)
      return 2 * bank + word / 128;
    else if (bank < 6)
      return 4 * (bank - 4) + word / 64;
    return -1;
  endfunction

  function automatic bit word_built(int bank, int word);
    return word_lane(bank, word) >= 0 && word_lane(bank, word) < LANES;
  endfunction

  function automatic string fill_text(fill_beat_t beat);
    return $sformatf("fill beat %0d (bank %0d word %02h, taken at edge %0d)", beat.index, beat.bank, beat.word,
                     beat.taken);
  endfunction

  function automatic void model_take(int index);
    fill_beat_t beat;
    beat.index = index;
    beat.bank = int'(fills[index][138:136]);
    beat.word = int'(fills[index][135:128]);
    beat.taken = swd_sram_log_pkg::cycle;
    fill_taken.push_back(beat);
  endfunction

  function automatic int model_held();
    int held;
    held = model_input_valid + fill_taken.size();
    foreach (model_count[b])
      held += model_count[b];
    return held;
  endfunction

  // Beats taken at later edges stay, since the port decides each handshake half a cycle ahead.
  function automatic void model_clear(longint step, string why);
    int lost;
    lost = model_input_valid;
    foreach (model_count[b]) begin
      lost += model_count[b];
      model_count[b] = 0;
    end
    while (fill_taken.size() > 0 && fill_taken[0].taken <= step) begin
      void'(fill_taken.pop_front());
      lost++;
    end
    model_input_valid = 1'b0;
    model_lost += longint'(lost);
    if (lost > 0)
      $display("%s: %0d fill beats taken and not written are lost", why, lost);
  endfunction

  // Edges at which the core reset may be active: from the second edge after rst_n fell to the fourth after it rose.
  function automatic bit edge_in_core_reset(longint step);
    if (reset_rise_edge < 0)
      return 1'b1;
    if (step < reset_fall_edge + 1)
      return 1'b0;
    return !rst_n || step <= reset_rise_edge + 3;
  endfunction

  function automatic void model_step();
    longint                    step;
    int                        writes [6];
    int                        address [6];
    int                        kind;
    int                        bank;
    int                        size [6];
    bit                        moved;
    bit                        expected;
    swd_sram_log_pkg::access_t entry;

    step = swd_sram_log_pkg::cycle - 2;
    foreach (writes[b]) begin
      writes[b] = 0;
      address[b] = -1;
    end
    while (swd_sram_log_pkg::writes.size() > 0) begin
      entry = swd_sram_log_pkg::writes.pop_front();
      kind = swd_sram_log_pkg::kinds[entry.sram];
      bank = swd_sram_log_pkg::banks[entry.sram] + (kind == 1 ? 4 : 0);
      if (kind < 0 || bank < 0 || bank > 5 || entry.cycle != step + 1) begin
        fail($sformatf("SRAM %s write at edge %0d does not fit the model (stepping edge %0d)",
                       swd_sram_log_pkg::names[entry.sram], entry.cycle, step));
        continue;
      end
      if (writes[bank] > 0 && address[bank] != entry.address)
        fail($sformatf("bank %0d's two SRAMs wrote words %02h and %02h at edge %0d", bank, address[bank],
                       entry.address, entry.cycle));
      writes[bank]++;
      address[bank] = entry.address;
    end
    if (step < 0)
      return;

    // A write at an edge is the pop of the edge before
    foreach (writes[b]) begin
      size[b] = model_count[b];
      if (writes[b] == 0)
        continue;

      // Until the first core reset has taken effect the registers hold their power-up values, so the SRAMs may be
      // written at random; their contents are undefined until filled
      if (reset_rise_edge < 0 && (reset_fall_edge < 0 || step <= reset_fall_edge + 2))
        continue;
      if (writes[b] != 2)
        fail($sformatf("bank %0d: %0d SRAM writes at edge %0d, expected one in each SRAM of the pair", b, writes[b],
                       step + 1));
      if (edge_in_core_reset(step) && step > reset_fall_edge + 2)
        fail($sformatf("bank %0d wrote word %02h at edge %0d, in core reset", b, address[b], step + 1));
      else if (size[b] == 0)
        fail($sformatf("bank %0d wrote word %02h at edge %0d with no fill beat waiting", b, address[b], step + 1));
      else if (model_queue[b][0].word != address[b])
        fail($sformatf("bank %0d wrote word %02h at edge %0d, but the next beat is %s", b, address[b], step + 1,
                       fill_text(model_queue[b][0])));
      else begin
        model_queue[b][0] = model_queue[b][1];
        model_count[b]--;
        model_written++;
      end
    end

    // Input register to queue, with room counted before the edge
    moved = 1'b0;
    if (model_input_valid) begin
      if (!word_built(model_input.bank, model_input.word))
        moved = 1'b1;
      else if (size[model_input.bank] < 2) begin
        model_queue[model_input.bank][model_count[model_input.bank]] = model_input;
        model_count[model_input.bank]++;
        moved = 1'b1;
      end
    end
    if (moved)
      model_input_valid = 1'b0;
    if (fill_taken.size() > 0 && fill_taken[0].taken == step) begin
      if (model_input_valid)
        fail($sformatf("%s taken at edge %0d while %s still waits in the input register",
                       fill_text(fill_taken[0]), step, fill_text(model_input)));
      model_input = fill_taken.pop_front();
      model_input_valid = 1'b1;
    end
    else if (fill_taken.size() > 0 && fill_taken[0].taken < step)
      fail($sformatf("%s was skipped by the fill model", fill_text(fill_taken[0])));

    expected = !model_input_valid || !word_built(model_input.bank, model_input.word) ||
               model_count[model_input.bank] < 2;
    if (!expected)
      model_full_edges++;
    if (edge_in_core_reset(step) || test_mode)
      ;
    else if (model_ready[0] !== expected)
      fail($sformatf("fill_ready %b after edge %0d, expected %0d (input register %s, its bank's queue %0d of 2)",
                     model_ready[0], step, expected, model_input_valid ? fill_text(model_input) : "empty",
                     model_input_valid && model_input.bank < 6 ? model_count[model_input.bank] : 0));

    // Whatever the core reset caught is lost once it ends
    if (rst_n && reset_fall_edge >= 0 && step == reset_rise_edge + 3)
      model_clear(step, $sformatf("core reset from edge %0d to %0d", reset_fall_edge + 1, reset_rise_edge + 3));
  endfunction

  // Every beat taken has been written
  function automatic void check_fill_written(string why);
    fill_beat_t beat;
    if (model_held() == 0)
      return;
    if (model_input_valid)
      beat = model_input;
    else if (fill_taken.size() > 0)
      beat = fill_taken[0];
    else
      foreach (model_count[b])
        if (model_count[b] > 0)
          beat = model_queue[b][0];
    fail($sformatf("%0d fill beats not written %s, among them %s", model_held(), why, fill_text(beat)));
  endfunction

  // CORE RESET OUTPUTS
  // The core reset starts at the second or third clk edge after rst_n falls and ends at the fourth after it
  // rises. act_ready, fill_ready, pair_valid and pair_last are low from its start to its end, so no lane shows a
  // beat in reset. Without test_mode they change only at a rising edge of clk, which is checked below. A pulse
  // shorter than a clk period rises before the core reset starts.
  function automatic bit core_reset_held(longint last);
    if (reset_bypassed)
      return !rst_n;
    else if (!rst_n)
      return last >= reset_fall_edge + 2;
    return reset_rise_edge >= 0 && last >= reset_fall_edge + 2 && last < reset_rise_edge + 3;
  endfunction

  function automatic void check_core_reset_outputs();
    longint last;
    last = swd_sram_log_pkg::cycle - 1;
    if (swd_sram_log_pkg::cycle < 3)
      return;
    if (core_reset_held(last)) begin
      if (act_ready !== 1'b0)
        fail("act_ready high in core reset");
      if (fill_ready !== 1'b0)
        fail("fill_ready high in core reset");
      if (pair_valid !== '0)
        fail($sformatf("pair_valid %h in core reset", pair_valid));
      if (pair_last !== '0)
        fail($sformatf("pair_last %b in core reset", pair_last));
    end
    else if (!reset_bypassed && !rst_n && last == reset_fall_edge) begin
      if (act_idle_ready && !act_ready)
        fail("act_ready fell at the first clk edge after rst_n fell, before the core reset started");
      if (fill_idle_ready && !fill_ready)
        fail("fill_ready fell at the first clk edge after rst_n fell, before the core reset started");
    end
    else if (!reset_bypassed && rst_n && last == reset_rise_edge + 3 && (act_ready !== 1'b1 || fill_ready !== 1'b1))
      fail($sformatf("act_ready %b, fill_ready %b in the first cycle after the core reset, expected both high",
                     act_ready, fill_ready));
  endfunction

  always @(rst_n) begin
    reset_bypassed = test_mode;
    if (!rst_n)
      reset_fall_edge = clk ? swd_sram_log_pkg::cycle + 1 : swd_sram_log_pkg::cycle;
    else if (reset_fall_edge >= 0) begin
      reset_rise_edge = clk ? swd_sram_log_pkg::cycle + 1 : swd_sram_log_pkg::cycle;
      busy_held_until = test_mode ? $realtime : clk_rise_time + 10.0 * half_period + HCLK_PERIOD * 2.0;
    end
  end

  // PORT EDGES
  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(test_mode)
    test_mode_time = $realtime;

  always @(act_ready or fill_ready or pair_valid or pair_last) begin
    if ($realtime > 0.0 && !test_mode && $realtime != clk_rise_time && $realtime != test_mode_time)
      fail($sformatf("act_ready %b, fill_ready %b, pair_valid %h, pair_last %h changed at %0.3f ns, %0.3f ns %s",
                     act_ready, fill_ready, pair_valid, pair_last, $realtime, $realtime - clk_rise_time,
                     "after the last rising clk edge"));
  end

  // PAIR MONITOR
  function automatic logic [63:0] valid_mask(logic [3:0] valid);
    logic [63:0] mask;
    for (int j = 0; j < 4; j++)
      mask[16*j +: 16] = {16{valid[j]}};
    return mask;
  endfunction

  function automatic string beat_text(int count, logic last, logic [63:0] pairs);
    return $sformatf("k=%0d last=%0d pairs=%h", count, last, pairs & valid_mask(4'((1 << count) - 1)));
  endfunction

  function automatic void take_beat(int lane, logic [3:0] valid, logic [63:0] data, logic last);
    int          count;
    int          want_count;
    logic        want_last;
    logic [63:0] want_pairs;
    logic [95:0] want;
    int          chunk;
    longint      now;

    now = swd_sram_log_pkg::cycle;
    count = $countones(valid);
    if (unchecked) begin
      beats_taken[lane]++;
      return;
    end
    if (valid != 4'((1 << count) - 1))
      fail($sformatf("lane %0d: valid pairs %b are not in slots 0 to k-1", lane, valid));
    if (armed_layer < 0 || expected[lane].size() == 0) begin
      fail($sformatf("lane %0d: unexpected beat %s (layer %0d, %0d beats taken)", lane,
                     beat_text(count, last, data), armed_layer, beats_taken[lane]));
      return;
    end

    want = expected[lane].pop_front();
    chunk = expected_chunk[lane].pop_front();
    want_count = int'(want[83:80]);
    want_last = want[76];
    want_pairs = want[63:0];
    if (count != want_count || last != want_last ||
        (data & valid_mask(valid)) != (want_pairs & valid_mask(valid)))
      fail($sformatf("lane %0d beat %0d of layer %0d (chunk %0d): expected %s, seen %s", lane, beats_taken[lane],
                     armed_layer, chunk, beat_text(want_count, want_last, want_pairs),
                     beat_text(count, last, data)));
    if (steady_on && beats_taken[lane] > 0 && now != last_taken_edge[lane] + 1)
      fail($sformatf("lane %0d beat %0d of layer %0d (chunk %0d): taken %0d edges after the lane's last beat, not 1",
                     lane, beats_taken[lane], armed_layer, chunk, now - last_taken_edge[lane]));
    remaining_beats--;
    if (remaining_beats == 0)
      fill_accepted_at_last_beat = fill_accepted;
    beats_taken[lane]++;
    layer_pairs_taken += longint'(count);

    if (count > 0) begin
      if (layer_first_pair < 0) begin
        layer_first_pair = now;
        accepted_at_first_pair = fill_accepted;
        written_at_first_pair = model_written;
      end
      layer_last_pair = now;
      accepted_at_last_pair = fill_accepted;
      written_at_last_pair = model_written;
      if (first_pair_edge[lane] < 0) begin
        first_pair_edge[lane] = now;
        first_pair_chunk[lane] = chunk;
      end
      if (armed_layer == measured_layer) begin
        if (measure_first < 0)
          measure_first = now;
        measure_last = now;
        measure_pairs += longint'(count);
      end
    end

    // Activation latency of a chunk that the lane waited for: its earlier beats all left before the chunk came.
    if (latency_on && chunk != last_chunk[lane] && count > 0 && chunk >= latency_first_chunk &&
        chunk < latency_end_chunk && accept_edge[chunk] > last_taken_edge[lane]) begin
      if (int'(now - accept_edge[chunk]) > act_latency_worst)
        act_latency_worst = int'(now - accept_edge[chunk]);
      act_latency_samples++;
    end
    last_chunk[lane] = chunk;
    last_taken_edge[lane] = now;
  endfunction

  function automatic void check_pairs();
    logic [3:0]  valid;
    logic [63:0] data;
    logic        last;
    bit          shown;
    for (int lane = 0; lane < LANES; lane++) begin
      valid = pair_valid[4*lane +: 4];
      data = pair_data[64*lane +: 64];
      last = pair_last[lane];
      shown = valid != 4'b0 || last;

      // A beat not taken must stay as it is
      if (hold_valid[lane] &&
          (!shown || valid != hold_pvalid[lane] || last != hold_last[lane] ||
           (data & valid_mask(valid)) != (hold_data[lane] & valid_mask(valid))))
        fail($sformatf("lane %0d: beat changed while pair_ready was low (was valid %b last %b pairs %h, now valid %b last %b pairs %h)",
                       lane, hold_pvalid[lane], hold_last[lane], hold_data[lane], valid, last, data));
      hold_valid[lane] = shown && !pair_ready;
      hold_pvalid[lane] = valid;
      hold_data[lane] = data;
      hold_last[lane] = last;

      if (shown && pair_ready)
        take_beat(lane, valid, data, last);
      else if (shown && !unchecked && (armed_layer < 0 || expected[lane].size() == 0) &&
               !unexpected_reported[lane]) begin
        unexpected_reported[lane] = 1'b1;
        fail($sformatf("lane %0d shows a beat that is not expected (valid %b last %b)", lane, valid, last));
      end
    end
  endfunction

  function automatic void clear_holds();
    for (int lane = 0; lane < LANES; lane++)
      hold_valid[lane] = 1'b0;
  endfunction

  // CLOCK DOMAIN PROCESS
  // Every clk-side input changes and every output is sampled at the falling edge, half a cycle away from the
  // design's edges, which keeps the bench free of races with gated clocks in RTL and netlists alike.
  always @(negedge clk) begin
    swd_sram_log_pkg::cycle = swd_sram_log_pkg::cycle + 1;
    if (swd_sram_log_pkg::cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_bench();
    end
    drive_pair_ready();
    check_core_reset_outputs();
    if (rst_n && (reset_bypassed || swd_sram_log_pkg::cycle > reset_rise_edge + 3) && swd_sram_log_pkg::cycle >= 3)
      check_pairs();
    else
      clear_holds();
    model_ready[0] = model_ready[1];
    model_ready[1] = fill_ready;
    model_step();
    drive_activations();
    drive_fill();
    act_idle_ready = act_ready && !act_valid;
    fill_idle_ready = fill_ready && !fill_valid;
  end

  // FABRIC RESET CHECKS
  logic hresetn_sampled = 1'b1;

  always @(posedge hclk)
    hresetn_sampled <= hresetn;

  always @(negedge hclk) begin
    if (!hresetn_sampled) begin
      if (!hreadyout || hresp)
        fail($sformatf("hreadyout %b hresp %b while hresetn is asserted", hreadyout, hresp));
      if (irq)
        fail("irq high while hresetn is asserted");
    end
  end

  // AHB MASTER
  // Transfers are driven and their responses read at the falling edge of hclk.
  function automatic string register_name(logic [11:0] address);
    case (address)
      CTRL: return "CTRL";
      STATUS: return "STATUS";
      CHUNKS: return "CHUNKS";
      PASSES: return "PASSES";
      LANE_MASK: return "LANE_MASK";
      PAIR_COUNT: return "PAIR_COUNT";
      CONFIG: return "CONFIG";
      default:
        if (address >= NZ_COUNT && address < NZ_COUNT + 12'(4*MAP_LANES))
          return $sformatf("NZ_COUNT%0d", (address - NZ_COUNT) / 4);
        else
          return $sformatf("offset %03h", address);
    endcase
  endfunction

  task automatic ahb_address(bit write, logic [11:0] address);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
  endtask

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  // One process drives the bus and the test waits for it, which keeps the many register accesses small.
  localparam int AHB_TRANSFER = 0;
  localparam int AHB_RESET_HOLD = 1;
  localparam int AHB_RESET_RELEASE = 2;
  localparam int AHB_RELEASE_WITH_ACCESSES = 3;
  localparam int AHB_START_WITH_RESET = 4;
  localparam int AHB_START_WITH_CORE_RESET = 5;
  localparam int AHB_START_WITH_BOTH_RESETS = 6;

  int          ahb_kind = AHB_TRANSFER;
  real         core_reset_lead = HCLK_PERIOD / 2.0;   // rst_n before the edge that completes a START, at most half
  bit          ahb_write = 1'b0;
  logic [11:0] ahb_target = '0;
  logic [31:0] ahb_wdata = '0;
  int          ahb_param = 0;
  logic [31:0] ahb_rdata = '0;
  bit          ahb_error = 1'b0;
  int          ahb_requests = 0;
  int          ahb_completions = 0;

  int          ahb_waits = 0;
  int          list_count = 0;
  int          list_waits [4];             // wait states expected, -1 for zero or one
  bit          list_write [4];
  logic [11:0] list_address [4];
  logic [31:0] list_data [4];
  logic [31:0] list_rdata [4];
  bit          list_error [4];
  realtime     list_sampled [4];           // edge that took the address

  task automatic ahb_call(int kind, bit write, logic [11:0] address, logic [31:0] data, int param, int waits);
    ahb_waits = waits;
    ahb_kind = kind;
    ahb_write = write;
    ahb_target = address;
    ahb_wdata = data;
    ahb_param = param;
    ahb_requests++;
    wait (ahb_completions == ahb_requests);
  endtask

  // Pipelined transfers of the list, each address held until an edge with hready. At a falling edge hreadyout
  // already shows hready of the coming edge, so whether that edge accepts an address or completes a data phase
  // is known when the bus is driven. Only a write whose response depends on its data takes a wait state.
  // With reset_offset at 0 or more, hresetn is asserted at that many edges after the edge completing transfer 0.
  task automatic ahb_run(bit release_first, int reset_offset, bit core_reset_at_end);
    int next;
    int on_bus;
    int in_data;
    int finished;
    int plain_waits;
    bit error_first;
    int countdown;
    bit ready;
    next = 0;
    on_bus = -1;
    in_data = -1;
    finished = 0;
    plain_waits = 0;
    error_first = 1'b0;
    countdown = -1;
    while (finished < list_count || countdown > 0) begin
      @(negedge hclk);
      if (release_first)
        hresetn = 1'b1;
      release_first = 1'b0;
      if (countdown > 0) begin
        countdown--;
        if (countdown == 0) begin
          hresetn = 1'b0;
          countdown = -1;
        end
      end
      ready = hreadyout;

      // Data phase
      if (in_data >= 0) begin
        if (list_write[in_data])
          hwdata = list_data[in_data];
        if (ready) begin
          // With core_reset_at_end, rst_n falls core_reset_lead before the hclk edge completing the write
          list_rdata[in_data] = hrdata;
          list_error[in_data] = hresp;
          if (hresp && !error_first)
            fail($sformatf("%s: ERROR response without its first cycle", register_name(list_address[in_data])));
          if (!hresp && error_first)
            fail($sformatf("%s: first ERROR cycle followed by OKAY", register_name(list_address[in_data])));
          if (list_waits[in_data] >= 0 ? plain_waits != list_waits[in_data] : plain_waits > 1)
            fail($sformatf("%s of %s took %0d wait states, expected %s", list_write[in_data] ? "write" : "read",
                           register_name(list_address[in_data]), plain_waits,
                           list_waits[in_data] >= 0 ? $sformatf("%0d", list_waits[in_data]) : "at most 1"));
          if (in_data == 0 && core_reset_at_end && core_reset_lead >= HCLK_PERIOD / 2.0) begin
            rst_n = 1'b0;
            reset_seen_clear = 1'b0;
          end
          else if (in_data == 0 && core_reset_at_end) begin
            fork
              begin
                #(HCLK_PERIOD / 2.0 - core_reset_lead);
                rst_n = 1'b0;
                reset_seen_clear = 1'b0;
              end
            join_none
          end
          if (in_data == 0 && reset_offset == 0) begin
            hresetn = 1'b0;
            reset_seen_clear = 1'b0;
          end
          else if (in_data == 0 && reset_offset > 0) begin
            countdown = reset_offset;
            reset_seen_clear = 1'b0;
          end
          finished++;
          in_data = -1;
        end
        else if (hresp) begin
          if (error_first)
            fail("first ERROR cycle held for more than one cycle");
          error_first = 1'b1;
        end
        else begin
          if (error_first)
            fail("hresp fell before the ERROR response completed");
          plain_waits++;
          if (plain_waits > 16) begin
            fail("transfer stuck in wait states");
            finished = list_count;
            in_data = -1;
          end
        end
      end

      // Address phase
      if (on_bus < 0 && next < list_count) begin
        on_bus = next;
        next++;
        ahb_address(list_write[on_bus], list_address[on_bus]);
      end
      else if (on_bus < 0)
        ahb_idle();
      if (on_bus >= 0 && ready) begin
        list_sampled[on_bus] = $realtime + HCLK_PERIOD / 2.0;
        in_data = on_bus;
        on_bus = -1;
        plain_waits = 0;
        error_first = 1'b0;
      end
    end
    @(negedge hclk);
    ahb_idle();
  endtask

  initial begin : ahb_master
    forever begin
      wait (ahb_requests != ahb_completions);
      list_count = 1;
      list_waits[0] = ahb_waits;
      list_write[0] = ahb_write;
      list_address[0] = ahb_target;
      list_data[0] = ahb_wdata;
      case (ahb_kind)
        AHB_TRANSFER: ahb_run(1'b0, -1, 1'b0);

        AHB_RESET_HOLD: begin
          @(negedge hclk);
          ahb_idle();
          hresetn = 1'b0;
          reset_seen_clear = 1'b0;
          repeat (ahb_param) @(negedge hclk);
        end

        AHB_RESET_RELEASE: begin
          @(negedge hclk);
          hresetn = 1'b1;
        end

        // A write and a read of STATUS in the first two cycles after the release, in the order that ahb_param
        // gives, then a read of CTRL. A slave that resynchronized hresetn would drop a write in the first cycle.
        AHB_RELEASE_WITH_ACCESSES: begin
          list_count = 3;
          list_waits[0] = 0;
          list_waits[1] = 0;
          list_waits[2] = 0;
          list_waits[ahb_param] = -1;
          list_write[ahb_param] = 1'b1;
          list_address[ahb_param] = CTRL;
          list_data[ahb_param] = 32'h2;
          list_write[1-ahb_param] = 1'b0;
          list_address[1-ahb_param] = STATUS;
          list_write[2] = 1'b0;
          list_address[2] = CTRL;
          ahb_run(1'b1, -1, 1'b0);
          ahb_error = list_error[0] || list_error[1] || list_error[2];
          if (ahb_error)
            fail("ERROR response to the accesses right after hresetn");
          if (list_rdata[2] != 32'h2)
            fail($sformatf("CTRL reads %h after a write of 2 right after hresetn", list_rdata[2]));
        end

        AHB_START_WITH_RESET: begin
          list_waits[0] = -1;
          list_write[0] = 1'b1;
          list_address[0] = CTRL;
          list_data[0] = 32'h3;
          ahb_run(1'b0, ahb_param, 1'b0);
        end

        AHB_START_WITH_CORE_RESET: begin
          list_waits[0] = -1;
          list_write[0] = 1'b1;
          list_address[0] = CTRL;
          list_data[0] = 32'h3;
          ahb_run(1'b0, -1, 1'b1);
        end

        // rst_n falls half a cycle before the edge that completes START, and hresetn half a cycle after it
        AHB_START_WITH_BOTH_RESETS: begin
          list_waits[0] = -1;
          list_write[0] = 1'b1;
          list_address[0] = CTRL;
          list_data[0] = 32'h3;
          ahb_run(1'b0, 1, 1'b1);
        end

        default: fail("unknown bus request");
      endcase
      if (ahb_kind == AHB_TRANSFER && reset_seen_clear && !list_write[0] && list_address[0] == STATUS &&
          !list_error[0] && list_rdata[0][CORE_RESET_SEEN])
        fail($sformatf("STATUS %h: CORE_RESET_SEEN set with no reset since it was cleared", list_rdata[0]));
      if (ahb_kind == AHB_TRANSFER && !list_write[0] && list_address[0] == STATUS && !list_error[0])
        check_busy(list_rdata[0], list_sampled[0]);
      ahb_rdata = ahb_kind == AHB_RELEASE_WITH_ACCESSES ? list_rdata[1-ahb_param] : list_rdata[0];
      ahb_error = list_error[0];
      ahb_completions++;
    end
  end

  // BUSY must read 1 once the AHB side has seen the core reset, until the status that the core sends after the
  // release arrives. That message leaves the core no earlier than the fifth clk edge after rst_n rises and takes
  // two hclk edges to cross, so every STATUS sampled up to two hclk periods after that edge shows BUSY.
  function automatic void check_busy(logic [31:0] status, realtime sampled);
    if (status[CORE_RESET] && !rst_n && !test_mode)
      busy_held = 1'b1;
    if (busy_held && rst_n && sampled > busy_held_until)
      busy_held = 1'b0;
    if (busy_held && !status[BUSY])
      fail($sformatf("STATUS %h sampled at %0.3f ns: BUSY clear before the core's status after its reset could arrive",
                     status, sampled));
    if (busy_to_done) begin
      if (status[DONE])
        busy_to_done = 1'b0;
      else if (!status[BUSY])
        fail($sformatf("STATUS %h: BUSY clear with a START pending or its layer running, before its DONE", status));
    end
  endfunction

  // A write to CHUNKS, PASSES or NZ_COUNT of a built lane that is not refused for BUSY takes one wait state, and
  // so does CTRL while BUSY or CORE_RESET reads 1, which the bench does not always know. The counts of lanes that
  // are not built are unmapped.
  function automatic int write_waits(logic [11:0] address);
    if (address == CHUNKS || address == PASSES || (address >= NZ_COUNT && address < NZ_COUNT + 12'(4*LANES)))
      return 1;
    else if (address == CTRL)
      return -1;
    else
      return 0;
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    ahb_call(AHB_TRANSFER, 1'b1, address, data, 0, write_waits(address));
    if (ahb_error)
      fail($sformatf("write of %h to %s got an ERROR response", data, register_name(address)));
  endtask

  task automatic reg_write_waits(logic [11:0] address, logic [31:0] data, int waits);
    ahb_call(AHB_TRANSFER, 1'b1, address, data, 0, waits);
    if (ahb_error)
      fail($sformatf("write of %h to %s got an ERROR response", data, register_name(address)));
  endtask

  task automatic reg_write_error(logic [11:0] address, logic [31:0] data, int waits, string why);
    ahb_call(AHB_TRANSFER, 1'b1, address, data, 0, waits);
    if (!ahb_error)
      fail($sformatf("write of %h to %s (%s) did not get an ERROR response", data, register_name(address), why));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    ahb_call(AHB_TRANSFER, 1'b0, address, 32'h0, 0, 0);
    data = ahb_rdata;
    if (ahb_error)
      fail($sformatf("read of %s got an ERROR response", register_name(address)));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] want, string why);
    ahb_call(AHB_TRANSFER, 1'b0, address, 32'h0, 0, 0);
    if (ahb_error)
      fail($sformatf("read of %s got an ERROR response", register_name(address)));
    else if (ahb_rdata !== want)
      fail($sformatf("%s reads %h, expected %h (%s)", register_name(address), ahb_rdata, want, why));
  endtask

  // From here until the next reset of either domain, every STATUS read must show CORE_RESET_SEEN clear.
  task automatic clear_reset_seen();
    logic [31:0] status;
    reg_write(STATUS, 32'h1 << CORE_RESET_SEEN);
    reset_seen_clear = 1'b1;
    reg_read(STATUS, status);
    @(negedge hclk);
    reg_read(STATUS, status);
  endtask

  task automatic wait_status(int field, bit value, int limit, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      ahb_call(AHB_TRANSFER, 1'b0, STATUS, 32'h0, 0, 0);
      status = ahb_rdata;
      polls++;
    end while (status[field] != value && polls <= limit);
    if (status[field] != value)
      fail($sformatf("STATUS bit %0d did not reach %0d (STATUS %h)", field, value, status));
  endtask

  // LANE_MASK resets to all lanes, and its bits of lanes that are not built read 0. CONFIG gives the revision and
  // LANES. Every count in the map resets to 0, built or not.
  localparam logic [31:0] CONFIG_VALUE = {24'h0, 4'd1, 4'(LANES)};

  task automatic check_reset_values(string why);
    logic [11:0] address;
    logic [31:0] value;
    for (int i = 0; i < 4 + MAP_LANES; i++) begin
      address = i < 4 ? 12'(CHUNKS + 12'(4*i)) : 12'(NZ_COUNT + 12'(4*(i-4)));
      value = i == 0 || i == 1 ? 32'd1 : (i == 2 ? 32'(BUILT_MASK) : 32'd0);
      if (i == 3) begin
        address = CONFIG;
        value = CONFIG_VALUE;
      end
      reg_check(address, value, why);
    end
  endtask

  // The fields sized by LANES at a layer's settings: the mask reads back without the bits of lanes that are not
  // built, and the counts of those lanes ignore writes and leave the built lanes' counts alone.
  task automatic check_lane_fields(int layer);
    for (int lane = LANES; lane < MAP_LANES; lane++) begin
      reg_write(NZ_COUNT + 12'(4*lane), 32'(2048 - lane));
      reg_check(NZ_COUNT + 12'(4*lane), 32'h0, "count of a lane that is not built");
    end
    reg_check(LANE_MASK, 32'(layer_field(layer, MASK_FIELD)) & 32'(BUILT_MASK),
              "mask bits of lanes that are not built");
    for (int lane = 0; lane < LANES; lane++)
      reg_check(NZ_COUNT + 12'(4*lane), 32'(layer_field(layer, NZ_FIELD + lane)), "each lane's own count");
    reg_check(CONFIG, CONFIG_VALUE, "lanes built");
  endtask

  task automatic fabric_reset_hold(int cycles);
    ahb_call(AHB_RESET_HOLD, 1'b0, 12'h0, 32'h0, cycles, 0);
  endtask

  task automatic fabric_reset_release(bit read_first, output logic [31:0] status);
    ahb_call(AHB_RELEASE_WITH_ACCESSES, 1'b0, 12'h0, 32'h0, read_first ? 1 : 0, -1);
    status = ahb_rdata;
    if (status[DONE] || status[FILL_ERROR])
      fail($sformatf("STATUS %h just after hresetn: DONE and FILL_ERROR must be 0", status));
    if (read_first && !status[BUSY])
      fail($sformatf("STATUS %h in the first cycle after hresetn: BUSY must read 1 until the core's status arrives",
                     status));
  endtask

  task automatic start_with_fabric_reset(int offset);
    ahb_call(AHB_START_WITH_RESET, 1'b0, 12'h0, 32'h0, offset, -1);
  endtask

  // CLOCK DOMAIN WAITS
  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_fill_idle(int limit);
    int waited;
    waited = 0;
    while ((fill_index < fill_limit || fill_pending) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (fill_index < fill_limit || fill_pending)
      fail($sformatf("fill beats %0d to %0d not all taken in %0d cycles (at %0d)", fill_index, fill_limit, limit,
                     fill_index));
  endtask

  task automatic fill_send(int first, int count);
    wait_fill_idle(20000);
    @(posedge clk);
    fill_index = first;
    fill_limit = first + count;
  endtask

  task automatic wait_chunks(int index, int limit);
    int waited;
    waited = 0;
    while (act_index < index && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (act_index < index)
      fail($sformatf("activation chunk %0d not taken in %0d cycles (act_ready stuck low?)", index - 1, limit));
  endtask

  task automatic wait_beats_left(int left, int limit);
    int waited;
    waited = 0;
    while (remaining_beats > left && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (remaining_beats > left)
      fail($sformatf("layer %0d: %0d beats still expected after %0d cycles", armed_layer, remaining_beats, limit));
  endtask

  task automatic wait_irq(int limit);
    int waited;
    waited = 0;
    while (!irq && waited < limit) begin
      @(negedge hclk);
      waited++;
    end
    if (!irq)
      fail($sformatf("no irq for layer %0d in %0d hclk cycles (%0d beats still expected)", armed_layer, limit,
                     remaining_beats));
  endtask

  // MONITOR CONTROL
  function automatic void reset_lane_records();
    for (int lane = 0; lane < LANES; lane++) begin
      expected[lane].delete();
      expected_chunk[lane].delete();
      beats_taken[lane] = 0;
      last_taken_edge[lane] = -1;
      last_chunk[lane] = -1;
      first_pair_edge[lane] = -1;
      first_pair_chunk[lane] = -1;
      unexpected_reported[lane] = 1'b0;
    end
    remaining_beats = 0;
    layer_pairs_expected = 0;
    layer_pairs_taken = 0;
    layer_first_pair = -1;
    layer_last_pair = -1;
  endfunction

  // A steady layer never costs a lane a loop cycle while pair_ready is high: every enabled lane has the same
  // set-bit count in each chunk, the pass keeps its one bitmap word, and every chunk but the pass's last has a set
  // bit, so every loop cycle sends a beat. The lanes of a bank start up to three cycles apart, because the bank
  // grants one request a cycle, so any three chunks in a row must take at least six loop cycles for a freed slot
  // to be refilled before the leading lane needs it.
  function automatic bit layer_is_steady(int layer);
    int chunks;
    int passes;
    int mask;
    int first;
    int count;
    int cycles [8];
    chunks = layer_field(layer, 0);
    passes = layer_field(layer, 1);
    mask = layer_field(layer, MASK_FIELD);
    if (chunks > 8 || mask == 0)
      return 1'b0;
    first = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!mask[lane])
        continue;
      if (first < 0)
        first = lane;
      for (int c = 0; c < chunks; c++)
        if ($countones(bitmap_shadow[lane][0][16*c +: 16]) != $countones(bitmap_shadow[first][0][16*c +: 16]))
          return 1'b0;
    end
    for (int c = 0; c < chunks; c++) begin
      count = $countones(bitmap_shadow[first][0][16*c +: 16]);
      if (count == 0 && c != chunks - 1)
        return 1'b0;
      cycles[c] = count == 0 ? 1 : (count + 3) / 4;
    end
    for (int g = 0; g + 2 < chunks * passes; g++)
      if (cycles[g % chunks] + cycles[(g + 1) % chunks] + cycles[(g + 2) % chunks] < 6)
        return 1'b0;
    return 1'b1;
  endfunction

  // The chunk of each expected beat follows from the bitmap: ceil(bits / 4) beats per chunk, and one beat for an
  // empty chunk that ends a pass.
  function automatic void arm_layer(int layer);
    int          chunks;
    int          passes;
    int          mask;
    int          first_chunk;
    int          first_beat;
    int          count;
    int          lane;
    int          per_chunk;
    int          mapped [LANES];
    logic [95:0] beat;
    logic [15:0] bits;

    reset_lane_records();
    chunks = layer_field(layer, 0);
    passes = layer_field(layer, 1);
    mask = layer_field(layer, MASK_FIELD);
    first_chunk = layer_field(layer, FIRST_CHUNK);
    first_beat = layer_field(layer, FIRST_BEAT);
    count = layer_field(layer, LAYER_BEATS);

    for (int i = first_beat; i < first_beat + count; i++) begin
      beat = beats[i];
      lane = int'(beat[87:84]);
      if (int'(beat[95:88]) != layer || lane >= LANES || beat[83:80] > 4 || (beat[83:80] == 0 && !beat[76]) ||
          !mask[lane])
        fail($sformatf("case beat %0d (%h) does not belong to layer %0d", i, beat, layer));
      else begin
        expected[lane].push_back(beat);
        layer_pairs_expected += longint'(beat[83:80]);
      end
    end
    remaining_beats = count;

    for (lane = 0; lane < LANES; lane++) begin
      mapped[lane] = 0;
      if (mask[lane]) begin
        for (int pass = 0; pass < passes; pass++)
          for (int chunk = 0; chunk < chunks; chunk++) begin
            bits = bitmap_shadow[lane][chunk / 8][16*(chunk % 8) +: 16];
            per_chunk = ($countones(bits) + 3) / 4;
            if (per_chunk == 0 && chunk == chunks - 1)
              per_chunk = 1;
            repeat (per_chunk) begin
              expected_chunk[lane].push_back(first_chunk + pass * chunks + chunk);
              mapped[lane]++;
            end
          end
      end
      if (mapped[lane] != expected[lane].size())
        fail($sformatf("layer %0d lane %0d: the bitmap written gives %0d beats, the case expects %0d", layer, lane,
                       mapped[lane], expected[lane].size()));
    end
    armed_layer = layer;
    steady_on = steady_allowed && ready_mode == READY_HIGH && !act_random && act_limit >= layer_end_chunk(layer) &&
                layer_is_steady(layer);
    if (steady_on)
      $display("layer %0d: steady, each lane's beats must be taken on consecutive edges", layer);
  endfunction

  function automatic void arm_empty(int layer);
    reset_lane_records();
    armed_layer = layer;
    steady_on = 1'b0;
  endfunction

  function automatic void monitor_abort(string why);
    string taken;
    taken = "";
    for (int lane = 0; lane < LANES; lane++)
      taken = {taken, $sformatf(" %0d/%0d", beats_taken[lane], beats_taken[lane] + expected[lane].size())};
    $display("%s: layer %0d stopped, beats taken per lane (a checked prefix):%s", why, armed_layer, taken);
    reset_lane_records();
    armed_layer = -1;
    clear_holds();
  endfunction

  // LAYER STEPS
  task automatic prepare_layer(int layer, bit send_fill, bit wait_window);
    int first_chunk;
    int window;
    first_chunk = layer_field(layer, FIRST_CHUNK);
    if (send_fill)
      fill_send(layer_field(layer, FIRST_FILL), layer_field(layer, FILL_BEATS));
    wait_fill_idle(20000);
    if (wait_window) begin
      window = layer_chunks(layer) < 4 ? layer_chunks(layer) : 4;
      wait_chunks(first_chunk + window, 5000);
      wait_clk(4);
      if (act_index > first_chunk + 4)
        fail($sformatf("window took %0d chunks before layer %0d started, more than its four slots",
                       act_index - first_chunk, layer));
    end
  endtask

  bit lane_fields_checked = 1'b0;

  task automatic write_settings(int layer);
    reg_write(CHUNKS, 32'(layer_field(layer, 0)));
    reg_write(PASSES, 32'(layer_field(layer, 1)));
    reg_write(LANE_MASK, 32'(layer_field(layer, MASK_FIELD)));
    for (int lane = 0; lane < LANES; lane++)
      reg_write(NZ_COUNT + 12'(4*lane), 32'(layer_field(layer, NZ_FIELD + lane)));
    if (lane_fields_checked)
      check_lane_fields(layer);
  endtask

  task automatic start_layer(int layer);
    logic [31:0] status;
    wait_status(BUSY, 1'b0, 200, status);
    check_no_reads("with no layer running");
    write_settings(layer);
    arm_layer(layer);
    if (layer == measured_layer) begin
      measure_first = -1;
      measure_last = -1;
      measure_pairs = 0;
      measure_clean = ready_mode == READY_HIGH && !act_random;
    end
    reg_write_waits(CTRL, 32'h3, 0);
  endtask

  task automatic finish_layer(int layer, int fill_error_expected);
    logic [31:0] status;
    logic [31:0] count;
    wait_irq(40000);
    if (remaining_beats != 0)
      fail($sformatf("DONE of layer %0d raised with %0d beats still expected", layer, remaining_beats));
    reg_read(STATUS, status);
    if (!status[DONE] || status[BUSY] || status[CORE_RESET])
      fail($sformatf("layer %0d complete: STATUS %h, expected DONE set, BUSY and CORE_RESET clear", layer, status));
    if (fill_error_expected >= 0 && status[FILL_ERROR] != fill_error_expected[0])
      fail($sformatf("layer %0d complete: FILL_ERROR %0d, expected %0d", layer, status[FILL_ERROR],
                     fill_error_expected));
    reg_read(PAIR_COUNT, count);
    if (count != 32'(layer_pairs_expected))
      fail($sformatf("layer %0d: PAIR_COUNT %0d, expected %0d", layer, count, layer_pairs_expected));
    check_layer_reads(layer);
    reg_write(STATUS, 32'h1 << DONE);
    reg_read(STATUS, status);
    if (status[DONE])
      fail("DONE not cleared by writing 1");
    @(negedge hclk);
    if (irq)
      fail("irq still high after DONE was cleared");
    @(posedge clk);
    $display("layer %0d done at cycle %0d: %0d pairs", layer, swd_sram_log_pkg::cycle, layer_pairs_taken);
    armed_layer = -1;
    if (layer == measured_layer && measure_enabled)
      report_throughput();
  endtask

  task automatic run_layer(int layer);
    prepare_layer(layer, 1'b1, 1'b1);
    start_layer(layer);
    finish_layer(layer, reserved_since_clear > 0 ? 1 : 0);
  endtask

  task automatic run_layers(int first, int last);
    for (int layer = first; layer <= last; layer++)
      run_layer(layer);
  endtask

  // THROUGHPUT
  real pairs_per_kcycle = 0.0;
  real model_pairs_per_kcycle = 0.0;

  function automatic void report_throughput();
    real ratio;
    if (measure_first < 0) begin
      fail($sformatf("measured layer %0d sent no pair", measured_layer));
      return;
    end
    pairs_per_kcycle = 1000.0 * measure_pairs / (measure_last - measure_first + 1);
    model_pairs_per_kcycle = summary[4] / 1000.0;
    ratio = model_pairs_per_kcycle > 0.0 ? pairs_per_kcycle / model_pairs_per_kcycle : 0.0;
    if (measure_pairs != longint'(summary[6]))
      fail($sformatf("measured layer sent %0d pairs, the case gives %0d", measure_pairs, summary[6]));
    $display("layer %0d throughput: %0d pairs from edge %0d to %0d, %0.3f pairs per kcycle, model %0.3f, ratio %0.4f",
             measured_layer, measure_pairs, measure_first, measure_last, pairs_per_kcycle, model_pairs_per_kcycle,
             ratio);
    if (!measure_clean)
      $display("layer %0d ran with stalls, so its throughput is not held to the model", measured_layer);
    else if (ratio < 0.99)
      fail($sformatf("throughput %0.3f pairs per kcycle is below 0.99 of the model's %0.3f (ratio %0.4f)",
                     pairs_per_kcycle, model_pairs_per_kcycle, ratio));
  endfunction

  // SRAM READS
  // Both SRAMs of a bank log the same reads. Each lane reads its bitmap words 0 to ceil(C/8)-1 and its nonzero
  // words 0 to ceil(N/16)-1 in order, once a pass, or once a layer when it keeps its bitmap word (C of 8 or less)
  // or replays its nonzeros (N of 64 or less), and with N = 0 no nonzero word at all.
  function automatic string bank_name(int index);
    return index < 4 ? $sformatf("NZ%0d", index) : $sformatf("BM%0d", index - 4);
  endfunction

  function automatic void find_bank_pairs();
    int found [6];
    int kind;
    int index;
    foreach (found[i]) begin
      found[i] = 0;
      bank_srams[i] = '{-1, -1};
    end
    for (int sram = 0; sram < swd_sram_log_pkg::names.size(); sram++) begin
      kind = swd_sram_log_pkg::kinds[sram];
      index = swd_sram_log_pkg::banks[sram] + (kind == 1 ? 4 : 0);
      if (kind < 0 || index < 0 || index > (kind == 0 ? 3 : 5)) begin
        fail($sformatf("SRAM %s belongs to no bank", swd_sram_log_pkg::names[sram]));
        continue;
      end
      if (found[index] < 2)
        bank_srams[index][found[index]] = sram;
      found[index]++;
    end
    foreach (found[i])
      if (found[i] != (bank_present(i) ? 2 : 0))
        fail($sformatf("bank %s has %0d SRAMs, expected %0d at %0d lanes", bank_name(i), found[i],
                       bank_present(i) ? 2 : 0, LANES));
    bank_pairs_known = 1'b1;
  endfunction

  function automatic void compare_words(string what, int lane, string kind, int want [$], int seen [$],
                                        longint cycles [$]);
    int at;
    at = 0;
    while (at < want.size() && at < seen.size() && want[at] == seen[at])
      at++;
    if (at == want.size() && at == seen.size())
      return;
    if (at < seen.size())
      fail($sformatf("%s lane %0d: %0d %s reads, expected %0d; read %0d at cycle %0d was word %0d, expected %s",
                     what, lane, seen.size(), kind, want.size(), at, cycles[at], seen[at],
                     at < want.size() ? $sformatf("word %0d", want[at]) : "no read"));
    else
      fail($sformatf("%s lane %0d: %0d %s reads, expected %0d; read %0d (word %0d) is missing", what, lane,
                     seen.size(), kind, want.size(), at, want[at]));
  endfunction

  function automatic void check_reads(string what, int chunks, int passes, int mask, int counts [LANES]);
    int      want_bitmap [MAP_LANES][$];
    int      want_nonzero [MAP_LANES][$];
    int      seen_bitmap [MAP_LANES][$];
    int      seen_nonzero [MAP_LANES][$];
    longint  cycle_bitmap [MAP_LANES][$];
    longint  cycle_nonzero [MAP_LANES][$];
    swd_sram_log_pkg::access_t first [$];
    swd_sram_log_pkg::access_t second [$];
    swd_sram_log_pkg::access_t entry;
    int      words;
    int      repeats;
    int      lane;

    if (!bank_pairs_known)
      find_bank_pairs();

    for (lane = 0; lane < LANES; lane++) begin
      if (!mask[lane])
        continue;
      words = (chunks + 7) / 8;
      repeats = chunks <= 8 ? 1 : passes;
      for (int r = 0; r < repeats; r++)
        for (int w = 0; w < words; w++)
          want_bitmap[lane].push_back(w);
      words = (counts[lane] + 15) / 16;
      repeats = counts[lane] <= 64 ? 1 : passes;
      for (int r = 0; r < repeats; r++)
        for (int w = 0; w < words; w++)
          want_nonzero[lane].push_back(w);
    end

    for (int index = 0; index < 6; index++) begin
      first.delete();
      second.delete();
      foreach (swd_sram_log_pkg::reads[i]) begin
        entry = swd_sram_log_pkg::reads[i];
        if (entry.sram == bank_srams[index][0])
          first.push_back(entry);
        else if (entry.sram == bank_srams[index][1])
          second.push_back(entry);
      end
      if (first.size() != second.size())
        fail($sformatf("%s: bank %s's two SRAMs logged %0d and %0d reads", what, bank_name(index), first.size(),
                       second.size()));
      else
        foreach (first[i])
          if (first[i].cycle != second[i].cycle || first[i].address != second[i].address) begin
            fail($sformatf("%s: bank %s's two SRAMs differ at read %0d (address %02h at cycle %0d, %02h at %0d)",
                           what, bank_name(index), i, first[i].address, first[i].cycle, second[i].address,
                           second[i].cycle));
            break;
          end

      // Nonzero bank k: address bit 7 is the lane of the pair. Bitmap bank j: bits 7:6 are the lane of the four.
      foreach (first[i]) begin
        if (!word_built(index, first[i].address)) begin
          fail($sformatf("%s: bank %s read word %02h at cycle %0d, which belongs to lane %0d, not built", what,
                         bank_name(index), first[i].address, first[i].cycle, word_lane(index, first[i].address)));
          continue;
        end
        if (index < 4) begin
          lane = 2 * index + first[i].address / 128;
          seen_nonzero[lane].push_back(first[i].address % 128);
          cycle_nonzero[lane].push_back(first[i].cycle);
        end
        else begin
          lane = 4 * (index - 4) + first[i].address / 64;
          seen_bitmap[lane].push_back(first[i].address % 64);
          cycle_bitmap[lane].push_back(first[i].cycle);
        end
      end
    end

    for (lane = 0; lane < LANES; lane++) begin
      compare_words(what, lane, "bitmap", want_bitmap[lane], seen_bitmap[lane], cycle_bitmap[lane]);
      compare_words(what, lane, "nonzero", want_nonzero[lane], seen_nonzero[lane], cycle_nonzero[lane]);
    end
    layer_reads = swd_sram_log_pkg::reads;
    swd_sram_log_pkg::reads.delete();
  endfunction

  function automatic void check_layer_reads(int layer);
    int counts [LANES];
    for (int lane = 0; lane < LANES; lane++)
      counts[lane] = layer_field(layer, NZ_FIELD + lane);
    check_reads($sformatf("layer %0d", layer), layer_field(layer, 0), layer_field(layer, 1),
                layer_field(layer, MASK_FIELD), counts);
  endfunction

  function automatic void check_no_reads(string why);
    swd_sram_log_pkg::access_t entry;
    if (swd_sram_log_pkg::reads.size() > 0) begin
      entry = swd_sram_log_pkg::reads[0];
      fail($sformatf("%0d SRAM reads %s, the first at cycle %0d (%s, address %02h)", swd_sram_log_pkg::reads.size(),
                     why, entry.cycle, swd_sram_log_pkg::names[entry.sram], entry.address));
    end
    swd_sram_log_pkg::reads.delete();
  endfunction

  // NONZERO LATENCY
  // A lane qualifies when it waits for nonzero word 0 at START: its chunk 0 has a set bit and is in the window
  // already, and its bitmap word 0 was read no later than its nonzero word 0, so the nonzero word is the last
  // thing the lane waits for. The latency runs from that read's edge to the edge that takes the lane's first pair.
  function automatic void nonzero_latency(int layer, longint start_cycle);
    int     mask;
    int     qualified;
    longint bitmap_read;
    longint nonzero_read;
    swd_sram_log_pkg::access_t entry;
    int     kind;
    int     bank;

    mask = layer_field(layer, MASK_FIELD);
    qualified = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!mask[lane] || bitmap_shadow[lane][0][15:0] == 16'h0)
        continue;
      bitmap_read = -1;
      nonzero_read = -1;
      for (int i = 0; i < layer_reads.size(); i++) begin
        entry = layer_reads[i];
        kind = swd_sram_log_pkg::kinds[entry.sram];
        bank = swd_sram_log_pkg::banks[entry.sram];
        if (entry.cycle < start_cycle)
          continue;
        if (bitmap_read < 0 && kind == 1 && bank == lane / 4 && entry.address == 64 * (lane % 4))
          bitmap_read = entry.cycle;
        if (nonzero_read < 0 && kind == 0 && bank == lane / 2 && entry.address == 128 * (lane % 2))
          nonzero_read = entry.cycle;
        if (bitmap_read >= 0 && nonzero_read >= 0)
          break;
      end
      if (bitmap_read < 0 || nonzero_read < 0) begin
        fail($sformatf("lane %0d: no SRAM read of its bitmap or nonzero word 0 was logged after START", lane));
        continue;
      end
      if (bitmap_read > nonzero_read || first_pair_chunk[lane] != layer_field(layer, FIRST_CHUNK))
        continue;
      qualified++;
      $display("lane %0d: bitmap read at %0d, nonzero read at %0d, first pair taken at %0d, latency %0d", lane,
               bitmap_read, nonzero_read, first_pair_edge[lane], first_pair_edge[lane] - nonzero_read);
      if (int'(first_pair_edge[lane] - nonzero_read) > nz_latency_worst)
        nz_latency_worst = int'(first_pair_edge[lane] - nonzero_read);
    end
    if (qualified == 0)
      fail("no lane waited for its nonzero word at START, so the nonzero latency was not measured");
  endfunction

  // CORE RESET
  // rst_n changes at a fraction of the clk period after a rising edge. Without test_mode the task returns
  // between edges once the core reset has started, and the ports may have taken transfers before it.
  task automatic core_reset_assert(string why, real offset);
    @(posedge clk);
    #(offset * 2.0 * half_period);
    rst_n = 1'b0;
    reset_seen_clear = 1'b0;
    monitor_abort(why);
    if (test_mode) begin
      #0.01;
      if (act_ready || fill_ready || pair_valid != '0 || pair_last != '0)
        fail($sformatf("act_ready %b, fill_ready %b, pair_valid %h, pair_last %b did not fall at once with rst_n and %s",
                       act_ready, fill_ready, pair_valid, pair_last, "test_mode set"));
    end
    else begin
      repeat (3) @(posedge clk);
      #(half_period / 2.0);
    end
  endtask

  // Reads of a layer stopped by the core reset are not held to counts. first_edge is the first edge at which a
  // port can take a transfer, the one after the fourth edge from the rise of rst_n.
  task automatic core_reset_release(output longint first_edge, input real offset);
    @(posedge clk);
    #(offset * 2.0 * half_period);
    rst_n = 1'b1;
    first_edge = (clk ? swd_sram_log_pkg::cycle + 1 : swd_sram_log_pkg::cycle) + 4;
    fill_first_edge = -1;
    swd_sram_log_pkg::reads.delete();
  endtask

  // A chunk and a fill beat offered through the release are both taken at its first edge.
  task automatic check_first_transfers(longint first_edge, int chunk, string why);
    wait_clk(int'(first_edge - swd_sram_log_pkg::cycle) + 2);
    if (accept_edge[chunk] != first_edge)
      fail($sformatf("chunk %0d offered through the %s taken at edge %0d, expected %0d", chunk, why,
                     accept_edge[chunk], first_edge));
    if (fill_first_edge != first_edge)
      fail($sformatf("first fill beat after the %s taken at edge %0d, expected %0d", why, fill_first_edge, first_edge));
  endtask

  // Restarts the activation stream and the fill at a layer's first chunk and beat; called between edges.
  task automatic restart_streams(int layer);
    act_pending = 1'b0;
    act_gap = 0;
    act_index = layer_field(layer, FIRST_CHUNK);
    act_limit = layer_end_chunk(layer);
    fill_repeat_first = -1;
    fill_pending = 1'b0;
    fill_index = layer_field(layer, FIRST_FILL);
    fill_limit = layer_field(layer, FIRST_FILL) + layer_field(layer, FILL_BEATS);
  endtask

  longint power_up_release = 0;

  task automatic power_up(bit release_core);
    rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    reset_seen_clear = 1'b0;
    fabric_reset_hold(12);
    ahb_call(AHB_RESET_RELEASE, 1'b0, 12'h0, 32'h0, 0, 0);
    if (release_core) begin
      wait_clk(8);
      core_reset_release(power_up_release, 0.25);
    end
  endtask

  // TESTS
  task automatic test_workload();
    int          layer;
    int          next;
    int          feed;
    longint      start_cycle;
    real         ratio;

    layer = measured_layer;
    next = measured_layer + 1;
    if (layer < 0 || next >= layer_total) begin
      fail("workload case needs a measured layer followed by another");
      return;
    end
    act_limit = layer_field(layer, FIRST_CHUNK);
    run_layers(0, layer - 1);

    // Sustained layer
    act_limit = layer_end_chunk(layer);
    prepare_layer(layer, 1'b1, 1'b1);
    start_cycle = swd_sram_log_pkg::cycle;
    start_layer(layer);
    finish_layer(layer, 0);
    nonzero_latency(layer, start_cycle);

    // One chunk at a time, every lane waiting for it
    prepare_layer(next, 1'b1, 1'b0);
    start_layer(next);
    wait_clk(40);
    feed = layer_chunks(next) < 64 ? layer_chunks(next) : 64;
    latency_first_chunk = layer_field(next, FIRST_CHUNK);
    latency_end_chunk = latency_first_chunk + feed;
    latency_on = 1'b1;
    for (int chunk = 0; chunk < feed; chunk++) begin
      @(posedge clk);
      act_limit = latency_first_chunk + chunk + 1;
      wait_chunks(act_limit, 2000);
      wait_clk(20);
    end
    latency_on = 1'b0;
    act_limit = act_total;
    finish_layer(next, 0);
    run_layers(next + 1, layer_total - 1);

    ratio = model_pairs_per_kcycle > 0.0 ? pairs_per_kcycle / model_pairs_per_kcycle : 0.0;
    $display("FIGURE pairs_per_kcycle %0.3f", pairs_per_kcycle);
    $display("FIGURE model_pairs_per_kcycle %0.3f", model_pairs_per_kcycle);
    $display("FIGURE act_latency_cycles %0d", act_latency_worst);
    $display("FIGURE nz_latency_cycles %0d", nz_latency_worst);
    $display("throughput against the model %0.4f (goal at least 0.99), activation latency over %0d chunk starts",
             ratio, act_latency_samples);
    if (act_latency_samples == 0)
      fail("no chunk qualified for the activation latency");
    if (act_latency_worst > 5)
      fail($sformatf("activation latency %0d cycles is over 5", act_latency_worst));
    if (nz_latency_worst > 6)
      fail($sformatf("nonzero latency %0d cycles is over 6", nz_latency_worst));
  endtask

  // Ready at 1, 0, 1 on three edges once overwrote a beat and sent the next one twice, and ready low for two
  // edges dropped a beat behind a one-entry skid. Stalls of 1, 2, 3 and many cycles come at random here.
  task automatic test_stalls();
    ready_mode = READY_RANDOM;
    act_random = 1'b1;
    act_limit = act_total;
    run_layers(0, layer_total - 1);
    ready_mode = READY_HIGH;
    $display("pair_ready low runs during layers: 1 edge %0d, 2 edges %0d, 3 edges %0d, 8 or more %0d",
             stall_histogram[0], stall_histogram[1], stall_histogram[2], stall_histogram[3]);
    if (stall_histogram[0] == 0 || stall_histogram[1] == 0 || stall_histogram[2] == 0 || stall_histogram[3] == 0)
      fail("some stall length never came up; use a longer case");
  endtask

  // Short passes once reread word 0 of every bank on every pass: at C = 1 a bitmap bank took four reads a cycle
  // and the block fell far below the model, and the fill starved.
  task automatic test_short();
    act_limit = act_total;
    run_layers(0, layer_total - 1);
  endtask

  // A lane's N that differs from its bitmap's count leaves the pairs undefined, but the layer must still
  // complete, and the next layer must run as usual. The layer runs again from the fill still in the banks, with
  // its chunks offered again.
  task automatic rerun_with_counts(int layer, int counts [LANES]);
    logic [31:0] status;
    @(posedge clk);
    act_pending = 1'b0;
    act_index = layer_field(layer, FIRST_CHUNK);
    act_limit = layer_end_chunk(layer);
    prepare_layer(layer, 1'b0, 1'b1);
    wait_status(BUSY, 1'b0, 200, status);
    check_no_reads("with no layer running");
    write_settings(layer);
    for (int lane = 0; lane < LANES; lane++)
      reg_write(NZ_COUNT + 12'(4*lane), 32'(counts[lane]));
    arm_empty(layer);
    unchecked = 1'b1;
    reg_write_waits(CTRL, 32'h3, 0);
    wait_irq(40000);
    reg_read(STATUS, status);
    if (!status[DONE] || status[BUSY])
      fail($sformatf("layer %0d with N apart from the bitmap: STATUS %h, expected DONE set and BUSY clear", layer,
                     status));
    reg_write(STATUS, 32'h1 << DONE);
    @(posedge clk);
    $display("layer %0d with N apart from the bitmap done at cycle %0d", layer, swd_sram_log_pkg::cycle);
    swd_sram_log_pkg::reads.delete();
    unchecked = 1'b0;
    armed_layer = -1;
  endtask

  // A pass boundary known only from C could not prefetch the next pass's word 0, lost cycles on every pass and
  // paired stale nonzero words with the next pass's activations.
  task automatic test_multipass();
    int below [LANES] = '{16, 64, 65, 67, 80, 96};
    int above [LANES] = '{0, 98, 113, 136, 200, 2048};
    int last;
    act_limit = act_total;
    run_layers(0, layer_total - 1);

    last = layer_total - 1;
    rerun_with_counts(last, below);
    rerun_with_counts(last, above);
    @(posedge clk);
    act_pending = 1'b0;
    act_index = layer_field(last, FIRST_CHUNK);
    act_limit = layer_end_chunk(last);
    prepare_layer(last, 1'b0, 1'b1);
    start_layer(last);
    finish_layer(last, 0);
  endtask

  // Software written for eight lanes sets mask 0xFF. The six built lanes must run the layer and finish it, since a
  // mask bit kept for a lane that is not built would hold slot 0 forever. Every layer's settings read back here
  // with the fields sized by LANES.
  task automatic test_mask();
    bit full_mask;
    full_mask = 1'b0;
    for (int layer = 0; layer < layer_total; layer++)
      if (layer_field(layer, MASK_FIELD) == 8'hFF)
        full_mask = 1'b1;
    if (!full_mask)
      fail("mask case has no layer with mask FF");
    lane_fields_checked = 1'b1;
    act_limit = act_total;
    run_layers(0, layer_total - 1);
    lane_fields_checked = 1'b0;
  endtask

  // A lane whose bitmap word came after its nonzero word took the empty chunk register for a zero chunk and
  // paired chunk k with the activations of chunk k+1 for the rest of the layer. Four chunks wait in the window
  // at every START here, and the lanes of a bitmap bank all ask at once.
  task automatic test_contention();
    act_limit = act_total;
    run_layers(0, layer_total - 1);
  endtask

  // Fill during a running layer: the next layer's beats go to lanes that the running layer leaves out, and some
  // go to words that no built lane owns. No run used to fill a bank's write queue, so a queue that lost track of
  // its second entry passed them all. A burst to BM0 therefore comes first, while lanes 0 to 2 read it every pass.
  // Layer 2 then keeps the nonzero banks at their busiest while beats stream into NZ1.
  task automatic test_fill();
    localparam int BURST_BEATS = 12;
    localparam int STREAM_BEATS = 32;
    int          layer_mask;
    int          send_first;
    int          send_end;
    int          lane;
    int          dropped;
    longint      writes_before;
    longint      accepted_before;
    longint      full_before;
    int          burst_first;
    int          stream_first;
    logic [31:0] status;

    if (layer_total != 3) begin
      fail("fill case needs three layers");
      return;
    end
    act_limit = act_total;
    layer_mask = layer_field(0, MASK_FIELD);
    send_first = layer_field(0, FIRST_FILL) + layer_field(0, FILL_BEATS);
    send_end = layer_field(2, FIRST_FILL);
    dropped = 0;
    for (int i = send_first; i < send_end; i++) begin
      lane = word_lane(int'(fills[i][138:136]), int'(fills[i][135:128]));
      if (lane >= LANES || lane < 0)
        dropped++;
      else if (layer_mask[lane])
        fail($sformatf("fill case: beat %0d writes lane %0d, which layer 0 reads", i, lane));
    end
    if (dropped == 0)
      fail("fill case: layer 1's beats hold none to a word that no built lane owns");
    fills[MAX_FILLS-2] = {1'b0, 3'd6, 8'h15, 128'h0123_4567_89ab_cdef_0f1e_2d3c_4b5a_6978};
    fills[MAX_FILLS-1] = {1'b0, 3'd7, 8'hea, 128'hfedc_ba98_7654_3210_f0e1_d2c3_b4a5_9687};

    // Burst to lane 3's BM0 words 8 to 19, which no layer reads
    burst_first = MAX_FILLS - 2 - BURST_BEATS;
    if (layer_mask[2:0] != 3'b111 || layer_mask[3] || layer_field(0, 0) <= 8)
      fail("fill case: layer 0 must read BM0 every pass with lanes 0 to 2 and leave lane 3 out");
    for (int i = 0; i < fill_total; i++)
      if (fills[i][138:136] == 3'd4 && fills[i][135:128] >= 8'hC8 && fills[i][135:128] < 8'hC8 + BURST_BEATS)
        fail($sformatf("fill case: beat %0d writes BM0 word %02h, which the burst uses", i, fills[i][135:128]));
    for (int layer = 0; layer < layer_total; layer++)
      if (layer_field(layer, 0) > 64)
        fail($sformatf("fill case: layer %0d reads bitmap words from 8, which the burst writes", layer));
    for (int i = 0; i < BURST_BEATS; i++)
      fills[burst_first + i] = {1'b0, 3'd4, 8'(8'hC8 + i), {16{8'(8'hB0 + i)}}};

    prepare_layer(0, 1'b1, 1'b1);
    start_layer(0);
    wait_clk(30);
    full_before = model_full_edges;
    fill_send(burst_first, BURST_BEATS);
    wait_fill_idle(2000);
    wait_fill_written(2000, "after the burst to BM0");
    $display("burst of %0d beats to BM0 during layer 0: fill_ready low after %0d edges, all written",
             BURST_BEATS, model_full_edges - full_before);
    if (model_full_edges == full_before)
      fail("the burst never filled BM0's queue, so fill_ready never fell");

    writes_before = swd_sram_log_pkg::write_count;
    accepted_before = fill_accepted;
    fill_send(send_first, send_end - send_first);
    fill_send(MAX_FILLS - 2, 2);
    finish_layer(0, -1);
    $display("during layer 0 (C = %0d): %0d of %0d fill beats taken, %0d SRAM writes so far",
             layer_field(0, 0), fill_accepted_at_last_beat - accepted_before, send_end - send_first + 2,
             swd_sram_log_pkg::write_count - writes_before);
    if (fill_accepted_at_last_beat == accepted_before)
      fail("the fill made no progress while layer 0 ran");
    wait_fill_idle(20000);
    wait_clk(60);
    reg_read(STATUS, status);
    if (!status[FILL_ERROR])
      fail($sformatf("FILL_ERROR not set after %0d beats to words that no built lane owns (STATUS %h)", dropped + 2,
                     status));
    reg_write(STATUS, 32'h1 << FILL_ERROR);
    reg_read(STATUS, status);
    if (status[FILL_ERROR])
      fail("FILL_ERROR not cleared by writing 1");
    reserved_since_clear = 0;

    single_beats(MAX_FILLS - SCRATCH);

    prepare_layer(1, 1'b0, 1'b1);
    start_layer(1);
    finish_layer(1, 0);

    // Layer 2 with beats streaming into lane 2's NZ1 words 16 to 47, which no layer reads
    stream_first = MAX_FILLS - SCRATCH + 16;
    for (int layer = 0; layer < layer_total; layer++)
      if (layer_field(layer, NZ_FIELD + 2) > 256)
        fail($sformatf("fill case: layer %0d reads lane 2's NZ1 words from 16, which the stream writes", layer));
    for (int i = 0; i < STREAM_BEATS; i++)
      fills[stream_first + i] = {1'b0, 3'd1, 8'(8'h10 + i), {16{8'(8'h40 + i)}}};
    busiest_nonzero_bank(2, stream_first, STREAM_BEATS);
  endtask

  // Beats to words that no built lane owns are taken, dropped and flagged, one at a time: banks 6 and 7, both
  // halves of NZ3 and both quarters of BM1's words 128 to 255. The last BM1 words of lanes 4 and 5, which no layer
  // reads, must still be written and raise no flag.
  task automatic single_beats(int first);
    logic [10:0] addresses [8] = '{11'h600, 11'h7FF, 11'h300, 11'h3FF, 11'h580, 11'h5FF, 11'h53F, 11'h57F};
    bit          built;
    longint      writes_before;
    logic [31:0] status;

    for (int i = 0; i < 8; i++) begin
      fills[first + i] = {1'b0, addresses[i], {8{16'(16'hC0DE + i)}}};
      built = word_built(int'(addresses[i][10:8]), int'(addresses[i][7:0]));
      writes_before = swd_sram_log_pkg::write_count;
      fill_send(first + i, 1);
      wait_fill_idle(100);
      wait_fill_written(100, $sformatf("after the beat to %03h", addresses[i]));
      wait_clk(40);
      if (swd_sram_log_pkg::write_count != writes_before + (built ? 2 : 0))
        fail($sformatf("beat to bank %0d word %02h: %0d SRAM writes, expected %0d", addresses[i][10:8],
                       addresses[i][7:0], swd_sram_log_pkg::write_count - writes_before, built ? 2 : 0));
      if (built) begin
        reg_read(STATUS, status);
        if (status[FILL_ERROR])
          fail($sformatf("FILL_ERROR set by a beat to bank %0d word %02h, which lane %0d owns (STATUS %h)",
                         addresses[i][10:8], addresses[i][7:0], word_lane(int'(addresses[i][10:8]),
                         int'(addresses[i][7:0])), status));
      end
      else begin
        wait_status(FILL_ERROR, 1'b1, 40, status);
        reg_write(STATUS, 32'h1 << FILL_ERROR);
        reg_check(STATUS, 32'h0, $sformatf("FILL_ERROR of the beat to %03h cleared by writing 1", addresses[i]));
        reserved_since_clear = 0;
      end
    end
  endtask

  // At C = 17 and N = 65 each lane reads five nonzero words a pass, so a nonzero bank is read 10 times in a pass
  // of at least 17 cycles, and the fill gets every other cycle. From the layer's first pair to its last (S edges,
  // P passes), a bank is read at most 10P times while S is at least 17P - 1, so at least (7S - 10) / 17 cycles are
  // free. With beats offered at every edge, the port must take at least that many in the span, less the three
  // that the input register and the bank's queue hold.
  task automatic busiest_nonzero_bank(int layer, int stream_first, int stream_beats);
    longint span;
    longint accepted;
    longint written;
    longint bound;
    longint reads;
    int     waited;
    int     mask;

    mask = layer_field(layer, MASK_FIELD);
    for (int lane = 0; lane < LANES; lane++)
      if (layer_field(layer, 0) != 17 || layer_field(layer, NZ_FIELD + lane) != 65 || !mask[lane])
        fail($sformatf("fill case: layer %0d must run every lane at C = 17 and N = 65", layer));
    prepare_layer(layer, 1'b1, 1'b1);
    start_layer(layer);

    // The core takes START only with the fill unit empty, so the stream begins with the layer's first read.
    waited = 0;
    while (swd_sram_log_pkg::reads.size() == 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    fill_send(stream_first, stream_beats);
    fill_repeat_first = stream_first;
    finish_layer(layer, 0);
    @(posedge clk);
    fill_repeat_first = -1;
    wait_fill_idle(200);
    wait_fill_written(200, "after the stream into NZ1");

    span = layer_last_pair - layer_first_pair + 1;
    accepted = accepted_at_last_pair - accepted_at_first_pair;
    written = written_at_last_pair - written_at_first_pair;
    reads = 0;
    foreach (layer_reads[i])
      if (layer_reads[i].sram == bank_srams[1][0] && layer_reads[i].cycle >= layer_first_pair &&
          layer_reads[i].cycle <= layer_last_pair)
        reads++;
    bound = (7 * span - 10) / 17 - 3;
    $display("layer %0d (C = 17, N = 65): %0d edges from first to last pair, NZ1 read %0d times and written %0d, %s",
             layer, span, reads, written, $sformatf("%0d beats taken (bound %0d)", accepted, bound));
    if (layer_first_pair < 0)
      fail($sformatf("layer %0d sent no pair", layer));
    else if (accepted < bound)
      fail($sformatf("fill took %0d beats in %0d edges of the C = 17, N = 65 layer, expected at least %0d", accepted,
                     span, bound));
    if (reads + written < span - 3)
      fail($sformatf("NZ1 idle on %0d of %0d edges while fill beats waited", span - reads - written, span));
  endtask

  // Chunks offered with no layer running: the window takes four and keeps them, none retired, until START.
  task automatic hold_window(int layer, longint until_cycle);
    int first_chunk;
    int window;
    first_chunk = layer_field(layer, FIRST_CHUNK);
    window = layer_chunks(layer) < 4 ? layer_chunks(layer) : 4;
    if (act_limit <= first_chunk + window)
      fail($sformatf("layer %0d: no chunk is offered beyond the window", layer));
    while (swd_sram_log_pkg::cycle < until_cycle)
      @(posedge clk);
    if (act_index != first_chunk + window || !act_pending)
      fail($sformatf("%0d chunks of layer %0d taken by cycle %0d with no layer running, expected %0d", act_index -
                     first_chunk, layer, until_cycle, window));
    check_no_reads("with chunks waiting and no layer running");
  endtask

  // Settings writes while BUSY reads 1 get ERROR, and the registers keep the layer's values.
  task automatic settings_locked(int layer, string why);
    logic [31:0] status;
    reg_write_error(CHUNKS, 32'(layer_field(layer, 0) + 1), 0, why);
    reg_write_error(PASSES, 32'(layer_field(layer, 1) + 1), 0, why);
    reg_write_error(LANE_MASK, 32'(~layer_field(layer, MASK_FIELD) & 8'(BUILT_MASK)), 0, why);
    reg_write_error(NZ_COUNT + 12'd12, 32'(layer_field(layer, NZ_FIELD + 3) + 1), 0, why);
    reg_check(CHUNKS, 32'(layer_field(layer, 0)), {"kept after ERROR, ", why});
    reg_check(PASSES, 32'(layer_field(layer, 1)), {"kept after ERROR, ", why});
    reg_check(LANE_MASK, 32'(layer_field(layer, MASK_FIELD)) & 32'(BUILT_MASK), {"kept after ERROR, ", why});
    reg_check(NZ_COUNT + 12'd12, 32'(layer_field(layer, NZ_FIELD + 3)), {"kept after ERROR, ", why});
    reg_read(STATUS, status);
  endtask

  task automatic wait_fill_written(int limit, string why);
    int waited;
    waited = 0;
    while (model_held() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check_fill_written(why);
  endtask

  // With the window full, the lanes stalled and their clock gates closed, rst_n once reached no gated register:
  // the window kept four stale slots and act_ready stayed low. START written while the core was in reset but
  // before the AHB side had seen it was lost, and software waited for irq forever. An asynchronous core reset
  // could load a fill beat's write enable but not its address, so rst_n also moves through the clk period here
  // while beats stream into a nonzero bank.
  task automatic test_core_reset();
    localparam int STREAM_BEATS = 32;
    real           fall_offsets [5] = '{0.03, 0.27, 0.46, 0.58, 0.97};
    real           rise_offsets [5] = '{0.91, 0.04, 0.71, 0.33, 0.54};
    logic [31:0]   status;
    longint        release_edge;
    int            waited;
    bit            found;
    int            stream_first;

    if (layer_total < 3) begin
      fail("core reset case needs three layers");
      return;
    end

    // Layer 0 with every gate closed
    act_limit = layer_end_chunk(0);
    prepare_layer(0, 1'b1, 1'b1);
    start_layer(0);
    wait_beats_left(layer_field(0, LAYER_BEATS) * 3 / 4, 20000);
    fill_send(layer_field(0, FIRST_FILL), layer_field(0, FILL_BEATS));
    fill_repeat_first = layer_field(0, FIRST_FILL);
    @(posedge clk);
    ready_mode = READY_LOW;
    wait_clk(50);
    core_reset_assert("rst_n with pair_ready low for 50 cycles", 0.25);
    restart_streams(1);
    ready_mode = READY_HIGH;
    wait_status(CORE_RESET, 1'b1, 40, status);
    reg_write_waits(CTRL, 32'h0, 1);
    reg_write_error(CTRL, 32'h3, 1, "START during core reset");
    reg_check(CTRL, 32'h0, "IRQ_EN of a refused START is dropped");
    wait_status(CORE_RESET_SEEN, 1'b1, 40, status);
    wait_clk(10);
    reg_read(STATUS, status);

    // Release with a chunk, a fill beat and an AHB access waiting
    core_reset_release(release_edge, 0.25);
    reg_read(STATUS, status);
    check_first_transfers(release_edge, layer_field(1, FIRST_CHUNK), "core reset release");
    wait_status(CORE_RESET, 1'b0, 40, status);
    wait_status(BUSY, 1'b0, 200, status);
    if (status[DONE] || !status[CORE_RESET_SEEN])
      fail($sformatf("STATUS %h after the core reset: DONE must be 0 and CORE_RESET_SEEN 1", status));
    clear_reset_seen();

    // Chunks offered from the first cycle after the release, START some hundreds of cycles later
    hold_window(1, release_edge + 300);

    // Layer 1, reset again while both ports are ready
    prepare_layer(1, 1'b0, 1'b1);
    start_layer(1);
    wait_beats_left(layer_field(1, LAYER_BEATS) * 3 / 4, 20000);
    fill_send(layer_field(1, FIRST_FILL), layer_field(1, FILL_BEATS));
    fill_repeat_first = layer_field(1, FIRST_FILL);
    found = 1'b0;
    waited = 0;
    while (!found && waited < 4000) begin
      @(posedge clk);
      #(half_period / 2.0);
      found = act_ready && (act_pending || act_index < act_limit) && fill_ready && pair_valid != '0;
      waited++;
    end
    if (!found)
      fail("no cycle with act_ready, fill_ready and a beat at once in layer 1");
    core_reset_assert("rst_n with both ports ready", 0.8);
    restart_streams(1);
    wait_status(CORE_RESET, 1'b1, 40, status);
    reg_write_error(CTRL, 32'h3, 1, "START during core reset");
    wait_clk(10);
    core_reset_release(release_edge, 0.6);

    // START right after the release: refused while CORE_RESET or BUSY still reads 1, else taken
    arm_layer(1);
    ahb_call(AHB_TRANSFER, 1'b1, CTRL, 32'h3, 0, -1);
    $display("START just after the core reset release: %s", ahb_error ? "ERROR" : "OKAY");
    if (ahb_error) begin
      wait_status(CORE_RESET, 1'b0, 40, status);
      wait_status(BUSY, 1'b0, 200, status);
      if (status[DONE])
        fail($sformatf("STATUS %h after the core reset: DONE must be 0", status));
      prepare_layer(1, 1'b0, 1'b1);
      start_layer(1);
    end
    finish_layer(1, 0);
    clear_reset_seen();

    // START taken just as rst_n falls, before the AHB side can see the reset: taken again after the release,
    // with BUSY held and the settings refused until the layer's DONE
    act_limit = layer_end_chunk(2);
    prepare_layer(2, 1'b1, 1'b1);
    write_settings(2);
    arm_layer(2);
    busy_to_done = 1'b1;
    ahb_call(AHB_START_WITH_CORE_RESET, 1'b0, 12'h0, 32'h0, 0, -1);
    if (ahb_error)
      fail("START completing just as rst_n fell got ERROR, before the AHB side could see the core reset");
    wait_status(CORE_RESET, 1'b1, 40, status);
    if (!status[BUSY])
      fail($sformatf("STATUS %h with a START request pending in core reset, expected BUSY", status));
    @(posedge clk);
    restart_streams(2);
    settings_locked(2, "START pending in core reset");
    ready_mode = READY_LOW;
    core_reset_release(release_edge, 0.4);
    wait_clk(40);
    if (remaining_beats == layer_field(2, LAYER_BEATS) && pair_valid == '0)
      fail("the START pending through the core reset was not taken after the release");
    settings_locked(2, "layer of the pending START running");
    ready_mode = READY_HIGH;
    finish_layer(2, 0);
    if (busy_to_done)
      fail("DONE of the layer started through the core reset was never read");
    busy_to_done = 1'b0;

    // Resets through the clk period, with a beat about to be written to NZ1 at each. Beats to lane 3's NZ1
    // words 96 to 127, which the case leaves unused, stream in back to back, so at every edge one is taken, one
    // waits in the queue and one is written.
    stream_first = MAX_FILLS - 2 - STREAM_BEATS;
    if (fill_total > stream_first)
      fail("core reset case leaves no room for the NZ1 stream");
    for (int i = 0; i < fill_total; i++)
      if (fills[i][138:136] == 3'd1 && fills[i][135:128] >= 8'hE0)
        fail($sformatf("core reset case beat %0d writes NZ1 word %02h, which the stream uses", i, fills[i][135:128]));
    for (int layer = 0; layer < layer_total; layer++)
      if (layer_field(layer, NZ_FIELD + 3) > 16 * 96)
        fail($sformatf("layer %0d reads lane 3's NZ1 words from 96, which the stream writes", layer));
    for (int i = 0; i < STREAM_BEATS; i++)
      fills[stream_first + i] = {1'b0, 3'd1, 8'(8'hE0 + i), {16{8'(i + 1)}}};
    for (int step = 0; step < 5; step++) begin
      fill_send(stream_first, STREAM_BEATS);
      fill_repeat_first = stream_first;
      wait_clk(12);
      core_reset_assert($sformatf("rst_n at %0.2f of the clk period with beats streaming into NZ1",
                                  fall_offsets[step]), fall_offsets[step]);
      restart_streams(2);
      wait_status(CORE_RESET, 1'b1, 40, status);
      core_reset_release(release_edge, rise_offsets[step]);
      check_first_transfers(release_edge, layer_field(2, FIRST_CHUNK),
                            $sformatf("core reset release at %0.2f of the period", rise_offsets[step]));
      wait_status(CORE_RESET, 1'b0, 40, status);
      wait_status(BUSY, 1'b0, 200, status);
    end
    $display("core resets: %0d fill beats written, %0d lost", model_written, model_lost);

    // Layer 2 again from the banks
    prepare_layer(2, 1'b0, 1'b1);
    start_layer(2);
    finish_layer(2, 0);
  endtask

  // hresetn during a START request once cleared the settings before the core took them, so the core ran with an
  // empty mask. hresetn here comes before START, at the edge that completes its write, and 1, 2 and 5 edges
  // after it, and once for long enough that the layer completes within it. Every release is followed at once by
  // a write and reads, since an hresetn passed through two more flops once answered that write OKAY and lost it.
  task automatic test_fabric_reset();
    int          offsets [6] = '{-1, 0, 1, 2, 5, 1};
    int          layer;
    logic [31:0] status;

    for (int step = 0; step < 6; step++) begin
      layer = step % layer_total;
      @(posedge clk);
      restart_streams(layer);
      prepare_layer(layer, 1'b0, 1'b1);
      write_settings(layer);
      arm_layer(layer);
      $display("hresetn step %0d: offset %0d, layer %0d", step, offsets[step], layer);

      if (offsets[step] < 0) begin
        fabric_reset_hold(8);
        fabric_reset_release(1'b0, status);
        check_reset_values("after hresetn");
        wait_status(BUSY, 1'b0, 200, status);
        if (status[DONE])
          fail($sformatf("STATUS %h after hresetn with no layer", status));
        start_layer(layer);
        finish_layer(layer, 0);
      end
      else if (offsets[step] == 0) begin
        start_with_fabric_reset(0);
        fabric_reset_hold(8);
        fabric_reset_release(1'b1, status);
        check_reset_values("after hresetn");
        wait_status(BUSY, 1'b0, 200, status);
        wait_clk(100);
        if (remaining_beats != layer_field(layer, LAYER_BEATS) || status[DONE])
          fail("a START whose completing edge met hresetn was taken");
        start_layer(layer);
        finish_layer(layer, 0);
      end
      else if (step < 5) begin
        @(posedge clk);
        ready_mode = READY_LOW;
        start_with_fabric_reset(offsets[step]);
        fabric_reset_hold(8);
        fabric_reset_release(1'b0, status);
        if (!status[BUSY])
          fail($sformatf("STATUS %h after hresetn with a START in flight, expected BUSY", status));
        check_reset_values("after hresetn");
        wait_clk(60);
        ready_mode = READY_HIGH;
        finish_layer(layer, 0);
      end
      else begin
        start_with_fabric_reset(offsets[step]);
        wait_beats_left(0, 40000);
        wait_clk(100);
        fabric_reset_release(1'b1, status);
        check_reset_values("after hresetn");
        wait_status(BUSY, 1'b0, 200, status);
        wait_clk(100);
        reg_read(STATUS, status);
        if (status[DONE] || irq)
          fail($sformatf("layer completed during hresetn raised DONE (STATUS %h, irq %b)", status, irq));
        check_layer_reads(layer);
        armed_layer = -1;
      end
    end
  endtask

  // The core stays idle after a reset of both domains: BUSY falls, DONE and PAIR_COUNT stay 0, no beat is sent
  // and the window takes four chunks and keeps them.
  task automatic idle_after_reset(int layer, longint release_edge, string why);
    logic [31:0] status;
    wait_status(CORE_RESET, 1'b0, 40, status);
    wait_status(BUSY, 1'b0, 200, status);
    if (status[DONE])
      fail($sformatf("STATUS %h after %s, expected DONE clear", status, why));
    reg_check(PAIR_COUNT, 32'h0, why);
    hold_window(layer, release_edge + 300);
    reg_read(STATUS, status);
    if (status[BUSY] || status[DONE])
      fail($sformatf("STATUS %h 300 cycles after %s, expected BUSY and DONE clear", status, why));
    reg_check(PAIR_COUNT, 32'h0, why);
  endtask

  // The settings request and its acknowledge have no reset of their own and are cleared only while both resets
  // are seen together. Both resets are held together for the shortest time allowed (+overlap in hclk cycles),
  // once from power-up and once with a START request in flight, and the core must stay idle until START.
  task automatic test_power_up();
    int          overlap;
    longint      release_edge;
    swd_sram_log_pkg::access_t reads_kept [$];

    overlap = 8;
    void'($value$plusargs("overlap=%d", overlap));
    if (layer_total < 3) begin
      fail("power-up case needs three layers");
      return;
    end

    // Both resets from power-up, with layer 0's chunks offered from the release. The readies are not judged
    // before the core reset has started, so nothing is offered until then.
    rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    #(overlap * HCLK_PERIOD);
    act_limit = layer_end_chunk(0);
    hresetn = 1'b1;
    rst_n = 1'b1;
    release_edge = (clk ? swd_sram_log_pkg::cycle + 1 : swd_sram_log_pkg::cycle) + 4;

    // Reads up to the edge at which the core reset took effect come from the registers' power-up values
    reads_kept = swd_sram_log_pkg::reads.find(entry) with (entry.cycle > reset_fall_edge + 2);
    swd_sram_log_pkg::reads = reads_kept;
    $display("both resets released after %0d hclk cycles, at %0.3f ns", overlap, $realtime);
    idle_after_reset(0, release_edge, "power-up");
    prepare_layer(0, 1'b1, 1'b1);
    start_layer(0);

    // Layer 1's chunks offered while layer 0 runs, START some hundreds of cycles after its DONE
    act_limit = layer_end_chunk(1);
    finish_layer(0, 0);
    fill_send(layer_field(1, FIRST_FILL), layer_field(1, FILL_BEATS));
    hold_window(1, swd_sram_log_pkg::cycle + 300);
    start_layer(1);
    finish_layer(1, 0);

    // START in flight when both resets come
    act_limit = layer_end_chunk(2);
    prepare_layer(2, 1'b1, 1'b1);
    write_settings(2);
    ahb_call(AHB_START_WITH_BOTH_RESETS, 1'b0, 12'h0, 32'h0, 0, -1);
    if (ahb_error)
      fail("START completing just as rst_n fell got ERROR, before the AHB side could see the core reset");
    monitor_abort("START in flight with both resets");
    restart_streams(2);
    repeat (overlap - 1) @(negedge hclk);
    hresetn = 1'b1;
    rst_n = 1'b1;
    release_edge = (clk ? swd_sram_log_pkg::cycle + 1 : swd_sram_log_pkg::cycle) + 4;
    $display("both resets released after %0d hclk cycles together, at %0.3f ns", overlap, $realtime);
    idle_after_reset(2, release_edge, "both resets with START in flight");
    start_layer(2);
    finish_layer(2, 0);
  endtask

  task automatic test_registers();
    logic [31:0] status;
    int          base;

    // Reset values, core still in reset
    reg_read(STATUS, status);
    if (!status[BUSY] || status[DONE] || !status[CORE_RESET] || status[FILL_ERROR])
      fail($sformatf("STATUS %h at reset, expected BUSY and CORE_RESET set, DONE and FILL_ERROR clear", status));
    reg_check(CTRL, 32'h0, "reset value");
    reg_check(PAIR_COUNT, 32'h0, "reset value");
    check_reset_values("reset value");
    reg_check(12'h01C, 32'h0, "unmapped");
    reg_check(12'h040, 32'h0, "unmapped");
    reg_check(12'h400, 32'h0, "unmapped");
    reg_check(12'hFFC, 32'h0, "unmapped");
    wait_status(CORE_RESET_SEEN, 1'b1, 40, status);
    reg_write_error(CTRL, 32'h3, 1, "START during core reset");
    reg_check(CTRL, 32'h0, "IRQ_EN of a refused START is dropped");

    // Core out of reset
    core_reset_release(power_up_release, 0.25);
    wait_status(CORE_RESET, 1'b0, 40, status);
    wait_status(BUSY, 1'b0, 200, status);
    if (status != 32'h10)
      fail($sformatf("STATUS %h after the core reset, expected only CORE_RESET_SEEN", status));
    clear_reset_seen();
    reg_check(STATUS, 32'h0, "CORE_RESET_SEEN cleared by writing 1");

    // Read-only and unmapped
    reg_write(STATUS, 32'h5);
    reg_check(STATUS, 32'h0, "BUSY and CORE_RESET are read-only");
    reg_write(PAIR_COUNT, 32'hFFFF_FFFF);
    reg_check(PAIR_COUNT, 32'h0, "read-only");
    reg_write(CONFIG, 32'h0);
    reg_check(CONFIG, CONFIG_VALUE, "read-only");
    reg_write(12'h01C, 32'hFFFF_FFFF);
    reg_check(12'h01C, 32'h0, "unmapped");
    reg_write(12'h040, 32'hFFFF_FFFF);
    reg_check(12'h040, 32'h0, "unmapped");

    // Settings and their range errors
    reg_write(CHUNKS, 32'd512);
    reg_check(CHUNKS, 32'd512, "largest C");
    reg_write_error(CHUNKS, 32'd0, 1, "C of 0");
    reg_write_error(CHUNKS, 32'd513, 1, "C over 512");
    reg_check(CHUNKS, 32'd512, "kept after ERROR");
    reg_write(CHUNKS, 32'd1);
    reg_write(PASSES, 32'hFFFF);
    reg_check(PASSES, 32'hFFFF, "largest P");
    reg_write_error(PASSES, 32'd0, 1, "P of 0");
    reg_check(PASSES, 32'hFFFF, "kept after ERROR");
    reg_write(PASSES, 32'd1);
    reg_write(LANE_MASK, 32'hA5A5_A5A5);
    reg_check(LANE_MASK, 32'hA5 & 32'(BUILT_MASK), "bits of the built lanes");
    hsize = 3'b000;
    reg_write(LANE_MASK, 32'h5A5A_5A5A);
    hsize = 3'b010;
    reg_check(LANE_MASK, 32'h5A & 32'(BUILT_MASK), "hsize is not decoded");
    for (int lane = 0; lane < MAP_LANES; lane++) begin
      reg_write(LANE_MASK, 32'h1 << lane);
      reg_check(LANE_MASK, lane < LANES ? 32'h1 << lane : 32'h0, "one mask bit");
    end
    reg_write(NZ_COUNT, 32'd2048);
    reg_check(NZ_COUNT, 32'd2048, "largest N");
    reg_write_error(NZ_COUNT, 32'd2049, 1, "N over 2048");
    reg_check(NZ_COUNT, 32'd2048, "kept after ERROR");
    for (int lane = LANES; lane < MAP_LANES; lane++) begin
      reg_write_waits(NZ_COUNT + 12'(4*lane), 32'hFFF, 0);
      reg_check(NZ_COUNT + 12'(4*lane), 32'h0, "unmapped count of a lane that is not built");
    end
    for (int lane = 0; lane < MAP_LANES; lane++)
      reg_write(NZ_COUNT + 12'(4*lane), 32'(257 * lane + 3));
    for (int lane = 0; lane < MAP_LANES; lane++)
      reg_check(NZ_COUNT + 12'(4*lane), lane < LANES ? 32'(257 * lane + 3) : 32'h0,
                lane < LANES ? "each lane's own register" : "count of a lane that is not built");
    reg_write_waits(CTRL, 32'h2, 0);
    reg_check(CTRL, 32'h2, "IRQ_EN, START reads 0");
    reg_write_waits(CTRL, 32'h0, 0);
    reg_check(CTRL, 32'h0, "IRQ_EN cleared");

    // Beats to the reserved banks
    fills[MAX_FILLS-2] = {1'b0, 3'd6, 8'h00, 128'h1};
    fills[MAX_FILLS-1] = {1'b0, 3'd7, 8'hFF, 128'h2};
    fill_send(MAX_FILLS - 2, 2);
    wait_fill_idle(100);
    wait_status(FILL_ERROR, 1'b1, 40, status);
    wait_clk(40);
    reg_write(STATUS, 32'h1 << FILL_ERROR);
    reg_check(STATUS, 32'h0, "FILL_ERROR cleared by writing 1");

    // The case's layer with IRQ_EN clear
    act_limit = layer_end_chunk(0);
    prepare_layer(0, 1'b1, 1'b1);
    write_settings(0);
    arm_layer(0);
    reg_write_waits(CTRL, 32'h1, 0);
    wait_status(DONE, 1'b1, 400, status);
    if (remaining_beats != 0 || status[BUSY] || irq)
      fail($sformatf("layer 0 DONE with %0d beats expected, STATUS %h, irq %b (IRQ_EN clear)", remaining_beats,
                     status, irq));
    reg_check(PAIR_COUNT, 32'(layer_pairs_expected), "pairs of layer 0");
    check_layer_reads(0);
    reg_write(STATUS, 32'h1 << DONE);
    armed_layer = -1;
    base = act_index;

    // A layer with an empty mask that waits for its chunks
    reg_write(CHUNKS, 32'd4);
    reg_write(PASSES, 32'd2);
    reg_write(LANE_MASK, 32'd0);
    for (int lane = 0; lane < LANES; lane++)
      reg_write(NZ_COUNT + 12'(4*lane), 32'd0);
    arm_empty(0);
    reg_write_waits(CTRL, 32'h1, 0);
    wait_clk(20);
    reg_read(STATUS, status);
    if (!status[BUSY])
      fail($sformatf("STATUS %h while a layer waits for chunks, expected BUSY", status));
    reg_write_error(CHUNKS, 32'd2, 0, "write while BUSY");
    reg_check(CHUNKS, 32'd4, "kept after ERROR");
    reg_write_error(PASSES, 32'd3, 0, "write while BUSY");
    reg_check(PASSES, 32'd2, "kept after ERROR");
    reg_write_error(LANE_MASK, 32'd1, 0, "write while BUSY");
    reg_check(LANE_MASK, 32'd0, "kept after ERROR");
    reg_write_error(NZ_COUNT + 12'd12, 32'd5, 0, "write while BUSY");
    reg_check(NZ_COUNT + 12'd12, 32'd0, "kept after ERROR");
    reg_write_waits(NZ_COUNT + 12'(4*MAP_LANES - 4), 32'd5, 0);
    reg_check(NZ_COUNT + 12'(4*MAP_LANES - 4), 32'd0, "unmapped count written while BUSY");
    reg_write_error(CTRL, 32'h3, 1, "START while BUSY");
    reg_check(CTRL, 32'h0, "IRQ_EN of a refused START is dropped");
    reg_write_waits(CTRL, 32'h2, 1);
    reg_check(CTRL, 32'h2, "IRQ_EN alone while BUSY");
    reg_write_waits(CTRL, 32'h0, 1);

    // Thirteen chunks offered: the layer takes eight, four wait and the last finds the window full
    @(posedge clk);
    act_limit = base + 13;
    wait_status(DONE, 1'b1, 400, status);
    if (status[BUSY])
      fail($sformatf("STATUS %h with DONE, expected BUSY clear", status));
    if (irq)
      fail("irq high with IRQ_EN clear");
    reg_check(PAIR_COUNT, 32'h0, "empty mask");
    wait_clk(30);
    if (act_index != base + 12)
      fail($sformatf("%0d chunks taken, expected 8 for the layer and 4 waiting in the window", act_index - base));
    check_no_reads("in a layer with an empty lane mask");
    reg_write_waits(CTRL, 32'h2, 0);
    @(negedge hclk);
    if (!irq)
      fail("irq low with DONE and IRQ_EN set");
    reg_write(STATUS, 32'h1 << DONE);
    @(negedge hclk);
    if (irq)
      fail("irq high after DONE was cleared");
    reg_check(STATUS, 32'h0, "DONE cleared by writing 1");

    // One more chunk of C x P = 1 leaves exactly one slot
    reg_write(CHUNKS, 32'd1);
    reg_write(PASSES, 32'd1);
    arm_empty(1);
    reg_write_waits(CTRL, 32'h3, 0);
    wait_irq(400);
    reg_write(STATUS, 32'h1 << DONE);
    wait_clk(30);
    if (act_index != base + 13)
      fail($sformatf("%0d chunks taken, expected 13 after a layer of one chunk", act_index - base));
    check_no_reads("in a layer with an empty lane mask");
    armed_layer = -1;

    // With test_mode set, rst_n bypasses the synchronizer, so the readies rise with its release
    test_mode = 1'b1;
    core_reset_assert("rst_n with test_mode set", 0.25);
    wait_clk(4);
    @(posedge clk);
    #(half_period / 2.0);
    rst_n = 1'b1;
    #0.01;
    if (!act_ready || !fill_ready)
      fail($sformatf("act_ready %b, fill_ready %b just after rst_n rose with test_mode set, expected both high",
                     act_ready, fill_ready));
    wait_clk(4);
    test_mode = 1'b0;
    wait_clk(4);
    if (!act_ready || !fill_ready)
      fail($sformatf("act_ready %b, fill_ready %b after test_mode fell, expected both high", act_ready, fill_ready));
  endtask

  // RESET EVENTS AND RACES
  // They follow the core reset test in its run, on the case's layers from rb: rb to rb + 2 at C = 1 to 3, rb + 3 at
  // C = 7 and P = 2, rb + 4 at C = 64 and P = 8, and rb + 5 at C = 1 and P = 100 with one to four set bits in every
  // lane's chunk.
  localparam int DROPPED_BEAT = MAX_FILLS - 1;
  int            rb = 3;

  realtime hclk_rise_time = 0.0;

  always @(posedge hclk)
    hclk_rise_time = $realtime;

  // Offers a layer's chunks again from its first one; called between edges.
  task automatic restart_acts(int layer);
    act_pending = 1'b0;
    act_gap = 0;
    act_index = layer_field(layer, FIRST_CHUNK);
    act_limit = layer_end_chunk(layer);
  endtask

  // Sends one beat to bank 6 word 0, which no lane owns, and returns at the edge that takes it.
  task automatic drop_beat();
    longint accepted;
    fills[DROPPED_BEAT] = {1'b0, 11'h600, {8{16'hD0D0}}};
    fill_send(DROPPED_BEAT, 1);
    accepted = fill_accepted;
    while (fill_accepted == accepted)
      @(posedge clk);
  endtask

  // After a core reset: CORE_RESET_SEEN is set, CORE_RESET falls, BUSY falls within the poll limit, DONE and
  // FILL_ERROR read as expected and irq follows DONE and IRQ_EN. All three flags are then cleared.
  task automatic status_after_reset(bit done, bit fill_error, string why);
    logic [31:0] status;
    logic [31:0] control;
    wait_status(CORE_RESET_SEEN, 1'b1, 40, status);
    wait_status(CORE_RESET, 1'b0, 40, status);
    wait_status(BUSY, 1'b0, 300, status);
    if (status[BUSY])
      fail($sformatf("%s: BUSY still 1 (STATUS %h)", why, status));
    if (status[DONE] != done || status[FILL_ERROR] != fill_error || !status[CORE_RESET_SEEN])
      fail($sformatf("%s: STATUS %h, expected DONE %0d, FILL_ERROR %0d and CORE_RESET_SEEN 1", why, status, done,
                     fill_error));
    reg_read(CTRL, control);
    @(negedge hclk);
    if (irq != (status[DONE] && control[1]))
      fail($sformatf("%s: irq %b with DONE %b and IRQ_EN %b", why, irq, status[DONE], control[1]));
    reg_write(STATUS, (32'h1 << DONE) | (32'h1 << FILL_ERROR));
    reserved_since_clear = 0;
    clear_reset_seen();
    reg_check(STATUS, 32'h0, {why, ", once DONE, FILL_ERROR and CORE_RESET_SEEN are cleared"});
  endtask

  // A completed layer's DONE and a dropped beat's FILL_ERROR survive a core reset that comes while their status
  // message crosses, and a START written just before the AHB side sees the core reset is taken once after it.
  task automatic test_reset_done();
    logic [31:0] status;
    longint      release_edge;
    int          low;

    if (layer_total < rb + 6) begin
      fail("core reset case needs the six layers of the reset tests");
      return;
    end

    // START completing half a clk period after rst_n falls, which is held low for 20 cycles, at C = 1 to 3
    for (int layer = rb; layer < rb + 3; layer++) begin
      fill_send(layer_field(layer, FIRST_FILL), layer_field(layer, FILL_BEATS));
      wait_fill_idle(2000);
      wait_fill_written(2000, "before the START with rst_n");
      wait_status(BUSY, 1'b0, 200, status);
      check_no_reads("with no layer running");
      write_settings(layer);
      arm_layer(layer);
      busy_to_done = 1'b1;
      core_reset_lead = half_period;
      ahb_call(AHB_START_WITH_CORE_RESET, 1'b0, 12'h0, 32'h0, 0, -1);
      core_reset_lead = HCLK_PERIOD / 2.0;
      if (ahb_error)
        fail($sformatf("layer %0d: START completing half a clk period after rst_n fell got ERROR", layer));
      wait_clk(19);
      core_reset_release(release_edge, 0.4);
      restart_acts(layer);
      $display("START %0.3f ns after rst_n's fall, C = %0d: the core takes it after the release", half_period,
               layer_field(layer, 0));
      wait_beats_left(0, 5000);
      wait_irq(400);
      if (!irq) begin
        reg_read(STATUS, status);
        fail($sformatf("layer %0d of the START taken through the core reset: no DONE (STATUS %h)", layer, status));
        swd_sram_log_pkg::reads.delete();
        reg_write(STATUS, 32'h1 << DONE);
        armed_layer = -1;
        busy_to_done = 1'b0;
        clear_reset_seen();
        continue;
      end
      finish_layer(layer, 0);
      if (busy_to_done)
        fail($sformatf("layer %0d: DONE of the START taken through the core reset was never read", layer));
      busy_to_done = 1'b0;
      reg_read(STATUS, status);
      if (status != 32'h10)
        fail($sformatf("STATUS %h after layer %0d's DONE was cleared, expected CORE_RESET_SEEN alone", status, layer));
      clear_reset_seen();
    end

    // rst_n falling 1 to 12 cycles after the edge that takes a layer's last pair, held for 3 to 40 cycles
    restart_acts(rb + 3);
    for (int k = 1; k <= 12; k++) begin
      prepare_layer(rb + 3, k == 1, 1'b1);
      start_layer(rb + 3);
      wait_beats_left(0, 20000);
      repeat (k - 1) @(posedge clk);
      core_reset_assert($sformatf("rst_n %0d cycles after the last pair", k), 0.3);
      restart_acts(rb + (k < 12 ? 3 : 4));
      low = 3 + (7 * k) % 38;
      wait_clk(low - 3);
      core_reset_release(release_edge, 0.6);
      status_after_reset(1'b1, 1'b0, $sformatf("rst_n %0d cycles after layer %0d's last pair, low %0d cycles", k,
                                               rb + 3, low));
    end

    // rst_n falling 7 to 15 cycles after a beat to a word of no lane is taken under lane traffic
    for (int k = 7; k <= 15; k++) begin
      prepare_layer(rb + 4, k == 7, 1'b1);
      start_layer(rb + 4);
      wait_beats_left(layer_field(rb + 4, LAYER_BEATS) - 200 - 40 * k, 20000);
      drop_beat();
      repeat (k - 1) @(posedge clk);
      core_reset_assert($sformatf("rst_n %0d cycles after a dropped beat", k), 0.3);
      restart_acts(rb + 4);
      wait_clk(10);
      core_reset_release(release_edge, 0.6);
      status_after_reset(1'b0, 1'b1, $sformatf("rst_n %0d cycles after a beat dropped under layer %0d", k, rb + 4));
    end

    // The banks still hold layer rb + 4
    prepare_layer(rb + 4, 1'b0, 1'b1);
    start_layer(rb + 4);
    finish_layer(rb + 4, 0);
  endtask

  // rst_n pulses shorter than a clk period, at hclk phases through the period, with and without a status
  // message crossing: BUSY falls once the AHB side has seen the core reset and the core's status, whichever
  // crosses first.
  task automatic test_reset_pulse();
    real         widths [3] = '{0.482, 0.2, 0.85};
    real         offset;
    real         phase;
    bit          in_flight;
    logic [31:0] status;

    if (layer_total < rb + 6) begin
      fail("core reset case needs the six layers of the reset tests");
      return;
    end
    for (int step = 0; step < 24; step++) begin
      in_flight = step % 2 == 0;
      if (in_flight) begin
        drop_beat();
        wait_clk(14 + step % 7);
      end
      else
        wait_clk(30 + step);
      @(posedge clk);
      offset = 0.001 * (1 + 2 * ((97 * step) % 470));
      #(offset);
      phase = $realtime - hclk_rise_time;
      rst_n = 1'b0;
      reset_seen_clear = 1'b0;
      #(widths[step % 3]);
      rst_n = 1'b1;
      $display("rst_n pulse of %0.3f ns at %0.3f ns, %0.3f ns after an hclk edge, %s", widths[step % 3],
               $realtime - widths[step % 3], phase, in_flight ? "a FILL_ERROR message crossing" : "no message");
      wait_clk(6);
      status_after_reset(1'b0, in_flight, $sformatf("rst_n pulse %0d of %0.3f ns, %0.3f ns after an hclk edge", step,
                                                    widths[step % 3], phase));
    end

    // A layer runs after the pulses
    restart_acts(rb + 0);
    prepare_layer(rb + 0, 1'b1, 1'b1);
    start_layer(rb + 0);
    finish_layer(rb + 0, 0);
  endtask

  // rst_n for two clk periods and hresetn for one hclk cycle about 2 ns later, soon after a START of a layer with
  // no lane: the request is taken at most once, and BUSY falls after both releases.
  task automatic test_reset_overlap();
    logic [31:0] status;
    longint      start_edge;
    int          base;

    if (layer_total < rb + 6) begin
      fail("core reset case needs the six layers of the reset tests");
      return;
    end
    base = 0;
    for (int step = 0; step < 10; step++) begin
      wait_status(BUSY, 1'b0, 300, status);
      reg_write(CHUNKS, 32'd1);
      reg_write(PASSES, 32'd1);
      reg_write(LANE_MASK, 32'd0);
      arm_empty(0);
      act_pending = 1'b0;
      act_index = base;
      act_limit = base + 1;
      wait_chunks(base + 1, 200);
      reg_write_waits(CTRL, 32'h3, 0);
      start_edge = swd_sram_log_pkg::cycle;
      repeat (step) @(posedge clk);
      @(posedge clk);
      #0.283;
      rst_n = 1'b0;
      reset_seen_clear = 1'b0;
      monitor_abort($sformatf("rst_n %0d cycles after a START", swd_sram_log_pkg::cycle - start_edge));
      fork
        begin
          #(4.0 * half_period);
          rst_n = 1'b1;
        end
        begin
          #2.0;
          @(negedge hclk);
          hresetn = 1'b0;
          @(negedge hclk);
          hresetn = 1'b1;
        end
      join
      $display("rst_n for two clk periods from %0d cycles after a START, hresetn for one hclk cycle 2 ns later", step);
      wait_clk(6);
      act_limit = act_index + 2;
      base = act_limit;
      wait_status(CORE_RESET, 1'b0, 40, status);
      wait_status(BUSY, 1'b0, 300, status);
      if (status[BUSY])
        fail($sformatf("overlap %0d: BUSY still 1 after both resets (STATUS %h)", step, status));
      wait_clk(100);
      reg_read(STATUS, status);
      if (status[BUSY])
        fail($sformatf("overlap %0d: BUSY 1 again after both resets (STATUS %h)", step, status));
      reg_write(STATUS, 32'h1 << DONE);
      clear_reset_seen();
      reg_check(STATUS, 32'h0, $sformatf("overlap %0d, DONE and CORE_RESET_SEEN cleared", step));

      // The request is not taken again: with the core idle, a new START takes one of the chunks offered
      reg_write(LANE_MASK, 32'd0);
      reg_write_waits(CTRL, 32'h3, 0);
      wait_irq(400);
      reg_write(STATUS, 32'h1 << DONE);
      reg_check(STATUS, 32'h0, $sformatf("overlap %0d, a layer with no lane after both resets", step));
      armed_layer = -1;
      base = act_index + 4;
    end

    // A layer with every lane runs after the overlaps, from a window cleared by a core reset
    core_reset_assert("rst_n before the last layer", 0.25);
    wait_clk(5);
    restart_acts(rb + 0);
    core_reset_release(start_edge, 0.25);
    status_after_reset(1'b0, 1'b0, "rst_n before the last layer");
    prepare_layer(rb + 0, 1'b1, 1'b1);
    start_layer(rb + 0);
    finish_layer(rb + 0, 0);
  endtask

  // rst_n in the middle of a layer whose every beat ends its pass and has pairs: pair_last must never show
  // without pair_valid, at any edge, in reset or out of it.
  bit last_needs_pairs = 1'b0;

  always @(negedge clk) begin
    if (last_needs_pairs)
      for (int lane = 0; lane < LANES; lane++)
        if (pair_last[lane] && pair_valid[4*lane +: 4] == 4'b0)
          fail($sformatf("lane %0d shows pair_last without pairs, a beat that layer %0d never sends", lane,
                         rb + 5));
  end

  task automatic test_reset_last();
    real    offsets [6] = '{0.03, 0.27, 0.46, 0.58, 0.81, 0.97};
    longint release_edge;

    if (layer_total < rb + 6) begin
      fail("core reset case needs the six layers of the reset tests");
      return;
    end
    last_needs_pairs = 1'b1;
    restart_acts(rb + 5);
    for (int step = 0; step < 6; step++) begin
      prepare_layer(rb + 5, step == 0, 1'b1);
      ready_mode = step % 2 == 0 ? READY_HIGH : READY_RANDOM;
      start_layer(rb + 5);
      wait_beats_left(layer_field(rb + 5, LAYER_BEATS) - 60 - 30 * step, 20000);
      core_reset_assert($sformatf("rst_n at %0.2f of the clk period in layer %0d", offsets[step], rb + 5),
                        offsets[step]);
      restart_acts(rb + 5);
      ready_mode = READY_HIGH;
      wait_clk(5);
      core_reset_release(release_edge, 0.45);
      status_after_reset(1'b0, 1'b0, $sformatf("rst_n at %0.2f of the clk period in layer %0d", offsets[step],
                                               rb + 5));
    end
    prepare_layer(rb + 5, 1'b0, 1'b1);
    start_layer(rb + 5);
    finish_layer(rb + 5, 0);
    last_needs_pairs = 1'b0;
  endtask

  // The reset tests run in a process of their own, since the simulator inlines every task into the process that
  // calls it, and one process holding all tests compiles too slowly.
  bit reset_test_go = 1'b0;
  bit reset_test_end = 1'b0;

  initial begin : reset_tests
    wait (reset_test_go);
    test_reset_done();
    test_reset_last();
    test_reset_pulse();
    test_reset_overlap();
    reset_test_end = 1'b1;
  end

  // MAIN
  initial begin : main
    logic [31:0] status;
    for (int i = 0; i < MAX_ACTS; i++)
      accept_edge[i] = -1;
    for (int lane = 0; lane < LANES; lane++)
      for (int word = 0; word < 64; word++)
        bitmap_shadow[lane][word] = '0;
    foreach (stall_histogram[i]) stall_histogram[i] = 0;
    reset_lane_records();
    clear_holds();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    if (random_state == 0)
      random_state = 32'h1;
    swd_sram_log_pkg::enabled = 1'b1;
    measure_enabled = test_name == "workload" || test_name == "short" || test_name == "multipass" ||
                      test_name == "mask" || test_name == "contention";
    $display("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, 2.0 * half_period);

    load_case(case_name);
    if (errors > 0)
      finish_bench();

    if (test_name != "powerup") begin
      power_up(test_name != "regs");
      wait_clk(10);
    end
    // With this clear, the fill test's eight beats to words of no built lane fall several to one status message,
    // which is the case where a fill-error toggle flipped once per beat cancels out.
    if (test_name != "regs" && test_name != "powerup") begin
      wait_status(CORE_RESET, 1'b0, 40, status);
      clear_reset_seen();
    end
    steady_allowed = test_name == "multipass" || test_name == "short" || test_name == "mask" ||
                     test_name == "contention";

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "short": test_short();
      "multipass": test_multipass();
      "mask": test_mask();
      "contention": test_contention();
      "fill": test_fill();
      "core_reset": begin
        test_core_reset();
        reset_test_go = 1'b1;
        wait (reset_test_end);
      end
      "ahb_reset": test_fabric_reset();
      "regs": test_registers();
      "powerup": test_power_up();
      default: fail({"unknown test ", test_name});
    endcase

    // No beat or read after the last layer
    wait_clk(50);
    check_no_reads("after the last layer");
    check_fill_written("at the end of the run");
    $display("run ended at cycle %0d, %0d fill beats taken", swd_sram_log_pkg::cycle, fill_accepted);
    finish_bench();
  end

endmodule
