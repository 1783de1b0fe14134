# Muroran-FOA hard macro: implementation settings
include = ["signoff/foa.limits.toml", "signoff/foa_power.toml"]
design = "design.json"
patience = 3

[files]
synth = "$layout/1_synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/foa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/foa_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow"

# the bench run whose activity gives power; the power ratios set it to idle
# and two_channels in runs of their own
[vars]
layout = "build/foa"
power_run = "workload"

[power]
mode = "func"
workload = "test=$power_run"
from_ns = "${power_run}_start_ns"
to_ns = "${power_run}_end_ns"

# The kit's extra rules run on one core for over an hour at this size, and a
# release leaves them out above 10,000 cells. The density rules stay off
# here: they include TM2.c, a global TopMetal2 density of 25% that only the
# chip's supply straps can give, since TopMetal2 is the chip's. The filled
# GDS meets every other density rule, which make density-check holds with
# the kit's own deck.
[decks]
extra_rules = false

# The sequence runs: enables at chosen points of the period and in chains of
# clears, a disable while a record comes out, and a long result stall (make
# sequence-bench).
[[extra_bench]]
top = "foa_sequence_tb"
files = ["tb/foa_tb_source.sv", "tb/foa_tb_checker.sv", "tb/foa_sequence_tb.sv"]
plusargs = ["+test=enable_phase_spread", "+test=enable_phase_bunched", "+test=enable_phase_directed", "+test=reenable_in_record", "+test=disable_in_record", "+test=stall_order", "+test=enable_phase_clear_edge", "+test=enable_phase_rated", "+test=reenable_while_held", "+test=enable_phase_chain", "+test=enable_phase_chain_rated", "+test=chain_hold", "+test=chain_hold_long", "+test=chain_hold_overload"]

# register port bits that no register field takes
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "byte address bits 1:0 are ignored and no register has fields in write data bits 15:12 or 31:20"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.transfer_req", "u_regs.u_main.transfer_ack"]
reason = "the four-phase handshake's request and acknowledge, each through foa_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset.stage1", "u_main_reset.stage2"]
modes = ["func"]
reason = "the main reset, asserted at once and released through foa_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.stage1", "u_reg_reset.stage2"]
modes = ["func"]
reason = "the register reset, asserted at once and released through foa_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode takes the resets straight from the pins in scan shift, where they are held inactive"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_chan_en", "u_regs.config_hop_log2", "u_regs.config_lin_log2", "u_regs.config_exp_shift"]
to = ["u_regs.u_main.cfg_chan_en", "u_regs.u_main.cfg_hop_log2", "u_regs.u_main.cfg_lin_log2", "u_regs.u_main.cfg_exp_shift"]
reason = "configuration snapshot, steady while the request is high; the shadow loads once on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_main.status_new_drops", "u_regs.u_main.status_frames", "u_regs.u_main.status_engine_frames", "u_regs.u_main.status_engine_cycles", "u_regs.u_main.status_drops", "u_regs.u_main.status_clearing"]
to = ["u_regs.new_drops", "u_regs.frames", "u_regs.engine_frames", "u_regs.engine_cycles", "u_regs.drops", "u_regs.channels_clearing", "u_regs.status_copy"]
reason = "status snapshot, steady while the acknowledge is high; the register side compares it with its registers on the edge that raises the status load and loads it on the next, both after the synchronised acknowledge"

# The hand-off views are the ECO'd block's, so signoff/foa_eco.toml
# compares them with the committed ones.
