// Pending frame requests of one stage, with their counts and age order
module foa_scheduler_queue (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            raise,
  input  logic [2:0]      raise_channel,
  input  logic [7:0]      raise_count,
  input  logic [7:0]      remove,

  output logic [7:0]      pending,
  output logic [7:0]      oldest,
  output logic [7:0][7:0] count
);

  // requests
  logic [7:0] raise_mask;

  always_comb begin
    raise_mask = 8'd0;
    raise_mask[raise_channel] = raise;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 8'd0;
    end else if (raise || (|(pending & remove))) begin
      pending <= (pending & ~remove) | raise_mask;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[c] <= 8'd0;
      end else if (raise_mask[c]) begin
        count[c] <= raise_count;
      end
    end
  end

  // age order
  // One flop per channel pair: set when the lower channel's request is the
  // older one. A new request is younger than every other.
  wire [7:0] older [8];

  for (genvar i = 0; i < 8; i++) begin : g_row
    assign older[i][i] = 1'b1;

    for (genvar j = i + 1; j < 8; j++) begin : g_column
      logic lower_first;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          lower_first <= 1'b0;
        end else if (raise_mask[i] || raise_mask[j]) begin
          lower_first <= raise_mask[j];
        end
      end

      assign older[i][j] = lower_first;
      assign older[j][i] = ~lower_first;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_oldest
    assign oldest[c] = pending[c] & (&(older[c] | ~pending));
  end

endmodule
