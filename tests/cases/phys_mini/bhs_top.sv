// Small stand-in for the top: four partitions and registers on a core and a divided clock
module bhs_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,
  input  logic [15:0] din,
  output logic [15:0] dout
);

  logic        divider;
  logic        ctl_clk;
  logic [15:0] core_in;
  logic [15:0] link [5];
  logic [15:0] control [2];

  // Control clock, clk divided by two
  always_ff @(posedge clk) divider <= ~divider & rst_n;
  BUFx4_ASAP7_75t_R u_ctl_buf (.A(divider), .Y(ctl_clk));

  // Core registers
  always_ff @(posedge clk) begin
    core_in <= din;
    dout <= link[4] ^ control[1];
  end
  assign link[0] = core_in;

  bhs_dec u_dec0 (
    .clk, .rst_n, .scan_en, .scan_mode,
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .din(link[0]),
    .dout(link[1])
  );

  bhs_dec u_dec1 (
    .clk, .rst_n, .scan_en, .scan_mode,
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .din(link[1]),
    .dout(link[2])
  );

  bhs_dec u_dec2 (
    .clk, .rst_n, .scan_en, .scan_mode,
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .din(link[2]),
    .dout(link[3])
  );

  bhs_dec u_dec3 (
    .clk, .rst_n, .scan_en, .scan_mode,
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .din(link[3]),
    .dout(link[4])
  );

  // Control registers
  always_ff @(posedge ctl_clk) begin
    control[0] <= link[2] ^ {control[1][14:0], control[1][15]};
    control[1] <= control[0] + link[3];
  end

  assign scan_out[9:8] = '0;

endmodule
