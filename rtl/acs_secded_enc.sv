module acs_secded_enc (
  input  logic [38:0] data,
  output logic [6:0]  check
);

  // hsiao columns: weight-3 values in ascending order, then 31, 47, 55, 59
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

  always_comb begin
    check = '0;
    for (int i = 0; i < 39; i++) begin
      check ^= COLUMNS[7 * i +: 7] & {7{data[i]}};
    end
  end

endmodule
