"""Finds, in trough_msk16's final netlist, the nets and pins that revision 2's edit joins.
Each is chosen by the logic function it computes, checked by simulating the netlist (every
address pattern for the decodes, 4096 random states for the strobes), and written as Tcl.

usage: find_nets.py NETLIST.v LIBERTY.lib OUT.tcl
"""
import random
import re
import sys

netlist, liberty, out = sys.argv[1:]
sys.setrecursionlimit(100000)

# netlist
outputs = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
instances = {}
drivers = {}
loads = {}
text = open(netlist).read()
for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
    cell, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    instances[name] = (cell, pins)
    for pin, net in pins.items():
        if pin in outputs or pin.startswith(("A_DOUT", "B_DOUT")):
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))
if not instances:
    sys.exit(f"find_nets: no cells read from {netlist}")

# cell functions
functions = {}
library = open(liberty).read()
starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", library)]
for index, start in enumerate(starts):
    end = starts[index + 1].start() if index + 1 < len(starts) else len(library)
    body = library[start.end():end]
    for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
        functions[(start.group(1), pin.group(1))] = pin.group(2)


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"(\w|\))\s+(?=[\w~(])", r"\1 & ", expression)


def is_state(cell):
    return cell.startswith("RM_") or re.match(r"sg13g2_(sdf|df|dl|slgcp|lgcp)", cell)


class Simulation:
    def __init__(self, width, fixed, seed):
        self.mask = (1 << width) - 1
        self.width = width
        self.fixed = fixed
        self.random = random.Random(seed)
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.fixed:
            result = self.fixed[net]
        elif net == "1'b0":
            result = 0
        elif net == "1'b1":
            result = self.mask
        elif net not in drivers:
            result = self.random.getrandbits(self.width)
        else:
            name, pin = drivers[net]
            cell, pins = instances[name]
            if cell.startswith("sg13g2_tiehi"):
                result = self.mask
            elif cell.startswith("sg13g2_tielo"):
                result = 0
            elif is_state(cell):
                result = self.random.getrandbits(self.width)
            else:
                inputs = {p: self.value(n) for p, n in pins.items() if p not in outputs}
                result = eval(python_expression(functions[(cell, pin)]), {}, inputs) & self.mask
        self.values[net] = result
        return result


def forward_cone(starts, depth):
    seen = set(starts)
    frontier = list(starts)
    for _ in range(depth):
        following = []
        for net in frontier:
            for name, _ in loads.get(net, []):
                cell, pins = instances[name]
                if is_state(cell):
                    continue
                for pin, output in pins.items():
                    if pin in outputs and output not in seen:
                        seen.add(output)
                        following.append(output)
        frontier = following
    return seen - set(starts)


def find(simulation, cone, target, label):
    """nets of the cone equal to target (polarity 1) or to its complement (polarity 0)"""
    found = []
    for net in sorted(cone):
        try:
            value = simulation.value(net)
        except KeyError:
            continue
        if value == target:
            found.append((net, 1))
        elif value == (~target & simulation.mask):
            found.append((net, 0))
    if not found:
        sys.exit(f"find_nets: no net computes {label}")
    return found


def register_q(pattern):
    hits = [pins["Q"] for name, (cell, pins) in instances.items()
            if cell.startswith("sg13g2_sdf") and re.fullmatch(pattern, name)]
    if len(hits) != 1:
        sys.exit(f"find_nets: {len(hits)} registers match {pattern}")
    return hits[0]


def register_d(pattern):
    hits = [(name, pins["D"]) for name, (cell, pins) in instances.items()
            if cell.startswith("sg13g2_sdf") and re.fullmatch(pattern, name)]
    if len(hits) != 1:
        sys.exit(f"find_nets: {len(hits)} registers match {pattern}")
    return hits[0]


def escaped(pattern):
    return re.escape("\\" + pattern)


chosen = {}

# register decodes, over all 4096 addresses
address = [register_q(escaped(f"u_reg_if.addr_pin[{bit}]") + r"\$.*") for bit in range(12)]
patterns = 1 << 12
simulation = Simulation(patterns, {}, 1)
for bit, net in enumerate(address):
    simulation.fixed[net] = sum(1 << a for a in range(patterns) if (a >> bit) & 1)


def address_function(predicate):
    return sum(1 << a for a in range(patterns) if predicate(a))


cone = forward_cone(address, 8)
for label, predicate in (("identification_hit", lambda a: a == 0x804),
                         ("local_page", lambda a: (a >> 4) == 0x80)):
    nets = [n for n, polarity in find(simulation, cone, address_function(predicate), label) if polarity]
    if not nets:
        sys.exit(f"find_nets: {label} exists only inverted")
    chosen[label] = nets[0]

# strobes, over random register states
state = Simulation(4096, {}, 2)
q = state.value
request = q(register_q(escaped("u_reg_if.req_pin") + r"\$.*"))
armed_reset_high = q(register_q(escaped("u_reg_if.armed") + r"\$_DFFE_PP1P_"))
write = q(register_q(escaped("u_reg_if.write_pin") + r"\$.*"))
bridge_request = q(register_q(escaped("u_reg_if.bridge_req") + r"\$.*"))
# reset to 1, held inverted by a flop that resets to 0
bridge_ack_n = q(register_q(escaped("u_reg_if.u_bridge_ack_sync.stage2") + r"\$_DFF_PP1_"))
bridge_write = q(register_q(escaped("u_reg_if.bridge_write") + r"\$.*"))
top = [q(n) for n in address]
descriptor = ~(top[11] | top[10] | top[9]) & state.mask
local_strobe = request & ~armed_reset_high & ~descriptor & state.mask
finish = bridge_request & ~bridge_ack_n & state.mask
starts = [pins["Q"] for name, (cell, pins) in instances.items()
          if name.startswith("\\u_reg_if.") and cell.startswith("sg13g2_sdf")]
cone = forward_cone(starts, 6)
for label, target, polarity in (("local_strobe", local_strobe, 1),
                                ("bridge_finish", finish, 1),
                                ("read_strobe_not_finish_n", local_strobe & ~write & ~finish & state.mask, 0),
                                ("read_strobe_not_finish", local_strobe & ~write & ~finish & state.mask, 1),
                                ("read_finish_n", finish & ~bridge_write & state.mask, 0)):
    nets = [n for n, p in find(state, cone, target, label) if p == polarity]
    if not nets:
        sys.exit(f"find_nets: {label} has no net of the wanted polarity")
    # the net nearest the source: its driver is not a repeater
    plain = [n for n in nets if not instances[drivers[n][0]][0].startswith(("sg13g2_buf", "sg13g2_dlygate"))]
    chosen[label] = (plain or nets)[0]

# read data registers whose next state changes
for bit in (0, 1, 8, 9):
    name, d = register_d(escaped(f"u_reg_if.reg_rdata[{bit}]") + r"\$.*")
    chosen[f"rdata_{bit}"] = name[1:] if name.startswith("\\") else name
    driver, _ = drivers[d]
    cell, pins = instances[driver]
    # an inverter's input is the old next state inverted, and saves a gate
    chosen[f"rdata_{bit}_next_n"] = pins["A"] if cell.startswith("sg13g2_inv") else ""

# the flattener's copy of the enable bit: pins fed from the descriptor's bit 32 through inverters
source = register_q(escaped("u_flattener.u_desc_port.u_descriptors.q[32]") + r"\$.*")
copies = []
for target in ("u_flattener.u_sequencer.box_enable", "u_flattener.u_sequencer.attr_data[0]"):
    name, d = register_d(escaped(target) + r"\$.*")
    found = []

    def walk(net, depth):
        if depth > 6 or net not in drivers:
            return
        driver, _ = drivers[net]
        cell, pins = instances[driver]
        if is_state(cell):
            return
        for pin, input_net in pins.items():
            if pin in outputs:
                continue
            polarity = 1
            chain = input_net
            while chain != source and chain in drivers:
                chain_driver = instances[drivers[chain][0]]
                if chain_driver[0].startswith("sg13g2_inv"):
                    polarity ^= 1
                elif not chain_driver[0].startswith("sg13g2_buf"):
                    break
                chain = chain_driver[1]["A"]
            if chain == source:
                found.append((driver, pin, polarity))
            else:
                walk(input_net, depth + 1)

    walk(d, 0)
    if len(found) != 1:
        sys.exit(f"find_nets: {len(found)} pins take descriptor bit 32 into {target}")
    copies.append(found[0])

# each lane's term of change 1: the compare x >= 1920 as a net of its own (off_raster), or
# the in-raster half of an O21AI that also takes head_valid
lanes = []
for lane in range(4):
    prefix = f"g_lane[{lane}].u_lane."
    head_valid = register_q(escaped(prefix + "u_queue.head_valid") + r"\$.*")
    x = [register_q(escaped(prefix + f"u_queue.head_x[{bit}]") + r"\$.*") for bit in range(16)]
    sample = Simulation(4096, {}, 10 + lane)
    for bit in range(16):
        value = sample.random.getrandbits(4096)
        if bit >= 11:
            value &= sample.random.getrandbits(4096) & sample.random.getrandbits(4096)
        elif bit >= 7:
            value |= sample.random.getrandbits(4096)
        sample.fixed[x[bit]] = value
    in_raster = 0
    for index in range(4096):
        column = sum(((sample.fixed[x[bit]] >> index) & 1) << bit for bit in range(16))
        if column >= 32768:
            column -= 65536
        if column < 1920:
            in_raster |= 1 << index
    cone = forward_cone(x[7:], 6)
    off_raster = []
    for net in sorted(cone):
        try:
            if sample.value(net) == (~in_raster & sample.mask):
                off_raster.append(net)
        except KeyError:
            pass
    if off_raster:
        net = off_raster[0]
        lanes.append(("off_raster", net, [f"{n} {p}" for n, p in loads[net]]))
        continue
    # head_valid's O21AI: B1 = head_valid, and A1 | A2 = in_raster
    done = False
    for name, pin in loads[head_valid]:
        cell, pins = instances[name]
        if cell.startswith("sg13g2_o21ai") and pin == "B1":
            ored = sample.value(pins["A1"]) | sample.value(pins["A2"])
            if ored == in_raster:
                # the half that is not head_x[15] through repeaters takes the option
                for half in ("A1", "A2"):
                    if sample.value(pins[half]) != sample.fixed[x[15]]:
                        lanes.append(("in_raster_half", pins[half], [f"{name} {half}"]))
                        done = True
                        break
        if done:
            break
    if not done:
        sys.exit(f"find_nets: lane {lane} has no net for change 1's term")


def tcl(name):
    return name[1:].replace("[", "\\[").replace("]", "\\]") if name.startswith("\\") else name.replace("[", "\\[").replace("]", "\\]")


with open(out, "w") as file:
    file.write("# generated by msk16/r2/find_nets.py from trough_msk16's final netlist\n")
    for key in sorted(chosen):
        value = chosen[key]
        file.write(f"set ::found({key}) {{{tcl(value) if value else ''}}}\n")
    for index, (instance, pin, polarity) in enumerate(copies):
        file.write(f"set ::found(enable_copy_{index}) {{{tcl(instance)} {pin} {polarity}}}\n")
    for lane, (kind, net, pins) in enumerate(lanes):
        pin_list = " ".join("{" + tcl(p.split()[0]) + " " + p.split()[1] + "}" for p in pins)
        file.write(f"set ::found(lane_{lane}) {{{kind} {tcl(net)} {{{pin_list}}}}}\n")
print(open(out).read())
