// Frame buffers: five stage SRAMs with their write counts, clears and load reads.
// A sample for (channel, stage) goes to slot n(c, s) of that stage's SRAM and
// the count advances, and an event with the new count goes to the scheduler a
// cycle later. A channel's counts are loaded from the period of its first
// sample after the enable, which the decimator gives before that sample. Engine load reads take the port ahead of any write, and the read
// data comes back through a capture flop at the SRAM and two more registers.
// Everything, the SRAMs and their capture gates included, stops when no
// write, load, clear or enable change is in hand.
module foa_framebuf #(
  parameter int ENGINES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [7:0]               cfg_chan_en,
  input  logic [15:0]              period,

  input  logic                     write_valid,
  output logic                     write_ready,
  input  logic [2:0]               write_stage,
  input  logic [2:0]               write_channel,
  input  logic [23:0]              write_sample,

  input  logic                     align_valid,
  input  logic [2:0]               align_channel,
  input  logic [15:0]              align_period,

  output logic                     event_valid,
  output logic [2:0]               event_stage,
  output logic [2:0]               event_channel,
  output logic [7:0]               event_count,

  input  logic [39:0]              lock,
  input  logic [39:0]              guard,
  output logic [7:0]               clearing,

  input  logic [ENGINES-1:0]       load_req,
  input  logic [ENGINES-1:0][2:0]  load_stage,
  input  logic [ENGINES-1:0][9:0]  load_addr,
  output logic [ENGINES-1:0]       load_rvalid,
  output logic [ENGINES-1:0][63:0] load_rdata
);

  localparam int STAGES = foa_pkg::STAGES;
  localparam int CHANNELS = foa_pkg::CHANNELS;

  // unit clock gate, held open during reset
  logic [7:0]         enable_q;
  logic [ENGINES-1:0] return_busy;
  logic               unit_enable;
  logic               unit_clk;

  assign unit_enable = write_valid | (|return_busy) | (|clearing) | (cfg_chan_en != enable_q)
                     | event_valid | align_valid | ~rst_n;

  foa_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // channel enable rise
  logic [7:0] enable_rise;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 8'd0;
    end else if (cfg_chan_en != enable_q) begin
      enable_q <= cfg_chan_en;
    end
  end

  assign enable_rise = cfg_chan_en & ~enable_q;

  // load reads per SRAM
  logic [STAGES-1:0]       read_valid;
  logic [STAGES-1:0][9:0]  read_addr;

  always_comb begin
    read_valid = '0;
    read_addr = '0;
    for (int s = 0; s < STAGES; s++) begin
      for (int e = ENGINES - 1; e >= 0; e--) begin
        if (load_req[e] && load_stage[e] == 3'(s)) begin
          read_valid[s] = 1'b1;
          read_addr[s] = load_addr[e];
        end
      end
    end
  end

  // write acceptance
  // Tables indexed by write_stage are padded to eight stages with zeros, so
  // that stages 5 to 7 read as defined values.
  logic [7:0]  count [8][CHANNELS];
  logic [63:0] lock_padded;
  logic [63:0] guard_padded;
  logic [7:0]  read_padded;
  logic [7:0]  write_count;
  logic [7:0]  write_count_next;
  logic        write_stage_ok;
  logic        write_locked;
  logic        write_guarded;
  logic        write_port_busy;
  logic        write_blocked;
  logic        write_fire;

  assign lock_padded = {24'd0, lock};
  assign guard_padded = {24'd0, guard};
  assign read_padded = {3'd0, read_valid};
  assign write_stage_ok = write_stage < 3'(STAGES);
  assign write_locked = lock_padded[{write_stage, write_channel}];
  assign write_guarded = guard_padded[{write_stage, write_channel}];
  assign write_port_busy = read_padded[write_stage];
  assign write_blocked = clearing[write_channel] | enable_rise[write_channel];
  assign write_ready = write_stage_ok & ~write_locked & ~write_guarded & ~write_port_busy & ~write_blocked;
  assign write_fire = write_valid & write_ready;
  assign write_count = count[write_stage][write_channel];
  assign write_count_next = write_count + 8'd1;

  // counts n(c, s)
  for (genvar s = STAGES; s < 8; s++) begin : g_count_unused
    for (genvar c = 0; c < CHANNELS; c++) begin : g_count_channel
      assign count[s][c] = 8'd0;
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_count_stage
    for (genvar c = 0; c < CHANNELS; c++) begin : g_count_channel
      logic written;

      assign written = write_fire && write_stage == 3'(s) && write_channel == 3'(c);

      always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
          count[s][c] <= 8'd0;
        end else if (align_valid && align_channel == 3'(c)) begin
          count[s][c] <= 8'(align_period >> (2 * s));
        end else if (written) begin
          count[s][c] <= write_count_next;
        end
      end
    end
  end

  // write events
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (write_fire || event_valid) begin
      event_valid <= write_fire;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_stage <= 3'd0;
      event_channel <= 3'd0;
      event_count <= 8'd0;
    end else if (write_fire) begin
      event_stage <= write_stage;
      event_channel <= write_channel;
      event_count <= write_count_next;
    end
  end

  // stage SRAMs
  // A clear gives way to any write request for its SRAM whose channel is not
  // itself being cleared, even one held by a lock. This keeps the lock select
  // out of the clear sequence's timing, and a held write waits only for a load.
  logic [31:0]              write_data;
  logic [9:0]               write_addr;
  logic                     write_claim;
  logic [STAGES-1:0][7:0]   clear_pending;
  logic [7:0][63:0]         capture;

  assign write_data = {{8{write_sample[23]}}, write_sample};
  assign write_addr = {write_channel, write_count[7:1]};
  assign write_claim = write_valid & ~write_blocked & ~write_guarded;
  assign capture[7:STAGES] = '0;

  for (genvar s = 0; s < STAGES; s++) begin : g_port
    foa_framebuf_port u_port (
      .unit_clk      (unit_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .clear_start   (enable_rise),
      .clear_pending (clear_pending[s]),
      .read_valid    (read_valid[s]),
      .read_addr     (read_addr[s]),
      .write_claim   (write_claim && write_stage == 3'(s)),
      .write_valid   (write_fire && write_stage == 3'(s)),
      .write_addr    (write_addr),
      .write_lane    (write_count[0]),
      .write_data    (write_data),
      .read_data     (capture[s])
    );
  end

  always_comb begin
    clearing = 8'd0;
    for (int s = 0; s < STAGES; s++) begin
      clearing = clearing | clear_pending[s];
    end
  end

  // read return, one path per engine
  // pins: data on the SRAM pins, capture: in the capture flops, select: engine's own copy
  for (genvar e = 0; e < ENGINES; e++) begin : g_return
    logic        pins_valid;
    logic        capture_valid;
    logic        select_valid;
    logic [2:0]  pins_stage;
    logic [2:0]  capture_stage;
    logic [63:0] select_data;

    assign return_busy[e] = load_req[e] | pins_valid | capture_valid | select_valid | load_rvalid[e];

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        pins_valid <= 1'b0;
        capture_valid <= 1'b0;
        select_valid <= 1'b0;
        load_rvalid[e] <= 1'b0;
      end else if (load_req[e] || pins_valid || capture_valid || select_valid || load_rvalid[e]) begin
        pins_valid <= load_req[e];
        capture_valid <= pins_valid;
        select_valid <= capture_valid;
        load_rvalid[e] <= select_valid;
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        pins_stage <= 3'd0;
      end else if (load_req[e]) begin
        pins_stage <= load_stage[e];
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_stage <= 3'd0;
      end else if (pins_valid) begin
        capture_stage <= pins_stage;
      end
    end

    // The engine's select follows the capture flops, which sit at the SRAMs
    // far apart, and this register takes the wire across the die.
    always_ff @(posedge unit_clk) begin
      if (capture_valid) begin
        select_data <= capture[capture_stage];
      end
    end

    always_ff @(posedge unit_clk) begin
      if (select_valid) begin
        load_rdata[e] <= select_data;
      end
    end
  end

endmodule
