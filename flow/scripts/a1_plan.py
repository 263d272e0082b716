"""The A1 changes mapped onto spare cells of the A0 routed database, written as connections for flow/a1_eco.tcl."""

import argparse
import math
import re
import sys

import odb
from a1_logic import Logic, patterns, read_functions

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--flavours", default="RVT LVT SLVT")
parser.add_argument("--plan", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--max-gates", type=int, default=29, help="most spare cells for one change")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
functions = read_functions(args.platform, args.flavours.split())
logic = Logic(block, functions)


def fail(message):
    sys.exit(f"a1_plan: {message}")


if not functions:
    fail(f"no cell functions in {args.platform}")


# Registers by their RTL names. Every flip-flop of the kit gives QN only, so a register is read inverted.
def register(name):
    # odb keeps the brackets of a bus bit escaped in instance names
    inst = block.findInst(re.sub(r"([\[\]])", r"\\\1", name) + "_reg")
    if inst is None:
        fail(f"no register {name} in {args.input}")
    return inst


def inverted(name):
    return register(name).findITerm("QN").getNet()


def net_named(name):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in {args.input}")
    return net


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def clock_root(net):
    """The clock port behind a leaf net through buffers and inverters, or None behind a gate."""
    for _ in range(64):
        if net is None:
            return None
        if net.getName() in ("clk", "pclk") and net.getBTerms():
            return net.getName()
        source = logic.driver(net)
        if source is None or not re.match(r"^(BUF|INV|CKINV|HB)", source.getInst().getMaster().getName()):
            return None
        net = source.getInst().findITerm("A").getNet()
    return None


def computes(net, leaves, expected):
    """True when the net depends on the leaves only and its function over them is the expected one."""
    support = logic.support(net, limit=len(leaves))
    if support is None or not support <= set(leaves):
        return False
    values, ones = patterns(leaves)
    return logic.value(net, values, ones) == expected(values, ones) & ones


def matches(title, leaves, expected, depth=5):
    """Nets within a few gates of the leaves whose function over them, and only them, is the expected one."""
    found = [net for net in logic.fanout([net_named(leaf) for leaf in leaves], depth) if computes(net, leaves, expected)]
    if not found:
        fail(f"no net computes {title}")
    return found


def root(title, nets):
    """The one net of a set that no other net of the set drives through a buffer."""
    names = {net.getName() for net in nets}
    roots = [net for net in nets if not any(pin is not None and pin.getName() in names
                                            for pin in logic.inputs(logic.driver(net)).values())]
    if len(roots) != 1:
        fail(f"{len(roots)} independent nets compute {title}, expected one: {sorted(names)}")
    return roots[0]


def nearest(nets, point):
    """The copy of a value whose pins lie nearest to a point, so that its wire grows the least. A port's own
    net is taken last, since its load is part of the port's budget."""
    def distance(net):
        pins = [math.dist(centre(iterm.getInst()), point) for iterm in net.getITerms()]
        return (bool(net.getBTerms()), min(pins, default=math.inf))
    return min(nets, key=distance)


# Spare clusters from place_spares.py: a tie cell whose net holds every input low, five gates and two
# scan flip-flops. A spare is free while its inputs are on the tie net and a gate's output is open.
class Spares:
    def __init__(self):
        self.free = {}
        name = re.compile(r"^spare_(\d+)_(nand2|nor2|inv|ao22|aoi22|flop)(?:_\d+)?$")
        for inst in block.getInsts():
            match = name.match(inst.getName())
            if match is None:
                continue
            tie = block.findNet(f"spare_{match.group(1)}_low")
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()
                      and iterm.getMTerm().getName() not in ("CLK", "SE", "SI")]
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            tied = all(iterm.getNet() is not None and iterm.getNet() == tie for iterm in inputs)
            open_output = match.group(2) == "flop" or all(iterm.getNet() is None for iterm in outputs)
            if tied and open_output:
                self.free.setdefault(match.group(2), []).append(inst)

    def take(self, kind, point, accept=lambda inst: True):
        candidates = [inst for inst in self.free.get(kind, []) if accept(inst)]
        if not candidates:
            fail(f"no free spare {kind} left")
        inst = min(candidates, key=lambda inst: math.dist(centre(inst), point))
        self.free[kind].remove(inst)
        return inst


spares = Spares()
plan = []
records = []
inputs_by_kind = {"nand2": ("A", "B"), "nor2": ("A", "B"), "inv": ("A",), "ao22": ("A1", "A2", "B1", "B2"),
                  "aoi22": ("A1", "A2", "B1", "B2")}


def run(steps):
    """Steps of the plan, carried out on the database in memory too, so that the new logic is checked before routing."""
    for step in steps:
        plan.append(step)
        if step[0] == "net":
            if block.findNet(step[1]) is not None:
                fail(f"net {step[1]} exists already")
            odb.dbNet_create(block, step[1])
            continue
        _, inst_name, pin, net_name = step
        inst = block.findInst(inst_name)
        iterm = inst.findITerm(pin)
        kept = inst.isDoNotTouch()
        inst.setDoNotTouch(False)
        old = iterm.getNet()
        if old is not None:
            kept_net = old.isDoNotTouch()
            old.setDoNotTouch(False)
            iterm.disconnect()
            old.setDoNotTouch(kept_net)
        iterm.connect(net_named(net_name))
        inst.setDoNotTouch(kept)


class Change:
    """One change: spare cells taken near a point of its existing logic, joined to existing nets and to each other."""

    def __init__(self, title):
        self.title = title
        self.cells = []
        self.lines = []
        self.point = None

    def near(self, insts):
        """Later cells are taken near the middle of these instances."""
        points = [centre(inst) for inst in insts]
        self.point = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        self.lines.append(f"  near               {', '.join(inst.getName() for inst in insts[:4])}"
                          f"{' and others' if len(insts) > 4 else ''} ({self.point[0] / dbu:.1f}, {self.point[1] / dbu:.1f} um)")

    def gate(self, kind, output, *inputs):
        inst = spares.take(kind, self.point)
        pins = inputs_by_kind[kind]
        if len(inputs) != len(pins):
            fail(f"{kind} takes {len(pins)} inputs")
        run([("net", output)] + [("connect", inst.getName(), pin, net.getName()) for pin, net in zip(pins, inputs)]
            + [("connect", inst.getName(), "Y", output)])
        self.cell(inst, output)
        return net_named(output)

    def flop(self):
        """A spare scan flip-flop on an ungated clk leaf. QN keeps its scan chain net, which the change reads."""
        inst = spares.take("flop", self.point, accept=lambda inst: clock_root(inst.findITerm("CLK").getNet()) == "clk")
        self.cell(inst, inst.findITerm("QN").getNet().getName())
        self.lines.append(f"  clock              {inst.getName()} on {inst.findITerm('CLK').getNet().getName()}, "
                          "buffers only from clk; SE and SI stay on the chain")
        return inst

    def found(self, title, net):
        """An existing net that the change reads, found by name or function."""
        self.lines.append(f"  existing net       {net.getName()} is {title}")
        return net

    def cell(self, inst, net):
        self.cells.append(inst)
        x, y = centre(inst)
        self.lines.append(f"  {inst.getName():18s} {inst.getMaster().getName():22s} {net:26s} at ({x / dbu:.1f}, {y / dbu:.1f} um)")

    def connect(self, inst, pin, net):
        old = inst.findITerm(pin).getNet()
        self.lines.append(f"  pin moved          {inst.getName()}/{pin} from {old.getName() if old else 'none'} to {net.getName()}")
        run([("connect", inst.getName(), pin, net.getName())])

    def check(self, title, net, leaves, expected):
        """The new logic against its function over the named leaves, on every combination or random patterns."""
        names = sorted({leaf.getName() for leaf in leaves})
        support = logic.support(net, limit=len(names), stop=set(names))
        if support is None or not support <= set(names):
            fail(f"{title} depends on more than {names}")
        values, ones = patterns(names)
        got = logic.value(net, values, ones)
        want = expected(values, ones) & ones
        if got != want:
            fail(f"{title} differs from its function in {bin(got ^ want).count('1')} of {ones.bit_length()} patterns")
        self.lines.append(f"  check              {title} equals its function on {ones.bit_length()} patterns of {len(names)} nets")

    def record(self):
        kinds = {}
        for inst in self.cells:
            kinds[inst.getMaster().getName()] = kinds.get(inst.getMaster().getName(), 0) + 1
        lines = [self.title] + self.lines
        lines.append(f"  spare cells used   {len(self.cells)}: "
                     + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
        records.append("\n".join(lines))
        if len(self.cells) > args.max_gates:
            fail(f"{self.title} takes {len(self.cells)} spare cells, more than {args.max_gates}")
        return len(self.cells)


# Change 1, four-credit rule
# credit_available = queue_head.first ? |credit_count[5:2] : |credit_count, on the registered free-credit
# count. A0 computes it as a NAND2 of credit_count[5] == 0 and credit_count[4:0] == 0, which are found by
# their function, in a loop with some 35 ps to spare. The NAND2 keeps its loads and gets new inputs
# instead: credit_count[3:2] == 0 on one, and on the other credit_count[5:4] == 0 and (first or
# credit_count[1:0] == 0). first arrives last, from a register far west, so it meets one gate. The
# nearest cluster has one NAND2, so the pair with credit_count[5], which has the most slack in A0, takes
# the NAND2 of the next cluster.
fill = "u_datapath.u_fill"
count_qn = [inverted(f"{fill}.credit_count[{bit}]") for bit in range(6)]
# queue_head is {addr[39:7], row[5:0], first, mask[1:0], last}, so first is bit 3
first_qn = inverted(f"{fill}.queue_head[3]")
count_names = [net.getName() for net in count_qn]


def all_zero(names):
    def function(values, ones):
        result = ones
        for name in names:
            result &= values[name]
        return result
    return function


def any_credit(values, ones):
    return ~all_zero(count_names)(values, ones)


def four_credit_rule(values, ones):
    upper = ~all_zero(count_names[2:])(values, ones)
    first_value = ~values[first_qn.getName()]
    return (first_value & upper) | (~first_value & any_credit(values, ones))


change = Change("change 1: the first gather of a tile waits for four free credits")
any_nets = [net for net in logic.fanout([net_named(leaf) for leaf in count_names], 5)
            if computes(net, count_names, any_credit)]
if any_nets:
    available = root("|credit_count", any_nets)
    source = logic.driver(available)
    inputs = logic.inputs(source)
    upper_pin = next((pin for pin, net in inputs.items() if net is not None
                      and computes(net, count_names[5:], all_zero(count_names[5:]))), None)
    lower_pin = next((pin for pin, net in inputs.items() if net is not None
                      and computes(net, count_names[:5], all_zero(count_names[:5]))), None)
    if len(inputs) != 2 or upper_pin is None or lower_pin is None:
        fail(f"{source.getInst().getName()}, the driver of |credit_count, is not a NAND2 of credit_count[5] == 0 "
             "and credit_count[4:0] == 0")
    change.near([source.getInst()])
    change.found("|credit_count (credit_available)", available)
    change.found("credit_count[4:0] == 0", inputs[lower_pin])

    # A register is read from the copy of its output (QN or a buffer after it) whose wire already runs
    # nearest, since a far flip-flop's QN would otherwise drive the whole way itself
    count_n = [nearest(logic.copies(net), change.point) for net in count_qn]
    first_n = nearest(logic.copies(first_qn), change.point)
    any_10 = change.gate("nand2", "a1_credit_any_10", count_n[1], count_n[0])
    any_54 = change.gate("nand2", "a1_credit_any_54", count_n[5], count_n[4])
    none_32 = change.gate("ao22", "a1_credit_none_32", count_n[3], count_n[2], count_n[3], count_n[2])
    none_54_10 = change.gate("aoi22", "a1_credit_none_54_10", first_n, any_10, any_54, any_54)
    change.connect(source.getInst(), lower_pin, none_32)
    change.connect(source.getInst(), upper_pin, none_54_10)


    change.check("credit_available", available, count_qn + [first_qn], four_credit_rule)
else:
    # Some syntheses keep only credit_count == 0, as an AND2 of two three-bit zero tests whose pair also
    # sits inside other gates of the issue decision. The new zero test, first ? credit_count[5:2] == 0 :
    # credit_count == 0, takes every load of the old one and every gate input pair that rebuilds it.
    zero = root("credit_count == 0", matches("credit_count == 0", count_names, all_zero(count_names)))
    source = logic.driver(zero)
    halves = [net for net in logic.inputs(source).values() if net is not None]
    change.near([source.getInst()])
    change.found("credit_count == 0", zero)
    count_n = [nearest(logic.copies(net), change.point) for net in count_qn]
    first_n = nearest(logic.copies(first_qn), change.point)
    some_54 = change.gate("nand2", "a1_credit_some_54", count_n[5], count_n[4])
    some_32 = change.gate("nand2", "a1_credit_some_32", count_n[3], count_n[2])
    none_52 = change.gate("nor2", "a1_credit_none_52", some_54, some_32)
    first = change.gate("inv", "a1_credit_first", first_n)
    zero_new = change.gate("ao22", "a1_credit_none", first, none_52, first_n, zero)
    new_cells = {inst.getName() for inst in change.cells}
    for iterm in list(zero.getITerms()):
        if iterm.isInputSignal() and iterm.getInst().getName() not in new_cells:
            change.connect(iterm.getInst(), iterm.getMTerm().getName(), zero_new)
    for inst in block.getInsts():
        pins = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()}
        for first_pin, second_pin in (("A1", "A2"), ("B1", "B2")):
            pair = {pins.get(first_pin), pins.get(second_pin)}
            if len(halves) == 2 and pair == set(halves):
                change.connect(inst, first_pin, zero_new)
                change.connect(inst, second_pin, zero_new)
    change.check("credit_count == 0 for issue", zero_new, count_qn + [first_qn],
                 lambda values, ones: ~four_credit_rule(values, ones))
gates = {"change 1": change.record()}

# Change 2, sticky underrun status bit
change = Change("change 2: sticky underrun status, INT_STATUS bit 2")
xpose = "u_datapath.u_xpose"

# Start-up window, a flip-flop of its own in the transpose:
# startup_window <= dp_idle || (startup_window && !second_strip0_out), where
# second_strip0_out = beats_passed[3] && !drain_strip[3] && !second_due_q && !run_start. The register of
# second_due_q keeps the name of the port that it drives, second_due.
change.near([register(f"{xpose}.{name}") for name in ("beats_passed[3]", "drain_strip[3]", "second_due", "run_start")]
            + [register("dp_idle")])
beats_passed_n = nearest(logic.copies(inverted(f"{xpose}.beats_passed[3]")), change.point)
drain_strip_n = nearest(logic.copies(inverted(f"{xpose}.drain_strip[3]")), change.point)
second_due_n = nearest(logic.copies(inverted(f"{xpose}.second_due")), change.point)
run_start_n = nearest(logic.copies(inverted(f"{xpose}.run_start")), change.point)
idle_n = nearest(logic.copies(inverted("dp_idle")), change.point)
window = change.flop()
window_n = window.findITerm("QN").getNet()
strip_early = change.gate("nand2", "a1_window_strip_early", drain_strip_n, second_due_n)
strip_out = change.gate("nor2", "a1_window_strip_out", strip_early, beats_passed_n)
second_out = change.gate("ao22", "a1_window_second_out", strip_out, run_start_n, strip_out, run_start_n)
window_next = change.gate("aoi22", "a1_window_next", idle_n, window_n, idle_n, second_out)
change.connect(window, "D", window_next)


def window_rule(values, ones):
    second = values[beats_passed_n.getName()] ^ ones
    second &= values[drain_strip_n.getName()] & values[second_due_n.getName()] & values[run_start_n.getName()]
    idle = ~values[idle_n.getName()]
    return idle | (~values[window_n.getName()] & ~second)


change.check("startup_window D", window_next, [beats_passed_n, drain_strip_n, second_due_n, run_start_n, idle_n,
                                               window_n], window_rule)

# Underrun, in the datapath: out_ready && !out_valid && !drained && !startup_window. out_valid is the
# output register's head_valid, named after the port out_valid, whose QN is the net out_idle. drained is
# the AND of the four idle flags, kept under its own name.
out_idle = inverted("u_datapath.u_out.out_valid")
drained = net_named("u_datapath.drained")
drained_parts = [net_named(name) for name in ("u_datapath.fill_idle", "u_datapath.u_xpose.xpose_empty",
                                              "u_datapath.mask_idle", "u_datapath.out_idle")]
if out_idle.getName() != "u_datapath.out_idle":
    fail(f"u_datapath.u_out.out_valid drives {out_idle.getName()}, not u_datapath.out_idle")
change.check("drained in A0", drained, drained_parts, lambda values, ones: values[drained_parts[0].getName()]
             & values[drained_parts[1].getName()] & values[drained_parts[2].getName()] & values[drained_parts[3].getName()])

# Sticky flag, on a spare flip-flop without reset:
# underrun_flag <= !rst && (underrun || (underrun_flag && !(status_clear && data[2]))).
# status_clear (a write to INT_STATUS in DECODE) is found by its function. DECODE is the enable of the clock
# gate of the registers that the bridge captures only in DECODE (list_address).
bridge = "u_bridge"
gate = logic.driver(register(f"{bridge}.list_address[0]").findITerm("CLK").getNet()).getInst()
while not gate.getMaster().getName().startswith("ICG"):
    clock_source = logic.driver(gate.findITerm("A").getNet())
    if clock_source is None:
        fail(f"{bridge}.list_address[0] has no clock gate")
    gate = clock_source.getInst()
decode = gate.findITerm("ENA").getNet()
write_n = inverted(f"{bridge}.write")
address_n = {bit: inverted(f"{bridge}.address[{bit}]") for bit in range(2, 16)}
clear_leaves = sorted(logic.support(decode)) + [write_n.getName()] + [net.getName() for net in address_n.values()]


def status_clear_rule(values, ones):
    result = logic.value(decode, values, ones) & ~values[write_n.getName()]
    for bit, net in address_n.items():
        # INT_STATUS is word 2 of the register block at 0x0010, address[15:2] = 0x0006
        result &= ~values[net.getName()] if (0x0006 >> (bit - 2)) & 1 else values[net.getName()]
    return result


status_clear = matches("status_clear", clear_leaves, status_clear_rule)
reset = net_named("core_reset")
reset_leaves = sorted(logic.support(reset))
running = matches("!core_reset", reset_leaves, lambda values, ones: ~logic.value(reset, values, ones), depth=6)

# The written data bit is inverted beside the bridge, so that its register does not drive the way east
change.near([register(f"{bridge}.data[2]")])
data_n = nearest(logic.copies(inverted(f"{bridge}.data[2]")), change.point)
data = change.gate("inv", "a1_underrun_data_2", data_n)

# The sink's ready arrives 450 ps into the cycle, from the east pins, so the flag and its logic sit beside
# the output register, and the bridge's slower signals come to them
change.near([register("u_datapath.u_out.out_valid")])
out_ready = change.found("out_ready", nearest(logic.copies(net_named("out_ready")), change.point))
out_idle = change.found("!out_valid", nearest(logic.copies(out_idle), change.point))
drained = change.found("drained", nearest(logic.copies(drained), change.point))
status_clear = change.found("status_clear", nearest(status_clear, change.point))
running = change.found("!rst", nearest(running, change.point))
flag = change.flop()
flag_n = flag.findITerm("QN").getNet()
offered_n = change.gate("nand2", "a1_underrun_ready_empty", out_ready, out_idle)
underrun_early = change.gate("nor2", "a1_underrun_running", offered_n, drained)
hold = change.gate("aoi22", "a1_underrun_hold", flag_n, flag_n, status_clear, data)
flag_any = change.gate("ao22", "a1_underrun_any", underrun_early, window_n, hold, hold)
flag_next = change.gate("ao22", "a1_underrun_next", running, flag_any, running, flag_any)
change.connect(flag, "D", flag_next)


def flag_rule(values, ones):
    underrun = values[out_ready.getName()] & values[out_idle.getName()] & ~values[drained.getName()]
    underrun &= values[window_n.getName()]
    cleared = values[status_clear.getName()] & ~values[data_n.getName()]
    return values[running.getName()] & (underrun | (~values[flag_n.getName()] & ~cleared))


change.check("underrun_flag D", flag_next, [out_ready, out_idle, drained, window_n, status_clear, data_n, running, flag_n],
             flag_rule)

# Read path: INT_STATUS bit 2 is read in DECODE through acknowledge_data[2], which A0 loads with 0 there
# (register_value[2] was 0 for every address). The new D is the old one OR DECODE && address[3:2] == 2 && flag.
acknowledge = register(f"{bridge}.acknowledge_data[2]")
data_old = acknowledge.findITerm("D").getNet()
change.near([acknowledge])
decode_near = change.found("state == DECODE", nearest(logic.copies(decode), change.point))
address_2n = nearest(logic.copies(address_n[2]), change.point)
address_3n = nearest(logic.copies(address_n[3]), change.point)
select_n = change.gate("nand2", "a1_status_select_n", decode_near, address_2n)
select = change.gate("inv", "a1_status_select", select_n)
flag_word = change.gate("nor2", "a1_status_flag_word", address_3n, flag_n)
read_next = change.gate("ao22", "a1_status_read_2", data_old, data_old, select, flag_word)
change.connect(acknowledge, "D", read_next)


def read_rule(values, ones):
    term = values[decode_near.getName()] & values[address_2n.getName()] & ~values[address_3n.getName()]
    return values[data_old.getName()] | (term & ~values[flag_n.getName()])


change.check("acknowledge_data[2] D", read_next, [data_old, decode_near, address_2n, address_3n, flag_n], read_rule)
gates["change 2"] = change.record()

with open(args.plan, "w") as output:
    for step in plan:
        output.write("\t".join(step) + "\n")
with open(args.report, "w") as output:
    output.write(f"A1 metal-only changes on {args.input}\n\n" + "\n\n".join(records) + "\n\n")
    for title, count in gates.items():
        output.write(f"{title}: {count} spare cells\n")
print("\n\n".join(records))
