// Unit testbench for the record FIFO
module foa_output_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 9.042;
  localparam int DEPTH = 34;
  localparam int ROOM = 17;
  localparam real RESET_NS = 100.0;

  logic        clk = 1'b0;
  logic        rst_pin_n = 1'b1;
  logic        rst_n;
  logic        rec_valid = 1'b0;
  logic        rec_ready;
  logic        rec_last = 1'b0;
  logic [63:0] rec_data = '0;
  logic        rec_room;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic        res_last;
  logic [63:0] res_data;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  foa_reset_sync u_reset (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  foa_output dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_last  (rec_last),
    .rec_data  (rec_data),
    .rec_room  (rec_room),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_last  (res_last),
    .res_data  (res_data)
  );

  int errors = 0;
  bit powered_up = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // traffic settings, changed by the test sequence
  int valid_percent = 0;
  int ready_percent = 0;
  bit record_mode = 1'b0;

  // producer: random words, or whole records started only while rec_room is high
  int record_left = 0;
  bit record_word = 1'b0;

  always @(posedge clk) begin
    if (record_word && rec_valid && !rec_ready) begin
      fail("rec_ready fell inside a record that started with rec_room high");
    end
    if (!rec_valid || rec_ready) begin
      if (record_left > 0) begin
        rec_valid <= 1'b1;
        rec_data <= {$urandom, $urandom};
        rec_last <= (record_left == 1);
        record_left <= record_left - 1;
        record_word <= 1'b1;
      end else if (record_mode) begin
        rec_valid <= 1'b0;
        record_word <= 1'b0;
        if (!rec_valid && rec_room && rst_n && $urandom_range(99) < valid_percent) begin
          record_left <= 1 + 2 * (4 + 2 * $urandom_range(2));
        end
      end else begin
        rec_valid <= ($urandom_range(99) < valid_percent);
        rec_data <= {$urandom, $urandom};
        rec_last <= ($urandom_range(7) == 0);
        record_word <= 1'b0;
      end
    end
  end

  // consumer
  always @(posedge clk) begin
    res_ready <= ($urandom_range(99) < ready_percent);
  end

  // scoreboard
  logic [64:0] expected [$];
  int          occupancy = 0;
  int          carried = 0;
  int          cycles_after_reset = 0;
  bit          stalled = 1'b0;
  logic [64:0] stalled_word;
  int          words_out = 0;
  int          full_cycles = 0;
  int          room_rises = 0;
  int          early_writes = 0;
  bit          room_prev = 1'b0;

  always @(posedge clk) begin
    if (!powered_up) begin
      expected.delete();
    end else if (!rst_n) begin
      if (res_valid) begin
        fail("res_valid high in reset");
      end
      expected.delete();
      occupancy = 0;
      carried = 0;
      cycles_after_reset = 0;
      stalled = 1'b0;
    end else begin
      if (cycles_after_reset == 0) begin
        if (rec_ready || rec_room || res_valid) begin
          fail("handshake high in the first cycle after reset");
        end
      end else begin
        if (rec_ready != (occupancy < DEPTH)) begin
          fail($sformatf("rec_ready %0d with %0d words held", rec_ready, occupancy));
        end
        if (rec_room != (DEPTH - occupancy >= ROOM)) begin
          fail($sformatf("rec_room %0d with %0d words held", rec_room, occupancy));
        end
      end
      if (res_valid && occupancy == 0) begin
        fail("res_valid with nothing held");
      end
      if (!res_valid && carried > 0) begin
        fail("a held word is not presented");
      end
      if (stalled && (!res_valid || {res_last, res_data} != stalled_word)) begin
        fail("result word changed while res_ready was low");
      end

      if (res_valid && res_ready) begin
        if (expected.size() == 0) begin
          fail("result word that was never written");
        end else begin
          if ({res_last, res_data} != expected[0]) begin
            fail($sformatf("got last %0d data %016h, expected last %0d data %016h",
                           res_last, res_data, expected[0][64], expected[0][63:0]));
          end
          void'(expected.pop_front());
        end
        occupancy--;
        words_out++;
      end
      carried = occupancy;
      if (rec_valid && rec_ready) begin
        expected.push_back({rec_last, rec_data});
        occupancy++;
        if (cycles_after_reset == 1) begin
          early_writes++;
        end
      end

      if (occupancy == DEPTH) begin
        full_cycles++;
      end
      if (rec_room && !room_prev) begin
        room_rises++;
      end
      room_prev = rec_room;
      stalled = res_valid && !res_ready;
      stalled_word = {res_last, res_data};
      cycles_after_reset++;
    end
  end

  // sequence tasks
  task automatic run_phase(input int valid_pct, input int ready_pct, input bit records, input int cycles);
    valid_percent = valid_pct;
    ready_percent = ready_pct;
    record_mode = records;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic pulse_reset(input real length_ns);
    #($urandom_range(9000) / 1000.0);
    rst_pin_n = 1'b0;
    #(length_ns);
    rst_pin_n = 1'b1;
  endtask

  initial begin
    int words_before;

    // Flops start random, and a reset that is low from the start only acts at a clock edge in
    // simulation, so checks begin once the reset has seen a few edges.
    #1.0;
    rst_pin_n = 1'b0;
    #(RESET_NS);
    powered_up = 1'b1;
    #(2.0 * RESET_NS);
    rst_pin_n = 1'b1;
    repeat (5) @(posedge clk);

    // full rate both ways
    words_before = words_out;
    run_phase(100, 100, 1'b0, 2000);
    if (words_out - words_before < 1990) begin
      fail($sformatf("only %0d words in 2000 cycles at full rate", words_out - words_before));
    end

    // fill with the stream stopped, then drain
    run_phase(100, 0, 1'b0, 100);
    if (occupancy != DEPTH || rec_ready) begin
      fail($sformatf("stopped stream holds %0d words", occupancy));
    end
    run_phase(0, 100, 1'b0, 100);
    if (occupancy != 0 || res_valid) begin
      fail("FIFO did not drain");
    end

    // random back-pressure
    run_phase(50, 50, 1'b0, 5000);
    run_phase(90, 30, 1'b0, 5000);
    run_phase(30, 90, 1'b0, 5000);
    for (int burst = 0; burst < 40; burst++) begin
      run_phase(80, 100 * (burst % 2), 1'b0, $urandom_range(60, 5));
    end

    // records paced by rec_room
    run_phase(100, 20, 1'b1, 8000);
    run_phase(100, 60, 1'b1, 8000);
    run_phase(100, 100, 1'b1, 4000);

    // resets in mid-traffic, with the producer still offering a word as each reset ends
    for (int trial = 0; trial < 30; trial++) begin
      fork
        run_phase(90, 40 + 20 * (trial % 3), 1'b0, 400);
        begin
          repeat ($urandom_range(300, 40)) @(posedge clk);
          pulse_reset(RESET_NS + $urandom_range(20000) / 1000.0);
        end
      join
    end

    run_phase(0, 100, 1'b0, 200);
    if (expected.size() != 0 || occupancy != 0) begin
      fail($sformatf("%0d words never came out", expected.size()));
    end
    if (full_cycles == 0 || room_rises < 10 || early_writes < 10) begin
      fail("full FIFO, rec_room changes or writes right after reset were not reached");
    end

    $display("words out %0d, cycles full %0d, rec_room rises %0d, writes as reset ends %0d",
             words_out, full_cycles, room_rises, early_writes);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
