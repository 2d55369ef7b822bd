// Deskew and half-flit regather

module lane_regather
  import fec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   relock,
  input  lane_word_t [LANES-1:0] word,
  input  logic [LANES-1:0]       word_write,
  input  logic [LANES-1:0]       hunting,
  input  logic                   quiet,
  output half_flit_t             launch_half,
  output logic                   launch_toggle,
  output logic [LANES-1:0]       admitted,
  output logic [LANES-1:0]       excluded,
  output logic                   link_stopped,
  output logic                   aligned,
  output logic [1:0]             width,
  output logic [31:0]            align_err,
  output logic [31:0]            width_err
);

  localparam int SLOTS = 14;

  lane_word_t [LANES-1:0] head;
  logic [LANES-1:0] present;
  logic [LANES-1:0] mark;
  logic [LANES-1:0] valid;
  logic [LANES-1:0][3:0] index;
  logic [LANES-1:0][63:0] head_data;
  logic [LANES-1:0] filled;
  logic [LANES-1:0][$clog2(2 * DESKEW_DEPTH - 2):0] fill;
  logic [LANES-1:0] overflow;
  logic [LANES-1:0] pop;
  logic [LANES-1:0] drain;
  logic [2:0] step;
  logic half;
  logic last_step;
  logic group_marked;
  logic first_step;
  logic launch;
  logic [SLOTS-1:0][63:0] slot;
  logic [SLOTS-1:0][63:0] slot_next;
  logic [SLOTS-1:0] slot_load;
  logic [127:0][7:0] half_next;

  // Deskew FIFOs
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    deskew_fifo #(
      .DEPTH(DESKEW_DEPTH)
    ) u_fifo (
      .clk(clk),
      .rst(rst),
      .word_in(word[l]),
      .write(word_write[l]),
      .pop(pop[l]),
      .drain(drain[l]),
      .head(head[l]),
      .present(present[l]),
      .filled(filled[l]),
      .fill(fill[l]),
      .overflow(overflow[l])
    );

    assign mark[l] = head[l].mark;
    assign valid[l] = head[l].valid;
    assign index[l] = head[l].index;
    assign head_data[l] = head[l].data;
  end

  deskew_control #(
    .DEPTH(DESKEW_DEPTH)
  ) u_control (
    .clk(clk),
    .rst(rst),
    .relock(relock),
    .present(present),
    .mark(mark),
    .valid(valid),
    .index(index),
    .filled(filled),
    .fill(fill),
    .hunting(hunting),
    .overflow(overflow),
    .quiet(quiet),
    .pop(pop),
    .drain(drain),
    .step(step),
    .half(half),
    .last_step(last_step),
    .group_marked(group_marked),
    .launch(launch),
    .admitted(admitted),
    .excluded(excluded),
    .link_stopped(link_stopped),
    .aligned(aligned),
    .width(width),
    .align_err(align_err),
    .width_err(width_err)
  );

  // Load the step-0 slots at an ordered set
  // A marked read starts a flit whatever the position was. Only the step-0 slots take this
  // decision from the FIFO heads, which keeps it off the later slots and the launch register.
  assign first_step = step == 3'd0 || group_marked;

  // Assembly slots
  // Slot s holds the word of lane s mod W from step s div W. Each slot follows the FIFO heads for
  // as long as its step is current, so the value it keeps is the one present at the read that
  // ends the step. At step 0 slot s takes lane s at every width, which keeps the width that is
  // decoded at that read out of the select.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    if (s < LANES) begin : g_first
      assign slot_next[s] = first_step ? head_data[s]
                          : width == WIDTH_X4 ? head_data[s % 4] : head_data[s % 2];
    end else begin : g_later
      assign slot_next[s] = width == WIDTH_X4 ? head_data[s % 4] : head_data[s % 2];
    end

    assign slot_load[s] = (first_step && s < LANES)
                        || (width == WIDTH_X4 && s < 12 && step == 3'(s / 4))
                        || (width == WIDTH_X2 && step == 3'(s / 2));

    always_ff @(posedge clk) begin
      if (slot_load[s]) begin
        slot[s] <= slot_next[s];
      end
    end
  end

  // Stripe the half-flit
  // Byte p of a half comes from lane p mod W, byte (p mod 8W) div W of step p div 8W. The last
  // step comes straight from the FIFO heads.
  for (genvar p = 0; p < 128; p++) begin : g_byte
    localparam int X8_BYTE = 8 * ((p % 64) / 8);
    localparam int X4_BYTE = 8 * ((p % 32) / 4);
    localparam int X2_BYTE = 8 * ((p % 16) / 2);
    logic [7:0] x8_byte;
    logic [7:0] x4_byte;
    logic [7:0] x2_byte;

    if (p / 64 == 1) begin : g_x8_head
      assign x8_byte = head_data[p % 8][X8_BYTE +: 8];
    end else begin : g_x8_slot
      assign x8_byte = slot[p % 8][X8_BYTE +: 8];
    end

    if (p / 32 == 3) begin : g_x4_head
      assign x4_byte = head_data[p % 4][X4_BYTE +: 8];
    end else begin : g_x4_slot
      assign x4_byte = slot[(p / 32) * 4 + p % 4][X4_BYTE +: 8];
    end

    if (p / 16 == 7) begin : g_x2_head
      assign x2_byte = head_data[p % 2][X2_BYTE +: 8];
    end else begin : g_x2_slot
      assign x2_byte = slot[(p / 16) * 2 + p % 2][X2_BYTE +: 8];
    end

    assign half_next[p] = width == WIDTH_X4 ? x4_byte : width == WIDTH_X2 ? x2_byte : x8_byte;
  end

  // Launch register
  // The data follows the heads in every cycle of a last step, and only the toggle waits for the
  // read. The next last step is at least two cycles after a launch, so the data holds for a
  // full clk_flit period after the toggle moves.
  always_ff @(posedge clk) begin
    if (last_step) begin
      launch_half.data <= half_next;
      launch_half.half <= half;
      launch_half.width <= width;
    end
    if (rst) begin
      launch_toggle <= 1'b0;
    end else if (launch) begin
      launch_toggle <= !launch_toggle;
    end
  end

endmodule
