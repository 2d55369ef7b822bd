// Trigger record queue

module record_queue
  import fec_pkg::*;
(
  input  logic             clk_log,
  input  logic             rst_log,

  input  logic             new_bundle,
  input  event_bundle_t    captured_bundle,

  output logic             trg_rec_valid,
  output logic [63:0]      trg_rec_data,

  output logic [31:0]      record_drop
);

  localparam int DEPTH = 64;

  logic [63:0] summary;
  logic [63:0] position;
  logic push;
  logic drop;

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] count;
  logic summary_read;
  logic position_read;
  logic position_return;
  logic [63:0] summary_data;
  logic [63:0] position_data;

  // Format the record pair
  always_comb begin
    summary = '0;
    summary[31:0] = captured_bundle.sequence_number;
    summary[32] = captured_bundle.crc_ok;
    summary[33] = captured_bundle.correction[0].corrected;
    summary[34] = captured_bundle.correction[1].corrected;
    summary[35] = captured_bundle.correction[2].corrected;
    summary[38:36] = captured_bundle.uncorrectable;
    summary[40:39] = captured_bundle.width;
    summary[47:41] = captured_bundle.log_index;
    summary[48] = captured_bundle.logged;
    summary[63:62] = 2'b01;
  end

  for (genvar codeword = 0; codeword < 3; codeword++) begin : g_position
    correction_t correction;

    assign correction = captured_bundle.correction[codeword];
    assign position[20 * codeword +: 20] = correction.corrected
      ? {1'b1, 1'b0, correction.error_class, correction.magnitude, correction.byte_index}
      : 20'd0;
  end

  assign position[63:60] = 4'b1000;

  // Write whole pairs or drop them
  assign push = new_bundle && count != 7'(DEPTH);
  assign drop = new_bundle && count == 7'(DEPTH);

  // Read the summary, then the position record
  // A slot is freed only after its position word has been read. A new pair
  // then never lands in a slot that is still being read.
  assign summary_read = !position_read && count != 7'd0;

  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      position_read <= 1'b0;
    end else begin
      position_read <= summary_read;
    end
  end

  // Move the pointers
  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      count <= 7'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (position_read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      count <= count + 7'(push) - 7'(position_read);
    end
  end

  // Connect the record macros
  record_ram u_summary (
    .clk           (clk_log),
    .read_enable   (summary_read),
    .read_address  (read_pointer),
    .read_data     (summary_data),
    .write_enable  (push),
    .write_address (write_pointer),
    .write_data    (summary)
  );

  record_ram u_position (
    .clk           (clk_log),
    .read_enable   (position_read),
    .read_address  (read_pointer),
    .read_data     (position_data),
    .write_enable  (push),
    .write_address (write_pointer),
    .write_data    (position)
  );

  // Drive the trigger port from flops
  // The summary word is returned in the cycle in which the position word is read, so
  // position_read marks it.
  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      position_return <= 1'b0;
      trg_rec_valid <= 1'b0;
      trg_rec_data <= 64'd0;
    end else begin
      position_return <= position_read;
      trg_rec_valid <= position_read || position_return;
      if (position_read) begin
        trg_rec_data <= summary_data;
      end else if (position_return) begin
        trg_rec_data <= position_data;
      end
    end
  end

  // Count dropped pairs
  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      record_drop <= 32'd0;
    end else if (drop) begin
      record_drop <= record_drop + 32'd1;
    end
  end

endmodule
