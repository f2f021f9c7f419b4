// AXI4-Lite slave of the control domain (ctl_clk).
// It holds the control registers and the LLR table, and reaches the core-side
// windows (code tables, histogram, fitted shifts, trajectories, ranked list)
// through one request and acknowledge pair. ctl_clk is clk divided by two in the
// same clock family, so the pair is timed like any other path and needs no
// synchronizer. One write and one read may be outstanding at a time.
module bhs_axil (
  input  logic          ctl_clk,
  input  logic          ctl_rst_n,
  input  logic          port_rst_n,
  input  logic          scan_en,

  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   s_axil_awaddr,
  input  logic [2:0]    s_axil_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  output logic [1:0]    s_axil_bresp,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   s_axil_araddr,
  input  logic [2:0]    s_axil_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,

  input  logic          core_in_reset,
  input  logic [3:0]    decoder_idle,
  input  logic          cfg_held,
  input  logic          block_waiting,
  input  logic          framing_error,
  input  logic [31:0]   codewords_done,
  input  logic [31:0]   blocks_done,

  output logic          stream_enable,
  output logic [3:0]    codewords_per_read,
  output logic [8:0]    wordlines_per_block,
  output logic [15:0]   block_number,
  output logic [2:0]    max_iterations,
  output logic [31:0]   refresh_threshold,
  output logic          settings_written,
  output logic [383:0]  llr_table,

  output logic          clear_request,
  input  logic [2:0]    clear_done,
  input  logic [2:0]    clear_running,

  output logic          window_request,
  output logic [3:0]    window_select,
  output logic          window_write,
  output logic [14:2]   window_address,
  output logic [31:0]   window_wdata,
  input  logic [3:0]    window_ack,
  input  logic [31:0]   collect_rdata,
  input  logic [31:0]   fit_rdata,
  input  logic [31:0]   rank_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int TARGET_DIST = 0;
  localparam int TARGET_COLLECT = 1;
  localparam int TARGET_FIT = 2;
  localparam int TARGET_RANK = 3;

  typedef struct packed {
    logic registers;
    logic rank;
    logic llr;
    logic code_table;
    logic collect;
    logic fit;
  } area_t;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_EXECUTE,
    PHASE_WINDOW,
    PHASE_RESPONSE
  } phase_t;

  typedef enum logic [1:0] {
    ENGINE_FREE,
    ENGINE_ACTIVE,
    ENGINE_RELEASE
  } engine_t;

  function automatic area_t decode(input logic [15:2] address);
    area_t area;
    area = '0;
    area.registers = (address[15:8] == 8'h00) && (address[7:2] <= 6'd9);
    area.rank = (address[15:7] == 9'b0000_0001_0);
    area.llr = (address[15:8] == 8'h02);
    area.code_table = ((address[15:13] == 3'b010) && (address[4:2] <= 3'd5)) || (address[15:12] == 4'h6);
    area.collect = (address[15:13] == 3'b100) || (address[15:11] == 5'b10110);
    area.fit = (address[15:11] == 5'b10100);
    return area;
  endfunction

  // Write address and data capture
  logic        aw_held;
  logic [15:2] aw_address;
  logic        w_held;
  logic [31:0] w_data;
  logic        w_whole;
  logic        aw_accept;
  logic        w_accept;
  logic        write_finish;
  phase_t      write_phase;
  logic        write_param;
  logic [3:0]  write_target;

  assign aw_accept = s_axil_awvalid & s_axil_awready;
  assign w_accept = s_axil_wvalid & s_axil_wready;
  assign write_finish = s_axil_bvalid & s_axil_bready;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      aw_held <= 1'b0;
    end else begin
      aw_held <= (aw_held | aw_accept) & ~write_finish;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!port_rst_n) begin
      s_axil_awready <= 1'b0;
    end else begin
      s_axil_awready <= ~((aw_held | aw_accept) & ~write_finish);
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (aw_accept) begin
      aw_address <= s_axil_awaddr[15:2];
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      w_held <= 1'b0;
    end else begin
      w_held <= (w_held | w_accept) & ~write_finish;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!port_rst_n) begin
      s_axil_wready <= 1'b0;
    end else begin
      s_axil_wready <= ~((w_held | w_accept) & ~write_finish);
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (w_accept) begin
      w_data <= s_axil_wdata;
      w_whole <= &s_axil_wstrb;
    end
  end

  // Read address capture
  logic        ar_held;
  logic [15:2] ar_address;
  logic        ar_accept;
  logic        read_finish;
  phase_t      read_phase;
  logic [3:0]  read_target;

  assign ar_accept = s_axil_arvalid & s_axil_arready;
  assign read_finish = s_axil_rvalid & s_axil_rready;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      ar_held <= 1'b0;
    end else begin
      ar_held <= (ar_held | ar_accept) & ~read_finish;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!port_rst_n) begin
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_arready <= ~((ar_held | ar_accept) & ~read_finish);
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ar_accept) begin
      ar_address <= s_axil_araddr[15:2];
    end
  end

  // Address decode
  area_t write_area;
  area_t read_area;
  logic [3:0] write_index;
  logic [3:0] read_index;

  assign write_area = decode(aw_address);
  assign read_area = decode(ar_address);
  assign write_index = aw_address[5:2];
  assign read_index = ar_address[5:2];

  // Window engine
  engine_t     engine;
  logic        engine_for_write;
  logic        clear_busy;
  logic        window_acked;
  logic        engine_ready;
  logic        window_done;
  logic        window_failed;
  logic [31:0] window_result;

  // A clear cut by a control reset still runs in the core, so it stays busy
  assign clear_busy = clear_request | (|clear_done) | (|clear_running);
  assign window_acked = |(window_ack & window_select);

  // A request starts only once every acknowledge is low. This matters after a
  // control reset that cut a request short while the core side finished it.
  assign engine_ready = (engine == ENGINE_FREE) && (window_ack == 4'b0000) && !clear_busy;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      engine <= ENGINE_FREE;
      engine_for_write <= 1'b0;
      window_request <= 1'b0;
      window_select <= '0;
      window_done <= 1'b0;
      window_failed <= 1'b0;
    end else begin
      window_done <= 1'b0;
      window_failed <= 1'b0;
      unique case (engine)
        ENGINE_FREE: begin
          if (write_phase == PHASE_WINDOW && !window_done && engine_ready) begin
            engine_for_write <= 1'b1;
            window_select <= write_target;
            if (core_in_reset) begin
              window_done <= 1'b1;
              window_failed <= ~write_param;
            end else begin
              window_request <= 1'b1;
              engine <= ENGINE_ACTIVE;
            end
          end else if (read_phase == PHASE_WINDOW && !window_done && engine_ready) begin
            engine_for_write <= 1'b0;
            window_select <= read_target;
            if (core_in_reset) begin
              window_done <= 1'b1;
              window_failed <= 1'b1;
            end else begin
              window_request <= 1'b1;
              engine <= ENGINE_ACTIVE;
            end
          end
        end
        ENGINE_ACTIVE: begin
          if (core_in_reset) begin
            window_request <= 1'b0;
            window_done <= 1'b1;
            window_failed <= ~(engine_for_write & write_param);
            engine <= ENGINE_RELEASE;
          end else if (window_acked) begin
            window_request <= 1'b0;
            window_done <= 1'b1;
            engine <= ENGINE_RELEASE;
          end
        end
        default: begin
          if (window_ack == 4'b0000) begin
            engine <= ENGINE_FREE;
          end
        end
      endcase
    end
  end

  // The address and data registers behind these hold still until the
  // response, so they serve the core side directly.
  assign window_write = engine_for_write;
  assign window_address = engine_for_write ? aw_address[14:2] : ar_address[14:2];
  assign window_wdata = w_data;

  always_comb begin
    window_result = 32'd0;
    if (window_select[TARGET_COLLECT]) begin
      window_result = collect_rdata;
    end else if (window_select[TARGET_FIT]) begin
      window_result = fit_rdata;
    end else if (window_select[TARGET_RANK]) begin
      window_result = rank_rdata;
    end
  end

  // Register writes
  logic write_execute;
  logic register_write;
  logic llr_write;
  logic [5:0] llr_value;

  assign write_execute = (write_phase == PHASE_EXECUTE);
  assign register_write = write_execute & w_whole & write_area.registers;
  assign llr_write = write_execute & w_whole & write_area.llr;

  // A written LLR is kept saturated to -11..+11, the range the decoders use, so
  // that firmware reads back the value that decodes
  assign llr_value = ($signed(w_data[5:0]) > 6'sd11) ? 6'd11 :
                     ($signed(w_data[5:0]) < -6'sd11) ? 6'b110101 : w_data[5:0];

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      stream_enable <= 1'b0;
      codewords_per_read <= 4'd1;
      wordlines_per_block <= 9'd256;
      block_number <= 16'd0;
      max_iterations <= 3'd4;
      refresh_threshold <= 32'h0001_0000;
    end else if (register_write) begin
      unique case (write_index)
        4'd1: stream_enable <= w_data[0];
        4'd3: codewords_per_read <= w_data[3:0];
        4'd4: wordlines_per_block <= w_data[8:0];
        4'd5: block_number <= w_data[15:0];
        4'd6: max_iterations <= w_data[2:0];
        4'd7: refresh_threshold <= w_data;
        default: ;
      endcase
    end
  end

  // Strobe for the core, which takes a new block's settings after it
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      settings_written <= 1'b0;
    end else begin
      settings_written <= register_write && (write_index == 4'd3 || write_index == 4'd4 ||
                                             write_index == 4'd5 || write_index == 4'd7);
    end
  end

  // Statistics clear
  logic clear_start;

  assign clear_start = register_write && write_index == 4'd1 && w_data[8] && !clear_busy;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      clear_request <= 1'b0;
    end else if (clear_start) begin
      clear_request <= 1'b1;
    end else if (clear_done == 3'b111) begin
      clear_request <= 1'b0;
    end
  end

  // Framing error flag. It is cleared by the write that starts a statistics
  // clear and while either domain is in reset, and an error in the same cycle
  // as the clear is kept.
  logic framing_flag;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n || core_in_reset) begin
      framing_flag <= 1'b0;
    end else begin
      framing_flag <= (framing_flag & ~clear_start) | framing_error;
    end
  end

  // LLR table, reset to the nominal soft-read mapping. Every entry has its own
  // clock gate, so the only data in front of its flops is the write value or
  // the reset value of its sample.
  localparam logic [47:0] LLR_RESET = {6'h35, 6'h38, 6'h3b, 6'h3e, 6'd2, 6'd5, 6'd8, 6'd11};

  logic [5:0] llr_entry [64];

  for (genvar i = 0; i < 64; i++) begin : g_llr
    logic       entry_clk;
    logic [5:0] entry;

    bhs_icg u_entry_gate (
      .clk(ctl_clk),
      .en(~ctl_rst_n | (llr_write & (aw_address[7:2] == 6'(i)))),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!ctl_rst_n) begin
        entry <= LLR_RESET[6*(i%8) +: 6];
      end else begin
        entry <= llr_value;
      end
    end

    assign llr_entry[i] = entry;
    assign llr_table[6*i +: 6] = entry;
  end

  // Write sequence
  logic [1:0] write_response;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      write_phase <= PHASE_IDLE;
      write_param <= 1'b0;
      write_target <= '0;
      write_response <= RESP_OKAY;
    end else begin
      unique case (write_phase)
        PHASE_IDLE: begin
          if (aw_held && w_held) begin
            write_phase <= PHASE_EXECUTE;
          end
        end
        PHASE_EXECUTE: begin
          write_param <= 1'b0;
          write_target <= '0;
          write_response <= RESP_OKAY;
          write_phase <= PHASE_RESPONSE;
          if (!w_whole) begin
            write_response <= RESP_SLVERR;
          end else if (write_area.registers) begin
            if (write_index == 4'd6 && !core_in_reset) begin
              write_param <= 1'b1;
              write_target[TARGET_DIST] <= 1'b1;
              write_phase <= PHASE_WINDOW;
            end
          end else if (write_area.code_table || write_area.collect || write_area.fit) begin
            if (core_in_reset) begin
              write_response <= RESP_SLVERR;
            end else begin
              write_target[TARGET_DIST] <= write_area.code_table;
              write_target[TARGET_COLLECT] <= write_area.collect;
              write_target[TARGET_FIT] <= write_area.fit;
              write_phase <= PHASE_WINDOW;
            end
          end else if (!write_area.llr && !write_area.rank) begin
            write_response <= RESP_SLVERR;
          end
        end
        PHASE_WINDOW: begin
          if (window_done && engine_for_write) begin
            write_response <= window_failed ? RESP_SLVERR : RESP_OKAY;
            write_phase <= PHASE_RESPONSE;
          end
        end
        default: begin
          if (write_finish) begin
            write_phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!port_rst_n) begin
      s_axil_bvalid <= 1'b0;
    end else begin
      s_axil_bvalid <= (write_phase == PHASE_RESPONSE) & ~write_finish;
    end
  end

  assign s_axil_bresp = write_response;

  // Register reads
  logic [31:0] register_value;
  logic [5:0]  llr_read;

  assign llr_read = llr_entry[ar_address[7:2]];

  always_comb begin
    unique case (read_index)
      4'd0: register_value = 32'h4248_5301;
      4'd1: register_value = {23'd0, clear_busy, 7'd0, stream_enable};
      4'd2: register_value = {23'd0, framing_flag, block_waiting, clear_busy, cfg_held, core_in_reset, decoder_idle};
      4'd3: register_value = {28'd0, codewords_per_read};
      4'd4: register_value = {23'd0, wordlines_per_block};
      4'd5: register_value = {16'd0, block_number};
      4'd6: register_value = {29'd0, max_iterations};
      4'd7: register_value = refresh_threshold;
      4'd8: register_value = codewords_done;
      4'd9: register_value = blocks_done;
      default: register_value = 32'd0;
    endcase
  end

  // Read sequence
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      read_phase <= PHASE_IDLE;
      read_target <= '0;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= 32'd0;
    end else begin
      unique case (read_phase)
        PHASE_IDLE: begin
          if (ar_held) begin
            read_phase <= PHASE_EXECUTE;
          end
        end
        PHASE_EXECUTE: begin
          read_target <= '0;
          s_axil_rresp <= RESP_OKAY;
          s_axil_rdata <= 32'd0;
          read_phase <= PHASE_RESPONSE;
          if (read_area.registers) begin
            s_axil_rdata <= register_value;
          end else if (read_area.llr) begin
            s_axil_rdata <= {26'd0, llr_read};
          end else if (read_area.code_table) begin
            s_axil_rresp <= RESP_SLVERR;
          end else if (read_area.rank || read_area.collect || read_area.fit) begin
            if (core_in_reset) begin
              s_axil_rresp <= RESP_SLVERR;
            end else begin
              read_target[TARGET_COLLECT] <= read_area.collect;
              read_target[TARGET_FIT] <= read_area.fit;
              read_target[TARGET_RANK] <= read_area.rank;
              read_phase <= PHASE_WINDOW;
            end
          end else begin
            s_axil_rresp <= RESP_SLVERR;
          end
        end
        PHASE_WINDOW: begin
          if (window_done && !engine_for_write) begin
            s_axil_rresp <= window_failed ? RESP_SLVERR : RESP_OKAY;
            s_axil_rdata <= window_failed ? 32'd0 : window_result;
            read_phase <= PHASE_RESPONSE;
          end
        end
        default: begin
          if (read_finish) begin
            read_phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!port_rst_n) begin
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_rvalid <= (read_phase == PHASE_RESPONSE) & ~read_finish;
    end
  end

endmodule
