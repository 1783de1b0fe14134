// Half-band multiply-accumulate over the eight words of one delay line read.
// Words arrive in the order 0, 7, 1, 6, 2, 5, 3, 4 counted back from the
// newest, so the lane 1 samples of each symmetric pair come back to back and
// are added before the multiply. Word 3 also carries the centre sample in
// lane 0, which goes through the multiplier with the centre tap.
module foa_decimator_mac
  import foa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        drop,
  input  logic        read_valid,
  input  logic [63:0] read_data,
  output logic        result_valid,
  output logic [23:0] result,
  output logic        busy
);

  // return count
  logic       arrive;
  logic [2:0] return_count;

  assign arrive = read_valid & ~drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_count <= '0;
    end else if (start) begin
      return_count <= '0;
    end else if (arrive) begin
      return_count <= return_count + 3'd1;
    end
  end

  // read data capture and the enables for the next cycle
  logic [23:0] lane1;
  logic [23:0] centre;
  logic        take_first;
  logic        take_operand;
  logic        take_centre;
  logic [2:0]  taken_count;

  always_ff @(posedge clk) begin
    if (arrive) begin
      lane1 <= read_data[55:32];
      taken_count <= return_count;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive && return_count == 3'd6) begin
      centre <= read_data[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_first <= 1'b0;
      take_operand <= 1'b0;
      take_centre <= 1'b0;
    end else begin
      take_first <= arrive & ~return_count[0];
      take_operand <= arrive & (return_count[0] | return_count == 3'd6);
      take_centre <= arrive & return_count == 3'd6;
    end
  end

  // pair sum and multiplier operands
  logic signed [23:0] first;
  logic signed [24:0] operand;
  logic signed [17:0] coefficient;
  logic               operand_valid;
  logic [1:0]         operand_tag;
  logic signed [17:0] tap;

  always_comb begin
    case (taken_count)
      3'd1: tap = TAP_0;
      3'd3: tap = TAP_2;
      3'd5: tap = TAP_4;
      3'd6: tap = TAP_7;
      default: tap = TAP_6;
    endcase
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      first <= lane1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_operand) begin
      if (take_centre) begin
        operand <= 25'(signed'(centre));
      end else begin
        operand <= 25'(first) + 25'(signed'(lane1));
      end
      coefficient <= tap;
      operand_tag <= {taken_count == 3'd7, taken_count == 3'd1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= take_operand;
    end
  end

  // multiply
  logic               product_valid;
  logic [1:0]         product_tag;
  logic signed [43:0] product;

  foa_decimator_multiplier #(
    .TAG_W (2)
  ) u_multiplier (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (operand_valid),
    .in_tag      (operand_tag),
    .operand     (operand),
    .coefficient (coefficient),
    .out_valid   (product_valid),
    .out_tag     (product_tag),
    .product     (product)
  );

  // accumulate, the first product of a job replaces the sum
  logic signed [43:0] sum;
  logic               sum_done;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (product_tag[0]) begin
        sum <= product;
      end else begin
        sum <= sum + product;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= product_valid & product_tag[1];
    end
  end

  // round to nearest even at bit 17, then saturate to 24 bits
  logic signed [26:0] quotient;
  logic [16:0]        remainder;
  logic               round_up;
  logic signed [27:0] rounded;
  logic [23:0]        limited;

  assign quotient = sum[43:17];
  assign remainder = sum[16:0];
  assign round_up = remainder[16] & ((|remainder[15:0]) | quotient[0]);
  assign rounded = 28'(quotient) + 28'(round_up);

  always_comb begin
    if (rounded > 28'sd8388607) begin
      limited = 24'h7FFFFF;
    end else if (rounded < -28'sd8388608) begin
      limited = 24'h800000;
    end else begin
      limited = rounded[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (sum_done) begin
      result <= limited;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_done;
    end
  end

  assign busy = take_first | take_operand | operand_valid | product_valid | sum_done | result_valid;

endmodule
