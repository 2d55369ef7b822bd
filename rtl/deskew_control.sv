// Deskew read and flit control

module deskew_control
  import fec_pkg::*;
#(
  parameter int DEPTH = DESKEW_DEPTH
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  relock,
  input  logic [LANES-1:0]      present,
  input  logic [LANES-1:0]      mark,
  input  logic [LANES-1:0]      valid,
  input  logic [LANES-1:0][3:0] index,
  input  logic [LANES-1:0]      filled,
  input  logic [LANES-1:0][$clog2(2 * DEPTH - 2):0] fill,
  input  logic [LANES-1:0]      hunting,
  input  logic [LANES-1:0]      overflow,
  input  logic                  quiet,
  output logic [LANES-1:0]      pop,
  output logic [LANES-1:0]      drain,
  output logic [2:0]            step,
  output logic                  half,
  output logic                  last_step,
  output logic                  group_marked,
  output logic                  launch,
  output logic [LANES-1:0]      admitted,
  output logic [LANES-1:0]      excluded,
  output logic                  link_stopped,
  output logic                  aligned,
  output logic [1:0]            width,
  output logic [31:0]           align_err,
  output logic [31:0]           width_err
);

  localparam int WAIT_LIMIT = DEPTH + 2;
  localparam int ROOM = 2 * DEPTH - 2;
  localparam int FILL_BITS = $clog2(ROOM) + 1;
  localparam int HOLD_BITS = $clog2(DEPTH + ROOM);

  logic [LANES-1:0] pending;
  logic [3:0] position;
  logic discard;
  logic [LANES-1:0][3:0] wait_count;
  logic [LANES-1:0][HOLD_BITS-1:0] hold_count;
  logic [FILL_BITS-1:0] group_fill;
  logic [HOLD_BITS-1:0] hold_window;

  logic [LANES-1:0] waiting;
  logic [LANES-1:0] idle;
  logic [LANES-1:0] fresh;
  logic [LANES-1:0] joining;
  logic [LANES-1:0] group;
  logic [LANES-1:0] read_group;
  logic [LANES-1:0] pattern;
  logic [LANES-1:0] compared;
  logic [LANES-1:0] stopped;
  logic [LANES-1:0] joined;
  logic [LANES-1:0] wait_exceeded;
  logic [3:0] steps_per_half;
  logic release_lanes;
  logic group_ready;
  logic group_mixed;
  logic group_at_set;
  logic pending_ready;
  logic normal_read;
  logic set_read;
  logic boundary;
  logic flit_read;
  logic legal;
  logic [1:0] width_decoded;
  logic [3:0][LANES-1:0] index_bit;
  logic [3:0] index_differs;
  logic index_mismatch;
  logic valid_break;
  logic lane_fault;
  logic align_error;
  logic width_error;
  logic align_error_seen;
  logic width_error_seen;
  logic linked;

  // Position in the flit
  always_comb begin
    case (width)
      WIDTH_X4: steps_per_half = 4'd4;
      WIDTH_X2: steps_per_half = 4'd8;
      default: steps_per_half = 4'd2;
    endcase
  end

  assign step = 3'(position & (steps_per_half - 4'd1));
  assign half = (position & steps_per_half) != 4'd0;
  assign last_step = 4'(step) == steps_per_half - 4'd1;

  // Lanes holding a marked word
  // A lane that overflowed gives its ordered set up, so its marked word does not wait.
  assign waiting = present & mark & valid & ~overflow;
  assign idle = present & ~valid;

  // Release the first alignment
  // The waiting lanes go together as soon as every other lane is idle and no lane is hunting. A
  // lane passing its ordered set has no word to show, so it holds the release as well.
  assign release_lanes = !aligned && !(|hunting) && |waiting && &(waiting | idle);

  // Find the least fill of the running admitted lanes
  // A lane that shows a low valid bit has stopped and counts no longer. With no running lane the
  // fill is taken as zero.
  always_comb begin
    group_fill = '1;
    for (int l = 0; l < LANES; l++) begin
      if (admitted[l] && !(present[l] && !valid[l]) && fill[l] < group_fill) begin
        group_fill = fill[l];
      end
    end
    if (group_fill == '1) begin
      group_fill = '0;
    end
  end

  // Size the hold of a newly pending lane
  // A newly pending lane may lead the admitted lanes by up to DEPTH words, and their fill, less
  // the two ordered-set words that they do not store, delays their own ordered set further. The
  // lane stays out of an ordered set that they read within that time, which is its own, and
  // joins at the next.
  assign hold_window = group_fill > FILL_BITS'(2) ? HOLD_BITS'(DEPTH) + HOLD_BITS'(group_fill - FILL_BITS'(2))
                                                  : HOLD_BITS'(DEPTH);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      fresh[l] = hold_count[l] != '0;
    end
  end

  assign joining = pending & ~fresh;

  // Read in step while aligned
  // An admitted lane with a low valid bit takes part in an ordered-set read, because a lane
  // that an L0p change stops at that boundary shows no mark.
  assign group = admitted | pending;
  assign group_marked = |(admitted & present & mark);
  assign group_ready = &(~admitted | present);
  assign group_mixed = group_marked && |(admitted & present & valid & ~mark);
  assign group_at_set = &(~admitted | (present & (mark | ~valid)));
  assign pending_ready = &(~joining | waiting);
  assign normal_read = aligned && !group_marked && group_ready;
  assign set_read = aligned && group_marked && group_at_set && pending_ready;

  // Pop or drain the FIFOs
  // A drained FIFO drops its stored words up to a stored marked word, so a lane whose words are
  // discarded keeps no fill from an earlier alignment and still reaches its next ordered set.
  // A waiting lane whose FIFO fills while the release is held gives up its marked word.
  // An admitted lane that shows a low valid bit has stopped and writes a word in every cycle,
  // also where the running lanes skip an ordered set. Such a lane is popped in every cycle, so it
  // cannot overflow while the running lanes wait at that ordered set.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pop[l] = 1'b0;
      drain[l] = 1'b0;
      if (!aligned) begin
        pop[l] = waiting[l] && (release_lanes || filled[l]);
        drain[l] = !waiting[l];
      end else if (admitted[l]) begin
        pop[l] = normal_read || set_read || (present[l] && !valid[l]);
      end else if (pending[l]) begin
        pop[l] = present[l] && (!waiting[l] || set_read || fresh[l]);
      end else begin
        drain[l] = 1'b1;
      end
    end
  end

  // Decode the width at a flit boundary
  // Lanes with a low valid bit leave the admitted set even when the pattern is not a legal
  // width, so a stopped lane comes back through the pending rule. With no lane left the link
  // is unaligned.
  assign boundary = release_lanes || set_read || (normal_read && position == 4'd0 && !discard);
  assign flit_read = normal_read && !boundary && !discard;

  always_comb begin
    if (release_lanes) begin
      read_group = waiting;
    end else if (set_read) begin
      read_group = admitted | joining;
    end else begin
      read_group = admitted;
    end
  end

  assign pattern = valid & read_group;
  assign legal = pattern == 8'hFF || pattern == 8'h0F || pattern == 8'h03;

  always_comb begin
    case (pattern)
      8'hFF: width_decoded = WIDTH_X8;
      8'h0F: width_decoded = WIDTH_X4;
      default: width_decoded = WIDTH_X2;
    endcase
  end

  // Check indices and valid bits
  // A stopped lane keeps no index, so only lanes with valid words are compared. A bit differs
  // only when one compared lane has it set and another has it clear, because a read in which
  // every lane has stopped compares no lane and must not count as a mismatch.
  assign compared = admitted & valid;

  for (genvar b = 0; b < 4; b++) begin : g_index_bit
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign index_bit[b][l] = index[l][b];
    end
    assign index_differs[b] = |(index_bit[b] & compared) && !(&(index_bit[b] | ~compared));
  end

  assign index_mismatch = normal_read && |index_differs;

  assign valid_break = flit_read && |(admitted & ~valid);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      wait_exceeded[l] = wait_count[l] > 4'(WAIT_LIMIT);
    end
  end

  assign lane_fault = |(group & (wait_exceeded | overflow));
  assign align_error = aligned && (group_mixed || index_mismatch || lane_fault);
  assign width_error = !align_error && ((boundary && !legal) || valid_break);

  assign stopped = present & ~valid;
  assign joined = set_read ? joining : '0;

  // Lanes that the aligned link leaves out
  assign excluded = aligned ? ~admitted : '0;

  // Confirm every lane once every lane has stopped
  // No widening can be in progress then, so the lanes that return together are the link, also
  // those that a narrower link left out. A stop is seen at the empty boundary, which also
  // catches a stop shorter than the skew, and at the ports once the link has been aligned.
  always_ff @(posedge clk) begin
    if (rst || relock) begin
      linked <= 1'b0;
      link_stopped <= 1'b0;
    end else begin
      if (release_lanes) begin
        linked <= 1'b1;
      end
      link_stopped <= (aligned && boundary && pattern == '0) || (!aligned && linked && quiet);
    end
  end

  // Launch on the last step of a half
  assign launch = flit_read && last_step && !align_error && !valid_break;

  // Count the wait at a marked word
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst || !waiting[l] || pop[l]) begin
        wait_count[l] <= '0;
      end else if (wait_count[l] != 4'hF) begin
        wait_count[l] <= wait_count[l] + 4'd1;
      end
    end
  end

  // Count down the hold of each pending lane
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        hold_count[l] <= '0;
      end else if (aligned && !group[l] && waiting[l]) begin
        hold_count[l] <= hold_window;
      end else if (hold_count[l] != '0) begin
        hold_count[l] <= hold_count[l] - 1'b1;
      end
    end
  end

  // Alignment state
  always_ff @(posedge clk) begin
    if (rst || relock || align_error) begin
      aligned <= 1'b0;
      admitted <= '0;
      pending <= '0;
      width <= WIDTH_NONE;
      position <= '0;
      discard <= 1'b0;
    end else begin
      if (release_lanes) begin
        aligned <= 1'b1;
      end else if (boundary && pattern == '0) begin
        aligned <= 1'b0;
      end

      if (boundary) begin
        admitted <= pattern;
      end

      if (!aligned) begin
        pending <= '0;
      end else begin
        pending <= (pending & ~stopped & ~joined) | (~group & waiting);
      end

      if (width_error) begin
        width <= WIDTH_NONE;
      end else if (boundary) begin
        width <= width_decoded;
      end

      if (boundary) begin
        position <= legal ? 4'd1 : 4'd0;
      end else if (valid_break) begin
        position <= '0;
      end else if (flit_read && last_step && half) begin
        position <= '0;
      end else if (flit_read) begin
        position <= position + 4'd1;
      end

      if (width_error) begin
        discard <= 1'b1;
      end else if (boundary) begin
        discard <= 1'b0;
      end
    end
  end

  // Count errors a cycle later
  // The error flags are registered first to keep the 32-bit increments off the read decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      align_error_seen <= 1'b0;
      width_error_seen <= 1'b0;
      align_err <= '0;
      width_err <= '0;
    end else begin
      align_error_seen <= align_error;
      width_error_seen <= width_error;
      if (align_error_seen) begin
        align_err <= align_err + 32'd1;
      end
      if (width_error_seen) begin
        width_err <= width_err + 32'd1;
      end
    end
  end

endmodule
