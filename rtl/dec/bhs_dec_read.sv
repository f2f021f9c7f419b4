// Read datapath from the posterior read to the layer FIFO write.
// The stored column is rotated in two stages from its frame shift to the
// circulant's shift, the old extrinsic is removed to give the prior, and the
// prior goes to the FIFO and the running minima. Alongside, the column's
// corrected-bit count is taken in the stored frame and kept as a running total.
module bhs_dec_read #(
  parameter int LANES = 80
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 flush,
  input  logic                 decode_start,
  input  logic                 load_start,
  input  logic                 sweep_start,

  // R0 from the sequencer
  input  logic                 r0_valid,
  input  logic                 r0_sweep,
  input  logic                 r0_lil,
  input  logic                 r0_lii,
  input  logic                 r0_slot,
  input  logic                 r0_word_end,
  input  logic                 r0_wrap,
  input  logic                 r0_first_iteration,
  input  logic                 r0_odd_layer,
  input  logic [6:0]           r0_column,
  input  logic [6:0]           r0_shift,
  input  logic [5:0]           r0_position,
  input  logic [LANES-1:0]     r0_signs,

  // Posterior word (R1) and old minima of the layer being read (R3)
  input  logic [7*LANES+13:0]  post_rdata,
  input  logic [17*LANES-1:0]  old_minima,

  // R2 and R3 to the sequencer
  output logic                 r2_word_end,
  output logic                 r3_valid,
  output logic                 r3_slot,
  output logic                 r3_word_end,
  output logic                 r3_wrap,
  output logic [15:0]          r3_descriptor,
  output logic [LANES-1:0]     r3_signs,

  // R3 layer end
  output logic                 layer_read_done,
  output logic [5:0]           layer_last_position,
  output logic                 r3_first_iteration,

  // Layer FIFO write
  output logic                 fifo_wen,
  output logic [5:0]           fifo_waddr,
  output logic [511:0]         fifo_wdata,

  // R4 to the minima
  output logic                 r4_valid,
  output logic                 r4_lil,
  output logic [5:0]           r4_position,
  output logic [6*LANES-1:0]   r4_prior,

  // Corrected-bit counts
  output logic [13:0]          corrected_even,
  output logic [13:0]          corrected_odd,
  output logic [13:0]          sweep_total,
  output logic                 sweep_done
);

  localparam int P_BITS = 6 * LANES;
  localparam int COUNT_BITS = $clog2(LANES + 1);

  // Pipeline control per stage
  typedef struct packed {
    logic             lil;
    logic             lii;
    logic             slot;
    logic             word_end;
    logic             wrap;
    logic             first_iteration;
    logic             odd_layer;
    logic [6:0]       column;
    logic [6:0]       shift;
    logic [5:0]       position;
  } control_t;

  logic r1_valid;
  logic r1_sweep;
  logic r2_valid;
  logic r2_sweep;
  logic r3_sweep;
  logic r4_sweep;
  control_t r1_control;
  control_t r2_control;
  control_t r3_control;
  logic [LANES-1:0] r1_signs;
  logic [LANES-1:0] r2_signs;
  logic [LANES-1:0] r3_signs_old;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      r1_sweep <= 1'b0;
      r2_sweep <= 1'b0;
      r3_sweep <= 1'b0;
      r4_sweep <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
      r1_sweep <= r0_sweep;
      r2_sweep <= r1_sweep;
      r3_sweep <= r2_sweep;
      r4_sweep <= r3_sweep;
    end
  end

  always_ff @(posedge clk) begin
    r1_control <= '{lil: r0_lil, lii: r0_lii, slot: r0_slot, word_end: r0_word_end, wrap: r0_wrap,
                    first_iteration: r0_first_iteration, odd_layer: r0_odd_layer,
                    column: r0_column, shift: r0_shift, position: r0_position};
    r2_control <= r1_control;
    r3_control <= r2_control;
    r1_signs <= r0_signs;
    r2_signs <= r1_signs;
    r3_signs_old <= r2_signs;
  end

  // R1: posterior word fields, rotation amount, first rotator stage
  logic [P_BITS-1:0] stored;
  logic [LANES-1:0]  channel;
  logic [6:0]        frame;
  logic [6:0]        count_before;
  logic [7:0]        difference;
  logic [6:0]        amount;
  logic [P_BITS-1:0] rotated_high;
  logic [LANES-1:0]  channel_high;
  logic [LANES-1:0]  stored_signs;

  assign stored = post_rdata[P_BITS-1:0];
  assign channel = post_rdata[P_BITS +: LANES];
  assign frame = post_rdata[P_BITS+LANES +: 7];
  assign count_before = post_rdata[P_BITS+LANES+7 +: 7];
  assign difference = {1'b0, r1_control.shift} - {1'b0, frame};
  assign amount = difference[7] ? 7'(difference + 8'(LANES)) : difference[6:0];

  for (genvar r = 0; r < LANES; r++) begin : g_stored_sign
    assign stored_signs[r] = stored[6*r+5];
  end

  // The amount arrives late from the memory, so this stage takes one level
  bhs_dec_rotate #(.LANES(LANES), .WIDTH(6), .LOW(6), .HIGH(6)) u_rotate_high (
    .data_in(stored),
    .amount(amount[6]),
    .data_out(rotated_high)
  );

  // Channel decisions are turned into the stored frame for the count
  bhs_dec_rotate #(.LANES(LANES), .WIDTH(1), .LOW(6), .HIGH(6)) u_channel_high (
    .data_in(channel),
    .amount(frame[6]),
    .data_out(channel_high)
  );

  logic [P_BITS-1:0] r2_rotated;
  logic [5:0]        r2_amount;
  logic [LANES-1:0]  r2_channel;
  logic [5:0]        r2_frame;
  logic [LANES-1:0]  r2_stored_signs;
  logic [6:0]        r2_count_before;

  always_ff @(posedge clk) begin
    r2_rotated <= rotated_high;
    r2_amount <= amount[5:0];
    r2_channel <= channel_high;
    r2_frame <= frame[5:0];
    r2_stored_signs <= stored_signs;
    r2_count_before <= count_before;
  end

  // R2: second rotator stage, count difference bits
  logic [P_BITS-1:0] rotated;
  logic [LANES-1:0]  channel_framed;
  logic [COUNT_BITS-1:0] count_after;

  bhs_dec_rotate #(.LANES(LANES), .WIDTH(6), .LOW(0), .HIGH(5)) u_rotate_low (
    .data_in(r2_rotated),
    .amount(r2_amount),
    .data_out(rotated)
  );

  bhs_dec_rotate #(.LANES(LANES), .WIDTH(1), .LOW(0), .HIGH(5)) u_channel_low (
    .data_in(r2_channel),
    .amount(r2_frame),
    .data_out(channel_framed)
  );

  bhs_dec_popcount #(.LANES(LANES)) u_count (
    .clk(clk),
    .bits(channel_framed ^ r2_stored_signs),
    .count(count_after)
  );

  logic [P_BITS-1:0] r3_posterior;
  logic [6:0]        r3_count_before;

  always_ff @(posedge clk) begin
    r3_posterior <= rotated;
    r3_count_before <= r2_count_before;
  end

  assign r2_word_end = r2_valid && r2_control.word_end;

  // R3: prior = posterior - old extrinsic, saturated
  logic [P_BITS-1:0] prior;

  for (genvar r = 0; r < LANES; r++) begin : g_prior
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
    // layers, a prior then never reaches the saturation below.
    assign minimum1 = old_minima[17*r +: 5];
    assign minimum2 = old_minima[17*r+5 +: 5];
    assign index = old_minima[17*r+10 +: 6];
    assign parity = old_minima[17*r+16];
    assign reduced1 = (minimum1 == 5'd0) ? 5'd0 : (minimum1 > 5'd6) ? 5'd5 : minimum1 - 5'd1;
    assign reduced2 = (minimum2 == 5'd0) ? 5'd0 : (minimum2 > 5'd6) ? 5'd5 : minimum2 - 5'd1;
    assign reduced = (r3_control.position == index) ? reduced2 : reduced1;
    assign negative = parity ^ r3_signs_old[r];
    assign value = {r3_posterior[6*r+5], r3_posterior[6*r +: 6]};
    assign sum = negative ? value + {2'b0, reduced} : value - {2'b0, reduced};

    always_comb begin
      if (r3_control.first_iteration)
        prior[6*r +: 6] = r3_posterior[6*r +: 6];
      else if ($signed(sum) > 7'sd31)
        prior[6*r +: 6] = 6'd31;
      else if ($signed(sum) < -7'sd31)
        prior[6*r +: 6] = 6'b100001;
      else
        prior[6*r +: 6] = sum[5:0];
    end

    assign r3_signs[r] = prior[6*r+5];
  end

  assign r3_slot = r3_control.slot;
  assign r3_word_end = r3_control.word_end;
  assign r3_wrap = r3_control.wrap;
  assign r3_descriptor = {r3_control.lii, r3_control.lil, r3_control.shift, r3_control.column};
  assign layer_read_done = r3_valid && r3_control.lil;
  assign layer_last_position = r3_control.position;
  assign r3_first_iteration = r3_control.first_iteration;

  // R3 to R4: prior register (FIFO data and minima input)
  logic [6:0]  fifo_column;
  logic [6:0]  fifo_shift;
  logic        fifo_lil;
  logic        fifo_lii;
  logic [6:0]  r4_count_before;
  logic        r4_odd_layer;

  always_ff @(posedge clk) begin
    r4_prior <= prior;
    fifo_column <= r3_control.column;
    fifo_shift <= r3_control.shift;
    fifo_lil <= r3_control.lil;
    fifo_lii <= r3_control.lii;
    r4_lil <= r3_control.lil;
    r4_position <= r3_control.position;
    r4_count_before <= r3_count_before;
    r4_odd_layer <= r3_control.odd_layer;
  end

  always_ff @(posedge clk) begin
    if (reset || flush || decode_start) begin
      fifo_wen <= 1'b0;
      fifo_waddr <= 6'd0;
    end else begin
      fifo_wen <= r3_valid;
      if (fifo_wen)
        fifo_waddr <= fifo_waddr + 6'd1;
    end
  end

  assign fifo_wdata = {9'd0, 7'(count_after), fifo_lii, fifo_lil, fifo_shift, fifo_column, r4_prior};

  // R4: running corrected total, snapshot at each layer end, final sweep sum
  logic [13:0] corrected_total;
  logic [13:0] corrected_next;

  assign corrected_next = corrected_total + 14'(count_after) - 14'(r4_count_before);

  always_ff @(posedge clk) begin
    if (load_start)
      corrected_total <= 14'd0;
    else if (r4_valid)
      corrected_total <= corrected_next;
    if (r4_valid && r4_lil) begin
      if (r4_odd_layer)
        corrected_odd <= corrected_next;
      else
        corrected_even <= corrected_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= r4_sweep && r4_lil;
    end
    if (sweep_start)
      sweep_total <= 14'd0;
    else if (r4_sweep)
      sweep_total <= sweep_total + 14'(count_after);
  end

endmodule
