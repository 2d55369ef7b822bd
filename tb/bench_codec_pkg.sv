// Bench flit and lane coding
`timescale 1ns/1ps
package bench_codec_pkg;

  // code values
  localparam logic [63:0] CRC_GENERATOR = 64'h42F0_E1EB_A9EA_3693;
  localparam logic [63:0] SOS0 = 64'h4B65_D1C3_0F87_2E59;
  localparam logic [63:0] SOS1 = 64'hB49A_2E3C_F078_D1A6;
  localparam logic [22:0] LANE_SEED [8] = '{
    23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB,
    23'h010F12, 23'h19CFC9, 23'h0277CE, 23'h1BB807
  };
  localparam int PAYLOAD_BYTES = 242;

  typedef logic [2047:0] flit_t;

  // verdict of one flit, bits 6:0 as in TUSER
  typedef struct packed {
    logic [2:0][7:0] index;
    logic [2:0][7:0] magnitude;
    logic [2:0] uncorrectable;
    logic [2:0] corrected;
    logic crc_ok;
  } verdict_t;

  typedef enum int {
    ERR_NONE,
    ERR_BIT,
    ERR_PAIR,
    ERR_OTHER,
    ERR_UNCORR_EQUAL,
    ERR_UNCORR_FAR,
    ERR_MISCORRECT,
    ERR_CRC_ONLY,
    ERR_CLASS3,
    ERR_THREE_CW,
    ERR_LANE_TRIPLE,
    ERR_FIXED
  } error_kind_t;

  typedef struct packed {
    error_kind_t kind;
    int byte_index;
    logic [7:0] magnitude;
  } error_spec_t;

  logic [7:0] gf_exp [0:254];
  int gf_log [0:255];
  logic [63:0] crc_table [0:255];
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  // build tables
  function automatic void codec_init();
    logic [8:0] value;
    logic [63:0] remainder;
    value = 9'd1;
    for (int k = 0; k < 255; k++) begin
      gf_exp[k] = value[7:0];
      gf_log[value[7:0]] = k;
      value = {value[7:0], 1'b0};
      if (value[8])
        value = value ^ 9'h11D;
    end
    gf_log[0] = -1;
    for (int b = 0; b < 256; b++) begin
      remainder = {b[7:0], 56'd0};
      for (int k = 0; k < 8; k++)
        remainder = remainder[63] ? ({remainder[62:0], 1'b0} ^ CRC_GENERATOR) : {remainder[62:0], 1'b0};
      crc_table[b] = remainder;
    end
  endfunction

  // random numbers (xorshift64)
  function automatic void rng_seed(int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5DEE_CE66, seed};
    for (int k = 0; k < 8; k++)
      void'(rng32());
  endfunction

  function automatic int unsigned rng32();
    logic [63:0] x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng_state = x;
    return x[47:16];
  endfunction

  function automatic int rng_below(int limit);
    return int'(rng32() % limit);
  endfunction

  // field arithmetic
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    if (a == 0 || b == 0)
      return 8'd0;
    return gf_exp[(gf_log[a] + gf_log[b]) % 255];
  endfunction

  function automatic logic [7:0] gf_div(logic [7:0] a, logic [7:0] b);
    if (a == 0)
      return 8'd0;
    return gf_exp[(gf_log[a] - gf_log[b] + 255) % 255];
  endfunction

  function automatic logic [7:0] alpha_power(int j);
    return gf_exp[j % 255];
  endfunction

  function automatic int codeword_length(int c);
    return (c == 0) ? 86 : 85;
  endfunction

  function automatic int coefficient(int i);
    return codeword_length(i % 3) - 1 - i / 3;
  endfunction

  function automatic int byte_of_coefficient(int c, int j);
    return 3 * (codeword_length(c) - 1 - j) + c;
  endfunction

  function automatic logic [7:0] get_byte(flit_t f, int i);
    return f[8*i +: 8];
  endfunction

  // CRC over the payload
  function automatic logic [63:0] payload_crc(flit_t f);
    logic [63:0] crc;
    crc = 64'd0;
    for (int i = 0; i < PAYLOAD_BYTES; i++)
      crc = {crc[55:0], 8'd0} ^ crc_table[crc[63:56] ^ f[8*i +: 8]];
    return crc;
  endfunction

  function automatic logic [63:0] stored_crc(flit_t f);
    logic [63:0] crc;
    for (int k = 0; k < 8; k++)
      crc[63 - 8*k -: 8] = f[8*(PAYLOAD_BYTES + k) +: 8];
    return crc;
  endfunction

  // add CRC and check bytes
  function automatic flit_t flit_encode(flit_t f);
    logic [63:0] crc;
    logic [7:0] sum0;
    logic [7:0] sum1;
    logic [7:0] check1;
    crc = payload_crc(f);
    for (int k = 0; k < 8; k++)
      f[8*(PAYLOAD_BYTES + k) +: 8] = crc[63 - 8*k -: 8];
    for (int c = 0; c < 3; c++) begin
      sum0 = 8'd0;
      sum1 = 8'd0;
      for (int i = c; i < 256; i += 3) begin
        if (coefficient(i) >= 2) begin
          sum0 ^= f[8*i +: 8];
          sum1 ^= gf_mul(f[8*i +: 8], alpha_power(coefficient(i)));
        end
      end
      check1 = gf_div(sum0 ^ sum1, 8'h03);
      f[8*byte_of_coefficient(c, 1) +: 8] = check1;
      f[8*byte_of_coefficient(c, 0) +: 8] = sum0 ^ check1;
    end
    return f;
  endfunction

  // syndromes of one codeword
  function automatic void syndromes(flit_t f, int c, output logic [7:0] s0, output logic [7:0] s1);
    s0 = 8'd0;
    s1 = 8'd0;
    for (int i = c; i < 256; i += 3) begin
      s0 ^= f[8*i +: 8];
      s1 ^= gf_mul(f[8*i +: 8], alpha_power(coefficient(i)));
    end
  endfunction

  // reference correction and verdict
  function automatic void flit_decode(flit_t received, output flit_t corrected, output verdict_t verdict);
    logic [7:0] s0;
    logic [7:0] s1;
    int j;
    int i;
    corrected = received;
    verdict = '0;
    for (int c = 0; c < 3; c++) begin
      syndromes(received, c, s0, s1);
      if (s0 != 0 || s1 != 0) begin
        j = -1;
        if (s0 != 0 && s1 != 0)
          j = (gf_log[s1] - gf_log[s0] + 255) % 255;
        if (j >= 0 && j < codeword_length(c)) begin
          i = byte_of_coefficient(c, j);
          corrected[8*i +: 8] = corrected[8*i +: 8] ^ s0;
          verdict.corrected[c] = 1'b1;
          verdict.index[c] = i[7:0];
          verdict.magnitude[c] = s0;
        end else begin
          verdict.uncorrectable[c] = 1'b1;
        end
      end
    end
    verdict.crc_ok = (payload_crc(corrected) == stored_crc(corrected));
  endfunction

  // map class of one correction
  function automatic logic [1:0] error_class(logic [7:0] magnitude, logic crc_ok);
    if (!crc_ok)
      return 2'd3;
    if ($onehot(magnitude))
      return 2'd0;
    if (magnitude == 8'h03 || magnitude == 8'h0C || magnitude == 8'h30 || magnitude == 8'hC0)
      return 2'd1;
    return 2'd2;
  endfunction

  // one step of the lane scrambler, a Galois register for x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1
  localparam logic [22:0] SCRAMBLE_TAPS = 23'h210124;

  function automatic logic [22:0] scramble_step(logic [22:0] state);
    return {state[21:0], state[22]} ^ (state[22] ? SCRAMBLE_TAPS : 23'd0);
  endfunction

  // scrambler key bits for one data word
  function automatic logic [63:0] scramble_key(logic [22:0] state);
    logic [63:0] key;
    for (int k = 0; k < 64; k++) begin
      key[k] = state[22];
      state = scramble_step(state);
    end
    return key;
  endfunction

  // scrambler state after one data word
  function automatic logic [22:0] scramble_next(logic [22:0] state);
    for (int k = 0; k < 64; k++)
      state = scramble_step(state);
    return state;
  endfunction

  // Gray code and optional precoding of one word
  function automatic logic [63:0] lane_symbols(logic [63:0] bits, logic precode, logic [1:0] previous);
    logic [63:0] levels;
    logic [1:0] level;
    for (int k = 0; k < 32; k++) begin
      level = {bits[2*k + 1], bits[2*k + 1] ^ bits[2*k]};
      if (precode)
        level = level - previous;
      levels[2*k +: 2] = level;
      previous = level;
    end
    return levels;
  endfunction

  // random payload
  function automatic flit_t random_flit();
    flit_t f;
    f = '0;
    for (int w = 0; w < PAYLOAD_BYTES / 4 + 1; w++)
      f[32*w +: 32] = rng32();
    f[2047:8*PAYLOAD_BYTES] = '0;
    return f;
  endfunction

  function automatic logic [7:0] random_nonzero();
    return 8'(1 + rng_below(255));
  endfunction

  function automatic logic [7:0] random_other_magnitude();
    logic [7:0] m;
    do
      m = random_nonzero();
    while (error_class(m, 1'b1) != 2'd2);
    return m;
  endfunction

  function automatic int random_byte_of(int c, int limit);
    int i;
    do
      i = 3 * rng_below(86) + c;
    while (i >= limit);
    return i;
  endfunction

  // three distinct bytes of one codeword
  function automatic void pick_bytes(int c, int limit, output int i1, output int i2, output int i3);
    i1 = random_byte_of(c, limit);
    do
      i2 = random_byte_of(c, limit);
    while (i2 == i1);
    do
      i3 = random_byte_of(c, limit);
    while (i3 == i1 || i3 == i2);
  endfunction

  function automatic flit_t flip(flit_t f, int i, logic [7:0] magnitude);
    f[8*i +: 8] = f[8*i +: 8] ^ magnitude;
    return f;
  endfunction

  // error that the corrector cannot locate
  function automatic flit_t add_uncorrectable(flit_t f, int c, int limit, bit equal);
    int i1;
    int i2;
    int i3;
    logic [7:0] e1;
    logic [7:0] e2;
    int j;
    pick_bytes(c, limit, i1, i2, i3);
    e1 = random_nonzero();
    e2 = e1;
    if (!equal) begin
      forever begin
        e2 = random_nonzero();
        if (e2 != e1) begin
          j = (gf_log[gf_mul(e1, alpha_power(coefficient(i1))) ^ gf_mul(e2, alpha_power(coefficient(i2)))]
               - gf_log[e1 ^ e2] + 255) % 255;
          if ((gf_mul(e1, alpha_power(coefficient(i1))) ^ gf_mul(e2, alpha_power(coefficient(i2)))) != 0
              && j >= codeword_length(c))
            break;
        end
      end
    end
    return flip(flip(f, i1, e1), i2, e2);
  endfunction

  // apply one error pattern to an encoded flit
  function automatic flit_t inject(flit_t f, error_spec_t spec);
    int c;
    int other;
    int i1;
    int i2;
    int i3;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    logic [7:0] e1;
    logic [7:0] e2;
    case (spec.kind)
      ERR_BIT:
        f = flip(f, rng_below(256), 8'd1 << rng_below(8));
      ERR_PAIR:
        f = flip(f, rng_below(256), 8'd3 << (2 * rng_below(4)));
      ERR_OTHER:
        f = flip(f, rng_below(256), random_other_magnitude());
      ERR_UNCORR_EQUAL:
        f = add_uncorrectable(f, rng_below(3), 250, 1'b1);
      ERR_UNCORR_FAR:
        f = add_uncorrectable(f, rng_below(3), 250, 1'b0);
      ERR_MISCORRECT, ERR_CRC_ONLY: begin
        c = rng_below(3);
        pick_bytes(c, 250, i1, i2, i3);
        a1 = alpha_power(coefficient(i1));
        a2 = alpha_power(coefficient(i2));
        a3 = alpha_power(coefficient(i3));
        e1 = random_nonzero();
        e2 = gf_mul(e1, gf_div(a1 ^ a3, a2 ^ a3));
        f = flip(flip(f, i1, e1), i2, e2);
        if (spec.kind == ERR_CRC_ONLY)
          f = flip(f, i3, e1 ^ e2);
      end
      ERR_CLASS3: begin
        c = rng_below(3);
        other = (c + 1 + rng_below(2)) % 3;
        f = flip(f, random_byte_of(c, 256), random_nonzero());
        f = add_uncorrectable(f, other, PAYLOAD_BYTES, 1'b1);
      end
      ERR_THREE_CW: begin
        for (int k = 0; k < 3; k++)
          f = flip(f, random_byte_of(k, 256), random_nonzero());
      end
      ERR_LANE_TRIPLE: begin
        for (int k = 0; k < 3; k++)
          f = flip(f, spec.byte_index + 8 * k, spec.magnitude);
      end
      ERR_FIXED:
        f = flip(f, spec.byte_index, spec.magnitude);
      default: ;
    endcase
    return f;
  endfunction

endpackage
