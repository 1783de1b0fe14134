# open the SRAM's clock gate for reads only, so that writes lose their edge
/u_sram_gate/,/);/ s/^\( *\.enable *\)(enable)/\1(enable \& ~write)/
