// Control clock generation for bhs_top.
// ctl_clk is clk divided by two in a plain flop, buffered by a kit cell whose
// output pin carries the generated clock in the constraints. In scan mode a
// kit-cell mux hands the control domain clk instead. The divider runs through
// every reset, so that the control domain takes its reset while the pins are
// held, and restarts in a known phase as a joint reset of both domains ends.
module bhs_clk (
  input  logic clk,
  input  logic core_rst_n,
  input  logic ctl_pin_rst_n,
  input  logic scan_mode,
  output logic ctl_clk,
  output logic ctl_release_n,
  output logic ctl_reset_done,
  output logic s_axil_aclk
);

  logic divider_hold;
  logic divider;
  logic [2:0] divider_started;
  logic divided_clk;
  logic functional_mode;

  // Divider
  always_ff @(posedge clk) begin
    divider_hold <= ~core_rst_n & ~ctl_pin_rst_n;
  end

  // Stopped while both resets were asserted, the divider left the control
  // domain in its power-up state, and a chip released that way showed an
  // AXI4-Lite response with no request. It now stops for one cycle only, on
  // the edge that ends the joint reset.
  always_ff @(posedge clk) begin
    if (divider_hold & (core_rst_n | ctl_pin_rst_n)) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  // In a four-state simulation the divider is unknown until that restart, so
  // the control domain takes its reset only after the release. Hold the
  // release back until the divider has run for seven clk cycles, so that the
  // domain sees its reset on at least two ctl_clk edges whatever state its
  // reset pipeline is in.
  always_ff @(posedge clk) begin
    if (divider_hold) begin
      divider_started <= 3'd0;
    end else if (divider_started != 3'd7) begin
      divider_started <= divider_started + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    ctl_release_n <= ctl_pin_rst_n & (divider_started == 3'd7);
  end

  // By then the control registers have taken their reset, which in a
  // four-state simulation they only do after a joint release. The core waits
  // for this, because it would otherwise act on their power-up values.
  always_ff @(posedge clk) begin
    ctl_reset_done <= divider_started == 3'd7;
  end

  // Clock cells
  BUFx4_ASAP7_75t_R u_ctl_buf (
    .A(divider),
    .Y(divided_clk)
  );

  INVxp67_ASAP7_75t_R u_mode_inv (
    .A(scan_mode),
    .Y(functional_mode)
  );

  AO22x2_ASAP7_75t_R u_scan_mux (
    .A1(clk),
    .A2(scan_mode),
    .B1(divided_clk),
    .B2(functional_mode),
    .Y(ctl_clk)
  );

  BUFx4_ASAP7_75t_R u_aclk_buf (
    .A(ctl_clk),
    .Y(s_axil_aclk)
  );

endmodule
