// Record FIFO in front of the result stream. Words are written into a ring of 33 entries and moved
// from there into the res_* output register, so the FIFO holds 34 words in all, two records of the
// longest kind. The output register takes a new word whenever it is empty or being taken, so a word
// reaches res_valid two cycles after rec_valid and the stream runs at one word a cycle. The unit clock
// stops while the FIFO is empty and no record word is offered.
module foa_output
  import foa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic        rec_last,
  input  logic [63:0] rec_data,
  output logic        rec_room,

  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [63:0] res_data
);

  localparam int DEPTH = 2 * RECORD_WORDS_MAX;
  localparam int SLOTS = DEPTH - 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // The output register is empty only while the ring holds at most one word, so 33 entries and the
  // output register together hold the full 34.
  logic [63:0]      slot_data [SLOTS];
  logic             slot_last [SLOTS];
  logic [SLOTS-1:0] write_slot;
  logic [SLOTS-1:0] read_slot;
  logic [COUNT_W-1:0] stored;
  logic [COUNT_W-1:0] held;

  logic push;
  logic pop;
  logic move;

  assign push = rec_valid & rec_ready;
  assign pop = res_valid & res_ready;
  assign move = (stored != '0) & (~res_valid | res_ready);

  // unit clock gate, held open during reset
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = rec_valid | (stored != '0) | res_valid | ~rst_n;

  foa_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ring
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    always_ff @(posedge unit_clk) begin
      if (push && write_slot[i]) begin
        slot_data[i] <= rec_data;
        slot_last[i] <= rec_last;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= SLOTS'(1);
    end else if (push) begin
      write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= SLOTS'(1);
    end else if (move) begin
      read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
    end
  end

  // head of the ring
  logic [63:0] head_data;
  logic        head_last;

  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      head_data = head_data | (slot_data[i] & {64{read_slot[i]}});
      head_last = head_last | (slot_last[i] & read_slot[i]);
    end
  end

  // output register
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (move || pop) begin
      res_valid <= move;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
      res_last <= 1'b0;
    end else if (move) begin
      res_data <= head_data;
      res_last <= head_last;
    end
  end

  // occupancy
  logic [COUNT_W-1:0] stored_next;
  logic [COUNT_W-1:0] held_pushed;
  logic [COUNT_W-1:0] held_next;

  assign stored_next = stored + COUNT_W'(push) - COUNT_W'(move);
  assign held_pushed = held + COUNT_W'(push);
  assign held_next = pop ? held_pushed - COUNT_W'(1) : held_pushed;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      held <= '0;
    end else if (push || move || pop) begin
      stored <= stored_next;
      held <= held_next;
    end
  end

  // The ready and room flags follow the count on the free clock, because
  // they must rise after reset with nothing else moving.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_ready <= 1'b0;
      rec_room <= 1'b0;
    end else begin
      rec_ready <= held_next < COUNT_W'(DEPTH);
      rec_room <= held_next <= COUNT_W'(DEPTH - RECORD_WORDS_MAX);
    end
  end

endmodule
