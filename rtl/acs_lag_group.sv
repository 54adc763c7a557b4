module acs_lag_group (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         grp_clk_en,
  input  logic         dump,
  input  logic [16:0]  bcast,
  input  logic [16:0]  hist_new,
  input  logic [16:0]  hist_old,
  output logic [111:0] dump_data
);

  logic group_clk;
  logic dump_clk;

  acs_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (grp_clk_en),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  acs_clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump),
    .test_enable (test_enable),
    .gated_clk   (dump_clk)
  );

  for (genvar m = 0; m < 8; m++) begin : g_lag
    acs_lag #(
      .POSITION (m)
    ) u_lag (
      .clk      (group_clk),
      .dump_clk (dump_clk),
      .dump     (dump),
      .bcast    (bcast),
      .hist_new (hist_new),
      .hist_old (hist_old),
      .dump_q   (dump_data[14*m +: 14])
    );
  end

endmodule
