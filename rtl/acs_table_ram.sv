module acs_table_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram7_128x64 u_macro (
    .rd_out  (read_data),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
