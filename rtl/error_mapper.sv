// Error map counters

module error_mapper
  import fec_pkg::*;
(
  input  logic             clk_log,
  input  logic             rst_log,

  input  logic             head_valid,
  input  logic [2:0]       head_corrected,
  input  logic [2:0][2:0]  head_lane,
  input  logic [2:0][4:0]  head_position,
  input  logic [2:0][1:0]  head_class,
  output logic             head_pop,

  input  logic             sweep_start,
  output logic             sweep_busy,

  input  logic             access_valid,
  input  logic             access_clear,
  input  logic [9:0]       access_address,
  output logic             access_done,
  output logic [63:0]      access_data
);

  localparam logic [1:0] OP_INCREMENT = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  logic [2:0] issued;
  logic [2:0] remaining;
  logic [2:0] select;
  logic [2:0] issue_select;
  logic bundle_open;
  logic update_enable;

  logic [6:0] sweep_address;
  logic sweep_issue;

  logic access_pending;
  logic access_pending_clear;
  logic [9:0] access_pending_address;
  logic access_issue;
  logic access_in_issue;
  logic access_in_modify;
  logic [2:0] access_lane;

  logic [LANES-1:0] next_valid;
  logic [1:0] next_op;
  logic [LANES-1:0][6:0] next_address;

  logic [LANES-1:0] issue_valid;
  logic [1:0] issue_op;
  logic [LANES-1:0][6:0] issue_address;

  logic [LANES-1:0] modify_valid;
  logic [1:0] modify_op;
  logic [LANES-1:0][6:0] modify_address;
  logic [LANES-1:0][63:0] read_data;
  logic [LANES-1:0][63:0] base;
  logic [LANES-1:0][63:0] result;

  logic [LANES-1:0] write_valid;
  logic [LANES-1:0][6:0] write_address;
  logic [LANES-1:0][63:0] write_data;

  logic [LANES-1:0] last_valid;
  logic [LANES-1:0][6:0] last_address;
  logic [LANES-1:0][63:0] last_data;

  // Pick head corrections for this cycle
  assign remaining = head_valid ? head_corrected & ~issued : 3'b000;
  assign select[0] = remaining[0];
  assign select[1] = remaining[1] && !(remaining[0] && head_lane[0] == head_lane[1]);
  assign select[2] = remaining[2] && !(remaining[0] && head_lane[0] == head_lane[2])
                     && !(remaining[1] && head_lane[1] == head_lane[2]);

  // Keep bundles whole against sweeps and accesses
  // A bundle that has started issuing finishes before a sweep or an access
  // is let in. Every bundle then counts wholly before or wholly after a clear.
  assign bundle_open = |issued;
  assign update_enable = bundle_open || (!sweep_busy && !access_pending);
  assign issue_select = update_enable ? select : 3'b000;
  assign head_pop = head_valid && update_enable && (remaining & ~select) == 3'b000;

  always_ff @(posedge clk_log) begin
    if (rst_log || head_pop) begin
      issued <= 3'b000;
    end else begin
      issued <= issued | issue_select;
    end
  end

  // Run the clear sweep
  // Reset also starts a sweep, which brings every counter to zero.
  assign sweep_issue = sweep_busy && !bundle_open;

  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      sweep_busy <= 1'b1;
      sweep_address <= 7'd0;
    end else if (sweep_issue) begin
      sweep_busy <= sweep_address != 7'd127;
      sweep_address <= sweep_address + 7'd1;
    end else if (sweep_start) begin
      sweep_busy <= 1'b1;
    end
  end

  // Hold an access until the pipeline is free
  assign access_issue = access_pending && !sweep_busy && !bundle_open;

  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      access_pending <= 1'b0;
    end else if (access_valid) begin
      access_pending <= 1'b1;
    end else if (access_issue) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_log) begin
    if (access_valid) begin
      access_pending_clear <= access_clear;
      access_pending_address <= access_address;
    end
  end

  // Pick the operation for every lane
  always_comb begin
    next_op = OP_INCREMENT;
    if (sweep_issue) begin
      next_op = OP_CLEAR;
    end else if (access_issue) begin
      next_op = access_pending_clear ? OP_CLEAR : OP_READ;
    end
  end

  // Route each operation to its lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      next_valid[lane] = 1'b0;
      next_address[lane] = sweep_address;
      if (sweep_issue) begin
        next_valid[lane] = 1'b1;
      end else if (access_issue) begin
        next_valid[lane] = access_pending_address[9:7] == 3'(lane);
        next_address[lane] = access_pending_address[6:0];
      end else begin
        for (int codeword = 0; codeword < 3; codeword++) begin
          if (issue_select[codeword] && head_lane[codeword] == 3'(lane)) begin
            next_valid[lane] = 1'b1;
            next_address[lane] = {head_position[codeword], head_class[codeword]};
          end
        end
      end
    end
  end

  // Load the issue stage
  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      issue_valid <= '0;
      access_in_issue <= 1'b0;
    end else begin
      issue_valid <= next_valid;
      access_in_issue <= access_issue;
    end
  end

  always_ff @(posedge clk_log) begin
    issue_op <= next_op;
    issue_address <= next_address;
    if (access_issue) begin
      access_lane <= access_pending_address[9:7];
    end
  end

  // Load the modify stage
  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      modify_valid <= '0;
      access_in_modify <= 1'b0;
    end else begin
      modify_valid <= issue_valid;
      access_in_modify <= access_in_issue;
    end
  end

  always_ff @(posedge clk_log) begin
    modify_op <= issue_op;
    modify_address <= issue_address;
  end

  // Forward the newest value of the entry
  // The macro returns the old word when it is read in the edge that writes
  // it, so the write just done is forwarded as well as the one pending.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (write_valid[lane] && write_address[lane] == modify_address[lane]) begin
        base[lane] = write_data[lane];
      end else if (last_valid[lane] && last_address[lane] == modify_address[lane]) begin
        base[lane] = last_data[lane];
      end else begin
        base[lane] = read_data[lane];
      end
      result[lane] = modify_op == OP_CLEAR ? 64'd0 : base[lane] + 64'd1;
    end
  end

  // Load the write stage
  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      write_valid <= '0;
      last_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_valid[lane] <= modify_valid[lane] && modify_op != OP_READ;
      end
      last_valid <= write_valid;
    end
  end

  always_ff @(posedge clk_log) begin
    write_address <= modify_address;
    write_data <= result;
    last_address <= write_address;
    last_data <= write_data;
  end

  // Return the access result
  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_in_modify;
    end
  end

  always_ff @(posedge clk_log) begin
    if (access_in_modify) begin
      access_data <= base[access_lane];
    end
  end

  // Connect the map macros
  for (genvar lane = 0; lane < LANES; lane++) begin : map_lane
    map_ram u_map (
      .clk           (clk_log),
      .read_enable   (issue_valid[lane] && issue_op != OP_CLEAR),
      .read_address  (issue_address[lane]),
      .read_data     (read_data[lane]),
      .write_enable  (write_valid[lane]),
      .write_address (write_address[lane]),
      .write_data    (write_data[lane])
    );
  end

endmodule
