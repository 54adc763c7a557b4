module acs_clkgen (
  input  logic clk_smp,
  input  logic rst_smp_n,
  input  logic test_mode,
  output logic clk_div2,
  output logic clk_div4,
  output logic m_axis_aclk,
  // one copy of the sample reset for each unit that takes it
  output logic [5:0] rst_sample
);

  logic       request;
  logic [6:0] runon_q;
  logic       close;
  logic       load;
  logic       run_q;
  logic [1:0] phase_q;
  logic       parked;
  logic       div2_enable;
  logic       div4_enable;
  logic       aclk_q;
  logic [3:0] release_q;
  logic       release_edge;

  acs_reset_sync u_reset_sync (
    .clk      (clk_smp),
    .rst_n_in (rst_smp_n),
    .rst_out  (request)
  );

  // run-on after the reset request
  always_ff @(posedge clk_smp) begin
    runon_q <= {runon_q[5:0], request};
  end

  // The gates keep running for the four edges after rst_sample rises, which hold
  // one clk_div4 and two clk_div2 rising edges, and then stay closed for at
  // least four cycles, however short the request was.
  assign close = |runon_q[6:3];

  // two cycles after closing, once a forwarded high phase has ended
  assign load = runon_q[5];

  // phase counter: clk_div2 rises after phases 1 and 3, clk_div4 after 3
  assign parked = ~run_q & (phase_q == 2'd3);

  always_ff @(posedge clk_smp) begin
    if (load) begin
      phase_q <= 2'd3;
    end else if (!parked) begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // restart from the parked phase, so the next edge is a frame start
  always_ff @(posedge clk_smp) begin
    if (close) begin
      run_q <= 1'b0;
    end else if (parked) begin
      run_q <= 1'b1;
    end
  end

  assign div2_enable = run_q & phase_q[0];
  assign div4_enable = run_q & (&phase_q);

  // divided clocks at the tree root, both open in test mode
  acs_clock_gate u_div2_gate (
    .clk         (clk_smp),
    .enable      (div2_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_div2)
  );

  acs_clock_gate u_div4_gate (
    .clk         (clk_smp),
    .enable      (div4_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_div4)
  );

  // forwarded clock, high for the two cycles after each clk_div4 edge
  always_ff @(posedge clk_smp) begin
    aclk_q <= div4_enable | (aclk_q & (phase_q == 2'd0));
  end

  acs_clock_buf u_aclk_buf (
    .clk_in  (aclk_q),
    .clk_out (m_axis_aclk)
  );

  // Cycles since the restart, saturating. A request still in the run-on
  // clears the count too, because run_q falls only six edges after the
  // request, and a short reset would otherwise be released at once.
  always_ff @(posedge clk_smp) begin
    if (!run_q || request || (|runon_q)) begin
      release_q <= '0;
    end else if (release_q != 4'd15) begin
      release_q <= release_q + 4'd1;
    end
  end

  // Release on the edge before the fifth frame start after the restart, so
  // that every domain has taken the reset on its own edges and all three
  // leave it together.
  assign release_edge = (release_q == 4'd15) & (phase_q == 2'd2);

  // Six copies of the internal reset, one for each unit, so that no single
  // flop drives the whole sample side. Each copy holds through its own
  // output, so that synthesis cannot merge the copies.
  logic [5:0] rst_copy_q;

  always_ff @(posedge clk_smp) begin
    rst_copy_q <= {6{request}} | (rst_copy_q & {6{~release_edge}});
  end

  assign rst_sample = rst_copy_q;

endmodule
