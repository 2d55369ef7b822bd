// Error mapper counting proof

module mapper_proof #(
  parameter bit START_IDLE = 1'b0
) (
  input  logic             clk_log,

  input  logic             head_valid,
  input  logic [2:0]       head_corrected,
  input  logic [2:0][2:0]  head_lane,
  input  logic [2:0][4:0]  head_position,
  input  logic [2:0][1:0]  head_class,

  input  logic             sweep_start,

  input  logic             access_valid,
  input  logic             access_clear,
  input  logic [9:0]       access_address,

  input  logic [2:0]       entry_lane,
  input  logic [6:0]       entry_address
);

  localparam logic [1:0] OP_INCREMENT = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  logic initialized = 1'b0;
  logic rst_log;
  logic head_pop;
  logic sweep_busy;
  logic access_done;
  logic [63:0] access_data;

  logic [9:0] entry_held;
  logic [63:0] reference;
  logic [63:0] snapshot;
  logic read_tracked;
  logic outstanding;

  logic held;
  logic [2:0] held_corrected;
  logic [2:0][2:0] held_lane;
  logic [2:0][4:0] held_position;
  logic [2:0][1:0] held_class;

  logic [2:0] head_match;
  logic [63:0] bundle_count;
  logic [63:0] issued_count;
  logic [63:0] stored;
  logic [63:0] after_write;
  logic [63:0] after_modify;
  logic [63:0] after_issue;

  error_mapper u_mapper (.*);

  // Reset in the first cycle only, or start idle
  // The idle start has any stored counts, which the reset sweep and enough
  // updates reach, so the cover run need not first pass the 128-cycle sweep.
  assign rst_log = !initialized && !START_IDLE;

  always_ff @(posedge clk_log) begin
    initialized <= 1'b1;
  end

  always_comb begin
    if (!initialized && START_IDLE) begin
      assume (u_mapper.issue_valid == '0);
      assume (u_mapper.modify_valid == '0);
      assume (u_mapper.write_valid == '0);
      assume (u_mapper.last_valid == '0);
      assume (u_mapper.issued == 3'b000);
      assume (!u_mapper.sweep_busy);
      assume (!u_mapper.access_pending);
      assume (!u_mapper.access_in_issue);
      assume (!u_mapper.access_in_modify);
      assume (!access_done);
      assume (!held);
      assume (!outstanding);
      assume (!read_tracked);
      assume (reference == stored);
    end
  end

  // Choose one entry for the whole trace
  // The entry is an input held by assumption because read_slang drops the
  // anyconst attribute, which would leave it changing every cycle.
  always_ff @(posedge clk_log) begin
    entry_held <= {entry_lane, entry_address};
  end

  always_comb begin
    if (initialized) begin
      assume ({entry_lane, entry_address} == entry_held);
    end
  end

  // Hold the head until it is popped
  always_ff @(posedge clk_log) begin
    held <= !rst_log && head_valid && !head_pop;
    held_corrected <= head_corrected;
    held_lane <= head_lane;
    held_position <= head_position;
    held_class <= head_class;
  end

  always_comb begin
    if (held) begin
      assume (head_valid);
      assume (head_corrected == held_corrected);
      assume (head_lane == held_lane);
      assume (head_position == held_position);
      assume (head_class == held_class);
    end
  end

  // Issue accesses one at a time, never during a sweep
  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      outstanding <= 1'b0;
    end else if (access_valid) begin
      outstanding <= 1'b1;
    end else if (access_done) begin
      outstanding <= 1'b0;
    end
  end

  always_comb begin
    if (rst_log || outstanding || sweep_busy) begin
      assume (!access_valid);
    end
    if (rst_log || outstanding || access_valid) begin
      assume (!sweep_start);
    end
  end

  // Count head corrections that land on the entry
  always_comb begin
    bundle_count = 64'd0;
    issued_count = 64'd0;
    for (int codeword = 0; codeword < 3; codeword++) begin
      head_match[codeword] = head_corrected[codeword] && head_lane[codeword] == entry_lane
                             && {head_position[codeword], head_class[codeword]} == entry_address;
      bundle_count = bundle_count + 64'(head_match[codeword]);
      issued_count = issued_count + 64'(head_match[codeword] && u_mapper.issued[codeword]);
    end
  end

  // Follow the entry through the pipeline, oldest first
  always_comb begin
    case (entry_lane)
      3'd0: stored = u_mapper.map_lane[0].u_map.memory[entry_address];
      3'd1: stored = u_mapper.map_lane[1].u_map.memory[entry_address];
      3'd2: stored = u_mapper.map_lane[2].u_map.memory[entry_address];
      3'd3: stored = u_mapper.map_lane[3].u_map.memory[entry_address];
      3'd4: stored = u_mapper.map_lane[4].u_map.memory[entry_address];
      3'd5: stored = u_mapper.map_lane[5].u_map.memory[entry_address];
      3'd6: stored = u_mapper.map_lane[6].u_map.memory[entry_address];
      default: stored = u_mapper.map_lane[7].u_map.memory[entry_address];
    endcase

    after_write = stored;
    if (u_mapper.write_valid[entry_lane] && u_mapper.write_address[entry_lane] == entry_address) begin
      after_write = u_mapper.write_data[entry_lane];
    end

    after_modify = after_write;
    if (u_mapper.modify_valid[entry_lane] && u_mapper.modify_address[entry_lane] == entry_address) begin
      case (u_mapper.modify_op)
        OP_INCREMENT: after_modify = after_write + 64'd1;
        OP_CLEAR: after_modify = 64'd0;
        default: after_modify = after_write;
      endcase
    end

    after_issue = after_modify;
    if (u_mapper.issue_valid[entry_lane] && u_mapper.issue_address[entry_lane] == entry_address) begin
      case (u_mapper.issue_op)
        OP_INCREMENT: after_issue = after_modify + 64'd1;
        OP_CLEAR: after_issue = 64'd0;
        default: after_issue = after_modify;
      endcase
    end
  end

  // Update the reference counter
  // A whole bundle counts at its pop, and a clear counts where the mapper
  // issues it, so the order of requests that meet is the mapper's own choice.
  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      reference <= after_write;
    end else if (u_mapper.sweep_issue && u_mapper.sweep_address == entry_address) begin
      reference <= 64'd0;
    end else if (u_mapper.access_issue && u_mapper.access_pending_clear
                 && u_mapper.access_pending_address == {entry_lane, entry_address}) begin
      reference <= 64'd0;
    end else if (head_pop) begin
      reference <= reference + bundle_count;
    end
  end

  // Track a read of the entry to its answer
  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      read_tracked <= 1'b0;
    end else if (u_mapper.access_issue) begin
      read_tracked <= !u_mapper.access_pending_clear
                      && u_mapper.access_pending_address == {entry_lane, entry_address};
      snapshot <= reference;
    end else if (access_done) begin
      read_tracked <= 1'b0;
    end
  end

  // Check the entry and the answers
  always_comb begin
    if (initialized) begin
      assert (after_issue == reference + issued_count);
      if (access_done && read_tracked) begin
        assert (access_data == snapshot);
      end
    end
  end

  // Check the supporting invariants
  always_comb begin
    if (initialized) begin
      if (u_mapper.issued != 3'b000) begin
        assert (held);
        assert ((u_mapper.issued & ~head_corrected) == 3'b000);
      end
      if (u_mapper.issue_valid[entry_lane]) begin
        assert (u_mapper.issue_op != 2'd3);
      end
      if (u_mapper.modify_valid[entry_lane]) begin
        assert (u_mapper.modify_op != 2'd3);
      end
      if (u_mapper.last_valid[entry_lane] && u_mapper.last_address[entry_lane] == entry_address) begin
        assert (u_mapper.last_data[entry_lane] == stored);
      end else if (u_mapper.modify_valid[entry_lane] && u_mapper.modify_op != OP_CLEAR
                   && u_mapper.modify_address[entry_lane] == entry_address) begin
        assert (u_mapper.read_data[entry_lane] == stored);
      end
      assert (outstanding == (u_mapper.access_pending || u_mapper.access_in_issue
                              || u_mapper.access_in_modify || access_done));
      assert (!(u_mapper.access_pending && u_mapper.sweep_busy));
      assert (32'(u_mapper.access_pending) + 32'(u_mapper.access_in_issue)
              + 32'(u_mapper.access_in_modify) + 32'(access_done) <= 32'd1);
      if (read_tracked) begin
        assert (u_mapper.access_in_issue || u_mapper.access_in_modify || access_done);
        assert (u_mapper.access_lane == entry_lane);
      end
      if (read_tracked && u_mapper.access_in_issue) begin
        assert (u_mapper.issue_valid[entry_lane]);
        assert (u_mapper.issue_op == OP_READ);
        assert (u_mapper.issue_address[entry_lane] == entry_address);
        assert (snapshot == after_modify);
      end
      if (read_tracked && u_mapper.access_in_modify) begin
        assert (u_mapper.modify_valid[entry_lane]);
        assert (u_mapper.modify_op == OP_READ);
        assert (u_mapper.modify_address[entry_lane] == entry_address);
        assert (snapshot == after_write);
      end
    end
  end

  // Show that the forwarding paths are reached
  always_comb begin
    if (initialized) begin
      cover (u_mapper.modify_valid[entry_lane] && u_mapper.modify_op == OP_INCREMENT
             && u_mapper.modify_address[entry_lane] == entry_address
             && u_mapper.write_valid[entry_lane] && u_mapper.write_address[entry_lane] == entry_address
             && u_mapper.last_valid[entry_lane] && u_mapper.last_address[entry_lane] == entry_address);
      cover (u_mapper.modify_valid[entry_lane] && u_mapper.modify_op == OP_INCREMENT
             && u_mapper.modify_address[entry_lane] == entry_address
             && !(u_mapper.write_valid[entry_lane] && u_mapper.write_address[entry_lane] == entry_address)
             && u_mapper.last_valid[entry_lane] && u_mapper.last_address[entry_lane] == entry_address);
      cover (access_done && read_tracked && !u_mapper.sweep_busy && reference == 64'd3);
    end
  end

endmodule
