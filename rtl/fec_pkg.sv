// fec_analyzer shared types
package fec_pkg;

  localparam int LANES = 8;
  localparam int DESKEW_DEPTH = 4;
  localparam int SCAN_CHAINS = 40;

  // width codes
  localparam logic [1:0] WIDTH_NONE = 2'd0;
  localparam logic [1:0] WIDTH_X2 = 2'd1;
  localparam logic [1:0] WIDTH_X4 = 2'd2;
  localparam logic [1:0] WIDTH_X8 = 2'd3;

  // sync ordered set, after decoding
  localparam logic [63:0] SOS0 = 64'h4B65_D1C3_0F87_2E59;
  localparam logic [63:0] SOS1 = 64'hB49A_2E3C_F078_D1A6;

  // scrambler seeds, lane 0 in the low bits
  localparam logic [LANES*23-1:0] SCRAMBLE_SEEDS = {
    23'h1BB807, 23'h0277CE, 23'h19CFC9, 23'h010F12,
    23'h18C0DB, 23'h1EC760, 23'h0607BB, 23'h1DBFBC
  };

  // lane word from the front-end to its deskew FIFO
  typedef struct packed {
    logic [63:0] data;
    logic valid;
    logic mark;
    logic [3:0] index;
  } lane_word_t;

  // half-flit from the clk_lane launch register to the clk_flit capture bank
  typedef struct packed {
    logic [1023:0] data;
    logic half;
    logic [1:0] width;
  } half_flit_t;

  // verdict of one flit, valid with its second half
  typedef struct packed {
    logic crc_ok;
    logic [2:0] corrected;
    logic [2:0] uncorrectable;
    logic [1:0] width;
    logic [7:0] log_tag;
    logic [2:0][7:0] byte_index;
    logic [2:0][7:0] magnitude;
  } fec_verdict_t;

  // one codeword's correction
  // Bit 0 of the lane is bit 0 of the byte index at every width, so only the upper two bits are
  // kept. A register of its own would be a copy that synthesis merges.
  typedef struct packed {
    logic corrected;
    logic [7:0] byte_index;
    logic [7:0] magnitude;
    logic [1:0] error_class;
    logic [1:0] lane_high;
    logic [4:0] position;
  } correction_t;

  // event bundle of an errored flit, clk_flit to clk_log
  typedef struct packed {
    logic [31:0] sequence_number;
    logic crc_ok;
    logic [2:0] uncorrectable;
    logic [1:0] width;
    logic [6:0] log_index;
    logic logged;
    correction_t [2:0] correction;
  } event_bundle_t;

  // flit-domain counters read by the register bank
  typedef struct packed {
    logic [31:0] flit_count;
    logic [31:0] clean_count;
    logic [31:0] corrected_cw;
    logic [31:0] uncorrectable_cw;
    logic [31:0] crc_fail;
    logic [31:0] cap_drop;
  } flit_counters_t;

  // lane-domain status read by the register bank
  typedef struct packed {
    logic [7:0] locked;
    logic [7:0] admitted;
    logic aligned;
    logic [1:0] width;
    logic [31:0] align_err;
    logic [31:0] width_err;
  } lane_status_t;

  // replay log status read by the register bank
  typedef struct packed {
    logic frozen;
    logic [6:0] write_index;
    logic [6:0] trigger_index;
    logic trigger_valid;
    logic [7:0] held;
  } log_status_t;

  // GF(2^8) arithmetic, field polynomial 0x11D
  function automatic logic [7:0] times_alpha(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] multiply(logic [7:0] value, logic [7:0] factor);
    logic [7:0] product;
    product = 8'h00;
    for (int position = 0; position < 8; position++) begin
      if (factor[position]) begin
        product ^= value;
      end
      value = times_alpha(value);
    end
    return product;
  endfunction

  function automatic logic [8 * 255 - 1:0] alpha_powers();
    logic [8 * 255 - 1:0] table_value;
    logic [7:0] value;
    value = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      table_value[8 * exponent +: 8] = value;
      value = times_alpha(value);
    end
    return table_value;
  endfunction

endpackage
