// AXI4-Stream rules at one port, sampled once a cycle after the outputs settle
module bhs_top_axis_check #(
  parameter string NAME = "axis",
  parameter int    WIDTH = 64,
  parameter int    USER = 1,
  parameter int    FRAME = 0
) (
  input logic             sample,
  input logic             enable,
  input logic             framing_free,
  input logic             accept_blocked,
  input logic             source_quiet,
  input logic             resetting,
  input logic             tvalid,
  input logic             tready,
  input logic [WIDTH-1:0] tdata,
  input logic [USER-1:0]  tuser,
  input logic             tlast,
  output int              short_frames,
  output int              long_frames
);

  logic             held;
  logic [WIDTH-1:0] held_data;
  logic [USER-1:0]  held_user;
  logic             held_last;
  int               beat;

  initial begin
    held = 1'b0;
    beat = 0;
    short_frames = 0;
    long_frames = 0;
  end

  // accept_blocked is set while the receiver is in reset at the coming edge, source_quiet while
  // the sender's own reset has already cleared its registers, and resetting from the moment a
  // reset pin falls, when a held beat may be dropped. enable rises once the first reset has
  // acted, since the port's registers hold anything before that.
  always @(posedge sample) if (enable) begin
    accept_in_reset: assert (!(accept_blocked && tvalid && tready))
      else $error("%s: transfer accepted while the logic behind the port is in reset", NAME);
    valid_in_reset: assert (!(source_quiet && tvalid))
      else $error("%s: tvalid high while the source is in reset", NAME);

    // tlast on every FRAME-th beat taken. A run that breaks the framing on
    // purpose sets framing_free and reads the counts instead.
    if (accept_blocked || source_quiet) begin
      beat = 0;
    end else if (FRAME > 0 && tvalid && tready) begin
      beat = beat + 1;
      if (tlast && beat < FRAME) begin
        short_frames = short_frames + 1;
        short_frame: assert (framing_free)
          else $error("%s: tlast on beat %0d of a %0d-beat frame", NAME, beat, FRAME);
      end
      if (!tlast && beat == FRAME) begin
        long_frames = long_frames + 1;
        long_frame: assert (framing_free)
          else $error("%s: no tlast on beat %0d", NAME, FRAME);
      end
      if (tlast)
        beat = 0;
    end

    if (accept_blocked || source_quiet || resetting) begin
      held = 1'b0;
    end else begin
      if (held) begin
        valid_held: assert (tvalid)
          else $error("%s: tvalid dropped before the transfer", NAME);
        data_held: assert (tdata == held_data && tuser == held_user && tlast == held_last)
          else $error("%s: data changed under back-pressure (%h -> %h)", NAME, held_data, tdata);
      end
      held = tvalid && !tready;
      held_data = tdata;
      held_user = tuser;
      held_last = tlast;
    end
  end

endmodule
