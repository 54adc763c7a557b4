module acs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic release_q;

  // the asynchronous input goes straight into the first stage, and the output is inverted after the second
  acs_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n_in),
    .q   (release_q)
  );

  assign rst_out = ~release_q;

endmodule
