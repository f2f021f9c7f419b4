// Block ranker.
// Fitted wordlines are summed into the block score, and the worst wordline,
// the failed codewords and the retire condition are tracked as they arrive.
// When the block is complete the ranked list of the 16 worst blocks is updated
// and the two-word block report is sent on the report stream. The list is a
// ring of 16 entries that turns past one comparator, each entry carrying its
// rank, so an update takes two turns (find, then apply) of two cycles a step.
module bhs_rank (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          scan_en,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [7:0]    in_wordline,
  input  logic [16:0]   in_error,
  input  logic [5:0]    in_shift,
  input  logic [7:0]    in_failed,
  input  logic          in_failed_at_fit,
  input  logic          in_last,

  input  logic [15:0]   block_number,
  input  logic [31:0]   refresh_threshold,
  input  logic          clear_request,
  output logic          clear_done,
  output logic          clear_running,
  output logic [31:0]   blocks_done,
  output logic          block_open,

  input  logic          window_request,
  input  logic          window_select,
  input  logic [6:2]    window_address,
  output logic          window_ack,
  output logic [31:0]   window_rdata,

  output logic          m_axis_rpt_tvalid,
  input  logic          m_axis_rpt_tready,
  output logic [63:0]   m_axis_rpt_tdata,
  output logic          m_axis_rpt_tlast
);

  localparam int ENTRIES = 16;

  typedef enum logic [2:0] {
    RANK_ACCUMULATE,
    RANK_FIND,
    RANK_APPLY,
    RANK_REPORT,
    RANK_CLEARED
  } rank_step_t;

  rank_step_t  rank_step;
  logic        accept;
  logic        report_accept;
  logic        clear_now;
  logic        clear_taken;
  logic        clear_pending;
  logic        reading;

  assign in_ready = (rank_step == RANK_ACCUMULATE) & ~clear_pending & ~reading;
  assign accept = in_valid & in_ready;
  assign report_accept = m_axis_rpt_tvalid & m_axis_rpt_tready;
  assign clear_now = (rank_step == RANK_ACCUMULATE) & clear_pending & ~reading;

  // Clear taken on. It can wait long for a report to leave, and a control reset
  // can drop clear_request meanwhile, after the write was answered.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_now) begin
      clear_taken <= 1'b0;
    end else if (clear_request && !clear_done) begin
      clear_taken <= 1'b1;
    end
  end

  assign clear_pending = clear_taken | (clear_request & ~clear_done);
  assign clear_running = clear_taken;

  // Block accumulators
  logic [31:0] score;
  logic [16:0] worst_error;
  logic [7:0]  worst_wordline;
  logic [5:0]  worst_shift;
  logic [8:0]  wordlines_fitted;
  logic [15:0] failed_codewords;
  logic        retire;

  // The score needs no saturation, because 256 wordlines of at most
  // 65,535 + 15 x 1,024 each stay far below 2^32.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_now) begin
      score <= '0;
      wordlines_fitted <= '0;
      failed_codewords <= '0;
      retire <= 1'b0;
    end else if (accept) begin
      score <= score + {15'd0, in_error};
      wordlines_fitted <= wordlines_fitted + 9'd1;
      failed_codewords <= failed_codewords + {8'd0, in_failed};
      retire <= retire | in_failed_at_fit;
    end else if (report_accept && m_axis_rpt_tlast) begin
      score <= '0;
      wordlines_fitted <= '0;
      failed_codewords <= '0;
      retire <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && (wordlines_fitted == 9'd0 || in_error > worst_error)) begin
      worst_error <= in_error;
      worst_wordline <= in_wordline;
      worst_shift <= in_shift;
    end
  end

  // A block is open from its first fitted wordline until its report has been
  // taken. The distributor keeps block_number and refresh_threshold still
  // until then.
  assign block_open = (rank_step != RANK_ACCUMULATE) | (wordlines_fitted != 9'd0);

  // Ring of ranked entries, entry 0 at the comparator
  logic               list_clk;
  logic               turn;
  logic [ENTRIES-1:0] entry_valid;
  logic [3:0]         entry_rank [ENTRIES];
  logic [15:0]        entry_block [ENTRIES];
  logic [31:0]        entry_score [ENTRIES];
  logic               tail_valid;
  logic [3:0]         tail_rank;
  logic [15:0]        tail_block;
  logic [31:0]        tail_score;

  bhs_icg u_list_gate (
    .clk(clk),
    .en(turn | clear_now | ~rst_n),
    .scan_en(scan_en),
    .gclk(list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (!rst_n || clear_now) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= {tail_valid, entry_valid[ENTRIES-1:1]};
    end
  end

  always_ff @(posedge list_clk) begin
    for (int i = 0; i < ENTRIES - 1; i++) begin
      entry_rank[i] <= entry_rank[i+1];
      entry_block[i] <= entry_block[i+1];
      entry_score[i] <= entry_score[i+1];
    end
    entry_rank[ENTRIES-1] <= tail_rank;
    entry_block[ENTRIES-1] <= tail_block;
    entry_score[ENTRIES-1] <= tail_score;
  end

  // Each step looks at entry 0 in one cycle and turns the ring in the next
  logic       look;
  logic [3:0] steps;
  logic       head_listed;
  logic       head_beaten;
  logic       head_lowest;
  logic       head_above;
  logic       head_read;
  logic       found;
  logic [3:0] removed_rank;
  logic [4:0] others;
  logic [4:0] ahead;
  logic       enters;
  logic       others_full;
  logic       placed;
  logic       place;

  always_ff @(posedge clk) begin
    head_listed <= entry_valid[0] & (entry_block[0] == block_number);
    head_beaten <= entry_valid[0] & (score > entry_score[0]);
    head_lowest <= entry_valid[0] & (entry_rank[0] == 4'd15);
    head_above <= entry_rank[0] > removed_rank;
    head_read <= entry_valid[0] & (entry_rank[0] == window_address[6:3]);
  end

  // The block goes after every entry of a higher or equal score, so an older
  // entry of equal score stays ahead and is never displaced by it.
  assign enters = ~ahead[4];
  assign others_full = others[4];
  assign place = (rank_step == RANK_APPLY) & ~look & enters & ~placed &
                 (others_full ? head_lowest : (~entry_valid[0] | head_listed));

  always_comb begin
    tail_valid = entry_valid[0];
    tail_rank = entry_rank[0];
    tail_block = entry_block[0];
    tail_score = entry_score[0];
    if (rank_step == RANK_APPLY) begin
      if (place) begin
        tail_valid = 1'b1;
        tail_rank = ahead[3:0];
        tail_block = block_number;
        tail_score = score;
      end else if (head_listed) begin
        tail_valid = 1'b0;
      end else begin
        tail_rank = entry_rank[0] - {3'd0, found & head_above} + {3'd0, enters & head_beaten};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rank_step == RANK_ACCUMULATE) begin
      found <= 1'b0;
      removed_rank <= '0;
      others <= '0;
      ahead <= '0;
    end else if (rank_step == RANK_FIND && !look) begin
      if (head_listed) begin
        found <= 1'b1;
        removed_rank <= entry_rank[0];
      end else if (entry_valid[0]) begin
        others <= others + 5'd1;
        ahead <= ahead + {4'd0, ~head_beaten};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rank_step != RANK_APPLY) begin
      placed <= 1'b0;
    end else if (place) begin
      placed <= 1'b1;
    end
  end

  // Block report
  logic [1:0]  action;

  always_comb begin
    if (retire) begin
      action = 2'd2;
    end else if (score >= refresh_threshold) begin
      action = 2'd1;
    end else begin
      action = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      m_axis_rpt_tvalid <= 1'b0;
      m_axis_rpt_tlast <= 1'b0;
    end else if (rank_step == RANK_APPLY && !look && steps == 4'd15) begin
      m_axis_rpt_tvalid <= 1'b1;
      m_axis_rpt_tlast <= 1'b0;
    end else if (report_accept) begin
      m_axis_rpt_tvalid <= ~m_axis_rpt_tlast;
      m_axis_rpt_tlast <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rank_step == RANK_APPLY && !look && steps == 4'd15) begin
      m_axis_rpt_tdata <= {block_number, score, enters ? ahead : 5'd31, action, 9'd0};
    end else if (report_accept && !m_axis_rpt_tlast) begin
      m_axis_rpt_tdata <= {worst_wordline, worst_shift, wordlines_fitted, failed_codewords, 25'd0};
    end
  end

  // Ranked-list window. The ring turns until the entry of the wanted rank is at
  // the comparator, and a whole turn without it reads 0.
  logic window_pending;

  assign window_pending = window_request & window_select & ~window_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      window_ack <= 1'b0;
    end else begin
      if (!window_request) begin
        window_ack <= 1'b0;
      end
      if (!reading && window_pending && rank_step != RANK_FIND && rank_step != RANK_APPLY && !accept) begin
        reading <= 1'b1;
      end else if (reading && !window_request) begin
        reading <= 1'b0;
      end else if (reading && !look && (head_read || steps == 4'd15)) begin
        reading <= 1'b0;
        window_ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reading && !look && (head_read || steps == 4'd15)) begin
      if (!head_read) begin
        window_rdata <= 32'd0;
      end else if (window_address[2]) begin
        window_rdata <= entry_score[0];
      end else begin
        window_rdata <= {16'h8000, entry_block[0]};
      end
    end
  end

  // Sequence
  assign turn = ~look & ((rank_step == RANK_FIND) | (rank_step == RANK_APPLY) | reading) &
                ~(reading & head_read);

  always_ff @(posedge clk) begin
    if (!rst_n || !(rank_step == RANK_FIND || rank_step == RANK_APPLY || reading)) begin
      look <= 1'b1;
      steps <= '0;
    end else begin
      look <= ~look;
      if (!look) begin
        steps <= steps + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_step <= RANK_ACCUMULATE;
      clear_done <= 1'b0;
    end else begin
      unique case (rank_step)
        RANK_ACCUMULATE: begin
          if (clear_now) begin
            clear_done <= clear_request;
            rank_step <= clear_request ? RANK_CLEARED : RANK_ACCUMULATE;
          end else if (accept && in_last) begin
            rank_step <= RANK_FIND;
          end
        end
        RANK_FIND: begin
          if (!look && steps == 4'd15) begin
            rank_step <= RANK_APPLY;
          end
        end
        RANK_APPLY: begin
          if (!look && steps == 4'd15) begin
            rank_step <= RANK_REPORT;
          end
        end
        RANK_REPORT: begin
          if (report_accept && m_axis_rpt_tlast) begin
            rank_step <= RANK_ACCUMULATE;
          end
        end
        default: begin
          if (!clear_request) begin
            clear_done <= 1'b0;
            rank_step <= RANK_ACCUMULATE;
          end
        end
      endcase
    end
  end

  // The count steps a cycle after the report's last beat, so that the
  // 32-bit increment does not hang off m_axis_rpt_tready at the port.
  logic block_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_sent <= 1'b0;
    end else begin
      block_sent <= report_accept & m_axis_rpt_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_now) begin
      blocks_done <= '0;
    end else if (block_sent) begin
      blocks_done <= blocks_done + 32'd1;
    end
  end

endmodule
