// Row minima banks and the minima memory port.
// Four banks of LANES rows {parity, index, second, first}: old minima of the layer
// being read, old minima preloaded for the layer after it, the running minima and
// the finished minima used by write-back. Each layer the memory port writes the
// finished bank (11 words), preloads the layer two ahead (11 words) and reads the
// spare rows that feed the syndrome bank, which take priority.
module bhs_dec_minima #(
  parameter int LANES = 80
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 flush,
  input  logic                 decode_start,
  input  logic                 spare_restart,

  // Configuration writes while idle
  input  logic                 cfg_spare,
  input  logic [7:0]           cfg_word,
  input  logic [2:0]           cfg_lane,
  input  logic [31:0]          cfg_data,

  // Layer events from the read datapath
  input  logic                 layer_read_done,
  input  logic                 r3_first_iteration,
  input  logic                 r4_valid,
  input  logic                 r4_lil,
  input  logic [5:0]           r4_position,
  input  logic [6*LANES-1:0]   r4_prior,

  // Banks
  output logic [17*LANES-1:0]  old_minima,
  output logic [17*LANES-1:0]  finished_minima,

  // Spare rows for the syndrome bank
  input  logic                 spare_pop,
  output logic                 spare_ready,
  output logic [47:0]          spare_entry,

  // Room to close a layer
  output logic                 minima_room,

  // Minima SRAM
  output logic                 minima_ce,
  output logic                 minima_we,
  output logic [7:0]           minima_addr,
  output logic [127:0]         minima_wdata,
  input  logic [127:0]         minima_rdata
);

  localparam int BANK = 17 * LANES;
  localparam int WORDS = (BANK + 127) / 128;
  localparam int LOAD_WORDS = 58;
  localparam int ORDER_WORDS = 39;
  localparam logic [7:0] LOAD_BASE = 8'd132;
  localparam logic [7:0] ORDER_BASE = 8'd190;

  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_SPARE = 2'd1;
  localparam logic [1:0] READ_PRELOAD = 2'd2;

  // Running two-minimum update, one cycle per circulant
  logic [BANK-1:0] running_minima;
  logic [BANK-1:0] running_next;

  for (genvar r = 0; r < LANES; r++) begin : g_update
    logic [5:0] prior;
    logic [4:0] magnitude;
    logic [4:0] minimum1;
    logic [4:0] minimum2;
    logic [5:0] index;
    logic       parity;

    assign prior = r4_prior[6*r +: 6];
    assign magnitude = prior[5] ? 5'(-prior) : prior[4:0];

    always_comb begin
      if (r4_position == 6'd0) begin
        minimum1 = 5'd31;
        minimum2 = 5'd31;
        index = 6'd0;
        parity = 1'b0;
      end else begin
        minimum1 = running_minima[17*r +: 5];
        minimum2 = running_minima[17*r+5 +: 5];
        index = running_minima[17*r+10 +: 6];
        parity = running_minima[17*r+16];
      end
      running_next[17*r+16] = parity ^ prior[5];
      if (magnitude < minimum1) begin
        running_next[17*r +: 5] = magnitude;
        running_next[17*r+5 +: 5] = minimum1;
        running_next[17*r+10 +: 6] = r4_position;
      end else begin
        running_next[17*r +: 5] = minimum1;
        running_next[17*r+5 +: 5] = (magnitude < minimum2) ? magnitude : minimum2;
        running_next[17*r+10 +: 6] = index;
      end
    end
  end

  // Banks on gated clocks
  logic running_clk;
  logic finished_clk;
  logic old_clk;
  logic [BANK-1:0] preload_minima;

  bhs_icg u_running_gate (
    .clk(clk),
    .en(r4_valid),
    .scan_en(scan_en),
    .gclk(running_clk)
  );

  bhs_icg u_finished_gate (
    .clk(clk),
    .en(r4_valid && r4_lil),
    .scan_en(scan_en),
    .gclk(finished_clk)
  );

  bhs_icg u_old_gate (
    .clk(clk),
    .en(layer_read_done),
    .scan_en(scan_en),
    .gclk(old_clk)
  );

  always_ff @(posedge running_clk) begin
    running_minima <= running_next;
  end

  always_ff @(posedge finished_clk) begin
    finished_minima <= running_next;
  end

  always_ff @(posedge old_clk) begin
    old_minima <= preload_minima;
  end

  // Preload bank, one gate per memory word
  logic [1:0] read_at_pins;
  logic [1:0] read_arriving;
  logic [3:0] preload_word_at_pins;
  logic [3:0] preload_word_arriving;
  for (genvar k = 0; k < WORDS; k++) begin : g_preload
    localparam int USED = (BANK - 128 * k < 128) ? BANK - 128 * k : 128;
    logic word_clk;
    logic [USED-1:0] word;

    bhs_icg u_word_gate (
      .clk(clk),
      .en((read_arriving == READ_PRELOAD) && (preload_word_arriving == 4'(k))),
      .scan_en(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= minima_rdata[USED-1:0];
    end

    assign preload_minima[128*k +: USED] = word;
  end

  // Layer counters for memory addresses
  logic [3:0] finish_layer;
  logic [3:0] copy_layer;
  logic [3:0] write_layer;
  logic [3:0] write_remaining;
  logic [3:0] write_word;
  logic [3:0] preload_layer;
  logic [3:0] preload_remaining;
  logic [3:0] preload_word;
  logic       preload_needed;

  // Iteration 1 has no old minima: preloads for its own layers are skipped
  assign preload_needed = !(r3_first_iteration && (copy_layer <= 4'd9));

  function automatic logic [7:0] layer_base(input logic [3:0] layer);
    return {4'd0, layer} * 8'(WORDS);
  endfunction

  function automatic logic [3:0] plus_two(input logic [3:0] layer);
    return (layer >= 4'd10) ? layer - 4'd10 : layer + 4'd2;
  endfunction

  // Spare row queue: two words, entries consumed in order
  logic         spare_enable;
  logic         spare_load_mode;
  logic [5:0]   spare_fetch_word;
  logic [107:0] queue0;
  logic [107:0] queue1;
  logic         queue0_valid;
  logic         queue1_valid;
  logic [1:0]   queue0_last;
  logic [1:0]   queue1_last;
  logic [1:0]   spare_index;
  logic [1:0]   fetch_last;
  logic [WORDS*128-1:0] finished_minima_words;
  logic [1:0]   queue_last_at_pins;
  logic [1:0]   queue_last_arriving;
  logic         queue_restart;
  logic         spare_want;
  logic         spare_shift;
  logic         spare_push;
  logic         after0_valid;
  logic         after1_valid;

  assign fetch_last = spare_load_mode ? 2'd1 : ((spare_fetch_word == 6'(ORDER_WORDS - 1)) ? 2'd1 : 2'd2);
  assign spare_shift = spare_pop && (spare_index == queue0_last);
  assign spare_push = (read_arriving == READ_SPARE);
  assign after0_valid = spare_shift ? queue1_valid : queue0_valid;
  assign after1_valid = spare_shift ? 1'b0 : queue1_valid;
  assign spare_want = spare_enable
                      && (2'(after0_valid) + 2'(after1_valid) + 2'(spare_push)
                          + 2'(read_at_pins == READ_SPARE) <= 2'd1);

  always_comb begin
    spare_entry = '0;
    for (int k = 0; k < 4; k++) begin
      if (spare_load_mode)
        spare_entry[12*k +: 12] = queue0[48*spare_index + 12*k +: 12];
      else if (k < 3)
        spare_entry[12*k +: 12] = queue0[36*spare_index + 12*k +: 12];
    end
  end

  // Port schedule
  logic cfg_commit;
  logic [95:0] cfg_staged;
  logic spare_go;
  logic preload_go;
  logic write_go;

  assign cfg_commit = cfg_spare && (cfg_lane == 3'd3);
  assign queue_restart = spare_restart || decode_start || cfg_commit || flush;
  assign spare_ready = queue0_valid;
  assign spare_go = !queue_restart && spare_want;
  assign preload_go = !cfg_commit && !spare_want && (preload_remaining != 4'd0);
  assign write_go = !cfg_commit && !spare_want && (preload_remaining == 4'd0) && (write_remaining != 4'd0);

  assign minima_room = (preload_remaining <= 4'd1) && (write_remaining <= 4'd2);

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      minima_ce <= 1'b0;
      minima_we <= 1'b0;
      read_at_pins <= READ_NONE;
      read_arriving <= READ_NONE;
    end else begin
      minima_ce <= cfg_commit || spare_go || preload_go || write_go;
      minima_we <= cfg_commit || write_go;
      read_arriving <= queue_restart ? READ_NONE : read_at_pins;
      read_at_pins <= spare_go ? READ_SPARE : (preload_go ? READ_PRELOAD : READ_NONE);
    end
  end

  always_ff @(posedge clk) begin
    preload_word_arriving <= preload_word_at_pins;
    if (cfg_commit)
      minima_addr <= cfg_word;
    else if (spare_go)
      minima_addr <= (spare_load_mode ? LOAD_BASE : ORDER_BASE) + 8'(spare_fetch_word);
    else if (preload_go)
      minima_addr <= layer_base(preload_layer) + 8'(preload_word);
    else
      minima_addr <= layer_base(write_layer) + 8'(write_word);
    if (preload_go)
      preload_word_at_pins <= preload_word;
    if (cfg_commit) begin
      minima_wdata <= {cfg_data, cfg_staged};
    end else if (write_go) begin
      minima_wdata <= finished_minima_words[128*write_word +: 128];
    end
  end

  // Spare slices 0 to 2 wait in a register of their own, because decoding
  // writes minima_wdata between two slice writes
  always_ff @(posedge clk) begin
    if (cfg_spare) begin
      for (int j = 0; j < 3; j++) begin
        if (cfg_lane == 3'(j))
          cfg_staged[32*j +: 32] <= cfg_data;
      end
    end
  end

  assign finished_minima_words = {{(WORDS*128-BANK){1'b0}}, finished_minima};

  // Finished-bank writes and preloads
  always_ff @(posedge clk) begin
    if (reset || flush || decode_start) begin
      write_remaining <= 4'd0;
      preload_remaining <= 4'd0;
      finish_layer <= 4'd0;
      copy_layer <= 4'd0;
    end else begin
      if (r4_valid && r4_lil) begin
        write_remaining <= 4'(WORDS);
        write_word <= 4'd0;
        write_layer <= finish_layer;
        finish_layer <= (finish_layer == 4'd11) ? 4'd0 : finish_layer + 4'd1;
      end else if (write_go) begin
        write_remaining <= write_remaining - 4'd1;
        write_word <= write_word + 4'd1;
      end
      if (layer_read_done) begin
        preload_remaining <= preload_needed ? 4'(WORDS) : 4'd0;
        preload_word <= 4'd0;
        preload_layer <= plus_two(copy_layer);
        copy_layer <= (copy_layer == 4'd11) ? 4'd0 : copy_layer + 4'd1;
      end else if (preload_go) begin
        preload_remaining <= preload_remaining - 4'd1;
        preload_word <= preload_word + 4'd1;
      end
    end
  end

  // Spare queue
  always_ff @(posedge clk) begin
    if (reset) begin
      spare_enable <= 1'b0;
      queue0_valid <= 1'b0;
      queue1_valid <= 1'b0;
    end else if (queue_restart) begin
      spare_enable <= 1'b1;
      spare_load_mode <= !decode_start;
      spare_fetch_word <= 6'd0;
      queue0_valid <= 1'b0;
      queue1_valid <= 1'b0;
      spare_index <= 2'd0;
    end else begin
      if (spare_go) begin
        if (spare_load_mode && (spare_fetch_word == 6'(LOAD_WORDS - 1)))
          spare_enable <= 1'b0;
        spare_fetch_word <= (fetch_last == 2'd1 && !spare_load_mode) ? 6'd0 : spare_fetch_word + 6'd1;
        queue_last_at_pins <= fetch_last;
      end
      queue_last_arriving <= queue_last_at_pins;
      if (spare_pop)
        spare_index <= spare_shift ? 2'd0 : spare_index + 2'd1;
      queue0_valid <= after0_valid || spare_push;
      queue1_valid <= after1_valid || (spare_push && after0_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (spare_shift && queue1_valid) begin
      queue0 <= queue1;
      queue0_last <= queue1_last;
    end else if (spare_push && !after0_valid) begin
      queue0 <= minima_rdata[107:0];
      queue0_last <= queue_last_arriving;
    end
    if (spare_push && after0_valid) begin
      queue1 <= minima_rdata[107:0];
      queue1_last <= queue_last_arriving;
    end
  end

endmodule
