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
  localparam int CHECK_E0 = 0;
  localparam int CHECK_ARESETN = 1;
  localparam int CHECK_RISE = 2;
  localparam int CHECK_FRAME_DIV2 = 3;
  localparam int CHECK_FRAME_DIV4 = 4;
  localparam int CHECK_FRAME_ACLK = 5;
  localparam int CHECK_X_DIV2 = 6;
  localparam int CHECK_X_DIV4 = 7;
  localparam int CHECK_X_OUTPUT = 8;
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
    check_name[CHECK_E0] = "e0";
    check_name[CHECK_ARESETN] = "aresetn_at_e0";
    check_name[CHECK_RISE] = "rise_at_e0";
    check_name[CHECK_FRAME_DIV2] = "frames_clk_div2";
    check_name[CHECK_FRAME_DIV4] = "frames_clk_div4";
    check_name[CHECK_FRAME_ACLK] = "frames_m_axis_aclk";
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

  wire       clk_div2 = dut.u_clkgen.clk_div2;
  wire       clk_div4 = dut.u_clkgen.clk_div4;
  // every copy of the sample reset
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

  // E0 from the release of rst_sample

  int  edge_index = 0;
  int  e0_edge = -1;
  int  release_edge = -1;
  real e0_time = 0.0;
  real last_rise = -1.0;
  real div_known_time = -1.0;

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

  task automatic expect_clock(input int check, input string name, input logic was,
                              input logic now, input logic want_was, input logic want_now,
                              input int offset);
    if (was !== want_was || now !== want_now) begin
      fail(check, $sformatf("%s went %b to %b at E0 + %0d, expected %b to %b", name, was, now,
                            offset, want_was, want_now));
    end
  endtask

  int frame_starts = 0;

  task automatic edge_settled(input int index);
    logic rst_after;
    int offset;
    logic want2_before;
    logic want2_after;
    logic want4_before;
    logic want4_after;

    rst_after = rst_any;
    if (div_known_time < 0.0 && !unknown({clk_div2, clk_div4})) begin
      div_known_time = $realtime;
    end

    if (e0_edge < 0) begin
      if (rst_smp_n === 1'b1 && release_edge < 0 && rst_before === 1'b1 && rst_after === 1'b0) begin
        release_edge = index;
        e0_edge = index + 1;
      end
      return;
    end

    offset = index - e0_edge;
    if (offset < 0) begin
      return;
    end

    if (rst_after !== 1'b0) begin
      fail(CHECK_E0, $sformatf("rst_sample is %b at E0 + %0d", dut.u_clkgen.rst_sample, offset));
    end

    want2_after = (offset % 2) == 0;
    want2_before = offset > 0 && !want2_after;
    want4_after = (offset % 4) < 2;
    want4_before = offset > 0 && ((offset - 1) % 4) < 2;

    if (offset == 0) begin
      e0_time = last_rise;
      ran[CHECK_RISE] = 1'b1;
      ran[CHECK_ARESETN] = 1'b1;
      if (!(div2_before === 1'b0 && clk_div2 === 1'b1 && div4_before === 1'b0 && clk_div4 === 1'b1)) begin
        fail(CHECK_RISE, $sformatf("at clk_smp edge %0d (%0.3f ns), clk_div2 went %b to %b and clk_div4 %b to %b",
                                   index, last_rise, div2_before, clk_div2, div4_before, clk_div4));
      end else begin
        pass_detail[CHECK_RISE] = $sformatf("clk_div2 and clk_div4 rise with clk_smp edge %0d at %0.3f ns",
                                            index, last_rise);
      end
      if (aresetn_before !== 1'b0 || m_axis_aresetn !== 1'b1) begin
        fail(CHECK_ARESETN, $sformatf("m_axis_aresetn went %b to %b at E0", aresetn_before,
                                      m_axis_aresetn));
      end
    end else if (m_axis_aresetn !== 1'b1) begin
      fail(CHECK_ARESETN, $sformatf("m_axis_aresetn is %b at E0 + %0d", m_axis_aresetn, offset));
    end

    expect_clock(CHECK_FRAME_DIV2, "clk_div2", div2_before, clk_div2, want2_before, want2_after, offset);
    expect_clock(CHECK_FRAME_DIV4, "clk_div4", div4_before, clk_div4, want4_before, want4_after, offset);
    expect_clock(CHECK_FRAME_ACLK, "m_axis_aclk", aclk_before, m_axis_aclk, want4_before, want4_after,
                 offset);
    if (offset % 4 == 0) begin
      frame_starts = frame_starts + 1;
    end
  endtask

  // from E0 on, the divided clocks change only at a clk_smp rise
  always @(clk_div2) begin
    if (e0_edge >= 0 && edge_index >= e0_edge && $realtime != last_rise) begin
      fail(CHECK_FRAME_DIV2, $sformatf("clk_div2 changes to %b away from a clk_smp rise", clk_div2));
    end
  end

  always @(clk_div4) begin
    if (e0_edge >= 0 && edge_index >= e0_edge && $realtime != last_rise) begin
      fail(CHECK_FRAME_DIV4, $sformatf("clk_div4 changes to %b away from a clk_smp rise", clk_div4));
    end
  end

  always @(m_axis_aclk) begin
    if (e0_edge >= 0 && edge_index >= e0_edge && $realtime != last_rise) begin
      fail(CHECK_FRAME_ACLK, $sformatf("m_axis_aclk changes to %b away from a clk_smp rise",
                                       m_axis_aclk));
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
      if (e0_edge >= 0 && edge_index >= e0_edge) begin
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
    if (e0_edge >= 0 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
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

  // report

  task automatic report();
    int failed;
    failed = 0;
    ran[CHECK_E0] = 1'b1;
    if (e0_edge < 0) begin
      fail(CHECK_E0, "rst_sample is never released");
    end else begin
      pass_detail[CHECK_E0] = $sformatf("rst_sample released at clk_smp edge %0d, E0 is edge %0d at %0.3f ns",
                                        release_edge, e0_edge, e0_time);
      pass_detail[CHECK_ARESETN] = "m_axis_aresetn rises at E0 and stays high";
      pass_detail[CHECK_FRAME_DIV2] = $sformatf("%0d frame starts from E0, clk_div2 rises every 2 edges",
                                                frame_starts);
      pass_detail[CHECK_FRAME_DIV4] = $sformatf("%0d frame starts from E0, clk_div4 rises every 4 edges",
                                                frame_starts);
      pass_detail[CHECK_FRAME_ACLK] = $sformatf("%0d frame starts from E0, m_axis_aclk with clk_div4",
                                                frame_starts);
    end
    for (int i = CHECK_FRAME_DIV2; i <= CHECK_FRAME_ACLK; i++) begin
      ran[i] = frame_starts >= 2;
    end
    for (int i = CHECK_X_DIV2; i < CHECK_APB; i++) begin
      ran[i] = samples > 0;
      pass_detail[i] = $sformatf("known at all %0d samples from E0", samples);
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

    deadline = $realtime + E0_TIMEOUT_NS;
    while (e0_edge < 0 || edge_index < e0_edge) begin
      @(negedge clk_smp);
      if ($realtime > deadline) begin
        break;
      end
    end
    if (e0_edge < 0 || edge_index < e0_edge) begin
      report();
      $finish;
    end
    $display("%0.3f ns: E0 at clk_smp edge %0d", $realtime, e0_edge);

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

    report();
    $finish;
  end

endmodule
