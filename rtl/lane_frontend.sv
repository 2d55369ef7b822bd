// Lane front-end

module lane_frontend
  import fec_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [63:0] rx_data,
  input  logic       rx_valid,
  input  logic       precode_enable,
  input  logic       relock,
  input  logic       link_aligned,
  input  logic       lane_excluded,
  input  logic       link_stopped,
  output logic       slip,
  output logic       locked,
  output logic       hunting,
  output logic       receiving,
  output lane_word_t word,
  output logic       word_write
);

  localparam int SEARCH_LIMIT = 2048;

  // Keystream of the first data word after an ordered set
  // The scrambler is a Galois register D0 to D22 loaded with seed bit j in Dj. Each step gives D22
  // as the key bit, feeds it into D0 and XORs it into the inputs of D2, D5, D8, D16 and D21.
  function automatic logic [63:0] seed_keystream(input logic [22:0] seed);
    localparam logic [22:0] FEEDBACK = 23'h210124;
    logic [22:0] state;
    logic [63:0] keystream;
    state = seed;
    for (int i = 0; i < 64; i++) begin
      keystream[i] = state[22];
      state = {state[21:0], state[22]} ^ (state[22] ? FEEDBACK : 23'd0);
    end
    return keystream;
  endfunction

  // Taps of one next keystream bit in the current keystream
  function automatic logic [63:0] advance_taps(input int bit_index);
    logic [63:0] taps [128];
    for (int i = 0; i < 64; i++) begin
      taps[i] = 64'd1 << i;
    end
    for (int i = 64; i < 128; i++) begin
      taps[i] = taps[i - 2] ^ taps[i - 7] ^ taps[i - 15] ^ taps[i - 18]
              ^ taps[i - 21] ^ taps[i - 23];
    end
    return taps[64 + bit_index];
  endfunction

  localparam logic [63:0] SEED_KEYSTREAM = seed_keystream(SCRAMBLE_SEEDS[23*LANE +: 23]);

  logic [63:0] input_data;
  logic        input_valid;
  logic        precode;
  logic [1:0]  last_symbol;
  logic [63:0] keystream;
  logic [63:0] keystream_advanced;
  logic [63:0] previous_symbol;
  logic [31:0][1:0] level;
  logic [63:0] decoded;
  logic        is_sos0;
  logic        is_sos1;
  logic        sos0_seen;
  logic        lock_found;
  logic        ordered_set;
  logic        locked_data;
  logic        confirmed;
  logic        mark_next;
  logic [3:0]  index_next;
  logic [10:0] search_count;
  logic        searching;

  // Input register
  always_ff @(posedge clk) begin
    input_data <= rx_data;
    if (rst) begin
      input_valid <= 1'b0;
      precode <= 1'b0;
    end else begin
      input_valid <= rx_valid;
      precode <= precode_enable;
    end
  end

  // Remove precoding and Gray decode
  assign previous_symbol = {input_data[61:0], last_symbol};

  for (genvar k = 0; k < 32; k++) begin : g_symbol
    assign level[k] = precode ? input_data[2 * k +: 2] + previous_symbol[2 * k +: 2]
                              : input_data[2 * k +: 2];
    assign decoded[2 * k] = level[k][1] ^ level[k][0];
    assign decoded[2 * k + 1] = level[k][1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_symbol <= 2'd0;
    end else if (input_valid) begin
      last_symbol <= input_data[63:62];
    end
  end

  // Classify the word
  assign is_sos0 = decoded == SOS0;
  assign is_sos1 = decoded == SOS1;
  assign lock_found = input_valid && sos0_seen && is_sos1;
  assign ordered_set = input_valid && (is_sos0 || lock_found);
  assign locked_data = input_valid && locked && !sos0_seen && !is_sos0 && !relock;
  assign searching = input_valid && !locked && !is_sos0;

  // Track lock
  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      sos0_seen <= 1'b0;
    end else begin
      sos0_seen <= input_valid && is_sos0;
      if (relock || !input_valid) begin
        locked <= 1'b0;
      end else if (lock_found) begin
        locked <= 1'b1;
      end else if (sos0_seen) begin
        locked <= 1'b0;
      end
    end
  end

  // Confirm the lock at the next ordered set
  // A lane that the aligned link leaves out loses the confirmation, because it may come back in
  // a widening. A stop of phy_rx_valid keeps it, and a stop of every lane gives it to every
  // lane, so lanes that return together after every lane stopped are released at once.
  always_ff @(posedge clk) begin
    if (rst || relock || lane_excluded) begin
      confirmed <= 1'b0;
    end else if (link_aligned || link_stopped || (lock_found && locked)) begin
      confirmed <= 1'b1;
    end else if (input_valid && sos0_seen && !lock_found) begin
      confirmed <= 1'b0;
    end
  end

  // Hold the first alignment while the lane has no confirmed lock
  assign hunting = input_valid && !(locked && confirmed);
  assign receiving = input_valid;

  // Request a slip after a long search
  always_ff @(posedge clk) begin
    if (rst) begin
      search_count <= '0;
      slip <= 1'b0;
    end else begin
      slip <= searching && search_count == 11'(SEARCH_LIMIT - 1);
      if (searching) begin
        search_count <= search_count + 11'd1;
      end else begin
        search_count <= '0;
      end
    end
  end

  // Advance the keystream by one word
  for (genvar i = 0; i < 64; i++) begin : g_advance
    localparam logic [63:0] TAPS = advance_taps(i);
    assign keystream_advanced[i] = ^(keystream & TAPS);
  end

  always_ff @(posedge clk) begin
    if (lock_found) begin
      keystream <= SEED_KEYSTREAM;
    end else if (locked_data) begin
      keystream <= keystream_advanced;
    end
  end

  // Count words since the ordered set
  always_ff @(posedge clk) begin
    if (rst) begin
      mark_next <= 1'b0;
      index_next <= '0;
    end else if (lock_found) begin
      mark_next <= 1'b1;
      index_next <= '0;
    end else if (locked_data) begin
      mark_next <= 1'b0;
      index_next <= index_next + 4'd1;
    end
  end

  // Decode register
  // Every cycle writes one word, so an idle or unlocked lane keeps its FIFO moving with words
  // whose valid bit is low. Only the two ordered-set words are left out.
  always_ff @(posedge clk) begin
    word.data <= decoded ^ keystream;
    word.valid <= locked_data;
    word.mark <= locked_data && mark_next;
    word.index <= index_next;
    if (rst) begin
      word_write <= 1'b0;
    end else begin
      word_write <= !ordered_set;
    end
  end

endmodule
