// Signed 25 x 18 multiplier in two pipeline stages, with a tag carried alongside
module foa_decimator_multiplier #(
  parameter int TAG_W = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [TAG_W-1:0]   in_tag,
  input  logic signed [24:0] operand,
  input  logic signed [17:0] coefficient,
  output logic               out_valid,
  output logic [TAG_W-1:0]   out_tag,
  output logic signed [43:0] product
);

  // The coefficient is cut at bit 9, so that the first stage holds two
  // 25 x 9 products and the second stage their sum.
  logic signed [8:0]  coefficient_high;
  logic signed [9:0]  coefficient_low;
  logic signed [33:0] part_high;
  logic signed [34:0] part_low;
  logic               part_valid;
  logic [TAG_W-1:0]   part_tag;

  assign coefficient_high = coefficient[17:9];
  assign coefficient_low = {1'b0, coefficient[8:0]};

  // valid and tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      part_valid <= in_valid;
      out_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      part_tag <= in_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      out_tag <= part_tag;
    end
  end

  // partial products
  always_ff @(posedge clk) begin
    if (in_valid) begin
      part_high <= operand * coefficient_high;
      part_low <= operand * coefficient_low;
    end
  end

  // final sum
  always_ff @(posedge clk) begin
    if (part_valid) begin
      product <= (44'(part_high) <<< 9) + 44'(part_low);
    end
  end

endmodule
