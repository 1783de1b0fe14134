// Port digest and mutant state counts, bound into the testbench for mutant runs
module foa_port_digest (
  input logic        clk,
  input logic        clk_reg,
  input logic        smp_ready,
  input logic        res_valid,
  input logic        res_last,
  input logic [63:0] res_data,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic        reg_irq
);

  localparam logic [63:0] PRIME = 64'h0000_0100_0000_01B3;

  // digests of the outputs in every cycle of their clock
  logic [63:0] main_digest = 64'hCBF2_9CE4_8422_2325;
  logic [63:0] reg_digest = 64'hCBF2_9CE4_8422_2325;

  always @(posedge clk) begin
    main_digest <= ((main_digest ^ res_data) * PRIME) ^ {61'd0, smp_ready, res_valid, res_last};
  end

  always @(posedge clk_reg) begin
    reg_digest <= ((reg_digest ^ {reg_rdata, 30'd0, reg_ack, reg_irq}) * PRIME);
  end

  // Each mutant gets two counts: the cycles in which its mutated signal
  // differs from the design's, and the cycles in which that difference
  // reaches a register or an output.
  longint store_unready = 0;
  longint line14_open = 0;
  longint line13_passed = 0;
  longint swap_differs = 0;
  longint split_swap = 0;
  longint line31_done = 0;
  longint line31_overtaken = 0;
  longint band_above = 0;
  longint killed_commit = 0;

  always @(posedge clk) begin
    if (foa_tb.dut.u_averager.state == 4'd8 && foa_tb.dut.u_averager.rec_valid && !foa_tb.dut.u_averager.rec_ready) begin
      store_unready <= store_unready + 1;
    end
    if (foa_tb.dut.u_decimator.u_lines.pending[14] && !foa_tb.dut.u_decimator.u_lines.position[14][0]) begin
      line14_open <= line14_open + 1;
    end
    if (foa_tb.dut.u_decimator.job_done && foa_tb.dut.u_decimator.job_line != 6'd31) begin
      line31_done <= line31_done + 1;
    end
    if (foa_tb.dut.u_decimator.u_lines.found && foa_tb.dut.u_decimator.u_lines.choice == 6'd13
        && foa_tb.dut.u_decimator.u_lines.pending[14] && !foa_tb.dut.u_decimator.u_lines.position[14][0]) begin
      line13_passed <= line13_passed + 1;
    end
    if (foa_tb.dut.u_decimator.u_lines.pending[31] && foa_tb.dut.u_decimator.job_done
        && foa_tb.dut.u_decimator.job_line != 6'd31
        && !(foa_tb.dut.u_decimator.filter_write && foa_tb.dut.u_decimator.dest_line == 6'd31)) begin
      line31_overtaken <= line31_overtaken + 1;
    end
    if (foa_tb.dut.g_engine[0].u_band.part_valid
        && foa_tb.dut.g_engine[0].u_band.part_upper >= foa_tb.dut.g_engine[0].u_band.part_band_count
        && foa_tb.dut.g_engine[0].u_band.part_upper <= 4'd8) begin
      band_above <= band_above + 1;
    end
    if (foa_tb.dut.u_decimator.job_state == 3'd3 && foa_tb.dut.u_decimator.job_kill
        && !foa_tb.dut.u_decimator.dest_is_line) begin
      killed_commit <= killed_commit + 1;
    end
  end

  // the operand select of engine 1 as the mutant would hold it
  logic swap_as_mutant = 1'b0;

  always @(posedge foa_tb.dut.g_engine[1].u_engine.gated_clk) begin
    swap_as_mutant <= foa_tb.dut.g_engine[1].u_engine.capture_fly & foa_tb.dut.g_engine[1].u_engine.capture_swap;
    if (foa_tb.dut.g_engine[1].u_engine.select_swap != swap_as_mutant) begin
      swap_differs <= swap_differs + 1;
    end
    if (foa_tb.dut.g_engine[1].u_engine.operand_load
        && foa_tb.dut.g_engine[1].u_engine.select_swap != swap_as_mutant) begin
      split_swap <= split_swap + 1;
    end
  end

  final begin
    $display("mutant states: m001 %0d/%0d m007 %0d/%0d m028 %0d/%0d m091 %0d/%0d m094 %0d/%0d m108 %0d/%0d",
             store_unready, store_unready, line14_open, line13_passed, swap_differs, split_swap,
             line31_done, line31_overtaken, band_above, band_above, killed_commit, killed_commit);
    $display("PORT DIGEST %016h %016h", main_digest, reg_digest);
  end

endmodule

bind foa_tb foa_port_digest u_port_digest (
  .clk       (clk),
  .clk_reg   (clk_reg),
  .smp_ready (smp_ready),
  .res_valid (res_valid),
  .res_last  (res_last),
  .res_data  (res_data),
  .reg_ack   (reg_ack),
  .reg_rdata (reg_rdata),
  .reg_irq   (reg_irq)
);
