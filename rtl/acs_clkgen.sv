module acs_clkgen (
  input  logic clk_smp,
  input  logic rst_smp_n,
  input  logic test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // scan_en has no load here until scan insertion, because the divider has no clock gate
  input  logic scan_en,
  // verilator lint_on UNUSEDSIGNAL
  output logic clk_div2,
  output logic clk_div4,
  output logic m_axis_aclk,
  // one copy of the sample reset for each unit that takes it
  output logic [5:0] rst_sample
);

  logic       request;
  logic       div2_q;
  logic       div4_q;
  logic       rst_q;
  logic       armed_q;
  logic [3:0] release_q;
  logic [7:0] settle_q;
  logic       frame_next;
  logic       stop;
  logic       settled;
  logic       release_edge;
  logic       div2_clk;
  logic       div4_clk;
  logic       div2_bypass;
  logic       div4_bypass;

  acs_reset_sync u_reset_sync (
    .clk      (clk_smp),
    .rst_n_in (rst_smp_n),
    .rst_out  (request)
  );

  // the edge after state (0, 0) is a frame start
  assign frame_next = ~div2_q & ~div4_q;

  // once both divided domains have taken a reset edge, the divider holds at
  // (0, 0) with both clocks low, which only lengthens their low phase
  assign stop = request & armed_q & frame_next;

  // after eight cycles of request the divider has stopped in any case, so loading
  // the stopped state then changes nothing in hardware and clears X at power-up
  assign settled = request & (&settle_q);

  always_ff @(posedge clk_smp) begin
    settle_q <= {settle_q[6:0], request};
  end

  // divider: (div2, div4) runs (1,1), (0,1), (1,0), (0,0)
  always_ff @(posedge clk_smp) begin
    if (settled | stop) begin
      div2_q <= 1'b0;
      div4_q <= 1'b0;
    end else begin
      div2_q <= ~div2_q;
      div4_q <= div4_q ^ ~div2_q;
    end
  end

  // the divided domains have seen the reset on a frame start
  always_ff @(posedge clk_smp) begin
    armed_q <= settled | (request & (armed_q | (frame_next & rst_q)));
  end

  // cycles since the divider restarted, saturating
  always_ff @(posedge clk_smp) begin
    if (request) begin
      release_q <= '0;
    end else if (release_q != 4'd15) begin
      release_q <= release_q + 4'd1;
    end
  end

  // release on the edge before a frame start, sixteen cycles after the restart,
  // so that all three domains take their first edge out of reset together
  assign release_edge = (release_q == 4'd15) & div2_q & ~div4_q;

  // Assert only on an edge where clk_div2 falls, so that the divided domains
  // see the reset first on their next rising edge in simulation as in silicon.
  always_ff @(posedge clk_smp) begin
    rst_q <= (request & (div2_q | settled)) | (rst_q & ~release_edge);
  end

  // Six copies of rst_q, one for each unit, so that no single flop drives
  // the whole sample side. Each copy holds through its own output, so that
  // synthesis cannot merge the copies; all set and clear on the same edges
  // as rst_q once the reset request has settled.
  logic [5:0] rst_copy_q;

  always_ff @(posedge clk_smp) begin
    rst_copy_q <= {6{request & (div2_q | settled)}} | (rst_copy_q & {6{~release_edge}});
  end

  assign rst_sample = rst_copy_q;

  // divided clocks, bypassed to clk_smp in test mode
  acs_clock_buf u_div2_buf (
    .clk_in  (div2_q),
    .clk_out (div2_clk)
  );

  acs_clock_buf u_div4_buf (
    .clk_in  (div4_q),
    .clk_out (div4_clk)
  );

  acs_clock_buf u_div2_dly (
    .clk_in  (clk_smp),
    .clk_out (div2_bypass)
  );

  acs_clock_buf u_div4_dly (
    .clk_in  (clk_smp),
    .clk_out (div4_bypass)
  );

  acs_clock_mux u_div2_mux (
    .clk0    (div2_clk),
    .clk1    (div2_bypass),
    .select  (test_mode),
    .clk_out (clk_div2)
  );

  acs_clock_mux u_div4_mux (
    .clk0    (div4_clk),
    .clk1    (div4_bypass),
    .select  (test_mode),
    .clk_out (clk_div4)
  );

  // forwarded clock, its own branch to the port
  acs_clock_buf u_aclk_buf (
    .clk_in  (clk_div4),
    .clk_out (m_axis_aclk)
  );

endmodule
