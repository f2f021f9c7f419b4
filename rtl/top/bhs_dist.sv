// Soft-data distributor.
// Each codeword of 232 beats goes whole to the lowest-numbered decoder that
// holds a credit, its 3-bit samples mapped to LLRs through the table row of the
// codeword's read-retry offset. A codeword whose tlast comes early is completed
// with erasure beats, and one whose tlast is missing is cut at 232 beats and the
// stream dropped up to the next tlast. Code-table and parameter writes are
// broadcast to all four decoders once every decoder is idle, and no codeword
// starts while one is held. The block settings are taken at the first beat of a
// new block, and that beat waits until every earlier codeword has been scored.
module bhs_dist (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,

  input  logic          s_axis_soft_tvalid,
  output logic          s_axis_soft_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]  s_axis_soft_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          s_axis_soft_tlast,
  input  logic [15:0]   s_axis_soft_tuser,

  input  logic          stream_enable,
  input  logic [383:0]  llr_table,
  input  logic [2:0]    max_iterations,

  input  logic          settings_written,
  input  logic [3:0]    codewords_per_read,
  input  logic [8:0]    wordlines_per_block,
  input  logic [15:0]   block_number,
  input  logic [31:0]   refresh_threshold,
  input  logic          final_counted,
  input  logic          statistics_busy,
  output logic          block_waiting,
  output logic          block_pending,
  output logic          block_started,
  output logic [3:0]    codeword_taken,
  output logic [3:0]    active_codewords_per_read,
  output logic [8:0]    active_wordlines_per_block,
  output logic [15:0]   active_block_number,
  output logic [31:0]   active_refresh_threshold,

  input  logic          window_request,
  input  logic          window_select,
  input  logic [14:2]   window_address,
  input  logic [31:0]   window_wdata,
  output logic          window_ack,

  output logic          cfg_held,
  output logic [3:0]    decoder_idle,
  output logic          framing_error,

  output logic [3:0]    llr_valid,
  output logic [239:0]  llr_data,
  output logic          llr_last,
  output logic [15:0]   llr_tag,
  input  logic [3:0]    llr_credit,

  output logic          cfg_valid,
  output logic [12:0]   cfg_addr,
  output logic [31:0]   cfg_data,
  input  logic [3:0]    cfg_ready
);

  localparam logic [7:0] LAST_BEAT = 8'd231;

  // Decoder credits and idle state
  logic [3:0] credit_pulse;
  logic [3:0] ready_seen;
  logic [3:0] has_credit;
  logic [3:0] take_credit;
  logic [3:0] credit_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= '0;
      ready_seen <= '0;
    end else begin
      credit_pulse <= llr_credit;
      ready_seen <= cfg_ready;
    end
  end

  assign credit_next = (has_credit & ~take_credit) | credit_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_credit <= '0;
      decoder_idle <= '0;
    end else begin
      has_credit <= credit_next;
      decoder_idle <= has_credit & ready_seen;
    end
  end

  // Stream acceptance
  logic       accept;
  logic       data_accept;
  logic       codeword_start;
  logic       first_beat;
  logic       last_beat;
  logic [7:0] beat_count;
  logic [7:0] beat_count_next;
  logic       filling;
  logic       dropping;
  logic       hold_next;
  logic       start_allowed;

  assign accept = s_axis_soft_tvalid & s_axis_soft_tready;
  assign data_accept = accept & ~dropping;
  assign first_beat = (beat_count == 8'd0);
  assign last_beat = (beat_count == LAST_BEAT);
  assign codeword_start = data_accept & first_beat;

  always_comb begin
    beat_count_next = beat_count;
    if (data_accept || filling) begin
      beat_count_next = last_beat ? 8'd0 : beat_count + 8'd1;
    end
  end

  assign start_allowed = stream_enable & ~hold_next & (|credit_next) & ~(start_requested & block_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else begin
      beat_count <= beat_count_next;
    end
  end

  // Framing. An early tlast ends the data of its codeword, and the remaining
  // beats are sent as erasures while tready is held low. A missing tlast on
  // the 232nd beat drops every further beat up to and including the next
  // tlast, with tready held high so that the sender can reach it.
  logic filling_next;
  logic dropping_next;
  logic framing_found;
  logic framing_recent;

  assign framing_found = data_accept & (s_axis_soft_tlast ^ last_beat);
  assign filling_next = (framing_found | filling) & ~last_beat;
  assign dropping_next = (framing_found & last_beat) | (dropping & ~(accept & s_axis_soft_tlast));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      dropping <= 1'b0;
    end else begin
      filling <= filling_next;
      dropping <= dropping_next;
    end
  end

  // The control domain samples every other clk edge, so each error is shown
  // for two cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_recent <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      framing_recent <= framing_found;
      framing_error <= framing_found | framing_recent;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      s_axis_soft_tready <= 1'b0;
    end else begin
      s_axis_soft_tready <= dropping_next | (~filling_next & ((beat_count_next != 8'd0) | start_allowed));
    end
  end

  // Block start. A write of any block setting asks for a new block, and so
  // does a core reset. The first beat after the request takes the settings,
  // but only once every codeword taken before it has been counted, fitted and
  // scored, so the previous block is reported with its own settings. The
  // request is taken on the rising edge of the write strobe, because the
  // strobe lasts two cycles of clk. Fewer than 40 codewords can lie between
  // the stream and the collector (one decoding, four queued reports and three
  // report words in transit for each decoder), so in_flight has room.
  logic       written_seen;
  logic       start_pending;
  logic       start_requested;
  logic       block_start;
  logic       final_seen;
  logic       statistics_seen;
  logic [5:0] in_flight;
  logic       block_busy;

  assign start_requested = start_pending | (settings_written & ~written_seen);
  assign block_start = codeword_start & start_pending;
  assign block_busy = (in_flight != 6'd0) | statistics_seen;
  assign block_pending = start_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_seen <= 1'b0;
      start_pending <= 1'b1;
      final_seen <= 1'b0;
      statistics_seen <= 1'b0;
      in_flight <= '0;
      block_waiting <= 1'b0;
    end else begin
      written_seen <= settings_written;
      start_pending <= start_requested & ~block_start;
      final_seen <= final_counted;
      statistics_seen <= statistics_busy;
      in_flight <= in_flight + 6'(codeword_start) - 6'(final_seen);
      block_waiting <= start_requested & block_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || block_start) begin
      active_codewords_per_read <= codewords_per_read;
      active_wordlines_per_block <= wordlines_per_block;
      active_block_number <= block_number;
      active_refresh_threshold <= refresh_threshold;
    end
  end

  // Lowest-numbered decoder holding a credit
  always_comb begin
    take_credit = '0;
    if (codeword_start) begin
      if (has_credit[0]) begin
        take_credit = 4'b0001;
      end else if (has_credit[1]) begin
        take_credit = 4'b0010;
      end else if (has_credit[2]) begin
        take_credit = 4'b0100;
      end else begin
        take_credit = 4'b1000;
      end
    end
  end

  // Block start and the decoder of each codeword, for the collector, which
  // tells the reports of codewords taken before a clear from later ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_started <= 1'b0;
      codeword_taken <= '0;
    end else begin
      block_started <= block_start;
      codeword_taken <= take_credit;
    end
  end

  // Input stage
  logic         beat_valid;
  logic [119:0] beat_samples;
  logic         beat_erased;
  logic         beat_last;
  logic [2:0]   beat_offset;
  logic [3:0]   beat_decoder;
  logic [2:0]   codeword_offset;
  logic [3:0]   codeword_decoder;
  logic [15:0]  beat_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= data_accept | filling;
    end
  end

  always_ff @(posedge clk) begin
    if (data_accept || filling) begin
      beat_samples <= s_axis_soft_tdata[119:0];
      beat_erased <= filling;
      beat_last <= last_beat;
      beat_offset <= first_beat ? s_axis_soft_tuser[10:8] : codeword_offset;
      beat_decoder <= first_beat ? take_credit : codeword_decoder;
    end
    if (codeword_start) begin
      codeword_offset <= s_axis_soft_tuser[10:8];
      codeword_decoder <= take_credit;
      beat_tag <= s_axis_soft_tuser;
    end
  end

  // Table row of the offset. An erasure takes a row of zeros, so each of its
  // samples looks up LLR 0.
  logic         row_valid;
  logic [47:0]  row;
  logic [47:0]  row_select;
  logic [119:0] row_samples;
  logic         row_last;
  logic [3:0]   row_decoder;
  logic [15:0]  row_tag;

  always_comb begin
    row_select = '0;
    for (int o = 0; o < 8; o++) begin
      if (beat_offset == 3'(o)) begin
        row_select = row_select | llr_table[48*o +: 48];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      row <= beat_erased ? 48'd0 : row_select;
      row_samples <= beat_samples;
      row_last <= beat_last;
      row_decoder <= beat_decoder;
      row_tag <= beat_tag;
    end
  end

  // LLR lookup to the decoders
  logic [239:0] llr_lookup;

  always_comb begin
    llr_lookup = '0;
    for (int j = 0; j < 40; j++) begin
      for (int k = 0; k < 8; k++) begin
        if (row_samples[3*j +: 3] == 3'(k)) begin
          llr_lookup[6*j +: 6] = llr_lookup[6*j +: 6] | row[6*k +: 6];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= '0;
    end else begin
      llr_valid <= row_decoder & {4{row_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      llr_data <= llr_lookup;
      llr_last <= row_last;
      llr_tag <= row_tag;
    end
  end

  // Code-table and parameter writes
  logic       window_table;
  logic       window_param;
  logic       table_pending;
  logic [2:0] iterations_sent;
  logic       param_stale;
  logic       decoders_quiet;
  logic       issue_table;
  logic       issue_param;

  assign window_table = window_request & window_select & window_address[14] & ~window_ack;
  assign window_param = window_request & window_select & ~window_address[14] & ~window_ack;
  assign param_stale = (max_iterations != iterations_sent);
  assign hold_next = window_table | param_stale;
  assign decoders_quiet = (&has_credit) & (&ready_seen) & ~data_accept;
  // The request must still stand in the issuing cycle: a control reset takes it
  // away and switches window_address to the read address.
  assign issue_table = window_table & table_pending & decoders_quiet & ~cfg_valid;
  assign issue_param = ~table_pending & param_stale & decoders_quiet & ~cfg_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      cfg_held <= 1'b0;
    end else begin
      table_pending <= window_table & ~issue_table;
      cfg_held <= hold_next;
    end
  end

  // The decoders reset their iteration limit to 4, so after a core reset the
  // register value is sent again as soon as they are idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iterations_sent <= 3'd4;
    end else if (issue_param) begin
      iterations_sent <= max_iterations;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= issue_table | issue_param;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_table) begin
      cfg_data <= window_wdata;
      if (window_address[13]) begin
        cfg_addr <= {2'd1, window_address[11:4], 1'b0, window_address[3:2]};
      end else begin
        cfg_addr <= {2'd0, window_address[12:2]};
      end
    end else if (issue_param) begin
      cfg_data <= {29'd0, max_iterations};
      cfg_addr <= {2'd2, 11'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_ack <= 1'b0;
    end else if (!window_request) begin
      window_ack <= 1'b0;
    end else if (issue_table || (window_param && !param_stale && !cfg_valid)) begin
      window_ack <= 1'b1;
    end
  end

endmodule
