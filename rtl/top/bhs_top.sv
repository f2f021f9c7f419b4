// Lengthwise-BHS top level with the four decoder partitions, the soft-data
// distributor, the report collector, fitter and ranker, the control port, the
// three statistics memories and the register slices of the two streams.
module bhs_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ctl_rst_n,

  input  logic          s_axis_soft_tvalid,
  output logic          s_axis_soft_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]  s_axis_soft_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]   s_axis_soft_tuser,
  input  logic          s_axis_soft_tlast,

  output logic          m_axis_rpt_tvalid,
  input  logic          m_axis_rpt_tready,
  output logic [63:0]   m_axis_rpt_tdata,
  output logic          m_axis_rpt_tlast,

  output logic          s_axil_aclk,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [15:0]   s_axil_awaddr,
  input  logic [2:0]    s_axil_awprot,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  output logic [1:0]    s_axil_bresp,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  input  logic [15:0]   s_axil_araddr,
  input  logic [2:0]    s_axil_arprot,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,

  input  logic          scan_en,
  input  logic          scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [183:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [183:0]  scan_out
);

  // Resets. The port handshake registers take each synchronized reset a cycle
  // ahead of the logic behind them, so no port accepts a transfer while that
  // logic is in reset. The core reset of the logic is also stretched to two
  // cycles, because the control domain samples it every other clk edge.
  logic core_sync_n;
  logic core_sync_delayed_n;
  logic divider_core_rst_n;
  logic core_rst_n;
  logic ctl_reset_done;
  logic ctl_pin_rst_n;
  logic ctl_release_n;
  logic ctl_domain_rst_n;
  logic ctl_logic_rst_n;
  logic ctl_clk;

  bhs_sync u_core_rst_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_sync_delayed_n <= core_sync_n;
    divider_core_rst_n <= core_sync_n & core_sync_delayed_n;
    core_rst_n <= core_sync_n & core_sync_delayed_n & ctl_reset_done;
  end

  bhs_sync u_ctl_pin_sync (
    .clk(clk),
    .d(ctl_rst_n),
    .q(ctl_pin_rst_n)
  );

  bhs_sync u_ctl_rst_sync (
    .clk(ctl_clk),
    .d(ctl_release_n),
    .q(ctl_domain_rst_n)
  );

  always_ff @(posedge ctl_clk) begin
    ctl_logic_rst_n <= ctl_domain_rst_n;
  end

  // Clocks
  bhs_clk u_clk (
    .clk(clk),
    .core_rst_n(divider_core_rst_n),
    .ctl_pin_rst_n(ctl_pin_rst_n),
    .scan_mode(scan_mode),
    .ctl_clk(ctl_clk),
    .ctl_release_n(ctl_release_n),
    .ctl_reset_done(ctl_reset_done),
    .s_axil_aclk(s_axil_aclk)
  );

  // Control port
  logic [3:0]   decoder_idle;
  logic         cfg_held;
  logic [31:0]  codewords_done;
  logic [31:0]  blocks_done;
  logic         stream_enable;
  logic [3:0]   codewords_per_read;
  logic [8:0]   wordlines_per_block;
  logic [15:0]  block_number;
  logic [2:0]   max_iterations;
  logic [31:0]  refresh_threshold;
  logic         settings_written;
  logic         block_waiting;
  logic         block_pending;
  logic         block_started;
  logic [3:0]   codeword_taken;
  logic         framing_error;
  logic [3:0]   active_codewords_per_read;
  logic [8:0]   active_wordlines_per_block;
  logic [15:0]  active_block_number;
  logic [31:0]  active_refresh_threshold;
  logic         final_counted;
  logic         statistics_busy;
  logic [383:0] llr_table;
  logic         clear_request;
  logic [2:0]   clear_done;
  logic [2:0]   clear_running;
  logic         window_request;
  logic [3:0]   window_select;
  logic         window_write;
  logic [14:2]  window_address;
  logic [31:0]  window_wdata;
  logic [3:0]   window_ack;
  logic [31:0]  collect_rdata;
  logic [31:0]  fit_rdata;
  logic [31:0]  rank_rdata;

  bhs_axil u_axil (
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_logic_rst_n),
    .port_rst_n(ctl_domain_rst_n),
    .scan_en(scan_en),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .core_in_reset(~core_rst_n),
    .decoder_idle(decoder_idle),
    .cfg_held(cfg_held),
    .block_waiting(block_waiting),
    .framing_error(framing_error),
    .codewords_done(codewords_done),
    .blocks_done(blocks_done),
    .stream_enable(stream_enable),
    .codewords_per_read(codewords_per_read),
    .wordlines_per_block(wordlines_per_block),
    .block_number(block_number),
    .max_iterations(max_iterations),
    .refresh_threshold(refresh_threshold),
    .settings_written(settings_written),
    .llr_table(llr_table),
    .clear_request(clear_request),
    .clear_done(clear_done),
    .clear_running(clear_running),
    .window_request(window_request),
    .window_select(window_select),
    .window_write(window_write),
    .window_address(window_address),
    .window_wdata(window_wdata),
    .window_ack(window_ack),
    .collect_rdata(collect_rdata),
    .fit_rdata(fit_rdata),
    .rank_rdata(rank_rdata)
  );

  // Soft-data slice. Its in_ready follows the distributor's registered ready a
  // cycle later, so the port stays closed while the distributor is.
  logic         soft_valid;
  logic         soft_ready;
  logic [119:0] soft_data;
  logic [15:0]  soft_user;
  logic         soft_last;
  logic         soft_open;

  // Codeword boundary at the port. Without it the lag of in_ready would let
  // the first beats of a codeword into the slice while the distributor holds
  // the boundary, and the rest of that codeword would wait at the port. So we
  // count the beats taken, from copies of the pins in plain registers, and
  // take nothing after a tlast until the slice is empty and the distributor
  // ready. The 232nd beat closes the port a cycle ahead, since its tlast is
  // only seen once it has been taken.
  logic       port_valid;
  logic       port_last;
  logic       port_ready;
  logic       port_taken;
  logic [7:0] port_beats;
  logic [7:0] port_beats_next;
  logic       port_closed;
  logic       port_closed_next;
  logic       port_release;
  logic       port_last_due;

  always_ff @(posedge clk) begin
    port_valid <= s_axis_soft_tvalid;
    port_last <= s_axis_soft_tlast;
    port_ready <= s_axis_soft_tready;
  end

  assign port_taken = port_valid & port_ready;
  assign port_release = ~soft_valid & soft_ready;

  always_comb begin
    port_beats_next = port_beats;
    if (port_taken) begin
      port_beats_next = (port_last || port_beats == 8'd231) ? 8'd0 : port_beats + 8'd1;
    end
  end

  assign port_closed_next = (port_taken & port_last) | (port_closed & ~port_release);
  assign port_last_due = s_axis_soft_tready & (port_beats_next == 8'd231);
  assign soft_open = soft_ready & ~port_closed_next & ~port_last_due;

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      port_beats <= '0;
      port_closed <= 1'b0;
    end else begin
      port_beats <= port_beats_next;
      port_closed <= port_closed_next;
    end
  end

  bhs_axis_slice #(
    .WIDTH(137)
  ) u_soft_slice (
    .clk(clk),
    .rst_n(core_sync_n),
    .ready_enable(soft_open),
    .in_valid(s_axis_soft_tvalid),
    .in_ready(s_axis_soft_tready),
    .in_data({s_axis_soft_tuser, s_axis_soft_tlast, s_axis_soft_tdata[119:0]}),
    .out_valid(soft_valid),
    .out_ready(soft_ready),
    .out_data({soft_user, soft_last, soft_data})
  );

  // Distributor
  logic [3:0]   llr_valid;
  logic [239:0] llr_data;
  logic         llr_last;
  logic [15:0]  llr_tag;
  logic [3:0]   llr_credit;
  logic         cfg_valid;
  logic [12:0]  cfg_addr;
  logic [31:0]  cfg_data;
  logic [3:0]   cfg_ready;

  bhs_dist u_dist (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(core_sync_n),
    .s_axis_soft_tvalid(soft_valid),
    .s_axis_soft_tready(soft_ready),
    .s_axis_soft_tdata({8'd0, soft_data}),
    .s_axis_soft_tlast(soft_last),
    .s_axis_soft_tuser(soft_user),
    .stream_enable(stream_enable),
    .llr_table(llr_table),
    .max_iterations(max_iterations),
    .settings_written(settings_written),
    .codewords_per_read(codewords_per_read),
    .wordlines_per_block(wordlines_per_block),
    .block_number(block_number),
    .refresh_threshold(refresh_threshold),
    .final_counted(final_counted),
    .statistics_busy(statistics_busy),
    .block_waiting(block_waiting),
    .block_pending(block_pending),
    .block_started(block_started),
    .codeword_taken(codeword_taken),
    .active_codewords_per_read(active_codewords_per_read),
    .active_wordlines_per_block(active_wordlines_per_block),
    .active_block_number(active_block_number),
    .active_refresh_threshold(active_refresh_threshold),
    .window_request(window_request),
    .window_select(window_select[0]),
    .window_address(window_address[14:2]),
    .window_wdata(window_wdata),
    .window_ack(window_ack[0]),
    .cfg_held(cfg_held),
    .decoder_idle(decoder_idle),
    .framing_error(framing_error),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .llr_tag(llr_tag),
    .llr_credit(llr_credit),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready)
  );

  // Decoders
  logic [3:0]  rpt_valid;
  logic [63:0] rpt_data;
  logic [3:0]  rpt_last;
  logic [3:0]  rpt_credit;

  bhs_dec u_dec0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .llr_valid(llr_valid[0]),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .llr_tag(llr_tag),
    .llr_credit(llr_credit[0]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready[0]),
    .rpt_valid(rpt_valid[0]),
    .rpt_data(rpt_data[15:0]),
    .rpt_last(rpt_last[0]),
    .rpt_credit(rpt_credit[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[41:0]),
    .scan_out(scan_out[41:0])
  );

  bhs_dec u_dec1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .llr_valid(llr_valid[1]),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .llr_tag(llr_tag),
    .llr_credit(llr_credit[1]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready[1]),
    .rpt_valid(rpt_valid[1]),
    .rpt_data(rpt_data[31:16]),
    .rpt_last(rpt_last[1]),
    .rpt_credit(rpt_credit[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[83:42]),
    .scan_out(scan_out[83:42])
  );

  bhs_dec u_dec2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .llr_valid(llr_valid[2]),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .llr_tag(llr_tag),
    .llr_credit(llr_credit[2]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready[2]),
    .rpt_valid(rpt_valid[2]),
    .rpt_data(rpt_data[47:32]),
    .rpt_last(rpt_last[2]),
    .rpt_credit(rpt_credit[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[125:84]),
    .scan_out(scan_out[125:84])
  );

  bhs_dec u_dec3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .llr_valid(llr_valid[3]),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .llr_tag(llr_tag),
    .llr_credit(llr_credit[3]),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready[3]),
    .rpt_valid(rpt_valid[3]),
    .rpt_data(rpt_data[63:48]),
    .rpt_last(rpt_last[3]),
    .rpt_credit(rpt_credit[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[167:126]),
    .scan_out(scan_out[167:126])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[183:168] = '0;

  // Collector with the histogram and trajectory memories
  logic         hist_ce;
  logic         hist_we;
  logic [7:0]   hist_addr;
  logic [255:0] hist_wdata;
  logic [255:0] hist_rdata;
  logic         traj_ce;
  logic         traj_we;
  logic [7:0]   traj_addr;
  logic [63:0]  traj_wdata;
  logic [63:0]  traj_rdata;
  logic         fit_valid;
  logic         fit_ready;
  logic [7:0]   fit_wordline;
  logic [127:0] fit_corrected;
  logic [31:0]  fit_failed;

  bhs_collect u_collect (
    .clk(clk),
    .rst_n(core_rst_n),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .rpt_credit(rpt_credit),
    .codewords_per_read(active_codewords_per_read),
    .block_pending(block_pending),
    .block_started(block_started),
    .codeword_taken(codeword_taken),
    .clear_request(clear_request),
    .clear_done(clear_done[0]),
    .clear_running(clear_running[0]),
    .codewords_done(codewords_done),
    .window_request(window_request),
    .window_select(window_select[1]),
    .window_write(window_write),
    .window_address(window_address[13:2]),
    .window_wdata(window_wdata),
    .window_ack(window_ack[1]),
    .window_rdata(collect_rdata),
    .hist_ce(hist_ce),
    .hist_we(hist_we),
    .hist_addr(hist_addr),
    .hist_wdata(hist_wdata),
    .hist_rdata(hist_rdata),
    .traj_ce(traj_ce),
    .traj_we(traj_we),
    .traj_addr(traj_addr),
    .traj_wdata(traj_wdata),
    .traj_rdata(traj_rdata),
    .fit_valid(fit_valid),
    .fit_ready(fit_ready),
    .fit_wordline(fit_wordline),
    .fit_corrected(fit_corrected),
    .fit_failed(fit_failed),
    .final_counted(final_counted)
  );

  bhs_sram_sp256x256 u_hist_ram (
    .clk(clk),
    .ce(hist_ce),
    .we(hist_we),
    .addr(hist_addr),
    .wdata(hist_wdata),
    .rdata(hist_rdata)
  );

  bhs_sram_sp256x64 u_traj_ram (
    .clk(clk),
    .ce(traj_ce),
    .we(traj_we),
    .addr(traj_addr),
    .wdata(traj_wdata),
    .rdata(traj_rdata)
  );

  // Fitter with the fitted-shift memory
  logic        shift_ce;
  logic        shift_we;
  logic [7:0]  shift_addr;
  logic [63:0] shift_wdata;
  logic [63:0] shift_rdata;
  logic        rank_valid;
  logic        rank_ready;
  logic [7:0]  rank_wordline;
  logic [16:0] rank_error;
  logic [5:0]  rank_shift;
  logic [7:0]  rank_failed;
  logic        rank_failed_at_fit;
  logic        rank_last;
  logic        fit_busy;

  bhs_fit u_fit (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(fit_valid),
    .in_ready(fit_ready),
    .in_wordline(fit_wordline),
    .in_corrected(fit_corrected),
    .in_failed(fit_failed),
    .wordlines_per_block(active_wordlines_per_block),
    .clear_request(clear_request),
    .clear_done(clear_done[1]),
    .clear_running(clear_running[1]),
    .window_request(window_request),
    .window_select(window_select[2]),
    .window_write(window_write),
    .window_address(window_address[10:2]),
    .window_wdata(window_wdata),
    .window_ack(window_ack[2]),
    .window_rdata(fit_rdata),
    .shift_ce(shift_ce),
    .shift_we(shift_we),
    .shift_addr(shift_addr),
    .shift_wdata(shift_wdata),
    .shift_rdata(shift_rdata),
    .rank_valid(rank_valid),
    .rank_ready(rank_ready),
    .rank_wordline(rank_wordline),
    .rank_error(rank_error),
    .rank_shift(rank_shift),
    .rank_failed(rank_failed),
    .rank_failed_at_fit(rank_failed_at_fit),
    .rank_last(rank_last),
    .busy(fit_busy)
  );

  bhs_sram_sp256x64 u_shift_ram (
    .clk(clk),
    .ce(shift_ce),
    .we(shift_we),
    .addr(shift_addr),
    .wdata(shift_wdata),
    .rdata(shift_rdata)
  );

  // Ranker and block reports
  logic        rank_open;
  logic        report_valid;
  logic        report_ready;
  logic [63:0] report_data;
  logic        report_last;

  bhs_rank u_rank (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(core_sync_n),
    .scan_en(scan_en),
    .in_valid(rank_valid),
    .in_ready(rank_ready),
    .in_wordline(rank_wordline),
    .in_error(rank_error),
    .in_shift(rank_shift),
    .in_failed(rank_failed),
    .in_failed_at_fit(rank_failed_at_fit),
    .in_last(rank_last),
    .block_number(active_block_number),
    .refresh_threshold(active_refresh_threshold),
    .clear_request(clear_request),
    .clear_done(clear_done[2]),
    .clear_running(clear_running[2]),
    .blocks_done(blocks_done),
    .block_open(rank_open),
    .window_request(window_request),
    .window_select(window_select[3]),
    .window_address(window_address[6:2]),
    .window_ack(window_ack[3]),
    .window_rdata(rank_rdata),
    .m_axis_rpt_tvalid(report_valid),
    .m_axis_rpt_tready(report_ready),
    .m_axis_rpt_tdata(report_data),
    .m_axis_rpt_tlast(report_last)
  );

  // Report slice. m_axis_rpt_tready must still choose between holding and
  // loading the output word in the cycle it is sampled, so it reaches the
  // select of the slice's registers and nothing else.
  bhs_axis_slice #(
    .WIDTH(65)
  ) u_report_slice (
    .clk(clk),
    .rst_n(core_sync_n),
    .ready_enable(1'b1),
    .in_valid(report_valid),
    .in_ready(report_ready),
    .in_data({report_last, report_data}),
    .out_valid(m_axis_rpt_tvalid),
    .out_ready(m_axis_rpt_tready),
    .out_data({m_axis_rpt_tlast, m_axis_rpt_tdata})
  );

  // Anything between a fitted wordline and the end of its block report
  assign statistics_busy = fit_valid | fit_busy | rank_open;

endmodule
