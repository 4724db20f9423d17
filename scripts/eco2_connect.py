#!/usr/bin/env python3
"""Connection list of ECO 2: the terms module mapped onto spare gates of the routed top of 2.1."""

import argparse
import math
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit('/', 1)[0])
import eco2_design as design_io  # noqa: E402

SPARE_KINDS = ('sg13g2_inv_1', 'sg13g2_nand2_1', 'sg13g2_nor2_1', 'sg13g2_a21oi_1')
MAX_GATES = 20
WIRE_FF_PER_UM = 0.2


def fail(message):
    print('ERROR: ' + message)
    sys.exit(1)


# Terms module, as synthesis mapped it

def read_terms(path):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r'\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', text):
        for name in names.split(','):
            ports[name.strip()] = (direction, width)
    gates = []
    for cell, name, body in re.findall(r'\b(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);', text, re.S):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body))
        gates.append(dict(name=name, cell=cell, pins=pins))
    return ports, gates


# Netlist evaluation over a cone of the routed design

class Cone:
    def __init__(self, design, liberty):
        self.design = design
        self.liberty = liberty
        self.driver = {}
        self.loads = defaultdict(list)
        self.functions = {}
        for net in design['nets'].values():
            for inst, pin in net['pins']:
                if inst == 'PIN':
                    continue
                cell = design['components'][inst]['cell']
                direction = liberty.get(cell, {}).get(pin, {}).get('direction')
                if direction == 'output':
                    self.driver[net['name']] = (inst, pin)
                else:
                    self.loads[net['name']].append((inst, pin))
        self.net_of = design_io.net_loads(design)

    def combinational(self, inst):
        cell = self.design['components'][inst]['cell']
        outputs = [pin for pin, entry in self.liberty.get(cell, {}).items() if entry.get('direction') == 'output']
        if len(outputs) != 1:
            return None
        function = self.liberty[cell][outputs[0]].get('function')
        if not function or 'IQ' in function:
            return None
        return function

    def value(self, net, leaves, cache):
        if net in leaves:
            return leaves[net]
        if net in cache:
            return cache[net]
        inst, pin = self.driver[net]
        function = self.combinational(inst)
        if function is None:
            raise KeyError(net)
        if function not in self.functions:
            self.functions[function] = design_io.liberty_function(function)
        cell = self.design['components'][inst]['cell']
        inputs = {}
        for input_pin, entry in self.liberty[cell].items():
            if entry.get('direction') == 'input':
                inputs[input_pin] = self.value(self.net_of[(inst, input_pin)], leaves, cache)
        result = eval(self.functions[function], {}, inputs)
        cache[net] = result
        return result

    def support(self, net, stop, limit=400):
        """Leaf nets of the combinational cone of a net, cut at the nets of stop and at registers."""
        found = set()
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                return None
            if current in stop or current not in self.driver:
                found.add(current)
                continue
            inst, pin = self.driver[current]
            if self.combinational(inst) is None:
                found.add(current)
                continue
            cell = self.design['components'][inst]['cell']
            for input_pin, entry in self.liberty[cell].items():
                if entry.get('direction') == 'input':
                    pending.append(self.net_of[(inst, input_pin)])
        return found


def port_net(design, cone, port):
    """The net behind a port's input buffer."""
    for net in design['nets'].values():
        if ('PIN', port) in net['pins']:
            loads = [(inst, pin) for inst, pin in cone.loads[net['name']]
                     if not design['components'][inst]['cell'].startswith('sg13g2_antenna')]
            if len(loads) != 1:
                fail('port %s has %d loads, expected its input buffer alone' % (port, len(loads)))
            inst, pin = loads[0]
            cell = design['components'][inst]['cell']
            if not cell.startswith('sg13g2_buf_'):
                fail('port %s feeds %s (%s), not a buffer' % (port, inst, cell))
            return net['name'], cone.net_of[(inst, 'X')]
    fail('no net on port %s' % port)


def flop(design, prefix):
    names = [name for name in design['components'] if name.startswith(prefix + '$')]
    if len(names) != 1:
        fail('expected one register %s, found %s' % (prefix, names))
    return names[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--terms', required=True)
    parser.add_argument('--lib', required=True)
    parser.add_argument('--spef', help='extracted parasitics of the start layout, for the wire load of tapped nets')
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    design = design_io.read_def(args.def_path)
    liberty, defaults = design_io.read_liberty(args.lib)
    max_fanout = int(defaults['default_max_fanout'])
    cone = Cone(design, liberty)
    components = design['components']
    ports, gates = read_terms(args.terms)
    if len(gates) > MAX_GATES:
        fail('the terms module maps onto %d gates, more than %d' % (len(gates), MAX_GATES))
    for gate in gates:
        if gate['cell'] not in SPARE_KINDS:
            fail('gate %s is a %s, which no spare group has to spare' % (gate['name'], gate['cell']))

    # Taps of the module's inputs, and the loads that its outputs take over
    taps = {}
    notes = {}
    for index in range(4):
        for prefix, port in (('write_offset', 's_axi_awaddr[%d]'), ('write_low', 's_axi_wdata[%d]'),
                             ('read_offset', 's_axi_araddr[%d]')):
            bit = index + 2 if prefix != 'write_low' else index
            port_name = port % bit
            outside, inside = port_net(design, cone, port_name)
            taps['%s[%d]' % (prefix, index)] = inside
            notes['%s[%d]' % (prefix, index)] = 'input buffer of %s' % port_name

    toggle = flop(design, 'u_slave.write_toggle')
    toggle_d = cone.net_of[(toggle, 'D')]
    toggle_gate, _ = cone.driver[toggle_d]
    toggle_own = {cone.net_of.get((toggle, 'Q')), cone.net_of.get((toggle, 'Q_N'))}
    gate_inputs = [cone.net_of[(toggle_gate, pin)] for pin, entry in
                   liberty[components[toggle_gate]['cell']].items() if entry.get('direction') == 'input']
    others = [net for net in gate_inputs if net not in toggle_own]
    if len(gate_inputs) != 2 or len(others) != 1:
        fail('the write toggle\'s next state is not an exclusive OR of the toggle and one net')
    write_check = others[0]
    response = flop(design, 'u_slave.s_axi_bresp[1]')
    response_gate, _ = cone.driver[cone.net_of[(response, 'D')]]
    moved_write = [(inst, pin) for inst, pin in cone.loads[write_check] if inst in (toggle_gate, response_gate)]
    if sorted(inst for inst, _ in moved_write) != sorted([toggle_gate, response_gate]) or \
            len(cone.loads[write_check]) != 2:
        fail('net %s does not feed exactly the write toggle and the write response' % write_check)
    taps['write_ok_in'] = write_check
    notes['write_ok_in'] = 'accepted legal write, into the write toggle (%s) and response (%s)' % (
        toggle_gate, response_gate)

    rdata0 = flop(design, 'u_slave.s_axi_rdata[0]')
    read_bit0 = cone.net_of[(rdata0, 'D')]
    if cone.loads[read_bit0] != [(rdata0, 'D')]:
        fail('the captured read data bit 0 has loads beside its register: %s' % cone.loads[read_bit0])
    taps['read_bit0_in'] = read_bit0
    notes['read_bit0_in'] = 'D of %s' % rdata0

    # The read check, found by its function of the read address
    address = {}
    for bit in range(12):
        address[port_net(design, cone, 's_axi_araddr[%d]' % bit)[1]] = bit
    candidates = []
    for start in address:
        frontier = [start]
        for depth in range(6):
            following = []
            for net in frontier:
                for inst, pin in cone.loads[net]:
                    if cone.combinational(inst) is None:
                        continue
                    for output in ('Y', 'X'):
                        if (inst, output) in cone.net_of:
                            following.append(cone.net_of[(inst, output)])
            candidates.extend(following)
            frontier = following
    read_ok = []
    for net in sorted(set(candidates)):
        support = cone.support(net, set(address))
        if support is None or not support <= set(address):
            continue
        matches = True
        for word in range(4096):
            leaves = dict((leaf, (word >> address[leaf]) & 1) for leaf in address)
            index = (word >> 2) & 15
            expected = int((word >> 6) == 0 and (word & 3) == 0 and (index >> 1) != 3 and index != 15)
            if cone.value(net, leaves, {}) != expected:
                matches = False
                break
        if matches:
            read_ok.append(net)
    if not read_ok:
        fail('no net of the read address cone computes the read check')
    read_ok.sort(key=lambda net: len(cone.loads[net]))
    taps['read_ok'] = read_ok[0]
    notes['read_ok'] = 'read check, all 4096 read addresses compared (%d such nets)' % len(read_ok)

    # The accepted legal write, compared over random inputs with the slave's rule
    def write_rule(values):
        offset = sum(values['s_axi_awaddr[%d]' % (bit + 2)] << bit for bit in range(4))
        data = sum(values['s_axi_wdata[%d]' % bit] << bit for bit in range(32))
        if offset == 1:
            value_ok = (data & 1) == 0 and 128 <= data <= 1024
        elif offset in (2, 3, 5):
            value_ok = True
        elif offset == 4:
            value_ok = data <= 12
        else:
            value_ok = offset >= 8 and (offset & 7) != 7
        legal = value_ok and all(values['s_axi_awaddr[%d]' % bit] == 0 for bit in (0, 1) + tuple(range(6, 12)))
        legal = legal and all(values['s_axi_wstrb[%d]' % bit] for bit in range(4))
        accept = values['s_axi_awvalid'] and values['s_axi_wvalid'] and values['open'] and \
            (not values['bvalid'] or values['s_axi_bready'])
        return int(bool(accept and legal))

    leaves_by_name = {}
    for net in design['nets'].values():
        for inst, pin in net['pins']:
            if inst == 'PIN' and pin.startswith('s_axi_'):
                for buffer, _ in cone.loads[net['name']]:
                    if (buffer, 'X') in cone.net_of:
                        leaves_by_name[cone.net_of[(buffer, 'X')]] = pin
    bvalid_flop = flop(design, 'u_slave.s_axi_bvalid')
    support = cone.support(write_check, set(leaves_by_name))
    flops = {}
    for net in support:
        if net in leaves_by_name:
            continue
        inst, pin = cone.driver.get(net, (None, None))
        if inst == bvalid_flop and pin == 'Q':
            flops[net] = ('bvalid', False)
        elif inst == bvalid_flop and pin == 'Q_N':
            flops[net] = ('bvalid', True)
        elif inst is not None and inst.startswith('u_slave.u_core_up_sync/q$') and pin in ('Q', 'Q_N'):
            flops[net] = ('open', pin == 'Q_N')
        else:
            fail('the accepted write check depends on %s (%s %s), which the slave\'s rule does not name' % (
                net, inst, pin))
    generator = random.Random(args.seed)
    names = sorted(set(leaves_by_name.values()) | {'open', 'bvalid'})
    for trial in range(20000):
        values = dict((name, generator.randint(0, 1)) for name in names)
        if trial % 2:
            for bit in range(12):
                values['s_axi_awaddr[%d]' % bit] = 0
            offset = generator.choice((1, 4, 5, 5, 5))
            for bit in range(4):
                values['s_axi_awaddr[%d]' % (bit + 2)] = (offset >> bit) & 1
            data = generator.choice((0, 1, 8, 12, 13, 128, 130, 1024, 1026, generator.getrandbits(11)))
            for bit in range(32):
                values['s_axi_wdata[%d]' % bit] = (data >> bit) & 1
            for bit in range(4):
                values['s_axi_wstrb[%d]' % bit] = 1 if trial % 8 else values['s_axi_wstrb[%d]' % bit]
        leaves = {}
        for net, port in leaves_by_name.items():
            leaves[net] = values[port]
        for net, (name, inverted) in flops.items():
            leaves[net] = values[name] ^ int(inverted)
        if cone.value(write_check, leaves, {}) != write_rule(values):
            fail('net %s differs from the accepted legal write for %s' % (write_check, values))
    notes['write_ok_in'] += ', 20000 random inputs compared with the slave\'s rule'
    if not any(name == 'open' for name, _ in flops.values()):
        fail('the accepted write check does not depend on the slave\'s open flag')

    # Spares, by group
    groups = defaultdict(dict)
    for name, entry in components.items():
        match = re.match(r'spare_(g\d+)_(.+)$', name)
        if match:
            groups[match.group(1)][name] = entry
    free = defaultdict(list)
    for group, members in groups.items():
        for name, entry in members.items():
            if entry['cell'] in SPARE_KINDS:
                free[entry['cell']].append(name)

    def position(inst):
        entry = components[inst]
        return entry['x'] / 1000.0, entry['y'] / 1000.0

    # Fixed ends of each module net: tap drivers and the loads that move
    internal = defaultdict(list)
    for gate in gates:
        for pin, net in gate['pins'].items():
            internal[net].append((gate['name'], pin))
    fixed = defaultdict(list)
    for port, net in taps.items():
        if port == 'read_bit0_in':
            fixed[port].append(position(cone.driver[net][0]))
        elif port == 'write_ok_in':
            fixed[port].append(position(cone.driver[net][0]))
        else:
            fixed[port].append(position(cone.driver[net][0]))
    fixed['write_ok_out'] = [position(inst) for inst, _ in moved_write]
    fixed['read_bit0_out'] = [position(rdata0)]

    def net_length(net, place):
        points = list(fixed.get(net, []))
        for gate_name, pin in internal[net]:
            points.append(place[gate_name])
        if len(points) < 2:
            return 0.0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    # Ideal places, then a greedy assignment and pairwise improvement
    ideal = {}
    for gate in gates:
        ideal[gate['name']] = None
    for sweep in range(20):
        for gate in gates:
            points = []
            for pin, net in gate['pins'].items():
                points.extend(fixed.get(net, []))
                points.extend(ideal[other] for other, _ in internal[net] if other != gate['name'] and ideal[other])
            if points:
                ideal[gate['name']] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    assignment = {}
    used = set()
    for gate in sorted(gates, key=lambda gate: gate['name']):
        target = ideal[gate['name']]
        best = min((spare for spare in free[gate['cell']] if spare not in used),
                   key=lambda spare: abs(position(spare)[0] - target[0]) + abs(position(spare)[1] - target[1]))
        assignment[gate['name']] = best
        used.add(best)

    def total(current):
        place = dict((name, position(spare)) for name, spare in current.items())
        return sum(net_length(net, place) for net in set(internal) | set(fixed))

    improved = True
    while improved:
        improved = False
        base = total(assignment)
        for gate in gates:
            for spare in free[gate['cell']]:
                trial = dict(assignment)
                holder = [name for name, value in assignment.items() if value == spare]
                if holder:
                    trial[holder[0]] = assignment[gate['name']]
                trial[gate['name']] = spare
                cost = total(trial)
                if cost < base - 1e-6:
                    assignment, base, improved = trial, cost, True

    # Net names of the change
    def eco_net(net):
        if net in taps:
            return taps[net]
        if net == 'write_ok_out':
            return 'eco2_write_ok'
        if net == 'read_bit0_out':
            return 'eco2_read_bit0'
        if net in ("1'b0", "1'b1"):
            return net
        return 'eco2_n' + net.strip('_')

    # Cuts and makes
    lines = []
    cuts = []
    makes = []
    new_nets = set()
    constants = []
    for gate in gates:
        spare = assignment[gate['name']]
        for pin, net in gate['pins'].items():
            entry = liberty[gate['cell']][pin]
            current = cone.net_of.get((spare, pin))
            if entry.get('direction') == 'input':
                if current is not None:
                    cuts.append((spare, pin, current))
                target = eco_net(net)
                if target in ("1'b0", "1'b1"):
                    constants.append((spare, pin, target))
                    continue
                makes.append((spare, pin, target))
            else:
                if current is not None:
                    fail('spare %s drives %s already' % (spare, current))
                makes.append((spare, pin, eco_net(net)))
            if eco_net(net).startswith('eco2_'):
                new_nets.add(eco_net(net))
    for inst, pin in moved_write:
        cuts.append((inst, pin, write_check))
        makes.append((inst, pin, 'eco2_write_ok'))
    cuts.append((rdata0, 'D', read_bit0))
    makes.append((rdata0, 'D', 'eco2_read_bit0'))
    if constants:
        fail('the mapped terms hold constant inputs (%s); no free tie is assigned to them' % constants)

    # Fanout and load of every net that the change touches
    cap = {}
    if args.spef:
        current = None
        for line in open(args.spef):
            if line.startswith('*D_NET'):
                words = line.split()
                cap[words[1]] = float(words[2])
        name_map = {}
        in_map = False
        for line in open(args.spef):
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                if line.startswith('*'):
                    words = line.split()
                    if len(words) == 2 and words[0].startswith('*') and words[0][1:].isdigit():
                        name_map[words[0]] = design_io.unescape(words[1])
                        continue
                    if not words[0][1:].isdigit():
                        in_map = False
                elif line.strip():
                    in_map = False
        cap = dict((name_map.get(key, design_io.unescape(key)), value) for key, value in cap.items())
    after = defaultdict(list)
    for net in design['nets'].values():
        after[net['name']] = [pin for pin in net['pins'] if pin[0] != 'PIN']
    for inst, pin, net in cuts:
        after[net].remove((inst, pin))
    for inst, pin, net in makes:
        after[net].append((inst, pin))
    touched = sorted({net for _, _, net in cuts} | {net for _, _, net in makes})
    load_lines = []
    problems = []
    for net in touched:
        pins = after[net]
        drivers = [(inst, pin) for inst, pin in pins
                   if liberty[components[inst]['cell']][pin].get('direction') == 'output']
        sinks = [(inst, pin) for inst, pin in pins if (inst, pin) not in drivers]
        if net.startswith('eco2_') and len(drivers) != 1:
            problems.append('net %s has %d drivers' % (net, len(drivers)))
            continue
        if not drivers:
            continue
        inst, pin = drivers[0]
        driver_cell = components[inst]['cell']
        limit = liberty[driver_cell][pin].get('max_capacitance', defaults['default_max_capacitance'])
        pin_cap = sum(liberty[components[load]['cell']][load_pin].get('capacitance', 0.0) for load, load_pin in sinks)
        wire = cap.get(net, 0.0) if not net.startswith('eco2_') else 0.0
        x0, y0 = position(inst)
        added = sum(abs(position(load)[0] - x0) + abs(position(load)[1] - y0) for load, load_pin in sinks
                    if (load, load_pin) in [(i, p) for i, p, n in makes if n == net]) * WIRE_FF_PER_UM / 1000.0
        load = pin_cap + wire + added
        status = 'ok'
        if len(sinks) > max_fanout:
            status = 'FANOUT'
            problems.append('net %s would drive %d loads, over %d' % (net, len(sinks), max_fanout))
        if load > limit:
            status = 'LOAD'
            problems.append('net %s would carry %.4f pF, over %.4f' % (net, load, limit))
        load_lines.append('# %-16s %-22s %-16s fanout %d (limit %d)  pins %.4f pF  wire %.4f pF  new wire %.4f pF  '
                          'limit %.3f pF  %s' % (net, inst + '/' + pin, driver_cell, len(sinks), max_fanout, pin_cap,
                                                 wire, added, limit, status))
    tie_lines = []
    for net in touched:
        drivers = [inst for inst, pin in design['nets'][net]['pins'] if inst != 'PIN' and
                   components[inst]['cell'] in ('sg13g2_tielo', 'sg13g2_tiehi')] if net in design['nets'] else []
        if drivers:
            tie_lines.append('# %-24s %-26s loads %d -> %d' % (drivers[0], net, len(design['nets'][net]['pins']) - 1,
                                                               len(after[net]) - 1))
    if problems:
        for problem in problems:
            print('ERROR: ' + problem)
        sys.exit(1)

    # The list
    slave = [position(name) for name in components if name.startswith('u_slave.')]
    centre = (sum(p[0] for p in slave) / len(slave), sum(p[1] for p in slave) / len(slave))
    lines.append('# ECO 2 connection list, generated by scripts/eco2_connect.py from the routed top of release 2.1')
    lines.append('# and the terms module as synthesis mapped it onto the spare kinds; do not edit by hand.')
    lines.append('# %d gates, limit %d; the slave\'s registers centre on (%.1f, %.1f) um' % (
        len(gates), MAX_GATES, centre[0], centre[1]))
    lines.append('#')
    lines.append('# Taps of the module\'s inputs')
    for port in sorted(taps):
        lines.append('#   %-16s %-10s %s' % (port, taps[port], notes[port]))
    lines.append('#')
    lines.append('# Fanout and load of every net that the change touches (wire from the start layout\'s parasitics,')
    lines.append('# new wire estimated at %.1f fF/um over the Manhattan distance from the driver)' % WIRE_FF_PER_UM)
    lines.extend(load_lines)
    lines.append('#')
    lines.append('# Tie cells that lose loads')
    lines.extend(tie_lines)
    lines.append('#')
    lines.append('# spare  module gate, spare instance, cell, group, reach (um, Manhattan, to the farthest pin it joins),')
    lines.append('# distance of the spare from the slave\'s centre (um)')
    place = dict((name, position(spare)) for name, spare in assignment.items())
    for gate in gates:
        spare = assignment[gate['name']]
        x, y = position(spare)
        reach = 0.0
        for pin, net in gate['pins'].items():
            points = list(fixed.get(net, [])) + [place[other] for other, _ in internal[net] if other != gate['name']]
            for point in points:
                reach = max(reach, abs(point[0] - x) + abs(point[1] - y))
        group = re.match(r'spare_(g\d+)_', spare).group(1)
        lines.append('spare %-6s %-24s %-16s %-4s %7.1f %7.1f' % (
            gate['name'], spare, gate['cell'], group, reach, abs(x - centre[0]) + abs(y - centre[1])))
    lines.append('#')
    lines.append('# cut  instance pin net: the pin leaves the net')
    for inst, pin, net in cuts:
        lines.append('cut  %-36s %-4s %s' % (inst, pin, net))
    lines.append('#')
    lines.append('# make instance pin net: the pin joins the net (eco2_* nets are new)')
    for inst, pin, net in makes:
        lines.append('make %-36s %-4s %s' % (inst, pin, net))
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('%d gates on spares, %d cuts, %d makes, %d new nets' % (len(gates), len(cuts), len(makes), len(new_nets)))


if __name__ == '__main__':
    main()
