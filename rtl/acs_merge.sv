module acs_merge #(
  parameter int LAGS = 128
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,
  input  logic [LAGS/8-1:0][111:0] dump_data,
  input  logic                     tag_active,
  input  logic                     tag_discard,
  input  logic                     tag_first,
  input  logic                     tag_last,
  input  logic                     tag_commit,
  input  logic                     tag_half,
  // slot and frame are counted here from rst, so these stay unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]               frame,
  input  logic [1:0]               phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     inj_toggle,
  input  logic [6:0]               inj_lag,
  input  logic [5:0]               inj_bit0,
  input  logic [5:0]               inj_bit1,
  input  logic                     inj_double,
  input  logic                     inj_at_last,
  input  logic                     ro_req,
  input  logic [2:0]               ro_bank,
  input  logic [4:0]               ro_word,
  output logic [38:0]              ro_data,
  output logic                     ro_ded,
  output logic                     ro_valid,
  output logic                     spec_toggle,
  output logic                     spec_half,
  output logic                     spec_ded,
  output logic [31:0]              sec_count,
  output logic [31:0]              ded_count
);

  localparam int GROUPS = LAGS / 8;
  localparam int REGIONS = (GROUPS + 3) / 4;

  // slot and frame of the current cycle, from the position in the round, 0 after E0
  logic [4:0] position_q;
  logic [4:0] next_position;
  logic       slot_b_q;
  logic [3:0] frame_q;

  assign next_position = rst ? 5'd31 : position_q + 5'd1;

  always_ff @(posedge clk) begin
    position_q <= next_position;
  end

  assign slot_b_q = position_q[0];
  assign frame_q = position_q[4:1];

  // tags of the round, which change between clk_div2 edges
  logic       active_q;
  logic       discard_q;
  logic       first_q;
  logic       last_q;
  logic       commit_q;
  logic       half_q;

  always_ff @(posedge clk) begin
    active_q  <= tag_active;
    discard_q <= tag_discard;
    first_q   <= tag_first;
    last_q    <= tag_last;
    commit_q  <= tag_commit;
    half_q    <= tag_half;
  end

  // region registers
  logic                      capture;
  logic [REGIONS-1:0][111:0] region_q;

  assign capture = ~slot_b_q & active_q & ~discard_q & ({1'b0, frame_q} < 5'(GROUPS));

  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    (* keep *) logic [3:0] select_q;
    logic [3:0][111:0] members;
    logic [111:0]      selected;
    logic              region_clk;
    logic [111:0]      held_q;

    for (genvar m = 0; m < 4; m++) begin : g_member
      if (4 * r + m < GROUPS) begin : g_used
        assign members[m] = dump_data[4 * r + m];
      end else begin : g_unused
        assign members[m] = '0;
      end
    end

    always_ff @(posedge clk) begin
      select_q <= 4'd1 << next_position[2:1];
    end

    always_comb begin
      selected = '0;
      for (int m = 0; m < 4; m++) begin
        selected |= members[m] & {112{select_q[m]}};
      end
    end

    acs_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (capture & (frame_q[3:2] == 2'(r)))),
      .test_enable (test_enable),
      .gated_clk   (region_clk)
    );

    // only the mux may sit here, because the path starts at a clk_smp dump register
    always_ff @(posedge region_clk) begin
      held_q <= selected;
    end

    assign region_q[r] = held_q;
  end

  // capture stage, slot B
  logic       capture_valid_q;
  logic [3:0] capture_group_q;
  logic       capture_first_q;
  logic       capture_last_q;
  logic       capture_commit_q;
  logic       capture_half_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= capture;
    end
  end

  always_ff @(posedge clk) begin
    capture_group_q  <= frame_q;
    capture_first_q  <= first_q;
    capture_last_q   <= last_q;
    capture_commit_q <= commit_q;
    capture_half_q   <= half_q;
  end

  // merge register and bank read, slot A
  logic         merge_clk;
  logic [111:0] merge_q;
  logic [3:0]   merge_select_q;
  logic [111:0] merge_selected;
  logic         read_valid_q;
  logic [3:0]   read_group_q;
  logic         read_first_q;
  logic         read_last_q;
  logic         read_commit_q;
  logic         read_half_q;

  always_ff @(posedge clk) begin
    merge_select_q <= 4'd1 << frame_q[3:2];
  end

  always_comb begin
    merge_selected = '0;
    for (int r = 0; r < REGIONS; r++) begin
      merge_selected |= region_q[r] & {112{merge_select_q[r]}};
    end
  end

  acs_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (rst | capture_valid_q),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_q <= merge_selected;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= capture_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_group_q  <= capture_group_q;
    read_first_q  <= capture_first_q;
    read_last_q   <= capture_last_q;
    read_commit_q <= capture_commit_q;
    read_half_q   <= capture_half_q;
  end

  // bank ports
  logic [7:0]       bank_read_enable;
  logic [4:0]       bank_read_addr;
  logic [7:0][45:0] bank_read_data;
  logic             bank_write_enable;
  logic [4:0]       bank_write_addr;
  logic [7:0][45:0] bank_write_data;

  assign bank_read_addr = slot_b_q ? {capture_half_q, capture_group_q} : ro_word;

  // decode in slot A, add and encode in slot B
  logic [7:0]       single_error;
  logic [7:0]       double_error;
  logic [7:0][38:0] corrected;
  logic             corrected_clk;
  logic [7:0][45:0] inject_mask;

  acs_clock_gate u_corrected_gate (
    .clk         (clk),
    .enable      (rst | read_valid_q),
    .test_enable (test_enable),
    .gated_clk   (corrected_clk)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    (* keep *) logic bank_first_q;
    logic [38:0] corrected_q;
    logic [38:0] sum;
    logic [6:0]  check;

    always_ff @(posedge clk) begin
      bank_first_q <= capture_first_q;
    end

    assign bank_read_enable[b] = slot_b_q ? capture_valid_q & ~capture_first_q
                                          : ro_req & (ro_bank == 3'(b));

    acs_secded_dec u_decoder (
      .codeword     (bank_read_data[b]),
      .data         (corrected[b]),
      .single_error (single_error[b]),
      .double_error (double_error[b])
    );

    always_ff @(posedge corrected_clk) begin
      corrected_q <= bank_first_q ? 39'd0 : corrected[b];
    end

    assign sum = corrected_q + {{25{merge_q[14 * b + 13]}}, merge_q[14 * b +: 14]};

    acs_secded_enc u_encoder (
      .data  (sum),
      .check (check)
    );

    assign bank_write_data[b] = {check, sum} ^ inject_mask[b];

    acs_bank_ram u_bank (
      .clk          (clk),
      .read_enable  (bank_read_enable[b]),
      .read_addr    (bank_read_addr),
      .read_data    (bank_read_data[b]),
      .write_enable (bank_write_enable),
      .write_addr   (bank_write_addr),
      .write_data   (bank_write_data[b]),
      .test_enable  (test_enable)
    );
  end

  // write stage, slot B
  logic       write_valid_q;
  logic [3:0] write_group_q;
  logic       write_first_q;
  logic       write_last_q;
  logic       write_commit_q;
  logic       write_half_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    write_group_q  <= read_group_q;
    write_first_q  <= read_first_q;
    write_last_q   <= read_last_q;
    write_commit_q <= read_commit_q;
    write_half_q   <= read_half_q;
  end

  // every gate is open in reset, so the banks take writes of unreset data then, which no read
  // sees because a first dump writes each word before it is read
  assign bank_write_enable = rst | write_valid_q;
  assign bank_write_addr = {write_half_q, write_group_q};

  // error injection, decided in slot A for the write that ends the next slot B
  logic        inject_toggle_q;
  logic        inject_seen_q;
  logic        inject_armed_q;
  logic        inject_request;
  logic        inject_hit;
  logic [7:0]  inject_bank_q;
  logic [3:0]  inject_group_q;
  logic [45:0] inject_bits_q;
  logic        inject_at_last_q;
  logic [7:0]  inject_fire_q;

  assign inject_request = inject_toggle_q != inject_seen_q;
  assign inject_hit = inject_armed_q & read_valid_q & (read_group_q == inject_group_q)
                    & (~inject_at_last_q | read_last_q);

  always_ff @(posedge clk) begin
    inject_toggle_q <= inj_toggle;
    inject_seen_q   <= inject_toggle_q;
    if (rst) begin
      inject_armed_q <= 1'b0;
      inject_fire_q  <= '0;
    end else begin
      inject_fire_q <= inject_bank_q & {8{inject_hit}};
      if (inject_request) begin
        inject_armed_q <= 1'b1;
      end else if (inject_hit) begin
        inject_armed_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inject_request) begin
      inject_bank_q    <= 8'd1 << inj_lag[2:0];
      inject_group_q   <= inj_lag[6:3];
      inject_at_last_q <= inj_at_last;
      for (int i = 0; i < 46; i++) begin
        inject_bits_q[i] <= (inj_bit0 == 6'(i)) | (inj_double & (inj_bit1 == 6'(i)));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      inject_mask[b] = inject_bits_q & {46{inject_fire_q[b]}};
    end
  end

  // readout reads, slot B
  logic        ro_pending_q;
  logic [7:0]  ro_bank_q;
  logic        ro_half_q;
  logic        ro_clk;
  logic [38:0] ro_selected;
  logic        ro_double;
  logic [38:0] ro_data_q;
  logic        ro_ded_q;
  logic        ro_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ro_pending_q <= 1'b0;
    end else begin
      ro_pending_q <= ~slot_b_q & ro_req;
    end
  end

  always_ff @(posedge clk) begin
    ro_bank_q <= 8'd1 << ro_bank;
    ro_half_q <= ro_word[4];
  end

  acs_clock_gate u_ro_gate (
    .clk         (clk),
    .enable      (rst | ro_pending_q),
    .test_enable (test_enable),
    .gated_clk   (ro_clk)
  );

  always_comb begin
    ro_selected = '0;
    for (int b = 0; b < 8; b++) begin
      ro_selected |= corrected[b] & {39{ro_bank_q[b]}};
    end
  end

  assign ro_double = |(double_error & ro_bank_q);

  always_ff @(posedge ro_clk) begin
    ro_data_q <= ro_selected;
    ro_ded_q  <= ro_double;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ro_valid_q <= 1'b0;
    end else if (slot_b_q) begin
      ro_valid_q <= ro_pending_q;
    end
  end

  assign ro_data = ro_data_q;
  assign ro_ded = ro_ded_q;
  assign ro_valid = ro_valid_q;

  // error flags of both slots
  logic       merge_checked;
  logic [7:0] single_q;
  logic [7:0] double_q;

  assign merge_checked = read_valid_q & ~read_first_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      single_q <= '0;
      double_q <= '0;
    end else begin
      single_q <= single_error & ({8{merge_checked}} | (ro_bank_q & {8{ro_pending_q}}));
      double_q <= double_error & ({8{merge_checked}} | (ro_bank_q & {8{ro_pending_q}}));
    end
  end

  // error counters
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count += {3'd0, bits[i]};
    end
    return count;
  endfunction

  logic        count_clk;
  logic [31:0] sec_count_q;
  logic [31:0] ded_count_q;

  acs_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rst | (|single_q) | (|double_q)),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      sec_count_q <= '0;
      ded_count_q <= '0;
    end else begin
      sec_count_q <= sec_count_q + {28'd0, count_ones(single_q)};
      ded_count_q <= ded_count_q + {28'd0, count_ones(double_q)};
    end
  end

  assign sec_count = sec_count_q;
  assign ded_count = ded_count_q;

  // double-error flag of each half
  logic [1:0] ded_half_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ded_half_q <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (write_valid_q & write_first_q & (write_group_q == 4'd0) & (write_half_q == h[0])) begin
          ded_half_q[h] <= 1'b0;
        end
        if (merge_checked & (|double_error) & (read_half_q == h[0])) begin
          ded_half_q[h] <= 1'b1;
        end
        if (ro_pending_q & ro_double & (ro_half_q == h[0])) begin
          ded_half_q[h] <= 1'b1;
        end
      end
    end
  end

  // spectrum ready after the last write of a committed integration
  logic spec_toggle_q;
  logic spec_half_q;
  logic spec_ded_q;

  logic spec_ready;

  assign spec_ready = write_valid_q & write_last_q & write_commit_q
                    & (write_group_q == 4'(GROUPS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      spec_toggle_q <= 1'b0;
      spec_half_q   <= 1'b0;
      spec_ded_q    <= 1'b0;
    end else if (spec_ready) begin
      spec_toggle_q <= ~spec_toggle_q;
      spec_half_q   <= write_half_q;
      spec_ded_q    <= ded_half_q[write_half_q];
    end
  end

  assign spec_toggle = spec_toggle_q;
  assign spec_half = spec_half_q;
  assign spec_ded = spec_ded_q;

endmodule
