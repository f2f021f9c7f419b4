// Two-entry AXI4-Stream register slice.
// The output word and in_ready come from registers, so no path crosses the
// slice. The output register loads whenever it is empty or its word is taken,
// from the skid entry if that holds a word and else from the input, and the
// skid entry catches the word that arrives in the cycle after the output stalls.
// A beat per cycle passes while out_ready stays high.
module bhs_axis_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             out_free;
  logic             out_stalled;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  assign out_free = ~out_valid | out_ready;
  assign out_stalled = out_valid & ~out_ready;

  // Every cycle with in_ready high fills a slot, and in_valid is kept like a
  // data bit, so the input pins feed only the data inputs of the two entries
  // and steer nothing. in_ready stays low after a cycle without ready_enable,
  // which keeps a port closed while the unit behind it is.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_ready <= ready_enable & ~(out_stalled & (in_ready | skid_valid));
      if (out_free) begin
        out_valid <= skid_valid | (in_ready & in_valid);
        skid_valid <= 1'b0;
      end else if (in_ready) begin
        skid_valid <= in_valid;
      end
    end
  end

  // Words
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (out_stalled && in_ready) begin
      skid_data <= in_data;
    end
  end

endmodule
