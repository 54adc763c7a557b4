module acs_secded_dec (
  input  logic [45:0] codeword,
  output logic [38:0] data,
  output logic        single_error,
  output logic        double_error
);

  function automatic logic [272:0] hsiao_columns();
    logic [272:0] columns;
    int               count;
    int               weight;
    count = 0;
    for (int value = 0; value < 128; value++) begin
      weight = 0;
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        weight += (value >> bit_index) & 1;
      end
      if (weight == 3) begin
        columns[7 * count +: 7] = 7'(value);
        count++;
      end
    end
    columns[7 * 35 +: 7] = 7'd31;
    columns[7 * 36 +: 7] = 7'd47;
    columns[7 * 37 +: 7] = 7'd55;
    columns[7 * 38 +: 7] = 7'd59;
    return columns;
  endfunction

  localparam logic [272:0] COLUMNS = hsiao_columns();

  logic [6:0]  recomputed;
  logic [6:0]  syndrome;
  logic [38:0] data_hit;
  logic [6:0]  check_hit;

  acs_secded_enc u_encoder (
    .data  (codeword[38:0]),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ codeword[45:39];

  always_comb begin
    for (int i = 0; i < 39; i++) begin
      data_hit[i] = syndrome == COLUMNS[7 * i +: 7];
    end
    for (int j = 0; j < 7; j++) begin
      check_hit[j] = syndrome == 7'(1 << j);
    end
  end

  // a syndrome that matches no column is taken as a double error
  assign data = codeword[38:0] ^ data_hit;
  assign single_error = (|data_hit) | (|check_hit);
  assign double_error = (syndrome != '0) & ~single_error;

endmodule
