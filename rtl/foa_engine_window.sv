// Engine load path: sample capture, Hann window and rounding to the working width
module foa_engine_window (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               frame_start,
  input  logic               rotation,
  input  logic               request,
  input  logic [63:0]        load_rdata,
  output logic               active,
  output logic               round_first,
  output logic               round_second,
  output logic signed [26:0] rounded_re,
  output logic signed [26:0] rounded_im
);

  // return tracking
  // Load data follows each request by exactly four cycles, so the capture
  // enable and the coefficient index come from our own request, a cycle ahead.
  logic [2:0] request_delay;
  logic [6:0] return_count;
  logic       capture_valid;
  logic       capture_second;
  logic [7:0] index_lane0;
  logic [7:0] index_lane1;

  logic [6:0] return_word;
  logic [7:0] position_lane0;
  logic [7:0] position_lane1;

  assign return_word = {return_count[0], return_count[6:1]};
  assign position_lane0 = {return_word, 1'b0} - {7'd0, rotation};
  assign position_lane1 = {return_word, ~rotation};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delay <= '0;
      return_count <= '0;
      capture_valid <= 1'b0;
      capture_second <= 1'b0;
    end else begin
      request_delay <= {request_delay[1:0], request};
      capture_valid <= request_delay[2];
      capture_second <= return_count[0];
      if (frame_start) begin
        return_count <= '0;
      end else if (request_delay[2]) begin
        return_count <= return_count + 7'd1;
      end
    end
  end

  // window positions above 128 use the mirrored coefficient
  always_ff @(posedge clk) begin
    if (request_delay[2]) begin
      index_lane0 <= position_lane0[7] ? 8'd0 - position_lane0 : position_lane0;
      index_lane1 <= position_lane1[7] ? 8'd0 - position_lane1 : position_lane1;
    end
  end

  // multiplier operands
  logic signed [23:0] sample_lane0;
  logic signed [23:0] sample_lane1;
  logic signed [17:0] coef_lane0;
  logic signed [17:0] coef_lane1;

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      sample_lane0 <= load_rdata[23:0];
      sample_lane1 <= load_rdata[55:32];
      coef_lane0 <= foa_tables_pkg::window_coef(index_lane0);
      coef_lane1 <= foa_tables_pkg::window_coef(index_lane1);
    end
  end

  // stage valids
  logic product_valid;
  logic product_second;
  logic sum_valid;
  logic sum_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_second <= 1'b0;
      sum_valid <= 1'b0;
      sum_second <= 1'b0;
      round_first <= 1'b0;
      round_second <= 1'b0;
    end else begin
      product_valid <= capture_valid;
      product_second <= capture_second;
      sum_valid <= product_valid;
      sum_second <= product_second;
      round_first <= sum_valid & ~sum_second;
      round_second <= sum_valid & sum_second;
    end
  end

  // partial products
  // Coefficients are never negative, so both halves are taken as positive.
  logic signed [33:0] lane0_high;
  logic signed [33:0] lane0_low;
  logic signed [33:0] lane1_high;
  logic signed [33:0] lane1_low;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      lane0_high <= sample_lane0 * $signed({1'b0, coef_lane0[17:9]});
      lane0_low <= sample_lane0 * $signed({1'b0, coef_lane0[8:0]});
      lane1_high <= sample_lane1 * $signed({1'b0, coef_lane1[17:9]});
      lane1_low <= sample_lane1 * $signed({1'b0, coef_lane1[8:0]});
    end
  end

  // exact products
  logic signed [41:0] product_lane0;
  logic signed [41:0] product_lane1;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      product_lane0 <= (42'(lane0_high) <<< 9) + 42'(lane0_low);
      product_lane1 <= (42'(lane1_high) <<< 9) + 42'(lane1_low);
    end
  end

  // rounding, ties to even
  // A windowed sample fits in 27 bits.
  logic        up_lane0;
  logic        up_lane1;
  logic [27:0] rounded_lane0;
  logic [27:0] rounded_lane1;

  assign up_lane0 = product_lane0[13] & ((|product_lane0[12:0]) | product_lane0[14]);
  assign up_lane1 = product_lane1[13] & ((|product_lane1[12:0]) | product_lane1[14]);
  assign rounded_lane0 = product_lane0[41:14] + {27'd0, up_lane0};
  assign rounded_lane1 = product_lane1[41:14] + {27'd0, up_lane1};
  assign rounded_re = rounded_lane0[26:0];
  assign rounded_im = rounded_lane1[26:0];

  assign active = request | (|request_delay) | capture_valid | product_valid | sum_valid
                  | round_first | round_second;

endmodule
