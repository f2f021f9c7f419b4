// Layered min-sum LDPC decoder partition.
// One circulant of 80 lanes is read, updated and written back per cycle through
// a read pipeline, the layer FIFO and a write-back pipeline, with a column
// scoreboard between them. Every port is registered here, and every memory sits
// behind its wrapper with its inputs driven from registers in the units.
module bhs_dec #(
  parameter int LANES = 80
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               llr_valid,
  input  logic [3*LANES-1:0] llr_data,
  input  logic               llr_last,
  input  logic [15:0]        llr_tag,
  output logic               llr_credit,

  input  logic               cfg_valid,
  input  logic [12:0]        cfg_addr,
  input  logic [31:0]        cfg_data,
  output logic               cfg_ready,

  output logic               rpt_valid,
  output logic [15:0]        rpt_data,
  output logic               rpt_last,
  input  logic               rpt_credit,

  // verilator lint_off UNUSEDSIGNAL
  input  logic               scan_en,
  input  logic               scan_mode,
  input  logic [41:0]        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [41:0]        scan_out
);

  localparam int MINIMA_BITS = 17 * LANES;
  localparam int PRIOR_BITS = 6 * LANES;

  // Reset and port registers
  logic               reset_n_q;
  logic               reset;
  logic               llr_valid_q;
  logic [3*LANES-1:0] llr_data_q;
  logic               llr_last_q;
  logic [15:0]        llr_tag_q;
  logic               cfg_valid_q;
  logic [12:0]        cfg_addr_q;
  logic [31:0]        cfg_data_q;
  logic               rpt_credit_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      llr_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      rpt_credit_q <= 1'b0;
    end else begin
      llr_valid_q <= llr_valid;
      cfg_valid_q <= cfg_valid;
      rpt_credit_q <= rpt_credit;
    end
    llr_data_q <= llr_data;
    llr_last_q <= llr_last;
    llr_tag_q <= llr_tag;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  assign scan_out = '0;

  logic [LANES/2-1:0] llr_signs;

  for (genvar j = 0; j < LANES / 2; j++) begin : g_llr_sign
    assign llr_signs[j] = llr_data_q[6*j+5];
  end

  // Control
  logic        cfg_edge;
  logic        cfg_spare;
  logic [2:0]  codeword_limit;
  logic        load_start;
  logic        load_valid;
  logic [7:0]  load_beat;
  logic        scan_done;
  logic        check_valid;
  logic        check_load;
  logic [2:0]  check_iteration;
  logic        syndrome_zero;
  logic        decode_start;
  logic        spare_restart;
  logic        spare_ready;
  logic        table_error;
  logic [2:0]  read_iteration;
  logic        layer_closed;
  logic        layers_idle;
  logic        report_room;
  logic        stop_now;
  logic        flush;
  logic        sweep_start;
  logic        sweep_done;
  logic [13:0] sweep_total;
  logic        count_valid;
  logic [6:0]  count;
  logic [3:0]  count_layer;
  logic        count_report;
  logic [2:0]  count_iteration;
  logic [13:0] corrected_even;
  logic [13:0] corrected_odd;
  logic        enqueue;
  logic [48:0] entry;
  logic [2:0]  queue_count;

  // Write-back stages
  logic              w1_valid;
  logic              w1_lii;
  logic [6:0]        w1_shift;
  logic              w2_valid;
  logic              w2_lii;
  logic              w2_lil;
  logic              w2_iteration_end;
  logic [3:0]        w2_layer;
  logic [2:0]        w2_iteration;
  logic [LANES-1:0]  w2_hard;

  bhs_dec_ctrl u_ctrl (
    .clk(clk),
    .reset(reset),
    .llr_valid(llr_valid_q),
    .llr_last(llr_last_q),
    .llr_tag(llr_tag_q),
    .cfg_valid(cfg_valid_q),
    .cfg_addr(cfg_addr_q),
    .cfg_limit(cfg_data_q[2:0]),
    .llr_credit(llr_credit),
    .cfg_ready(cfg_ready),
    .cfg_edge(cfg_edge),
    .cfg_spare(cfg_spare),
    .codeword_limit(codeword_limit),
    .load_start(load_start),
    .load_valid(load_valid),
    .load_beat(load_beat),
    .scan_done(scan_done),
    .decode_start(decode_start),
    .spare_restart(spare_restart),
    .spare_ready(spare_ready),
    .table_error(table_error),
    .read_iteration(read_iteration),
    .layer_closed(layer_closed),
    .layers_idle(layers_idle),
    .report_room(report_room),
    .check_valid(check_valid),
    .check_load(check_load),
    .check_iteration(check_iteration),
    .syndrome_zero(syndrome_zero),
    .stop_now(stop_now),
    .flush(flush),
    .sweep_start(sweep_start),
    .sweep_done(sweep_done),
    .sweep_total(sweep_total),
    .count_valid(count_valid),
    .count(count),
    .count_layer(count_layer),
    .count_report(count_report),
    .count_iteration(count_iteration),
    .corrected_even(corrected_even),
    .corrected_odd(corrected_odd),
    .enqueue(enqueue),
    .entry(entry),
    .queue_count(queue_count)
  );

  bhs_dec_report u_report (
    .clk(clk),
    .reset(reset),
    .enqueue(enqueue),
    .entry(entry),
    .queue_count(queue_count),
    .credit(rpt_credit_q),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last)
  );

  // Sequencer and read datapath
  logic               post_ren;
  logic [6:0]         post_raddr;
  // verilator lint_off UNUSEDSIGNAL
  logic [575:0]       post_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic               r0_valid;
  logic               r0_sweep;
  logic               r0_lil;
  logic               r0_lii;
  logic               r0_slot;
  logic               r0_word_end;
  logic               r0_wrap;
  logic               r0_first_iteration;
  logic               r0_odd_layer;
  logic [6:0]         r0_column;
  logic [6:0]         r0_shift;
  logic [5:0]         r0_position;
  logic [LANES-1:0]   r0_signs;
  logic               r2_word_end;
  logic               r3_valid;
  logic               r3_slot;
  logic               r3_word_end;
  logic               r3_wrap;
  logic [15:0]        r3_descriptor;
  logic [LANES-1:0]   r3_signs;
  logic               layer_read_done;
  logic [5:0]         layer_last_position;
  logic               r3_first_iteration;
  logic               r4_valid;
  logic               r4_lil;
  logic [5:0]         r4_position;
  logic [PRIOR_BITS-1:0] r4_prior;
  logic               clear_valid;
  logic [6:0]         clear_column;
  logic               layer_written;
  logic               minima_room;
  logic               edge_ce;
  logic               edge_we;
  logic [7:0]         edge_addr;
  logic [191:0]       edge_wdata;
  logic [191:0]       edge_rdata;

  bhs_dec_seq #(.LANES(LANES)) u_seq (
    .clk(clk),
    .reset(reset),
    .cfg_edge(cfg_edge),
    .cfg_word(cfg_addr_q[10:3]),
    .cfg_lane(cfg_addr_q[2:0]),
    .cfg_data(cfg_data_q),
    .scan_start(load_start),
    .scan_done(scan_done),
    .decode_start(decode_start),
    .max_iterations(codeword_limit),
    .flush(flush),
    .sweep_start(sweep_start),
    .table_error(table_error),
    .read_iteration(read_iteration),
    .layer_closed(layer_closed),
    .layers_idle(layers_idle),
    .report_room(report_room),
    .minima_room(minima_room),
    .clear_valid(clear_valid),
    .clear_column(clear_column),
    .layer_written(layer_written),
    .r3_valid(r3_valid),
    .r3_slot(r3_slot),
    .r3_word_end(r3_word_end),
    .r3_wrap(r3_wrap),
    .r2_word_end(r2_word_end),
    .r3_descriptor(r3_descriptor),
    .r3_signs(r3_signs),
    .post_ren(post_ren),
    .post_raddr(post_raddr),
    .r0_valid(r0_valid),
    .r0_sweep(r0_sweep),
    .r0_lil(r0_lil),
    .r0_lii(r0_lii),
    .r0_slot(r0_slot),
    .r0_word_end(r0_word_end),
    .r0_wrap(r0_wrap),
    .r0_first_iteration(r0_first_iteration),
    .r0_odd_layer(r0_odd_layer),
    .r0_column(r0_column),
    .r0_shift(r0_shift),
    .r0_position(r0_position),
    .r0_signs(r0_signs),
    .edge_ce(edge_ce),
    .edge_we(edge_we),
    .edge_addr(edge_addr),
    .edge_wdata(edge_wdata),
    .edge_rdata(edge_rdata)
  );

  logic [MINIMA_BITS-1:0] old_minima;
  logic [MINIMA_BITS-1:0] finished_minima;
  logic                   fifo_wen;
  logic [5:0]             fifo_waddr;
  logic [511:0]           fifo_wdata;
  logic                   fifo_ren;
  logic [5:0]             fifo_raddr;
  logic [511:0]           fifo_rdata;

  bhs_dec_read #(.LANES(LANES)) u_read (
    .clk(clk),
    .reset(reset),
    .flush(flush),
    .decode_start(decode_start),
    .load_start(load_start),
    .sweep_start(sweep_start),
    .r0_valid(r0_valid),
    .r0_sweep(r0_sweep),
    .r0_lil(r0_lil),
    .r0_lii(r0_lii),
    .r0_slot(r0_slot),
    .r0_word_end(r0_word_end),
    .r0_wrap(r0_wrap),
    .r0_first_iteration(r0_first_iteration),
    .r0_odd_layer(r0_odd_layer),
    .r0_column(r0_column),
    .r0_shift(r0_shift),
    .r0_position(r0_position),
    .r0_signs(r0_signs),
    .post_rdata(post_rdata[7*LANES+13:0]),
    .old_minima(old_minima),
    .r2_word_end(r2_word_end),
    .r3_valid(r3_valid),
    .r3_slot(r3_slot),
    .r3_word_end(r3_word_end),
    .r3_wrap(r3_wrap),
    .r3_descriptor(r3_descriptor),
    .r3_signs(r3_signs),
    .layer_read_done(layer_read_done),
    .layer_last_position(layer_last_position),
    .r3_first_iteration(r3_first_iteration),
    .fifo_wen(fifo_wen),
    .fifo_waddr(fifo_waddr),
    .fifo_wdata(fifo_wdata),
    .r4_valid(r4_valid),
    .r4_lil(r4_lil),
    .r4_position(r4_position),
    .r4_prior(r4_prior),
    .corrected_even(corrected_even),
    .corrected_odd(corrected_odd),
    .sweep_total(sweep_total),
    .sweep_done(sweep_done)
  );

  // Minima banks and memory port
  logic         minima_ce;
  logic         minima_we;
  logic [7:0]   minima_addr;
  logic [127:0] minima_wdata;
  logic [127:0] minima_rdata;
  logic         spare_pop;
  logic [47:0]  spare_entry;

  bhs_dec_minima #(.LANES(LANES)) u_minima (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .flush(flush),
    .decode_start(decode_start),
    .spare_restart(spare_restart),
    .cfg_spare(cfg_spare),
    .cfg_word(cfg_addr_q[10:3]),
    .cfg_lane(cfg_addr_q[2:0]),
    .cfg_data(cfg_data_q),
    .layer_read_done(layer_read_done),
    .r3_first_iteration(r3_first_iteration),
    .r4_valid(r4_valid),
    .r4_lil(r4_lil),
    .r4_position(r4_position),
    .r4_prior(r4_prior),
    .old_minima(old_minima),
    .finished_minima(finished_minima),
    .spare_pop(spare_pop),
    .spare_ready(spare_ready),
    .spare_entry(spare_entry),
    .minima_room(minima_room),
    .minima_ce(minima_ce),
    .minima_we(minima_we),
    .minima_addr(minima_addr),
    .minima_wdata(minima_wdata),
    .minima_rdata(minima_rdata)
  );

  // Write-back datapath
  logic         post_wen;
  logic [6:0]   post_waddr;
  logic [575:0] post_wdata;
  logic [575:0] post_wmask;

  bhs_dec_wb #(.LANES(LANES)) u_wb (
    .clk(clk),
    .reset(reset),
    .flush(flush),
    .decode_start(decode_start),
    .layer_read_done(layer_read_done),
    .layer_last_position(layer_last_position),
    .fifo_ren(fifo_ren),
    .fifo_raddr(fifo_raddr),
    .fifo_rdata(fifo_rdata),
    .finished_minima(finished_minima),
    .stop_now(stop_now),
    .load_valid(load_valid),
    .load_beat(load_beat),
    .load_data(llr_data_q),
    .post_wen(post_wen),
    .post_waddr(post_waddr),
    .post_wdata(post_wdata),
    .post_wmask(post_wmask),
    .clear_valid(clear_valid),
    .clear_column(clear_column),
    .layer_written(layer_written),
    .w1_valid(w1_valid),
    .w1_lii(w1_lii),
    .w1_shift(w1_shift),
    .w2_valid(w2_valid),
    .w2_lii(w2_lii),
    .w2_lil(w2_lil),
    .w2_iteration_end(w2_iteration_end),
    .w2_layer(w2_layer),
    .w2_iteration(w2_iteration),
    .w2_hard(w2_hard)
  );

  // Syndrome bank and unsatisfied-check counts
  bhs_dec_synd #(.LANES(LANES)) u_synd (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load_start(load_start),
    .load_valid(load_valid),
    .load_beat(load_beat),
    .load_signs(llr_signs),
    .spare_ready(spare_ready),
    .spare_entry(spare_entry),
    .spare_pop(spare_pop),
    .w1_valid(w1_valid),
    .w1_lii(w1_lii),
    .w1_shift(w1_shift),
    .w2_valid(w2_valid),
    .w2_lii(w2_lii),
    .w2_lil(w2_lil),
    .w2_iteration_end(w2_iteration_end),
    .w2_layer(w2_layer),
    .w2_iteration(w2_iteration),
    .w2_hard(w2_hard),
    .check_valid(check_valid),
    .check_load(check_load),
    .check_iteration(check_iteration),
    .syndrome_zero(syndrome_zero),
    .count_valid(count_valid),
    .count(count),
    .count_layer(count_layer),
    .count_report(count_report),
    .count_iteration(count_iteration)
  );

  // Posterior memory: one 576-bit word per block column
  for (genvar k = 0; k < 9; k++) begin : g_post
    bhs_sram_rf128x64 u_sram (
      .clk(clk),
      .wen(post_wen),
      .waddr(post_waddr),
      .wdata(post_wdata[64*k +: 64]),
      .wmask(post_wmask[64*k +: 64]),
      .ren(post_ren),
      .raddr(post_raddr),
      .rdata(post_rdata[64*k +: 64])
    );
  end

  // Layer FIFO: one 512-bit entry per circulant between read and write-back
  for (genvar k = 0; k < 8; k++) begin : g_fifo
    bhs_sram_rf64x64 u_sram (
      .clk(clk),
      .wen(fifo_wen),
      .waddr(fifo_waddr),
      .wdata(fifo_wdata[64*k +: 64]),
      .wmask({64{1'b1}}),
      .ren(fifo_ren),
      .raddr(fifo_raddr),
      .rdata(fifo_rdata[64*k +: 64])
    );
  end

  // Edge table: word bits [127:0] and [191:128] side by side
  bhs_sram_sp256x128 u_edge_low (
    .clk(clk),
    .ce(edge_ce),
    .we(edge_we),
    .addr(edge_addr),
    .wdata(edge_wdata[127:0]),
    .rdata(edge_rdata[127:0])
  );

  bhs_sram_sp256x64 u_edge_high (
    .clk(clk),
    .ce(edge_ce),
    .we(edge_we),
    .addr(edge_addr),
    .wdata(edge_wdata[191:128]),
    .rdata(edge_rdata[191:128])
  );

  // Minima memory with the spare rows
  bhs_sram_sp256x128 u_minima_ram (
    .clk(clk),
    .ce(minima_ce),
    .we(minima_we),
    .addr(minima_addr),
    .wdata(minima_wdata),
    .rdata(minima_rdata)
  );

  // Schedule assertions
  // They wait for the first reset, because a bench may start every register
  // at random as at power-up. The flag itself must start set, so it takes an
  // initial value, which simulation applies after the random start; nothing but
  // the assertions reads the flag, so synthesis removes it with them.
  logic unchecked;

  initial unchecked = 1'b1;

  always_ff @(posedge clk) begin
    if (reset)
      unchecked <= 1'b0;
  end

  // The stop is decided from the syndrome in the cycle after an iteration's
  // last write-back, so no write-back of the next iteration may reach the
  // posterior memory in that cycle, and none at all once the codeword stops.
  stop_before_next_iteration: assert property (@(posedge clk) disable iff (reset || unchecked)
    w2_valid && w2_iteration_end |=> check_valid && !check_load && !w2_valid);

  nothing_after_stop: assert property (@(posedge clk) disable iff (reset || unchecked)
    w2_valid |-> !$past(stop_now) && !$past(stop_now, 2) && !$past(stop_now, 3));

  nothing_during_sweep: assert property (@(posedge clk) disable iff (reset || unchecked)
    r0_sweep |-> !w2_valid);

  // A layer's FIFO reads start only after the last one of the layer before,
  // and load beats never meet a write-back on the posterior write port.
  one_layer_on_fifo: assert property (@(posedge clk) disable iff (reset || unchecked)
    layer_read_done |=> !w1_valid || layer_written);

  one_source_on_write_port: assert property (@(posedge clk) disable iff (reset || unchecked)
    !(load_valid && w1_valid));

endmodule
