// APB slave

module apb_regs (
  input  logic        pclk,
  input  logic        rst_apb,
  input  logic        dp_reset_p,

  // APB3
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // Handshake to the register bank
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_read_data,
  input  logic        acknowledge_error,
  input  logic        irq_level
);

  localparam logic [31:0] ID_VALUE = 32'hFEC6_0801;
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] PSTATUS_WORD = 10'h001;
  localparam int REQUEST_GAP = 4;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_GAP,
    WAIT_ACKNOWLEDGE,
    DONE
  } apb_state_t;

  apb_state_t state;
  logic acknowledge_sync;
  logic irq_sync;
  logic [2:0] gap_count;
  logic [9:0] word_address;
  logic local_access;
  logic request_allowed;

  assign word_address = paddr[11:2];
  assign local_access = (word_address == ID_WORD) || (word_address == PSTATUS_WORD);

  // Synchronize the acknowledge and the interrupt
  sync_bit #(.STAGES(2)) u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  sync_bit #(.STAGES(2)) u_irq_sync (
    .clk (pclk),
    .d   (irq_level),
    .q   (irq_sync)
  );

  // Count pclk cycles with the request low
  // A request withdrawn by presetn can still draw an acknowledge from the register
  // bank. Keep the request low for REQUEST_GAP cycles and then wait for the acknowledge
  // to be low, so that such an acknowledge is never taken as the answer to the next one.
  always_ff @(posedge pclk) begin
    if (rst_apb || request) begin
      gap_count <= 3'd0;
    end else if (gap_count != 3'(REQUEST_GAP)) begin
      gap_count <= gap_count + 3'd1;
    end
  end

  assign request_allowed = (gap_count == 3'(REQUEST_GAP)) && !acknowledge_sync;

  // Serve the transfer
  always_ff @(posedge pclk) begin
    if (rst_apb) begin
      state <= IDLE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (psel) begin
            if (local_access) begin
              state <= DONE;
              pready <= 1'b1;
              pslverr <= 1'b0;
              prdata <= 32'd0;
              if (!pwrite && word_address == ID_WORD) begin
                prdata <= ID_VALUE;
              end
              if (!pwrite && word_address == PSTATUS_WORD) begin
                prdata <= {31'd0, dp_reset_p};
              end
            end else if (dp_reset_p) begin
              state <= DONE;
              pready <= 1'b1;
              pslverr <= 1'b1;
              prdata <= 32'd0;
            end else begin
              state <= WAIT_GAP;
            end
          end
        end

        WAIT_GAP: begin
          if (dp_reset_p) begin
            state <= DONE;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= 32'd0;
          end else if (request_allowed) begin
            state <= WAIT_ACKNOWLEDGE;
            request <= 1'b1;
            request_address <= word_address;
            request_write <= pwrite;
            request_write_data <= pwdata;
          end
        end

        WAIT_ACKNOWLEDGE: begin
          if (dp_reset_p) begin
            state <= DONE;
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= 32'd0;
          end else if (acknowledge_sync) begin
            state <= DONE;
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= acknowledge_error;
            prdata <= request_write ? 32'd0 : acknowledge_read_data;
          end
        end

        default: begin
          if (psel && penable) begin
            state <= IDLE;
            pready <= 1'b0;
            pslverr <= 1'b0;
          end
        end
      endcase
    end
  end

  // Register the interrupt output
  always_ff @(posedge pclk) begin
    if (rst_apb) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

endmodule
