// Map memory with free read data

// The proof script reads this file with the Yosys frontend, which knows $anyseq.
// The miter ties the two copies' read data together and checks their memory pins.
module map_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  assign read_data = $anyseq;

endmodule
