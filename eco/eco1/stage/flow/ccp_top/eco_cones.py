import hashlib
import os
import re
import sys

import odb

# the netlist change of a functional ECO, written as a Tcl patch of the
# routed database. Every register, macro and block input and every output
# port whose next-state function differs between the old and the new netlist
# gets the new cone, built from copies of the new netlist's gates. A net of
# the new cone that equals one of the old netlist's nets, by structure or by
# simulation, is taken from the routed database by that net's name, so only
# the gates that the change needs are added. The gates that then drive
# nothing are swept. Resynthesis restructures cones whose function did not
# change, so the functions are compared by simulation on random values at
# the registers and ports; equivalence at sign-off proves the result.

old_synth, new_synth, routed_db, liberty, patch, prefix = sys.argv[1:7]
sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|sdfbbp|dfrbp|dl[lh]|s?lgcp|sighold)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
ANTENNA = re.compile(r"^sg13g2_antenna")


PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def random_value(key):
    value = b""
    count = 0
    while len(value) * 8 < PATTERNS:
        value += hashlib.sha256(f"{key} {count}".encode()).digest()
        count += 1
    return int.from_bytes(value, "little") & MASK


def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell is not None:
            text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


FUNCTIONS = read_functions(liberty)


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    return db.getChip().getBlock()


def is_boundary(inst):
    master = inst.getMaster()
    return master.isBlock() or SEQUENTIAL.match(master.getName()) is not None


def signal_iterms(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            yield iterm


# inputs that the cell's function lets synthesis swap: every input of a
# plain gate, and the inputs of one group of an and-or-invert cell
def pin_class(base, pin):
    if re.match(r"^(and|nand|or|nor|xor|xnor)\d", base):
        return "in"
    if re.match(r"^[ao]\d+[ao]i$", base):
        return pin.rstrip("0123456789")
    return pin


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


class Cones:
    def __init__(self, block):
        self.block = block
        self.memo = {}
        self.values = {}

    def value(self, net):
        name = net.getName()
        if name in self.values:
            return self.values[name]
        source = driver(net)
        if source is None:
            result = 0
        elif isinstance(source, odb.dbBTerm):
            result = random_value("port " + source.getName())
        else:
            inst = source.getInst()
            master = inst.getMaster().getName()
            if is_boundary(inst):
                result = random_value("q " + inst.getName() + " " + source.getMTerm().getName())
            else:
                code = FUNCTIONS.get((master, source.getMTerm().getName()))
                if code is None:
                    raise SystemExit(f"eco_cones: no function for {master}/{source.getMTerm().getName()}")
                pins = {}
                for iterm in signal_iterms(inst):
                    if iterm.isInputSignal():
                        pins[iterm.getMTerm().getName()] = self.value(iterm.getNet()) if iterm.getNet() else 0
                result = eval(code, {}, pins)
                if isinstance(result, int) and result in (0, 1) and not pins:
                    result = MASK if result else 0
                result &= MASK
        self.values[name] = result
        return result

    def signature(self, net):
        if net is None:
            return "open"
        name = net.getName()
        if name in self.memo:
            return self.memo[name]
        source = driver(net)
        if source is None:
            text = "undriven"
        elif isinstance(source, odb.dbBTerm):
            text = "port " + source.getName()
        else:
            inst = source.getInst()
            master = inst.getMaster().getName()
            if is_boundary(inst):
                text = "q " + inst.getName() + " " + source.getMTerm().getName()
            elif TIE.match(master):
                text = master
            elif BUFFER.match(master):
                inputs = [i for i in signal_iterms(inst) if i.isInputSignal()]
                text = "= " + self.signature(inputs[0].getNet())
            else:
                base = re.sub(r"_\d+$", "", master.replace("sg13g2_", "", 1))
                inputs = sorted((pin_class(base, i.getMTerm().getName()), self.signature(i.getNet()))
                                for i in signal_iterms(inst) if i.isInputSignal())
                text = base + " " + source.getMTerm().getName() + " " + repr(inputs)
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.memo[name] = digest
        return digest

    def endpoints(self):
        found = {}
        for inst in self.block.getInsts():
            if not is_boundary(inst):
                continue
            for iterm in signal_iterms(inst):
                if iterm.isInputSignal():
                    found[(inst.getName(), iterm.getMTerm().getName())] = self.signature(iterm.getNet())
        for bterm in self.block.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found[("", bterm.getName())] = self.signature(bterm.getNet())
        return found


old = Cones(load(old_synth))
new = Cones(load(new_synth))
routed = load(routed_db)

old_endpoints = old.endpoints()
new_endpoints = new.endpoints()
missing = sorted(set(old_endpoints) ^ set(new_endpoints))
if missing:
    raise SystemExit(f"eco_cones: endpoints in one netlist only: {missing[:10]}")
restructured = sorted(key for key in new_endpoints if new_endpoints[key] != old_endpoints[key])


def endpoint_value(cones, key):
    inst_name, pin = key
    if inst_name == "":
        net = cones.block.findBTerm(pin).getNet()
    else:
        net = cones.block.findInst(inst_name).findITerm(pin).getNet()
    return cones.value(net) if net is not None else 0


changed = [key for key in restructured if endpoint_value(old, key) != endpoint_value(new, key)]
if not changed:
    raise SystemExit("eco_cones: no endpoint changed")

# old nets by cone and by value, for reuse; a value that is nearly always 0
# or 1 on the random patterns (a wide decode) is matched by structure alone
old_by_signature = {}
old_by_value = {}
for net in old.block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    old_by_signature.setdefault(old.signature(net), []).append(net.getName())
    value = old.value(net)
    ones = bin(value).count("1")
    if PATTERNS // 20 < ones < PATTERNS - PATTERNS // 20:
        old_by_value.setdefault(value, []).append(net.getName())

lines = []
added = []
added_nets = []
touched = set()
realized = {}
extra_loads = {}
names = set()


def unique(name, find):
    candidate = name
    count = 1
    while find(candidate) is not None or candidate in names:
        candidate = f"{name}_{count}"
        count += 1
    names.add(candidate)
    return candidate


def new_name(name):
    head, _, tail = name.rpartition("/")
    return (head + "/" if head else "") + prefix + tail.lstrip("_")


def routed_net_of(inst_name, pin):
    inst = routed.findInst(inst_name)
    if inst is None:
        raise SystemExit(f"eco_cones: {inst_name} is not in the routed database")
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        raise SystemExit(f"eco_cones: {inst_name}/{pin} has no net in the routed database")
    return iterm.getNet().getName()


def routed_driven_net(inst_name, pin):
    return beyond_buffers(routed_net_of(inst_name, pin))


# the old cones in the routed database
old_cone = set()
pending = [routed_net_of(inst_name, pin) for inst_name, pin in changed if inst_name]
while pending:
    source = driver(routed.findNet(pending.pop()))
    if source is None or isinstance(source, odb.dbBTerm) or is_boundary(source.getInst()):
        continue
    if source.getInst().getName() in old_cone:
        continue
    old_cone.add(source.getInst().getName())
    for iterm in signal_iterms(source.getInst()):
        if iterm.isInputSignal() and iterm.getNet() is not None:
            pending.append(iterm.getNet().getName())


MAX_FANOUT = 8


# loads of the old cones count too, since many of them stay
def fanout(net):
    loads = [i for i in net.getITerms() if i.isInputSignal()
             and not ANTENNA.match(i.getInst().getMaster().getName())]
    return len(loads) + len(net.getBTerms()) + extra_loads.get(net.getName(), 0)


# a net is followed through the repeaters and buffers that it drives to the
# last net that an old cone's gate reads, so the new gates load the wire
# where the old ones did and the repeaters stay; a net of that tree at the
# kit's fanout limit of 8 passes the load on to another of the tree
def beyond_buffers(net_name):
    tree = []
    reading = []
    pending = [routed.findNet(net_name)]
    while pending:
        net = pending.pop(0)
        tree.append(net)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if BUFFER.match(inst.getMaster().getName()):
                outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
                pending.append(outputs[0].getNet())
            elif inst.getName() in old_cone and net not in reading:
                reading.append(net)
    for net in list(reversed(reading)) + list(reversed(tree)):
        if fanout(net) < MAX_FANOUT:
            return net.getName()
    print(f"eco_cones: every net behind {net_name} is at the fanout limit")
    return (reading or tree)[-1].getName()


def realize(net):
    name = net.getName()
    if name in realized:
        return realized[name]
    source = driver(net)
    if source is None:
        raise SystemExit(f"eco_cones: {name} has no driver in the new netlist")
    result = None
    if isinstance(source, odb.dbBTerm):
        bterm = routed.findBTerm(source.getName())
        port_net = bterm.getNet()
        result = beyond_buffers(port_net.getName())
    elif is_boundary(source.getInst()):
        result = routed_driven_net(source.getInst().getName(), source.getMTerm().getName())
    else:
        for candidate in old_by_signature.get(new.signature(net), []) + old_by_value.get(new.value(net), []):
            found = routed.findNet(candidate)
            if found is not None and driver(found) is not None:
                result = beyond_buffers(candidate)
                break
    if result is None:
        inst = source.getInst()
        cell = unique(new_name(inst.getName()), routed.findInst)
        output = unique(new_name(name), routed.findNet)
        lines.append(f"eco_cell {inst.getMaster().getName()} {{{cell}}}")
        lines.append(f"eco_net {{{output}}}")
        added.append(cell)
        added_nets.append(output)
        realized[name] = output
        lines.append(f"eco_connect {{{cell}}} {source.getMTerm().getName()} {{{output}}}")
        for iterm in signal_iterms(inst):
            if iterm.isInputSignal():
                input_net = realize(iterm.getNet())
                lines.append(f"eco_connect {{{cell}}} {iterm.getMTerm().getName()} {{{input_net}}}")
                extra_loads[input_net] = extra_loads.get(input_net, 0) + 1
                touched.add(input_net)
        return output
    realized[name] = result
    return result


# the new cones, and the old nets that they replace
released = []
for inst_name, pin in changed:
    if inst_name == "":
        raise SystemExit(f"eco_cones: output port {pin} changed; this patch handles register and macro inputs")
    new_inst = new.block.findInst(inst_name)
    target = realize(new_inst.findITerm(pin).getNet())
    old_net = routed_net_of(inst_name, pin)
    if old_net == target:
        continue
    # repeaters that serve this input alone stay, and the new cone drives
    # the first of them
    while True:
        source = driver(routed.findNet(old_net))
        if source is None or isinstance(source, odb.dbBTerm):
            break
        buffer = source.getInst()
        if not BUFFER.match(buffer.getMaster().getName()):
            break
        loads = [i for i in routed.findNet(old_net).getITerms() if i.isInputSignal()
                 and not ANTENNA.match(i.getInst().getMaster().getName())]
        if len(loads) != 1 or routed.findNet(old_net).getBTerms():
            break
        inputs = [i for i in signal_iterms(buffer) if i.isInputSignal()]
        inst_name, pin = buffer.getName(), inputs[0].getMTerm().getName()
        old_net = inputs[0].getNet().getName()
    if old_net == target:
        continue
    lines.append(f"eco_move {{{inst_name}}} {pin} {{{target}}}")
    extra_loads[target] = extra_loads.get(target, 0) + 1
    touched.update([target, old_net])
    released.append(old_net)

# dead gates: a net whose loads are gone, or are antenna diodes alone, takes
# its driver with it
moved_loads = {}
for net_name in released:
    moved_loads[net_name] = moved_loads.get(net_name, 0) + 1
removed = []
removed_set = set()
removed_nets = []
pending = list(released)
seen = set()
while pending:
    net_name = pending.pop()
    if net_name in seen:
        continue
    net = routed.findNet(net_name)
    if net.getBTerms():
        continue
    loads = [i for i in net.getITerms() if i.isInputSignal() and i.getInst().getName() not in removed_set]
    live = [i for i in loads if not ANTENNA.match(i.getInst().getMaster().getName())]
    if len(live) + extra_loads.get(net_name, 0) - moved_loads.get(net_name, 0) > 0:
        continue
    source = driver(net)
    if source is None or isinstance(source, odb.dbBTerm):
        continue
    inst = source.getInst()
    if is_boundary(inst):
        continue
    seen.add(net_name)
    for diode in loads:
        if ANTENNA.match(diode.getInst().getMaster().getName()):
            removed.append(diode.getInst().getName())
            removed_set.add(diode.getInst().getName())
    removed.append(inst.getName())
    removed_set.add(inst.getName())
    removed_nets.append(net_name)
    for iterm in signal_iterms(inst):
        if iterm.isInputSignal() and iterm.getNet() is not None:
            input_name = iterm.getNet().getName()
            touched.add(input_name)
            pending.append(input_name)

for inst_name in removed:
    lines.append(f"eco_remove {{{inst_name}}}")
for net_name in removed_nets:
    lines.append(f"eco_remove_net {{{net_name}}}")

touched.difference_update(removed_nets)
os.makedirs(os.path.dirname(os.path.abspath(patch)), exist_ok=True)
with open(patch, "w") as out:
    out.write(f"# generated by flow/ccp_top/eco_cones.py from {old_synth}, {new_synth} and {routed_db}\n")
    for inst_name, pin in changed:
        out.write(f"# changed cone: {inst_name}/{pin}\n")
    out.write("\n".join(lines) + "\n")
    xs = sorted(routed.findInst(n).getLocation()[0] for n in removed)
    ys = sorted(routed.findInst(n).getLocation()[1] for n in removed)
    out.write(f"set eco_old_cone_location {{{xs[len(xs) // 2]} {ys[len(ys) // 2]}}}\n")
    out.write("set eco_added_cells {" + " ".join("{" + n + "}" for n in added) + "}\n")
    out.write("set eco_removed_cells {" + " ".join("{" + n + "}" for n in removed) + "}\n")
    out.write("set eco_nets {" + " ".join("{" + n + "}" for n in sorted(touched | set(added_nets))) + "}\n")
print(f"eco_cones: {len(restructured)} endpoints restructured, {len(changed)} changed, {len(added)} cells added, {len(removed)} cells removed, "
      f"{len(touched | set(added_nets))} nets touched")
for inst_name, pin in changed:
    print(f"eco_cones: changed {inst_name}/{pin}")
