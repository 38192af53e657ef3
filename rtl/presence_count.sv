// Repeat count of a sample, summed from the presence banks' hits.
module presence_count #(
  parameter int W = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         look_valid,
  input  logic         look_first,
  input  logic [W-1:0] repeat_hit,   // one cycle after look_valid

  output logic [10:0]  repeats
);

  // ALIGN WITH THE HITS

  logic hit_first;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      hit_first <= 1'b0;
    else
      hit_first <= look_valid && look_first;
  end

  // POPULATION COUNT

  logic [3:0] hit_count;
  logic       count_first;
  logic [3:0] sum;

  always_comb begin
    sum = '0;
    for (int k = 0; k < W; k++)
      sum = sum + 4'(repeat_hit[k]);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      count_first <= 1'b0;
    else
      count_first <= hit_first;
    hit_count <= sum;
  end

  // ACCUMULATE

  always_ff @(posedge clk_core) begin
    if (count_first)
      repeats <= 11'(hit_count);
    else
      repeats <= repeats + 11'(hit_count);
  end

endmodule
