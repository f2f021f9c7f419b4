// Read sequencer: edge table, column scoreboard and issue of one circulant per cycle.
// Edge words are fetched into a five-circulant queue and each circulant issues when its
// column is not waiting for write-back. The old prior signs travel with the
// circulant and the word is rewritten from R3 with the new signs. During a load
// the table is scanned once for layer lengths, which set the bubble between layers.
module bhs_dec_seq #(
  parameter int LANES = 80
) (
  input  logic               clk,
  input  logic               reset,

  // Configuration writes while idle
  input  logic               cfg_edge,
  input  logic [7:0]         cfg_word,
  input  logic [2:0]         cfg_lane,
  input  logic [31:0]        cfg_data,

  // Codeword control
  input  logic               scan_start,
  output logic               scan_done,
  input  logic               decode_start,
  input  logic [2:0]         max_iterations,
  input  logic               flush,
  input  logic               sweep_start,
  output logic               table_error,
  output logic [2:0]         read_iteration,
  output logic               layer_closed,
  output logic               layers_idle,
  input  logic               report_room,
  input  logic               minima_room,

  // Write-back side
  input  logic               clear_valid,
  input  logic [6:0]         clear_column,
  input  logic               layer_written,

  // Edge rewrite from R3
  input  logic               r3_valid,
  input  logic               r3_slot,
  input  logic               r3_word_end,
  input  logic               r3_wrap,
  input  logic               r2_word_end,
  input  logic [15:0]        r3_descriptor,
  input  logic [LANES-1:0]   r3_signs,

  // Issue (R0 stage)
  output logic               post_ren,
  output logic [6:0]         post_raddr,
  output logic               r0_valid,
  output logic               r0_sweep,
  output logic               r0_lil,
  output logic               r0_lii,
  output logic               r0_slot,
  output logic               r0_word_end,
  output logic               r0_wrap,
  output logic               r0_first_iteration,
  output logic               r0_odd_layer,
  output logic [6:0]         r0_column,
  output logic [6:0]         r0_shift,
  output logic [5:0]         r0_position,
  output logic [LANES-1:0]   r0_signs,

  // Edge table SRAM
  output logic               edge_ce,
  output logic               edge_we,
  output logic [7:0]         edge_addr,
  output logic [191:0]       edge_wdata,
  input  logic [191:0]       edge_rdata
);

  localparam int COLUMNS = 116;
  localparam int SLOT = 16 + LANES;
  localparam int DEPTH = 6;

  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_FETCH = 2'd1;
  localparam logic [1:0] READ_SCAN = 2'd2;

  // Table scan
  logic       scan_active;
  logic       scan_requested;
  logic [7:0] scan_pointer;
  logic [5:0] scan_count;
  logic [3:0] scan_layer;
  logic [5:0] layer_length [12];
  logic [7:0] last_word;
  logic       last_half;

  // Issue state
  logic       running;
  logic [2:0] iteration;
  logic [3:0] layer;
  logic [5:0] position;
  logic [5:0] bubble;
  logic       past_end;
  logic [7:0] issue_word;
  logic       slot;
  logic [1:0] layers_open;
  logic [COLUMNS-1:0] busy;

  // Circulant queue and edge port
  logic [SLOT-1:0] queue [DEPTH];
  logic [2:0]   queue_count;
  logic [2:0]   queue_read;
  logic [2:0]   queue_write;
  logic [2:0]   queue_write_next;
  logic [7:0]   fetch_pointer;
  logic [1:0]   read_at_pins;
  logic [1:0]   read_arriving;
  logic [1:0]   slots_at_pins;
  logic [1:0]   slots_arriving;
  logic [7:0]   arriving_word;

  // Rewrite
  logic [SLOT-1:0] slot0_hold;
  logic            write_pending;
  logic [7:0]      write_address;
  logic [7:0]      rewrite_pointer;

  // Final sweep
  logic       sweeping;
  logic [6:0] sweep_column;

  // Head circulant
  logic [SLOT-1:0]  head;
  logic [6:0]       head_column;
  logic [6:0]       head_shift;
  logic             head_lil;
  logic             head_lii;
  logic             head_wrap;
  logic             head_up;
  logic             busy_hit;
  logic             error_short;
  logic             error_long;
  logic             error_now;
  logic             issue;
  logic             consume;

  assign head = queue[queue_read];

  assign head_column = head[6:0];
  assign head_shift = head[13:7];
  assign head_lil = head[14];
  assign head_lii = head[15];
  assign head_wrap = head_lil && (layer == 4'd11);

  assign head_up = running && (queue_count != 3'd0) && !past_end && (bubble == 6'd0);
  assign busy_hit = (head_column < 7'(COLUMNS)) && busy[head_column];
  assign error_short = head_lil && (position < 6'd35);
  assign error_long = !head_lil && (position == 6'd55);

  // A busy column with every earlier layer written back was read in this layer
  assign error_now = (head_up && ((busy_hit && (layers_open == 2'd0)) || error_short || error_long))
                     || (running && past_end);

  assign issue = head_up && !busy_hit && !error_short && !error_long
                 && (!head_lil || (report_room && minima_room));
  assign consume = issue && (slot || head_wrap);

  assign layer_closed = issue && head_lil;
  assign layers_idle = (layers_open == 2'd0);
  assign read_iteration = iteration;

  // Bubble after a layer longer than the next. At the iteration end the first
  // write-back of the next iteration must also come two cycles after the last
  // one, because the stop is decided from the syndrome a cycle after its update.
  logic [3:0] next_layer;
  logic [5:0] length_now;
  logic [5:0] length_next;
  logic [5:0] bubble_after;

  assign next_layer = head_wrap ? 4'd0 : layer + 4'd1;
  assign length_now = layer_length[layer];
  assign length_next = layer_length[next_layer];
  always_comb begin
    if (head_wrap)
      bubble_after = (length_now >= length_next) ? length_now - length_next + 6'd1 : 6'd0;
    else
      bubble_after = (length_now > length_next) ? length_now - length_next : 6'd0;
  end

  // Queue after this cycle's issue and arrival. The last word of an odd
  // iteration brings one circulant but costs a read and a write like any other,
  // so the queue gets ahead during the layer bubbles.
  logic [1:0]   push;
  logic [2:0]   stored_after;
  logic [1:0]   fetch_slots;
  logic         fetch_want;
  logic         scan_want;

  assign push = (read_arriving == READ_FETCH) ? slots_arriving : 2'd0;
  assign stored_after = queue_count - 3'(issue) + 3'(push);
  assign fetch_slots = ((fetch_pointer == last_word) && last_half) ? 2'd1 : 2'd2;

  // Fetch only while an arrival two cycles on is sure to find room. This
  // cycle's issue is left out of the count to keep the fetch off the issue path.
  assign fetch_want = running
                      && (4'(queue_count) + 4'(push) + 4'((read_at_pins == READ_FETCH) ? slots_at_pins : 2'd0)
                          + 4'(fetch_slots) <= 4'(DEPTH));
  assign scan_want = scan_active && !scan_done && !scan_requested;

  logic cfg_commit;
  logic scan_go;

  assign cfg_commit = cfg_edge && (cfg_lane == 3'd5);

  // Edge port: a finished word is written in one of the two cycles after R3,
  // the first unless a fetch wants it and the next cycle has no word of its own
  logic write_first;
  logic write_now;
  logic write_later;

  assign write_first = r3_valid && r3_word_end;
  assign write_now = write_pending || (write_first && (r2_word_end || !fetch_want));
  assign write_later = write_first && !write_now;
  assign scan_go = scan_want && !cfg_commit && !write_now && !fetch_want;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      edge_ce <= 1'b0;
      edge_we <= 1'b0;
      read_at_pins <= READ_NONE;
      read_arriving <= READ_NONE;
      write_pending <= 1'b0;
    end else begin
      edge_ce <= 1'b0;
      edge_we <= 1'b0;
      read_at_pins <= READ_NONE;
      read_arriving <= read_at_pins;
      write_pending <= write_later;
      if (cfg_commit) begin
        edge_ce <= 1'b1;
        edge_we <= 1'b1;
        edge_addr <= cfg_word;
      end else if (write_now) begin
        edge_ce <= 1'b1;
        edge_we <= 1'b1;
        edge_addr <= write_pending ? write_address : rewrite_pointer;
      end else if (fetch_want) begin
        edge_ce <= 1'b1;
        edge_addr <= fetch_pointer;
        read_at_pins <= READ_FETCH;
        slots_at_pins <= fetch_slots;
      end else if (scan_go) begin
        edge_ce <= 1'b1;
        edge_addr <= scan_pointer;
        read_at_pins <= READ_SCAN;
      end
    end
  end

  always_ff @(posedge clk) begin
    arriving_word <= edge_addr;
    slots_arriving <= slots_at_pins;
  end

  // Write data: configuration slices, or the rewritten word
  // Slices 0 to 4 wait in a register of their own, because a codeword decoded
  // between two slice writes rewrites edge_wdata.
  logic [159:0] cfg_staged;

  always_ff @(posedge clk) begin
    if (cfg_edge) begin
      for (int j = 0; j < 5; j++) begin
        if (cfg_lane == 3'(j))
          cfg_staged[32*j +: 32] <= cfg_data;
      end
    end
    if (cfg_commit)
      edge_wdata <= {cfg_data, cfg_staged};
    if (r3_valid && !r3_slot)
      slot0_hold <= {r3_signs, r3_descriptor};
    if (write_first) begin
      if (r3_slot)
        edge_wdata <= {r3_signs, r3_descriptor, slot0_hold};
      else
        edge_wdata[SLOT-1:0] <= {r3_signs, r3_descriptor};
    end
    if (write_first)
      write_address <= rewrite_pointer;
  end

  // Fetch and rewrite pointers
  always_ff @(posedge clk) begin
    if (decode_start) begin
      fetch_pointer <= 8'd0;
      rewrite_pointer <= 8'd0;
    end else begin
      if (!write_now && fetch_want)
        fetch_pointer <= (fetch_pointer == last_word) ? 8'd0 : fetch_pointer + 8'd1;
      if (write_first)
        rewrite_pointer <= r3_wrap ? 8'd0 : rewrite_pointer + 8'd1;
    end
  end

  // Circulant queue
  always_ff @(posedge clk) begin
    if (reset || flush || decode_start) begin
      queue_count <= 3'd0;
      queue_read <= 3'd0;
      queue_write <= 3'd0;
    end else begin
      queue_count <= stored_after;
      if (issue)
        queue_read <= (queue_read == 3'(DEPTH - 1)) ? 3'd0 : queue_read + 3'd1;
      if (push == 2'd1)
        queue_write <= queue_write_next;
      else if (push == 2'd2)
        queue_write <= (queue_write_next == 3'(DEPTH - 1)) ? 3'd0 : queue_write_next + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push != 2'd0)
      queue[queue_write] <= edge_rdata[SLOT-1:0];
    if (push == 2'd2)
      queue[queue_write_next] <= edge_rdata[2*SLOT-1:SLOT];
  end

  assign queue_write_next = (queue_write == 3'(DEPTH - 1)) ? 3'd0 : queue_write + 3'd1;

  // Issue state
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      running <= 1'b0;
      table_error <= 1'b0;
      layers_open <= 2'd0;
      past_end <= 1'b0;
      bubble <= 6'd0;
    end else if (decode_start) begin
      running <= 1'b1;
      iteration <= 3'd1;
      layer <= 4'd0;
      position <= 6'd0;
      slot <= 1'b0;
      issue_word <= 8'd0;
      past_end <= 1'b0;
      bubble <= 6'd0;
    end else begin
      if (error_now) begin
        running <= 1'b0;
        table_error <= 1'b1;
      end

      if (bubble != 6'd0)
        bubble <= bubble - 6'd1;

      layers_open <= layers_open + 2'(issue && head_lil) - 2'(layer_written);

      if (issue) begin
        slot <= !consume;
        if (head_lil) begin
          position <= 6'd0;
          bubble <= bubble_after;
          layer <= next_layer;
          if (head_wrap) begin
            if (iteration == max_iterations)
              running <= 1'b0;
            else
              iteration <= iteration + 3'd1;
          end
        end else begin
          position <= position + 6'd1;
        end
      end

      if (consume) begin
        issue_word <= head_wrap ? 8'd0 : issue_word + 8'd1;
        if (!head_wrap && (issue_word == 8'd255))
          past_end <= 1'b1;
      end
    end
  end

  // Column scoreboard
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      busy <= '0;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (issue && (head_column == 7'(c)))
          busy[c] <= 1'b1;
        else if (clear_valid && (clear_column == 7'(c)))
          busy[c] <= 1'b0;
      end
    end
  end

  // Final sweep over the posterior words
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      sweeping <= 1'b0;
    end else if (sweep_start) begin
      sweeping <= 1'b1;
      sweep_column <= 7'd0;
    end else if (sweeping) begin
      sweep_column <= sweep_column + 7'd1;
      if (sweep_column == 7'(COLUMNS - 1))
        sweeping <= 1'b0;
    end
  end

  // R0 stage and posterior read port
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      post_ren <= 1'b0;
      r0_valid <= 1'b0;
      r0_sweep <= 1'b0;
    end else begin
      post_ren <= issue || sweeping;
      r0_valid <= issue;
      r0_sweep <= sweeping;
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      post_raddr <= sweep_column;
      r0_lil <= (sweep_column == 7'(COLUMNS - 1));
    end else begin
      post_raddr <= head_column;
      r0_lil <= head_lil;
    end
    r0_column <= head_column;
    r0_shift <= head_shift;
    r0_lii <= head_lii;
    r0_position <= position;
    r0_slot <= slot;
    r0_word_end <= slot || head_wrap;
    r0_wrap <= head_wrap;
    r0_first_iteration <= (iteration == 3'd1);
    r0_odd_layer <= layer[0];
    r0_signs <= head[SLOT-1:16];
  end

  // Table scan for layer lengths and the last word of an iteration
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      scan_active <= 1'b0;
      scan_done <= 1'b0;
    end else if (scan_start) begin
      scan_active <= 1'b1;
      scan_done <= 1'b0;
      scan_requested <= 1'b0;
      scan_pointer <= 8'd0;
      scan_count <= 6'd0;
      scan_layer <= 4'd0;
    end else if (scan_active) begin
      if (scan_go) begin
        scan_pointer <= scan_pointer + 8'd1;
        if (scan_pointer == 8'd255)
          scan_requested <= 1'b1;
      end
      if ((read_arriving == READ_SCAN) && !scan_done) begin
        logic [5:0] count;
        logic [3:0] counted_layer;
        logic found;
        logic half;
        count = scan_count;
        counted_layer = scan_layer;
        found = 1'b0;
        half = 1'b0;
        for (int s = 0; s < 2; s++) begin
          if (!found) begin
            count = count + 6'd1;
            if (edge_rdata[SLOT*s + 14]) begin
              layer_length[counted_layer] <= count;
              found = (counted_layer == 4'd11);
              half = found && (s == 0);
              counted_layer = counted_layer + 4'd1;
              count = 6'd0;
            end
          end
        end
        scan_count <= count;
        scan_layer <= counted_layer;
        if (found || (arriving_word == 8'd255)) begin
          scan_done <= 1'b1;
          scan_active <= 1'b0;
          last_word <= arriving_word;
          last_half <= half;
        end
      end
    end
  end

endmodule
