// Deskew FIFO

module deskew_fifo
  import fec_pkg::*;
#(
  parameter int DEPTH = DESKEW_DEPTH
) (
  input  logic       clk,
  input  logic       rst,
  input  lane_word_t word_in,
  input  logic       write,
  input  logic       pop,
  input  logic       drain,
  output lane_word_t head,
  output logic       present,
  output logic       filled,
  output logic [$clog2(2 * DEPTH - 2):0] fill,
  output logic       overflow
);

  // Size the storage for a joining lane
  // A lane that joins after a narrowing waits for its own lead over the admitted lanes and for
  // the fill that the stopped lanes' skew left on them, less the two words of the ordered set.
  localparam int ROOM = 2 * DEPTH - 2;
  localparam int POINTER_BITS = $clog2(ROOM);

  lane_word_t storage [ROOM];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic take;
  logic bypass;
  logic push;
  logic pull;
  logic mark_stored;
  logic [POINTER_BITS-1:0] mark_pointer;
  logic [POINTER_BITS:0] mark_rank;
  logic jump;
  logic full;

  assign filled = count >= (POINTER_BITS + 1)'(DEPTH);
  assign fill = count;
  assign full = count == (POINTER_BITS + 1)'(ROOM);
  assign take = pop || !present;
  assign bypass = take && count == 0;
  assign pull = take && count != 0;
  assign push = write && !bypass && (!full || take || jump);

  // Find the oldest stored marked word
  // Only the flops of the FIFO feed this search, so it stays off the read decision.
  always_comb begin
    int entry;
    lane_word_t stored;
    mark_stored = 1'b0;
    mark_pointer = '0;
    mark_rank = '0;
    for (int k = ROOM - 1; k >= 0; k--) begin
      entry = int'(read_pointer) + k;
      if (entry >= ROOM) begin
        entry = entry - ROOM;
      end
      stored = storage[entry];
      if (k < int'(count) && stored.valid && stored.mark) begin
        mark_stored = 1'b1;
        mark_pointer = POINTER_BITS'(entry);
        mark_rank = (POINTER_BITS + 1)'(k);
      end
    end
  end

  // Drain up to a stored marked word
  // A drain drops the stored words, but a valid marked word among them becomes the head and the
  // words behind it stay, so a lane never loses the ordered set that it waits at. After an
  // overflow a word may be missing ahead of that mark, so the lane gives the ordered set up.
  assign jump = drain && mark_stored && !overflow;

  // Store every incoming word at the write pointer
  // A bypassed word lands in a free entry and is not counted. On an overflow the oldest entry is
  // overwritten, which is harmless because the overflow flag stops the link before that entry
  // can reach the launch register.
  always_ff @(posedge clk) begin
    if (write) begin
      storage[write_pointer] <= word_in;
    end
  end

  // Output register with bypass
  always_ff @(posedge clk) begin
    if (jump) begin
      head <= storage[mark_pointer];
    end else if (drain) begin
      head <= word_in;
    end else if (take) begin
      head <= bypass ? word_in : storage[read_pointer];
    end
    if (rst) begin
      present <= 1'b0;
    end else if (jump) begin
      present <= 1'b1;
    end else if (drain) begin
      present <= write;
    end else begin
      present <= !take || pull || write;
    end
  end

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (rst || (drain && !jump)) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      overflow <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(ROOM - 1) ? '0 : write_pointer + 1'b1;
      end
      if (jump) begin
        read_pointer <= mark_pointer == POINTER_BITS'(ROOM - 1) ? '0 : mark_pointer + 1'b1;
        count <= count - mark_rank - 1'b1 + (POINTER_BITS + 1)'(push);
      end else begin
        if (pull) begin
          read_pointer <= read_pointer == POINTER_BITS'(ROOM - 1) ? '0 : read_pointer + 1'b1;
        end
        count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pull);
      end
      if (write && full && !take && !jump) begin
        overflow <= 1'b1;
      end
    end
  end

endmodule
