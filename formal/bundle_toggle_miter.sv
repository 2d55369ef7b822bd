// Event bundle path against its toggle-reset mutant

module bundle_toggle_miter
  import fec_pkg::*;
#(
  parameter bit HELPERS = 1'b1
) (
  input  logic          clk_flit,
  input  logic          clk_log,
  input  logic          rst_flit,
  input  logic          rst_log,
  input  logic          out_valid,
  input  logic          out_last,
  input  fec_verdict_t  out_verdict,
  input  logic          head_pop
);

  // Outputs of the reference and the mutant copy
  logic [1:0][31:0] sequence_number;
  logic [1:0][31:0] clean_count;
  logic [1:0][31:0] corrected_cw;
  logic [1:0][31:0] uncorrectable_cw;
  logic [1:0][31:0] crc_fail;
  event_bundle_t [1:0] bundle;
  logic [1:0] bundle_toggle;
  logic [1:0] new_bundle;
  event_bundle_t [1:0] captured_bundle;
  logic [1:0] head_valid;
  logic [1:0][2:0] head_corrected;
  logic [1:0][2:0][2:0] head_lane;
  logic [1:0][2:0][4:0] head_position;
  logic [1:0][2:0][1:0] head_class;
  logic [1:0][31:0] bundle_drop;
  logic [1:0] trg_rec_valid;
  logic [1:0][63:0] trg_rec_data;
  logic [1:0][31:0] record_drop;

  logic seen;
  logic copy;
  logic ordered;
  logic registers_equal;

  // Build the reference copy
  event_builder u_reference_builder (
    .clk              (clk_flit),
    .rst              (rst_flit),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_verdict      (out_verdict),
    .sequence_number  (sequence_number[0]),
    .clean_count      (clean_count[0]),
    .corrected_cw     (corrected_cw[0]),
    .uncorrectable_cw (uncorrectable_cw[0]),
    .crc_fail         (crc_fail[0]),
    .bundle           (bundle[0]),
    .bundle_toggle    (bundle_toggle[0])
  );

  burst_queue u_reference_queue (
    .clk_log         (clk_log),
    .rst_log         (rst_log),
    .bundle          (bundle[0]),
    .bundle_toggle   (bundle_toggle[0]),
    .new_bundle      (new_bundle[0]),
    .captured_bundle (captured_bundle[0]),
    .head_valid      (head_valid[0]),
    .head_corrected  (head_corrected[0]),
    .head_lane       (head_lane[0]),
    .head_position   (head_position[0]),
    .head_class      (head_class[0]),
    .head_pop        (head_pop),
    .bundle_drop     (bundle_drop[0])
  );

  record_queue u_reference_records (
    .clk_log         (clk_log),
    .rst_log         (rst_log),
    .new_bundle      (new_bundle[0]),
    .captured_bundle (captured_bundle[0]),
    .trg_rec_valid   (trg_rec_valid[0]),
    .trg_rec_data    (trg_rec_data[0]),
    .record_drop     (record_drop[0])
  );

  // Build the mutant copy
  event_builder_mutant u_mutant_builder (
    .clk              (clk_flit),
    .rst              (rst_flit),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_verdict      (out_verdict),
    .sequence_number  (sequence_number[1]),
    .clean_count      (clean_count[1]),
    .corrected_cw     (corrected_cw[1]),
    .uncorrectable_cw (uncorrectable_cw[1]),
    .crc_fail         (crc_fail[1]),
    .bundle           (bundle[1]),
    .bundle_toggle    (bundle_toggle[1])
  );

  burst_queue u_mutant_queue (
    .clk_log         (clk_log),
    .rst_log         (rst_log),
    .bundle          (bundle[1]),
    .bundle_toggle   (bundle_toggle[1]),
    .new_bundle      (new_bundle[1]),
    .captured_bundle (captured_bundle[1]),
    .head_valid      (head_valid[1]),
    .head_corrected  (head_corrected[1]),
    .head_lane       (head_lane[1]),
    .head_position   (head_position[1]),
    .head_class      (head_class[1]),
    .head_pop        (head_pop),
    .bundle_drop     (bundle_drop[1])
  );

  record_queue u_mutant_records (
    .clk_log         (clk_log),
    .rst_log         (rst_log),
    .new_bundle      (new_bundle[1]),
    .captured_bundle (captured_bundle[1]),
    .trg_rec_valid   (trg_rec_valid[1]),
    .trg_rec_data    (trg_rec_data[1]),
    .record_drop     (record_drop[1])
  );

  // Take the reset order that the clock_reset proof shows
  // Clocks, resets and data are otherwise free, and every register starts at zero.
  first_reset u_first_reset (.*);

  always_comb begin
    assume (ordered);
  end

  // Give both copies the same memory read data
  // The memory pins are checked below while they are in use, so equal memories
  // would return equal data.
  always_comb begin
    assume (u_reference_records.summary_data == u_mutant_records.summary_data);
    assume (u_reference_records.position_data == u_mutant_records.position_data);
  end

  // Compare the registers that the mutation leaves alone
  always_comb begin
    registers_equal = sequence_number[0] == sequence_number[1]
                      && clean_count[0] == clean_count[1]
                      && corrected_cw[0] == corrected_cw[1]
                      && uncorrectable_cw[0] == uncorrectable_cw[1]
                      && crc_fail[0] == crc_fail[1]
                      && bundle[0] == bundle[1]
                      && new_bundle[0] == new_bundle[1]
                      && u_reference_queue.write_pointer == u_mutant_queue.write_pointer
                      && u_reference_queue.read_pointer == u_mutant_queue.read_pointer
                      && u_reference_queue.count == u_mutant_queue.count
                      && bundle_drop[0] == bundle_drop[1]
                      && u_reference_records.position_read == u_mutant_records.position_read
                      && u_reference_records.write_pointer == u_mutant_records.write_pointer
                      && u_reference_records.read_pointer == u_mutant_records.read_pointer
                      && u_reference_records.count == u_mutant_records.count
                      && u_reference_records.position_return == u_mutant_records.position_return
                      && trg_rec_valid[0] == trg_rec_valid[1]
                      && trg_rec_data[0] == trg_rec_data[1]
                      && record_drop[0] == record_drop[1];
    for (int entry = 0; entry < 16; entry++) begin
      registers_equal = registers_equal
                        && u_reference_queue.entry_corrected[entry] == u_mutant_queue.entry_corrected[entry]
                        && u_reference_queue.entry_lane[entry] == u_mutant_queue.entry_lane[entry]
                        && u_reference_queue.entry_position[entry] == u_mutant_queue.entry_position[entry]
                        && u_reference_queue.entry_class[entry] == u_mutant_queue.entry_class[entry];
    end
  end

  // Check the outputs of the unit and the record memory pins
  // The captured bundle is an output only where new_bundle marks it.
  always_comb begin
    assert (sequence_number[0] == sequence_number[1]);
    assert (clean_count[0] == clean_count[1]);
    assert (corrected_cw[0] == corrected_cw[1]);
    assert (uncorrectable_cw[0] == uncorrectable_cw[1]);
    assert (crc_fail[0] == crc_fail[1]);
    assert (bundle[0] == bundle[1]);
    assert (new_bundle[0] == new_bundle[1]);
    if (new_bundle[0]) begin
      assert (captured_bundle[0] == captured_bundle[1]);
    end
    assert (head_valid[0] == head_valid[1]);
    assert (head_corrected[0] == head_corrected[1]);
    assert (head_lane[0] == head_lane[1]);
    assert (head_position[0] == head_position[1]);
    assert (head_class[0] == head_class[1]);
    assert (bundle_drop[0] == bundle_drop[1]);
    assert (trg_rec_valid[0] == trg_rec_valid[1]);
    assert (trg_rec_data[0] == trg_rec_data[1]);
    assert (record_drop[0] == record_drop[1]);
    assert (u_reference_records.summary_read == u_mutant_records.summary_read);
    assert (u_reference_records.position_read == u_mutant_records.position_read);
    assert (u_reference_records.push == u_mutant_records.push);
    if (u_reference_records.summary_read || u_reference_records.position_read) begin
      assert (u_reference_records.read_pointer == u_mutant_records.read_pointer);
    end
    if (u_reference_records.push) begin
      assert (u_reference_records.write_pointer == u_mutant_records.write_pointer);
      assert (u_reference_records.summary == u_mutant_records.summary);
      assert (u_reference_records.position == u_mutant_records.position);
    end
  end

  // Check the invariants that carry the induction
  // The copies' toggles differ from the first reset on, because their reset
  // values differ, and each toggle copy follows at the next clk_log edge. rst_log
  // is high until then, so new_bundle never sees the difference.
  always_comb begin
    if (HELPERS) begin
      assert (registers_equal);
      assert ((bundle_toggle[0] ^ bundle_toggle[1]) == seen);
      assert ((u_reference_queue.toggle_copy ^ u_mutant_queue.toggle_copy) == copy);
    end
  end

endmodule
