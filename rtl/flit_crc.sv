// Flit CRC check and verdict

module flit_crc
  import fec_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                corrected_valid,
  input  logic                corrected_last,
  input  logic [1023:0]       corrected_data,
  input  logic [47:0]         corrected_tail,
  input  logic [2:0]          result_corrected,
  input  logic [2:0]          result_uncorrectable,
  input  logic [2:0][7:0]     result_byte_index,
  input  logic [2:0][7:0]     result_magnitude,
  input  logic [1:0]          result_width,
  input  logic [7:0]          result_log_tag,
  output logic                out_valid,
  output logic                out_last,
  output logic [1023:0]       out_data,
  output fec_verdict_t        out_verdict
);

  localparam logic [63:0] GENERATOR = 64'h42F0_E1EB_A9EA_3693;

  function automatic logic [63:0] times_x(logic [63:0] value);
    return {value[62:0], 1'b0} ^ (value[63] ? GENERATOR : 64'd0);
  endfunction

  // Tree mask
  // Bit 8k+t of a half is message bit x^(8 * (127 - k) + t), so the tree gives the half's own
  // remainder, that is the half times x^64 modulo the generator.
  function automatic logic [64 * 1024 - 1:0] tree_masks();
    logic [64 * 1024 - 1:0] masks;
    logic [63:0] remainder;
    remainder = GENERATOR;
    for (int exponent = 0; exponent < 1024; exponent++) begin
      for (int result_bit = 0; result_bit < 64; result_bit++) begin
        masks[1024 * result_bit + 8 * (127 - exponent / 8) + exponent % 8] = remainder[result_bit];
      end
      remainder = times_x(remainder);
    end
    return masks;
  endfunction

  // Shift mask
  // Multiplies a remainder by x^1024 modulo the generator, which moves the first half's remainder
  // past the second half.
  function automatic logic [64 * 64 - 1:0] shift_masks();
    logic [64 * 64 - 1:0] masks;
    logic [63:0] remainder;
    remainder = 64'd1;
    for (int step = 0; step < 1024; step++) begin
      remainder = times_x(remainder);
    end
    for (int exponent = 0; exponent < 64; exponent++) begin
      for (int result_bit = 0; result_bit < 64; result_bit++) begin
        masks[64 * result_bit + exponent] = remainder[result_bit];
      end
      remainder = times_x(remainder);
    end
    return masks;
  endfunction

  localparam logic [64 * 1024 - 1:0] TREE_MASK = tree_masks();
  localparam logic [64 * 64 - 1:0] SHIFT_MASK = shift_masks();

  logic [1023:0] tree_input;
  logic [63:0]   tree_remainder;
  logic [63:0]   shifted_remainder;
  logic [63:0]   first_remainder;
  logic [63:0]   check;

  // Take the last six bytes from the cleared copy
  // On the second half the received CRC in bytes 242 to 249 stays in the tree and bytes 250 to 255
  // are zero. The two remainders then sum to (flit times x^64 plus received CRC) times x^112,
  // which is zero exactly when the CRC matches, because x^112 is a unit modulo the generator.
  assign tree_input = {corrected_tail, corrected_data[975:0]};

  // Reduce the half through the shared tree
  for (genvar result_bit = 0; result_bit < 64; result_bit++) begin : reduce
    assign tree_remainder[result_bit] = ^(tree_input & TREE_MASK[1024 * result_bit +: 1024]);
    assign shifted_remainder[result_bit] = ^(first_remainder & SHIFT_MASK[64 * result_bit +: 64]);
  end

  assign check = tree_remainder ^ shifted_remainder;

  // Keep the first remainder
  // It loads on every edge, because a second half always follows its first half on the next cycle.
  always_ff @(posedge clk) begin
    first_remainder <= tree_remainder;
  end

  // Keep the corrector's result, then decide the CRC
  always_ff @(posedge clk) begin
    if (corrected_valid && !corrected_last) begin
      out_verdict.corrected <= result_corrected;
      out_verdict.uncorrectable <= result_uncorrectable;
      out_verdict.width <= result_width;
      out_verdict.log_tag <= result_log_tag;
      out_verdict.byte_index <= result_byte_index;
      out_verdict.magnitude <= result_magnitude;
    end
    if (corrected_valid && corrected_last) begin
      out_verdict.crc_ok <= check == 64'd0;
    end
  end

  // Present the stream
  always_ff @(posedge clk) begin
    out_data <= corrected_data;
  end

  // Carry the stream flags
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= corrected_valid;
      out_last <= corrected_valid && corrected_last;
    end
  end

endmodule
