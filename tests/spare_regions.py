"""Floorplan regions of pge for the spare scripts, and the clock port behind a net."""

import re

REGIONS = ("west", "tile", "mask_channel", "mask_north", "southeast", "east")


def region_finder(block):
    """A function from a cell to its region, bounded by the SRAM rows, or an error where the SRAMs are not 8 tile banks
    and 4 mask banks."""
    core = block.getCoreArea()
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    tile = [inst.getBBox() for inst in srams if inst.getMaster().getName() == "fakeram_256x64"]
    mask = [inst.getBBox() for inst in srams if inst.getMaster().getName() == "fakeram_256x128"]
    if len(tile) != 8 or len(mask) != 4:
        return None, f"expected 8 tile banks and 4 mask banks, found {len(tile)} and {len(mask)}"
    tile_x0, tile_x1 = min(b.xMin() for b in tile), max(b.xMax() for b in tile)
    mask_x0, mask_x1 = min(b.xMin() for b in mask), max(b.xMax() for b in mask)
    middle_y = (min(b.yMin() for b in mask) + max(b.yMax() for b in mask)) // 2

    def region_of(inst):
        box = inst.getBBox()
        x = min(max((box.xMin() + box.xMax()) // 2, core.xMin()), core.xMax() - 1)
        y = (box.yMin() + box.yMax()) // 2
        if x < tile_x0:
            return "west"
        if x < tile_x1:
            return "tile"
        if x < mask_x0:
            return "mask_channel"
        if x < mask_x1:
            return "mask_north" if y >= middle_y else "southeast"
        return "east"

    return region_of, None


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def clock_root(net):
    """The port behind a clock net through buffers and inverters, or why there is none."""
    for _ in range(64):
        if net.getName() in ("clk", "pclk") and net.getBTerms():
            return net.getName(), None
        source = driver(net)
        if source is None:
            return None, f"net {net.getName()} has no driver"
        master = source.getInst().getMaster().getName()
        if not re.match(r"^(BUF|INV|CKINV|HB)", master):
            return None, f"{source.getInst().getName()} ({master}) lies on the way"
        net = source.getInst().findITerm("A").getNet()
    return None, "the clock path has no end"
