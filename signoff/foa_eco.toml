# Muroran-FOA hard macro at 110.592 MHz with the address error interrupt
include = ["signoff/foa.limits.toml", "signoff/foa_power.toml"]
design = "design_eco.json"
patience = 3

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

# The block's layout, from its patched sources (make eco-layout). The bench
# run whose activity gives power; the power ratios set it to idle and
# two_channels in runs of their own.
[vars]
eco_base = "build/foa"
eco_layout = "build/foa_eco"
power_run = "workload"

[power]
mode = "func"
workload = "test=$power_run"
from_ns = "${power_run}_start_ns"
to_ns = "${power_run}_end_ns"

# As for the base: the extra rules run for over an hour on one core, and the
# density rules include TM2.c, which only the chip's straps can meet.
[decks]
extra_rules = false

# The sequence runs: enables at chosen points of the period and in chains of
# clears, a disable while a record comes out, and a long result stall (make
# sequence-bench).
[[extra_bench]]
top = "foa_sequence_tb"
files = ["build/eco/tb/foa_tb_source.sv", "build/eco/tb/foa_tb_checker.sv", "tb/foa_sequence_tb.sv"]
plusargs = ["+test=enable_phase_spread", "+test=enable_phase_bunched", "+test=enable_phase_directed", "+test=reenable_in_record", "+test=disable_in_record", "+test=stall_order", "+test=enable_phase_clear_edge", "+test=enable_phase_rated", "+test=reenable_while_held", "+test=enable_phase_chain", "+test=enable_phase_chain_rated", "+test=chain_hold", "+test=chain_hold_long", "+test=chain_hold_overload"]

[files]
synth = "$eco_layout/1_synth.v"
def = "$eco_layout/final.def"
gds = "$eco_layout/final.gds"

# pins, pin_order, outline: the block takes the base's place in the chip,
# with the same abstract. layers: TopMetal2 is the chip's.
[frozen]
start = "$eco_base/final.def"
keep = ["pins", "pin_order", "outline"]
layers = ["TopVia2", "TopMetal2"]
reason = "the block with the address error takes the place of the base in the chip: the same outline, pins and pin order, and nothing on the chip's TopMetal2"

# The hand-off views of the 110.592 MHz grade are this block's, written by
# make handoff and copied to views/110m592/ by make views-commit.
[[rebuilt]]
committed = "views/110m592/foa.lef"
built = "$eco_layout/handoff/foa.lef"

[[rebuilt]]
committed = "views/110m592/foa_*.lib"
built = "$eco_layout/handoff/foa_*.lib"

[[rebuilt]]
committed = "views/110m592/foa_*.sdc"
built = "$eco_layout/handoff/foa_*.sdc"
