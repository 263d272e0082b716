"""The A1 changes mapped onto spare cells of the A0 routed database, written as connections for flow/a1_eco.tcl."""

import argparse
import itertools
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
parser.add_argument("--fault", choices=["none", "pin-left"], default="none",
                    help="planted fault for the planner's own check: pin-left leaves the last pin of change 1 unmoved")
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


def on_clk(flop):
    return clock_root(flop.findITerm("CLK").getNet()) == "clk"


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
        self.cluster = {}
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
                self.cluster[inst.getName()] = int(match.group(1))

    def path(self, kind, start, end, count):
        """count free spares of a kind that lead from start to end. Each spare is an x1 driver whose delay grows
        with its wire and whose slew with its longest hop: the chain with the shortest total wire among those
        whose every hop is at most RELAY_HOP_UM, or else the one with the shortest longest hop. Gives the chain,
        its longest hop and its total length. (By longest hop alone, a1-09 took the underrun flag 190 um round
        the west side over the staging, for 107 um between its ends, and its wire put 3.5 fF of coupling onto
        a row-gate enable, 3.1 ps over the slew limit.)"""
        nodes = list(self.free.get(kind, []))
        if len(nodes) < count:
            return None, math.inf, math.inf
        points = [centre(inst) for inst in nodes]

        def search(cost, bound):
            # best[i] = (cost so far, longest hop so far, length so far, chain) ending at node i
            def step(state, point, index):
                value, hop, length, chain = state
                last = points[chain[-1]] if chain else start
                distance = math.dist(last, point)
                if distance > bound:
                    return None
                longest, total = max(hop, distance), length + distance
                return (cost(longest, total), longest, total, chain + ([index] if index is not None else []))
            best = [step((0, 0, 0, []), point, index) for index, point in enumerate(points)]
            for _ in range(count - 1):
                following = []
                for index, point in enumerate(points):
                    options = [option for option in (step(state, point, index) for state in best
                                                     if state is not None and index not in state[3]) if option]
                    following.append(min(options) if options else None)
                best = following
            ends = [option for option in (step(state, end, None) for state in best if state is not None) if option]
            return min(ends) if ends else None

        found = search(lambda longest, total: total, RELAY_HOP_UM * dbu)
        if found is None:
            found = search(lambda longest, total: longest, math.inf)
        if found is None:
            return None, math.inf, math.inf
        _, longest, total, chain = found
        return [nodes[index] for index in chain], longest, total

    def take(self, kind, point, accept=lambda inst: True, cluster=None):
        candidates = [inst for inst in self.free.get(kind, []) if accept(inst)
                      and (cluster is None or self.cluster[inst.getName()] == cluster)]
        if not candidates:
            fail(f"no free spare {kind} left" + (f" in cluster {cluster}" if cluster is not None else ""))
        inst = min(candidates, key=lambda inst: math.dist(centre(inst), point))
        self.free[kind].remove(inst)
        return inst

    def nearest_cluster(self, kinds, point, accept=lambda inst: True):
        """The cluster nearest a point that still has a free spare of each kind, so that a small cone is built
        inside one cluster and its inner wires stay a few microns long."""
        cells = {}
        for kind in kinds:
            for inst in self.free.get(kind, []):
                if kind != "flop" or accept(inst):
                    cells.setdefault(self.cluster[inst.getName()], {}).setdefault(kind, inst)
        distances = [(min(math.dist(centre(inst), point) for inst in found.values()), number)
                     for number, found in cells.items() if len(found) == len(kinds)]
        if not distances:
            fail(f"no spare cluster has a free {', '.join(kinds)}")
        return min(distances)[1]


spares = Spares()
# Longest wire that a spare gate or an existing driver is given to drive on its own, about twice the spare pitch
RELAY_UM = 40
# Longest hop of a relay chain: beside the SRAM banks the clusters stand up to 51 um apart
RELAY_HOP_UM = 55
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

    def gate(self, kind, output, *inputs, beside=None, cluster=None):
        """A spare gate near the change's point, or near the instance beside (the driver of a net whose load
        must stay small), or inside a given cluster. An input given as None stays on the cluster's tie-low net."""
        point = centre(beside) if beside is not None else self.point
        inst = spares.take(kind, point, cluster=cluster)
        pins = inputs_by_kind[kind]
        if len(inputs) != len(pins):
            fail(f"{kind} takes {len(pins)} inputs")
        run([("net", output)] + [("connect", inst.getName(), pin, net.getName())
                                 for pin, net in zip(pins, inputs) if net is not None]
            + [("connect", inst.getName(), "Y", output)])
        self.cell(inst, output)
        return net_named(output)

    def reach(self, net, title):
        """A net carried to the change's point. Where every pin of it stands further than RELAY_UM away, free spare
        inverters, two or four, share the way, so that no x1 spare and no existing driver takes the whole wire.
        Two are taken where they keep every hop within RELAY_HOP_UM, else four (Spares.path)."""
        source = logic.driver(net)
        if source is None:
            return net
        start = centre(source.getInst())
        # the net's wire already reaches its farthest pins, so the new load is measured from the nearest one
        if min(math.dist(centre(iterm.getInst()), self.point) for iterm in net.getITerms()) / dbu <= RELAY_UM:
            return net
        distance = math.dist(start, self.point) / dbu
        options = [spares.path("inv", start, self.point, count) for count in (2, 4)]
        options = [option for option in options if option[0] is not None]
        if not options:
            fail(f"no free spare inverters to carry {title}")
        within = [option for option in options if option[1] <= RELAY_HOP_UM * dbu]
        chain, longest, total = within[0] if within else min(options, key=lambda option: option[1])
        for step, inst in enumerate(chain):
            spares.free["inv"].remove(inst)
            output = f"{title}_relay_{step}"
            run([("net", output), ("connect", inst.getName(), "A", net.getName()),
                 ("connect", inst.getName(), "Y", output)])
            self.cell(inst, output)
            net = net_named(output)
        self.lines.append(f"  relay              {title}: {len(chain)} inverters over {distance:.0f} um, "
                          f"{total / dbu:.0f} um of hops, longest {longest / dbu:.0f} um")
        return net

    def flop(self, cluster=None):
        """A spare scan flip-flop on an ungated clk leaf. QN keeps its scan chain net, which the change reads."""
        inst = spares.take("flop", self.point, accept=on_clk, cluster=cluster)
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
# In the RTL the issue decision is
#   issue = queue_head_valid && credit_available && ar_space && (!first || group_free)
# and A1 asks for issue && (!first || |credit_count[5:2]). Two of its terms are read nowhere else in the RTL:
# group_free (alloc_state == IDLE or FULL) and ar_space (a register whose own next state reads it through
# issue). A1's decision is A0's with either term replaced:
#   (a) group_free by group_free && |credit_count[5:2], since (!first || g) && (!first || s) == !first || (g && s);
#   (b) ar_space by ar_space && (!first || |credit_count[5:2]).
# Every next-state function of the A0 netlist becomes its A1 function once every functional load of such a
# term reads the new one, whatever shape synthesis gave the rest of the decision. (a) leaves the gather's first
# flag, the latest input of the decision, as it is (a1-01 put it in series with the credit test and missed
# setup by 158 ps); synthesis folds group_free into the gates that read first, so the count test goes into
# their group inputs. (b) is the fallback, since ar_space is always a register of its own. Whichever is taken
# is checked against (b) on the whole cone that ar_space reaches (flip-flop and clock-gate inputs, SRAM pins
# and ports), on random patterns of every leaf, before the pins are moved and again after.
fill = "u_datapath.u_fill"
count_qn = [inverted(f"{fill}.credit_count[{bit}]") for bit in range(6)]
# queue_head is {addr[39:7], row[5:0], first, mask[1:0], last}, so first is bit 3
first_qn = inverted(f"{fill}.queue_head[3]")
space_qn = inverted(f"{fill}.ar_space")


def any_scan(net):
    """True when a scan input hangs on the net, directly or behind buffers."""
    for iterm in logic.loads(net):
        if iterm.getMTerm().getName() == "SI":
            return True
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith(("BUF", "HB")):
            out = next(pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal())
            if out is not None and any_scan(out):
                return True
    return False


def functional_loads(net):
    """Input pins that the net feeds in functional mode: scan inputs are left out, and a buffer stands for its
    loads when none of them is on the scan path, otherwise its own loads are sorted the same way."""
    found = []
    for iterm in logic.loads(net):
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            continue
        if inst.getMaster().getName().startswith(("BUF", "HB")):
            out = next(pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal())
            below = functional_loads(out) if out is not None else []
            if out is not None and len(below) == len(logic.loads(out)) and not any_scan(out):
                found.append(iterm)
            else:
                found.extend(below)
            continue
        found.append(iterm)
    return found


def cone_ends(nets):
    """Nets that reach state or the outside from these nets through logic: inputs of flip-flops (scan inputs
    aside), clock gates and SRAMs, and output ports."""
    ends, seen, frontier = {}, set(), list(nets)
    while frontier:
        net = frontier.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
            ends[net.getName()] = net
        for iterm in logic.loads(net):
            inst = iterm.getInst()
            if inst.getMaster().getName() in logic.functions:
                out = next((pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal()), None)
                if out is not None:
                    frontier.append(out)
            elif iterm.getMTerm().getName() not in ("SI", "SE"):
                ends[net.getName()] = net
    return list(ends.values())


def cone_values(ends, values, ones):
    memo = {}
    return {net.getName(): logic.value(net, values, ones, memo) for net in ends}


count_names = [net.getName() for net in count_qn]
upper = (5, 4, 3, 2)


def none_upper(values, ones):
    result = ones
    for bit in upper:
        result &= values[count_names[bit]]
    return result


# The reference: A0 with every functional load of ar_space on ar_space && (!first || |credit_count[5:2]), on
# random patterns of every leaf of the cone
ends = cone_ends([space_qn])
leaf_names = set()
for net in ends:
    leaf_names |= logic.support(net, limit=1 << 20)
leaf_names |= {net.getName() for net in count_qn + [first_qn, space_qn]}
reference_leaves, ones = patterns(sorted(leaf_names), count=4096, seed=8)
substituted = dict(reference_leaves)
substituted[space_qn.getName()] = reference_leaves[space_qn.getName()] | (~reference_leaves[first_qn.getName()]
                                                                          & none_upper(reference_leaves, ones))
reference = cone_values(ends, substituted, ones)

# Where the first flag enters the decision. A gate that reads it (through buffers or inverters) and gives first_n || H (or its
# complement), with H free of first, carries group_free in H. H && |credit_count[5:2] is formed by ANDing the
# count test into some of the gate's other inputs, which come from the group registers and not from first.
first_nets = [first_qn] + [net for net in logic.fanout([first_qn], 3)
                            if logic.support(net, limit=2) == {first_qn.getName()}]
first_names = {net.getName() for net in first_nets}
some_upper = ~none_upper(reference_leaves, ones) & ones


def evaluate(inst, pin_values):
    output = next(pin for pin in inst.getITerms() if pin.isOutputSignal())
    function = logic.functions[inst.getMaster().getName()][output.getMTerm().getName()]
    return eval(function, {}, {"pins": pin_values, "ones": ones}) & ones


def first_gate_options():
    """(gate, output net, {pin: mode}) for each gate that reads first and whose output becomes
    first_n || (H && |credit_count[5:2]) when the count test is put into the named pins; mode "and" is
    pin && |credit_count[5:2], "or" is pin || credit_count[5:2] == 0."""
    options, seen = [], set()
    for copy in first_nets:
        for iterm in logic.loads(copy):
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            output = next((pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal()), None)
            if master not in logic.functions or output is None or output.getName() in first_names or inst.getName() in seen:
                continue
            seen.add(inst.getName())
            pins = {pin: net for pin, net in logic.inputs(iterm).items() if net is not None}
            memo = {}
            values = {pin: logic.value(net, reference_leaves, ones, memo) for pin, net in pins.items()}
            others = [pin for pin, net in pins.items() if net.getName() not in first_names
                      and not (logic.support(net, limit=1 << 20) & {first_qn.getName()})]
            first_pins = [pin for pin in pins if pin not in others]
            if not others or not first_pins:
                continue

            def with_first(level):
                forced = dict(reference_leaves)
                forced[first_qn.getName()] = level
                forced_memo = {}
                return evaluate(inst, {pin: logic.value(net, forced, ones, forced_memo) for pin, net in pins.items()})
            high, low = with_first(ones), with_first(0)
            if high == ones:
                target = (reference_leaves[first_qn.getName()] | (low & some_upper)) & ones
            elif high == 0:
                target = ~(reference_leaves[first_qn.getName()] | (~low & some_upper)) & ones
            else:
                continue
            found = None
            for size in range(1, len(others) + 1):
                for chosen_pins in itertools.combinations(others, size):
                    for modes in itertools.product(("and", "or"), repeat=size):
                        trial = dict(values)
                        for pin, mode in zip(chosen_pins, modes):
                            trial[pin] = (trial[pin] & some_upper) if mode == "and" else (trial[pin] | (~some_upper & ones))
                        if evaluate(inst, trial) == target:
                            found = dict(zip(chosen_pins, modes))
                            break
                    if found:
                        break
                if found:
                    break
            if found:
                options.append((inst, output, found, target))
    return options


change = Change("change 1: the first gather of a tile waits for four free credits")
chosen = None
options = first_gate_options()
for size in (1, 2, 3):
    for subset in itertools.combinations(options, size):
        injected = dict(reference_leaves)
        for inst, output, _, target in subset:
            injected[output.getName()] = target
        if cone_values(ends, injected, ones) == reference:
            chosen = subset
            break
    if chosen:
        break

# The count test one register ahead, as the RTL's credit_upper: a spare flip-flop loads |credit_count[5:2] of the
# next cycle from the count registers' D pins, so its QN is credit_count[5:2] == 0 in every cycle. The decision then
# reads a register instead of two levels of x1 spares behind the count (a1-03 missed setup by 71 ps so), and the two
# levels move to the count's D side, which had 305 ps to spare in full-07. Both registers must load on every clk edge.
count_registers = [register(f"{fill}.credit_count[{bit}]") for bit in range(6)]
for inst in count_registers:
    if clock_root(inst.findITerm("CLK").getNet()) != "clk":
        fail(f"{inst.getName()} is not on an ungated clk leaf")
count_d = [inst.findITerm("D").getNet() for inst in count_registers]


def upper_register():
    """The spare flip-flop of credit_upper with its D logic; gives its QN, credit_count[5:2] == 0. The D logic,
    NAND2(NOR2(d5, d4), AOI22(d3, d3, d2, d2)), and the flip-flop are taken from one cluster, the one nearest
    the count's D drivers: the count's next value arrives late, and in a1-09 two hops of about 30 um between
    clusters left this D 25.8 ps short at SS."""
    drivers = [centre(logic.driver(net).getInst()) for net in count_d[2:]]
    point = (sum(x for x, _ in drivers) / len(drivers), sum(y for _, y in drivers) / len(drivers))
    cluster = spares.nearest_cluster(("nor2", "aoi22", "nand2", "flop"), point, accept=on_clk)
    change.lines.append(f"  cluster            {cluster}, nearest the D drivers of credit_count[5:2] "
                        f"({point[0] / dbu:.1f}, {point[1] / dbu:.1f} um)")
    none_54 = change.gate("nor2", "a1_credit_next_none_54", count_d[5], count_d[4], cluster=cluster)
    none_32 = change.gate("aoi22", "a1_credit_next_none_32", count_d[3], count_d[3], count_d[2], count_d[2],
                          cluster=cluster)
    upper_d = change.gate("nand2", "a1_credit_next_upper", none_54, none_32, cluster=cluster)
    change.check("credit_upper D", upper_d, count_d[2:],
                 lambda values, ones: values[count_d[5].getName()] | values[count_d[4].getName()]
                 | values[count_d[3].getName()] | values[count_d[2].getName()])
    flop = change.flop(cluster=cluster)
    change.connect(flop, "D", upper_d)
    return flop.findITerm("QN").getNet()


if chosen is not None:
    change.near([inst for inst, _, _, _ in chosen])
    for inst, output, pins, _ in chosen:
        change.found(f"first_n || group_free term, {inst.getName()} {inst.getMaster().getName()} "
                     f"(count test into {', '.join(sorted(pins))})", output)
    none_52 = upper_register()
    some_52 = None
    made = {}
    moved = []
    for inst, _, pins, _ in chosen:
        for pin, mode in sorted(pins.items()):
            net = inst.findITerm(pin).getNet()
            key = (net.getName(), mode)
            if key not in made:
                index = len(made)
                if mode == "and":
                    if some_52 is None:
                        some_52 = change.gate("inv", "a1_credit_upper", none_52)
                    made[key] = change.gate("ao22", f"a1_credit_term_{index}", net, some_52, net, some_52)
                else:
                    made[key] = change.gate("ao22", f"a1_credit_term_{index}", net, net, none_52, none_52)
            moved.append((inst.findITerm(pin), made[key]))
else:
    change.lines.append("  fallback           no gate of the first flag takes the count test alone; ar_space takes it")
    loads = functional_loads(space_qn)
    if not loads:
        fail(f"{fill}.ar_space has no functional load")
    change.near([iterm.getInst() for iterm in loads])
    change.found(f"!ar_space, with {len(loads)} functional loads", space_qn)
    first_n = nearest(logic.copies(first_qn), change.point)
    none_52 = upper_register()
    first = change.gate("inv", "a1_credit_first", first_n)
    new_net = change.gate("ao22", "a1_credit_space_n", first, none_52, space_qn, space_qn)
    moved = [(iterm, new_net) for iterm in loads]

# The pins moved, then the whole cone against the reference. The planted fault leaves the last pin where it was.
if args.fault == "pin-left":
    moved = moved[:-1]
for iterm, net in moved:
    change.connect(iterm.getInst(), iterm.getMTerm().getName(), net)

# credit_upper's QN is a leaf of its own now; it holds credit_count[5:2] == 0 (its D check above)
after_leaves = dict(reference_leaves)
after_leaves[none_52.getName()] = none_upper(reference_leaves, ones)
after = cone_values(ends, after_leaves, ones)
differ = sorted(name for name in reference if after.get(name) != reference[name])
if differ:
    fail(f"change 1 differs from issue with ar_space && (!first || |credit_count[5:2]) at {len(differ)} of "
         f"{len(reference)} cone ends: {differ[:5]}")
change.lines.append(f"  check              all {len(ends)} ends of the ar_space cone equal A0 with ar_space && (!first || "
                    f"|credit_count[5:2]), on {ones.bit_length()} random patterns of {len(leaf_names)} leaves")
gates = {"change 1": change.record()}

# Change 2, sticky underrun status bit
change = Change("change 2: sticky underrun status, INT_STATUS bit 2")
xpose = "u_datapath.u_xpose"

# Start-up window, a flip-flop of its own in the transpose:
# startup_window <= dp_idle || (startup_window && !second_strip0_out), where
# second_strip0_out = beats_passed[3] && !drain_strip[3] && !second_due_q && !run_start. The register of
# second_due_q keeps the name of the port that it drives, second_due.
# The window's cells sit near the four transpose registers; dp_idle comes from the sequencer by a relay.
# beats_passed[3] drives the staging's row-gate enables with 65 ps to spare at SS, and its QN is an x1
# output, so the gate that reads it is the free spare nearest that register (a1-09 drew 36 um onto it and
# missed setup on those enables by 8.9 ps).
change.near([register(f"{xpose}.{name}") for name in ("beats_passed[3]", "drain_strip[3]", "second_due", "run_start")])
beats_passed_n = nearest(logic.copies(inverted(f"{xpose}.beats_passed[3]")), change.point)
drain_strip_n = nearest(logic.copies(inverted(f"{xpose}.drain_strip[3]")), change.point)
second_due_n = nearest(logic.copies(inverted(f"{xpose}.second_due")), change.point)
run_start_n = nearest(logic.copies(inverted(f"{xpose}.run_start")), change.point)
# dp_idle's own wire already runs from the sequencer to run_start's D logic here, through an inverter and a
# buffer, so the window reads that copy (a1-09 drew a relay of four spare inverters beside it), inverted by a spare
copies = dict((net.getName(), complement) for net, complement in logic.polar_copies(inverted("dp_idle")))
idle_copy = nearest([net_named(name) for name in copies], change.point)
idle_far = change.reach(change.found("dp_idle" if copies[idle_copy.getName()] else "!dp_idle", idle_copy),
                        "a1_window_idle")
idle_n = change.gate("inv", "a1_window_idle_n", idle_far) if copies[idle_copy.getName()] else idle_far
window = change.flop()
window_n = window.findITerm("QN").getNet()
strip_early = change.gate("nand2", "a1_window_strip_early", drain_strip_n, second_due_n)
strip_out = change.gate("nor2", "a1_window_strip_out", strip_early, beats_passed_n,
                        beside=logic.driver(beats_passed_n).getInst())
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

# The sink's ready arrives 450 ps into the cycle, from the east pins, so the underrun term is registered beside the
# output register (a spare flip-flop) and carried from there to the bridge. The sticky flag, its clear and its read
# path sit at the bridge, whose signals then stay local (a1-01 drew the clear, the written data bit and the flag
# across the block on x1 spares, and missed the slew limit by up to 182 ps).
change.near([register("u_datapath.u_out.out_valid")])
out_ready = change.found("out_ready", nearest(logic.copies(net_named("out_ready")), change.point))
out_idle = change.found("!out_valid", nearest(logic.copies(out_idle), change.point))
drained = change.found("drained", nearest(logic.copies(drained), change.point))
window_far = change.reach(window_n, "a1_underrun_window")
offered_n = change.gate("nand2", "a1_underrun_ready_empty", out_ready, out_idle)
underrun_early = change.gate("nor2", "a1_underrun_running", offered_n, drained)
underrun_d = change.gate("ao22", "a1_underrun_d", underrun_early, window_far, None, None)
change.check("underrun D", underrun_d, [out_ready, out_idle, drained, window_n],
             lambda values, ones: values[out_ready.getName()] & values[out_idle.getName()]
             & ~values[drained.getName()] & values[window_n.getName()])
underrun_register = change.flop()
change.connect(underrun_register, "D", underrun_d)
underrun_n = underrun_register.findITerm("QN").getNet()

# Sticky flag, on a spare flip-flop without reset, beside the bridge:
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

acknowledge = register(f"{bridge}.acknowledge_data[2]")
change.near([register(f"{bridge}.data[2]"), acknowledge])
underrun_n = change.reach(underrun_n, "a1_underrun")
data_n = change.found("!data[2]", nearest(logic.copies(inverted(f"{bridge}.data[2]")), change.point))
status_clear = change.found("status_clear", nearest(status_clear, change.point))
running = change.found("!rst", nearest(running, change.point))
flag = change.flop()
flag_n = flag.findITerm("QN").getNet()
data = change.gate("inv", "a1_underrun_data_2", data_n)
hold_n = change.gate("ao22", "a1_underrun_hold_n", flag_n, flag_n, status_clear, data)
flag_any = change.gate("nand2", "a1_underrun_any", underrun_n, hold_n)
flag_next = change.gate("ao22", "a1_underrun_next", running, flag_any, None, None)
change.connect(flag, "D", flag_next)


def flag_rule(values, ones):
    underrun = ~values[underrun_n.getName()]
    cleared = values[status_clear.getName()] & ~values[data_n.getName()]
    return values[running.getName()] & (underrun | (~values[flag_n.getName()] & ~cleared))


change.check("underrun_flag D", flag_next, [underrun_n, status_clear, data_n, running, flag_n], flag_rule)

# Read path: INT_STATUS bit 2 is read in DECODE through acknowledge_data[2], which A0 loads with 0 there
# (register_value[2] was 0 for every address). The new D is the old one OR DECODE && address[3:2] == 2 && flag.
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
