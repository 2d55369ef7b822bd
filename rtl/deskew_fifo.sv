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
  output logic       full,
  output logic       overflow
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  lane_word_t storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic take;
  logic bypass;
  logic push;
  logic pull;

  assign full = count == (POINTER_BITS + 1)'(DEPTH);
  assign take = pop || !present;
  assign bypass = take && count == 0;
  assign pull = take && count != 0;
  assign push = write && !bypass && (!full || take);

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
    if (drain) begin
      head <= word_in;
    end else if (take) begin
      head <= bypass ? word_in : storage[read_pointer];
    end
    if (rst) begin
      present <= 1'b0;
    end else if (drain) begin
      present <= write;
    end else begin
      present <= !take || pull || write;
    end
  end

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (rst || drain) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      overflow <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pull) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pull);
      overflow <= write && full && !take;
    end
  end

endmodule
