// One counter position of a histogram: bin count c and its term c * L(c), seven stages.
module estimator_term #(
  parameter int W = 8,
  localparam int COUNT_BITS = $clog2(1024 / W) + 1,
  localparam int HALF_BITS = COUNT_BITS + $clog2(W) - 1
) (
  input  logic                    clk_core,
  input  logic [W*COUNT_BITS-1:0] bank_count,   // this counter of every bank
  output logic [25:0]             term
);

  // E1, HALF SUMS

  logic [HALF_BITS-1:0] low_sum;
  logic [HALF_BITS-1:0] high_sum;
  logic [HALF_BITS-1:0] low_next;
  logic [HALF_BITS-1:0] high_next;

  always_comb begin
    low_next  = '0;
    high_next = '0;
    for (int k = 0; k < W / 2; k++) begin
      low_next  = low_next + HALF_BITS'(bank_count[COUNT_BITS*k +: COUNT_BITS]);
      high_next = high_next + HALF_BITS'(bank_count[COUNT_BITS*(k + W/2) +: COUNT_BITS]);
    end
  end

  always_ff @(posedge clk_core) begin
    low_sum  <= low_next;
    high_sum <= high_next;
  end

  // E2, BIN COUNT

  logic [10:0] count_e2;

  always_ff @(posedge clk_core) begin
    count_e2 <= 11'(low_sum) + 11'(high_sum);
  end

  // E3, LEADING ONE AND THE SIX BITS BELOW IT

  logic [3:0]  exponent;
  logic [10:0] normal;
  logic [3:0]  exponent_e3;
  logic [5:0]  mantissa_e3;
  logic [10:0] count_e3;

  always_comb begin
    exponent = '0;
    for (int b = 1; b < 11; b++)
      if (count_e2[b])
        exponent = 4'(b);
    normal = count_e2 << (4'd10 - exponent);
  end

  always_ff @(posedge clk_core) begin
    exponent_e3 <= exponent;
    mantissa_e3 <= normal[9:4];
    count_e3    <= count_e2;
  end

  // E4, T TABLE

  logic [11:0] table_value;
  logic [11:0] table_e4;
  logic [3:0]  exponent_e4;
  logic [10:0] count_e4;

  estimator_table u_table (
    .mantissa (mantissa_e3),
    .value    (table_value)
  );

  always_ff @(posedge clk_core) begin
    table_e4    <= table_value;
    exponent_e4 <= exponent_e3;
    count_e4    <= count_e3;
  end

  // E5, PRODUCTS OF THREE-BIT DIGITS
  // c * L = c * T + (c * e) << 12, with c taken three bits at a time against
  // T and six bits at a time against e.

  logic [14:0] digit_product [3];
  logic [13:0] digit_top;
  logic [9:0]  exp_low;
  logic [7:0]  exp_high;      // c[10:6] * e stays below 2^8

  always_ff @(posedge clk_core) begin
    digit_product[0] <= 15'(count_e4[2:0]) * 15'(table_e4);
    digit_product[1] <= 15'(count_e4[5:3]) * 15'(table_e4);
    digit_product[2] <= 15'(count_e4[8:6]) * 15'(table_e4);
    digit_top        <= 14'(count_e4[10:9]) * 14'(table_e4);
    exp_low          <= 10'(count_e4[5:0]) * 10'(exponent_e4);
    exp_high         <= 8'(count_e4[10:6]) * 8'(exponent_e4);
  end

  // E6, PARTIAL PRODUCTS

  logic [17:0] product_low;
  logic [16:0] product_high;
  logic [13:0] product_exp;   // c * e stays below 2^14

  always_ff @(posedge clk_core) begin
    product_low  <= 18'(digit_product[0]) + {digit_product[1], 3'b0};
    product_high <= 17'(digit_product[2]) + {digit_top, 3'b0};
    product_exp  <= 14'(exp_low) + {exp_high, 6'b0};
  end

  // E7, TERM

  always_ff @(posedge clk_core) begin
    term <= 26'(product_low) + {3'b0, product_high, 6'b0} + {product_exp, 12'b0};
  end

endmodule
