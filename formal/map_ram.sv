// Map memory model for the proof

module map_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] memory [128];

  // Return the old word on a read of the address being written
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_data <= memory[read_address];
    end
    if (write_enable) begin
      memory[write_address] <= write_data;
    end
  end

endmodule
