// Flit counters and event bundles

module event_builder
  import fec_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          out_valid,
  input  logic          out_last,
  input  fec_verdict_t  out_verdict,
  output logic [31:0]   sequence_number,
  output logic [31:0]   clean_count,
  output logic [31:0]   corrected_cw,
  output logic [31:0]   uncorrectable_cw,
  output logic [31:0]   crc_fail,
  output event_bundle_t bundle,
  output logic          bundle_toggle
);

  logic          verdict_valid;
  logic          clean;
  logic [1:0]    corrected_sum;
  logic [1:0]    uncorrectable_sum;
  correction_t [2:0] correction;

  // Classify the flit
  assign verdict_valid = out_valid && out_last;
  assign clean = out_verdict.crc_ok && (out_verdict.corrected == 3'd0)
                 && (out_verdict.uncorrectable == 3'd0);

  assign corrected_sum = {1'b0, out_verdict.corrected[0]}
                         + {1'b0, out_verdict.corrected[1]}
                         + {1'b0, out_verdict.corrected[2]};
  assign uncorrectable_sum = {1'b0, out_verdict.uncorrectable[0]}
                             + {1'b0, out_verdict.uncorrectable[1]}
                             + {1'b0, out_verdict.uncorrectable[2]};

  // Count flits and codewords
  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_number <= 32'd0;
      clean_count <= 32'd0;
      corrected_cw <= 32'd0;
      uncorrectable_cw <= 32'd0;
      crc_fail <= 32'd0;
    end else if (verdict_valid) begin
      sequence_number <= sequence_number + 32'd1;
      clean_count <= clean_count + {31'd0, clean};
      corrected_cw <= corrected_cw + {30'd0, corrected_sum};
      uncorrectable_cw <= uncorrectable_cw + {30'd0, uncorrectable_sum};
      crc_fail <= crc_fail + {31'd0, !out_verdict.crc_ok};
    end
  end

  // Place a correction on its lane, position and class
  function automatic correction_t place(input logic corrected, input logic [7:0] index,
                                        input logic [7:0] magnitude, input logic crc_ok,
                                        input logic [1:0] width);
    correction_t result;
    logic single_bit;
    logic symbol_pair;

    single_bit = (magnitude != 8'd0) && ((magnitude & (magnitude - 8'd1)) == 8'd0);
    symbol_pair = (magnitude == 8'h03) || (magnitude == 8'h0C)
                  || (magnitude == 8'h30) || (magnitude == 8'hC0);

    result = '0;
    if (corrected) begin
      result.corrected = 1'b1;
      result.byte_index = index;
      result.magnitude = magnitude;

      if (!crc_ok) begin
        result.error_class = 2'd3;
      end else if (single_bit) begin
        result.error_class = 2'd0;
      end else if (symbol_pair) begin
        result.error_class = 2'd1;
      end else begin
        result.error_class = 2'd2;
      end

      case (width)
        WIDTH_X2: begin
          result.lane_high = 2'b00;
          result.position = index[5:1];
        end
        WIDTH_X4: begin
          result.lane_high = {1'b0, index[1]};
          result.position = index[6:2];
        end
        default: begin
          result.lane_high = index[2:1];
          result.position = index[7:3];
        end
      endcase
    end
    return result;
  endfunction

  for (genvar c = 0; c < 3; c++) begin : g_correction
    assign correction[c] = place(out_verdict.corrected[c], out_verdict.byte_index[c],
                                 out_verdict.magnitude[c], out_verdict.crc_ok, out_verdict.width);
  end

  // Launch a bundle for every errored flit
  always_ff @(posedge clk) begin
    if (rst) begin
      bundle_toggle <= 1'b0;
    end else if (verdict_valid && !clean) begin
      bundle_toggle <= !bundle_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_valid && !clean) begin
      bundle.sequence_number <= sequence_number;
      bundle.crc_ok <= out_verdict.crc_ok;
      bundle.uncorrectable <= out_verdict.uncorrectable;
      bundle.width <= out_verdict.width;
      bundle.log_index <= out_verdict.log_tag[6:0];
      bundle.logged <= out_verdict.log_tag[7];
      bundle.correction <= correction;
    end
  end

endmodule
