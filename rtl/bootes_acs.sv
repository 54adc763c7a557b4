module bootes_acs #(
  // chosen from the trial synthesis cell count
  parameter int LAGS = 96
) (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [15:0] smp_data,
  input  logic        smp_valid,

  output logic        m_axis_aclk,
  output logic        m_axis_aresetn,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  // scan chains are stitched on the placed database
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int GROUPS = LAGS / 8;

  // clocks and sample reset
  logic clk_div2;
  logic clk_div4;
  // sample reset, one copy for each unit
  logic [5:0] rst_sample;

  acs_clkgen u_clkgen (
    .clk_smp     (clk_smp),
    .rst_smp_n   (rst_smp_n),
    .test_mode   (test_mode),
    .clk_div2    (clk_div2),
    .clk_div4    (clk_div4),
    .m_axis_aclk (m_axis_aclk),
    .rst_sample  (rst_sample)
  );

  // capture and integration control
  logic [GROUPS-1:0][16:0] bcast;
  // hist[0] only feeds the next stage, since the taps start one block later
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUPS+1:0][16:0] hist;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [33:0]             valid_count;
  logic [3:0][33:0]        level_count;
  logic                    count_snap;
  logic                    cfg_enable;
  logic [24:0]             cfg_int_rounds;
  logic                    done_toggle;
  logic [GROUPS-1:0]       grp_clk_en;
  logic [GROUPS-1:0]       dump;
  logic                    tag_active;
  logic                    tag_discard;
  logic                    tag_first;
  logic                    tag_last;
  logic                    tag_commit;
  logic                    tag_half;
  logic [3:0]              frame;
  logic [1:0]              phase;
  // busy is formed inside acs_dump_ctrl, so commit_toggle has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  logic                    commit_toggle;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]             overrun_count;
  logic                    running;

  acs_capture #(
    .LAGS (LAGS)
  ) u_capture (
    .clk         (clk_smp),
    .rst         (rst_sample[0]),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .count_snap  (count_snap),
    .bcast       (bcast),
    .hist        (hist),
    .valid_count (valid_count),
    .level_count (level_count)
  );

  acs_dump_ctrl #(
    .LAGS (LAGS)
  ) u_dump_ctrl (
    .clk            (clk_smp),
    .rst            (rst_sample[1]),
    .cfg_enable     (cfg_enable),
    .cfg_int_rounds (cfg_int_rounds),
    .done_toggle    (done_toggle),
    .grp_clk_en     (grp_clk_en),
    .dump           (dump),
    .tag_active     (tag_active),
    .tag_discard    (tag_discard),
    .tag_first      (tag_first),
    .tag_last       (tag_last),
    .tag_commit     (tag_commit),
    .tag_half       (tag_half),
    .frame          (frame),
    .phase          (phase),
    .count_snap     (count_snap),
    .commit_toggle  (commit_toggle),
    .overrun_count  (overrun_count),
    .running        (running)
  );

  // lag array
  logic [GROUPS-1:0][111:0] dump_data;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    acs_lag_group u_group (
      .clk         (clk_smp),
      .test_enable (scan_en),
      .grp_clk_en  (grp_clk_en[g]),
      .dump        (dump[g]),
      .bcast       (bcast[g]),
      .hist_new    (hist[g+1]),
      .hist_old    (hist[g+2]),
      .dump_data   (dump_data[g])
    );
  end

  // merge and banks
  logic        inj_toggle;
  logic [6:0]  inj_lag;
  logic [5:0]  inj_bit0;
  logic [5:0]  inj_bit1;
  logic        inj_double;
  logic        inj_at_last;
  logic        ro_req;
  logic [2:0]  ro_bank;
  logic [4:0]  ro_word;
  logic [38:0] ro_data;
  logic        ro_ded;
  logic        ro_valid;
  logic        spec_toggle;
  logic        spec_half;
  logic        spec_ded;
  logic [31:0] sec_count;
  logic [31:0] ded_count;

  acs_merge #(
    .LAGS (LAGS)
  ) u_merge (
    .clk         (clk_div2),
    .rst         (rst_sample[2]),
    .test_enable (scan_en),
    .dump_data   (dump_data),
    .tag_active  (tag_active),
    .tag_discard (tag_discard),
    .tag_first   (tag_first),
    .tag_last    (tag_last),
    .tag_commit  (tag_commit),
    .tag_half    (tag_half),
    .frame       (frame),
    .phase       (phase),
    .inj_toggle  (inj_toggle),
    .inj_lag     (inj_lag),
    .inj_bit0    (inj_bit0),
    .inj_bit1    (inj_bit1),
    .inj_double  (inj_double),
    .inj_at_last (inj_at_last),
    .ro_req      (ro_req),
    .ro_bank     (ro_bank),
    .ro_word     (ro_word),
    .ro_data     (ro_data),
    .ro_ded      (ro_ded),
    .ro_valid    (ro_valid),
    .spec_toggle (spec_toggle),
    .spec_half   (spec_half),
    .spec_ded    (spec_ded),
    .sec_count   (sec_count),
    .ded_count   (ded_count)
  );

  // readout and table
  logic        tbl_req;
  logic        tbl_write;
  logic [6:0]  tbl_addr;
  logic [63:0] tbl_wdata;
  logic        tbl_ack;
  logic [63:0] tbl_rdata;
  logic        spectrum_toggle;
  logic        spectrum_ded;
  logic        lag_request;
  logic [6:0]  lag_index;
  logic        lag_valid;
  logic [38:0] lag_sum;
  logic        lag_ded;
  logic [63:0] lag_table;

  acs_readout #(
    .LAGS (LAGS)
  ) u_readout (
    .clk             (clk_div2),
    .rst             (rst_sample[3]),
    .test_enable     (scan_en),
    .phase           (phase),
    .spec_toggle     (spec_toggle),
    .spec_half       (spec_half),
    .spec_ded        (spec_ded),
    .ro_req          (ro_req),
    .ro_bank         (ro_bank),
    .ro_word         (ro_word),
    .ro_data         (ro_data),
    .ro_ded          (ro_ded),
    .ro_valid        (ro_valid),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (tbl_ack),
    .tbl_rdata       (tbl_rdata),
    .spectrum_toggle (spectrum_toggle),
    .spectrum_ded    (spectrum_ded),
    .lag_request     (lag_request),
    .lag_index       (lag_index),
    .lag_valid       (lag_valid),
    .lag_sum         (lag_sum),
    .lag_ded         (lag_ded),
    .lag_table       (lag_table)
  );

  // correction and stream
  logic [31:0]      spectrum_count;
  logic [33:0]      last_valid_count;
  logic [3:0][33:0] last_level_count;
  logic             last_ded;

  acs_correct #(
    .LAGS (LAGS)
  ) u_correct (
    .clk              (clk_div4),
    .rst              (rst_sample[4]),
    .test_enable      (scan_en),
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
    .spectrum_ded     (spectrum_ded),
    .lag_request      (lag_request),
    .lag_index        (lag_index),
    .lag_valid        (lag_valid),
    .lag_sum          (lag_sum),
    .lag_ded          (lag_ded),
    .lag_table        (lag_table)
  );

  // handshakes between pclk and the sample side
  logic             smp_link_reset;
  logic             apb_link_reset;
  logic             cfg_req_toggle;
  logic             cfg_ack_toggle;
  logic             cfg_held_enable;
  logic [24:0]      cfg_held_int_rounds;
  logic             cfg_held_arm;
  logic [6:0]       cfg_held_lag;
  logic [5:0]       cfg_held_bit0;
  logic [5:0]       cfg_held_bit1;
  logic             cfg_held_double;
  logic             cfg_held_at_last;
  logic             table_req_toggle;
  logic             table_ack_toggle;
  logic             table_held_write;
  logic [6:0]       table_held_addr;
  logic [63:0]      table_held_wdata;
  logic [63:0]      table_held_rdata;
  logic             status_req_toggle;
  logic             status_ack_toggle;
  logic [31:0]      status_spectrum_count;
  logic [31:0]      status_overrun_count;
  logic [31:0]      status_sec_count;
  logic [31:0]      status_ded_count;
  logic [33:0]      status_valid_count;
  logic [3:0][33:0] status_level_count;
  logic             status_running;
  logic             status_last_ded;

  acs_bridge u_bridge (
    .clk_smp               (clk_smp),
    .clk_div2              (clk_div2),
    .clk_div4              (clk_div4),
    .rst                   (rst_sample[5]),
    .apb_link_reset        (apb_link_reset),
    .smp_link_reset        (smp_link_reset),
    .cfg_req_toggle        (cfg_req_toggle),
    .cfg_ack_toggle        (cfg_ack_toggle),
    .cfg_held_enable       (cfg_held_enable),
    .cfg_held_int_rounds   (cfg_held_int_rounds),
    .cfg_held_arm          (cfg_held_arm),
    .cfg_held_lag          (cfg_held_lag),
    .cfg_held_bit0         (cfg_held_bit0),
    .cfg_held_bit1         (cfg_held_bit1),
    .cfg_held_double       (cfg_held_double),
    .cfg_held_at_last      (cfg_held_at_last),
    .cfg_enable            (cfg_enable),
    .cfg_int_rounds        (cfg_int_rounds),
    .inj_toggle            (inj_toggle),
    .inj_lag               (inj_lag),
    .inj_bit0              (inj_bit0),
    .inj_bit1              (inj_bit1),
    .inj_double            (inj_double),
    .inj_at_last           (inj_at_last),
    .table_req_toggle      (table_req_toggle),
    .table_ack_toggle      (table_ack_toggle),
    .table_held_write      (table_held_write),
    .table_held_addr       (table_held_addr),
    .table_held_wdata      (table_held_wdata),
    .table_held_rdata      (table_held_rdata),
    .tbl_req               (tbl_req),
    .tbl_write             (tbl_write),
    .tbl_addr              (tbl_addr),
    .tbl_wdata             (tbl_wdata),
    .tbl_ack               (tbl_ack),
    .tbl_rdata             (tbl_rdata),
    .overrun_count         (overrun_count),
    .running               (running),
    .sec_count             (sec_count),
    .ded_count             (ded_count),
    .spectrum_count        (spectrum_count),
    .last_valid_count      (last_valid_count),
    .last_level_count      (last_level_count),
    .last_ded              (last_ded),
    .status_req_toggle     (status_req_toggle),
    .status_ack_toggle     (status_ack_toggle),
    .status_spectrum_count (status_spectrum_count),
    .status_overrun_count  (status_overrun_count),
    .status_sec_count      (status_sec_count),
    .status_ded_count      (status_ded_count),
    .status_valid_count    (status_valid_count),
    .status_level_count    (status_level_count),
    .status_running        (status_running),
    .status_last_ded       (status_last_ded)
  );

  // APB registers
  acs_regs #(
    .LAGS (LAGS)
  ) u_regs (
    .pclk                  (pclk),
    .presetn               (presetn),
    .paddr                 (paddr),
    .psel                  (psel),
    .penable               (penable),
    .pwrite                (pwrite),
    .pwdata                (pwdata),
    .prdata                (prdata),
    .pready                (pready),
    .pslverr               (pslverr),
    .irq                   (irq),
    .smp_link_reset        (smp_link_reset),
    .apb_link_reset        (apb_link_reset),
    .cfg_req_toggle        (cfg_req_toggle),
    .cfg_ack_toggle        (cfg_ack_toggle),
    .cfg_held_enable       (cfg_held_enable),
    .cfg_held_int_rounds   (cfg_held_int_rounds),
    .cfg_held_arm          (cfg_held_arm),
    .cfg_held_lag          (cfg_held_lag),
    .cfg_held_bit0         (cfg_held_bit0),
    .cfg_held_bit1         (cfg_held_bit1),
    .cfg_held_double       (cfg_held_double),
    .cfg_held_at_last      (cfg_held_at_last),
    .table_req_toggle      (table_req_toggle),
    .table_ack_toggle      (table_ack_toggle),
    .table_held_write      (table_held_write),
    .table_held_addr       (table_held_addr),
    .table_held_wdata      (table_held_wdata),
    .table_held_rdata      (table_held_rdata),
    .status_req_toggle     (status_req_toggle),
    .status_ack_toggle     (status_ack_toggle),
    .status_spectrum_count (status_spectrum_count),
    .status_overrun_count  (status_overrun_count),
    .status_sec_count      (status_sec_count),
    .status_ded_count      (status_ded_count),
    .status_valid_count    (status_valid_count),
    .status_level_count    (status_level_count),
    .status_running        (status_running),
    .status_last_ded       (status_last_ded)
  );

  // scan outputs until the chains are stitched
  assign scan_out = 8'd0;

endmodule
