"""Cell functions from the kit's Liberty, the logic of a net in an odb netlist, and rectangle cover, for the A1 change
scripts."""

import glob
import gzip
import random
import re

SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|fakeram)")


def read_functions(platform, flavours):
    """Output pin functions of every combinational cell, as Python expressions over the input pin names."""
    functions = {}
    for flavour in flavours:
        for path in glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_{flavour}_SS_nldm_*.lib*"):
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as lines:
                for line in lines:
                    match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match and cell and pin and not SEQUENTIAL.match(cell):
                        functions.setdefault(cell, {})[pin] = translate(match.group(1))
    return functions


def translate(function):
    """Liberty's !, * and + become bitwise operations on integers that hold one pattern per bit."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)
    text = re.sub(r"(?<![\w'])1(?![\w'])", "ones", text)
    return compile(text, function, "eval")


class Logic:
    """Patterns on the leaves of a netlist (flip-flop outputs, ports, macro outputs) and the nets that they set."""

    def __init__(self, block, functions):
        self.block = block
        self.functions = functions

    def driver(self, net):
        return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)

    def loads(self, net):
        return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]

    def is_leaf(self, net):
        source = self.driver(net)
        if source is None:
            return True
        master = source.getInst().getMaster().getName()
        return master not in self.functions

    def inputs(self, iterm):
        inst = iterm.getInst()
        return {pin.getMTerm().getName(): pin.getNet() for pin in inst.getITerms()
                if pin.isInputSignal() and pin.getSigType() not in ("POWER", "GROUND")}

    def support(self, net, limit=64, stop=()):
        """Leaf nets in the fan-in of a net, or None past the limit. Nets named in stop count as leaves."""
        leaves, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current.getId() in seen:
                continue
            seen.add(current.getId())
            if current.getName() in stop or self.is_leaf(current):
                leaves.add(current.getName())
                if len(leaves) > limit:
                    return None
                continue
            stack.extend(value for value in self.inputs(self.driver(current)).values() if value is not None)
        return leaves

    def value(self, net, leaves, ones, memo=None):
        """The net's patterns, given the patterns of its leaves by name. A leaf that is not given is an error."""
        memo = {} if memo is None else memo
        name = net.getName()
        if name in leaves:
            return leaves[name]
        if name in memo:
            return memo[name]
        source = self.driver(net)
        if source is None or self.is_leaf(net):
            raise KeyError(f"leaf {name} has no pattern")
        master = source.getInst().getMaster().getName()
        pins = {pin: (self.value(value, leaves, ones, memo) if value is not None else 0)
                for pin, value in self.inputs(source).items()}
        function = self.functions[master][source.getMTerm().getName()]
        result = eval(function, {}, {"pins": pins, "ones": ones}) & ones
        memo[name] = result
        return result

    def copies(self, net):
        """The net and the nets that buffers drive from it, which carry the same value."""
        found, stack = [net], [net]
        while stack:
            for iterm in self.loads(stack.pop()):
                inst = iterm.getInst()
                if inst.getMaster().getName().startswith(("BUF", "HB")):
                    out = next(pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal())
                    if out is not None:
                        found.append(out)
                        stack.append(out)
        return found

    def polar_copies(self, net):
        """(copy, inverted) for the net and the nets that buffers and inverters drive from it; inverted is True
        where the copy carries the complement."""
        found, stack, seen = [(net, False)], [(net, False)], {net.getId()}
        while stack:
            current, inverted = stack.pop()
            for iterm in self.loads(current):
                master = iterm.getInst().getMaster().getName()
                if not master.startswith(("BUF", "HB", "INV")):
                    continue
                out = next(pin.getNet() for pin in iterm.getInst().getITerms() if pin.isOutputSignal())
                if out is not None and out.getId() not in seen:
                    seen.add(out.getId())
                    entry = (out, inverted != master.startswith("INV"))
                    found.append(entry)
                    stack.append(entry)
        return found

    def fanout(self, nets, depth):
        """Nets driven by combinational cells within a depth of the given nets."""
        found, frontier = {}, list(nets)
        for _ in range(depth):
            following = []
            for net in frontier:
                for iterm in self.loads(net):
                    inst = iterm.getInst()
                    if inst.getMaster().getName() not in self.functions:
                        continue
                    for pin in inst.getITerms():
                        out = pin.getNet()
                        if pin.isOutputSignal() and out is not None and out.getName() not in found:
                            found[out.getName()] = out
                            following.append(out)
            frontier = following
        return list(found.values())


def patterns(names, count=None, seed=1):
    """Every combination of the named leaves, one per bit, or random ones when there are too many."""
    if count is None and len(names) <= 16:
        count = 1 << len(names)
        leaves = {}
        for index, name in enumerate(names):
            value = 0
            for bit in range(count):
                if bit >> index & 1:
                    value |= 1 << bit
            leaves[name] = value
        return leaves, (1 << count) - 1
    count = count or 4096
    generator = random.Random(seed)
    return {name: generator.getrandbits(count) for name in names}, (1 << count) - 1


def covered(target, shapes):
    """True when the union of the rectangles (x0, y0, x1, y1) covers the target rectangle."""
    pieces = [target]
    for shape in shapes:
        remaining = []
        for x0, y0, x1, y1 in pieces:
            if shape[2] <= x0 or shape[0] >= x1 or shape[3] <= y0 or shape[1] >= y1:
                remaining.append((x0, y0, x1, y1))
                continue
            if y0 < shape[1]:
                remaining.append((x0, y0, x1, shape[1]))
            if shape[3] < y1:
                remaining.append((x0, shape[3], x1, y1))
            low, high = max(y0, shape[1]), min(y1, shape[3])
            if x0 < shape[0]:
                remaining.append((x0, low, shape[0], high))
            if shape[2] < x1:
                remaining.append((shape[2], low, x1, high))
        pieces = remaining
        if not pieces:
            return True
    return not pieces
