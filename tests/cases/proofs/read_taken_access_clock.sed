# clock read_taken from a gate that opens only on an SRAM access, which is
# closed in the cycle after a lone read, when read_taken must fall
/^  logic capture_clk;$/a\
  logic access_clk;\
\
  foa_clock_gate u_access_gate (\
    .clk         (unit_clk),\
    .enable      (sram_enable),\
    .test_enable (scan_en),\
    .gated_clk   (access_clk)\
  );
/^  logic read_taken;$/,/^  end$/ s/posedge unit_clk/posedge access_clk/
