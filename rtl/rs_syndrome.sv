// Reed-Solomon syndromes

module rs_syndrome
  import fec_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                capture_valid,
  input  half_flit_t          capture_half,
  input  logic [7:0]          log_tag,
  output logic                pair_valid,
  output logic                pair_last,
  output logic [1023:0]       pair_data,
  output logic [2:0][7:0]     syndrome0,
  output logic [2:0][7:0]     syndrome1,
  output logic [1:0]          flit_width,
  output logic [7:0]          flit_log_tag
);

  localparam logic [8 * 255 - 1:0] ALPHA = alpha_powers();

  // Codeword layout
  function automatic int coefficient(int flit_byte);
    int length;
    length = (flit_byte % 3 == 0) ? 86 : 85;
    return length - 1 - flit_byte / 3;
  endfunction

  // Tree masks
  // Byte k of a half belongs to group k mod 3. Within a group the coefficient falls by one from
  // byte to byte, so the tree weights byte k by alpha^-(k div 3) and the group leader's power is
  // applied after the tree. Both halves then share one tree. Mask 8 * group + b selects the terms
  // of bit b of that group's sum.
  function automatic logic [24 * 1024 - 1:0] parity_masks();
    logic [24 * 1024 - 1:0] masks;
    for (int mask = 0; mask < 24; mask++) begin
      masks[1024 * mask +: 1024] = '0;
    end
    for (int k = 0; k < 128; k++) begin
      for (int position = 0; position < 8; position++) begin
        masks[1024 * (8 * (k % 3) + position) + 8 * k + position] = 1'b1;
      end
    end
    return masks;
  endfunction

  function automatic logic [24 * 1024 - 1:0] weight_masks();
    logic [24 * 1024 - 1:0] masks;
    logic [7:0] weight;
    for (int mask = 0; mask < 24; mask++) begin
      masks[1024 * mask +: 1024] = '0;
    end
    for (int k = 0; k < 128; k++) begin
      for (int position = 0; position < 8; position++) begin
        weight = ALPHA[8 * ((position + 255 - k / 3) % 255) +: 8];
        for (int result_bit = 0; result_bit < 8; result_bit++) begin
          masks[1024 * (8 * (k % 3) + result_bit) + 8 * k + position] = weight[result_bit];
        end
      end
    end
    return masks;
  endfunction

  localparam logic [24 * 1024 - 1:0] PARITY_MASK = parity_masks();
  localparam logic [24 * 1024 - 1:0] WEIGHT_MASK = weight_masks();

  logic [2:0][7:0] group_parity;
  logic [2:0][7:0] group_weight;
  logic [2:0][7:0] first_weight;
  logic [2:0][7:0] second_weight;
  logic [2:0][7:0] part_parity;
  logic [2:0][7:0] part_weight;
  logic [2:0][7:0] pending_parity;
  logic [2:0][7:0] pending_weight;
  logic [1023:0]   held_data;
  logic            pending;
  logic            pair_complete;

  // Sum each group of the captured half
  for (genvar group = 0; group < 3; group++) begin : group_sum
    for (genvar result_bit = 0; result_bit < 8; result_bit++) begin : sum_bit
      assign group_parity[group][result_bit] =
        ^(capture_half.data & PARITY_MASK[1024 * (8 * group + result_bit) +: 1024]);
      assign group_weight[group][result_bit] =
        ^(capture_half.data & WEIGHT_MASK[1024 * (8 * group + result_bit) +: 1024]);
    end

    // Scale by the group leader's power in either half
    assign first_weight[group] =
      multiply(group_weight[group], ALPHA[8 * coefficient(group) +: 8]);
    assign second_weight[group] =
      multiply(group_weight[group], ALPHA[8 * coefficient(128 + group) +: 8]);
  end

  // Route each group to its codeword
  always_comb begin
    part_parity = '0;
    part_weight = '0;
    for (int group = 0; group < 3; group++) begin
      if (capture_half.half) begin
        part_parity[(128 + group) % 3] = group_parity[group];
        part_weight[(128 + group) % 3] = second_weight[group];
      end else begin
        part_parity[group] = group_parity[group];
        part_weight[group] = first_weight[group];
      end
    end
  end

  assign pair_complete = capture_valid && capture_half.half && pending;

  // Hold the first half and its partial syndromes
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      held_data <= capture_half.data;
    end
    if (capture_valid && !capture_half.half) begin
      pending_parity <= part_parity;
      pending_weight <= part_weight;
    end
  end

  // Combine the two halves
  always_ff @(posedge clk) begin
    if (pair_complete) begin
      syndrome0 <= part_parity ^ pending_parity;
      syndrome1 <= part_weight ^ pending_weight;
      flit_width <= capture_half.width;
      flit_log_tag <= log_tag;
    end
  end

  // Release the pair on consecutive cycles
  // The first half leaves with the completed syndromes, and the second half follows from the hold
  // register on the next edge, whatever the link width.
  always_ff @(posedge clk) begin
    pair_data <= held_data;
  end

  // Track the waiting first half and the pair flags
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      if (capture_valid) begin
        pending <= !capture_half.half;
      end
      pair_valid <= pair_complete || (pair_valid && !pair_last);
      pair_last <= pair_valid && !pair_last;
    end
  end

endmodule
