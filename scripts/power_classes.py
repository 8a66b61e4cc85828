import collections
import os
import re
import sys

database = os.environ["POWER_ODB"]
target = os.environ["POWER_CLASSES"]
gates_target = os.environ["POWER_GATES"]


def fail(message):
    raise SystemExit(f"power_classes: FAIL: {message}")


# units as in the placement picture, whose module reads its database on import
os.environ.update(PICTURE_KIND="units", PICTURE_DB=database,
                  PICTURE_SCENE=os.path.join(os.path.dirname(target), "units.npz"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture_scene as picture  # noqa: E402

block = picture.block
unit_names = [path for path, _, _ in picture.units]


def plain(name):
    return name.replace("\\", "")


def unit_name(inst):
    return unit_names[picture.label.get(inst.getId(), picture.unit_index["other"])]


physical = ("TAPCELL", "FILLER", "DECAP")
flop_master = re.compile(r"^S?DFF|^SDF")
gate_master = re.compile(r"^ICG")
driver_master = re.compile(r"^(BUF|INV|CKINV|HB)")
flow_buffers = [("hold", re.compile(r"^hold\d+$")), ("repair", re.compile(r"^(fanout|wire|load_slew)\d+$")),
                ("port_buffer", re.compile(r"^(input|output)\d+$"))]

# Registers of a multiplier, accumulator or adder stage, by their RTL names: the Booth digits,
# partial products and carry-save pairs, the accumulators, differences, the divider's
# remainder and the squared magnitude of the basis generator.
arithmetic_register = re.compile(r"(^|_)(sum|carry)(_(re|im|i|q|part))?$|_part$|^acc_(re|im)$|_diff_|^power$|^uu$"
                                 r"|^(one|two|neg)$|_neg_|^remainder$")


def register_name(inst):
    last = plain(inst.getName()).split(".")[-1]
    return re.sub(r"(\[\d+\])+", "", re.sub(r"_reg(_\d+)?$", "", last))


kind = {}
insts = list(block.getInsts())
for inst in insts:
    master = inst.getMaster()
    if master.getName().startswith(physical):
        kind[inst.getId()] = "physical"
    elif master.isBlock():
        kind[inst.getId()] = "memory"
    elif gate_master.match(master.getName()):
        kind[inst.getId()] = "clock_gate"
    elif flop_master.match(master.getName()):
        kind[inst.getId()] = "register"


# clock network
# Every cell reached from a clock port through buffers, inverters and gates is a clock cell,
# and every register and memory clock pin on it records the gate nearest above it.
def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


roots = [bterm for bterm in block.getBTerms()
         if bterm.getIoType() == "INPUT" and bterm.getNet() is not None and bterm.getNet().getSigType() == "CLOCK"]
if not roots:
    fail(f"no clock port in {database}")
net_gate = {}
children = collections.defaultdict(list)
sinks = collections.defaultdict(list)
register_gate = {}
tree_gate = {}
clock_root = {}
queue = []
for bterm in roots:
    net_gate[bterm.getNet().getId()] = None
    clock_root[bterm.getNet().getId()] = bterm.getName()
    queue.append(bterm.getNet())
while queue:
    net = queue.pop()
    gate = net_gate[net.getId()]
    root = clock_root[net.getId()]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        cell_kind = kind.get(inst.getId())
        if cell_kind == "memory":
            sinks[net.getId()].append(inst)
            continue
        if cell_kind == "register":
            if pin != "CLK":
                fail(f"clock {root} reaches pin {pin} of {plain(inst.getName())}")
            register_gate[inst.getId()] = gate
            sinks[net.getId()].append(inst)
            continue
        if cell_kind == "clock_gate":
            if pin != "CLK":
                fail(f"clock {root} reaches pin {pin} of {plain(inst.getName())}")
            below = inst
        elif driver_master.match(inst.getMaster().getName()):
            kind[inst.getId()] = "clock_tree"
            tree_gate[inst.getId()] = gate
            below = gate
        else:
            fail(f"clock {root} reaches {inst.getMaster().getName()} {plain(inst.getName())}")
        children[net.getId()].append(inst)
        for out in output_nets(inst):
            if out.getId() in net_gate:
                fail(f"clock net {out.getName()} is reached twice")
            net_gate[out.getId()] = below
            clock_root[out.getId()] = root
            queue.append(out)

free = [inst for inst in insts if kind.get(inst.getId()) == "register" and inst.getId() not in register_gate]
if free:
    fail(f"{len(free)} registers have no clock, for example {plain(free[0].getName())}")


# units of the registers and memories below each clock net
def sink_unit(inst):
    if kind[inst.getId()] == "memory":
        unit = picture.unit_of(inst.getName())
        return unit_names[picture.unit_index["other"] if unit is None else unit]
    return unit_name(inst)


below_units = {}


def units_below(net):
    if net.getId() in below_units:
        return below_units[net.getId()]
    counts = collections.Counter(sink_unit(inst) for inst in sinks[net.getId()])
    for inst in children[net.getId()]:
        for out in output_nets(inst):
            counts.update(units_below(out))
    below_units[net.getId()] = counts
    return counts



# flow buffers by name, then the logic cone of every other cell
for inst in insts:
    if inst.getId() in kind:
        continue
    for name, pattern in flow_buffers:
        if pattern.match(plain(inst.getName())):
            kind[inst.getId()] = name
            break

# Each register data input, memory input, gate enable and output port is one bit of an
# endpoint mask. A cell reaches the endpoints that its output feeds through logic alone,
# and it is arithmetic when more than half of them are arithmetic registers.
endpoint = {}
arithmetic_mask = 0
for inst in insts:
    cell_kind = kind.get(inst.getId())
    for iterm in inst.getITerms():
        if not iterm.isInputSignal():
            continue
        pin = iterm.getMTerm().getName()
        if cell_kind == "register" and pin == "D":
            endpoint[(inst.getId(), pin)] = len(endpoint)
            if arithmetic_register.search(register_name(inst)):
                arithmetic_mask |= 1 << endpoint[(inst.getId(), pin)]
        elif cell_kind == "memory" or (cell_kind == "clock_gate" and pin == "ENA"):
            endpoint[(inst.getId(), pin)] = len(endpoint)
port_bit = {}
for bterm in block.getBTerms():
    if bterm.getIoType() == "OUTPUT":
        port_bit[bterm.getNet().getId()] = 1 << (len(endpoint) + len(port_bit))

logic = ("hold", "repair", "port_buffer", None)
reach = {}
for start in insts:
    if kind.get(start.getId()) not in logic or start.getId() in reach:
        continue
    stack = [(start, False)]
    while stack:
        inst, expanded = stack.pop()
        if inst.getId() in reach and not expanded:
            continue
        loads = [(iterm.getInst(), iterm.getMTerm().getName()) for net in output_nets(inst)
                 for iterm in net.getITerms() if iterm.isInputSignal()]
        if not expanded:
            reach[inst.getId()] = 0
            stack.append((inst, True))
            stack.extend((load, False) for load, _ in loads
                         if kind.get(load.getId()) in logic and load.getId() not in reach)
            continue
        mask = 0
        for net in output_nets(inst):
            mask |= port_bit.get(net.getId(), 0)
        for load, pin in loads:
            if kind.get(load.getId()) in logic:
                mask |= reach.get(load.getId(), 0)
            elif (load.getId(), pin) in endpoint:
                mask |= 1 << endpoint[(load.getId(), pin)]
        reach[inst.getId()] = mask

# hold buffers that reach no data input sit on the scan paths alone
for inst in insts:
    if kind.get(inst.getId()) == "hold" and reach.get(inst.getId(), 0) == 0:
        kind[inst.getId()] = "hold_scan"
    if kind.get(inst.getId()) is None:
        mask = reach.get(inst.getId(), 0)
        arithmetic = 2 * (mask & arithmetic_mask).bit_count() > mask.bit_count()
        kind[inst.getId()] = "arithmetic" if arithmetic else "other"

# tables
counts = collections.Counter()
with open(target, "w") as handle:
    for inst in insts:
        cell_kind = kind[inst.getId()]
        if cell_kind == "physical":
            continue
        if cell_kind == "clock_tree":
            shares = collections.Counter()
            for out in output_nets(inst):
                shares.update(units_below(out))
            if not shares:
                shares["other"] = 1
            unit = ",".join(f"{name}:{count}" for name, count in sorted(shares.items()))
        elif cell_kind == "memory":
            unit = "-"
        else:
            unit = unit_name(inst)
        gate = register_gate.get(inst.getId(), tree_gate.get(inst.getId()))
        gate_name = plain(gate.getName()) if gate is not None else "-"
        if cell_kind == "register":
            cell_kind = "register_gated" if gate is not None else "register_free"
        counts[cell_kind] += 1
        handle.write(f"{plain(inst.getName())}\t{inst.getMaster().getName()}\t{cell_kind}\t{unit}\t{gate_name}\n")

direct = collections.Counter(gate.getId() for gate in register_gate.values() if gate is not None)
with open(gates_target, "w") as handle:
    for inst in insts:
        if kind[inst.getId()] != "clock_gate":
            continue
        pins = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
        if pins["CLK"] is None or pins["CLK"].getId() not in net_gate or pins["GCLK"] is None:
            fail(f"gate {plain(inst.getName())} is not on a clock")
        source = net_gate[pins["CLK"].getId()]
        total = sum(units_below(pins["GCLK"]).values())
        handle.write(f"{plain(inst.getName())}\t{unit_name(inst)}\t{plain(source.getName()) if source else '-'}\t"
                     f"{plain(pins['ENA'].getName())}\t{direct[inst.getId()]}\t{total}\n")

print("power_classes: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
