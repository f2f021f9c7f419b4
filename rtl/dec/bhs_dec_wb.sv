// Write-back datapath: layer FIFO read, new extrinsic and posterior write.
// A layer's write-back starts when its last circulant leaves R3 and reads one
// FIFO entry a cycle. The new posterior is written in the circulant's frame with
// the frame shift beside it, so it is never rotated back. The same write port
// takes the load's half columns, each written under its half of the bit mask.
module bhs_dec_wb #(
  parameter int LANES = 80
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 flush,
  input  logic                 decode_start,

  // Start of a layer's write-back
  input  logic                 layer_read_done,
  input  logic [5:0]           layer_last_position,

  // Layer FIFO read
  output logic                 fifo_ren,
  output logic [5:0]           fifo_raddr,
  input  logic [511:0]         fifo_rdata,

  // Finished minima of the layer
  input  logic [17*LANES-1:0]  finished_minima,

  // Iteration-end stop, decided in this cycle
  input  logic                 stop_now,

  // Load beats
  input  logic                 load_valid,
  input  logic [7:0]           load_beat,
  input  logic [3*LANES-1:0]   load_data,

  // Posterior write port
  output logic                 post_wen,
  output logic [6:0]           post_waddr,
  output logic [575:0]         post_wdata,
  output logic [575:0]         post_wmask,

  // Scoreboard
  output logic                 clear_valid,
  output logic [6:0]           clear_column,
  output logic                 layer_written,

  // W1 and W2 for the syndrome bank
  output logic                 w1_valid,
  output logic                 w1_lii,
  output logic [6:0]           w1_shift,
  output logic                 w2_valid,
  output logic                 w2_lii,
  output logic                 w2_lil,
  output logic                 w2_iteration_end,
  output logic [3:0]           w2_layer,
  output logic [2:0]           w2_iteration,
  output logic [LANES-1:0]     w2_hard
);

  localparam int P_BITS = 6 * LANES;
  localparam int HALF = LANES / 2;

  // FIFO read sequence
  logic [5:0] read_pointer;
  logic [5:0] read_remaining;
  logic [5:0] read_position;
  logic [5:0] w1_position;
  logic       halted;

  always_ff @(posedge clk) begin
    if (reset || flush || decode_start) begin
      fifo_ren <= 1'b0;
      read_pointer <= 6'd0;
      read_remaining <= 6'd0;
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= fifo_ren;
      if (layer_read_done) begin
        fifo_ren <= 1'b1;
        fifo_raddr <= read_pointer;
        read_pointer <= read_pointer + 6'd1;
        read_remaining <= layer_last_position;
        read_position <= 6'd0;
      end else if (read_remaining != 6'd0) begin
        fifo_ren <= 1'b1;
        fifo_raddr <= read_pointer;
        read_pointer <= read_pointer + 6'd1;
        read_remaining <= read_remaining - 6'd1;
        read_position <= read_position + 6'd1;
      end else begin
        fifo_ren <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    w1_position <= read_position;
  end

  // W1: FIFO entry fields
  logic [P_BITS-1:0] prior;
  logic [6:0]        column;
  logic [6:0]        shift;
  logic              lil;
  logic [6:0]        count;

  assign prior = fifo_rdata[P_BITS-1:0];
  assign column = fifo_rdata[P_BITS +: 7];
  assign shift = fifo_rdata[P_BITS+7 +: 7];
  assign lil = fifo_rdata[P_BITS+14];
  assign w1_lii = fifo_rdata[P_BITS+15];
  assign count = fifo_rdata[P_BITS+16 +: 7];
  assign w1_shift = shift;

  // New posterior = prior + new extrinsic, saturated
  logic [P_BITS-1:0] posterior;

  for (genvar r = 0; r < LANES; r++) begin : g_posterior
    logic [4:0] minimum1;
    logic [4:0] minimum2;
    logic [5:0] index;
    logic       parity;
    logic [4:0] reduced1;
    logic [4:0] reduced2;
    logic [4:0] reduced;
    logic       negative;
    logic [6:0] value;
    logic [6:0] sum;

    // Both minima are reduced by the offset and limited to 5 while the index
    // is compared. With channel LLRs within 11 and a column in at most four
    // layers, a posterior then never reaches the saturation below.
    assign minimum1 = finished_minima[17*r +: 5];
    assign minimum2 = finished_minima[17*r+5 +: 5];
    assign index = finished_minima[17*r+10 +: 6];
    assign parity = finished_minima[17*r+16];
    assign reduced1 = (minimum1 == 5'd0) ? 5'd0 : (minimum1 > 5'd6) ? 5'd5 : minimum1 - 5'd1;
    assign reduced2 = (minimum2 == 5'd0) ? 5'd0 : (minimum2 > 5'd6) ? 5'd5 : minimum2 - 5'd1;
    assign reduced = (w1_position == index) ? reduced2 : reduced1;
    assign negative = parity ^ prior[6*r+5];
    assign value = {prior[6*r+5], prior[6*r +: 6]};
    assign sum = negative ? value - {2'b0, reduced} : value + {2'b0, reduced};

    always_comb begin
      if ($signed(sum) > 7'sd31)
        posterior[6*r +: 6] = 6'd31;
      else if ($signed(sum) < -7'sd31)
        posterior[6*r +: 6] = 6'b100001;
      else
        posterior[6*r +: 6] = sum[5:0];
    end
  end

  // Write-back layer and iteration
  logic [3:0] layer;
  logic [2:0] iteration;
  logic       write_back;

  assign write_back = w1_valid && !stop_now && !halted;
  assign clear_valid = w1_valid;
  assign clear_column = column;
  assign layer_written = w1_valid && lil;

  always_ff @(posedge clk) begin
    if (reset || flush || decode_start) begin
      halted <= 1'b0;
      layer <= 4'd0;
      iteration <= 3'd1;
      w2_valid <= 1'b0;
    end else begin
      if (stop_now)
        halted <= 1'b1;
      if (w1_valid && lil) begin
        layer <= (layer == 4'd11) ? 4'd0 : layer + 4'd1;
        if (layer == 4'd11)
          iteration <= iteration + 3'd1;
      end
      w2_valid <= write_back;
    end
  end

  always_ff @(posedge clk) begin
    w2_lii <= w1_lii;
    w2_lil <= lil;
    w2_iteration_end <= lil && (layer == 4'd11);
    w2_layer <= layer;
    w2_iteration <= iteration;
  end

  // Posterior write registers, used by write-back and load
  logic [P_BITS-1:0] write_posterior;
  logic [HALF-1:0]   write_channel;
  logic [6:0]        write_frame;
  logic [6:0]        write_count;
  logic              mask_low;
  logic              mask_high;
  logic              mask_channel_low;
  logic              mask_channel_high;
  logic              mask_meta;
  logic [HALF-1:0]   load_signs;
  logic [3*LANES-1:0] load_llr;

  // Channel LLRs saturated to -11..+11 at load, whatever the top sends
  for (genvar j = 0; j < HALF; j++) begin : g_load_llr
    logic [5:0] value;

    assign value = load_data[6*j +: 6];
    assign load_signs[j] = value[5];
    assign load_llr[6*j +: 6] = ($signed(value) > 6'sd11) ? 6'd11 :
                                ($signed(value) < -6'sd11) ? 6'b110101 : value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      post_wen <= 1'b0;
    end else begin
      post_wen <= load_valid || write_back;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      write_posterior <= {load_llr, load_llr};
      write_channel <= load_signs;
      write_frame <= 7'd0;
      write_count <= 7'd0;
      post_waddr <= load_beat[7:1];
      mask_low <= !load_beat[0];
      mask_high <= load_beat[0];
      mask_channel_low <= !load_beat[0];
      mask_channel_high <= load_beat[0];
      mask_meta <= 1'b1;
    end else begin
      write_posterior <= posterior;
      write_frame <= shift;
      write_count <= count;
      post_waddr <= column;
      mask_low <= 1'b1;
      mask_high <= 1'b1;
      mask_channel_low <= 1'b0;
      mask_channel_high <= 1'b0;
      mask_meta <= 1'b1;
    end
  end

  assign post_wdata = {2'b00, write_count, write_frame, write_channel, write_channel, write_posterior};
  assign post_wmask = {2'b00, {14{mask_meta}}, {HALF{mask_channel_high}}, {HALF{mask_channel_low}},
                       {(P_BITS/2){mask_high}}, {(P_BITS/2){mask_low}}};

  for (genvar r = 0; r < LANES; r++) begin : g_hard
    assign w2_hard[r] = write_posterior[6*r+5];
  end

endmodule
