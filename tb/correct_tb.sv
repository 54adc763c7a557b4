`timescale 1ns/1ps

module correct_tb;

  localparam int LAGS = 128;
  localparam int BEATS = LAGS / 2;
  localparam int CASE_WORDS = 8192;
  localparam int SPECTRUM_BASE = 'h0010;
  localparam int SPECTRUM_WORDS = 'h0180;
  localparam int SUM_OFFSET = 'h0010;
  localparam int TABLE_OFFSET = 'h0090;
  localparam int BEAT_OFFSET = 'h0110;
  localparam logic [63:0] CASE_MAGIC = 64'h414353434F525231;
  localparam int READ_LATENCY = 3;
  localparam int SPECTRUM_CYCLES = 2000;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [33:0]      valid_count = '0;
  logic [3:0][33:0] level_count = '0;
  logic             m_axis_tready = 1'b0;
  wire  [63:0]      m_axis_tdata;
  wire              m_axis_tvalid;
  wire              m_axis_tlast;
  wire              m_axis_aresetn;
  wire              done_toggle;
  wire  [31:0]      spectrum_count;
  wire  [33:0]      last_valid_count;
  wire  [3:0][33:0] last_level_count;
  wire              last_ded;
  logic             spectrum_toggle = 1'b0;
  wire              lag_request;
  wire  [6:0]       lag_index;
  logic             lag_valid = 1'b0;
  logic [38:0]      lag_sum = '0;
  logic [63:0]      lag_table = '0;

  acs_correct #(
    .LAGS (LAGS)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (1'b0),
    .valid_count      (valid_count),
    .level_count      (level_count),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_aresetn   (m_axis_aresetn),
    .done_toggle      (done_toggle),
    .spectrum_count   (spectrum_count),
    .last_valid_count (last_valid_count),
    .last_level_count (last_level_count),
    .last_ded         (last_ded),
    .spectrum_toggle  (spectrum_toggle),
    .spectrum_ded     (1'b0),
    .lag_request      (lag_request),
    .lag_index        (lag_index),
    .lag_valid        (lag_valid),
    .lag_sum          (lag_sum),
    .lag_ded          (1'b0),
    .lag_table        (lag_table)
  );

  logic [63:0] case_mem [0:CASE_WORDS-1];
  int          spectrum = 0;
  int          beat = 0;
  int          beats_checked = 0;
  int          cycle = 0;
  bit          failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("CORRECT FAIL: %s", message);
      $fatal(1);
    end
  endtask

  function automatic int base_of(input int index);
    return SPECTRUM_BASE + SPECTRUM_WORDS * index;
  endfunction

  always #1.6 clk = ~clk;

  // readout stand-in: the sum and table word of each requested lag, in order
  logic [READ_LATENCY-1:0] pending_valid = '0;
  logic [6:0]              pending_index [0:READ_LATENCY-1];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    lag_valid <= pending_valid[READ_LATENCY-1];
    lag_sum <= case_mem[base_of(spectrum) + SUM_OFFSET + pending_index[READ_LATENCY-1]][38:0];
    lag_table <= case_mem[base_of(spectrum) + TABLE_OFFSET + pending_index[READ_LATENCY-1]];
    pending_valid <= {pending_valid[READ_LATENCY-2:0], lag_request && !rst};
    pending_index[0] <= lag_index;
    for (int i = 1; i < READ_LATENCY; i++) begin
      pending_index[i] <= pending_index[i-1];
    end
  end

  // receiver, which stalls one cycle in seven and four cycles in every 97
  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (m_axis_tdata !== case_mem[base_of(spectrum) + BEAT_OFFSET + beat]) begin
        fail($sformatf("spectrum %0d (N = %0d) beat %0d is %h, expected %h", spectrum,
                       case_mem[base_of(spectrum)][33:0], beat, m_axis_tdata,
                       case_mem[base_of(spectrum) + BEAT_OFFSET + beat]));
      end
      if (m_axis_tlast !== (beat == BEATS - 1)) begin
        fail($sformatf("spectrum %0d beat %0d tlast %b", spectrum, beat, m_axis_tlast));
      end
      beat <= beat + 1;
      beats_checked <= beats_checked + 1;
    end else if (m_axis_tvalid !== 1'b0 && !rst) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid unknown");
      end
    end
    m_axis_tready <= (cycle % 7 != 3) && (cycle % 97 > 3);
  end

  initial begin : script
    int spectra;
    int deadline;
    logic [33:0] count;

    for (int i = 0; i < READ_LATENCY; i++) begin
      pending_index[i] = '0;
    end
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_mem[i] = '0;
    end
    $readmemh("tests/cases/correct.hex", case_mem);
    if (case_mem[0] !== CASE_MAGIC) begin
      fail("no case file tests/cases/correct.hex");
    end
    spectra = int'(case_mem[1]);
    if (spectra < 1 || base_of(spectra) > CASE_WORDS) begin
      fail($sformatf("case file holds %0d spectra", spectra));
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    for (int index = 0; index < spectra; index++) begin
      count = case_mem[base_of(index)][33:0];
      valid_count <= count;
      for (int level = 0; level < 4; level++) begin
        level_count[level] <= case_mem[base_of(index) + 1 + level][33:0];
      end
      @(posedge clk);
      spectrum = index;
      beat <= 0;
      spectrum_toggle <= ~spectrum_toggle;
      deadline = cycle + SPECTRUM_CYCLES;
      while (beats_checked < BEATS * (index + 1)) begin
        @(posedge clk);
        if (cycle > deadline) begin
          fail($sformatf("spectrum %0d (N = %0d) ends after %0d of %0d beats", index, count,
                         beats_checked - BEATS * index, BEATS));
        end
      end
      repeat (2) @(posedge clk);
      if (spectrum_count !== 32'(index + 1) || last_valid_count !== count) begin
        fail($sformatf("spectrum %0d: count %0d and N %0d, expected %0d and %0d", index,
                       spectrum_count, last_valid_count, index + 1, count));
      end
      for (int level = 0; level < 4; level++) begin
        if (last_level_count[level] !== case_mem[base_of(index) + 1 + level][33:0]) begin
          fail($sformatf("spectrum %0d level count %0d is %0d", index, level,
                         last_level_count[level]));
        end
      end
    end

    $display("CORRECT PASS: %0d spectra, %0d beats", spectra, beats_checked);
    $finish;
  end

endmodule
