module acs_capture #(
  parameter int LAGS = 128
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [15:0]             smp_data,
  input  logic                    smp_valid,
  input  logic                    count_snap,
  output logic [LAGS/8-1:0][16:0] bcast,
  output logic [LAGS/8+1:0][16:0] hist,
  output logic [33:0]             valid_count,
  output logic [3:0][33:0]        level_count
);

  localparam int GROUPS  = LAGS / 8;
  localparam int REGIONS = (GROUPS + 3) / 4;

  logic [15:0] data_q;
  logic        valid_q;

  // every copy must survive flat synthesis, and yosys takes keep onto the flops
  // from the always_ff block, not from the variable
  (* keep *) logic [GROUPS+1:0][16:0] hist_q;
  (* keep *) logic [REGIONS-1:0][16:0] region_q;
  (* keep *) logic [GROUPS-1:0][16:0] bcast_q;

  logic [3:0][7:0]  level_match;
  logic [3:0][3:0]  level_step;
  logic [3:0][3:0]  level_step_q;
  logic             valid_step_q;
  logic [30:0]      valid_run_q;
  logic [30:0]      valid_total_q;
  logic [3:0][33:0] level_run_q;
  logic [3:0][33:0] level_total_q;

  // input register at the pins
  always_ff @(posedge clk) begin
    data_q  <= smp_data;
    valid_q <= ~rst & smp_valid;
  end

  // history chain and broadcast copies, valid bits cleared in reset
  (* keep *) always_ff @(posedge clk) begin
    hist_q[0] <= {valid_q & ~rst, data_q};
  end

  for (genvar i = 1; i < GROUPS + 2; i++) begin : g_hist
    (* keep *) always_ff @(posedge clk) begin
      hist_q[i] <= {hist_q[i-1][16] & ~rst, hist_q[i-1][15:0]};
    end
  end

  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    (* keep *) always_ff @(posedge clk) begin
      region_q[r] <= {valid_q & ~rst, data_q};
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_bcast
    (* keep *) always_ff @(posedge clk) begin
      bcast_q[g] <= {region_q[g/4][16] & ~rst, region_q[g/4][15:0]};
    end
  end

  assign bcast = bcast_q;
  assign hist  = hist_q;

  // level counts per block, from hist[1] (block t after edge t + 2), so that the
  // counters add block t on edge t + 4 together with group 0's accumulator
  for (genvar q = 0; q < 4; q++) begin : g_level
    for (genvar j = 0; j < 8; j++) begin : g_sample
      assign level_match[q][j] = hist_q[1][16] & (hist_q[1][2*j+1:2*j] == 2'(q));
    end

    assign level_step[q] = 4'(level_match[q][0]) + 4'(level_match[q][1]) + 4'(level_match[q][2]) + 4'(level_match[q][3])
                         + 4'(level_match[q][4]) + 4'(level_match[q][5]) + 4'(level_match[q][6]) + 4'(level_match[q][7]);
  end

  always_ff @(posedge clk) begin
    level_step_q <= level_step;
    valid_step_q <= hist_q[1][16];
  end

  // on count_snap the running count plus the arriving block is stored, and the
  // running count restarts
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_run_q   <= '0;
      valid_total_q <= '0;
    end else if (count_snap) begin
      valid_run_q   <= '0;
      valid_total_q <= valid_run_q + 31'(valid_step_q);
    end else begin
      valid_run_q   <= valid_run_q + 31'(valid_step_q);
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_level_count
    always_ff @(posedge clk) begin
      if (rst) begin
        level_run_q[q]   <= '0;
        level_total_q[q] <= '0;
      end else if (count_snap) begin
        level_run_q[q]   <= '0;
        level_total_q[q] <= level_run_q[q] + 34'(level_step_q[q]);
      end else begin
        level_run_q[q]   <= level_run_q[q] + 34'(level_step_q[q]);
      end
    end
  end

  // eight valid samples per valid block
  assign valid_count = {valid_total_q, 3'd0};
  assign level_count = level_total_q;

endmodule
