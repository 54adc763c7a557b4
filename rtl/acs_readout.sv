module acs_readout #(
  // lags are numbered by the correction, so the size is not needed here
  /* verilator lint_off UNUSEDPARAM */
  parameter int LAGS = 128
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  // the slot is counted here from rst, so this stays unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        spec_toggle,
  input  logic        spec_half,
  input  logic        spec_ded,
  output logic        ro_req,
  output logic [2:0]  ro_bank,
  output logic [4:0]  ro_word,
  input  logic [38:0] ro_data,
  input  logic        ro_ded,
  input  logic        ro_valid,
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [6:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [63:0] tbl_rdata,
  output logic        spectrum_toggle,
  output logic        spectrum_ded,
  input  logic        lag_request,
  input  logic [6:0]  lag_index,
  output logic        lag_valid,
  output logic [38:0] lag_sum,
  output logic        lag_ded,
  output logic [63:0] lag_table
);

  // slot of the current cycle, slot A first after reset
  logic slot_b_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_b_q <= 1'b1;
    end else begin
      slot_b_q <= ~slot_b_q;
    end
  end

  // spectrum hand-over
  logic spectrum_toggle_q;
  logic spectrum_half_q;
  logic spectrum_ded_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      spectrum_toggle_q <= 1'b0;
      spectrum_half_q   <= 1'b0;
      spectrum_ded_q    <= 1'b0;
    end else if (spec_toggle != spectrum_toggle_q) begin
      spectrum_toggle_q <= spec_toggle;
      spectrum_half_q   <= spec_half;
      spectrum_ded_q    <= spec_ded;
    end
  end

  assign spectrum_toggle = spectrum_toggle_q;
  assign spectrum_ded = spectrum_ded_q;

  // bank read of the requested lag in slot B
  assign ro_req = lag_request;
  assign ro_bank = lag_index[2:0];
  assign ro_word = {spectrum_half_q, lag_index[6:3]};

  // table port, readout reads in slot B and APB accesses in slot A
  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_ACCESS,
    TABLE_DONE
  } table_state_t;

  table_state_t table_state_q;
  logic         apb_start;
  logic         apb_write_q;
  logic         ack_q;
  logic         table_enable;
  logic         table_write;
  logic [6:0]   table_addr;
  logic [63:0]  table_data;

  assign apb_start = slot_b_q & tbl_req & (table_state_q == TABLE_IDLE) & ~rst;
  assign table_enable = slot_b_q ? apb_start : lag_request;
  assign table_write = apb_start & tbl_write;
  assign table_addr = slot_b_q ? tbl_addr : lag_index;

  acs_table_ram u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .addr       (table_addr),
    .write_data (tbl_wdata),
    .read_data  (table_data)
  );

  // the request must fall after tbl_ack before another one is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      table_state_q <= TABLE_IDLE;
      ack_q         <= 1'b0;
    end else begin
      ack_q <= 1'b0;
      case (table_state_q)
        TABLE_IDLE: begin
          if (apb_start) begin
            table_state_q <= TABLE_ACCESS;
          end
        end
        TABLE_ACCESS: begin
          table_state_q <= TABLE_DONE;
          ack_q         <= 1'b1;
        end
        default: begin
          if (~tbl_req) begin
            table_state_q <= TABLE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (apb_start) begin
      apb_write_q <= tbl_write;
    end
  end

  logic        apb_read_clk;
  logic [63:0] apb_read_q;

  acs_clock_gate u_apb_read_gate (
    .clk         (clk),
    .enable      (rst | ((table_state_q == TABLE_ACCESS) & ~apb_write_q)),
    .test_enable (test_enable),
    .gated_clk   (apb_read_clk)
  );

  always_ff @(posedge apb_read_clk) begin
    apb_read_q <= table_data;
  end

  assign tbl_ack = ack_q;
  assign tbl_rdata = apb_read_q;

  // table word of the lag read in the last slot B
  logic        lag_read_q;
  logic        lag_table_clk;
  logic [63:0] lag_table_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lag_read_q <= 1'b0;
    end else begin
      lag_read_q <= ~slot_b_q & lag_request;
    end
  end

  acs_clock_gate u_lag_table_gate (
    .clk         (clk),
    .enable      (rst | lag_read_q),
    .test_enable (test_enable),
    .gated_clk   (lag_table_clk)
  );

  always_ff @(posedge lag_table_clk) begin
    lag_table_q <= table_data;
  end

  assign lag_valid = ro_valid;
  assign lag_sum = ro_data;
  assign lag_ded = ro_ded;
  assign lag_table = lag_table_q;

endmodule
