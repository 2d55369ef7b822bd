// Datapath registers

module register_bank
  import fec_pkg::*;
(
  input  logic           clk_log,
  input  logic           rst_log,

  // Handshake from the APB slave
  input  logic           request,
  input  logic [9:0]     request_address,
  input  logic           request_write,
  input  logic [31:0]    request_write_data,
  output logic           acknowledge,
  output logic [31:0]    acknowledge_read_data,
  output logic           acknowledge_error,
  output logic           irq_level,

  // Status and counters
  input  lane_status_t   lane_status,
  input  flit_counters_t flit_counters,
  input  logic [31:0]    bundle_drop,
  input  logic [31:0]    record_drop,
  input  log_status_t    log_status,

  // Configuration
  output logic [7:0]     precode,
  output logic           relock,
  output logic           freeze,
  output logic           auto_freeze,
  output logic           release_freeze,

  // Replay log read port
  output logic           read_enable,
  output logic [6:0]     read_index,
  output logic           read_half,
  output logic [4:0]     read_word,
  input  logic [31:0]    read_data,

  // Error map access port
  output logic           access_valid,
  output logic           access_clear,
  output logic [9:0]     access_address,
  input  logic           access_done,
  input  logic [63:0]    access_data,
  output logic           sweep_start,
  input  logic           sweep_busy
);

  // Word addresses
  localparam logic [9:0] CTRL = 10'h004;
  localparam logic [9:0] PRECODE = 10'h005;
  localparam logic [9:0] LOG_CTRL = 10'h006;
  localparam logic [9:0] STATUS = 10'h007;
  localparam logic [9:0] IRQ_STATUS = 10'h008;
  localparam logic [9:0] IRQ_ENABLE = 10'h009;
  localparam logic [9:0] FLIT_COUNT = 10'h00C;
  localparam logic [9:0] CLEAN_COUNT = 10'h00D;
  localparam logic [9:0] CORRECTED_CW = 10'h00E;
  localparam logic [9:0] UNCORRECTABLE_CW = 10'h00F;
  localparam logic [9:0] CRC_FAIL = 10'h010;
  localparam logic [9:0] CAP_DROP = 10'h011;
  localparam logic [9:0] BUNDLE_DROP = 10'h012;
  localparam logic [9:0] RECORD_DROP = 10'h013;
  localparam logic [9:0] ALIGN_ERR = 10'h014;
  localparam logic [9:0] WIDTH_ERR = 10'h015;
  localparam logic [9:0] LOG_STATUS = 10'h016;
  localparam logic [9:0] MAP_ADDR = 10'h018;
  localparam logic [9:0] MAP_DATA_LO = 10'h01A;
  localparam logic [9:0] MAP_DATA_HI = 10'h01B;
  localparam logic [9:0] LOG_ADDR = 10'h01C;
  localparam logic [9:0] LOG_DATA = 10'h01D;

  typedef enum logic [1:0] {
    IDLE,
    MAP_WAIT,
    LOG_WAIT,
    ACKNOWLEDGED
  } bank_state_t;

  bank_state_t state;
  logic request_sync;
  logic withdrawn;
  logic log_wait_count;
  logic [7:0] irq_status;
  logic [7:0] irq_enable;
  logic [7:0] irq_event;
  logic [7:0] irq_clear;
  logic [9:0] map_address;
  logic [31:0] map_data_high;
  logic [12:0] log_address;
  logic [31:0] register_value;
  logic register_mapped;
  logic start;

  logic [31:0] last_uncorrectable;
  logic [31:0] last_crc_fail;
  logic [31:0] last_cap_drop;
  logic [31:0] last_bundle_drop;
  logic [31:0] last_record_drop;
  logic [31:0] last_align_err;
  logic [31:0] last_width_err;
  logic last_trigger_valid;

  // Synchronize the request
  sync_bit #(.STAGES(2)) u_request_sync (
    .clk (clk_log),
    .d   (request),
    .q   (request_sync)
  );

  assign start = (state == IDLE) && request_sync && !acknowledge;

  // Select the read value
  always_comb begin
    register_mapped = 1'b1;
    register_value = 32'd0;
    case (request_address)
      CTRL:             register_value = 32'd0;
      PRECODE:          register_value = {24'd0, precode};
      LOG_CTRL:         register_value = {30'd0, auto_freeze, freeze};
      STATUS:           register_value = {11'd0, sweep_busy, log_status.frozen, lane_status.width,
                                          lane_status.aligned, lane_status.admitted, lane_status.locked};
      IRQ_STATUS:       register_value = {24'd0, irq_status};
      IRQ_ENABLE:       register_value = {24'd0, irq_enable};
      FLIT_COUNT:       register_value = flit_counters.flit_count;
      CLEAN_COUNT:      register_value = flit_counters.clean_count;
      CORRECTED_CW:     register_value = flit_counters.corrected_cw;
      UNCORRECTABLE_CW: register_value = flit_counters.uncorrectable_cw;
      CRC_FAIL:         register_value = flit_counters.crc_fail;
      CAP_DROP:         register_value = flit_counters.cap_drop;
      BUNDLE_DROP:      register_value = bundle_drop;
      RECORD_DROP:      register_value = record_drop;
      ALIGN_ERR:        register_value = lane_status.align_err;
      WIDTH_ERR:        register_value = lane_status.width_err;
      LOG_STATUS:       register_value = {8'd0, log_status.held, log_status.trigger_valid,
                                          log_status.trigger_index, 1'b0, log_status.write_index};
      MAP_ADDR:         register_value = {22'd0, map_address};
      MAP_DATA_LO:      register_value = 32'd0;
      MAP_DATA_HI:      register_value = map_data_high;
      LOG_ADDR:         register_value = {19'd0, log_address};
      LOG_DATA:         register_value = 32'd0;
      default:          register_mapped = 1'b0;
    endcase
  end

  // Serve the request
  // A request that falls before it is answered was withdrawn by presetn. The map or log
  // access still completes, but no acknowledge is given for it.
  // The answer's data and error flag keep their value through rst_log. The pclk side
  // can still see an acknowledge that the reset has just cleared, and must then read
  // the answer that went with it.
  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      withdrawn <= 1'b0;
      access_valid <= 1'b0;
      read_enable <= 1'b0;
      log_wait_count <= 1'b0;
      map_data_high <= 32'd0;
    end else begin
      access_valid <= 1'b0;
      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (start) begin
            state <= ACKNOWLEDGED;
            acknowledge <= 1'b1;
            acknowledge_error <= !register_mapped;
            acknowledge_read_data <= request_write ? 32'd0 : register_value;
            if (request_address == MAP_DATA_LO) begin
              if (sweep_busy) begin
                acknowledge_error <= 1'b1;
              end else begin
                state <= MAP_WAIT;
                acknowledge <= 1'b0;
                access_valid <= 1'b1;
                access_clear <= request_write;
                access_address <= map_address;
              end
            end
            if (request_address == LOG_DATA && !request_write) begin
              if (!log_status.frozen) begin
                acknowledge_error <= 1'b1;
              end else begin
                state <= LOG_WAIT;
                acknowledge <= 1'b0;
                read_enable <= 1'b1;
                log_wait_count <= 1'b0;
              end
            end
          end
        end

        MAP_WAIT: begin
          if (!request_sync) begin
            withdrawn <= 1'b1;
          end
          if (access_done) begin
            state <= ACKNOWLEDGED;
            acknowledge <= 1'b1;
            if (withdrawn || !request_sync) begin
              state <= IDLE;
              acknowledge <= 1'b0;
            end
            if (!access_clear) begin
              acknowledge_read_data <= access_data[31:0];
              map_data_high <= access_data[63:32];
            end
          end
        end

        // Sample the log two clk_log cycles after the read starts, because the replay
        // log takes three clk_flit edges from its read port to its data register.
        LOG_WAIT: begin
          if (!request_sync) begin
            withdrawn <= 1'b1;
          end
          log_wait_count <= 1'b1;
          if (log_wait_count) begin
            state <= ACKNOWLEDGED;
            acknowledge <= 1'b1;
            if (withdrawn || !request_sync) begin
              state <= IDLE;
              acknowledge <= 1'b0;
            end
            acknowledge_read_data <= read_data;
            read_enable <= 1'b0;
          end
        end

        default: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Write the configuration registers
  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      precode <= 8'd0;
      freeze <= 1'b0;
      auto_freeze <= 1'b0;
      irq_enable <= 8'd0;
      map_address <= 10'd0;
      log_address <= 13'd0;
      relock <= 1'b0;
      sweep_start <= 1'b0;
      release_freeze <= 1'b0;
    end else begin
      relock <= start && request_write && request_address == CTRL && request_write_data[0];
      sweep_start <= start && request_write && request_address == CTRL && request_write_data[1];
      release_freeze <= start && request_write && request_address == LOG_CTRL && request_write_data[2];
      if (start && request_write) begin
        case (request_address)
          PRECODE: begin
            precode <= request_write_data[7:0];
          end
          LOG_CTRL: begin
            freeze <= request_write_data[0];
            auto_freeze <= request_write_data[1];
          end
          IRQ_ENABLE: begin
            irq_enable <= request_write_data[7:0];
          end
          MAP_ADDR: begin
            map_address <= request_write_data[9:0];
          end
          LOG_ADDR: begin
            log_address <= request_write_data[12:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Hold the log read address
  assign read_index = log_address[12:6];
  assign read_half = log_address[5];
  assign read_word = log_address[4:0];

  // Keep last cycle's counters
  always_ff @(posedge clk_log) begin
    last_uncorrectable <= flit_counters.uncorrectable_cw;
    last_crc_fail <= flit_counters.crc_fail;
    last_cap_drop <= flit_counters.cap_drop;
    last_bundle_drop <= bundle_drop;
    last_record_drop <= record_drop;
    last_align_err <= lane_status.align_err;
    last_width_err <= lane_status.width_err;
    last_trigger_valid <= log_status.trigger_valid;
  end

  // Detect interrupt events
  assign irq_event[0] = flit_counters.uncorrectable_cw != last_uncorrectable;
  assign irq_event[1] = flit_counters.crc_fail != last_crc_fail;
  assign irq_event[2] = flit_counters.cap_drop != last_cap_drop;
  assign irq_event[3] = bundle_drop != last_bundle_drop;
  assign irq_event[4] = record_drop != last_record_drop;
  assign irq_event[5] = lane_status.align_err != last_align_err;
  assign irq_event[6] = lane_status.width_err != last_width_err;
  assign irq_event[7] = log_status.trigger_valid && !last_trigger_valid;

  // Update the interrupt status
  // An event in the cycle of a write of 1 to its bit keeps the bit set.
  assign irq_clear = (start && request_write && request_address == IRQ_STATUS) ?
                     request_write_data[7:0] : 8'd0;

  always_ff @(posedge clk_log) begin
    if (rst_log) begin
      irq_status <= 8'd0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      irq_level <= |(irq_status & irq_enable);
    end
  end

endmodule
