// Small stand-in for the decoder partition, used to exercise the physical checks
module bhs_dec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [15:0] din,
  output logic [15:0] dout
);

  logic [15:0] stage [20];
  logic        hold;

  // Pipeline of mixing stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      for (int i = 0; i < 10; i++) stage[i] <= '0;
    end else begin
      hold <= din[0] ^ stage[9][15];
      stage[0] <= din ^ {stage[19][14:0], stage[19][15]};
      for (int i = 1; i < 10; i++)
        stage[i] <= stage[i-1] ^ {stage[i-1][12:0], stage[i-1][15:13]} ^ (stage[i-1] & ~{stage[i-1][0], stage[i-1][15:1]});
    end
  end

  // Gated half, held while hold is set
  always_ff @(posedge clk) begin
    if (!hold) begin
      stage[10] <= stage[9] + {stage[8][7:0], stage[8][15:8]};
      for (int i = 11; i < 20; i++)
        stage[i] <= stage[i-1] ^ {stage[i-1][10:0], stage[i-1][15:11]} ^ (stage[i-1] | {stage[i-1][1:0], stage[i-1][15:2]});
    end
  end

  assign dout = stage[19];
  assign scan_out = '0;

endmodule
