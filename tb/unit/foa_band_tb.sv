// Band unit testbench: frames from tests/cases/unit/band against the model
`timescale 1ns/1ps
module foa_band_tb;
  import foa_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.521 clk = ~clk;

  logic         bin_valid = 1'b0;
  logic [20:0]  bin_re = '0;
  logic [20:0]  bin_im = '0;
  logic [7:0]   bin_index = '0;
  logic         bin_last = 1'b0;
  logic [2:0]   bin_channel = '0;
  logic [2:0]   bin_stage = '0;
  logic         bin_epoch = 1'b0;
  logic [3:0]   bin_exponent = '0;
  logic         hold_full;
  logic         hold_valid;
  logic         hold_ready = 1'b0;
  logic [383:0] hold_sums;
  logic [3:0]   hold_exponent;
  logic [2:0]   hold_channel;
  logic [2:0]   hold_stage;
  logic         hold_epoch;

  foa_band dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .bin_valid     (bin_valid),
    .bin_re        (bin_re),
    .bin_im        (bin_im),
    .bin_index     (bin_index),
    .bin_last      (bin_last),
    .bin_channel   (bin_channel),
    .bin_stage     (bin_stage),
    .bin_epoch     (bin_epoch),
    .bin_exponent  (bin_exponent),
    .hold_full     (hold_full),
    .hold_valid    (hold_valid),
    .hold_ready    (hold_ready),
    .hold_sums     (hold_sums),
    .hold_exponent (hold_exponent),
    .hold_channel  (hold_channel),
    .hold_stage    (hold_stage),
    .hold_epoch    (hold_epoch)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // holding register flags
  always @(posedge clk) begin
    if (rst_n && hold_full !== hold_valid) begin
      $display("ERROR cycle %0d: hold_full %b differs from hold_valid %b", cycle, hold_full, hold_valid);
      errors++;
    end
  end

  // gated clock activity
  int gated_edges = 0;

  always @(posedge dut.gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  task automatic fail_now(input string message);
    $display("ERROR %s", message);
    $display("BENCH FAIL");
    $fatal(1, "band bench stopped");
  endtask

  // Stimulus changes on the falling edge. Driven on the rising edge, it can
  // reach flops behind a unit clock gate in the same edge under Verilator.
  initial begin
    string path;
    string line;
    int fd;
    int count;
    int stage;
    int channel;
    int epoch;
    int exponent;
    int release_delay;
    int index [129];
    int re [129];
    int im [129];
    int gap [129];
    logic [47:0] expected [8];
    int wait_cycles;
    int idle_start;

    if ($value$plusargs("dump=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, foa_band_tb);
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      fail_now("no +vectors= file given");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail_now($sformatf("cannot open %s", path));
    end
    void'($fgets(line, fd));
    if ($fscanf(fd, "frames %d\n", count) != 1) begin
      fail_now("no frame count");
    end

    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int frame = 0; frame < count; frame++) begin
      if ($fscanf(fd, "frame %d %d %d %d %d\n", stage, channel, epoch, exponent, release_delay) != 5) begin
        fail_now($sformatf("frame %0d header unreadable", frame));
      end
      for (int b = 0; b < 129; b++) begin
        if ($fscanf(fd, "%d %d %d %d\n", index[b], re[b], im[b], gap[b]) != 4) begin
          fail_now($sformatf("frame %0d bin %0d unreadable", frame, b));
        end
      end
      for (int j = 0; j < 8; j++) begin
        if ($fscanf(fd, "%h\n", expected[j]) != 1) begin
          fail_now($sformatf("frame %0d sum %0d unreadable", frame, j));
        end
      end

      // bins, as an engine sends them
      wait_cycles = 0;
      while (hold_full) begin
        @(negedge clk);
        wait_cycles++;
        if (wait_cycles > 100) begin
          fail_now($sformatf("holding register still full before frame %0d", frame));
        end
      end
      for (int b = 0; b < 129; b++) begin
        repeat (gap[b]) begin
          bin_valid = 1'b0;
          @(negedge clk);
        end
        bin_valid = 1'b1;
        bin_index = 8'(index[b]);
        bin_re = 21'(re[b]);
        bin_im = 21'(im[b]);
        bin_last = (b == 128);
        bin_channel = 3'(channel);
        bin_stage = 3'(stage);
        bin_epoch = epoch[0];
        bin_exponent = 4'(exponent);
        @(negedge clk);
      end
      bin_valid = 1'b0;
      bin_last = 1'b0;

      // holding register
      wait_cycles = 0;
      while (!hold_valid) begin
        @(negedge clk);
        wait_cycles++;
        if (wait_cycles > 20) begin
          fail_now($sformatf("frame %0d never reached the holding register", frame));
        end
      end
      if (hold_stage !== 3'(stage) || hold_channel !== 3'(channel) || hold_epoch !== epoch[0]
          || hold_exponent !== 4'(exponent)) begin
        $display("ERROR frame %0d: tag %0d %0d %0d %0d, expected %0d %0d %0d %0d", frame,
                 hold_stage, hold_channel, hold_epoch, hold_exponent, stage, channel, epoch, exponent);
        errors++;
      end
      for (int j = 0; j < 8; j++) begin
        if (hold_sums[48*j +: 48] !== expected[j]) begin
          $display("ERROR frame %0d band %0d: sum %h, expected %h", frame, j, hold_sums[48*j +: 48], expected[j]);
          errors++;
        end
      end

      // The unit clock must stop while the frame only waits in the holding register.
      @(negedge clk);
      idle_start = gated_edges;
      repeat (release_delay) @(negedge clk);
      if (release_delay > 0 && gated_edges != idle_start) begin
        $display("ERROR frame %0d: unit clock ran %0d edges while idle", frame, gated_edges - idle_start);
        errors++;
      end
      hold_ready = 1'b1;
      @(negedge clk);
      hold_ready = 1'b0;
      @(negedge clk);
      if (hold_valid) begin
        $display("ERROR frame %0d: holding register not released", frame);
        errors++;
      end
    end

    $fclose(fd);
    repeat (4) @(negedge clk);
    $display("frames %0d, errors %0d", count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "band bench failed");
    end
  end

endmodule
