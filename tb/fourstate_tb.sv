`timescale 1ns/1ps

module fourstate_tb;

  localparam real SMP_PERIOD = 0.8;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.3;
  localparam real RESET_NS = 100.0;
  localparam real E0_TIMEOUT_NS = 200.0;
  localparam real SPECTRUM_TIMEOUT_NS = 1000.0;
  localparam real TAIL_NS = 100.0;
  localparam int APB_WAIT_LIMIT = 40;
  localparam int SHORT_RESET_LONGEST = 8;
  localparam int SHORT_RESETS = 4 * SHORT_RESET_LONGEST;
  localparam int LONG_RESET_CYCLES = 75;
  localparam int RUN_ON_CYCLES = 16;
  localparam int RUN_ON_EDGES = 6;
  localparam int RESET_SPACING = 12;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LAGS = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_INT_ROUNDS = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_SPECTRUM_COUNT = 12'h020;
  localparam logic [31:0] BLOCK_ID = 32'h4143_5301;

  // checks
  localparam int CHECK_POWER_UP = 0;
  localparam int CHECK_E0 = 1;
  localparam int CHECK_ARESETN = 2;
  localparam int CHECK_RISE = 3;
  localparam int CHECK_FRAME_DIV2 = 4;
  localparam int CHECK_FRAME_DIV4 = 5;
  localparam int CHECK_FRAME_ACLK = 6;
  localparam int CHECK_INTERVAL_DIV2 = 7;
  localparam int CHECK_INTERVAL_DIV4 = 8;
  localparam int CHECK_INTERVAL_ACLK = 9;
  localparam int CHECK_RESET_TAKEN = 10;
  localparam int CHECK_LONG_RESET = 11;
  localparam int CHECK_SHORT_RESET = 12;
  localparam int CHECK_X_DIV2 = 13;
  localparam int CHECK_X_DIV4 = 14;
  localparam int CHECK_X_OUTPUT = 15;
  localparam int OUTPUTS = 8;
  localparam int CHECK_APB = CHECK_X_OUTPUT + OUTPUTS;
  localparam int CHECK_STREAM = CHECK_APB + 1;
  localparam int CHECKS = CHECK_STREAM + 1;

  string check_name [CHECKS];
  int    fail_count [CHECKS];
  string first_failure [CHECKS];
  string pass_detail [CHECKS];
  bit    ran [CHECKS];
  string output_name [OUTPUTS];

  initial begin
    check_name[CHECK_POWER_UP] = "unknown_at_power_up";
    check_name[CHECK_E0] = "e0";
    check_name[CHECK_ARESETN] = "aresetn_at_e0";
    check_name[CHECK_RISE] = "rise_at_e0";
    check_name[CHECK_FRAME_DIV2] = "frames_clk_div2";
    check_name[CHECK_FRAME_DIV4] = "frames_clk_div4";
    check_name[CHECK_FRAME_ACLK] = "frames_m_axis_aclk";
    check_name[CHECK_INTERVAL_DIV2] = "intervals_clk_div2";
    check_name[CHECK_INTERVAL_DIV4] = "intervals_clk_div4";
    check_name[CHECK_INTERVAL_ACLK] = "intervals_m_axis_aclk";
    check_name[CHECK_RESET_TAKEN] = "reset_taken";
    check_name[CHECK_LONG_RESET] = "long_reset_quiet";
    check_name[CHECK_SHORT_RESET] = "short_resets";
    check_name[CHECK_X_DIV2] = "known_clk_div2";
    check_name[CHECK_X_DIV4] = "known_clk_div4";
    output_name[0] = "m_axis_aresetn";
    output_name[1] = "m_axis_tvalid";
    output_name[2] = "m_axis_tlast";
    output_name[3] = "pready";
    output_name[4] = "pslverr";
    output_name[5] = "irq";
    output_name[6] = "m_axis_aclk";
    output_name[7] = "scan_out";
    for (int i = 0; i < OUTPUTS; i++) begin
      check_name[CHECK_X_OUTPUT + i] = {"known_", output_name[i]};
    end
    check_name[CHECK_APB] = "apb_read";
    check_name[CHECK_STREAM] = "stream";
    for (int i = 0; i < CHECKS; i++) begin
      fail_count[i] = 0;
      first_failure[i] = "";
      pass_detail[i] = "";
      ran[i] = 1'b0;
    end
  end

  // reduction xor instead of $isunknown, which gave wrong answers on concatenations in Icarus 13
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(input int check, input string message);
    if (fail_count[check] == 0) begin
      first_failure[check] = $sformatf("%s at %0.3f ns", message, $realtime);
      $display("%0.3f ns: %s: %s", $realtime, check_name[check], message);
    end
    fail_count[check] = fail_count[check] + 1;
  endtask

  // ports

  logic        clk_smp = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic [15:0] smp_data = 16'h0000;
  logic        smp_valid = 1'b0;
  wire         m_axis_aclk;
  wire         m_axis_aresetn;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] paddr = 12'h000;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = 32'h0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;

  bootes_acs dut (
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .m_axis_aclk    (m_axis_aclk),
    .m_axis_aresetn (m_axis_aresetn),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .pclk           (pclk),
    .presetn        (presetn),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clock gate outputs and the reset copies, by RTL hierarchy
  wire       clk_div2 = dut.u_clkgen.u_div2_gate.u_cell.GCLK;
  wire       clk_div4 = dut.u_clkgen.u_div4_gate.u_cell.GCLK;
  wire       rst_all = &dut.u_clkgen.rst_sample;
  wire       rst_any = |dut.u_clkgen.rst_sample;

  // clocks

  initial begin
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  // pclk edges stay 100 ps away from every clk_smp edge and 50 ps from every sampling point
  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // samples, known from time 0
  logic [15:0] lfsr = 16'hACE1;

  always @(negedge clk_smp) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    smp_data <= lfsr;
    smp_valid <= 1'b1;
  end

  // every flop of the clock generator starts unknown

  function automatic bit all_unknown(input logic [7:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'bx) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic expect_unknown(input string name, input logic [7:0] value, input int width);
    if (!all_unknown(value, width)) begin
      fail(CHECK_POWER_UP, $sformatf("u_clkgen.%s is %b (low %0d bits) before the first clk_smp edge",
                                     name, value, width));
    end
  endtask

  initial begin
    #(SMP_PERIOD / 4.0);
    expect_unknown("u_reset_sync.u_sync.stage1_q", dut.u_clkgen.u_reset_sync.u_sync.stage1_q, 1);
    expect_unknown("u_reset_sync.u_sync.stage2_q", dut.u_clkgen.u_reset_sync.u_sync.stage2_q, 1);
    expect_unknown("runon_q", dut.u_clkgen.runon_q, 7);
    expect_unknown("run_q", dut.u_clkgen.run_q, 1);
    expect_unknown("phase_q", dut.u_clkgen.phase_q, 2);
    expect_unknown("aclk_q", dut.u_clkgen.aclk_q, 1);
    expect_unknown("release_q", dut.u_clkgen.release_q, 4);
    expect_unknown("rst_copy_q", dut.u_clkgen.rst_copy_q, 6);
    ran[CHECK_POWER_UP] = 1'b1;
    pass_detail[CHECK_POWER_UP] = "every flop of u_clkgen unknown before the first clk_smp edge";
  end

  // epochs: E0 is the clk_smp edge after the one that releases rst_sample

  int  edge_index = 0;
  int  e0_edge = -1;
  int  div4_edge = -1;
  int  e0_count = 0;
  int  pending_e0 = -1;
  int  release_edge = -1;
  bit  in_epoch = 1'b0;
  bit  armed = 1'b0;
  bit  short_epoch = 1'b0;
  bit  next_short = 1'b0;
  string reset_label = "";
  real e0_time = 0.0;
  real last_rise = -1.0;
  real div_known_time = -1.0;
  int  first_e0_edge = -1;

  logic       rst_before;
  logic       aresetn_before;
  logic       div2_before;
  logic       div4_before;
  logic       aclk_before;

  // values 100 ps before each clk_smp rise
  always @(negedge clk_smp) begin
    #(SMP_PERIOD / 2.0 - 0.1);
    rst_before = rst_all;
    aresetn_before = m_axis_aresetn;
    div2_before = clk_div2;
    div4_before = clk_div4;
    aclk_before = m_axis_aclk;
  end

  always @(posedge clk_smp) begin
    edge_index = edge_index + 1;
    last_rise = $realtime;
    #0.1;
    edge_settled(edge_index);
  end

  // After a short reset the sequence checks count under short_resets, so that
  // the power-up and long-reset results stay separate.
  function automatic int judged_by(input int check);
    return short_epoch ? CHECK_SHORT_RESET : check;
  endfunction

  task automatic expect_clock(input int check, input string name, input logic was,
                              input logic now, input logic want_was, input logic want_now,
                              input int offset);
    if (was !== want_was || now !== want_now) begin
      fail(judged_by(check), $sformatf("%s went %b to %b at E0 + %0d%s, expected %b to %b", name,
                                       was, now, offset, reset_label, want_was, want_now));
    end
  endtask

  // Resets requested by the script, and the edges that the divided domains take
  // in the run-on, within RUN_ON_EDGES clk_smp edges of rst_sample rising. Edges
  // after the restart do not count, so gates that close at once are caught.
  int  resets = 0;
  int  reset_rise_edge = -1;
  int  resets_judged = 0;
  int  shorts_judged = 0;
  int  reset_div2_edges = 0;
  int  reset_div4_edges = 0;
  bit  reset_aresetn_low = 1'b0;
  int  reset_high_edges = 0;
  int  fewest_div2_edges = 1000;
  int  fewest_div4_edges = 1000;

  task automatic judge_reset();
    if (resets == 0) begin
      return;
    end
    $display({"%0.3f ns: rst_sample high for %0d clk_smp edges%s, with %0d clk_div2 and %0d clk_div4 ",
              "edges in the run-on, m_axis_aresetn low after it %b"}, last_rise, reset_high_edges,
             reset_label, reset_div2_edges, reset_div4_edges, reset_aresetn_low);
    if (reset_div2_edges < 2 || reset_div4_edges < 1 || !reset_aresetn_low) begin
      fail(judged_by(CHECK_RESET_TAKEN), $sformatf({"%0d clk_div2 and %0d clk_div4 edges in the run-on, ",
                                                    "m_axis_aresetn low after it %b%s"},
                                                   reset_div2_edges, reset_div4_edges,
                                                   reset_aresetn_low, reset_label));
    end
    if (short_epoch) begin
      shorts_judged = shorts_judged + 1;
      return;
    end
    fewest_div2_edges = reset_div2_edges < fewest_div2_edges ? reset_div2_edges : fewest_div2_edges;
    fewest_div4_edges = reset_div4_edges < fewest_div4_edges ? reset_div4_edges : fewest_div4_edges;
    resets_judged = resets_judged + 1;
  endtask

  int frame_starts = 0;

  task automatic edge_settled(input int index);
    logic rst_after;
    int offset;

    rst_after = rst_any;
    if (div_known_time < 0.0 && !unknown({clk_div2, clk_div4})) begin
      div_known_time = $realtime;
    end

    if (div4_before === 1'b0 && clk_div4 === 1'b1) begin
      div4_edge = index;
    end

    // edges that the divided domains take in the run-on
    if (resets > 0 && reset_rise_edge < 0 && rst_before !== 1'b1 && rst_after === 1'b1) begin
      reset_rise_edge = index;
    end
    if (reset_rise_edge >= 0 && index > reset_rise_edge && index <= reset_rise_edge + RUN_ON_EDGES
        && rst_before === 1'b1) begin
      if (div2_before === 1'b0 && clk_div2 === 1'b1) begin
        reset_div2_edges = reset_div2_edges + 1;
      end
      if (div4_before === 1'b0 && clk_div4 === 1'b1) begin
        reset_div4_edges = reset_div4_edges + 1;
      end
    end
    if (reset_rise_edge >= 0 && index == reset_rise_edge + RUN_ON_EDGES && m_axis_aresetn === 1'b0) begin
      reset_aresetn_low = 1'b1;
    end
    if (rst_after === 1'b1) begin
      reset_high_edges = reset_high_edges + 1;
    end

    if (rst_after === 1'b1) begin
      armed = 1'b1;
    end else if (armed && rst_before === 1'b1 && rst_after === 1'b0) begin
      armed = 1'b0;
      release_edge = index;
      pending_e0 = index + 1;
      return;
    end

    if (index == pending_e0) begin
      pending_e0 = -1;
      short_epoch = next_short;
      e0_edge = index;
      e0_time = last_rise;
      e0_count = e0_count + 1;
      in_epoch = 1'b1;
      if (e0_count == 1) begin
        first_e0_edge = index;
      end
      $display("%0.3f ns: E0 at clk_smp edge %0d%s", last_rise, index, reset_label);
      ran[CHECK_RISE] = 1'b1;
      ran[CHECK_ARESETN] = 1'b1;
      if (rst_after !== 1'b0) begin
        fail(judged_by(CHECK_E0), $sformatf("rst_sample is %b at E0%s", dut.u_clkgen.rst_sample,
                                            reset_label));
      end
      if (!(div2_before === 1'b0 && clk_div2 === 1'b1 && div4_before === 1'b0 && clk_div4 === 1'b1
            && aclk_before === 1'b0 && m_axis_aclk === 1'b1)) begin
        fail(judged_by(CHECK_RISE), $sformatf({"at E0, clk_smp edge %0d%s, clk_div2 went %b to %b, ",
                                               "clk_div4 %b to %b and m_axis_aclk %b to %b"},
                                              index, reset_label, div2_before, clk_div2, div4_before,
                                              clk_div4, aclk_before, m_axis_aclk));
      end
      if (aresetn_before !== 1'b0 || m_axis_aresetn !== 1'b1) begin
        fail(judged_by(CHECK_ARESETN), $sformatf("m_axis_aresetn went %b to %b at E0%s", aresetn_before,
                                                 m_axis_aresetn, reset_label));
      end
      judge_reset();
      frame_starts = frame_starts + 1;
      return;
    end

    if (!in_epoch) begin
      return;
    end
    offset = index - e0_edge;

    if (rst_after !== 1'b0) begin
      fail(judged_by(CHECK_E0), $sformatf("rst_sample is %b at E0 + %0d%s", dut.u_clkgen.rst_sample,
                                          offset, reset_label));
    end
    if (m_axis_aresetn !== 1'b1) begin
      fail(judged_by(CHECK_ARESETN), $sformatf("m_axis_aresetn is %b at E0 + %0d%s", m_axis_aresetn,
                                               offset, reset_label));
    end

    // gated clocks are low while clk_smp is low, the forwarded clock has 50% duty
    expect_clock(CHECK_FRAME_DIV2, "clk_div2", div2_before, clk_div2, 1'b0, (offset % 2) == 0,
                 offset);
    expect_clock(CHECK_FRAME_DIV4, "clk_div4", div4_before, clk_div4, 1'b0, (offset % 4) == 0,
                 offset);
    expect_clock(CHECK_FRAME_ACLK, "m_axis_aclk", aclk_before, m_axis_aclk,
                 ((offset - 1) % 4) < 2, (offset % 4) < 2, offset);
    if (offset % 4 == 0) begin
      frame_starts = frame_starts + 1;
    end
  endtask

  // rising-edge intervals from the first E0 on, across every later reset

  function automatic bit on_smp_edge(input real time_ns, input real phase_ns);
    real cycles;
    cycles = (time_ns - phase_ns) / SMP_PERIOD;
    return cycles - $floor(cycles + 0.5) < 0.002 && $floor(cycles + 0.5) - cycles < 0.002;
  endfunction

  real div2_rise = -1.0;
  real div4_rise = -1.0;
  real aclk_rise = -1.0;
  real aclk_fall = -1.0;
  int  div2_rises = 0;
  int  div4_rises = 0;
  int  aclk_rises = 0;
  int  div2_judged = 0;
  int  div4_judged = 0;
  int  aclk_judged = 0;

  task automatic divided_rise(input int check, input string name, input int periods,
                              inout real previous, inout int judged);
    if (e0_count > 0 && previous >= 0.0) begin
      if (!on_smp_edge($realtime, SMP_PERIOD / 2.0) || clk_smp !== 1'b1) begin
        fail(check, $sformatf("%s rises away from a clk_smp rising edge", name));
      end
      if ($realtime - previous < periods * SMP_PERIOD - 0.001) begin
        fail(check, $sformatf("%s rising edges %0.3f ns apart", name, $realtime - previous));
      end
      judged = judged + 1;
    end
    previous = $realtime;
  endtask

  // a gate output is high for one clk_smp half period
  task automatic divided_fall(input int check, input string name, input real rise);
    if (e0_count > 0 && rise >= 0.0 && $realtime - rise > 0.001) begin
      if (!on_smp_edge($realtime, 0.0) || $realtime - rise > SMP_PERIOD / 2.0 + 0.001) begin
        fail(check, $sformatf("%s high for %0.3f ns", name, $realtime - rise));
      end
    end
  endtask

  always @(posedge clk_div2) begin
    if (clk_div2 === 1'b1) begin
      div2_rises = div2_rises + 1;
      divided_rise(CHECK_INTERVAL_DIV2, "clk_div2", 2, div2_rise, div2_judged);
    end
  end

  always @(negedge clk_div2) begin
    if (clk_div2 === 1'b0) begin
      divided_fall(CHECK_INTERVAL_DIV2, "clk_div2", div2_rise);
    end
  end

  always @(posedge clk_div4) begin
    if (clk_div4 === 1'b1) begin
      div4_rises = div4_rises + 1;
      divided_rise(CHECK_INTERVAL_DIV4, "clk_div4", 4, div4_rise, div4_judged);
    end
  end

  always @(negedge clk_div4) begin
    if (clk_div4 === 1'b0) begin
      divided_fall(CHECK_INTERVAL_DIV4, "clk_div4", div4_rise);
    end
  end

  always @(posedge m_axis_aclk) begin
    if (m_axis_aclk === 1'b1) begin
      aclk_rises = aclk_rises + 1;
      if (e0_count > 0 && aclk_fall >= 0.0 && $realtime - aclk_fall < 2.0 * SMP_PERIOD - 0.001) begin
        fail(CHECK_INTERVAL_ACLK, $sformatf("m_axis_aclk low for %0.3f ns", $realtime - aclk_fall));
      end
      divided_rise(CHECK_INTERVAL_ACLK, "m_axis_aclk", 4, aclk_rise, aclk_judged);
    end
  end

  always @(negedge m_axis_aclk) begin
    if (m_axis_aclk === 1'b0) begin
      if (e0_count > 0 && aclk_rise >= 0.0) begin
        if ($realtime - aclk_rise < 2.0 * SMP_PERIOD - 0.001
            || $realtime - aclk_rise > 2.0 * SMP_PERIOD + 0.001) begin
          fail(CHECK_INTERVAL_ACLK, $sformatf("m_axis_aclk high for %0.3f ns", $realtime - aclk_rise));
        end
        if (!on_smp_edge($realtime, SMP_PERIOD / 2.0)) begin
          fail(CHECK_INTERVAL_ACLK, "m_axis_aclk falls away from a clk_smp rising edge");
        end
      end
      aclk_fall = $realtime;
    end
  end

  // unknown values, sampled every 200 ps between the clock edges

  int samples = 0;

  task automatic sample_known();
    logic [7:0] flat [OUTPUTS];
    flat[0] = {7'd0, m_axis_aresetn};
    flat[1] = {7'd0, m_axis_tvalid};
    flat[2] = {7'd0, m_axis_tlast};
    flat[3] = {7'd0, pready};
    flat[4] = {7'd0, pslverr};
    flat[5] = {7'd0, irq};
    flat[6] = {7'd0, m_axis_aclk};
    flat[7] = scan_out;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown(flat[i])) begin
        if (i == OUTPUTS - 1) begin
          fail(CHECK_X_OUTPUT + i, $sformatf("%s is %b", output_name[i], flat[i]));
        end else begin
          fail(CHECK_X_OUTPUT + i, $sformatf("%s is %b", output_name[i], flat[i][0]));
        end
      end
    end
    if (unknown(clk_div2)) begin
      fail(CHECK_X_DIV2, $sformatf("clk_div2 is %b", clk_div2));
    end
    if (unknown(clk_div4)) begin
      fail(CHECK_X_DIV4, $sformatf("clk_div4 is %b", clk_div4));
    end
    samples = samples + 1;
  endtask

  initial begin
    #0.05;
    forever begin
      if (e0_count > 0) begin
        sample_known();
      end
      #0.2;
    end
  end

  // stream beats, taken at the falling edge of m_axis_aclk

  int beats = 0;
  int spectra = 0;
  int beats_in_spectrum = 0;
  int spectrum_beats = -1;

  always @(negedge m_axis_aclk) begin
    if (e0_count > 0 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats = beats + 1;
      beats_in_spectrum = beats_in_spectrum + 1;
      if (m_axis_tlast === 1'b1) begin
        if (spectra == 0) begin
          spectrum_beats = beats_in_spectrum;
        end
        spectra = spectra + 1;
        beats_in_spectrum = 0;
      end
    end
  end

  // APB master, driving on the falling edge of pclk

  int apb_failures = 0;

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error);
    int waits;
    bit complete;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    complete = 1'b0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        complete = 1'b1;
        break;
      end
      if (pready !== 1'b0) begin
        fail(CHECK_APB, $sformatf("pready is %b during an access to %03h", pready, addr));
        break;
      end
      waits = waits + 1;
      if (waits > APB_WAIT_LIMIT) begin
        fail(CHECK_APB, $sformatf("access to %03h gets no pready in %0d pclk cycles", addr,
                                  APB_WAIT_LIMIT));
        break;
      end
    end
    rdata = prdata;
    error = pslverr;
    if (!complete) begin
      apb_failures = apb_failures + 1;
      error = 1'b1;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    apb(1'b0, addr, 32'h0, data, error);
    $display("%0.3f ns: read %03h = %h, pslverr %b", $realtime, addr, data, error);
    if (unknown({data, error})) begin
      fail(CHECK_APB, $sformatf("read of %03h returns %h with pslverr %b", addr, data, error));
    end else if (error) begin
      fail(CHECK_APB, $sformatf("read of %03h fails with pslverr", addr));
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb(1'b1, addr, data, unused, error);
    if (error !== 1'b0) begin
      fail(CHECK_APB, $sformatf("write of %h to %03h ends with pslverr %b", data, addr, error));
      apb_failures = apb_failures + 1;
    end
  endtask

  // sample resets after the first E0

  task automatic wait_e0(input int check, input int count, input string after);
    real deadline;
    deadline = $realtime + E0_TIMEOUT_NS;
    while (e0_count < count && $realtime < deadline) begin
      @(negedge clk_smp);
    end
    if (e0_count < count) begin
      fail(check, $sformatf("no E0 within %0.0f ns of %s", E0_TIMEOUT_NS, after));
    end
  endtask

  // rst_smp_n falls on the falling clk_smp edge before frame phase PHASE, counted from clk_div4
  task automatic sample_reset(input int phase, input int cycles);
    int count;
    @(negedge clk_smp);
    while (edge_index - e0_edge < RESET_SPACING || (edge_index + 1 - div4_edge) % 4 != phase) begin
      @(negedge clk_smp);
    end
    count = e0_count;
    in_epoch = 1'b0;
    resets = resets + 1;
    reset_div2_edges = 0;
    reset_div4_edges = 0;
    reset_aresetn_low = 1'b0;
    reset_high_edges = 0;
    reset_rise_edge = -1;
    next_short = 1'b1;
    reset_label = $sformatf(" after reset %0d, %0d cycles from frame phase %0d", resets, cycles, phase);
    rst_smp_n = 1'b0;
    $display("%0.3f ns: rst_smp_n low for %0d clk_smp cycles from frame phase %0d", $realtime,
             cycles, phase);
    repeat (cycles) @(negedge clk_smp);
    rst_smp_n = 1'b1;
    wait_e0(CHECK_SHORT_RESET, count + 1, $sformatf("the release%s", reset_label));
  endtask

  // after the run-on the gates stay closed and the forwarded clock stays low
  int quiet_cycles = 0;

  task automatic long_reset(input int phase);
    int count;
    int div2_start;
    int div4_start;
    int aclk_start;
    @(negedge clk_smp);
    while (edge_index - e0_edge < RESET_SPACING || (edge_index + 1 - div4_edge) % 4 != phase) begin
      @(negedge clk_smp);
    end
    count = e0_count;
    in_epoch = 1'b0;
    resets = resets + 1;
    reset_div2_edges = 0;
    reset_div4_edges = 0;
    reset_aresetn_low = 1'b0;
    reset_high_edges = 0;
    reset_rise_edge = -1;
    next_short = 1'b0;
    reset_label = $sformatf(" after the long reset (frame phase %0d)", phase);
    rst_smp_n = 1'b0;
    $display("%0.3f ns: rst_smp_n low for %0d clk_smp cycles from frame phase %0d", $realtime,
             LONG_RESET_CYCLES, phase);
    repeat (RUN_ON_CYCLES) @(negedge clk_smp);
    div2_start = div2_rises;
    div4_start = div4_rises;
    aclk_start = aclk_rises;
    ran[CHECK_LONG_RESET] = 1'b1;
    repeat (LONG_RESET_CYCLES - RUN_ON_CYCLES) begin
      if (clk_div2 !== 1'b0 || clk_div4 !== 1'b0 || m_axis_aclk !== 1'b0) begin
        fail(CHECK_LONG_RESET, $sformatf("clk_div2 %b, clk_div4 %b, m_axis_aclk %b in a long reset",
                                         clk_div2, clk_div4, m_axis_aclk));
      end
      if (m_axis_aresetn !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        fail(CHECK_LONG_RESET, $sformatf("m_axis_aresetn %b, m_axis_tvalid %b in a long reset",
                                         m_axis_aresetn, m_axis_tvalid));
      end
      quiet_cycles = quiet_cycles + 1;
      @(negedge clk_smp);
    end
    if (div2_rises != div2_start || div4_rises != div4_start || aclk_rises != aclk_start) begin
      fail(CHECK_LONG_RESET, $sformatf({"%0d clk_div2, %0d clk_div4 and %0d m_axis_aclk rising edges ",
                                        "after the run-on of a long reset"},
                                       div2_rises - div2_start, div4_rises - div4_start,
                                       aclk_rises - aclk_start));
    end
    rst_smp_n = 1'b1;
    wait_e0(CHECK_E0, count + 1, "the release of the long sample reset");
  endtask

  // report

  task automatic report();
    int failed;
    failed = 0;
    ran[CHECK_E0] = 1'b1;
    if (e0_count == 0) begin
      fail(CHECK_E0, "rst_sample is never released");
    end else begin
      pass_detail[CHECK_E0] = $sformatf("%0d E0s, the first at clk_smp edge %0d", e0_count, first_e0_edge);
      pass_detail[CHECK_RISE] = $sformatf("clk_div2, clk_div4 and m_axis_aclk rise with clk_smp at all %0d E0s",
                                          e0_count);
      pass_detail[CHECK_ARESETN] = "m_axis_aresetn rises at every E0 and stays high until the next reset";
      pass_detail[CHECK_FRAME_DIV2] = $sformatf("%0d frame starts from E0s, clk_div2 rises every 2 edges",
                                                frame_starts);
      pass_detail[CHECK_FRAME_DIV4] = $sformatf("%0d frame starts from E0s, clk_div4 rises every 4 edges",
                                                frame_starts);
      pass_detail[CHECK_FRAME_ACLK] = $sformatf("%0d frame starts from E0s, m_axis_aclk with clk_div4",
                                                frame_starts);
    end
    for (int i = CHECK_FRAME_DIV2; i <= CHECK_FRAME_ACLK; i++) begin
      ran[i] = frame_starts >= 2;
    end
    ran[CHECK_INTERVAL_DIV2] = div2_judged > 0 && resets > 0;
    ran[CHECK_INTERVAL_DIV4] = div4_judged > 0 && resets > 0;
    ran[CHECK_INTERVAL_ACLK] = aclk_judged > 0 && resets > 0;
    pass_detail[CHECK_INTERVAL_DIV2] = $sformatf({"%0d rising edges across %0d sample resets, at least ",
                                                  "1.6 ns apart, high 0.4 ns"}, div2_judged, resets);
    pass_detail[CHECK_INTERVAL_DIV4] = $sformatf({"%0d rising edges across %0d sample resets, at least ",
                                                  "3.2 ns apart, high 0.4 ns"}, div4_judged, resets);
    pass_detail[CHECK_INTERVAL_ACLK] = $sformatf({"%0d rising edges across %0d sample resets, at least ",
                                                  "3.2 ns apart, high 1.6 ns, low at least 1.6 ns"},
                                                 aclk_judged, resets);
    ran[CHECK_RESET_TAKEN] = resets_judged > 0;
    pass_detail[CHECK_RESET_TAKEN] = $sformatf({"long reset with %0d clk_div2 and %0d clk_div4 edges in ",
                                                "the run-on and m_axis_aresetn low after it"},
                                               fewest_div2_edges, fewest_div4_edges);
    ran[CHECK_SHORT_RESET] = shorts_judged == SHORT_RESETS;
    pass_detail[CHECK_SHORT_RESET] = $sformatf({"%0d resets of 1 to %0d clk_smp cycles from every frame phase, ",
                                                "each taken by both divided domains in the run-on and ended ",
                                                "at E0 on a frame start"}, shorts_judged, SHORT_RESET_LONGEST);
    pass_detail[CHECK_LONG_RESET] = $sformatf({"clk_div2, clk_div4, m_axis_aclk, m_axis_aresetn and ",
                                               "m_axis_tvalid low, with no clock edge, for %0d clk_smp ",
                                               "cycles after the run-on"}, quiet_cycles);
    for (int i = CHECK_X_DIV2; i < CHECK_APB; i++) begin
      ran[i] = samples > 0;
      pass_detail[i] = $sformatf("known at all %0d samples from the first E0", samples);
    end

    // a check that never ran fails
    for (int i = 0; i < CHECKS; i++) begin
      if (!ran[i] && fail_count[i] == 0) begin
        fail(i, "not run");
      end
    end

    $display("divided clocks first known at %0.3f ns", div_known_time);
    for (int i = 0; i < CHECKS; i++) begin
      if (fail_count[i] != 0) begin
        failed = failed + 1;
        $display("CHECK %s FAIL %0d times, first: %s", check_name[i], fail_count[i], first_failure[i]);
      end else begin
        $display("CHECK %s PASS %s", check_name[i], pass_detail[i]);
      end
    end
    if (failed == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d of %0d checks", failed, CHECKS);
    end
  endtask

  // script

  initial begin : script
    logic [31:0] data;
    real deadline;
    int lags;

    #(RESET_NS);
    @(negedge clk_smp);
    rst_smp_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    $display("%0.3f ns: resets released", $realtime);

    wait_e0(CHECK_E0, 1, "the release of the power-up reset");
    if (e0_count == 0) begin
      report();
      $finish;
    end

    // register reads from the sample side's first frame on
    apb_read(REG_ID, data);
    if (data !== BLOCK_ID) begin
      fail(CHECK_APB, $sformatf("ID reads %h, expected %h", data, BLOCK_ID));
    end
    apb_read(REG_LAGS, data);
    lags = int'(data[7:0]);
    for (int i = 0; i < 20; i++) begin
      apb_read(REG_STATUS, data);
      if (data[0] === 1'b0) begin
        break;
      end
    end
    if (data[0] !== 1'b0) begin
      fail(CHECK_APB, "STATUS.SMP_RESET does not clear after E0");
    end

    // one short integration, with the table left unwritten as after power-up
    apb_write(REG_INT_ROUNDS, 32'd2);
    apb_write(REG_IRQ_ENABLE, 32'h0000_000F);
    apb_write(REG_CTRL, 32'h0000_0001);

    // without a working APB side the block is never enabled, so the stream check fails at once
    deadline = $realtime + SPECTRUM_TIMEOUT_NS;
    while (spectra == 0 && apb_failures == 0 && $realtime < deadline) begin
      @(negedge clk_smp);
    end
    if (apb_failures != 0) begin
      fail(CHECK_STREAM, "not run, because the configuration writes failed");
    end else if (spectra == 0) begin
      fail(CHECK_STREAM, $sformatf("no spectrum within %0.0f ns of ENABLE (%0d beats)",
                                   SPECTRUM_TIMEOUT_NS, beats));
    end else if (spectrum_beats != lags / 2) begin
      fail(CHECK_STREAM, $sformatf("first spectrum has %0d beats, LAGS reads %0d", spectrum_beats,
                                   lags));
    end else begin
      pass_detail[CHECK_STREAM] = $sformatf("first spectrum of %0d beats ends at %0.3f ns",
                                            spectrum_beats, $realtime);
    end
    ran[CHECK_STREAM] = 1'b1;

    #(TAIL_NS);
    apb_read(REG_IRQ_STATUS, data);
    apb_read(REG_SPECTRUM_COUNT, data);
    apb_read(REG_STATUS, data);
    pass_detail[CHECK_APB] = "ID, LAGS, STATUS, IRQ_STATUS and SPECTRUM_COUNT read without unknown bits";
    ran[CHECK_APB] = 1'b1;

    // short resets of every length at every frame phase, then a long one
    for (int cycles = 1; cycles <= SHORT_RESET_LONGEST; cycles++) begin
      for (int phase = 0; phase < 4 && e0_count == resets + 1; phase++) begin
        sample_reset(phase, cycles);
      end
    end
    if (e0_count == resets + 1) begin
      long_reset(1);
    end

    report();
    $finish;
  end

endmodule
