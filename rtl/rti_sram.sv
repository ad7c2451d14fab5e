// One 64x256 single-port SRAM bank with read priority and held read data.
module rti_sram (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic chip_enable;

  // PORT SHARING
  // A read wins over a write in the same cycle, and the user gives the read's address then and
  // retries the write.
  assign chip_enable = read | write;

  // MACRO
  // The macro keeps rd_out from its last read through idle and write cycles, so read_data
  // holds while no read is issued and needs no register here.
  fakeram7_64x256 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(~read),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(chip_enable)
  );

endmodule
