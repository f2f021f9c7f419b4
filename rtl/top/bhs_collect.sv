// Report collector.
// Report beats from the four decoders are assembled into 64-bit words in a small
// credited buffer per decoder, and the words are taken one at a time. Final
// reports update the histogram record of their wordline and offset, pass reports
// of layer 11 for codeword 0 at offset 0 update the trajectory word, and every
// other pass report is dropped. Each update is a whole read-modify-write of one
// word before the next one starts, so two reports for one word both land. A
// wordline's record belongs to the block of its first final report, and the
// first report of a later block starts it again from zero. Blocks change only at
// the distributor's block start, when no earlier codeword is in flight, so late
// reports still add to their own block's records. Reports of codewords taken
// before a statistics clear are dropped.
module bhs_collect (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [3:0]    rpt_valid,
  input  logic [63:0]   rpt_data,
  input  logic [3:0]    rpt_last,
  output logic [3:0]    rpt_credit,

  input  logic [3:0]    codewords_per_read,
  input  logic          block_pending,
  input  logic          block_started,
  input  logic [3:0]    codeword_taken,
  input  logic          clear_request,
  output logic          clear_done,
  output logic          clear_running,
  output logic [31:0]   codewords_done,

  input  logic          window_request,
  input  logic          window_select,
  input  logic          window_write,
  input  logic [13:2]   window_address,
  input  logic [31:0]   window_wdata,
  output logic          window_ack,
  output logic [31:0]   window_rdata,

  output logic          hist_ce,
  output logic          hist_we,
  output logic [7:0]    hist_addr,
  output logic [255:0]  hist_wdata,
  input  logic [255:0]  hist_rdata,

  output logic          traj_ce,
  output logic          traj_we,
  output logic [7:0]    traj_addr,
  output logic [63:0]   traj_wdata,
  input  logic [63:0]   traj_rdata,

  output logic          fit_valid,
  input  logic          fit_ready,
  output logic [7:0]    fit_wordline,
  output logic [127:0]  fit_corrected,
  output logic [31:0]   fit_failed,
  output logic          final_counted
);

  // Beat inputs
  logic [3:0]  beat_valid;
  logic [63:0] beat_data;
  logic [3:0]  beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= rpt_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= rpt_data;
    beat_last <= rpt_last;
  end

  // Word assembly, one word per decoder
  logic [63:0] assembly_word [4];
  logic [1:0]  assembly_count [4];
  logic [3:0]  assembly_full;
  logic [3:0]  word_take;

  for (genvar i = 0; i < 4; i++) begin : g_assembly
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        assembly_count[i] <= '0;
        assembly_full[i] <= 1'b0;
      end else if (beat_valid[i]) begin
        assembly_count[i] <= beat_last[i] ? 2'd0 : assembly_count[i] + 2'd1;
        assembly_full[i] <= beat_last[i];
      end else if (word_take[i]) begin
        assembly_full[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        if (beat_valid[i] && assembly_count[i] == 2'(k)) begin
          assembly_word[i][16*k +: 16] <= beat_data[16*i +: 16];
        end
      end
    end
  end

  // Credits for one word per decoder. The first credits wait a few cycles
  // after reset, because the decoders leave reset a cycle after us.
  logic [2:0] credit_owed [4];
  logic [2:0] startup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup <= '0;
    end else begin
      startup <= {startup[1:0], 1'b1};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_owed[i] <= 3'd4;
        rpt_credit[i] <= 1'b0;
      end else begin
        rpt_credit[i] <= startup[2] & (credit_owed[i] != 3'd0);
        credit_owed[i] <= credit_owed[i] - {2'd0, startup[2] & (credit_owed[i] != 3'd0)} + (word_take[i] ? 3'd4 : 3'd0);
      end
    end
  end

  // Round-robin choice of the next report word
  logic        report_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] report_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        report_take;
  logic [1:0]  last_served;
  logic [1:0]  next_served;

  always_comb begin
    next_served = last_served;
    report_valid = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (assembly_full[2'(last_served + 2'(step))]) begin
        next_served = 2'(last_served + 2'(step));
        report_valid = 1'b1;
      end
    end
  end

  assign report_word = assembly_word[next_served];
  assign word_take = report_take ? (4'b0001 << next_served) : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= '0;
    end else if (report_take) begin
      last_served <= next_served;
    end
  end

  // Report fields
  logic        report_final;
  logic        report_trajectory;
  logic [7:0]  report_wordline;
  logic [2:0]  report_offset;
  logic [2:0]  pass_iteration;

  assign report_final = (report_word[63:62] == 2'b10);
  assign report_wordline = report_word[53:46];
  assign report_offset = report_word[56:54];
  assign pass_iteration = report_word[45:43];
  assign report_trajectory = (report_word[63:62] == 2'b01) && (report_word[42:39] == 4'd11) &&
                             (report_word[60:57] == 4'd0) && (report_offset == 3'd0) &&
                             (pass_iteration != 3'd0) && (pass_iteration <= 3'd4);

  // Codewords in flight on each decoder, and those of them taken before the
  // last clear. A decoder reports its codewords in the order it took them, so
  // its next stale final reports are those of the dropped block.
  logic [3:0] decoder_flight [4];
  logic [3:0] decoder_stale [4];
  logic [3:0] final_take;
  logic       report_stale;
  logic       clear_start;

  assign final_take = report_final ? word_take : 4'b0000;
  assign report_stale = (decoder_stale[next_served] != 4'd0);

  for (genvar i = 0; i < 4; i++) begin : g_flight
    logic [3:0] flight_next;

    assign flight_next = decoder_flight[i] + {3'd0, codeword_taken[i]} - {3'd0, final_take[i]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        decoder_flight[i] <= '0;
        decoder_stale[i] <= '0;
      end else begin
        decoder_flight[i] <= flight_next;
        if (clear_start) begin
          decoder_stale[i] <= flight_next;
        end else if (final_take[i] && decoder_stale[i] != 4'd0) begin
          decoder_stale[i] <= decoder_stale[i] - 4'd1;
        end
      end
    end
  end

  // Memory sequencer. Fixed priority at every idle point: a statistics clear,
  // then a window access, then the next report. Each is served to the end of
  // its read-modify-write before anything else touches either memory.
  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_READ,
    STEP_CAPTURE,
    STEP_EXTRACT,
    STEP_MODIFY,
    STEP_WRITE,
    STEP_CHECK,
    STEP_CLEAR,
    STEP_CLEAR_WAIT
  } step_t;

  step_t       step;
  logic        op_hist;
  logic        op_window;
  logic        op_write;
  logic [2:0]  op_slice;
  logic [13:0] op_corrected;
  logic        op_failed;
  logic [2:0]  op_iterations;
  logic [9:0]  op_unsat;
  logic [31:0] op_wdata;
  logic        op_current;
  logic [255:0] word;
  logic [31:0] slice;
  logic [31:0] new_slice;
  logic        reached;
  logic [7:0]  clear_address;
  logic        notify_pending;
  logic        window_pending;
  logic        start_window;
  logic        start_report;
  logic        clear_taken;
  logic        clear_pending;

  assign notify_pending = fit_valid;
  assign window_pending = window_request & window_select & ~window_ack;
  assign start_window = (step == STEP_IDLE) && !clear_pending && window_pending;
  assign start_report = (step == STEP_IDLE) && !clear_pending && !window_pending && report_valid &&
                        !(report_final && notify_pending);
  assign report_take = start_report;
  assign clear_start = (step == STEP_IDLE) && clear_pending;

  // Clear taken on. A control reset can drop clear_request after the write was
  // answered, and the clear must still run whole.
  always_ff @(posedge clk) begin
    if (!rst_n || step == STEP_CLEAR) begin
      clear_taken <= 1'b0;
    end else if (clear_request && !clear_done) begin
      clear_taken <= 1'b1;
    end
  end

  assign clear_pending = clear_taken | (clear_request & ~clear_done);
  assign clear_running = clear_taken | (step == STEP_CLEAR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      hist_ce <= 1'b0;
      hist_we <= 1'b0;
      traj_ce <= 1'b0;
      traj_we <= 1'b0;
      window_ack <= 1'b0;
      clear_done <= 1'b0;
      clear_address <= '0;
    end else begin
      hist_ce <= 1'b0;
      hist_we <= 1'b0;
      traj_ce <= 1'b0;
      traj_we <= 1'b0;
      if (!window_request) begin
        window_ack <= 1'b0;
      end
      unique case (step)
        STEP_IDLE: begin
          if (clear_pending) begin
            clear_address <= '0;
            step <= STEP_CLEAR;
          end else if (start_window) begin
            hist_ce <= ~window_address[13];
            traj_ce <= window_address[13];
            step <= STEP_READ;
          end else if (start_report && !report_stale && (report_final || report_trajectory)) begin
            hist_ce <= report_final;
            traj_ce <= ~report_final;
            step <= STEP_READ;
          end
        end
        STEP_READ: step <= STEP_CAPTURE;
        STEP_CAPTURE: step <= STEP_EXTRACT;
        STEP_EXTRACT: step <= STEP_MODIFY;
        STEP_MODIFY: begin
          if (op_window && !op_write) begin
            window_ack <= window_request;
            step <= STEP_IDLE;
          end else begin
            hist_ce <= op_hist;
            hist_we <= op_hist;
            traj_ce <= ~op_hist;
            traj_we <= ~op_hist;
            step <= STEP_WRITE;
          end
        end
        STEP_WRITE: begin
          if (op_window) begin
            window_ack <= window_request;
          end
          step <= (op_hist && !op_window) ? STEP_CHECK : STEP_IDLE;
        end
        STEP_CHECK: step <= STEP_IDLE;
        STEP_CLEAR: begin
          hist_ce <= 1'b1;
          hist_we <= 1'b1;
          traj_ce <= 1'b1;
          traj_we <= 1'b1;
          clear_address <= clear_address + 8'd1;
          if (clear_address == 8'd255) begin
            clear_done <= clear_request;
            step <= clear_request ? STEP_CLEAR_WAIT : STEP_IDLE;
          end
        end
        default: begin
          if (!clear_request) begin
            clear_done <= 1'b0;
            step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  // Operation of the current step
  always_ff @(posedge clk) begin
    if (start_window) begin
      op_hist <= ~window_address[13];
      op_window <= 1'b1;
      op_write <= window_write;
      op_slice <= window_address[13] ? {2'd0, window_address[2]} : window_address[4:2];
      op_wdata <= window_wdata;
    end else if (start_report) begin
      op_hist <= report_final;
      op_window <= 1'b0;
      op_write <= 1'b1;
      op_slice <= report_offset;
    end
    if (start_report) begin
      op_corrected <= report_word[40:27];
      op_failed <= (report_word[45:44] != 2'd0);
      op_iterations <= report_final ? report_word[43:41] : pass_iteration;
      op_unsat <= report_word[24:15];
    end
  end

  // Memory addresses
  always_ff @(posedge clk) begin
    if (step == STEP_IDLE) begin
      if (start_window) begin
        hist_addr <= window_address[12:5];
        traj_addr <= window_address[10:3];
      end else begin
        hist_addr <= report_wordline;
        traj_addr <= report_wordline;
      end
    end else if (step == STEP_CLEAR) begin
      hist_addr <= clear_address;
      traj_addr <= clear_address;
    end
  end

  // Word capture, update and write-back
  logic [15:0] sum_next;
  logic [16:0] sum_wide;
  logic [3:0]  done_next;
  logic [3:0]  failed_next;
  logic [2:0]  iterations_next;

  assign sum_wide = {1'b0, slice[15:0]} + {3'd0, op_corrected};
  assign sum_next = sum_wide[16] ? 16'hffff : sum_wide[15:0];
  assign done_next = (slice[19:16] == 4'hf) ? 4'hf : slice[19:16] + 4'd1;
  assign failed_next = (op_failed && slice[23:20] != 4'hf) ? slice[23:20] + 4'd1 : slice[23:20];
  assign iterations_next = (op_iterations > slice[26:24]) ? op_iterations : slice[26:24];

  always_ff @(posedge clk) begin
    unique case (step)
      STEP_CAPTURE: begin
        word[63:0] <= op_hist ? hist_rdata[63:0] : traj_rdata;
        if (op_hist) begin
          word[255:64] <= hist_rdata[255:64];
        end
        if (op_hist && !op_window && !op_current) begin
          word <= '0;
        end
      end
      STEP_EXTRACT: begin
        slice <= word[32*op_slice +: 32];
      end
      STEP_MODIFY: begin
        if (op_write && (op_hist || op_window)) begin
          for (int o = 0; o < 8; o++) begin
            if (op_slice == 3'(o)) begin
              word[32*o +: 32] <= new_slice;
            end
          end
        end else if (op_write) begin
          for (int k = 0; k < 4; k++) begin
            if (3'(k + 1) >= op_iterations) begin
              word[16*k +: 16] <= {6'd0, op_unsat};
            end
          end
        end
      end
      STEP_CLEAR: begin
        word <= '0;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (step == STEP_MODIFY && op_window && !op_write) begin
      window_rdata <= slice;
    end
  end

  // Offset reaching its count of codewords
  always_ff @(posedge clk) begin
    if (step == STEP_MODIFY) begin
      reached <= (slice[19:16] != codewords_per_read) && (done_next == codewords_per_read);
    end
  end

  always_comb begin
    new_slice = op_wdata;
    if (!op_window) begin
      new_slice = {5'd0, iterations_next, failed_next, done_next, sum_next};
    end
  end

  // Records of the current block, and window writes made for the next one
  // while its start is pending, so firmware can preset a record that reports
  // complete. A block start finds no earlier codeword in flight.
  logic [255:0] record_current;
  logic [255:0] record_next;

  always_ff @(posedge clk) begin
    if (step == STEP_READ) begin
      op_current <= record_current[hist_addr];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || step == STEP_CLEAR) begin
      record_current <= '0;
      record_next <= '0;
    end else begin
      if (block_started) begin
        record_current <= record_next;
        record_next <= '0;
      end
      if (step == STEP_WRITE && op_hist && op_write) begin
        record_current[hist_addr] <= 1'b1;
        if (op_window && block_pending) begin
          record_next[hist_addr] <= 1'b1;
        end
      end
    end
  end

  // One word register serves both memories, since their updates never overlap
  assign hist_wdata = word;
  assign traj_wdata = word[63:0];

  // Completed wordline to the fitter
  logic all_done;

  always_comb begin
    all_done = 1'b1;
    for (int o = 0; o < 8; o++) begin
      if (word[32*o + 16 +: 4] < codewords_per_read) begin
        all_done = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
    end else if (step == STEP_CLEAR) begin
      fit_valid <= 1'b0;
    end else if (step == STEP_CHECK && reached && all_done) begin
      fit_valid <= 1'b1;
    end else if (fit_ready) begin
      fit_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_CHECK) begin
      fit_wordline <= hist_addr;
      for (int o = 0; o < 8; o++) begin
        fit_corrected[16*o +: 16] <= word[32*o +: 16];
        fit_failed[4*o +: 4] <= word[32*o + 20 +: 4];
      end
    end
  end

  // Every final report passes the check step once, in the cycle before its
  // wordline goes to the fitter, and a dropped one is counted when taken
  logic stale_counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_counted <= 1'b0;
    end else begin
      stale_counted <= start_report && report_stale && report_final;
    end
  end

  assign final_counted = (step == STEP_CHECK) | stale_counted;

  // Final reports taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codewords_done <= '0;
    end else if (step == STEP_CLEAR) begin
      codewords_done <= '0;
    end else if (step == STEP_WRITE && op_hist && !op_window) begin
      codewords_done <= codewords_done + 32'd1;
    end
  end

endmodule
