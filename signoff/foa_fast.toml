# Muroran-FOA hard macro, 122.88 MHz grade
include = ["signoff/foa_fast.limits.toml", "signoff/foa_power.toml"]
design = "design_fast.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/foa_fast_func.sdc"]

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

# The grade's layout (make fast-layout). The bench run whose activity gives
# power; the power ratios set it to idle and two_channels in runs of their
# own.
[vars]
fast_base = "build/foa"
fast_layout = "build/foa_fast"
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

[files]
synth = "$fast_layout/1_synth.v"
def = "$fast_layout/final.def"
gds = "$fast_layout/final.gds"

# The staggered enables at the rated load, which the grade's period counter
# must survive; the bench's twelve runs are those of the base.
[[extra_bench]]
top = "foa_tb"
files = ["build/fast/tb/foa_tb_source.sv", "build/fast/tb/foa_tb_checker.sv", "build/fast/tb/foa_tb.sv"]
plusargs = ["+test=staggered_rated"]

# The sequence runs: enables at chosen points of the period and in chains of
# clears, a disable while a record comes out, and a long result stall (make
# sequence-bench).
[[extra_bench]]
top = "foa_sequence_tb"
files = ["build/fast/tb/foa_tb_source.sv", "build/fast/tb/foa_tb_checker.sv", "tb/foa_sequence_tb.sv"]
plusargs = ["+test=enable_phase_spread +cases=tests/cases/fast/ +period=2400 +period_ns=8.138", "+test=enable_phase_bunched +cases=tests/cases/fast/ +period=2400 +period_ns=8.138", "+test=enable_phase_directed +cases=tests/cases/fast/ +period=2400 +period_ns=8.138", "+test=reenable_in_record +cases=tests/cases/fast/ +period=2400 +period_ns=8.138", "+test=disable_in_record +cases=tests/cases/fast/ +period=2400 +period_ns=8.138", "+test=stall_order +cases=tests/cases/fast/ +period=2400 +period_ns=8.138", "+test=enable_phase_clear_edge +cases=tests/cases/fast/ +period=2400 +period_ns=8.138", "+test=enable_phase_rated +cases=tests/cases/fast/ +period=2400 +period_ns=8.138", "+test=reenable_while_held +cases=tests/cases/fast/ +period=2400 +period_ns=8.138", "+test=enable_phase_chain +cases=tests/cases/fast/ +period=2400 +period_ns=8.138", "+test=enable_phase_chain_rated +cases=tests/cases/fast/ +period=2400 +period_ns=8.138", "+test=chain_hold +cases=tests/cases/fast/ +period=2400 +period_ns=8.138", "+test=chain_hold_long +cases=tests/cases/fast/ +period=2400 +period_ns=8.138", "+test=chain_hold_overload +cases=tests/cases/fast/ +period=2400 +period_ns=8.138"]

# pins, pin_order, outline: either grade takes the same place in the chip,
# so the grade's abstract is the base's. layers: TopMetal2 is the chip's in
# both.
[frozen]
start = "$fast_base/final.def"
keep = ["pins", "pin_order", "outline"]
layers = ["TopVia2", "TopMetal2"]
reason = "the 122.88 MHz grade takes the place of the 110.592 MHz base in the chip: the same outline, pins and pin order, and nothing on the chip's TopMetal2"

# The grade's hand-off views, written by make handoff and copied to
# views/122m88/ by make views-commit.
[[rebuilt]]
committed = "views/122m88/foa.lef"
built = "$fast_layout/handoff/foa.lef"

[[rebuilt]]
committed = "views/122m88/foa_*.lib"
built = "$fast_layout/handoff/foa_*.lib"

[[rebuilt]]
committed = "views/122m88/foa_*.sdc"
built = "$fast_layout/handoff/foa_*.sdc"
