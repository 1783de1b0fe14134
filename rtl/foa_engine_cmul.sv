// Engine complex multiplier: partial products, then exact sums
module foa_engine_cmul (
  input  logic               clk,
  input  logic               product_enable,
  input  logic               sum_enable,
  input  logic signed [26:0] a_re,
  input  logic signed [26:0] a_im,
  input  logic signed [18:0] w_re,
  input  logic signed [18:0] w_im,
  output logic signed [45:0] p_re,
  output logic signed [45:0] p_im
);

  // coefficient halves
  // The upper half keeps the sign and the lower nine bits are taken as a
  // positive number, so that each partial product is a 27 x 10 multiply.
  logic signed [9:0] w_re_high;
  logic signed [9:0] w_re_low;
  logic signed [9:0] w_im_high;
  logic signed [9:0] w_im_low;

  assign w_re_high = w_re[18:9];
  assign w_re_low = {1'b0, w_re[8:0]};
  assign w_im_high = w_im[18:9];
  assign w_im_low = {1'b0, w_im[8:0]};

  // partial products
  logic signed [36:0] re_re_high;
  logic signed [36:0] re_re_low;
  logic signed [36:0] im_im_high;
  logic signed [36:0] im_im_low;
  logic signed [36:0] re_im_high;
  logic signed [36:0] re_im_low;
  logic signed [36:0] im_re_high;
  logic signed [36:0] im_re_low;

  always_ff @(posedge clk) begin
    if (product_enable) begin
      re_re_high <= a_re * w_re_high;
      re_re_low <= a_re * w_re_low;
      im_im_high <= a_im * w_im_high;
      im_im_low <= a_im * w_im_low;
      re_im_high <= a_re * w_im_high;
      re_im_low <= a_re * w_im_low;
      im_re_high <= a_im * w_re_high;
      im_re_low <= a_im * w_re_low;
    end
  end

  // exact real and imaginary sums
  always_ff @(posedge clk) begin
    if (sum_enable) begin
      p_re <= ((46'(re_re_high) - 46'(im_im_high)) <<< 9) + 46'(re_re_low) - 46'(im_im_low);
      p_im <= ((46'(re_im_high) + 46'(im_re_high)) <<< 9) + 46'(re_im_low) + 46'(im_re_low);
    end
  end

endmodule
