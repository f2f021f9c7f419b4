`timescale 1ns/1ps
// Self-checking testbench of bhs_top
module bhs_top_tb;

  localparam int BEATS = 232;
  localparam int POOL = 64;
  localparam int WORDLINES = 256;

  // AXI4-Lite map
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CTRL_ADDR = 16'h0004;
  localparam logic [15:0] STATUS_ADDR = 16'h0008;
  localparam logic [15:0] CW_PER_READ_ADDR = 16'h000C;
  localparam logic [15:0] WL_PER_BLOCK_ADDR = 16'h0010;
  localparam logic [15:0] BLOCK_NUMBER_ADDR = 16'h0014;
  localparam logic [15:0] MAX_ITER_ADDR = 16'h0018;
  localparam logic [15:0] THRESHOLD_ADDR = 16'h001C;
  localparam logic [15:0] CODEWORDS_DONE_ADDR = 16'h0020;
  localparam logic [15:0] BLOCKS_DONE_ADDR = 16'h0024;
  localparam logic [15:0] RANK_ADDR = 16'h0100;
  localparam logic [15:0] LLR_ADDR = 16'h0200;
  localparam logic [15:0] EDGE_ADDR = 16'h4000;
  localparam logic [15:0] SPARE_ADDR = 16'h6000;
  localparam logic [15:0] HIST_ADDR = 16'h8000;
  localparam logic [15:0] FIT_ADDR = 16'hA000;
  localparam logic [15:0] TRAJ_ADDR = 16'hB000;
  localparam logic [31:0] ID_VALUE = 32'h42485301;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Ports
  logic          clk;
  logic          rst_n;
  logic          ctl_rst_n;
  logic          s_axis_soft_tvalid;
  logic          s_axis_soft_tready;
  logic [127:0]  s_axis_soft_tdata;
  logic [15:0]   s_axis_soft_tuser;
  logic          s_axis_soft_tlast;
  logic          m_axis_rpt_tvalid;
  logic          m_axis_rpt_tready;
  logic [63:0]   m_axis_rpt_tdata;
  logic          m_axis_rpt_tlast;
  logic          s_axil_aclk;
  logic          s_axil_awvalid;
  logic          s_axil_awready;
  logic [15:0]   s_axil_awaddr;
  logic [2:0]    s_axil_awprot;
  logic          s_axil_wvalid;
  logic          s_axil_wready;
  logic [31:0]   s_axil_wdata;
  logic [3:0]    s_axil_wstrb;
  logic          s_axil_bvalid;
  logic          s_axil_bready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_arvalid;
  logic          s_axil_arready;
  logic [15:0]   s_axil_araddr;
  logic [2:0]    s_axil_arprot;
  logic          s_axil_rvalid;
  logic          s_axil_rready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          scan_en;
  logic          scan_mode;
  logic [183:0]  scan_in;
  logic [183:0]  scan_out;

  bhs_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ctl_rst_n          (ctl_rst_n),
    .s_axis_soft_tvalid (s_axis_soft_tvalid),
    .s_axis_soft_tready (s_axis_soft_tready),
    .s_axis_soft_tdata  (s_axis_soft_tdata),
    .s_axis_soft_tuser  (s_axis_soft_tuser),
    .s_axis_soft_tlast  (s_axis_soft_tlast),
    .m_axis_rpt_tvalid  (m_axis_rpt_tvalid),
    .m_axis_rpt_tready  (m_axis_rpt_tready),
    .m_axis_rpt_tdata   (m_axis_rpt_tdata),
    .m_axis_rpt_tlast   (m_axis_rpt_tlast),
    .s_axil_aclk        (s_axil_aclk),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awprot      (s_axil_awprot),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arprot      (s_axil_arprot),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Clock and sample points
  // Inputs change away from the clock edges and outputs are sampled just
  // before the next edge, so neither side depends on the order of events in a
  // time step. Control-side inputs move a quarter clk period after the falling
  // edge of s_axil_aclk, which is also a rising edge of clk.
  real     period_ns;
  realtime ctl_drive_at;
  logic    clk_sample;
  logic    ctl_drive;
  logic    ctl_sample;
  longint  cycle;
  longint  ctl_cycle;

  initial begin
    period_ns = 1.111;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk = 1'b0;
    clk_sample = 1'b0;
    ctl_drive = 1'b0;
    ctl_sample = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cycle = 0;
    ctl_cycle = 0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge s_axil_aclk)
    ctl_cycle <= ctl_cycle + 1;

  always @(negedge clk) begin
    #(period_ns / 8.0);
    clk_sample = 1'b1;
    #(period_ns / 8.0);
    clk_sample = 1'b0;
  end

  always @(negedge s_axil_aclk) begin
    #(period_ns / 4.0);
    ctl_drive_at = $realtime;
    ctl_drive = 1'b1;
    #(period_ns / 8.0);
    ctl_sample = 1'b1;
    #(period_ns / 8.0);
    ctl_drive = 1'b0;
    ctl_sample = 1'b0;
  end

  // Reset windows seen from the pins
  // history[k] is the pin as sampled k edges ago. A reset takes effect two
  // edges after its pin, so the coming edge is in reset while history[1] is 0.
  // The windows start two edges later than that to leave room for a register
  // at the port, and end exactly: an edge one cycle after the release is
  // still in reset. The history starts at ones, so nothing is judged before a
  // reset has had time to act.
  logic [5:0] core_history;
  logic [5:0] ctl_history;
  logic       core_blocked;
  logic       core_quiet;
  logic       ctl_blocked;
  logic       ctl_quiet;
  logic       core_resetting;
  logic       ctl_resetting;
  logic       axil_checked;

  initial begin
    core_history = '1;
    ctl_history = '1;
    axil_checked = 1'b0;
  end

  always @(posedge clk)
    core_history <= {core_history[4:0], rst_n};

  always @(posedge s_axil_aclk)
    ctl_history <= {ctl_history[4:0], ctl_rst_n};

  assign core_blocked = core_history[3:1] == '0;
  assign core_quiet = core_history[5:2] == '0;
  assign ctl_blocked = ctl_history[3:1] == '0;
  assign ctl_quiet = ctl_history[5:2] == '0;
  assign core_resetting = !rst_n || core_history[2:0] != '1;
  assign ctl_resetting = !ctl_rst_n || ctl_history[2:0] != '1;

  // The stream ports are judged from the first edge at which the core reset
  // has acted. Until then the slices show their power-up state, since the
  // ports stop only within 10 clk cycles of the reset pin falling
  // (Lengthwise-BHS interfaces, section Resets).
  logic streams_checked;

  initial streams_checked = 1'b0;

  always @(posedge clk)
    if (core_quiet)
      streams_checked <= 1'b1;

  // Errors and watchdog
  int     errors;
  string  test;
  longint watchdog_cycles;

  initial begin
    errors = 0;
    watchdog_cycles = 200000;
  end

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("MISMATCH at cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test);
      $fatal(1, "watchdog");
    end
  end

  // Port checkers
  logic soft_framing_free;
  int   soft_short_frames;
  int   soft_long_frames;
  int   rpt_short_frames;
  int   rpt_long_frames;

  initial soft_framing_free = 1'b0;

  bhs_top_axis_check #(.NAME("s_axis_soft"), .WIDTH(128), .USER(16), .FRAME(BEATS)) u_soft_check (
    .sample         (clk_sample),
    .enable         (streams_checked),
    .framing_free   (soft_framing_free),
    .accept_blocked (core_blocked),
    .source_quiet   (1'b0),
    .resetting      (core_resetting),
    .tvalid         (s_axis_soft_tvalid),
    .tready         (s_axis_soft_tready),
    .tdata          (s_axis_soft_tdata),
    .tuser          (s_axis_soft_tuser),
    .tlast          (s_axis_soft_tlast),
    .short_frames   (soft_short_frames),
    .long_frames    (soft_long_frames)
  );

  bhs_top_axis_check #(.NAME("m_axis_rpt"), .WIDTH(64), .USER(1), .FRAME(2)) u_rpt_check (
    .sample         (clk_sample),
    .enable         (streams_checked),
    .framing_free   (1'b0),
    .accept_blocked (1'b0),
    .source_quiet   (core_quiet),
    .resetting      (core_resetting),
    .tvalid         (m_axis_rpt_tvalid),
    .tready         (m_axis_rpt_tready),
    .tdata          (m_axis_rpt_tdata),
    .tuser          (1'b0),
    .tlast          (m_axis_rpt_tlast),
    .short_frames   (rpt_short_frames),
    .long_frames    (rpt_long_frames)
  );

  bhs_top_axil_check u_axil_check (
    .sample         (ctl_sample),
    .enable         (axil_checked),
    .accept_blocked (ctl_blocked),
    .source_quiet   (ctl_quiet),
    .resetting      (ctl_resetting),
    .awvalid        (s_axil_awvalid),
    .awready        (s_axil_awready),
    .awaddr         (s_axil_awaddr),
    .wvalid         (s_axil_wvalid),
    .wready         (s_axil_wready),
    .wdata          (s_axil_wdata),
    .bvalid         (s_axil_bvalid),
    .bready         (s_axil_bready),
    .bresp          (s_axil_bresp),
    .arvalid        (s_axil_arvalid),
    .arready        (s_axil_arready),
    .araddr         (s_axil_araddr),
    .rvalid         (s_axil_rvalid),
    .rready         (s_axil_rready),
    .rdata          (s_axil_rdata),
    .rresp          (s_axil_rresp)
  );

  // AXI4-Lite master
  // One write and one read may be in flight at a time, from different
  // processes. A reset of the control domain abandons them.
  logic axil_abandon;

  initial begin
    axil_abandon = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_rready = 1'b1;
  end

  // wstrb keeps its value after the write, so that reads run with any strobes
  // the last write left
  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    int cycles;
    axil_write_strobe(address, data, 4'hF, response, cycles);
  endtask

  task automatic write_transfer(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response, output int cycles);
    logic address_taken;
    logic data_taken;
    logic response_taken;

    if ($realtime != ctl_drive_at)
      @(posedge ctl_drive);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    response = 2'b11;
    cycles = 0;
    forever begin
      @(posedge ctl_sample);
      cycles = cycles + 1;
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      response_taken = s_axil_bvalid && s_axil_bready;
      if (response_taken)
        response = s_axil_bresp;
      @(posedge ctl_drive);
      if (address_taken)
        s_axil_awvalid = 1'b0;
      if (data_taken)
        s_axil_wvalid = 1'b0;
      if (response_taken || axil_abandon) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        break;
      end
    end
  endtask

  longint read_taken_at;

  always @(posedge ctl_sample)
    if (s_axil_arvalid && s_axil_arready)
      read_taken_at = ctl_cycle + 1;

  task automatic read_transfer(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    logic address_taken;
    logic response_taken;

    if ($realtime != ctl_drive_at)
      @(posedge ctl_drive);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    data = 32'hDEAD_DEAD;
    response = 2'b11;
    forever begin
      @(posedge ctl_sample);
      address_taken = s_axil_arvalid && s_axil_arready;
      response_taken = s_axil_rvalid && s_axil_rready;
      if (response_taken) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
      end
      @(posedge ctl_drive);
      if (address_taken)
        s_axil_arvalid = 1'b0;
      if (response_taken || axil_abandon) begin
        s_axil_arvalid = 1'b0;
        break;
      end
    end
  endtask

  // Transfer processes
  // Each channel runs its handshake in a process of its own, and the tasks
  // below only hand it a request and wait for the answer. The firmware steps
  // call them hundreds of times, and every call inlines the task, so this
  // keeps the handshake to one copy in the C++ that Verilator writes.
  logic        write_busy;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  int          write_cycles;
  logic        read_busy;
  logic [15:0] read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;

  initial begin
    write_busy = 1'b0;
    forever begin
      wait (write_busy);
      write_transfer(write_address, write_data, write_strobe, write_response, write_cycles);
      write_busy = 1'b0;
    end
  end

  initial begin
    read_busy = 1'b0;
    forever begin
      wait (read_busy);
      read_transfer(read_address, read_data, read_response);
      read_busy = 1'b0;
    end
  end

  task automatic axil_write_strobe(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   output logic [1:0] response, output int cycles);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_busy = 1'b1;
    wait (!write_busy);
    response = write_response;
    cycles = write_cycles;

    // block settings written
    if (response === OKAY && strobe == 4'hF && (address == CW_PER_READ_ADDR || address == WL_PER_BLOCK_ADDR ||
                                                address == BLOCK_NUMBER_ADDR || address == THRESHOLD_ADDR))
      expect_block_settings();
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    read_busy = 1'b1;
    wait (!read_busy);
    data = read_data;
    response = read_response;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, response);
    if (response !== OKAY)
      fail($sformatf("write of %08h to %04h answered %b", data, address, response));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of %04h answered %b", address, response));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at %04h reads %08h, expected %08h", name, address, data, expected));
  endtask

  // Soft-data source
  // Codewords come from the pool, each queued with its tuser. soft_gap is the
  // percentage of cycles in which the source holds tvalid low between beats.
  logic [127:0] pool_beat [POOL * BEATS];
  string        pool_name [POOL];
  bit           pool_mapped [POOL];
  int           soft_queue_pool [$];
  logic [15:0]  soft_queue_user [$];
  int           soft_queue_delay [$];
  int           soft_queue_length [$];
  int           soft_current;
  int           soft_length;
  logic [15:0]  soft_user;
  int           soft_beat;
  int           soft_wait;
  int           soft_gap;
  logic         soft_fire;
  logic         soft_abort;
  int           soft_started;
  longint       soft_first_cycle [$];
  longint       soft_last_cycle [$];

  initial begin
    s_axis_soft_tvalid = 1'b0;
    s_axis_soft_tdata = '0;
    s_axis_soft_tuser = '0;
    s_axis_soft_tlast = 1'b0;
    soft_current = -1;
    soft_length = BEATS;
    soft_beat = 0;
    soft_wait = 0;
    soft_gap = 0;
    soft_fire = 1'b0;
    soft_abort = 1'b0;
    soft_started = 0;
  end

  always @(posedge clk_sample)
    soft_fire = s_axis_soft_tvalid && s_axis_soft_tready;

  always @(negedge clk) begin
    if (soft_fire) begin
      s_axis_soft_tvalid = 1'b0;
      if (soft_beat == 0) begin
        soft_first_cycle.push_back(cycle);
        soft_started = soft_started + 1;
      end
      if (soft_beat == soft_length - 1) begin
        soft_last_cycle.push_back(cycle);
        soft_current = -1;
      end
      soft_beat = soft_beat + 1;
    end

    // a reset of the core drops the codeword under way
    if (soft_abort) begin
      s_axis_soft_tvalid = 1'b0;
      s_axis_soft_tlast = 1'b0;
      soft_current = -1;
    end else if (soft_current < 0 && soft_queue_pool.size() > 0) begin
      soft_current = soft_queue_pool.pop_front();
      soft_user = soft_queue_user.pop_front();
      soft_wait = soft_queue_delay.pop_front();
      soft_length = soft_queue_length.pop_front();
      soft_beat = 0;
    end

    // tdata[127:120] and tuser after the first beat carry noise, since the
    // distributor must ignore them, and so do beats past the 232nd
    if (soft_current >= 0 && !s_axis_soft_tvalid) begin
      if (soft_wait > 0) begin
        soft_wait = soft_wait - 1;
      end else if ($urandom_range(99) >= soft_gap) begin
        s_axis_soft_tvalid = 1'b1;
        if (soft_beat < BEATS)
          s_axis_soft_tdata = {8'($urandom), pool_beat[soft_current * BEATS + soft_beat][119:0]};
        else
          s_axis_soft_tdata = {$urandom, $urandom, $urandom, $urandom};
        s_axis_soft_tlast = soft_beat == soft_length - 1;
        if (soft_beat == 0)
          s_axis_soft_tuser = soft_user;
        else
          s_axis_soft_tuser = 16'($urandom);
      end
    end
  end

  // length other than 232 puts tlast early or late
  task automatic soft_send(input int pool, input logic [7:0] wordline, input logic [2:0] offset,
                           input logic [3:0] index, input int delay, input int length = BEATS);
    if (!pool_mapped[pool])
      $fatal(1, "codeword %s has LLRs outside the table it was loaded with", pool_name[pool]);
    soft_queue_pool.push_back(pool);
    soft_queue_user.push_back({1'($urandom), index, offset, wordline});
    soft_queue_delay.push_back(delay);
    soft_queue_length.push_back(length);
  endtask

  function automatic bit soft_idle();
    return soft_current < 0 && soft_queue_pool.size() == 0;
  endfunction

  // Report sink
  // rpt_mode 0: always ready, 1: ready half the time, 2: long stretches low, 3: never ready
  int          rpt_mode;
  int          rpt_stretch;
  logic [63:0] rpt_word [$];
  logic        rpt_last [$];

  initial begin
    rpt_mode = 0;
    rpt_stretch = 0;
    m_axis_rpt_tready = 1'b1;
  end

  always @(posedge clk_sample) begin
    if (streams_checked && m_axis_rpt_tvalid && m_axis_rpt_tready) begin
      rpt_word.push_back(m_axis_rpt_tdata);
      rpt_last.push_back(m_axis_rpt_tlast);
    end
  end

  always @(negedge clk) begin
    case (rpt_mode)
      0: m_axis_rpt_tready = 1'b1;
      1: m_axis_rpt_tready = $urandom_range(1);
      3: m_axis_rpt_tready = 1'b0;
      default: begin
        if (rpt_stretch > 0) begin
          rpt_stretch = rpt_stretch - 1;
        end else begin
          m_axis_rpt_tready = !m_axis_rpt_tready;
          rpt_stretch = m_axis_rpt_tready ? $urandom_range(3, 12) : $urandom_range(400, 900);
        end
      end
    endcase
  end

  // Scan is off throughout
  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // Codeword pool
  // Decoder cases hold LLRs. Each codeword is turned back into soft samples
  // through an LLR table, and its expected final report and iteration-end
  // unsatisfied counts are taken from the case's report words.
  localparam int CASE_CODEWORDS = 16;
  localparam logic [47:0] DEFAULT_LLR = {6'h35, 6'h38, 6'h3B, 6'h3E, 6'h02, 6'h05, 6'h08, 6'h0B};

  logic [239:0] case_llr [CASE_CODEWORDS * BEATS];
  logic [63:0]  case_expect [CASE_CODEWORDS * 100];
  logic [31:0]  case_count [3 + 2 * CASE_CODEWORDS];
  int           pool_size;
  int           pool_status [POOL];
  int           pool_iterations [POOL];
  int           pool_corrected [POOL];
  int           pool_end_unsat [POOL][8];

  initial pool_size = 0;

  // LLR table entry as stored, saturated to -11..+11
  function automatic logic [5:0] stored_llr(input logic [5:0] value);
    if ($signed(value) > 6'sd11)
      return 6'd11;
    if ($signed(value) < -6'sd11)
      return 6'h35;
    return value;
  endfunction

  task automatic load_case(input string name, input logic [47:0] llr_table, output int first, output int count);
    int word;
    int words;
    logic [127:0] beat;
    logic [63:0] report;
    logic [5:0] llr;
    int sample;

    $readmemh({"tests/cases/", name, "/llr.hex"}, case_llr);
    $readmemh({"tests/cases/", name, "/expect.hex"}, case_expect);
    $readmemh({"tests/cases/", name, "/count.hex"}, case_count);
    first = pool_size;
    count = case_count[0];
    for (int k = 0; k < count; k++) begin
      int p;
      p = pool_size;
      pool_size = pool_size + 1;
      pool_name[p] = $sformatf("%s/%0d", name, k);
      pool_mapped[p] = 1'b1;
      for (int b = 0; b < BEATS; b++) begin
        beat = '0;
        /*verilator unroll_disable*/
        for (int j = 0; j < 40; j++) begin
          llr = case_llr[k * BEATS + b][6 * j +: 6];
          sample = -1;
          for (int s = 0; s < 8; s++)
            if (llr_table[6 * s +: 6] == llr)
              sample = s;
          if (sample < 0)
            pool_mapped[p] = 1'b0;
          beat[3 * j +: 3] = 3'(sample);
        end
        pool_beat[p * BEATS + b] = beat;
      end
      for (int i = 0; i < 8; i++)
        pool_end_unsat[p][i] = -1;
      word = case_count[3 + 2 * k];
      words = case_count[4 + 2 * k];
      for (int w = word; w < word + words; w++) begin
        report = case_expect[w];
        if (report[63:62] == 2'b01 && report[42:39] == 4'd11 && report[45:43] < 3'd5)
          pool_end_unsat[p][report[45:43]] = report[24:15];
      end
      report = case_expect[word + words - 1];
      if (report[63:62] != 2'b10)
        $fatal(1, "%s: codeword %0d does not end with a final report", name, k);
      pool_status[p] = report[45:44];
      pool_iterations[p] = report[43:41];
      pool_corrected[p] = report[40:27];
    end
  endtask

  // Top cases hold soft data and tusers as streamed, and each codeword's
  // final report. Their iteration-end counts are not given per codeword, so the
  // trajectory words come from the case's own file.
  logic [15:0] pool_tuser [POOL];

  task automatic load_top_case(input string name, output int first, output int count);
    logic [31:0] tusers [POOL];
    logic [63:0] finals [POOL];
    logic [63:0] report;

    for (int k = 0; k < POOL; k++)
      tusers[k] = '1;
    $readmemh({"tests/cases/", name, "/tuser.hex"}, tusers);
    $readmemh({"tests/cases/", name, "/final.hex"}, finals);
    first = pool_size;
    count = 0;
    while (count < POOL && tusers[count] != '1)
      count = count + 1;
    if (first + count > POOL)
      $fatal(1, "the codeword pool is too small for %s", name);
    $readmemh({"tests/cases/", name, "/soft.hex"}, pool_beat, first * BEATS, (first + count) * BEATS - 1);
    for (int k = 0; k < count; k++) begin
      int p;
      p = first + k;
      report = finals[k];
      pool_name[p] = $sformatf("%s/%0d", name, k);
      pool_mapped[p] = 1'b1;
      pool_tuser[p] = tusers[k][15:0];
      pool_status[p] = report[45:44];
      pool_iterations[p] = report[43:41];
      pool_corrected[p] = report[40:27];
      for (int i = 0; i < 8; i++)
        pool_end_unsat[p][i] = -1;
    end
    pool_size = pool_size + count;
  endtask

  // Expected statistics
  // The bench keeps its own copy of the histogram, trajectory and fitted-shift
  // words, the block under way and the ranked list, updated from the pool's
  // expected final reports in the order the runs expect the codewords to end.
  // A block starts with the first codeword after a block-settings write, a
  // statistics clear or a core reset, and blocks with no settings write
  // between them share their histogram words. A word belongs to the block of
  // its first final report, or of a HIST write, and starts again from zero at
  // the first report of a later block. Reports of its own block add to it
  // even after the wordline was fitted, and only the report that brings an
  // offset to exactly CW_PER_READ can start a fit.
  logic [31:0] exp_hist [WORDLINES][8];
  logic [63:0] exp_traj [WORDLINES];
  logic [63:0] exp_fit [WORDLINES];
  bit          exp_touched [WORDLINES];
  bit          exp_member [WORDLINES];
  int          exp_codewords;
  int          exp_blocks;
  int          exp_cw_per_read;
  int          exp_wl_per_block;
  logic [15:0] exp_block_number;
  logic [31:0] exp_threshold;
  int          block_fitted;
  longint      block_score;
  int          block_failed;
  bit          block_retire;
  int          block_worst;
  longint      block_worst_error;
  logic [5:0]  block_worst_shift;
  logic [15:0] rank_block [16];
  longint      rank_score [16];
  int          rank_count;
  logic [63:0] exp_report [$];

  function automatic void expect_clear();
    for (int w = 0; w < WORDLINES; w++) begin
      for (int o = 0; o < 8; o++)
        exp_hist[w][o] = '0;
      exp_traj[w] = '0;
      exp_fit[w] = '0;
      exp_touched[w] = 1'b0;
      exp_member[w] = 1'b0;
    end
    exp_codewords = 0;
    exp_blocks = 0;
    block_fitted = 0;
    block_score = 0;
    block_failed = 0;
    block_retire = 1'b0;
    block_worst = -1;
    block_worst_error = -1;
    block_worst_shift = '0;
    rank_count = 0;
    exp_report.delete();
  endfunction

  // core reset: memories stay, counters, the block under way and the list go
  function automatic void expect_core_reset();
    for (int w = 0; w < WORDLINES; w++)
      exp_member[w] = 1'b0;
    exp_codewords = 0;
    exp_blocks = 0;
    block_fitted = 0;
    block_score = 0;
    block_failed = 0;
    block_retire = 1'b0;
    block_worst = -1;
    block_worst_error = -1;
    rank_count = 0;
  endfunction

  function automatic void expect_rank(input logic [15:0] number, input longint score, output int position);
    int at;
    at = -1;
    for (int i = 0; i < rank_count; i++)
      if (rank_block[i] == number)
        at = i;
    if (at >= 0) begin
      for (int i = at; i < rank_count - 1; i++) begin
        rank_block[i] = rank_block[i + 1];
        rank_score[i] = rank_score[i + 1];
      end
      rank_count = rank_count - 1;
    end else if (rank_count == 16) begin
      if (score <= rank_score[15]) begin
        position = 31;
        return;
      end
      rank_count = 15;
    end
    position = rank_count;
    while (position > 0 && rank_score[position - 1] < score)
      position = position - 1;
    for (int i = rank_count; i > position; i--) begin
      rank_block[i] = rank_block[i - 1];
      rank_score[i] = rank_score[i - 1];
    end
    rank_block[position] = number;
    rank_score[position] = score;
    rank_count = rank_count + 1;
  endfunction

  function automatic void expect_fit(input int wordline);
    longint error [8];
    int     best;
    int     failed;
    longint d;
    longint n;
    longint magnitude;
    int     k;
    int     q;
    logic [5:0] shift;
    logic [23:0] best_error;
    int     position;
    logic [1:0] action;

    failed = 0;
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++) begin
      error[o] = longint'(exp_hist[wordline][o][15:0]) + 1024 * longint'(exp_hist[wordline][o][23:20]);
      failed = failed + exp_hist[wordline][o][23:20];
    end
    best = 0;
    /*verilator unroll_disable*/
    for (int o = 1; o < 8; o++)
      if (error[o] < error[best])
        best = o;
    q = 0;
    if (best != 0 && best != 7) begin
      d = 2 * (error[best - 1] + error[best + 1] - 2 * error[best]);
      n = error[best - 1] - error[best + 1];
      magnitude = n < 0 ? -n : n;
      if (d != 0) begin
        k = (8 * magnitude >= 3 * d) ? 2 : (8 * magnitude >= d) ? 1 : 0;
        q = n < 0 ? -k : k;
      end
    end
    shift = 6'(4 * best + q);
    best_error = error[best] > 24'hFFFFFF ? 24'hFFFFFF : 24'(error[best]);
    exp_fit[wordline] = {8'(failed), best_error, 23'd0, 3'(best), shift};

    // block under way
    block_fitted = block_fitted + 1;
    block_score = block_score + error[best];
    if (block_score > 64'hFFFFFFFF)
      block_score = 64'hFFFFFFFF;
    block_failed = block_failed + failed > 65535 ? 65535 : block_failed + failed;
    if (exp_hist[wordline][best][23:20] != 0)
      block_retire = 1'b1;
    if (error[best] > block_worst_error) begin
      block_worst = wordline;
      block_worst_error = error[best];
      block_worst_shift = shift;
    end
    if (block_fitted == exp_wl_per_block) begin
      expect_rank(exp_block_number, block_score, position);
      action = block_retire ? 2'd2 : (block_score >= longint'(exp_threshold)) ? 2'd1 : 2'd0;
      exp_report.push_back({exp_block_number, 32'(block_score), 5'(position), action, 9'd0});
      exp_report.push_back({8'(block_worst), block_worst_shift, 9'(block_fitted), 16'(block_failed), 25'd0});
      exp_blocks = exp_blocks + 1;
      block_fitted = 0;
      block_score = 0;
      block_failed = 0;
      block_retire = 1'b0;
      block_worst = -1;
      block_worst_error = -1;
    end
  endfunction

  // a write of a block setting: no word belongs to the next block yet
  function automatic void expect_block_settings();
    for (int w = 0; w < WORDLINES; w++)
      exp_member[w] = 1'b0;
  endfunction

  // a HIST window write makes the word the current block's
  function automatic void expect_hist_write(input int wordline, input int offset, input logic [31:0] record);
    exp_hist[wordline][offset] = record;
    exp_member[wordline] = 1'b1;
  endfunction

  // a final report of pool codeword p with the given tag
  function automatic void expect_final(input int p, input int wordline, input int offset, input int index);
    logic [31:0] record;
    int sum;
    bit complete;
    bit reached;

    if (!exp_member[wordline]) begin
      for (int o = 0; o < 8; o++)
        exp_hist[wordline][o] = '0;
      exp_member[wordline] = 1'b1;
    end
    record = exp_hist[wordline][offset];
    sum = record[15:0] + pool_corrected[p];
    record[15:0] = sum > 65535 ? 16'hFFFF : 16'(sum);
    reached = record[19:16] == 4'(exp_cw_per_read - 1);
    if (record[19:16] != 4'hF)
      record[19:16] = record[19:16] + 4'd1;
    if (pool_status[p] != 0 && record[23:20] != 4'hF)
      record[23:20] = record[23:20] + 4'd1;
    if (pool_iterations[p] > record[26:24])
      record[26:24] = 3'(pool_iterations[p]);
    exp_hist[wordline][offset] = record;
    exp_touched[wordline] = 1'b1;
    exp_codewords = exp_codewords + 1;

    if (offset == 0 && index == 0) begin
      /*verilator unroll_disable*/
      for (int i = 1; i <= 4; i++)
        if (i <= pool_iterations[p] && pool_end_unsat[p][i] >= 0)
          for (int f = i; f <= 4; f++)
            exp_traj[wordline][16 * (f - 1) +: 16] = 16'(pool_end_unsat[p][i]);
    end

    complete = reached;
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      if (exp_hist[wordline][o][19:16] < exp_cw_per_read)
        complete = 1'b0;
    if (complete)
      expect_fit(wordline);
  endfunction

  // Stream a codeword and expect its final report
  task automatic send(input int p, input int wordline, input int offset, input int index, input int delay = 0);
    soft_send(p, 8'(wordline), 3'(offset), 4'(index), delay);
    expect_final(p, wordline, offset, index);
  endtask

  // Pins and bench flags change three eighths of a clk period after the
  // falling edge: after the outputs were sampled, before the next rising edge
  task automatic step(input int count = 1);
    repeat (count) begin
      @(negedge clk);
      #(period_ns * 3.0 / 8.0);
    end
  endtask

  // Firmware steps
  logic stream_enabled;

  initial stream_enabled = 1'b0;

  task automatic power_up();
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    step(20);
    rst_n = 1'b1;
    step(20);
    ctl_rst_n = 1'b1;
    repeat (6) @(posedge ctl_drive);
    axil_checked = 1'b1;
  endtask

  // Both resets held for count cycles. The control port must have taken its
  // reset within 14 cycles: AXI4 asks for every VALID low while the reset is
  // asserted, and no port may accept a transfer into logic in reset.
  task automatic joint_reset(input int count);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    step(14);
    repeat (count - 14) begin
      step();
      if (s_axil_bvalid || s_axil_rvalid)
        fail("an AXI4-Lite response while both resets are asserted");
      if (s_axil_awready || s_axil_wready || s_axil_arready)
        fail("an AXI4-Lite ready while both resets are asserted");
    end
  endtask

  // Clk cycles from a joint release to the first s_axil_aclk rise at least
  // eight cycles after it. The divider restarts as a joint reset ends, so this
  // never changes.
  longint joint_released_at;
  longint first_aclk_rise;

  initial begin
    joint_released_at = -1;
    first_aclk_rise = -1;
  end

  always @(posedge s_axil_aclk)
    if (joint_released_at >= 0 && first_aclk_rise < 0 && cycle - joint_released_at >= 8)
      first_aclk_rise = cycle - joint_released_at;

  // Both resets released on the same clk edge, as at power-up. Run with
  // +verilator+rand+reset+1 every register starts at 1, the control reset
  // synchronizer and the AXI4-Lite state among them.
  task automatic power_up_together();
    longint released_at;
    joint_reset(20);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    released_at = cycle;
    joint_released_at = cycle;
    while (cycle < released_at + 40) begin
      step();
      if (s_axis_soft_tready)
        fail("s_axis_soft_tready after the power-up release before stream enable was set");
      if (m_axis_rpt_tvalid)
        fail("m_axis_rpt_tvalid after the power-up release");
      if (s_axil_bvalid || s_axil_rvalid)
        fail("an AXI4-Lite response after the power-up release with no request");
    end
    axil_checked = 1'b1;
  endtask

  task automatic check_reset_registers(input string when);
    logic [31:0] data;
    reg_expect(ID_ADDR, ID_VALUE, {"ID ", when});
    reg_expect(CTRL_ADDR, 32'd0, {"CTRL ", when});
    reg_expect(CW_PER_READ_ADDR, 32'd1, {"CW_PER_READ ", when});
    reg_expect(WL_PER_BLOCK_ADDR, 32'd256, {"WL_PER_BLOCK ", when});
    reg_expect(BLOCK_NUMBER_ADDR, 32'd0, {"BLOCK_NUMBER ", when});
    reg_expect(MAX_ITER_ADDR, 32'd4, {"MAX_ITER ", when});
    reg_expect(THRESHOLD_ADDR, 32'h00010000, {"REFRESH_THRESHOLD ", when});
    reg_expect(CODEWORDS_DONE_ADDR, 32'd0, {"CODEWORDS_DONE ", when});
    reg_expect(BLOCKS_DONE_ADDR, 32'd0, {"BLOCKS_DONE ", when});
    for (int o = 0; o < 8; o++)
      for (int s = 0; s < 8; s++)
        if (o == 0 || o == 7 || s == o)
          reg_expect(LLR_ADDR + 16'(4 * (8 * o + s)), {26'd0, DEFAULT_LLR[6 * s +: 6]},
                     $sformatf("LLR[%0d][%0d] %s", o, s, when));
  endtask

  logic [47:0] table_writes [2048];

  // Codewords whose hard decisions are all 0 have a zero syndrome whatever the
  // edge table holds, so a run that streams only those loads the spare rows
  // of the load order alone and saves most of the table's writes.
  task automatic load_code_table(input bit load_rows_only = 1'b0);
    int count;
    int written;
    longint start;

    for (int i = 0; i < 2048; i++)
      table_writes[i] = '1;
    $readmemh("tests/cases/code_default/axil.hex", table_writes);
    start = cycle;
    count = 0;
    written = 0;
    while (count < 2048 && table_writes[count] != '1) begin
      if (!load_rows_only || (table_writes[count][47:32] >= SPARE_ADDR + 16'h0840 && table_writes[count][47:32] < SPARE_ADDR + 16'h0BE0)) begin
        reg_write(table_writes[count][47:32], table_writes[count][31:0]);
        written = written + 1;
      end
      count = count + 1;
    end
    $display("code table: %0d writes in %0d cycles", written, cycle - start);
  endtask

  task automatic configure(input int cw_per_read, input int wl_per_block, input logic [15:0] number,
                           input logic [31:0] threshold);
    reg_write(CW_PER_READ_ADDR, cw_per_read);
    reg_write(WL_PER_BLOCK_ADDR, wl_per_block);
    reg_write(BLOCK_NUMBER_ADDR, {16'd0, number});
    reg_write(THRESHOLD_ADDR, threshold);
    exp_cw_per_read = cw_per_read;
    exp_wl_per_block = wl_per_block;
    exp_block_number = number;
    exp_threshold = threshold;
  endtask

  task automatic clear_statistics();
    logic [31:0] data;
    reg_write(CTRL_ADDR, 32'h100 | {31'd0, stream_enabled});
    reg_read(CTRL_ADDR, data);
    if (!data[8])
      fail("CTRL[8] reads 0 right after a clear was started");
    do
      reg_read(STATUS_ADDR, data);
    while (data[6]);
    reg_expect(CTRL_ADDR, {31'd0, stream_enabled}, "CTRL after the clear");
    expect_clear();
    rpt_word.delete();
    rpt_last.delete();
  endtask

  task automatic stream(input logic enable);
    stream_enabled = enable;
    reg_write(CTRL_ADDR, {31'd0, enable});
  endtask

  task automatic wait_codewords(input int count);
    logic [31:0] data;
    do begin
      step(40);
      reg_read(CODEWORDS_DONE_ADDR, data);
    end while (data < count);
  endtask

  task automatic wait_reports(input int words);
    while (rpt_word.size() < words)
      @(negedge clk);
    step(50);
  endtask

  // Checks
  task automatic compare_wordline(input int wordline);
    logic [31:0] data;
    int wrong;
    wrong = errors;
    for (int o = 0; o < 8; o++) begin
      reg_read(HIST_ADDR + 16'(32 * wordline + 4 * o), data);
      if (data !== exp_hist[wordline][o])
        fail($sformatf("HIST[%0d][%0d] = %08h, expected %08h", wordline, o, data, exp_hist[wordline][o]));
    end
    for (int h = 0; h < 2; h++) begin
      reg_read(TRAJ_ADDR + 16'(8 * wordline + 4 * h), data);
      if (data !== exp_traj[wordline][32 * h +: 32])
        fail($sformatf("TRAJ[%0d][%0d] = %08h, expected %08h", wordline, h, data, exp_traj[wordline][32 * h +: 32]));
      reg_read(FIT_ADDR + 16'(8 * wordline + 4 * h), data);
      if (data !== exp_fit[wordline][32 * h +: 32])
        fail($sformatf("FIT[%0d][%0d] = %08h, expected %08h", wordline, h, data, exp_fit[wordline][32 * h +: 32]));
    end
    $display("check wordline %0d: histogram, trajectory and fit %s", wordline, errors == wrong ? "match" : "DIFFER");
  endtask

  task automatic check_reports();
    int wrong;
    wrong = errors;
    if (rpt_word.size() != exp_report.size())
      fail($sformatf("%0d block-report words, expected %0d", rpt_word.size(), exp_report.size()));
    for (int i = 0; i < rpt_word.size() && i < exp_report.size(); i++) begin
      if (rpt_word[i] !== exp_report[i])
        fail($sformatf("block-report word %0d = %016h, expected %016h", i, rpt_word[i], exp_report[i]));
      if (rpt_last[i] !== i[0])
        fail($sformatf("block-report word %0d has tlast %b", i, rpt_last[i]));
    end
    $display("check block reports: %0d words %s", rpt_word.size(), errors == wrong ? "match" : "DIFFER");
  endtask

  task automatic compare_ranking();
    int wrong;
    wrong = errors;
    reg_expect(CODEWORDS_DONE_ADDR, exp_codewords, "CODEWORDS_DONE");
    reg_expect(BLOCKS_DONE_ADDR, exp_blocks, "BLOCKS_DONE");
    for (int k = 0; k < 16; k++) begin
      reg_expect(RANK_ADDR + 16'(8 * k), k < rank_count ? {1'b1, 15'd0, rank_block[k]} : 32'd0,
                 $sformatf("RANK_BLOCK[%0d]", k));
      if (k < rank_count)
        reg_expect(RANK_ADDR + 16'(8 * k + 4), 32'(rank_score[k]), $sformatf("RANK_SCORE[%0d]", k));
    end
    $display("check counters and ranked list: %s", errors == wrong ? "match" : "DIFFER");
  endtask

  // The wordline and ranking checks are called from dozens of places, so
  // they too run in a process of their own, like the transfers.
  logic check_busy;
  bit   check_ranked;
  int   check_wordline_number;

  initial begin
    check_busy = 1'b0;
    forever begin
      wait (check_busy);
      if (check_ranked)
        compare_ranking();
      else
        compare_wordline(check_wordline_number);
      check_busy = 1'b0;
    end
  end

  task automatic check_wordline(input int wordline);
    check_ranked = 1'b0;
    check_wordline_number = wordline;
    check_busy = 1'b1;
    wait (!check_busy);
  endtask

  task automatic check_ranking();
    check_ranked = 1'b1;
    check_busy = 1'b1;
    wait (!check_busy);
  endtask

  // Runs
  int p_iter1;
  int p_iter2;
  int p_iter3;
  int p_iter4;
  int p_fail;
  int p_random;
  int p_zero;
  int p_workload;

  task automatic load_pool();
    int count;
    load_case("dec_iter1", DEFAULT_LLR, p_iter1, count);
    load_case("dec_iter2", DEFAULT_LLR, p_iter2, count);
    load_case("dec_iter3", DEFAULT_LLR, p_iter3, count);
    load_case("dec_iter4", DEFAULT_LLR, p_iter4, count);
    load_case("dec_fail", DEFAULT_LLR, p_fail, count);
    load_case("dec_random", DEFAULT_LLR, p_random, count);
    load_case("dec_zero", DEFAULT_LLR, p_zero, count);
    load_case("dec_workload", DEFAULT_LLR, p_workload, count);
  endtask

  // +test names one test or several, separated by commas, run one after
  // another after a single power-up
  string tests [$];

  function automatic void split_tests();
    int start;
    start = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        tests.push_back(test.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    bit          rows_only;

    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "block";
    split_tests();
    $display("test %s, clk period %0.3f ns", test, period_ns);
    load_pool();
    expect_clear();
    if (tests[0] == "powerup")
      power_up_together();
    else
      power_up();
    check_reset_registers("after power-up");
    rows_only = 1'b1;
    foreach (tests[i])
      if (tests[i] != "rank")
        rows_only = 1'b0;
    load_code_table(rows_only);

    foreach (tests[i]) begin
      if (tests.size() > 1)
        $display("test %s", tests[i]);
      // Each run is forked, so that Verilator gives it a coroutine of its own.
      // With every run inlined into this one process, g++ takes over 20 minutes
      // on the bench.
      case (tests[i])
        "workload": fork run_workload(); join
        "block": fork run_block(); join
        "rstcore": fork run_rstcore(); join
        "rstctl": fork run_rstctl(); join
        "rstboth": fork run_rstboth(); join
        "powerup": fork run_powerup(); join
        "cfgbusy": fork run_cfgbusy(); join
        "backpressure": fork run_backpressure(); join
        "rankhold": fork run_rankhold(); join
        "collide": fork run_collide(); join
        "extreme": fork run_extreme(); join
        "fitwindow": fork run_fitwindow(); join
        "rank": fork run_rank(); join
        "blockswitch": fork run_blockswitch(); join
        "framing": fork run_framing(); join
        "strobes": fork run_strobes(); join
        "reduced": fork run_reduced(); join
        "longlayer": fork run_longlayer(); join
        "slices": fork run_slices(); join
        "reuse": fork run_reuse(); join
        "cutwrite": fork run_cutwrite(); join
        "cutclear": fork run_cutclear(); join
        "lateextra": fork run_lateextra(); join
        "clearflight": fork run_clearflight(); join
        default: begin
          $display("BENCH FAIL: unknown test %s", tests[i]);
          $fatal(1, "unknown test");
        end
      endcase
    end

    if (errors != 0)
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test);
    else
      $display("BENCH PASS");
    $finish;
  end

  // A model case streamed as firmware would: its configuration writes, the
  // codewords in file order, then every statistic read back and compared with
  // the case's files. The bench's own statistics model is held to the same files.
  logic [31:0] top_hist [64];
  logic [63:0] top_fit [8];
  logic [63:0] top_traj [8];
  logic [63:0] top_block [8];
  logic [31:0] top_rank [32];
  logic [31:0] top_regs [2];
  int          top_wordlines [8];
  int          top_wordline_count;
  int          top_blocks;

  task automatic top_case_setup(input string name, input string rank_file, input string regs_file,
                                output int first, output int count);
    logic [47:0] config_writes [80];
    int wrong;
    logic [15:0] address;
    logic [31:0] data;

    load_top_case(name, first, count);
    for (int i = 0; i < 80; i++)
      config_writes[i] = '1;
    for (int i = 0; i < 8; i++)
      top_block[i] = '1;
    $readmemh({"tests/cases/", name, "/config.hex"}, config_writes);
    $readmemh({"tests/cases/", name, "/hist.hex"}, top_hist);
    $readmemh({"tests/cases/", name, "/fit.hex"}, top_fit);
    $readmemh({"tests/cases/", name, "/traj.hex"}, top_traj);
    $readmemh({"tests/cases/", name, "/block.hex"}, top_block);
    $readmemh({"tests/cases/", name, "/", rank_file}, top_rank);
    $readmemh({"tests/cases/", name, "/", regs_file}, top_regs);
    top_blocks = 0;
    while (top_blocks < 8 && top_block[top_blocks] != '1)
      top_blocks = top_blocks + 1;

    // wordlines in ascending order
    top_wordline_count = 0;
    for (int k = 0; k < count; k++) begin
      bit seen;
      seen = 1'b0;
      for (int w = 0; w < top_wordline_count; w++)
        if (top_wordlines[w] == pool_tuser[first + k][7:0])
          seen = 1'b1;
      if (!seen) begin
        top_wordlines[top_wordline_count] = pool_tuser[first + k][7:0];
        top_wordline_count = top_wordline_count + 1;
      end
    end
    for (int i = 1; i < top_wordline_count; i++)
      for (int j = i; j > 0 && top_wordlines[j - 1] > top_wordlines[j]; j--) begin
        int swap;
        swap = top_wordlines[j];
        top_wordlines[j] = top_wordlines[j - 1];
        top_wordlines[j - 1] = swap;
      end

    // configuration, with the LLR entries read back as stored
    for (int i = 0; i < 80 && config_writes[i] != '1; i++) begin
      address = config_writes[i][47:32];
      data = config_writes[i][31:0];
      reg_write(address, data);
      case (address)
        CW_PER_READ_ADDR: exp_cw_per_read = data;
        WL_PER_BLOCK_ADDR: exp_wl_per_block = data;
        BLOCK_NUMBER_ADDR: exp_block_number = data[15:0];
        THRESHOLD_ADDR: exp_threshold = data;
        default: ;
      endcase
    end
    wrong = errors;
    for (int i = 0; i < 80 && config_writes[i] != '1; i++) begin
      address = config_writes[i][47:32];
      data = config_writes[i][31:0];
      if (address >= LLR_ADDR && address < LLR_ADDR + 16'h100)
        reg_expect(address, {26'd0, stored_llr(data[5:0])}, $sformatf("LLR at %04h", address));
    end
    $display("check %s configuration read back: %s", name, errors == wrong ? "match" : "DIFFER");
  endtask

  task automatic top_case_check(input string name);
    int wrong;
    int w;

    // the bench's model against the case's files
    wrong = errors;
    for (int i = 0; i < top_wordline_count; i++) begin
      w = top_wordlines[i];
      /*verilator unroll_disable*/
      for (int o = 0; o < 8; o++)
        if (exp_hist[w][o] !== top_hist[8 * i + o])
          fail($sformatf("bench model: HIST[%0d][%0d] %08h, %s gives %08h", w, o, exp_hist[w][o], name, top_hist[8 * i + o]));
      if (exp_fit[w] !== top_fit[i])
        fail($sformatf("bench model: FIT[%0d] %016h, %s gives %016h", w, exp_fit[w], name, top_fit[i]));
      exp_traj[w] = top_traj[i];
    end
    for (int i = 0; i < top_blocks; i++)
      if (exp_report[exp_report.size() - top_blocks + i] !== top_block[i])
        fail($sformatf("bench model: block-report word %0d %016h, %s gives %016h", i, exp_report[exp_report.size() - top_blocks + i], name, top_block[i]));
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++)
      if ((k < rank_count ? {1'b1, 15'd0, rank_block[k]} : 32'd0) !== top_rank[2 * k] || (k < rank_count ? 32'(rank_score[k]) : 32'd0) !== top_rank[2 * k + 1])
        fail($sformatf("bench model: ranked entry %0d differs from %s", k, name));
    if (exp_codewords != top_regs[0] || exp_blocks != top_regs[1])
      fail($sformatf("bench model: %0d codewords and %0d blocks, %s gives %0d and %0d", exp_codewords, exp_blocks, name, top_regs[0], top_regs[1]));
    $display("check bench statistics model against %s: %s", name, errors == wrong ? "match" : "DIFFER");

    // the design against the files
    for (int i = 0; i < top_wordline_count; i++)
      check_wordline(top_wordlines[i]);
    check_reports();
    check_ranking();
  endtask

  task automatic run_top_case(input string name, input string rank_file, input string regs_file);
    int first;
    int count;
    logic [15:0] tuser;

    top_case_setup(name, rank_file, regs_file, first, count);
    stream(1'b1);
    for (int k = 0; k < count; k++) begin
      tuser = pool_tuser[first + k];
      send(first + k, tuser[7:0], tuser[10:8], tuser[14:11]);
    end
    wait_codewords(exp_codewords);
    wait_reports(rpt_word.size() + top_blocks);
    top_case_check(name);
  endtask

  // A short block scanned end to end
  task automatic run_block();
    logic [31:0] data;

    clear_statistics();
    soft_gap = 10;
    rpt_mode = 1;
    run_top_case("top_block", "rank.hex", "regs.hex");
    run_top_case("top_retire", "rank.hex", "regs.hex");
    reg_read(STATUS_ADDR, data);
    if (data[6:0] !== 7'h0F)
      fail($sformatf("STATUS %08h after the block, expected all decoders idle and nothing held", data));

    // windows are read-write, one 32-bit part at a time
    reg_write(HIST_ADDR + 16'(32 * 0 + 4 * 3), 32'h05A5_1234);
    reg_expect(HIST_ADDR + 16'(32 * 0 + 4 * 3), 32'h05A5_1234, "HIST[0][3] after a window write");
    reg_expect(HIST_ADDR + 16'(32 * 0 + 4 * 2), exp_hist[0][2], "HIST[0][2] beside a window write");
    reg_expect(HIST_ADDR + 16'(32 * 0 + 4 * 4), exp_hist[0][4], "HIST[0][4] beside a window write");
    reg_write(FIT_ADDR + 16'(8 * 1 + 4), 32'hC3C3_0101);
    reg_expect(FIT_ADDR + 16'(8 * 1 + 4), 32'hC3C3_0101, "FIT[1][1] after a window write");
    reg_expect(FIT_ADDR + 16'(8 * 1), exp_fit[1][31:0], "FIT[1][0] beside a window write");
    reg_write(TRAJ_ADDR + 16'(8 * 2), 32'h0001_0002);
    reg_expect(TRAJ_ADDR + 16'(8 * 2), 32'h0001_0002, "TRAJ[2][0] after a window write");
    reg_expect(TRAJ_ADDR + 16'(8 * 2 + 4), exp_traj[2][63:32], "TRAJ[2][1] beside a window write");

    // register rules
    reg_write(BLOCK_NUMBER_ADDR, 32'hABCD_1234);
    reg_expect(BLOCK_NUMBER_ADDR, 32'h0000_1234, "BLOCK_NUMBER undefined bits");
    reg_write(CW_PER_READ_ADDR, 32'hFFFF_FFF3);
    reg_expect(CW_PER_READ_ADDR, 32'h0000_0003, "CW_PER_READ undefined bits");
    reg_write(WL_PER_BLOCK_ADDR, 32'hFFFF_FF05);
    reg_expect(WL_PER_BLOCK_ADDR, 32'h0000_0105, "WL_PER_BLOCK undefined bits");
    reg_write(MAX_ITER_ADDR, 32'hFFFF_FFF4);
    reg_expect(MAX_ITER_ADDR, 32'h0000_0004, "MAX_ITER undefined bits");
    reg_write(ID_ADDR, 32'h0);
    reg_expect(ID_ADDR, ID_VALUE, "ID after a write");
    reg_write(CODEWORDS_DONE_ADDR, 32'h0);
    reg_expect(CODEWORDS_DONE_ADDR, exp_codewords, "CODEWORDS_DONE after a write");
    reg_write(LLR_ADDR + 16'(4 * 45), 32'hFFFF_FFFB);
    reg_expect(LLR_ADDR + 16'(4 * 45), 32'h0000_003B, "LLR[5][5] undefined bits");
    reg_write(LLR_ADDR + 16'(4 * 45), {26'd0, DEFAULT_LLR[6 * 5 +: 6]});
    check_error(1'b0, 16'h0028, "unmapped register");
    check_error(1'b0, 16'h0180, "beyond the ranked list");
    check_error(1'b0, 16'h0300, "beyond the LLR table");
    check_error(1'b0, EDGE_ADDR, "read of EDGE");
    check_error(1'b0, SPARE_ADDR + 16'h10, "read of SPARE");
    check_error(1'b1, EDGE_ADDR + 16'h18, "EDGE slice 6");
    check_error(1'b1, 16'h3000, "unmapped write");
    check_error(1'b0, 16'hC000, "unmapped window");
    $display("check register rules and error responses: done");

    // clear statistics, with words left at both ends of the memories
    reg_write(HIST_ADDR + 16'(32 * 255 + 4 * 7), 32'h0711_0042);
    reg_write(HIST_ADDR + 16'(32 * 226 + 4 * 1), 32'h0111_0001);
    reg_write(FIT_ADDR + 16'(8 * 240), 32'h0000_0085);
    reg_write(FIT_ADDR + 16'(8 * 233 + 4), 32'h0100_0003);
    reg_write(TRAJ_ADDR + 16'(8 * 254 + 4), 32'h0001_0001);
    reg_write(TRAJ_ADDR + 16'(8 * 227), 32'h0002_0002);
    clear_statistics();
    for (int w = 0; w < 3; w++)
      check_wordline(w);
    foreach (clear_probe[i])
      check_wordline(clear_probe[i]);
    check_ranking();
  endtask

  int clear_probe [6] = '{255, 226, 240, 233, 254, 227};

  task automatic check_error(input logic write, input logic [15:0] address, input string name);
    logic [31:0] data;
    logic [1:0] response;
    if (write) begin
      axil_write(address, 32'hFFFF_FFFF, response);
      data = 0;
    end else begin
      axil_read(address, data, response);
    end
    if (response !== SLVERR || data !== 0)
      fail($sformatf("%s at %04h answered %b with %08h, expected SLVERR and 0", name, address, response, data));
  endtask

  // Core reset alone in mid-traffic
  task automatic run_rstcore();
    logic [31:0] data;
    logic [1:0] response;
    int order [8];
    int started;
    longint aclk_before;
    longint reset_cycles;
    logic [1:0] held_response;
    logic held_done;

    // wordline 40 completes a block whose report is held back until the
    // reset, which must drop it
    configure(1, 1, 16'h00A1, 32'h1234);
    clear_statistics();
    stream(1'b1);
    rpt_mode = 3;
    order = '{p_iter1, p_iter2, p_zero, p_iter1 + 1, p_random, p_zero + 1, p_iter2 + 1, p_iter3};
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(order[o], 40, o, 0);
    wait_codewords(8);
    step(100);
    if (!m_axis_rpt_tvalid)
      fail("no block report waiting for tready after wordline 40");
    exp_report.delete();
    reg_write(LLR_ADDR + 16'(4 * (8 * 6 + 3)), 32'h05);

    // Stage edge word 0 with another shift for circulant 1. Its last slice
    // will be held when the reset comes, and must then be dropped, or every
    // later codeword decodes on a wrong code.
    for (int j = 0; j < 5; j++)
      reg_write(table_writes[j][47:32], table_writes[j][31:0] ^ (j == 3 ? 32'h80 : 32'h0));

    // traffic that the reset will cut, with no expectation kept
    order = '{p_iter4, p_fail, p_iter3, p_iter4 + 1, p_random + 2, p_fail + 1, p_iter1, p_iter2};
    /*verilator unroll_disable*/
    for (int o = 0; o < 6; o++)
      soft_send(order[o], 8'd41, 3'(o), 4'd0, 0);
    started = soft_started;
    wait (soft_started == started + 5);
    held_done = 1'b0;
    fork
      begin
        axil_write(table_writes[5][47:32], table_writes[5][31:0], held_response);
        held_done = 1'b1;
      end
    join_none
    step(60);
    reg_read(STATUS_ADDR, data);
    if (!data[5])
      fail($sformatf("STATUS %08h with an EDGE write offered while decoding, expected bit 5", data));
    step(40);
    rst_n = 1'b0;
    aclk_before = ctl_cycle;
    reset_cycles = cycle;
    wait (held_done);
    if (held_response !== SLVERR)
      fail($sformatf("held EDGE write answered %b when the core was reset, expected SLVERR", held_response));
    step(20);

    // the control side keeps working
    reg_read(STATUS_ADDR, data);
    if (!data[4])
      fail($sformatf("STATUS %08h during the core reset, expected bit 4", data));
    reg_expect(CTRL_ADDR, 32'd1, "CTRL during the core reset");
    reg_expect(CW_PER_READ_ADDR, 32'd1, "CW_PER_READ during the core reset");
    reg_expect(WL_PER_BLOCK_ADDR, 32'd1, "WL_PER_BLOCK during the core reset");
    reg_expect(THRESHOLD_ADDR, 32'h1234, "REFRESH_THRESHOLD during the core reset");
    reg_write(BLOCK_NUMBER_ADDR, 32'h00A2);
    reg_expect(BLOCK_NUMBER_ADDR, 32'h00A2, "BLOCK_NUMBER written during the core reset");
    exp_block_number = 16'h00A2;
    reg_expect(LLR_ADDR + 16'(4 * (8 * 6 + 3)), 32'h05, "LLR[6][3] during the core reset");
    check_error(1'b0, HIST_ADDR + 16'(32 * 40), "HIST read during the core reset");
    check_error(1'b0, FIT_ADDR + 16'(8 * 40), "FIT read during the core reset");
    check_error(1'b1, TRAJ_ADDR + 16'(8 * 41), "TRAJ write during the core reset");
    check_error(1'b1, EDGE_ADDR, "EDGE write during the core reset");
    while (cycle < reset_cycles + 200)
      step();
    if (ctl_cycle - aclk_before < (cycle - reset_cycles) / 2 - 2)
      fail($sformatf("s_axil_aclk ran %0d cycles in %0d clk cycles of core reset", ctl_cycle - aclk_before, cycle - reset_cycles));
    $display("check control side during the core reset: %0d s_axil_aclk cycles in %0d clk cycles",
             ctl_cycle - aclk_before, cycle - reset_cycles);

    // release; the source drops the cut codeword and offers a new one at once
    rpt_mode = 0;
    soft_queue_pool.delete();
    soft_queue_user.delete();
    soft_queue_delay.delete();
    soft_queue_length.delete();
    step();
    soft_abort = 1'b1;
    rst_n = 1'b1;
    reset_cycles = cycle;
    step();
    soft_abort = 1'b0;
    soft_send(p_iter4, 8'd42, 3'd7, 4'd0, 0);
    started = soft_started;
    axil_read(HIST_ADDR + 16'(32 * 40), data, response);
    if (!((response === OKAY && data === exp_hist[40][0]) || (response === SLVERR && data === 0)))
      fail($sformatf("HIST[40][0] read right after the core reset: %b %08h", response, data));

    // memories kept, core counters and the ranked list cleared
    expect_core_reset();
    check_wordline(40);
    reg_expect(CODEWORDS_DONE_ADDR, 32'd0, "CODEWORDS_DONE after the core reset");
    reg_expect(BLOCKS_DONE_ADDR, 32'd0, "BLOCKS_DONE after the core reset");
    reg_expect(RANK_ADDR, 32'd0, "RANK_BLOCK[0] after the core reset");
    if (rpt_word.size() != 0)
      fail("the block report held back at the core reset came out after it");

    // The codeword taken at the release is still decoding when the clear
    // begins, so its report is dropped, and offset 7 is read again with
    // another codeword.
    clear_statistics();
    reg_read(STATUS_ADDR, data);
    if (data[3:0] === 4'hF)
      fail($sformatf("STATUS %08h after the clear: test setup expects the codeword taken at the release still decoding", data));
    reg_expect(LLR_ADDR + 16'(4 * (8 * 6 + 3)), 32'h05, "LLR[6][3] after the core reset");
    reg_write(LLR_ADDR + 16'(4 * (8 * 6 + 3)), {26'd0, DEFAULT_LLR[6 * 3 +: 6]});
    /*verilator unroll_disable*/
    for (int o = 0; o < 7; o++)
      send(order[o + 1], 42, o, 0);
    send(p_iter3 + 1, 42, 7, 0);
    wait_codewords(8);
    $display("first codeword after the core reset taken %0d cycles after the release",
             soft_first_cycle[started] - reset_cycles);
    if (soft_first_cycle[started] > reset_cycles + 50)
      fail("first codeword after the core reset not taken within 50 cycles");
    wait_reports(2);
    check_wordline(41);
    check_wordline(42);
    check_reports();
    check_ranking();
  endtask

  // Control reset alone in mid-traffic
  task automatic run_rstctl();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    logic read_done;
    longint released_at;
    int order [8];
    int first;
    int started;
    int taken;

    configure(1, 1, 16'h00C7, 32'h00000300);
    reg_write(MAX_ITER_ADDR, 32'd3);
    for (int s = 0; s < 8; s++)
      reg_write(LLR_ADDR + 16'(4 * (56 + s)), {26'd0, -DEFAULT_LLR[6 * s +: 6]});
    clear_statistics();
    stream(1'b1);
    order = '{p_iter2, p_iter3, p_random, p_iter1, p_random + 1, p_iter3 + 1, p_zero + 1, p_iter4};
    first = soft_started;
    /*verilator unroll_disable*/
    for (int o = 0; o < 7; o++)
      soft_send(order[o], 8'd50, 3'(o), 4'd0, 0);
    wait (soft_started == first + 4);
    step(100);

    // a window read under way is dropped without a response
    read_done = 1'b0;
    fork
      begin
        axil_read(HIST_ADDR + 16'(32 * 50), read_data, read_response);
        read_done = 1'b1;
      end
    join_none
    step(4);
    ctl_rst_n = 1'b0;
    axil_abandon = 1'b1;
    wait (read_done);
    axil_abandon = 1'b0;
    if (read_response == 2'b11)
      $display("window read under way at the control reset: dropped");
    else
      $display("window read under way at the control reset: answered before the reset took effect");
    step(8);

    // a read and a write offered all through the reset
    fork
      axil_read(BLOCK_NUMBER_ADDR, read_data, read_response);
      axil_write(THRESHOLD_ADDR, 32'h0000_0777, write_response);
      begin
        step(40);
        ctl_rst_n = 1'b1;
        released_at = ctl_cycle;
      end
    join
    $display("read offered through the control reset taken %0d and answered %0d s_axil_aclk cycles after the release",
             read_taken_at - released_at, ctl_cycle - released_at);
    if (read_response !== OKAY || read_data !== 0)
      fail($sformatf("read offered through the control reset: %b %08h, expected OKAY and 0", read_response, read_data));
    if (write_response !== OKAY)
      fail($sformatf("write offered through the control reset answered %b", write_response));
    exp_threshold = 32'h0000_0777;
    reg_expect(THRESHOLD_ADDR, 32'h0000_0777, "REFRESH_THRESHOLD written right after the control reset");
    reg_expect(CTRL_ADDR, 32'd0, "CTRL after the control reset");
    reg_expect(CW_PER_READ_ADDR, 32'd1, "CW_PER_READ after the control reset");
    reg_expect(WL_PER_BLOCK_ADDR, 32'd256, "WL_PER_BLOCK after the control reset");
    reg_expect(MAX_ITER_ADDR, 32'd4, "MAX_ITER after the control reset");
    for (int s = 0; s < 8; s++)
      reg_expect(LLR_ADDR + 16'(4 * (56 + s)), {26'd0, DEFAULT_LLR[6 * s +: 6]}, $sformatf("LLR[7][%0d] after the control reset", s));
    stream_enabled = 1'b0;

    // the stream stops at the codeword boundary and decoding goes on
    wait (soft_current < 0 || soft_beat == 0);
    started = soft_started;
    step(300);
    if (soft_started != started)
      fail("a codeword started while stream enable was 0 after the control reset");

    // The codewords taken before the reset end block C7 unfinished. The
    // settings written since start a new block, which takes the rest of the
    // queue and reads the other offsets again, so its first report starts
    // word 50 again.
    taken = started - first;
    /*verilator unroll_disable*/
    for (int o = 0; o < taken; o++)
      expect_final(order[o], 50, o, 0);
    reg_write(WL_PER_BLOCK_ADDR, 32'd1);
    reg_write(BLOCK_NUMBER_ADDR, 32'h00C7);
    /*verilator unroll_disable*/
    for (int o = taken; o < 7; o++)
      expect_final(order[o], 50, o, 0);
    stream(1'b1);
    /*verilator unroll_disable*/
    for (int o = 0; o < taken; o++)
      send(order[o], 50, o, 0);
    send(order[7], 50, 7, 0);
    wait_codewords(8 + taken);
    $display("control reset after %0d codewords of wordline 50", taken);
    wait_reports(2);
    check_wordline(50);
    check_reports();
    check_ranking();
  endtask

  // Both resets together in mid-traffic
  // The control port must be in reset before the pins are released, and the
  // core must stay in reset until the control registers have taken theirs, or
  // it streams on a stale stream enable before firmware has set it.
  task automatic run_rstboth();
    int order [8];
    int started;
    int accepted;
    longint released_at;

    configure(1, 1, 16'h00D3, 32'h00000500);
    clear_statistics();
    stream(1'b1);
    order = '{p_iter2, p_iter3, p_random, p_iter1, p_random + 1, p_iter3 + 1, p_zero + 1, p_iter4};
    /*verilator unroll_disable*/
    for (int o = 0; o < 6; o++)
      soft_send(order[o], 8'd91, 3'(o), 4'd0, 0);
    started = soft_started;
    wait (soft_started == started + 4);
    step(60);
    joint_reset(20);

    // released together with a codeword already offered
    soft_queue_pool.delete();
    soft_queue_user.delete();
    soft_queue_delay.delete();
    soft_queue_length.delete();
    soft_abort = 1'b1;
    step();
    soft_abort = 1'b0;
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    released_at = cycle;
    stream_enabled = 1'b0;
    soft_send(order[6], 8'd90, 3'd0, 4'd0, 0);
    accepted = 0;
    while (cycle < released_at + 120) begin
      step();
      if (s_axis_soft_tready && s_axis_soft_tvalid)
        accepted = accepted + 1;
      if (m_axis_rpt_tvalid)
        fail("m_axis_rpt_tvalid after a joint reset with no codeword decoded");
    end
    if (accepted != 0)
      fail($sformatf("%0d beats taken after a joint reset before stream enable was set", accepted));
    $display("check joint reset release: %0d beats taken in %0d clk cycles", accepted, cycle - released_at);
    check_reset_registers("after a joint reset");
    expect_core_reset();

    // the code table survives; firmware sets up again and streams
    configure(1, 1, 16'h00D4, 32'h00000500);
    clear_statistics();
    expect_final(order[6], 90, 0, 0);
    stream(1'b1);
    /*verilator unroll_disable*/
    for (int o = 1; o < 8; o++)
      send(order[(o + 6) % 8], 90, o, 0);
    wait_codewords(8);
    wait_reports(2);
    check_wordline(90);
    check_reports();
    check_ranking();
  endtask

  // After the joint power-up release every register is as after reset, and
  // the port and the core work as usual
  task automatic run_powerup();
    logic [31:0] data;
    logic [1:0]  response;
    int          order [8];
    longint      first_offset;

    reg_read(STATUS_ADDR, data);
    if (data[6:0] !== 7'h0F)
      fail($sformatf("STATUS reads %08h after power-up, expected 0000000f", data));
    for (int k = 0; k < 16; k++) begin
      reg_expect(RANK_ADDR + 16'(8 * k), 32'd0, $sformatf("RANK_BLOCK[%0d] after power-up", k));
      reg_expect(RANK_ADDR + 16'(8 * k + 4), 32'd0, $sformatf("RANK_SCORE[%0d] after power-up", k));
    end
    for (int o = 0; o < 8; o++)
      for (int s = 0; s < 8; s++)
        reg_expect(LLR_ADDR + 16'(4 * (8 * o + s)), {26'd0, DEFAULT_LLR[6 * s +: 6]},
                   $sformatf("LLR[%0d][%0d] after power-up", o, s));
    axil_write(16'h0030, 32'h1, response);
    if (response !== SLVERR)
      fail($sformatf("write to 0030 answered %b after power-up, expected SLVERR", response));
    reg_write(BLOCK_NUMBER_ADDR, 32'h0000BEEF);
    reg_expect(BLOCK_NUMBER_ADDR, 32'h0000BEEF, "BLOCK_NUMBER written after power-up");
    axil_read(HIST_ADDR + 16'(32 * 89), data, response);
    if (response !== OKAY)
      fail($sformatf("HIST read answered %b after power-up", response));

    configure(1, 1, 16'h00D5, 32'h00000500);
    clear_statistics();
    order = '{p_iter2, p_iter3, p_random, p_iter1, p_random + 1, p_iter3 + 1, p_zero + 1, p_iter4};
    stream(1'b1);
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(order[o], 90, o, 0);
    wait_codewords(8);
    wait_reports(2);
    check_wordline(90);
    check_reports();
    check_ranking();

    // A second joint reset, released on a clk edge of the other parity. A
    // divider that merely ran on would restart in the other phase.
    first_offset = first_aclk_rise;
    axil_checked = 1'b0;
    joint_reset(20);
    if ((cycle - joint_released_at) % 2 == 0)
      step();
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    first_aclk_rise = -1;
    joint_released_at = cycle;
    step(12);
    if (first_offset < 0 || first_aclk_rise != first_offset)
      fail($sformatf("s_axil_aclk rose %0d clk cycles after a joint release, %0d after the power-up release",
                     first_aclk_rise, first_offset));
    $display("check control clock phase after a joint release: s_axil_aclk rise %0d clk cycles after it, %0d at power-up",
             first_aclk_rise, first_offset);
  endtask

  // Code-table and MAX_ITER writes while decoding
  task automatic run_cfgbusy();
    logic [31:0] data;
    logic [1:0] response;
    longint done_cycle;
    int held_polls;
    int busy_polls;
    int order [4];
    int spare_first;

    spare_first = 0;
    while (table_writes[spare_first][47:32] < SPARE_ADDR)
      spare_first = spare_first + 1;
    configure(1, 256, 16'h0000, 32'h00010000);
    clear_statistics();
    stream(1'b1);
    order = '{p_iter4, p_iter4 + 1, p_fail, p_random + 2};
    /*verilator unroll_disable*/
    for (int o = 0; o < 4; o++)
      send(order[o], 60, o, 0);
    wait (soft_started == 4);
    step(20);

    // MAX_ITER is held until the four running codewords have ended
    soft_send(p_iter4, 8'd60, 3'd4, 4'd0, 0);
    held_polls = 0;
    busy_polls = 0;
    fork
      begin
        reg_write(MAX_ITER_ADDR, 32'd3);
        done_cycle = cycle;
      end
      begin
        // STATUS is taken somewhere between the read's address and its data,
        // so the codewords counted before the address must all predate the hold
        do begin
          int started;
          started = soft_started;
          reg_read(STATUS_ADDR, data);
          if (data[5]) begin
            held_polls = held_polls + 1;
            if (data[3:0] != 4'hF)
              busy_polls = busy_polls + 1;
            if (started != 4)
              fail("a codeword started while the MAX_ITER write was held");
          end
          step(20);
        end while (data[5] || held_polls == 0);
      end
    join
    reg_expect(CODEWORDS_DONE_ADDR, 32'd4, "CODEWORDS_DONE when the held MAX_ITER write was answered");
    $display("check held MAX_ITER write: held in %0d polls, %0d with decoders busy, answered in cycle %0d",
             held_polls, busy_polls, done_cycle);
    if (busy_polls == 0)
      fail("STATUS never showed the MAX_ITER write held while decoders were busy");

    // the fifth codeword fails at the new limit of 3
    wait (soft_started == 5);
    step(20);
    held_polls = 0;
    for (int j = 0; j < 6; j++) begin
      if (j == 0) begin
        fork
          reg_write(table_writes[j][47:32], table_writes[j][31:0]);
          begin
            step(40);
            reg_read(STATUS_ADDR, data);
            if (data[5] && data[3:0] != 4'hF)
              held_polls = held_polls + 1;
          end
        join
        reg_expect(CODEWORDS_DONE_ADDR, 32'd5, "CODEWORDS_DONE when the held EDGE write was answered");
      end else begin
        // A SPARE word rewritten between slices 4 and 5 must leave the staged
        // EDGE slices alone, since the word commits with the slices last written
        // to EDGE.
        if (j == 5)
          for (int k = spare_first; k < spare_first + 4; k++)
            reg_write(table_writes[k][47:32], table_writes[k][31:0]);
        reg_write(table_writes[j][47:32], table_writes[j][31:0]);
      end
    end
    if (held_polls == 0)
      fail("STATUS did not show the EDGE write held while a decoder was busy");
    reg_read(HIST_ADDR + 16'(32 * 60 + 4 * 4), data);
    if (data[31:16] !== 16'h0311)
      fail($sformatf("HIST[60][4] = %08h, expected one failure at 3 iterations (0311xxxx)", data));
    exp_hist[60][4] = data;
    exp_codewords = exp_codewords + 1;

    // the table still decodes after its rewrite, with codewords overlapping
    // so that several decoders take part
    send(p_iter3, 60, 5, 0);
    send(p_iter2, 60, 6, 0);
    send(p_random, 60, 7, 0);
    send(p_iter1, 61, 0, 0);
    wait_codewords(9);
    check_wordline(60);
    check_wordline(61);

    // Iterations past the fourth have no trajectory field, so a codeword run
    // up to seven leaves fields 1 to 4 as its first four iterations wrote them
    reg_write(MAX_ITER_ADDR, 32'd7);
    send(p_fail, 62, 0, 0);
    wait_codewords(10);
    reg_read(HIST_ADDR + 16'(32 * 62), data);
    if (data[19:16] != 4'd1 || data[26:24] < 3'd5)
      fail($sformatf("HIST[62][0] = %08h, expected one codeword of 5 to 7 iterations", data));
    exp_hist[62][0] = data;
    check_wordline(62);
    check_ranking();
  endtask

  // Block reports held back for long stretches
  task automatic run_backpressure();
    int light [6];
    light = '{p_iter1, p_iter2, p_zero, p_random, p_iter1 + 1, p_zero + 1};
    configure(1, 1, 16'h0BB0, 32'd300);
    clear_statistics();
    stream(1'b1);
    rpt_mode = 2;
    /*verilator unroll_disable*/
    for (int w = 0; w < 3; w++) begin
      /*verilator unroll_disable*/
      for (int o = 0; o < 8; o++)
        send(light[(o + 3 * w) % 6], 30 + w, o, 0);
    end
    wait_codewords(24);
    $display("all 24 codewords done with %0d of 6 block-report words taken", rpt_word.size());
    wait_reports(6);
    for (int w = 0; w < 3; w++)
      check_wordline(30 + w);
    check_reports();
    check_ranking();
  endtask

  // Fitted wordline held at the ranker's input
  // With m_axis_rpt_tready at 0 the first block's report fills the report
  // slice and the second block's report waits in the ranker. The next fitted
  // wordline then waits for the ranker while the collector completes the
  // wordline after it. Once the port drains, every block must be reported
  // under its own wordlines. With one wordline a block the waiting wordline
  // is its block's worst by definition. With two it is made the worst, since
  // the wordline completed behind it decodes without a corrected bit.
  task automatic rankhold_pass(input int wl_per_block, input int base, input logic [15:0] number);
    int light [6];
    int wordlines;
    int held;
    int blocks;

    light = '{p_iter1, p_iter2, p_zero, p_random, p_iter1 + 1, p_zero + 1};
    wordlines = 2 * wl_per_block + 2;
    held = 2 * wl_per_block;
    blocks = wordlines / wl_per_block;
    configure(1, wl_per_block, number, 32'd300);
    clear_statistics();
    stream(1'b1);
    rpt_mode = 3;
    /*verilator unroll_disable*/
    for (int w = 0; w < wordlines; w++) begin
      /*verilator unroll_disable*/
      for (int o = 0; o < 8; o++)
        if (w == held)
          send(p_iter1 + o % 2, base + w, o, 0);
        else if (w == held + 1)
          send(p_zero + o % 2, base + w, o, 0);
        else
          send(light[(o + w) % 6], base + w, o, 0);
    end

    // every record complete with the port closed
    wait_codewords_within(8 * wordlines, 30000,
                          $sformatf("WL_PER_BLOCK %0d with m_axis_rpt_tready at 0", wl_per_block));
    step(200);
    reg_expect(BLOCKS_DONE_ADDR, 32'd1, "BLOCKS_DONE with the report slice full");
    if (rpt_word.size() != 0 || !m_axis_rpt_tvalid || m_axis_rpt_tlast || m_axis_rpt_tdata !== exp_report[0])
      fail($sformatf("report word 0 not waiting at the port: %0d words taken, tvalid %b tlast %b tdata %016h",
                     rpt_word.size(), m_axis_rpt_tvalid, m_axis_rpt_tlast, m_axis_rpt_tdata));
    $display("WL_PER_BLOCK %0d: all %0d codewords done with the report port closed", wl_per_block, 8 * wordlines);

    // port drained
    rpt_mode = 1;
    wait_reports_within(2 * blocks, 20000,
                        $sformatf("WL_PER_BLOCK %0d after m_axis_rpt_tready was released", wl_per_block));
    for (int b = 0; b < blocks && 2 * b + 1 < rpt_word.size(); b++)
      if (rpt_word[2 * b + 1][63:56] !== exp_report[2 * b + 1][63:56])
        fail($sformatf("block report %0d names worst wordline %0d, expected %0d", b, rpt_word[2 * b + 1][63:56],
                       exp_report[2 * b + 1][63:56]));
    for (int w = 0; w < wordlines; w++)
      check_wordline(base + w);
    check_reports();
    check_ranking();
    rpt_mode = 0;
  endtask

  task automatic run_rankhold();
    rankhold_pass(1, 40, 16'h0D01);
    rankhold_pass(2, 44, 16'h0D02);
  endtask

  // Both register slices under stalls
  // The soft-data slice's skid entry can only fill at a codeword's start,
  // since the distributor stays ready within a codeword and the port closes
  // at its end. It fills when stream enable falls in the cycle in which the
  // port takes the first beat: the port still takes the second beat, and the
  // distributor no longer starts the codeword. So stream enable is cleared at
  // each clk offset from the first beat in turn. Each offset must end with the
  // codeword taken whole, or with at most the slice's two beats taken, tready
  // at 0 and the rest taken once stream enable is set again.
  localparam int SKID_OFFSETS = 16;

  task automatic slices_soft();
    int     skid [8];
    int     started;
    int     ended;
    int     taken;
    int     seen [4];
    bit     closed;
    bit     done;
    longint deadline;

    // noisy codewords where the skid entry fills, so that a wrong second beat shows
    skid = '{p_iter1, p_zero, p_iter2, p_zero + 1, p_iter3, p_random, p_random + 1, p_iter2 + 1};
    configure(1, 1, 16'h05C1, 32'd300);
    clear_statistics();
    seen = '{0, 0, 0, 0};
    /*verilator unroll_disable*/
    for (int k = 0; k < SKID_OFFSETS; k++) begin
      stream(1'b1);
      deadline = cycle + 2000;
      while (!s_axis_soft_tready && cycle < deadline)
        step();
      if (!s_axis_soft_tready)
        fail($sformatf("skid offset %0d: port not open with stream enable 1 and the decoders idle", k));
      started = soft_started;
      ended = soft_last_cycle.size();
      fork
        stream(1'b0);
        begin
          step(k);
          send(skid[k % 8], 60 + k / 8, k % 8, 0);
        end
      join
      step(40);
      taken = soft_started > started ? soft_beat : 0;
      if (taken > 2) begin
        seen[3] = seen[3] + 1;
        wait_ended(ended + 1, 1000, $sformatf("skid offset %0d, codeword started before stream enable fell", k), done);
      end else begin
        seen[taken] = seen[taken] + 1;
        closed = 1'b1;
        for (int c = 0; c < 100 && closed; c++) begin
          step();
          closed = !s_axis_soft_tready && soft_beat == taken;
        end
        if (!closed)
          fail($sformatf("skid offset %0d: tready 1 after %0d beats were taken with stream enable 0", k, taken));
        stream(1'b1);
        wait_ended(ended + 1, 2000, $sformatf("skid offset %0d, after stream enable was set again", k), done);
      end
      $display("skid offset %0d: %0d beats taken with stream enable 0", k, taken > 2 ? BEATS : taken);
    end
    $display("check soft-data slice: offsets with 0, 1, 2 and all beats taken: %0d %0d %0d %0d",
             seen[0], seen[1], seen[2], seen[3]);
    if (seen[2] == 0)
      fail("the soft-data slice's skid entry never filled: no offset left two beats in the slice");
    wait_codewords(SKID_OFFSETS);
    wait_reports(4);
    check_wordline(60);
    check_wordline(61);
    check_reports();
    check_ranking();
  endtask

  // With m_axis_rpt_tready held at 0 a block is counted once both words of its
  // report are in the report slice, and the next blocks' reports wait behind
  // it. Random tready then drains them and carries three more blocks.
  task automatic slices_report();
    int          light [6];
    logic [31:0] data;
    longint      deadline;

    light = '{p_iter1, p_iter2, p_zero, p_random, p_iter1 + 1, p_zero + 1};
    configure(1, 1, 16'h05C2, 32'd300);
    clear_statistics();
    stream(1'b1);
    rpt_mode = 3;
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(light[o % 6], 70, o, 0);
    wait_codewords(8);
    deadline = cycle + 4000;
    do begin
      step(40);
      reg_read(BLOCKS_DONE_ADDR, data);
    end while (data < 1 && cycle < deadline);
    if (data !== 32'd1)
      fail($sformatf("BLOCKS_DONE %0d with the first report held at the port, expected 1 once both its words are in the slice", data));
    if (!m_axis_rpt_tvalid || m_axis_rpt_tlast || m_axis_rpt_tdata !== exp_report[0])
      fail($sformatf("report word 0 not waiting at the port: tvalid %b tlast %b tdata %016h",
                     m_axis_rpt_tvalid, m_axis_rpt_tlast, m_axis_rpt_tdata));

    // two more blocks, whose reports cannot enter the full slice
    /*verilator unroll_disable*/
    for (int w = 1; w < 3; w++) begin
      /*verilator unroll_disable*/
      for (int o = 0; o < 8; o++)
        send(light[(o + w) % 6], 70 + w, o, 0);
    end
    wait (soft_idle());
    step(3000);
    reg_expect(BLOCKS_DONE_ADDR, 32'd1, "BLOCKS_DONE with the report slice full");
    if (rpt_word.size() != 0)
      fail($sformatf("%0d report words taken with m_axis_rpt_tready at 0", rpt_word.size()));

    rpt_mode = 1;
    wait_codewords(24);
    wait_reports(6);
    reg_expect(BLOCKS_DONE_ADDR, 32'd3, "BLOCKS_DONE once the held reports were taken");
    /*verilator unroll_disable*/
    for (int w = 3; w < 6; w++) begin
      /*verilator unroll_disable*/
      for (int o = 0; o < 8; o++)
        send(light[(o + w) % 6], 70 + w, o, 0);
    end
    wait_codewords(48);
    wait_reports(12);
    rpt_mode = 0;
    for (int w = 0; w < 6; w++)
      check_wordline(70 + w);
    check_reports();
    check_ranking();
  endtask

  task automatic run_slices();
    slices_soft();
    slices_report();
  endtask

  // Offsets of one wordline ending together
  // Codewords of 4, 3, 2 and 1 iterations start one iteration apart, so that
  // they end within a few cycles of each other and all update one histogram word.
  int iteration_guess;

  task automatic run_collide();
    int group [4];
    iteration_guess = 465;
    configure(1, 1, 16'h0C01, 32'h00010000);
    clear_statistics();
    stream(1'b1);
    group = '{p_iter4, p_iter3, p_iter2, p_iter1};
    /*verilator unroll_disable*/
    for (int o = 0; o < 4; o++)
      send(group[o], 70, o, 0, o == 0 ? 0 : iteration_guess - BEATS);
    group = '{p_iter4 + 1, p_iter3 + 1, p_iter2 + 1, p_iter1 + 1};
    /*verilator unroll_disable*/
    for (int o = 0; o < 4; o++)
      send(group[o], 70, 4 + o, 0, o == 0 ? 0 : iteration_guess - BEATS + 2 * o - 3);
    wait_codewords(8);
    wait_reports(2);
    check_wordline(70);
    check_reports();
    check_ranking();
  endtask

  // Extreme LLR table entries
  task automatic run_extreme();
    clear_statistics();
    run_top_case("top_extreme", "rank.hex", "regs.hex");
  endtask

  // Fitted-shift window
  // Words at both ends of the memory and one between are written whole with
  // distinct patterns, read back twice, then rewritten one half at a time.
  // Half 0 keeps bits [31:9] at 0, as the word format asks. The words beside
  // them are read from the design first, so the run needs no earlier test.
  int fit_window_wordline [3] = '{0, 97, 255};
  int fit_window_neighbour [3] = '{1, 98, 254};

  task automatic fit_window_expect(input int wordline, input string when);
    /*verilator unroll_disable*/
    for (int h = 0; h < 2; h++)
      reg_expect(FIT_ADDR + 16'(8 * wordline + 4 * h), exp_fit[wordline][32 * h +: 32],
                 $sformatf("FIT[%0d][%0d] %s", wordline, h, when));
  endtask

  task automatic fit_window_write(input int wordline, input int half, input logic [31:0] data);
    reg_write(FIT_ADDR + 16'(8 * wordline + 4 * half), data);
    exp_fit[wordline][32 * half +: 32] = data;
  endtask

  task automatic run_fitwindow();
    logic [63:0] pattern [3];
    logic [63:0] beside [3];
    logic [31:0] data;
    logic        enabled;
    int          wrong;

    wrong = errors;
    enabled = stream_enabled;
    stream(1'b0);
    pattern = '{64'hA55A_0F3C_0000_01A5, 64'h3CC3_F00F_0000_005A, 64'hFFFF_FFFF_0000_01FF};

    // words beside, as found
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++)
      for (int h = 0; h < 2; h++) begin
        reg_read(FIT_ADDR + 16'(8 * fit_window_neighbour[i] + 4 * h), data);
        beside[i][32 * h +: 32] = data;
      end

    // both halves, read twice
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      fit_window_write(fit_window_wordline[i], 0, pattern[i][31:0]);
      fit_window_write(fit_window_wordline[i], 1, pattern[i][63:32]);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++)
      fit_window_expect(fit_window_wordline[i], "after a window write");
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++)
      fit_window_expect(fit_window_wordline[i], "read a second time");
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++)
      for (int h = 0; h < 2; h++)
        reg_expect(FIT_ADDR + 16'(8 * fit_window_neighbour[i] + 4 * h), beside[i][32 * h +: 32],
                   $sformatf("FIT[%0d][%0d] beside window writes", fit_window_neighbour[i], h));

    // one half rewritten
    fit_window_write(0, 1, 32'h5AA5_C33C);
    fit_window_write(97, 0, 32'h0000_0123);
    fit_window_write(255, 1, 32'h0000_0000);
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++)
      fit_window_expect(fit_window_wordline[i], "after a write of one half");
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++)
      fit_window_expect(fit_window_wordline[i], "read a second time after a write of one half");

    // statistics clear
    clear_statistics();
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++)
      for (int h = 0; h < 2; h++)
        reg_expect(FIT_ADDR + 16'(8 * fit_window_wordline[i] + 4 * h), 32'd0,
                   $sformatf("FIT[%0d][%0d] after a clear", fit_window_wordline[i], h));
    stream(enabled);
    $display("check fitted-shift window: %s", errors == wrong ? "match" : "DIFFER");
  endtask

  // Fits and the ranked list, one wordline per block
  // Seven records of a wordline are written through HIST with their codewords
  // done, and the eighth without, so that one all-zero codeword completes the
  // wordline. The records steer every branch of the quarter step, and the
  // scores fill the list, tie, miss it, displace its last entry and move an
  // entry already there.
  task automatic run_rank();
    int score [21];
    int step_case [21];
    int best [21];
    logic [15:0] number [21];
    int failed;
    int last_offset;
    int error [8];
    int left;
    int right;
    logic [31:0] record;

    score = '{500, 300, 300, 800, 100, 900, 700, 650, 200, 1200, 50, 400, 1000, 750, 600, 350,
              40, 50, 60, 1300, 1100};
    step_case = '{0, 1, 2, 3, 4, 5, 0, 1, 2, 3, 4, 5, 0, 1, 2, 3, 4, 5, 0, 1, 6};
    best = '{3, 0, 7, 2, 5, 1, 4, 6, 3, 2, 5, 4, 0, 7, 1, 6, 3, 4, 2, 5, 3};
    for (int b = 0; b < 21; b++)
      number[b] = 16'h2000 + 16'(b);
    number[19] = number[6];
    configure(1, 1, 16'h2000, 32'd900);
    clear_statistics();
    stream(1'b1);

    for (int b = 0; b < 21; b++) begin
      int wordline;
      wordline = 100 + b;

      // e around o*: step_case picks n and d for q = +2, +1, 0, -1, -2, a
      // plain interior point, or failures at every offset
      case (step_case[b])
        0: begin left = score[b] + 900; right = score[b] + 10; end
        1: begin left = score[b] + 200; right = score[b] + 100; end
        2: begin left = score[b] + 100; right = score[b] + 100; end
        3: begin left = score[b] + 100; right = score[b] + 200; end
        4: begin left = score[b] + 10; right = score[b] + 900; end
        5: begin left = score[b] + 40; right = score[b] + 41; end
        default: begin left = score[b] + 5; right = score[b] + 7; end
      endcase
      for (int o = 0; o < 8; o++)
        error[o] = 20000 + 1000 * o;
      error[best[b]] = score[b];
      if (best[b] > 0)
        error[best[b] - 1] = left;
      if (best[b] < 7)
        error[best[b] + 1] = right;

      reg_write(BLOCK_NUMBER_ADDR, {16'd0, number[b]});
      exp_block_number = number[b];
      last_offset = (best[b] + 4) % 8;
      for (int o = 0; o < 8; o++) begin
        failed = step_case[b] == 6 ? 1 : error[o] >= 20000 ? 2 : 0;
        record = {5'd0, 3'd3, 4'(failed), o == last_offset ? 4'd0 : 4'd1, 16'(error[o] - 1024 * failed)};
        reg_write(HIST_ADDR + 16'(32 * wordline + 4 * o), record);
        expect_hist_write(wordline, o, record);
      end
      send(p_zero, wordline, last_offset, 0);
      wait (rpt_word.size() == exp_report.size());
    end

    // a codeword for a wordline of a block already scored starts its word again
    send(p_zero, 101, 2, 0);
    wait_codewords(exp_codewords);
    step(200);
    for (int w = 100; w < 121; w++)
      check_wordline(w);
    check_reports();
    check_ranking();
  endtask

  // Sustained four-iteration stream
  task automatic run_workload();
    int count;
    configure(1, 1, 16'h0B0E, 32'h00010000);
    clear_statistics();
    stream(1'b1);
    count = 12;
    for (int i = 0; i < count; i++)
      send(p_workload + i % 6, 3 + i / 8, i % 8, 0);
    wait (soft_first_cycle.size() == count);
    $display("FIGURE codeword_interval %0d", (soft_first_cycle[count - 1] - soft_first_cycle[3]) / (count - 4));
    $display("iteration_cycles is not visible at the top; the partition bench measures it");
    wait_codewords(count);
    wait_reports(2);
    check_wordline(3);
    check_wordline(4);
    check_reports();
    check_ranking();
  endtask

  // Next block's settings written as soon as the last beat of a block is taken
  // Firmware does not wait for the block report. Each block must still be
  // reported with its own number and settings, and no codeword of the next
  // block may be taken before that report, so none of its results can mix
  // with the block being scored.
  longint report_taken [$];

  always @(posedge clk_sample)
    if (streams_checked && m_axis_rpt_tvalid && m_axis_rpt_tready && m_axis_rpt_tlast)
      report_taken.push_back(cycle + 1);

  task automatic switch_settings(input int cw_per_read, input int wl_per_block, input logic [15:0] number,
                                 input logic [31:0] threshold);
    while (!soft_idle())
      @(negedge clk);
    if (cw_per_read != exp_cw_per_read)
      reg_write(CW_PER_READ_ADDR, cw_per_read);
    if (wl_per_block != exp_wl_per_block)
      reg_write(WL_PER_BLOCK_ADDR, wl_per_block);
    if (threshold != exp_threshold)
      reg_write(THRESHOLD_ADDR, threshold);
    reg_write(BLOCK_NUMBER_ADDR, {16'd0, number});
    exp_cw_per_read = cw_per_read;
    exp_wl_per_block = wl_per_block;
    exp_block_number = number;
    exp_threshold = threshold;
  endtask

  task automatic check_block_start(input int first_codeword, input int reports, input int next_wordline,
                                   input string name);
    logic [31:0] data;
    int wrong;
    wrong = errors;
    reg_read(STATUS_ADDR, data);
    if (!data[7])
      fail($sformatf("STATUS %08h while %s waits for the previous block, expected bit 7", data, name));
    while (report_taken.size() < reports)
      @(negedge clk);
    for (int i = 2 * reports - 2; i < 2 * reports; i++)
      if (rpt_word[i] !== exp_report[i])
        fail($sformatf("block-report word %0d = %016h when %s waits, expected %016h (block %04h, score %0d)", i,
                       rpt_word[i], name, exp_report[i], exp_report[2 * reports - 2][63:48],
                       exp_report[2 * reports - 2][47:16]));
    reg_read(HIST_ADDR + 16'(32 * next_wordline), data);
    if (data !== 32'd0)
      fail($sformatf("HIST[%0d][0] = %08h when the block before %s was reported, expected 0", next_wordline, data, name));
    while (soft_started <= first_codeword)
      @(negedge clk);
    if (soft_first_cycle[first_codeword] <= report_taken[reports - 1])
      fail($sformatf("%s started in cycle %0d, before the previous block report was taken in cycle %0d",
                     name, soft_first_cycle[first_codeword], report_taken[reports - 1]));
    $display("check %s: first beat %0d cycles after the previous block report %s", name,
             soft_first_cycle[first_codeword] - report_taken[reports - 1], errors == wrong ? "match" : "DIFFER");
  endtask

  task automatic run_blockswitch();
    int heavy [8];
    int light [8];
    int first;
    logic [31:0] data;

    heavy = '{p_iter2, p_iter3, p_random, p_random + 1, p_workload, p_workload + 2, p_iter4, p_iter4 + 1};
    light = '{p_iter1, p_iter2, p_iter1 + 1, p_iter3, p_iter2 + 1, p_iter3 + 1, p_random + 4, p_random + 5};
    configure(1, 1, 16'h0007, 32'd1);
    clear_statistics();
    stream(1'b1);

    // block 7 ends on two four-iteration codewords, and block 8 follows at once
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(heavy[o], 20, o, 0);
    switch_settings(1, 1, 16'h0008, 32'd1);
    first = soft_started;
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(light[(o + 1) % 8], 21, o, 0);
    check_block_start(first, 1, 21, "block 8");

    // block 9 reads each offset twice and is kept whatever its score
    switch_settings(2, 1, 16'h0009, 32'hFFFF_FFFF);
    first = soft_started;
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++)
      send(light[(i + 3 + i / 8) % 8], 22, i % 8, i / 8);
    check_block_start(first, 2, 22, "block 9");

    // block 10 of two wordlines is left unfinished, and the next block waits
    // until a statistics clear drops it
    switch_settings(1, 2, 16'h000A, 32'd1);
    first = soft_started;
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(heavy[7 - o], 23, o, 0);
    check_block_start(first, 3, 23, "block 10");
    wait_codewords(exp_codewords);
    wait_reports(6);
    check_wordline(20);
    check_wordline(21);
    check_wordline(22);
    check_wordline(23);
    check_reports();
    check_ranking();

    switch_settings(1, 1, 16'h000B, 32'd1);
    first = soft_started;
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      soft_send(light[o], 8'd24, 3'(o), 4'd0, 0);
    step(400);
    reg_read(STATUS_ADDR, data);
    if (data[7:0] !== 8'h8F || soft_started != first)
      fail($sformatf("STATUS %08h and %0d codewords taken after an unfinished block, expected 0000008f and none",
                     data, soft_started - first));
    clear_statistics();
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      expect_final(light[o], 24, o, 0);
    wait_codewords(8);
    wait_reports(2);
    check_wordline(24);
    check_reports();
    check_ranking();
  endtask

  // Bounded waits, for runs that must report a stall rather than hit the watchdog
  task automatic wait_started(input int count, input int limit, input string what, output bit done);
    longint deadline;
    deadline = cycle + limit;
    while (soft_started < count && cycle < deadline)
      @(negedge clk);
    done = soft_started >= count;
    if (!done)
      fail($sformatf("%s: first beat not taken within %0d cycles", what, limit));
  endtask

  task automatic wait_ended(input int count, input int limit, input string what, output bit done);
    longint deadline;
    deadline = cycle + limit;
    while (soft_last_cycle.size() < count && cycle < deadline)
      @(negedge clk);
    done = soft_last_cycle.size() >= count;
    if (!done)
      fail($sformatf("%s: last beat not taken within %0d cycles", what, limit));
  endtask

  task automatic wait_codewords_within(input int count, input int limit, input string what);
    logic [31:0] data;
    longint deadline;
    deadline = cycle + limit;
    do begin
      step(40);
      reg_read(CODEWORDS_DONE_ADDR, data);
    end while (data < count && cycle < deadline);
    if (data < count)
      fail($sformatf("%s: CODEWORDS_DONE %0d after %0d cycles, expected %0d", what, data, limit, count));
  endtask

  task automatic wait_reports_within(input int words, input int limit, input string what);
    longint deadline;
    deadline = cycle + limit;
    while (rpt_word.size() < words && cycle < deadline)
      @(negedge clk);
    if (rpt_word.size() < words)
      fail($sformatf("%s: %0d block-report words after %0d cycles, expected %0d", what, rpt_word.size(), limit, words));
    step(50);
  endtask

  task automatic expect_framing_flag(input logic expected, input string when);
    logic [31:0] data;
    reg_read(STATUS_ADDR, data);
    if (data[8] !== expected)
      fail($sformatf("STATUS %08h %s, expected bit 8 (framing error) %b", data, when, expected));
  endtask

  // s_axis_soft_tready and tvalid at each clk edge, while traced
  bit soft_trace;
  bit soft_ready_at [longint];
  bit soft_valid_at [longint];

  initial soft_trace = 1'b0;

  always @(posedge clk_sample)
    if (soft_trace) begin
      soft_ready_at[cycle + 1] = s_axis_soft_tready;
      soft_valid_at[cycle + 1] = s_axis_soft_tvalid;
    end

  function automatic int beats_taken(input longint from, input longint to);
    int count;
    count = 0;
    for (longint c = from; c <= to; c++)
      if (soft_ready_at.exists(c) && soft_ready_at[c] && soft_valid_at[c])
        count = count + 1;
    return count;
  endfunction

  // Framing errors in mid-traffic
  // Wordline 12 of top_framing holds two short codewords and a long one, and
  // the codewords around them stream back to back. Stream enable is cleared
  // while the long codeword streams, so that only the drop can take its extra
  // beats. The model case gives every statistic, the broken codewords' among them.
  task automatic run_framing();
    logic [31:0] beats_file [POOL];
    int          beats [POOL];
    int          first;
    int          count;
    int          started;
    int          ended;
    int          short_before;
    int          long_before;
    int          long_index;
    int          broken;
    int          next_at;
    int          waiting;
    int          wrong;
    bit          done;
    longint      tlast_at;
    longint      beat_232;
    longint      enabled_at;
    logic [15:0] tuser;
    logic [31:0] data;

    top_case_setup("top_framing", "rank.hex", "regs.hex", first, count);
    for (int k = 0; k < POOL; k++)
      beats_file[k] = '1;
    $readmemh("tests/cases/top_framing/beats.hex", beats_file);
    long_index = -1;
    broken = 0;
    for (int k = 0; k < count; k++) begin
      beats[k] = beats_file[k];
      if (beats[k] > BEATS)
        long_index = k;
      if (beats[k] != BEATS)
        broken = broken + 1;
    end
    if (long_index < 0 || broken != 3 || beats[0] != BEATS)
      $fatal(1, "top_framing: expected a whole first codeword, two short codewords and a long one");
    clear_statistics();
    expect_framing_flag(1'b0, "after a clear");

    // every codeword queued at once
    stream(1'b1);
    started = soft_started;
    ended = soft_last_cycle.size();
    short_before = soft_short_frames;
    long_before = soft_long_frames;
    soft_framing_free = 1'b1;
    soft_ready_at.delete();
    soft_valid_at.delete();
    soft_trace = 1'b1;
    for (int k = 0; k < count; k++) begin
      tuser = pool_tuser[first + k];
      soft_send(first + k, tuser[7:0], tuser[10:8], tuser[14:11], 0, beats[k]);
      expect_final(first + k, tuser[7:0], tuser[10:8], tuser[14:11]);
    end

    // STATUS[8] while the first codeword streams, then after each broken one
    wait_started(started + 1, 2000, "codeword 0", done);
    expect_framing_flag(1'b0, "while the codeword before the first framing error streams");
    for (int k = 1; k < long_index; k++)
      if (beats[k] < BEATS) begin
        wait_ended(ended + k + 1, 8000, $sformatf("short codeword %0d", k), done);
        step(40);
        expect_framing_flag(1'b1, $sformatf("after short codeword %0d", k));
      end

    // stream enable off under the long codeword, so that only the drop takes its extra beats
    wait_started(started + long_index + 1, 8000, "long codeword", done);
    stream(1'b0);
    wait_ended(ended + long_index + 1, 2000, "long codeword", done);
    reg_read(STATUS_ADDR, data);
    if (data[8] !== 1'b1)
      fail($sformatf("STATUS %08h after the long codeword, expected bit 8 (framing error) still 1", data));
    if (data[3:0] !== 4'h0)
      fail($sformatf("STATUS %08h after the long codeword: test setup expects all four decoders busy, so that the drop runs without a credit", data));
    // The port may take the next first beat in the cycle after the dropped
    // tlast, and the beat then waits in the slice
    step(200);
    if (ended + long_index < soft_last_cycle.size()) begin
      tlast_at = soft_last_cycle[ended + long_index];
      waiting = soft_started - started - long_index - 1;
      if (waiting > 1 || (waiting == 1 && soft_first_cycle[started + long_index + 1] != tlast_at + 1))
        fail($sformatf("%0d codewords started after the long codeword with stream enable 0, the first %0d edges after its tlast",
                       waiting, soft_first_cycle[started + long_index + 1] - tlast_at));
    end
    enabled_at = cycle;
    stream(1'b1);

    wait_codewords_within(exp_codewords, 40000, "framing");
    wait_reports_within(rpt_word.size() + top_blocks, 20000, "framing");
    while (!soft_idle() && cycle < enabled_at + 40000)
      @(negedge clk);
    soft_trace = 1'b0;
    soft_framing_free = 1'b0;

    // tready after each short codeword's tlast: the port may take the next
    // first beat at edge 1, and is 0 from edge 2 while the missing beats are made up
    wrong = errors;
    for (int k = 1; k < long_index && ended + k < soft_last_cycle.size(); k++)
      if (beats[k] < BEATS) begin
        tlast_at = soft_last_cycle[ended + k];
        for (int d = 2; d <= BEATS - beats[k]; d++)
          if (!soft_ready_at.exists(tlast_at + d) || soft_ready_at[tlast_at + d] !== 1'b0) begin
            fail($sformatf("short codeword %0d: tready 1 at edge %0d after its tlast, expected 0 while the %0d missing beats are made up",
                           k, d, BEATS - beats[k]));
            break;
          end
        if (beats_taken(soft_first_cycle[started + k], tlast_at) != beats[k])
          fail($sformatf("short codeword %0d: %0d beats taken, expected %0d", k,
                         beats_taken(soft_first_cycle[started + k], tlast_at), beats[k]));
        next_at = started + k + 1 < soft_first_cycle.size() ? int'(soft_first_cycle[started + k + 1] - tlast_at) : -1;
        $display("short codeword %0d: %0d beats, next first beat %0d edges after its tlast", k, beats[k], next_at);
      end

    // tready through the long codeword's extra beats: 0 at the edge after beat
    // 232, where the port closed ahead of the tlast it expected, then 1
    if (ended + long_index < soft_last_cycle.size()) begin
      tlast_at = soft_last_cycle[ended + long_index];
      beat_232 = -1;
      for (longint c = soft_first_cycle[started + long_index]; c <= tlast_at && beat_232 < 0; c++)
        if (beats_taken(soft_first_cycle[started + long_index], c) == BEATS)
          beat_232 = c;
      if (beats_taken(soft_first_cycle[started + long_index], tlast_at) != beats[long_index])
        fail($sformatf("long codeword: %0d beats taken, expected %0d",
                       beats_taken(soft_first_cycle[started + long_index], tlast_at), beats[long_index]));
      if (!soft_ready_at.exists(beat_232 + 1) || soft_ready_at[beat_232 + 1] !== 1'b0)
        fail("long codeword: tready 1 at edge 1 after beat 232, expected 0 where the port closes ahead of the tlast it expected");
      for (longint c = beat_232 + 2; c <= tlast_at; c++)
        if (soft_ready_at[c] !== 1'b1) begin
          fail($sformatf("long codeword: tready 0 at edge %0d after beat 232 while its extra beats were offered", c - beat_232));
          break;
        end
      if (tlast_at - beat_232 != beats[long_index] - BEATS + 1)
        fail($sformatf("long codeword: %0d extra beats took %0d edges after beat 232, expected %0d", beats[long_index] - BEATS,
                       tlast_at - beat_232, beats[long_index] - BEATS + 1));

      // with stream enable 0, at most the next first beat at edge 1 after the
      // dropped tlast, and tready 0 from edge 2
      next_at = started + long_index + 1 < soft_first_cycle.size() ? int'(soft_first_cycle[started + long_index + 1] - tlast_at) : -1;
      if (soft_first_cycle.size() > started + long_index + 1 && soft_first_cycle[started + long_index + 1] <= enabled_at && next_at != 1)
        fail($sformatf("codeword after the long one taken %0d edges after its tlast with stream enable 0", next_at));
      for (longint c = tlast_at + 2; c <= enabled_at; c++)
        if (!soft_ready_at.exists(c) || soft_ready_at[c] !== 1'b0) begin
          fail($sformatf("tready 1 at edge %0d after the long codeword's dropped tlast with stream enable 0", c - tlast_at));
          break;
        end
      $display("long codeword: %0d extra beats in %0d edges after beat 232, next first beat %0d edges after its tlast",
               beats[long_index] - BEATS, tlast_at - beat_232, next_at);
    end
    if (soft_short_frames - short_before != broken - 1 || soft_long_frames - long_before != 1)
      fail($sformatf("the soft-stream checker saw %0d short and %0d long frames, expected %0d and 1",
                     soft_short_frames - short_before, soft_long_frames - long_before, broken - 1));
    $display("check framing: beats taken and tready %s", errors == wrong ? "match" : "DIFFER");

    top_case_check("top_framing");
    expect_framing_flag(1'b1, "once the stream has run out");
    clear_statistics();
    expect_framing_flag(1'b0, "after the statistics were cleared");
    framing_resets();
  endtask

  // A core reset ends a completion or a drop under way, and either reset
  // clears STATUS[8]. After each core reset a whole wordline streams, whose
  // first beat must start a codeword.
  task automatic framing_reset_core(input string when);
    rst_n = 1'b0;
    step(20);
    soft_abort = 1'b1;
    rst_n = 1'b1;
    step();
    soft_abort = 1'b0;
    expect_core_reset();
    expect_framing_flag(1'b0, {"after a core reset ", when});
  endtask

  task automatic framing_wordline(input int wordline);
    int light [8];
    light = '{p_iter2, p_iter1, p_random, p_zero, p_iter3, p_iter1 + 1, p_random + 3, p_iter2 + 1};
    clear_statistics();
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(light[(o + wordline) % 8], wordline, o, 0);
    wait_codewords_within(8, 20000, $sformatf("wordline %0d", wordline));
    wait_reports_within(2, 10000, $sformatf("wordline %0d", wordline));
    check_wordline(wordline);
    check_reports();
    check_ranking();
  endtask

  task automatic framing_resets();
    int started;
    int ended;
    int short_before;
    int long_before;
    longint deadline;
    bit done;

    configure(1, 1, 16'h0F5B, 32'h800);
    short_before = soft_short_frames;
    long_before = soft_long_frames;
    soft_framing_free = 1'b1;

    // a core reset while a short codeword is being completed
    ended = soft_last_cycle.size();
    soft_send(p_fail, 8'd14, 3'd0, 4'd0, 0, 100);
    wait_ended(ended + 1, 2000, "short codeword before a core reset", done);
    expect_framing_flag(1'b1, "after a short codeword");
    framing_reset_core("during the completion");
    framing_wordline(14);

    // a core reset while the beats of a long codeword are dropped
    started = soft_started;
    soft_send(p_fail + 1, 8'd15, 3'd0, 4'd0, 0, BEATS + 300);
    wait_started(started + 1, 2000, "long codeword before a core reset", done);
    deadline = cycle + 2000;
    while (soft_beat < BEATS + 60 && cycle < deadline)
      @(negedge clk);
    expect_framing_flag(1'b1, "during a drop");
    if (soft_beat < BEATS + 60 || soft_current < 0)
      fail($sformatf("long codeword: %0d beats taken when the core reset came, expected it in its drop", soft_beat));
    framing_reset_core("during the drop");
    framing_wordline(15);

    // a control reset after a short codeword
    ended = soft_last_cycle.size();
    soft_send(p_iter1, 8'd16, 3'd0, 4'd0, 0, 150);
    wait_ended(ended + 1, 2000, "short codeword before a control reset", done);
    step(200);
    expect_framing_flag(1'b1, "after a short codeword");
    ctl_rst_n = 1'b0;
    step(40);
    ctl_rst_n = 1'b1;
    stream_enabled = 1'b0;
    step(40);
    expect_framing_flag(1'b0, "after a control reset");
    soft_framing_free = 1'b0;
    if (soft_short_frames - short_before != 2 || soft_long_frames - long_before != 1)
      fail($sformatf("the soft-stream checker saw %0d short and %0d long frames around the resets, expected 2 and 1",
                     soft_short_frames - short_before, soft_long_frames - long_before));
  endtask

  // AXI4-Lite writes without all four strobes
  // Each gets SLVERR at once and changes nothing, so every write carries a
  // value that differs from the register's and is followed by a read back.
  // The reads run with wstrb still at the rejected value.
  localparam int STROBE_CYCLES = 16;

  logic [3:0] bad_strobes [15] = '{4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0110, 4'b1100,
                                   4'b1001, 4'b0101, 4'b1010, 4'b0111, 4'b1110, 4'b1101, 4'b1011};
  int strobe_slowest;

  task automatic strobe_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input string name);
    logic [1:0] response;
    int cycles;
    axil_write_strobe(address, data, strobe, response, cycles);
    if (response !== SLVERR)
      fail($sformatf("%s: write of %08h to %04h with wstrb %b answered %b, expected SLVERR", name, data, address, strobe, response));
    if (cycles > STROBE_CYCLES)
      fail($sformatf("%s: write with wstrb %b answered after %0d s_axil_aclk cycles, expected at once", name, strobe, cycles));
    if (cycles > strobe_slowest)
      strobe_slowest = cycles;
  endtask

  task automatic strobe_register(input logic [15:0] address, input logic [31:0] data, input logic [31:0] expected,
                                 input string name);
    foreach (bad_strobes[i]) begin
      strobe_write(address, data, bad_strobes[i], name);
      reg_expect(address, expected, $sformatf("%s after a write with wstrb %b", name, bad_strobes[i]));
    end
  endtask

  // A code-table word written with full strobes up to its last slice, every
  // slice then written with bad strobes, and the last slice with full strobes:
  // the word taken in is the table's own.
  task automatic strobe_table_word(input int start, input int slices, input string name);
    for (int j = 0; j < slices - 1; j++)
      reg_write(table_writes[start + j][47:32], table_writes[start + j][31:0]);
    for (int j = 0; j < slices; j++)
      foreach (bad_strobes[i])
        strobe_write(table_writes[start + j][47:32], ~table_writes[start + j][31:0], bad_strobes[i], name);
    reg_write(table_writes[start + slices - 1][47:32], table_writes[start + slices - 1][31:0]);
  endtask

  task automatic run_strobes();
    int light [8];
    int heavy [8];
    int spare_first;
    int started;
    int wrong;
    bit done;
    logic [31:0] data;
    logic [31:0] preset;

    light = '{p_iter1, p_iter2, p_zero, p_iter1 + 1, p_random, p_zero + 1, p_iter2 + 1, p_iter3};
    heavy = '{p_iter4, p_fail, p_workload, p_workload + 1, p_iter4 + 1, p_fail + 1, p_workload + 2, p_workload + 3};
    spare_first = 0;
    while (table_writes[spare_first][47:32] < SPARE_ADDR)
      spare_first = spare_first + 1;
    strobe_slowest = 0;
    stream(1'b0);
    reg_write(MAX_ITER_ADDR, 32'd4);
    configure(1, 2, 16'h5AB0, 32'h0000_4000);
    clear_statistics();
    preset = 32'h0312_4567;
    reg_write(HIST_ADDR + 16'(32 * 210 + 4 * 3), preset);
    expect_hist_write(210, 3, preset);
    reg_write(FIT_ADDR + 16'(8 * 210), 32'h0000_0085);
    exp_fit[210][31:0] = 32'h0000_0085;
    reg_write(TRAJ_ADDR + 16'(8 * 210 + 4), 32'h0001_0002);
    exp_traj[210][63:32] = 32'h0001_0002;

    // registers and windows with the stream stopped
    wrong = errors;
    strobe_register(THRESHOLD_ADDR, ~exp_threshold, exp_threshold, "REFRESH_THRESHOLD");
    strobe_register(CW_PER_READ_ADDR, 32'd2, 32'd1, "CW_PER_READ");
    strobe_register(WL_PER_BLOCK_ADDR, 32'd3, 32'd2, "WL_PER_BLOCK");
    strobe_register(BLOCK_NUMBER_ADDR, 32'h0000_A54F, 32'h0000_5AB0, "BLOCK_NUMBER");
    strobe_register(MAX_ITER_ADDR, 32'd1, 32'd4, "MAX_ITER");
    strobe_register(LLR_ADDR + 16'(4 * (8 * 1 + 6)), 32'h05, {26'd0, DEFAULT_LLR[6 * 6 +: 6]}, "LLR[1][6]");
    strobe_register(HIST_ADDR + 16'(32 * 210 + 4 * 3), ~preset, preset, "HIST[210][3]");
    strobe_register(FIT_ADDR + 16'(8 * 210), 32'h0000_0107, 32'h0000_0085, "FIT[210][0]");
    strobe_register(TRAJ_ADDR + 16'(8 * 210 + 4), 32'h0002_0001, 32'h0001_0002, "TRAJ[210][1]");
    for (int i = 0; i < 15; i += 4) begin
      strobe_write(ID_ADDR, 32'h0, bad_strobes[i], "ID");
      strobe_write(STATUS_ADDR, 32'h0, bad_strobes[i + 1], "STATUS");
      strobe_write(CODEWORDS_DONE_ADDR, 32'h0, bad_strobes[i + 2], "CODEWORDS_DONE");
      strobe_write(RANK_ADDR, 32'h0, bad_strobes[i], "RANK_BLOCK[0]");
    end
    reg_expect(ID_ADDR, ID_VALUE, "ID after writes with bad strobes");
    strobe_table_word(0, 6, "EDGE word 0");
    strobe_table_word(spare_first, 4, "SPARE word 132");

    // CTRL with the stream stopped and a codeword offered
    soft_send(light[0], 8'd200, 3'd0, 4'd0, 0);
    expect_final(light[0], 200, 0, 0);
    started = soft_started;
    foreach (bad_strobes[i]) begin
      strobe_write(CTRL_ADDR, i % 2 == 1 ? 32'h101 : 32'h001, bad_strobes[i], "CTRL");
      reg_expect(CTRL_ADDR, 32'd0, $sformatf("CTRL after a write with wstrb %b", bad_strobes[i]));
    end
    step(100);
    if (soft_started != started)
      fail("a codeword was taken after CTRL writes with bad strobes while stream enable was 0");
    reg_read(STATUS_ADDR, data);
    if (data[7:0] !== 8'h0F)
      fail($sformatf("STATUS %08h after the rejected writes, expected 0000000f", data));
    $display("check rejected writes with the stream stopped: %s, slowest answer %0d s_axil_aclk cycles",
             errors == wrong ? "match" : "DIFFER", strobe_slowest);

    // wordline 200 opens a block of two
    stream(1'b1);
    /*verilator unroll_disable*/
    for (int o = 1; o < 8; o++)
      send(light[o], 200, o, 0);
    wait_codewords_within(8, 20000, "wordline 200");
    step(200);

    // block settings and CTRL with a block open and the stream running
    wrong = errors;
    for (int i = 0; i < 15; i += 3) begin
      strobe_write(THRESHOLD_ADDR, ~exp_threshold, bad_strobes[i], "REFRESH_THRESHOLD");
      strobe_write(CW_PER_READ_ADDR, 32'd2, bad_strobes[i + 1], "CW_PER_READ");
      strobe_write(WL_PER_BLOCK_ADDR, 32'd1, bad_strobes[i + 2], "WL_PER_BLOCK");
      strobe_write(BLOCK_NUMBER_ADDR, 32'h0000_A54F, bad_strobes[i], "BLOCK_NUMBER");
    end
    foreach (bad_strobes[i]) begin
      strobe_write(CTRL_ADDR, i % 2 == 1 ? 32'h100 : 32'h000, bad_strobes[i], "CTRL");
      reg_expect(CTRL_ADDR, 32'd1, $sformatf("CTRL after a write with wstrb %b", bad_strobes[i]));
    end

    // MAX_ITER and the code table while decoders are busy: never held
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(heavy[o], 201, o, 0);
    wait_started(started + 10, 4000, "wordline 201", done);
    reg_read(STATUS_ADDR, data);
    if (data[3:0] === 4'hF || data[7] !== 1'b0)
      fail($sformatf("STATUS %08h while wordline 201 streams, expected a decoder busy and no block waiting", data));
    foreach (bad_strobes[i])
      strobe_write(MAX_ITER_ADDR, 32'd1, bad_strobes[i], "MAX_ITER while decoding");
    for (int j = 0; j < 6; j++)
      for (int i = j; i < 15; i += 3)
        strobe_write(table_writes[j][47:32], ~table_writes[j][31:0], bad_strobes[i], "EDGE while decoding");
    for (int i = 0; i < 15; i += 2)
      strobe_write(table_writes[spare_first + 3][47:32], ~table_writes[spare_first + 3][31:0], bad_strobes[i], "SPARE while decoding");
    reg_read(STATUS_ADDR, data);
    if (data[3:0] === 4'hF || data[5] !== 1'b0)
      fail($sformatf("STATUS %08h after the rejected writes while decoding, expected a decoder still busy and no write held", data));
    reg_expect(MAX_ITER_ADDR, 32'd4, "MAX_ITER after writes with bad strobes while decoding");
    $display("check rejected writes while decoding: %s, slowest answer %0d s_axil_aclk cycles",
             errors == wrong ? "match" : "DIFFER", strobe_slowest);

    // both wordlines decode on the table and settings as written with full strobes
    wait_codewords_within(16, 40000, "wordline 201");
    wait_reports_within(2, 20000, "block 5ab0");
    check_wordline(200);
    check_wordline(201);
    check_wordline(210);
    check_reports();
    check_ranking();

    // full strobes still write
    reg_write(THRESHOLD_ADDR, 32'h0001_2345);
    reg_expect(THRESHOLD_ADDR, 32'h0001_2345, "REFRESH_THRESHOLD after a full write");
    reg_write(CW_PER_READ_ADDR, 32'd2);
    reg_expect(CW_PER_READ_ADDR, 32'd2, "CW_PER_READ after a full write");
    reg_write(WL_PER_BLOCK_ADDR, 32'd3);
    reg_expect(WL_PER_BLOCK_ADDR, 32'd3, "WL_PER_BLOCK after a full write");
    reg_write(BLOCK_NUMBER_ADDR, 32'h0000_A54F);
    reg_expect(BLOCK_NUMBER_ADDR, 32'h0000_A54F, "BLOCK_NUMBER after a full write");
    reg_write(MAX_ITER_ADDR, 32'd3);
    reg_expect(MAX_ITER_ADDR, 32'd3, "MAX_ITER after a full write");
    reg_write(MAX_ITER_ADDR, 32'd4);
    reg_write(LLR_ADDR + 16'(4 * (8 * 1 + 6)), 32'h05);
    reg_expect(LLR_ADDR + 16'(4 * (8 * 1 + 6)), 32'h05, "LLR[1][6] after a full write");
    reg_write(LLR_ADDR + 16'(4 * (8 * 1 + 6)), {26'd0, DEFAULT_LLR[6 * 6 +: 6]});
    reg_write(HIST_ADDR + 16'(32 * 210 + 4 * 3), ~preset & 32'h07FF_FFFF);
    reg_expect(HIST_ADDR + 16'(32 * 210 + 4 * 3), ~preset & 32'h07FF_FFFF, "HIST[210][3] after a full write");
    configure(1, 1, 16'h5AB1, 32'h0000_4000);
    clear_statistics();
    check_wordline(210);
    $display("check writes with full strobes after the rejected ones: done");
  endtask

  // A legal table of 461 circulants
  // code_reduced leaves column 49 in two layers and the last edge word half
  // full. Only the words that differ from the default table are written, and
  // the default's are written back at the end.
  logic [47:0] reduced_writes [2048];

  function automatic logic [47:0] table_entry(input bit reduced, input int index);
    return reduced ? reduced_writes[index] : table_writes[index];
  endfunction

  task automatic rewrite_table(input bit reduced);
    logic [31:0] other [logic [15:0]];
    logic [47:0] entry;
    int start;
    int slices;
    int written;
    bit differs;
    string name;

    for (int i = 0; i < 2048 && table_entry(!reduced, i) != '1; i++) begin
      entry = table_entry(!reduced, i);
      other[entry[47:32]] = entry[31:0];
    end
    start = 0;
    written = 0;
    while (start < 2048 && table_entry(reduced, start) != '1) begin
      entry = table_entry(reduced, start);
      slices = entry[47:32] < SPARE_ADDR ? 6 : 4;
      differs = 1'b0;
      for (int j = start; j < start + slices; j++) begin
        entry = table_entry(reduced, j);
        if (!other.exists(entry[47:32]) || other[entry[47:32]] != entry[31:0])
          differs = 1'b1;
      end
      if (differs)
        for (int j = start; j < start + slices; j++) begin
          entry = table_entry(reduced, j);
          reg_write(entry[47:32], entry[31:0]);
          written = written + 1;
        end
      start = start + slices;
    end
    name = reduced ? "code_reduced" : "default";
    $display("%s table: %0d writes", name, written);
  endtask

  task automatic run_reduced();
    int first;
    int count;

    load_case("code_reduced", DEFAULT_LLR, first, count);
    if (count != 12)
      $fatal(1, "code_reduced: expected twelve codewords");
    for (int i = 0; i < 2048; i++)
      reduced_writes[i] = '1;
    $readmemh("tests/cases/code_reduced/axil.hex", reduced_writes);
    soft_gap = 0;
    rpt_mode = 0;
    reg_write(MAX_ITER_ADDR, 32'd4);
    configure(1, 1, 16'h0D0D, 32'h00010000);
    clear_statistics();
    rewrite_table(1'b1);

    // codewords 0 to 3, failing in layers 8 to 11 alone, go to decoders 0 to 3
    stream(1'b1);
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(first + o, 80, o, 0);
    wait_codewords(8);
    wait_reports(2);
    check_wordline(80);
    check_reports();
    check_ranking();

    // codewords 8 to 11, failing in layers 0 to 3 alone, go to decoders 0 to 3,
    // and the noisy four again complete wordline 81
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(o < 4 ? first + 8 + o : first + o, 81, o, 0);
    wait_codewords(16);
    wait_reports(4);
    check_wordline(81);
    check_reports();
    check_ranking();
    rewrite_table(1'b0);
  endtask

  // Layer 11 run on past 56 circulants
  // The default table's layer 11 loses its last-in-layer flag at its last
  // circulant and goes on into the unused words after the table, with columns
  // that it does not hold, so that the flag comes back only at position 56.
  // Each decoder must end the codeword at position 55 with a table error:
  // status 2 at iteration 1, both counts 0 and no layer-11 pass report. The
  // added columns then sit in five layers, which has no defined result, but
  // layer 11 never closes, so none of them is written back.
  localparam int LONG_LAYER = 57;

  // Codeword p's samples under another expected final report
  function automatic int pool_copy(input int p, input string name, input int status, input int iterations,
                                   input int corrected);
    int q;
    if (pool_size == POOL)
      $fatal(1, "the codeword pool is too small for %s", name);
    q = pool_size;
    pool_size = pool_size + 1;
    pool_name[q] = name;
    pool_mapped[q] = pool_mapped[p];
    /*verilator unroll_disable*/
    for (int b = 0; b < BEATS; b++)
      pool_beat[q * BEATS + b] = pool_beat[p * BEATS + b];
    pool_status[q] = status;
    pool_iterations[q] = iterations;
    pool_corrected[q] = corrected;
    for (int i = 0; i < 8; i++)
      pool_end_unsat[q][i] = -1;
    return q;
  endfunction

  // Codeword p's samples, expected to end in a table error
  function automatic int table_error_entry(input int p);
    return pool_copy(p, {pool_name[p], " on a table error"}, 2, 1, 0);
  endfunction

  task automatic write_edge_word(input int word, input logic [191:0] value);
    for (int j = 0; j < 6; j++)
      reg_write(EDGE_ADDR + 16'(32 * word + 4 * j), value[32 * j +: 32]);
  endtask

  task automatic run_longlayer();
    logic [31:0] slices [logic [15:0]];
    logic [191:0] image [256];
    logic [191:0] saved [256];
    bit held [128];
    int layer;
    int start;
    int last;
    int column;
    int p;
    logic [15:0] address;

    // Default edge words, layer 11 and its columns
    /*verilator unroll_disable*/
    for (int i = 0; i < 2048 && table_writes[i] != '1; i++)
      slices[table_writes[i][47:32]] = table_writes[i][31:0];
    /*verilator unroll_disable*/
    for (int w = 0; w < 256; w++)
      for (int j = 0; j < 6; j++) begin
        address = EDGE_ADDR + 16'(32 * w + 4 * j);
        image[w][32 * j +: 32] = slices.exists(address) ? slices[address] : '0;
      end
    saved = image;
    layer = 0;
    start = 0;
    last = -1;
    /*verilator unroll_disable*/
    for (int s = 0; s < 512 && last < 0; s++)
      if (image[s / 2][96 * (s % 2) + 14]) begin
        if (layer == 11)
          last = s;
        layer = layer + 1;
        if (layer < 12)
          start = s + 1;
      end
    if (last < 0 || start + LONG_LAYER > 512)
      $fatal(1, "the default table has no layer 11 to run on");
    for (int c = 0; c < 128; c++)
      held[c] = 1'b0;
    /*verilator unroll_disable*/
    for (int s = start; s <= last; s++)
      held[image[s / 2][96 * (s % 2) +: 7]] = 1'b1;

    // Run on to LONG_LAYER circulants
    image[last / 2][96 * (last % 2) + 14] = 1'b0;
    column = 0;
    /*verilator unroll_disable*/
    for (int s = last + 1; s < start + LONG_LAYER; s++) begin
      while (held[column])
        column = column + 1;
      image[s / 2][96 * (s % 2) +: 96] = {80'd0, 1'b0, s == start + LONG_LAYER - 1, 7'd0, 7'(column)};
      column = column + 1;
    end

    reg_write(MAX_ITER_ADDR, 32'd4);
    configure(1, 1, 16'h0E0E, 32'h00010000);
    clear_statistics();
    /*verilator unroll_disable*/
    for (int w = last / 2; w <= (start + LONG_LAYER - 1) / 2; w++)
      write_edge_word(w, image[w]);
    $display("layer 11 of %0d circulants, from slot %0d to slot %0d", LONG_LAYER, start, start + LONG_LAYER - 1);

    // A whole wordline, whose first four codewords go to decoders 0 to 3
    p = table_error_entry(p_iter2);
    stream(1'b1);
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(p, 90, o, 0);
    wait_codewords(8);
    wait_reports(2);
    check_wordline(90);
    check_reports();
    check_ranking();

    /*verilator unroll_disable*/
    for (int w = last / 2; w <= (start + LONG_LAYER - 1) / 2; w++)
      write_edge_word(w, saved[w]);
  endtask

  // Blocks that reuse wordline numbers
  // Block 8 follows block 7 on the same wordline, and block 25 follows itself
  // on another, each after a settings write. Each use of a wordline is
  // fitted, scored and reported from its own codewords. A third use with no
  // settings write before it adds to the second use's records and starts no
  // fit.
  task automatic run_reuse();
    int first_use [8];
    int second_use [8];

    first_use = '{p_iter1, p_iter2, p_iter1 + 1, p_iter3, p_iter2 + 1, p_iter3 + 1, p_random, p_random + 4};
    second_use = '{p_iter2 + 1, p_iter1, p_random + 5, p_iter2, p_iter3 + 1, p_iter1 + 1, p_iter3, p_random + 3};
    configure(1, 1, 16'h0007, 32'h00010000);
    clear_statistics();
    stream(1'b1);

    // block 8 written as soon as the last beat of block 7 is taken
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(first_use[o], 174, o, 0);
    switch_settings(1, 1, 16'h0008, 32'h00010000);
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(second_use[o], 174, o, 0);
    wait_codewords_within(16, 20000, "blocks 7 and 8 on wordline 174");
    wait_reports_within(4, 20000, "blocks 7 and 8 on wordline 174");
    check_wordline(174);
    check_reports();
    check_ranking();

    // Block 25 twice on wordline 175. Halfway through the second use the
    // record holds its four reports alone and the fit is still the first one.
    configure(1, 1, 16'h0019, 32'd600);
    clear_statistics();
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(first_use[(o + 3) % 8], 175, o, 0);
    wait_codewords_within(8, 20000, "first use of wordline 175");
    switch_settings(1, 1, 16'h0019, 32'd600);
    /*verilator unroll_disable*/
    for (int o = 0; o < 4; o++)
      send(second_use[(o + 5) % 8], 175, o, 0);
    wait_codewords_within(12, 20000, "second use of wordline 175, offsets 0 to 3");
    check_wordline(175);
    /*verilator unroll_disable*/
    for (int o = 4; o < 8; o++)
      send(second_use[(o + 5) % 8], 175, o, 0);
    wait_codewords_within(16, 20000, "second use of wordline 175");
    wait_reports_within(4, 20000, "two uses of wordline 175");
    check_wordline(175);
    check_reports();
    check_ranking();

    // third use without a settings write
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(first_use[(o + 6) % 8], 175, o, 0);
    wait_codewords_within(24, 20000, "third use of wordline 175");
    step(300);
    check_wordline(175);
    check_reports();
    check_ranking();
  endtask

  // A held code-table write cut by a control reset
  // EDGE[76][5] waits behind a clean codeword in decoder 0, and the control
  // reset comes at each clk cycle of a window around the edge at which the
  // decoder goes idle and the write would go out. A reference pass without the
  // reset gives that edge. The cut write must not be performed, and no other
  // table word may be written: after word 76 is written again, a noisy
  // codeword must decode as on the intact table. Each pass starts with a read
  // of HIST[96][5], whose address 0x8C14 falls on word 96, slice 5 in the EDGE
  // window's word and slice fields, and no other read comes before the reset.
  localparam int CUT_WORD = 76;
  localparam int CUT_READ_WORD = 96;
  localparam logic [15:0] CUT_READ_ADDR = HIST_ADDR + 16'(32 * CUT_READ_WORD + 4 * 5);
  localparam int CUT_BEFORE = 28;
  localparam int CUT_AFTER = 2;

  logic [191:0] cut_table [256];

  function automatic void cut_table_image();
    logic [31:0] slices [logic [15:0]];
    logic [15:0] address;
    /*verilator unroll_disable*/
    for (int i = 0; i < 2048 && table_writes[i] != '1; i++)
      slices[table_writes[i][47:32]] = table_writes[i][31:0];
    /*verilator unroll_disable*/
    for (int w = 0; w < 256; w++)
      for (int j = 0; j < 6; j++) begin
        address = EDGE_ADDR + 16'(32 * w + 4 * j);
        cut_table[w][32 * j +: 32] = slices.exists(address) ? slices[address] : '0;
      end
  endfunction

  // delay < 0: no reset. phase delays the clean codeword by a clk cycle, which
  // moves the decoder's idle edge to the other phase of s_axil_aclk.
  task automatic cutwrite_pass(input int delay, input int phase, input int hold, input int wordline, input int noisy,
                               output bit answered, output longint answered_after);
    logic [31:0] data;
    logic [1:0]  response;
    bit          held_done;
    int          started;
    int          wrong;
    longint      first_beat;
    longint      fallen_at;
    longint      answer_cycle;
    string       when;

    when = delay < 0 ? "without a control reset" :
           $sformatf("with the control reset %0d cycles after the first beat, phase %0d", delay, phase);
    wrong = errors;
    reg_read(CUT_READ_ADDR, data);

    // slices 0 to 4 staged with circulant 152 one shift off
    for (int j = 0; j < 5; j++)
      reg_write(EDGE_ADDR + 16'(32 * CUT_WORD + 4 * j), cut_table[CUT_WORD][32 * j +: 32] ^ (j == 0 ? 32'h80 : 32'h0));

    // decoder 0 takes a clean codeword, and the last slice waits for it
    started = soft_started;
    send(p_zero, wordline, 0, 0, phase);
    wait (soft_started == started + 1);
    first_beat = soft_first_cycle[started];
    held_done = 1'b0;
    fork
      begin
        axil_write(EDGE_ADDR + 16'(32 * CUT_WORD + 4 * 5), cut_table[CUT_WORD][32 * 5 +: 32], response);
        answer_cycle = cycle;
        held_done = 1'b1;
      end
    join_none

    // The master gives up on the write only once the port is in reset, so
    // that a response given before then is still taken
    if (delay < 0) begin
      step(40);
      reg_read(STATUS_ADDR, data);
      if (!data[5])
        fail($sformatf("cutwrite %s: STATUS %08h with EDGE[%0d][5] offered behind a codeword, expected bit 5", when, data, CUT_WORD));
      wait (held_done);
    end else begin
      while (cycle < first_beat + delay)
        step();
      ctl_rst_n = 1'b0;
      fallen_at = cycle;
      while (!ctl_blocked)
        step();
      axil_abandon = 1'b1;
      wait (held_done);
      while (cycle < fallen_at + hold)
        step();
      ctl_rst_n = 1'b1;
      axil_abandon = 1'b0;
      stream_enabled = 1'b0;
      step(12);
    end
    answered = response !== 2'b11;
    answered_after = answer_cycle - first_beat;
    if (answered && response !== OKAY)
      fail($sformatf("cutwrite %s: held EDGE[%0d][5] answered %b", when, CUT_WORD, response));

    // word 76 as the table has it, then a noisy codeword
    write_edge_word(CUT_WORD, cut_table[CUT_WORD]);
    stream(1'b1);
    send(noisy, wordline, 1, 0);
    wait_codewords_within(exp_codewords, 10000, $sformatf("cutwrite %s", when));
    for (int o = 0; o < 2; o++) begin
      reg_read(HIST_ADDR + 16'(32 * wordline + 4 * o), data);
      if (data !== exp_hist[wordline][o])
        fail($sformatf("cutwrite %s: HIST[%0d][%0d] = %08h, expected %08h (%s)", when, wordline, o, data,
                       exp_hist[wordline][o], pool_name[o == 0 ? p_zero : noisy]));
    end
    $display("cutwrite %s: held write %s, codewords %s", when,
             answered ? $sformatf("answered %0d cycles after the first beat", answered_after) : "dropped",
             errors == wrong ? "match" : "DIFFER");

    // word 96 written back after a failed pass, so that each pass is judged alone
    if (errors != wrong)
      write_edge_word(CUT_READ_WORD, cut_table[CUT_READ_WORD]);
  endtask

  task automatic run_cutwrite();
    bit     answered;
    longint answered_after;
    longint answer_edge;
    int     dropped;
    int     taken;
    int     noisy [2];

    noisy = '{p_iter1, p_iter1 + 1};
    cut_table_image();
    reg_write(MAX_ITER_ADDR, 32'd4);
    configure(1, 256, 16'h0000, 32'h00010000);
    clear_statistics();
    stream(1'b1);

    cutwrite_pass(-1, 0, 0, 130, noisy[0], answered, answered_after);
    if (!answered)
      fail("cutwrite: the held EDGE write was not answered without a control reset");
    answer_edge = answered_after;
    dropped = 0;
    taken = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 2 * (CUT_BEFORE + CUT_AFTER + 1); k++) begin
      cutwrite_pass(int'(answer_edge) - CUT_BEFORE + k / 2, k % 2, 16 + k % 5, 131 + k, noisy[(k / 2) % 2],
                    answered, answered_after);
      if (answered)
        taken = taken + 1;
      else
        dropped = dropped + 1;
    end
    $display("cutwrite: %0d passes with the held write dropped and %0d with it answered", dropped, taken);
    if (dropped == 0 || taken == 0)
      fail("cutwrite: the control reset window does not span the edge at which the held write goes out");

    // codewords of more iterations, over every table word
    send(p_iter2, 250, 2, 0);
    send(p_iter4, 250, 3, 0);
    send(p_random + 1, 250, 4, 0);
    send(p_fail, 250, 5, 0);
    wait_codewords_within(exp_codewords, 20000, "cutwrite, after the sweep");
    check_wordline(250);
    check_ranking();
  endtask

  // A statistics clear answered and then cut by a control reset
  // With tready at 0 the first of two block reports waits in the report slice
  // and the second in the ranker, so the ranker's part of the clear cannot
  // finish. The control reset comes 0 to 40 cycles after the clear's
  // response. The clear must still be carried out whole, with CTRL[8] and
  // STATUS[6] at 1 until the ranker's part is done, and both reports must
  // still come out.
  task automatic cutclear_pass(input int delay, input int hold);
    int          light [8];
    logic [31:0] data;
    logic [63:0] reports [$];
    longint      answered_at;
    string       when;

    light = '{p_iter1, p_iter2, p_iter1 + 1, p_zero, p_iter2 + 1, p_iter3, p_zero + 1, p_iter3 + 1};
    when = $sformatf("with the control reset %0d cycles after the clear's response", delay);
    configure(1, 1, 16'd21, 32'd0);
    clear_statistics();
    stream(1'b1);
    rpt_mode = 3;
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(light[o], 150, o, 0);
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(light[(o + 3) % 8], 151, o, 0);
    wait_codewords_within(16, 20000, $sformatf("cutclear %s", when));
    step(3000);
    reg_read(BLOCKS_DONE_ADDR, data);
    if (data !== 32'd1 || !m_axis_rpt_tvalid)
      fail($sformatf("cutclear %s: BLOCKS_DONE %0d and tvalid %b before the clear, expected one report in the slice and one in the ranker",
                     when, data, m_axis_rpt_tvalid));

    // the clear, answered, then the control reset
    reg_write(CTRL_ADDR, 32'h101);
    answered_at = cycle;
    while (cycle < answered_at + delay)
      step();
    ctl_rst_n = 1'b0;
    step(hold);
    ctl_rst_n = 1'b1;
    stream_enabled = 1'b0;
    step(12);
    reg_read(CTRL_ADDR, data);
    if (data !== 32'h100)
      fail($sformatf("cutclear %s: CTRL %08h after the release with the ranker's part of the clear waiting, expected 00000100", when, data));
    reg_read(STATUS_ADDR, data);
    if (!data[6])
      fail($sformatf("cutclear %s: STATUS %08h after the release with the ranker's part of the clear waiting, expected bit 6", when, data));

    // the reports drain and the clear finishes
    rpt_mode = 0;
    step(600);
    reports = exp_report;
    expect_clear();
    exp_report = reports;
    check_reports();
    reg_expect(CTRL_ADDR, 32'd0, $sformatf("cutclear %s: CTRL once the reports were taken", when));
    reg_read(STATUS_ADDR, data);
    if (data[6])
      fail($sformatf("cutclear %s: STATUS %08h once the reports were taken, expected bit 6 at 0", when, data));
    check_wordline(150);
    check_wordline(151);
    check_ranking();
  endtask

  task automatic run_cutclear();
    int delays [6];
    delays = '{0, 7, 15, 24, 32, 40};
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++)
      cutclear_pass(delays[k], 16 + (3 * k) % 9);
  endtask

  // Codewords that fail
  // top_retire's eight reads fail at four iterations. Reads 4, 5 and 6 carry
  // 311, 327 and 395 wrong hard decisions. At MAX_ITER 7 model/decoder.py
  // ends read 4 with status 1 after seven iterations and 147 corrected, the
  // count it also has at four.
  int p_retire = -1;

  task automatic load_retire();
    int count;
    if (p_retire < 0)
      load_top_case("top_retire", p_retire, count);
  endtask

  // An extra report after its block was reported
  // Block 5 reads wordline 156 once at every offset, and a ninth codeword at
  // offset 6 fails at seven iterations, long after the wordline was fitted
  // and the block reported. BLOCK_NUMBER 6 is written as soon as its last beat
  // is taken. The extra report still adds to block 5's word and starts no
  // fit, and block 6 starts the word again and is fitted from its own eight
  // codewords.
  task automatic run_lateextra();
    int clean [8];
    int light [8];
    int extra;
    logic [31:0] data;

    load_retire();
    extra = pool_copy(p_retire + 4, {pool_name[p_retire + 4], " at seven iterations"}, 1, 7, 147);
    clean = '{p_iter1, p_zero, p_zero + 1, p_iter1 + 1, p_iter1, p_iter1 + 1, p_zero + 1, p_zero};
    light = '{p_iter1, p_iter1 + 1, p_zero, p_zero + 1, p_iter1, p_iter1 + 1, p_iter1, p_iter1 + 1};
    soft_gap = 0;
    rpt_mode = 0;
    reg_write(MAX_ITER_ADDR, 32'd7);
    clear_statistics();
    stream(1'b1);
    configure(1, 1, 16'd5, 32'd0);

    // block 5 and the extra codeword
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(clean[o], 156, o, 0);
    send(extra, 156, 6, 1);
    switch_settings(1, 1, 16'd6, 32'd0);
    wait_reports_within(2, 20000, "block 5");
    reg_read(CODEWORDS_DONE_ADDR, data);
    if (data !== 32'd8)
      fail($sformatf("CODEWORDS_DONE %0d when block 5 was reported: test setup expects the extra codeword still decoding", data));
    wait_codewords_within(9, 20000, "extra codeword of block 5");
    check_wordline(156);
    check_reports();
    check_ranking();

    // block 6 on the same wordline
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(light[o], 156, o, 0);
    wait_codewords_within(17, 20000, "block 6");
    wait_reports_within(4, 20000, "block 6");
    check_wordline(156);
    check_reports();
    check_ranking();
    reg_write(MAX_ITER_ADDR, 32'd4);
  endtask

  // A statistics clear with codewords in flight
  // Block 5's eight codewords of wordline 249 fail at four iterations. The
  // clear comes as soon as the last beat is taken, and BLOCK_NUMBER 6 right
  // after it. The reports that land after the clear are dropped, block 6's
  // first beat waits for them, and block 6 is counted, fitted and reported
  // from its own eight codewords.
  task automatic run_clearflight();
    int heavy [8];
    int light [8];
    int first;
    bit done;
    logic [31:0] data;

    load_retire();
    heavy = '{p_retire + 4, p_retire + 5, p_retire + 6, p_retire + 4, p_retire + 5, p_retire + 6, p_retire + 4,
              p_retire + 5};
    light = '{p_iter1 + 1, p_iter1, p_iter1 + 1, p_zero, p_zero + 1, p_iter1, p_iter1 + 1, p_iter1};
    soft_gap = 0;
    rpt_mode = 0;
    reg_write(MAX_ITER_ADDR, 32'd4);
    clear_statistics();
    stream(1'b1);
    configure(1, 1, 16'd5, 32'd0);

    // block 5, dropped
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      soft_send(heavy[o], 8'd249, 3'(o), 4'd0, 0);
    while (!soft_idle())
      @(negedge clk);
    clear_statistics();
    reg_read(STATUS_ADDR, data);
    if (data[3:0] === 4'hF)
      fail($sformatf("STATUS %08h after the clear: test setup expects codewords of block 5 still decoding", data));
    switch_settings(1, 1, 16'd6, 32'd0);

    // block 6, first beat only after every dropped report has landed
    first = soft_started;
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      send(light[o], 249, o, 0);
    wait_started(first + 1, 20000, "block 6", done);
    reg_expect(CODEWORDS_DONE_ADDR, 32'd0, "CODEWORDS_DONE at block 6's first beat");
    /*verilator unroll_disable*/
    for (int o = 0; o < 8; o++)
      reg_expect(HIST_ADDR + 16'(32 * 249 + 4 * o), 32'd0, $sformatf("HIST[249][%0d] at block 6's first beat", o));
    wait_codewords_within(8, 20000, "block 6");
    wait_reports_within(2, 20000, "block 6");
    check_wordline(249);
    check_reports();
    check_ranking();
  endtask

endmodule
