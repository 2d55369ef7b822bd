// Capture stream port

module capture_port
  import fec_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          test_enable,
  input  logic          out_valid,
  input  logic          out_last,
  input  logic [1023:0] out_data,
  input  fec_verdict_t  out_verdict,
  input  logic [31:0]   sequence_number,
  input  logic          cap_tready,
  output logic [1023:0] cap_tdata,
  output logic [63:0]   cap_tuser,
  output logic          cap_tvalid,
  output logic          cap_tlast,
  output logic [31:0]   cap_drop
);

  logic          first_arrives;
  logic          last_arrives;
  logic [63:0]   verdict_user;
  logic          port_free;
  logic          buffer_empty;
  logic          buffer_room;
  logic          direct;
  logic          take_first;
  logic          take_last;
  logic          flit_open;
  logic          first_valid;
  logic          last_valid;
  logic [1023:0] first_data;
  logic [1023:0] last_data;
  logic [63:0]   last_user;
  logic          first_clk;
  logic          last_clk;
  logic [1023:0] next_data;
  logic [63:0]   next_user;
  logic          next_last;
  logic          next_valid;

  // Decode the arriving beat
  assign first_arrives = out_valid && !out_last;
  assign last_arrives = out_valid && out_last;

  // Build the verdict word of the last beat
  assign verdict_user = {
    sequence_number,
    15'd0,
    out_verdict.log_tag,
    out_verdict.width,
    out_verdict.uncorrectable,
    out_verdict.corrected,
    out_verdict.crc_ok
  };

  // Accept a flit only if the buffer is empty at this edge
  // A single buffered beat that moves to the port at this edge leaves room, because the buffer
  // then has both slots free for the new flit.
  assign port_free = !cap_tvalid || cap_tready;
  assign buffer_empty = !first_valid && !last_valid;
  assign buffer_room = buffer_empty || (port_free && !(first_valid && last_valid));
  assign direct = buffer_empty && port_free;
  assign take_first = first_arrives && buffer_room;
  assign take_last = last_arrives && flit_open;

  // Track the flit in progress
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_open <= 1'b0;
    end else if (first_arrives) begin
      flit_open <= buffer_room;
    end else if (last_arrives) begin
      flit_open <= 1'b0;
    end
  end

  // Count dropped flits
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_drop <= 32'd0;
    end else if (first_arrives && !buffer_room) begin
      cap_drop <= cap_drop + 32'd1;
    end
  end

  // Gate the buffer slots
  clock_gate u_first_gate (
    .clk        (clk),
    .enable     (take_first),
    .test_enable(test_enable),
    .gated_clk  (first_clk)
  );

  clock_gate u_last_gate (
    .clk        (clk),
    .enable     (take_last),
    .test_enable(test_enable),
    .gated_clk  (last_clk)
  );

  // Load the buffer slots
  always_ff @(posedge first_clk) begin
    first_data <= out_data;
  end

  always_ff @(posedge last_clk) begin
    last_data <= out_data;
    last_user <= verdict_user;
  end

  // Mark buffered beats
  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      first_valid <= (first_valid && !port_free) || (take_first && !direct);
      last_valid <= (last_valid && !(port_free && !first_valid)) || (take_last && !direct);
    end
  end

  // Choose the next beat, buffer first
  always_comb begin
    if (first_valid) begin
      next_data = first_data;
      next_user = 64'd0;
      next_last = 1'b0;
    end else if (last_valid) begin
      next_data = last_data;
      next_user = last_user;
      next_last = 1'b1;
    end else begin
      next_data = out_data;
      next_user = out_last ? verdict_user : 64'd0;
      next_last = out_last;
    end
  end

  assign next_valid = !buffer_empty || take_first || take_last;

  // Load the port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_tvalid <= 1'b0;
      cap_tlast <= 1'b0;
    end else if (port_free) begin
      cap_tvalid <= next_valid;
      cap_tlast <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      cap_tdata <= next_data;
      cap_tuser <= next_user;
    end
  end

endmodule
