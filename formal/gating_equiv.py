# Equivalence of a clock-gated unit with its RTL before the unit clock gates
import os
import time

from pyosys import libyosys as ys

FORMAL_DIR = os.path.dirname(os.path.abspath(__file__))

# Steps of equal history that the induction step may assume, and the bounded
# run from reset that gives the base case for them (reset in the first step).
# A unit can ask for more steps (induction_steps). PROOF_BASE_STEPS can
# lengthen the run, so that a fault that shows only a few cycles after reset
# gives a trace and not just an unproven signal.
INDUCTION_STEPS = 2


def snapshot_current(prefix):
    """The main side's snapshot loads only on an exchange that finds it stale
    or with another clearing value. It matches the old snapshot, which loaded
    on every exchange, because it already holds the counters whenever
    status_stale is low. status_stale exists in the new copy only."""
    pairs = [("status_drops", "drop_count"), ("status_frames", "frame_count"),
             ("status_engine_cycles", "cycle_count"), ("status_engine_frames", "done_count"),
             ("status_new_drops", "drop_pending")]
    return [("snapshot_current", "!" + prefix + "status_stale",
             [(prefix + held, prefix + source) for held, source in pairs])]


def status_skip():
    """The register side loads its status registers only when the snapshot
    differs from them or main_running is low (status_copy, new copy only). A
    skipped load must find them equal already, and the snapshot must not move
    between the compare and the load. It does not, because the main side
    starts no exchange while the request is up and the acknowledge has been
    seen on two edges."""
    fields = [("status_drops", "drops"), ("status_frames", "frames"),
              ("status_engine_cycles", "engine_cycles"), ("status_engine_frames", "engine_frames"),
              ("status_new_drops", "new_drops"), ("status_clearing", "channels_clearing")]
    return [
        ("copy_within_load", "status_copy", [("status_load", 1)]),
        ("snapshot_steady", "transfer_req & ack_synced & ack_seen", [("u_main.exchange", 0)]),
        ("skip_finds_equal", "status_load & !status_copy",
         [(register, snapshot) for snapshot, register in fields] + [("main_running", 1)]),
    ]


# Each unit lists its resets. A signal that the change made different on
# purpose is kept out of the matching (blacklist) and compared instead by an
# invariant (name, condition, signals): the signals are equal in both copies
# whenever the condition, itself a matched signal, is high. An invariant of
# the new copy alone (new_invariants: name, condition, pairs) relates its own
# signals, for a register that the old RTL does not have: each pair (signal,
# signal or constant) is equal in the new copy whenever the condition is
# true. A condition is one signal or several joined by &, each with a
# leading ! for low. An output that only the new RTL has (new_outputs)
# becomes an internal signal.
UNITS = {
    "foa_output": {"resets": ["rst_n"]},
    "foa_scheduler": {"resets": ["rst_n"]},
    "foa_framebuf": {"resets": ["rst_n"]},
    "foa_history": {"resets": ["rst_n"]},
    "foa_regs_main": {
        "resets": ["rst_n"],
        "new_invariants": snapshot_current(""),
    },
    "foa_regs": {
        "resets": ["reg_rst_n", "main_rst_n"],
        # status_copy and status_differs have no old twin, so they are never
        # matched and enter only through these invariants.
        "new_invariants": snapshot_current("u_main.") + status_skip(),
        # The flop optimisation splits off the read selects of words 15 and 21,
        # which no read uses, and drops them from the new copy only. Without it
        # every flop bit stays and is compared.
        "keep_flop_bits": True,
        # The old block took the host word on every edge without an open
        # request, the new one only on the edge that first sees reg_req. Both
        # hold it from that edge until the acknowledge, and the decode reads it
        # only in that time.
        "blacklist": ["host_we", "host_word", "host_wdata"],
        "invariants": [
            ("host_word_held", "req_sampled", ["host_we", "host_word", "host_wdata"]),
        ],
    },
}

FLOPS_WITHOUT_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$sdff": "$sdffe", "$aldff": "$aldffe"}
FLOPS_WITH_ENABLE = {"$dffe", "$adffe", "$sdffe", "$sdffce", "$aldffe", "$dffsre"}


def run(design, command):
    ys.run_pass(command, design)


def sig(module, name):
    wire = module.wire(ys.IdString("\\" + name))
    if wire is None:
        near = sorted(w.name.str() for w in module.wires_.values() if name in w.name.str())[:10]
        raise SystemExit(f"PROOF ERROR: no signal {name} in {module.name.str()} (near: {near})")
    return ys.SigSpec(wire)


def rtl_files(folder):
    names = sorted(f for f in os.listdir(folder) if f.endswith(".sv"))
    # The clock gate is a black box and no proved unit has a 64x64 SRAM. The
    # 1024x64 wrapper is read as it is, with its own clock gate, and only the
    # macro below it is replaced.
    names = [f for f in names if f not in ("foa_clock_gate.sv", "foa_sram_64x64.sv")]
    packages = [f for f in names if f.endswith("_pkg.sv")]
    others = [f for f in names if f not in packages]
    return [os.path.join(folder, f) for f in packages + others]


def tie_scan_enable(module):
    wire = module.wire(ys.IdString("\\scan_en"))
    if wire is None:
        return
    wire.port_input = False
    module.fixup_ports()
    module.connect(ys.SigSpec(wire), ys.SigSpec(ys.State.S0, 1))


def drop_outputs(module, names):
    for name in names:
        wire = module.wire(ys.IdString("\\" + name))
        if wire is None or not wire.port_output:
            raise SystemExit(f"PROOF ERROR: no output {name} in {module.name.str()}")
        wire.port_output = False
    module.fixup_ports()


_names = iter(range(1, 1 << 30))


def new_name(stem):
    return ys.IdString(f"$auto$proof_{stem}${next(_names)}")


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


class BitMap:
    """Plain union of the module's assignments, so that aliases of one net compare equal."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.bits(), right.bits()):
                self.join(bit_key(a), bit_key(b))

    def find(self, key):
        while self.parent.get(key, key) != key:
            key = self.parent[key]
        return key

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # constants stay the representative
            if b[0] == "const":
                a, b = b, a
            self.parent[b] = a

    def __call__(self, signal):
        return [self.find(bit_key(bit)) for bit in signal.bits()]


def ungate(module):
    """Move every flop on a gated clock to the gate's input clock, with the
    gate's enable as a register enable. With zero delays a latch gate that is
    transparent while the clock is low passes exactly the edges at which the
    enable was high, which is what the register enable does."""
    sigmap = BitMap(module)
    gates = {}
    for cell in module.cells_.values():
        if cell.type.str() != "\\foa_clock_gate":
            continue
        gated = sigmap(cell.getPort(ys.IdString("\\gated_clk")))[0]
        clock = sigmap(cell.getPort(ys.IdString("\\clk")))[0]
        clock_signal = cell.getPort(ys.IdString("\\clk"))
        enable = module.Or(new_name("gate_enable"), cell.getPort(ys.IdString("\\enable")),
                           cell.getPort(ys.IdString("\\test_enable")))
        gates[gated] = (clock, clock_signal, enable, cell)

    # gates in series: the outer gate's clock and both enables
    def root(bit):
        clock, clock_signal, enable, _ = gates[bit]
        if clock in gates:
            outer_clock, outer_enable = root(clock)
            return outer_clock, module.And(new_name("gate_chain"), outer_enable, enable)
        return clock_signal, enable

    moved = 0
    for cell in list(module.cells_.values()):
        if not cell.hasPort(ys.IdString("\\CLK")):
            continue
        clock_bit = sigmap(cell.getPort(ys.IdString("\\CLK")))[0]
        if clock_bit not in gates:
            continue
        kind = cell.type.str()
        if not (kind in FLOPS_WITHOUT_ENABLE or kind in FLOPS_WITH_ENABLE):
            raise SystemExit(f"PROOF ERROR: {cell.name.str()} ({kind}) on a gated clock")
        if cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool() is False:
            raise SystemExit(f"PROOF ERROR: {cell.name.str()} takes the falling edge of a gated clock")
        clock, enable = root(clock_bit)
        cell.setPort(ys.IdString("\\CLK"), clock)
        if kind in FLOPS_WITHOUT_ENABLE:
            cell.type = ys.IdString(FLOPS_WITHOUT_ENABLE[kind])
            cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
            cell.setPort(ys.IdString("\\EN"), enable)
        else:
            own = cell.getPort(ys.IdString("\\EN"))
            if not cell.getParam(ys.IdString("\\EN_POLARITY")).as_bool():
                own = module.Not(new_name("en_not"), own)
            cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
            cell.setPort(ys.IdString("\\EN"), module.And(new_name("en_and"), own, enable))
        moved += 1

    # a gated clock must reach flops alone
    for _, _, _, cell in gates.values():
        module.remove(cell)
    gated_bits = set(gates)
    for cell in module.cells_.values():
        for port, signal in cell.connections_.items():
            if any(bit in gated_bits for bit in sigmap(signal)):
                raise SystemExit(f"PROOF ERROR: gated clock reaches {cell.name.str()} port {port.str()}")
    return len(gates), moved


def prepare(design, folder, unit, tag):
    files = rtl_files(folder) + [os.path.join(FORMAL_DIR, "clock_gate.sv"), os.path.join(FORMAL_DIR, "sram_model.sv")]
    run(design, "read_slang --blackboxed-module foa_clock_gate --top " + unit + " " + " ".join(files))
    run(design, "hierarchy -top " + unit)
    run(design, "proc")
    run(design, "flatten")
    run(design, "opt_clean")
    run(design, "memory -nomap")
    run(design, "memory_map")
    run(design, "opt_clean")
    module = design.module(ys.IdString("\\" + unit))
    tie_scan_enable(module)
    if tag == "gate":
        drop_outputs(module, UNITS[unit].get("new_outputs", []))
    gates, moved = ungate(module)
    print(f"PROOF {tag}: {gates} clock gates, {moved} flops moved to an enable")
    if tag == "gate" and moved == 0:
        raise SystemExit(f"PROOF ERROR: no gated flop found in {unit}")
    run(design, "opt_clean")
    run(design, "hierarchy -top " + unit)
    run(design, "async2sync")
    if UNITS[unit].get("keep_flop_bits"):
        run(design, "opt_expr")
        run(design, "opt_clean")
    else:
        run(design, "opt -fast")
    run(design, f"rename {unit} {tag}")


def add_equiv(module, name, gold, gate):
    """One $equiv cell a bit, as the equivalence passes expect."""
    result = module.addWire(ys.IdString("\\" + name), gold.size())
    for bit in range(gold.size()):
        module.addEquiv(new_name("equiv"), gold.extract(bit, 1), gate.extract(bit, 1), ys.SigSpec(result).extract(bit, 1))


def add_assert(module, gold, gate):
    same = module.Eqx(new_name("same"), gold, gate)
    module.addAssert(new_name("assert"), same, ys.SigSpec(ys.State.S1, 1))


def add_invariants(module, config, merged):
    """Compare blacklisted signals while their condition holds. In the proof
    module (merged) the condition is one signal, in the base run each copy has
    its own."""
    for name, condition, signals in config.get("invariants", []):
        if merged:
            gold_held = gate_held = sig(module, condition)
        else:
            gold_held = sig(module, condition + "_gold")
            gate_held = sig(module, condition + "_gate")
        for signal in signals:
            gold = sig(module, signal + "_gold")
            gate = sig(module, signal + "_gate")
            zero = ys.SigSpec(ys.State.S0, gold.size())
            gold = module.Mux(new_name("held"), zero, gold, gold_held)
            gate = module.Mux(new_name("held"), zero, gate, gate_held)
            if merged:
                add_equiv(module, f"proof_{name}_{signal}", gold, gate)
            else:
                add_assert(module, gold, gate)


def named(module, name, signal):
    wire = module.addWire(ys.IdString("\\" + name), signal.size())
    module.connect(ys.SigSpec(wire), signal)
    return ys.SigSpec(wire)


def new_condition(module, condition):
    held = None
    for term in condition.split("&"):
        term = term.strip()
        bit = sig(module, term.lstrip("!") + "_gate")
        if term.startswith("!"):
            bit = module.Not(new_name("held_not"), bit)
        held = bit if held is None else module.And(new_name("held_and"), held, bit)
    return held


def add_new_invariants(module, config, merged):
    """Compare pairs of signals of the new copy while its condition holds, as
    $equiv cells that the induction assumes and proves like any other, or as
    assertions in the base run."""
    for name, condition, pairs in config.get("new_invariants", []):
        held = new_condition(module, condition)
        for signal, reference in pairs:
            value = sig(module, signal + "_gate")
            if isinstance(reference, int):
                expected = ys.SigSpec(ys.Const(reference, value.size()))
                reference = f"{signal}_expected"
            else:
                expected = sig(module, reference + "_gate")
            zero = ys.SigSpec(ys.State.S0, value.size())
            value = module.Mux(new_name("held"), zero, value, held)
            expected = module.Mux(new_name("held"), zero, expected, held)
            if merged:
                # named, so that an unproven bit reads as the pair that broke
                expected = named(module, f"proof_{name}.{reference}", expected)
                value = named(module, f"proof_{name}.{signal}", value)
                add_equiv(module, f"proof_{name}.{signal}_equal", expected, value)
            else:
                add_assert(module, expected, value)


def check_sram_matching(module):
    """The SRAM stand-in is only sound if its access registers are compared,
    so every one of them must have found its partner."""
    names = {wire.name.str() for wire in module.wires_.values()}
    kept = (".access_parity", ".last_write", ".last_read", ".last_mode", ".last_addr", ".last_mask", ".last_bits")
    copies = [name for name in names if name.endswith(tuple(k + s for k in kept for s in ("_gold", "_gate")))]
    lone = sorted(name for name in copies if name[:-5] not in names)
    if lone:
        raise SystemExit(f"PROOF ERROR: SRAM inputs not matched: {lone}")
    return sum(1 for name in names if name.endswith(".access_parity"))


def check_driven(module):
    """A flop that one copy lost to optimisation is left undriven, and the
    matching ties it to x. Its comparison would fail for a reason that is not
    in the design, so stop here instead. Array words that neither copy uses
    are undriven in both, under the same name, and are left alone."""
    loose = {}
    for left, right in module.connections():
        if right.is_fully_undef():
            for bit in left.bits():
                loose.setdefault(bit.wire.name.str(), set()).add(bit.offset)
    lone = []
    for name, bits in loose.items():
        if name.startswith("$"):
            lone.append(name)
        elif name.endswith(("_gold", "_gate")):
            other = name[:-5] + ("_gate" if name.endswith("_gold") else "_gold")
            if loose.get(other) != bits:
                lone.append(name)
    if lone:
        raise SystemExit(f"PROOF ERROR: undriven in one copy: {sorted(lone)[:10]}")


def unproven(module):
    cells = []
    for cell in module.cells_.values():
        if cell.type.str() == "$equiv":
            if cell.getPort(ys.IdString("\\A")) != cell.getPort(ys.IdString("\\B")):
                cells.append(cell)
    return cells


def main():
    # yosys -y passes no arguments to the script, so formal.mk sets these
    unit = os.environ["PROOF_UNIT"]
    out = os.environ["PROOF_OUT"]
    config = UNITS[unit]
    steps = config.get("induction_steps", INDUCTION_STEPS)
    base_steps = max(steps + 1, int(os.environ.get("PROOF_BASE_STEPS", "0")))
    os.makedirs(out, exist_ok=True)
    start = time.time()

    design = ys.Design()
    prepare(design, os.environ["PROOF_OLD_RTL"], unit, "gold")
    run(design, "design -stash old")
    prepare(design, os.environ["PROOF_NEW_RTL"], unit, "gate")
    run(design, "design -copy-from old -as gold gold")
    run(design, "design -save both")

    blacklist = os.path.join(out, "blacklist.txt")
    with open(blacklist, "w") as handle:
        handle.write("".join(name + "\n" for name in config.get("blacklist", [])))

    # induction step
    run(design, f"equiv_make -blacklist {blacklist} gold gate equiv")
    run(design, "hierarchy -top equiv")
    module = design.module(ys.IdString("\\equiv"))
    srams = check_sram_matching(module)
    check_driven(module)
    run(design, f"equiv_simple -seq {steps}")
    # The invariants are added only now, because the induction assumes only
    # the cells still unproven, and a lemma that equiv_simple proved would
    # drop out of it.
    add_invariants(module, config, merged=True)
    add_new_invariants(module, config, merged=True)
    run(design, f"equiv_induct -seq {steps}")
    run(design, "equiv_status")
    total = sum(1 for cell in module.cells_.values() if cell.type.str() == "$equiv")
    failed = unproven(module)
    # The list also goes to a file of its own, because this output and the
    # log of the passes can interleave in the middle of a line.
    with open(os.path.join(out, "unproven.txt"), "w") as handle:
        for cell in failed:
            gold = ys.log_signal(cell.getPort(ys.IdString("\\A")))
            gate = ys.log_signal(cell.getPort(ys.IdString("\\B")))
            print(f"PROOF unproven: {gold} against {gate}", flush=True)
            handle.write(f"{gold} against {gate}\n")

    # base case: every matched signal equal for the first steps after reset,
    # from flops that start at zero in both copies
    run(design, "design -load both")
    run(design, f"equiv_make -make_assert -blacklist {blacklist} gold gate base")
    run(design, "hierarchy -top base")
    add_invariants(design.module(ys.IdString("\\base")), config, merged=False)
    add_new_invariants(design.module(ys.IdString("\\base")), config, merged=False)
    resets = " ".join(f"-set-at 1 {name} 0" for name in config["resets"])
    report = os.path.join(out, "base_case.txt")
    run(design, f"tee -o {report} sat -seq {base_steps} -prove-asserts -set-init-zero {resets} -show-inputs base")
    with open(report) as handle:
        base = "PASS" if "no model found: SUCCESS" in handle.read() else "FAIL"

    if base == "FAIL":
        verdict = "FAIL"
    elif failed:
        verdict = "UNDECIDED"
    else:
        verdict = "PASS"
    detail = (f"{total - len(failed)}/{total} signals proved, base {base_steps} steps {base.lower()}, "
              f"{srams} SRAMs compared at their pins")
    with open(os.path.join(out, "verdict"), "w") as handle:
        handle.write(f"{unit} {verdict} {time.time() - start:.0f} s ({detail})\n")


main()
