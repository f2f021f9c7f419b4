// Threshold-shift fitter.
// For a completed wordline it forms e[o] = corrected[o] + 1024 * failed[o] over
// the eight read-retry offsets one offset a cycle, finds the lowest offset of
// minimal error and refines it to a quarter step from the two neighbours with
// integer compares only. The fitted-shift word is written to its memory and the
// result goes on to the ranker, flagged when it completes the block.
module bhs_fit (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [7:0]    in_wordline,
  input  logic [127:0]  in_corrected,
  input  logic [31:0]   in_failed,

  input  logic [8:0]    wordlines_per_block,
  input  logic          clear_request,
  output logic          clear_done,
  output logic          clear_running,

  input  logic          window_request,
  input  logic          window_select,
  input  logic          window_write,
  input  logic [10:2]   window_address,
  input  logic [31:0]   window_wdata,
  output logic          window_ack,
  output logic [31:0]   window_rdata,

  output logic          shift_ce,
  output logic          shift_we,
  output logic [7:0]    shift_addr,
  output logic [63:0]   shift_wdata,
  input  logic [63:0]   shift_rdata,

  output logic          rank_valid,
  input  logic          rank_ready,
  output logic [7:0]    rank_wordline,
  output logic [16:0]   rank_error,
  output logic [5:0]    rank_shift,
  output logic [7:0]    rank_failed,
  output logic          rank_failed_at_fit,
  output logic          rank_last,
  output logic          busy
);

  typedef enum logic [3:0] {
    FIT_IDLE,
    FIT_SCAN,
    FIT_TERMS,
    FIT_CURVE,
    FIT_SCALE,
    FIT_COMPARE,
    FIT_STORE,
    FIT_HANDOFF
  } fit_step_t;

  fit_step_t    fit_step;
  logic         store_request;
  logic         store_done;

  // Errors are formed one offset a cycle from the collector's record, which
  // stays in place until the scan has read all eight offsets.
  logic [2:0]  scan_offset;
  logic        scan_last;
  logic [16:0] error;
  logic [3:0]  failed;

  assign scan_last = (fit_step == FIT_SCAN) && (scan_offset == 3'd7);
  assign in_ready = scan_last;
  assign failed = in_failed[4*scan_offset +: 4];
  assign error = {1'b0, in_corrected[16*scan_offset +: 16]} + {3'd0, failed, 10'd0};

  // Lowest offset of minimal error, with the errors on either side of it
  logic [2:0]  best_offset;
  logic [16:0] best_error;
  logic [16:0] error_below;
  logic [16:0] error_above;
  logic [16:0] previous_error;
  logic        above_pending;
  logic [7:0]  failed_total;
  logic        new_best;

  assign new_best = (scan_offset == 3'd0) || (error < best_error);

  always_ff @(posedge clk) begin
    if (fit_step == FIT_SCAN) begin
      previous_error <= error;
      failed_total <= (scan_offset == 3'd0) ? {4'd0, failed} : failed_total + {4'd0, failed};
      if (new_best) begin
        best_offset <= scan_offset;
        best_error <= error;
        error_below <= previous_error;
        above_pending <= 1'b1;
        rank_failed_at_fit <= (failed != 4'd0);
      end else if (above_pending) begin
        error_above <= error;
        above_pending <= 1'b0;
      end
    end
  end

  // Quarter-step refinement. With o* the lowest minimum, e[o*-1] > e[o*], so
  // the curvature d is never 0 when o* has two neighbours.
  logic        edge_offset;
  logic [17:0] pair_sum;
  logic [17:0] difference;
  logic [17:0] curvature;
  logic [16:0] slope;
  logic        slope_positive;
  logic [20:0] three_d;
  logic [1:0]  step_size;
  logic [5:0]  fitted_shift;

  assign edge_offset = (best_offset == 3'd0) || (best_offset == 3'd7);

  always_ff @(posedge clk) begin
    unique case (fit_step)
      FIT_TERMS: begin
        pair_sum <= {1'b0, error_below} + {1'b0, error_above};
        difference <= {1'b0, error_below} - {1'b0, error_above};
      end
      FIT_CURVE: begin
        curvature <= pair_sum - {best_error, 1'b0};
        slope_positive <= ~difference[17] & (difference != 18'd0);
        slope <= difference[17] ? 17'(-difference) : difference[16:0];
      end
      FIT_SCALE: begin
        three_d <= {1'b0, curvature, 2'b00} + {2'b00, curvature, 1'b0};
      end
      FIT_COMPARE: begin
        if (edge_offset) begin
          step_size <= 2'd0;
        end else if ({1'b0, slope, 3'b000} >= three_d) begin
          step_size <= 2'd2;
        end else if ({1'b0, slope, 3'b000} >= {2'b00, curvature, 1'b0}) begin
          step_size <= 2'd1;
        end else begin
          step_size <= 2'd0;
        end
      end
      default: ;
    endcase
  end

  always_comb begin
    if (slope_positive) begin
      fitted_shift = {1'b0, best_offset, 2'b00} + {4'd0, step_size};
    end else begin
      fitted_shift = {1'b0, best_offset, 2'b00} - {4'd0, step_size};
    end
  end

  // Sequence of one fit
  logic       clear_pending;
  logic [8:0] wordlines_fitted;
  logic       block_last;

  assign block_last = (wordlines_fitted + 9'd1 == wordlines_per_block);

  always_ff @(posedge clk) begin
    if (!rst_n || clear_request || clear_pending) begin
      fit_step <= FIT_IDLE;
      store_request <= 1'b0;
      rank_valid <= 1'b0;
      wordlines_fitted <= '0;
    end else begin
      unique case (fit_step)
        FIT_IDLE: begin
          if (in_valid) begin
            scan_offset <= 3'd0;
            fit_step <= FIT_SCAN;
          end
        end
        FIT_SCAN: begin
          scan_offset <= scan_offset + 3'd1;
          if (scan_last) begin
            fit_step <= FIT_TERMS;
          end
        end
        FIT_TERMS: fit_step <= FIT_CURVE;
        FIT_CURVE: fit_step <= FIT_SCALE;
        FIT_SCALE: fit_step <= FIT_COMPARE;
        FIT_COMPARE: begin
          store_request <= 1'b1;
          fit_step <= FIT_STORE;
        end
        FIT_STORE: begin
          if (store_done) begin
            store_request <= 1'b0;
            rank_valid <= 1'b1;
            fit_step <= FIT_HANDOFF;
          end
        end
        default: begin
          if (rank_ready) begin
            rank_valid <= 1'b0;
            wordlines_fitted <= block_last ? 9'd0 : wordlines_fitted + 9'd1;
            fit_step <= FIT_IDLE;
          end
        end
      endcase
    end
  end

  // Result to the ranker. Its registers hold still from the compare until the
  // ranker has taken it, since the next scan starts only after that.
  always_ff @(posedge clk) begin
    if (in_valid && fit_step == FIT_IDLE) begin
      rank_wordline <= in_wordline;
    end
  end

  assign rank_error = best_error;
  assign rank_shift = fitted_shift;
  assign rank_failed = failed_total;
  assign rank_last = block_last;
  assign busy = (fit_step != FIT_IDLE);

  // Fitted-shift memory. Fixed priority at every idle point: a statistics
  // clear, then a window access, then the fitter's store. A window write is a
  // whole read-modify-write, since the macro has no write mask.
  typedef enum logic [2:0] {
    MEM_IDLE,
    MEM_READ,
    MEM_CAPTURE,
    MEM_MERGE,
    MEM_CLEAR,
    MEM_CLEAR_WAIT
  } mem_step_t;

  mem_step_t  mem_step;
  logic [63:0] memory_word;
  logic        window_pending;
  logic        window_half;
  logic        window_writing;
  logic [31:0] window_value;
  logic [7:0]  clear_address;
  logic        clear_taken;

  assign window_pending = window_request & window_select & ~window_ack;
  assign store_done = (mem_step == MEM_IDLE) && !clear_pending && !window_pending && store_request;

  // Clear taken on. A control reset can drop clear_request after the write was
  // answered, and the clear must still run whole.
  always_ff @(posedge clk) begin
    if (!rst_n || mem_step == MEM_CLEAR) begin
      clear_taken <= 1'b0;
    end else if (clear_request && !clear_done) begin
      clear_taken <= 1'b1;
    end
  end

  assign clear_pending = clear_taken | (clear_request & ~clear_done);
  assign clear_running = clear_taken | (mem_step == MEM_CLEAR);

  // Window access held from its start, since a control reset can change the
  // request's address and kind under way
  always_ff @(posedge clk) begin
    if (mem_step == MEM_IDLE && !clear_pending && window_pending) begin
      window_half <= window_address[2];
      window_writing <= window_write;
      window_value <= window_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_step <= MEM_IDLE;
      shift_ce <= 1'b0;
      shift_we <= 1'b0;
      window_ack <= 1'b0;
      clear_done <= 1'b0;
      clear_address <= '0;
    end else begin
      shift_ce <= 1'b0;
      shift_we <= 1'b0;
      if (!window_request) begin
        window_ack <= 1'b0;
      end
      unique case (mem_step)
        MEM_IDLE: begin
          if (clear_pending) begin
            clear_address <= '0;
            mem_step <= MEM_CLEAR;
          end else if (window_pending) begin
            shift_ce <= 1'b1;
            mem_step <= MEM_READ;
          end else if (store_request) begin
            shift_ce <= 1'b1;
            shift_we <= 1'b1;
          end
        end
        MEM_READ: mem_step <= MEM_CAPTURE;
        MEM_CAPTURE: begin
          if (window_writing) begin
            mem_step <= MEM_MERGE;
          end else begin
            window_ack <= window_request;
            mem_step <= MEM_IDLE;
          end
        end
        MEM_MERGE: begin
          shift_ce <= 1'b1;
          shift_we <= 1'b1;
          window_ack <= window_request;
          mem_step <= MEM_IDLE;
        end
        MEM_CLEAR: begin
          shift_ce <= 1'b1;
          shift_we <= 1'b1;
          clear_address <= clear_address + 8'd1;
          if (clear_address == 8'd255) begin
            clear_done <= clear_request;
            mem_step <= clear_request ? MEM_CLEAR_WAIT : MEM_IDLE;
          end
        end
        default: begin
          if (!clear_request) begin
            clear_done <= 1'b0;
            mem_step <= MEM_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    unique case (mem_step)
      MEM_IDLE: begin
        if (!clear_pending && window_pending) begin
          shift_addr <= window_address[10:3];
        end else if (store_request) begin
          shift_addr <= rank_wordline;
          memory_word <= {failed_total, 7'd0, best_error, 23'd0, best_offset, fitted_shift};
        end
      end
      MEM_CAPTURE: begin
        memory_word <= shift_rdata;
        window_rdata <= window_half ? shift_rdata[63:32] : shift_rdata[31:0];
      end
      MEM_MERGE: begin
        if (window_half) begin
          memory_word[63:32] <= window_value;
        end else begin
          memory_word[31:0] <= window_value;
        end
      end
      MEM_CLEAR: begin
        shift_addr <= clear_address;
        memory_word <= '0;
      end
      default: ;
    endcase
  end

  assign shift_wdata = memory_word;

endmodule
