// Delay line positions, pending filter jobs and the job picker.
// Line number {channel, transition, filter} is also bits 8:3 of the line's
// history address. A line's position is the index, modulo 16, of the next
// sample written to it, and a write at an odd position leaves a job pending.
// A channel's positions start from its first sample's period, which filter f
// of transition t sees as index P >> (2t + f).
// A pending line takes exactly one more sample (at an even position) before
// its job runs, because the next odd one would overwrite its oldest tap.
module foa_decimator_lines (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  kill,
  input  logic [4:1]  stage_full,

  input  logic        align,
  input  logic [10:0] align_period,

  input  logic        input_write,
  input  logic [2:0]  input_channel,
  output logic        input_open,
  output logic [3:0]  input_position,

  input  logic        filter_write,
  input  logic [5:0]  filter_line,
  input  logic        job_done,
  input  logic [5:0]  job_line,

  output logic        pick_valid,
  output logic [5:0]  pick_line,
  output logic [3:0]  pick_position,
  output logic [3:0]  pick_dest_position,
  output logic [63:0] pending
);

  logic [63:0][3:0] position;
  logic [63:0]      open;
  logic [63:0]      dest_open;
  logic [63:0]      startable;

  // line state
  for (genvar line = 0; line < 64; line++) begin : g_line
    localparam int LINE_CHANNEL = line / 8;
    localparam int LINE_INDEX = line % 8;

    logic write;
    logic done;

    assign write = (input_write && 6'(line) == {input_channel, 3'b000}) || (filter_write && 6'(line) == filter_line);
    assign done = job_done && 6'(line) == job_line;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        position[line] <= '0;
        pending[line] <= 1'b0;
      end else if (kill[line / 8]) begin
        position[line] <= '0;
        pending[line] <= 1'b0;
      end else if (align && input_channel == 3'(LINE_CHANNEL)) begin
        position[line] <= align_period[LINE_INDEX +: 4];
      end else begin
        if (write) begin
          position[line] <= position[line] + 4'd1;
        end
        if (write && position[line][0]) begin
          pending[line] <= 1'b1;
        end else if (done) begin
          pending[line] <= 1'b0;
        end
      end
    end

    assign open[line] = ~pending[line] | ~position[line][0];
  end

  // A job's result goes to the next line up, {channel, transition, B} after
  // filter A and {channel, transition + 1, A} after filter B, plus the frame
  // buffer write of the next stage after filter B.
  for (genvar line = 0; line < 64; line++) begin : g_start
    localparam int CHANNEL = line / 8;
    localparam int TRANSITION = (line / 2) % 4;
    localparam int FILTER = line % 2;

    if (FILTER == 0) begin : g_filter_a
      assign dest_open[line] = open[line + 1];
    end else if (TRANSITION < 3) begin : g_filter_b
      assign dest_open[line] = open[line + 1] & ~stage_full[TRANSITION + 1];
    end else begin : g_last
      assign dest_open[line] = ~stage_full[4];
    end

    assign startable[line] = pending[line] & dest_open[line] & ~kill[CHANNEL];
  end

  // pick the deepest filter first, then the lowest channel
  logic       found;
  logic [5:0] choice;

  always_comb begin
    found = 1'b0;
    choice = '0;
    for (int transition = 3; transition >= 0; transition--) begin
      for (int filter = 1; filter >= 0; filter--) begin
        for (int channel = 0; channel < 8; channel++) begin
          if (!found && startable[channel * 8 + transition * 2 + filter]) begin
            found = 1'b1;
            choice = 6'(channel * 8 + transition * 2 + filter);
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_line <= '0;
    end else begin
      pick_valid <= found;
      if (found) begin
        pick_line <= choice;
      end
    end
  end

  // lookups
  assign input_open = open[{input_channel, 3'b000}];
  assign input_position = position[{input_channel, 3'b000}];
  assign pick_position = position[pick_line];
  assign pick_dest_position = position[pick_line + 6'd1];

endmodule
