// Reed-Solomon corrector

module rs_corrector
  import fec_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                pair_valid,
  input  logic                pair_last,
  input  logic [1023:0]       pair_data,
  input  logic [2:0][7:0]     syndrome0,
  input  logic [2:0][7:0]     syndrome1,
  input  logic [1:0]          flit_width,
  input  logic [7:0]          flit_log_tag,
  output logic                corrected_valid,
  output logic                corrected_last,
  output logic [1023:0]       corrected_data,
  output logic [47:0]         corrected_tail,
  output logic [2:0]          result_corrected,
  output logic [2:0]          result_uncorrectable,
  output logic [2:0][7:0]     result_byte_index,
  output logic [2:0][7:0]     result_magnitude,
  output logic [1:0]          result_width,
  output logic [7:0]          result_log_tag
);

  localparam logic [8 * 255 - 1:0] ALPHA = alpha_powers();

  logic [2:0]        syndrome_zero;
  logic [255:0]      match;
  logic              location_load;
  logic [255:0]      location_mask;
  logic [2:0][7:0]   location_magnitude;
  logic [2:0]        location_error;
  logic [1:0]        location_width;
  logic [7:0]        location_log_tag;
  logic [2:0]        located;
  logic [2:0][7:0]   located_index;
  logic              result_load;
  logic              staged_valid;
  logic              staged_last;
  logic [1023:0]     staged_data;
  logic [127:0][7:0] error_pattern;

  // Compare S1 with S0 times alpha^j for every coefficient j
  // Match bit i is set when flit byte i holds the error. Byte 3 * (n - 1 - j) + c is coefficient j
  // of codeword c, where n is 86 for codeword 0 and 85 for the others, so the three codewords fill
  // the 256 bits exactly. At most one bit a codeword is set, and none while S0 is zero.
  for (genvar codeword = 0; codeword < 3; codeword++) begin : location
    localparam int LENGTH = (codeword == 0) ? 86 : 85;

    assign syndrome_zero[codeword] = syndrome0[codeword] == 8'h00;

    for (genvar power = 0; power < LENGTH; power++) begin : compare
      assign match[3 * (LENGTH - 1 - power) + codeword] =
        !syndrome_zero[codeword]
        && syndrome1[codeword] == multiply(syndrome0[codeword], ALPHA[8 * power +: 8]);
    end
  end

  assign location_load = pair_valid && !pair_last;

  // Register the error locations
  // The mask is kept one-hot and encoded in the next stage, which keeps the encoder out of the
  // comparison stage.
  always_ff @(posedge clk) begin
    if (location_load) begin
      location_mask <= match;
      location_magnitude <= syndrome0;
      for (int codeword = 0; codeword < 3; codeword++) begin
        location_error[codeword] <= !syndrome_zero[codeword] || syndrome1[codeword] != 8'h00;
      end
      location_width <= flit_width;
      location_log_tag <= flit_log_tag;
    end
  end

  // Encode the location of each codeword
  always_comb begin
    located = '0;
    located_index = '0;
    for (int flit_byte = 0; flit_byte < 256; flit_byte++) begin
      if (location_mask[flit_byte]) begin
        located[flit_byte % 3] = 1'b1;
        located_index[flit_byte % 3] |= 8'(flit_byte);
      end
    end
  end

  assign result_load = staged_valid && !staged_last;

  // Register the outcome of each codeword
  always_ff @(posedge clk) begin
    if (result_load) begin
      for (int codeword = 0; codeword < 3; codeword++) begin
        result_corrected[codeword] <= located[codeword];
        result_uncorrectable[codeword] <= location_error[codeword] && !located[codeword];
        result_byte_index[codeword] <= located_index[codeword];
        result_magnitude[codeword] <= located[codeword] ? location_magnitude[codeword] : 8'h00;
      end
      result_width <= location_width;
      result_log_tag <= location_log_tag;
    end
  end

  // Stage the half while its location is found
  always_ff @(posedge clk) begin
    staged_data <= pair_data;
  end

  // Build the error pattern of the staged half
  always_comb begin
    for (int k = 0; k < 128; k++) begin
      if (staged_last) begin
        error_pattern[k] = location_mask[128 + k] ? location_magnitude[(128 + k) % 3] : 8'h00;
      end else begin
        error_pattern[k] = location_mask[k] ? location_magnitude[k % 3] : 8'h00;
      end
    end
  end

  // Correct the staged half
  always_ff @(posedge clk) begin
    corrected_data <= staged_data ^ error_pattern;
  end

  // Copy the last six bytes for the CRC tree
  // The copy is cleared on the second half, where these bytes are the check bytes 250 to 255. The
  // clear sits here, off the CRC stage, to keep a wide control fanout out of that stage.
  always_ff @(posedge clk) begin
    if (staged_last) begin
      corrected_tail <= '0;
    end else begin
      corrected_tail <= staged_data[1023:976] ^ error_pattern[127:122];
    end
  end

  // Carry the stream flags
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
      staged_last <= 1'b0;
      corrected_valid <= 1'b0;
      corrected_last <= 1'b0;
    end else begin
      staged_valid <= pair_valid;
      staged_last <= pair_last;
      corrected_valid <= staged_valid;
      corrected_last <= staged_last;
    end
  end

endmodule
