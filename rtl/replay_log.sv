// Replay log of raw flits

module replay_log
  import fec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         capture_valid,
  input  half_flit_t   capture_half,
  input  logic [1023:0] pair_data,
  output logic [7:0]   log_tag,
  input  logic         freeze,
  input  logic         auto_freeze,
  input  logic         release_freeze,
  input  logic         out_valid,
  input  logic         out_last,
  input  fec_verdict_t out_verdict,
  input  logic         read_enable,
  input  logic [6:0]   read_index,
  input  logic         read_half,
  input  logic [4:0]   read_word,
  output logic [31:0]  read_data,
  output log_status_t  log_status
);

  // A second half arrives 1, 2 or 4 cycles after its first half, so a first half that waits
  // longer belongs to a flit that was cut upstream and is given up.
  localparam logic [2:0] PENDING_LIMIT = 3'd7;

  logic              first_arrives;
  logic              last_arrives;
  logic              pending;
  logic [2:0]        pending_age;
  logic              pending_expired;
  logic              at_boundary;
  logic              freeze_request;
  logic              frozen;
  logic              frozen_next;
  logic              accept_first;
  logic              write_first;
  logic              write_second;
  logic              write_any;
  logic [6:0]        write_index;
  logic [7:0]        held;
  logic              auto_hold;
  logic [6:0]        trigger_index;
  logic              errored;
  logic              trigger;
  logic              read_active;
  logic              ram_enable;
  logic              ram_write;
  logic [7:0]        ram_address;
  logic [127:0]      ram_read_data [8];
  logic [127:0]      macro_data;

  // Decode the captured half
  assign first_arrives = capture_valid && !capture_half.half;
  assign last_arrives = capture_valid && capture_half.half;

  // Change the freeze state only between flits
  assign pending_expired = pending && (pending_age == PENDING_LIMIT);
  assign at_boundary = !pending || pending_expired || first_arrives;
  assign freeze_request = freeze || auto_hold;
  assign frozen_next = at_boundary ? freeze_request : frozen;

  always_ff @(posedge clk) begin
    if (rst) begin
      frozen <= 1'b0;
    end else begin
      frozen <= frozen_next;
    end
  end

  // Write both halves of a flit or neither
  // A first half waits in the hold register and goes to the macros only when its second half
  // arrives, so a first half that is given up or replaced writes nothing. The second half follows
  // in the next cycle, in which the next flit's first half can already arrive at x8.
  assign accept_first = first_arrives && !frozen_next;
  assign write_first = last_arrives && pending && !pending_expired;
  assign write_any = write_first || write_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (first_arrives) begin
      pending <= accept_first;
    end else if (last_arrives || pending_expired) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_second <= 1'b0;
    end else begin
      write_second <= write_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || first_arrives) begin
      pending_age <= 3'd0;
    end else if (pending) begin
      pending_age <= pending_age + 3'd1;
    end
  end

  // Advance the index on each complete flit
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 7'd0;
      held <= 8'd0;
    end else if (write_first) begin
      write_index <= write_index + 7'd1;
      if (!held[7]) begin
        held <= held + 8'd1;
      end
    end
  end

  // Tag the flit for the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      log_tag <= 8'd0;
    end else if (first_arrives) begin
      log_tag <= accept_first ? {1'b1, write_index} : 8'd0;
    end else if (pending_expired) begin
      log_tag <= 8'd0;
    end
  end

  // Freeze on a logged flit with an uncorrectable codeword or a CRC failure
  assign errored = (out_verdict.uncorrectable != 3'd0) || !out_verdict.crc_ok;
  assign trigger = out_valid && out_last && out_verdict.log_tag[7] && errored && auto_freeze
                   && !auto_hold && !release_freeze;

  always_ff @(posedge clk) begin
    if (rst || release_freeze) begin
      auto_hold <= 1'b0;
    end else if (trigger) begin
      auto_hold <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trigger_index <= 7'd0;
    end else if (trigger) begin
      trigger_index <= out_verdict.log_tag[6:0];
    end
  end

  // Register the macro inputs
  // Writes take the port first. Reads are served only while frozen, when no write is due.
  assign read_active = read_enable && frozen;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= write_any || read_active;
      ram_write <= write_any;
    end
  end

  // The second half takes the odd address beside its first half, because write_index has
  // already moved on when it is written.
  always_ff @(posedge clk) begin
    if (write_first) begin
      ram_address <= {write_index, 1'b0};
    end else if (write_second) begin
      ram_address <= {ram_address[7:1], 1'b1};
    end else begin
      ram_address <= {read_index, read_half};
    end
  end

  // Place one 128-bit slice of the half in each macro
  // The write data comes from the syndrome unit's pair register, which holds each half from the
  // cycle after it arrives, in step with the address and enables registered here. A register of
  // its own would be a copy that synthesis merges.
  for (genvar m = 0; m < 8; m++) begin : g_macro
    replay_ram u_ram (
      .clk         (clk),
      .chip_enable (ram_enable),
      .write_enable(ram_write),
      .address     (ram_address),
      .write_data  (pair_data[128*m +: 128]),
      .read_data   (ram_read_data[m])
    );
  end

  // Select the addressed word
  assign macro_data = ram_read_data[read_word[4:2]];

  always_ff @(posedge clk) begin
    read_data <= macro_data[32*read_word[1:0] +: 32];
  end

  // Report the log state
  assign log_status.frozen = frozen;
  assign log_status.write_index = write_index;
  assign log_status.trigger_index = trigger_index;
  assign log_status.trigger_valid = auto_hold;
  assign log_status.held = held;

endmodule
