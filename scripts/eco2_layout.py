#!/usr/bin/env python3
"""Wiring of ECO 2 on the routed top of 2.1: cut stubs, a scratch DEF for the new branches, and the splice.

cut:    applies the connection list to the start DEF, removes the wiring that served only the cut pins,
        chooses a tap point on each tapped net's kept wiring (Metal2 or Metal3), and writes a scratch DEF
        of the region in which every other shape is special wiring and only the new branches are nets.
splice: adds the branches that the router drew in the scratch DEF to the cut DEF, as wiring of the nets
        they belong to, and checks that they stay on Metal1 to Metal3 and inside the region.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit('/', 1)[0])
import eco2_design as design_io  # noqa: E402

METALS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
ALLOWED = {'Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3'}
WIDTH = {'Metal1': 160, 'Metal2': 200, 'Metal3': 200, 'Metal4': 200, 'Metal5': 200,
         'TopMetal1': 1640, 'TopMetal2': 2000}
TAP_LAYERS = ('Metal2', 'Metal3')
TAP_HALF = 200
TAP_GAP = 650
MARGIN = 25000


def fail(message):
    print('ERROR: ' + message)
    sys.exit(1)


# Routing statements of a net

def parse_routing(lines, vias):
    """Elements of a net's routing: each with its text and its rectangles by layer (DBU)."""
    text = ' '.join(line.strip() for line in lines)
    text = text.rstrip(';').strip()
    statements = re.split(r'\s(?=NEW\s)|^\+\s*ROUTED\s|(?<=\s)\+\s*ROUTED\s', ' ' + text)
    elements = []
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith('NEW '):
            statement = statement[4:]
        if statement.startswith('+ ROUTED '):
            statement = statement[9:]
        words = statement.replace('(', ' ( ').replace(')', ' ) ').split()
        layer = words[0]
        index = 1
        taper = False
        if words[index] == 'TAPER':
            taper = True
            index += 1
        points = []
        via = None
        patch = None
        while index < len(words):
            if words[index] == '(':
                close = words.index(')', index)
                values = words[index + 1:close]
                if patch is not None and patch == []:
                    patch = [int(value) for value in values]
                else:
                    x = points[-1][0] if values[0] == '*' else int(values[0])
                    y = points[-1][1] if values[1] == '*' else int(values[1])
                    if len(values) > 2:
                        fail('wire extension in %s is not handled' % statement)
                    points.append((x, y))
                index = close + 1
            elif words[index] == 'RECT':
                patch = []
                index += 1
            else:
                via = words[index]
                index += 1
        rects = []
        kind = None
        if patch:
            x, y = points[0]
            rects.append((layer, (x + patch[0], y + patch[1], x + patch[2], y + patch[3])))
            kind = 'patch'
        elif via:
            x, y = points[0]
            if via not in vias:
                fail('via %s has no definition' % via)
            for via_layer, (x1, y1, x2, y2) in vias[via]:
                rects.append((via_layer, (x + round(x1 * 1000), y + round(y1 * 1000),
                                          x + round(x2 * 1000), y + round(y2 * 1000))))
            kind = 'via'
        else:
            half = WIDTH[layer] // 2
            (x1, y1), (x2, y2) = points
            rects.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
            kind = 'wire'
        elements.append(dict(layer=layer, taper=taper, points=points, via=via, patch=patch, rects=rects,
                             kind=kind, text=statement))
    return elements


def element_text(element):
    return element['text']


def routing_lines(elements):
    lines = []
    for number, element in enumerate(elements):
        prefix = '      + ROUTED ' if number == 0 else '      NEW '
        lines.append(prefix + element_text(element))
    if lines:
        lines[-1] += ' ;'
    return lines


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def metal_rects(element):
    return [(layer, rect) for layer, rect in element['rects'] if layer in METALS]


def connected(first, second):
    for layer, rect in metal_rects(first):
        for other_layer, other in metal_rects(second):
            if layer == other_layer and touches(rect, other):
                return True
    return False


def pin_rects(design, macros, inst, pin):
    entry = design['components'][inst]
    macro = macros[entry['cell']]
    width, height = macro['size']
    rects = []
    for layer, rect in macro['pins'].get(pin, []):
        rects.append((layer, design_io.place_rect(rect, entry['x'], entry['y'], entry['orient'], width, height)))
    return rects


def prune(elements, kept_pins, cut_pins, design, macros):
    """The elements that join the kept pins, with every branch that served only cut pins removed."""
    terminals = [pin_rects(design, macros, inst, pin) for inst, pin in kept_pins if inst != 'PIN']
    cut_shapes = [rect for inst, pin in cut_pins for rect in pin_rects(design, macros, inst, pin)]
    if len(kept_pins) < 2:
        return [], list(elements)
    count = len(elements)
    neighbours = [set() for _ in range(count)]
    for first in range(count):
        for second in range(first + 1, count):
            if connected(elements[first], elements[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    anchored = set()
    for index, element in enumerate(elements):
        for rects in terminals:
            for layer, rect in rects:
                if any(layer == own_layer and touches(rect, own) for own_layer, own in metal_rects(element)):
                    anchored.add(index)
    if any(inst == 'PIN' for inst, pin in kept_pins):
        fail('a net with a port loses pins; not handled')
    alive = set(range(count))

    # Whatever lands on a cut pin goes, if the kept pins stay joined without it
    def joined(live):
        parent = dict((index, index) for index in live)

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index
        for index in live:
            for other in neighbours[index]:
                if other in live:
                    parent[root(index)] = root(other)
        roots = set()
        for rects in terminals:
            touching = [index for index in live if any(
                layer == own_layer and touches(rect, own) for layer, rect in rects for own_layer, own in metal_rects(elements[index]))]
            if not touching:
                return False
            roots.add(root(touching[0]))
        return len(roots) == 1
    for index in range(count):
        if any(layer == own_layer and touches(rect, own) for layer, rect in cut_shapes
               for own_layer, own in metal_rects(elements[index])):
            if not joined(alive - {index}):
                fail('wiring on a cut pin also joins kept pins: %s' % elements[index]['text'])
            alive.discard(index)
    changed = True
    while changed:
        changed = False
        for index in sorted(alive):
            if index in anchored or elements[index]['kind'] == 'patch':
                continue
            live = [other for other in neighbours[index] if other in alive and elements[other]['kind'] != 'patch']
            if len(live) <= 1:
                alive.discard(index)
                changed = True
        for index in sorted(alive):
            if elements[index]['kind'] != 'patch' or index in anchored:
                continue
            if not any(other in alive and elements[other]['kind'] != 'patch' for other in neighbours[index]):
                alive.discard(index)
                changed = True
    kept = [elements[index] for index in range(count) if index in alive]
    removed = [elements[index] for index in range(count) if index not in alive]
    return kept, removed


# Region, components and special wiring of the scratch DEF

def overlaps_region(rect, region):
    return touches(rect, region)


def clip(rect, region):
    return (max(rect[0], region[0]), max(rect[1], region[1]), min(rect[2], region[2]), min(rect[3], region[3]))


def special_statement(layer, rect):
    x1, y1, x2, y2 = rect
    if (x2 - x1) % 2:
        x2 += 1
    if (y2 - y1) % 2:
        y2 += 1
    if x2 - x1 >= y2 - y1:
        width = y2 - y1
        middle = (y1 + y2) // 2
        return '%s %d ( %d %d ) ( %d %d )' % (layer, width, x1, middle, x2, middle)
    width = x2 - x1
    middle = (x1 + x2) // 2
    return '%s %d ( %d %d ) ( %d %d )' % (layer, width, middle, y1, middle, y2)


def choose_tap(kept, target, name, blocked=lambda layer, rect: False):
    """The point on a kept Metal2 or Metal3 wire nearest the new pin, away from the wire's ends and vias,
    with the layer on the other side of Via2 free above or below it for the branch's via."""
    best = None
    via_points = [element['points'][0] for element in kept if element['kind'] == 'via']
    for index, element in enumerate(kept):
        if element['kind'] != 'wire' or element['layer'] not in TAP_LAYERS:
            continue
        (x1, y1), (x2, y2) = element['points']
        vertical = x1 == x2
        low, high = (min(y1, y2), max(y1, y2)) if vertical else (min(x1, x2), max(x1, x2))
        low += TAP_GAP + 400
        high -= TAP_GAP + 400
        if low > high:
            continue
        step = 420 if vertical else 480
        goal = target[1] if vertical else target[0]
        for candidate in range(low - low % step, high + step, step):
            if candidate < low or candidate > high:
                continue
            point = (x1, candidate) if vertical else (candidate, y1)
            if any(abs(point[0] - vx) + abs(point[1] - vy) < TAP_GAP + 500 for vx, vy in via_points):
                continue
            other_layer = 'Metal3' if element['layer'] == 'Metal2' else 'Metal2'
            if blocked(other_layer, (point[0] - 500, point[1] - 500, point[0] + 500, point[1] + 500)):
                continue
            distance = abs(point[0] - target[0]) + abs(point[1] - target[1])
            if best is None or distance < best[0]:
                best = (distance, index, point, vertical)
    if best is None:
        fail('net %s has no kept Metal2 or Metal3 wire to tap' % name)
    return best


def cut(args):
    design = design_io.read_def(args.def_path)
    vias, macros = design_io.read_lef_geometry(args.lef)
    components = design['components']
    for name, entry in components.items():
        ESCAPED[name] = entry['raw']
    nets = design['nets']
    connections = [line.split() for line in open(args.connections) if line.strip() and not line.startswith('#')]
    cuts = [(words[1], words[2], words[3]) for words in connections if words[0] == 'cut']
    makes = [(words[1], words[2], words[3]) for words in connections if words[0] == 'make']
    for inst, pin, net in cuts + makes:
        if inst not in components:
            fail('instance %s of the connection list is not in the start DEF' % inst)

    pins_after = dict((name, list(net['pins'])) for name, net in nets.items())
    for inst, pin, net in cuts:
        if (inst, pin) not in pins_after.get(net, []):
            fail('pin %s/%s is not on net %s' % (inst, pin, net))
        pins_after[net].remove((inst, pin))
    added = defaultdict(list)
    for inst, pin, net in makes:
        pins_after.setdefault(net, [])
        pins_after[net].append((inst, pin))
        added[net].append((inst, pin))

    # Kept wiring of each changed net
    changed = sorted({net for _, _, net in cuts} | {net for _, _, net in makes})
    kept_wiring = {}
    removed_wiring = {}
    whole = []
    branches = []
    # Other nets' Metal2 and Metal3 near the change, where a tap's via must not land
    area = [(components[inst]['x'], components[inst]['y']) for inst, pin, net in cuts + makes]
    near = (min(p[0] for p in area) - 4 * MARGIN, min(p[1] for p in area) - 4 * MARGIN,
            max(p[0] for p in area) + 4 * MARGIN, max(p[1] for p in area) + 4 * MARGIN)
    buckets = defaultdict(list)
    for name in design['order']:
        if name in changed or not nets[name]['routing']:
            continue
        for element in parse_routing(nets[name]['routing'], vias):
            for layer, rect in element['rects']:
                if layer in ('Metal2', 'Metal3') and overlaps_region(rect, near):
                    for key in range(rect[0] // 10000, rect[2] // 10000 + 1):
                        buckets[(layer, key)].append(rect)

    def blocked(layer, box):
        for key in range(box[0] // 10000, box[2] // 10000 + 1):
            if any(touches(box, rect) for rect in buckets[(layer, key)]):
                return True
        return False

    # A net whose only kept pin is its driver hands its wiring to the new net that takes over all of its
    # loads: the shapes that land on the driver's pin go, the rest stays in place as the new net's wiring,
    # so that none of it on Via3 and above is lost. The driver is then wired again to its new loads.
    moved_to = defaultdict(set)
    for inst, pin, net in cuts:
        for other_inst, other_pin, other_net in makes:
            if (other_inst, other_pin) == (inst, pin):
                moved_to[net].add(other_net)
    handed = {}
    for name in changed:
        if name not in nets or len(moved_to[name]) != 1:
            continue
        target = next(iter(moved_to[name]))
        if target in nets:
            continue
        old_pins = [pin for pin in nets[name]['pins'] if pin[0] != 'PIN']
        kept_pins = [pin for pin in old_pins if pin in pins_after[name]]
        cut_pins = [pin for pin in old_pins if pin not in pins_after[name]]
        if len(kept_pins) != 1 or any(components[inst]['cell'] in ('sg13g2_tielo', 'sg13g2_tiehi') for inst, pin in old_pins):
            continue
        elements = parse_routing(nets[name]['routing'], vias)
        driver = pin_rects(design, macros, *kept_pins[0])
        head = [element for element in elements if any(
            layer == own_layer and touches(rect, own) for layer, rect in driver for own_layer, own in metal_rects(element))]
        rest = [element for element in elements if element not in head]
        for element in head:
            if any(layer not in ALLOWED for layer, rect in element['rects']):
                fail('net %s reaches its driver on %s' % (name, element['text']))
        handed[name] = (target, head, rest)
    for name, (target, head, rest) in handed.items():
        kept_wiring[name] = []
        removed_wiring[name] = head
        whole.append(name)
        kept_wiring[target] = rest
        removed_wiring[target] = []
        drivers = [(inst, pin) for inst, pin in added[target] if (inst, pin) not in
                   [(i, p) for i, p, n in cuts if n == name]]
        for inst, pin in drivers:
            rects = pin_rects(design, macros, inst, pin)
            goal = ((rects[0][1][0] + rects[0][1][2]) // 2, (rects[0][1][1] + rects[0][1][3]) // 2)
            distance, index, point, vertical = choose_tap(rest, goal, target, blocked)

            # The piece beyond the tap that led to the driver's pin is a dead end now: it is cut back to
            # the tap's box.
            element = rest[index]
            ends = list(element['points'])
            others = [other for number, other in enumerate(rest) if number != index]
            for side in range(2):
                x, y = ends[side]
                box = (x - 120, y - 120, x + 120, y + 120)
                if not any(layer == element['layer'] and touches(box, rect)
                           for other in others for layer, rect in metal_rects(other)):
                    axis = 1 if vertical else 0
                    moved = list(ends[side])
                    moved[axis] = point[axis] + (TAP_HALF if ends[side][axis] > point[axis] else -TAP_HALF)
                    ends[side] = tuple(moved)
            if ends != list(element['points']):
                text = '%s ( %d %d ) ( %d %d )' % (element['layer'], ends[0][0], ends[0][1], ends[1][0], ends[1][1])
                rest[index] = parse_routing(['+ ROUTED ' + text], vias)[0]
                removed_wiring[target].append(element)
            branches.append(dict(net=target, inst=inst, pin=pin, element=index, point=point, vertical=vertical,
                                 layer=rest[index]['layer'], distance=distance,
                                 scratch='eco2_branch_%d' % len(branches)))

    for name in changed:
        if name in handed or name in [target for target, head, rest in handed.values()]:
            continue
        if name not in nets:
            kept_wiring[name] = []
            removed_wiring[name] = []
            whole.append(name)
            continue
        elements = parse_routing(nets[name]['routing'], vias)
        old_pins = [pin for pin in nets[name]['pins'] if pin[0] != 'PIN']
        kept_pins = [pin for pin in old_pins if pin in pins_after[name]]
        if [pin for pin in nets[name]['pins'] if pin[0] == 'PIN']:
            kept_pins += [pin for pin in nets[name]['pins'] if pin[0] == 'PIN']
        cut_pins = [pin for pin in old_pins if pin not in pins_after[name]]
        tie = any(components[inst]['cell'] in ('sg13g2_tielo', 'sg13g2_tiehi') for inst, pin in old_pins)
        if tie:
            # A group's tie net runs on Metal2 over its gates' pins, so a kept chain would cover the
            # inputs that the change takes over; the tie nets that lose loads are wired again whole.
            kept_wiring[name] = []
            removed_wiring[name] = list(elements)
            if len(kept_pins) >= 2:
                whole.append(name)
            continue
        kept, removed = prune(elements, kept_pins, cut_pins, design, macros)
        kept_wiring[name] = kept
        removed_wiring[name] = removed
        if not added[name]:
            continue
        if not kept:
            whole.append(name)
            continue
        for inst, pin in added[name]:
            rects = pin_rects(design, macros, inst, pin)
            target = ((rects[0][1][0] + rects[0][1][2]) // 2, (rects[0][1][1] + rects[0][1][3]) // 2)
            distance, index, point, vertical = choose_tap(kept, target, name, blocked)
            branches.append(dict(net=name, inst=inst, pin=pin, element=index, point=point, vertical=vertical,
                                 layer=kept[index]['layer'], distance=distance,
                                 scratch='eco2_branch_%d' % len(branches)))

    # Region: every pin and tap of the change, with a margin
    points = []
    for name in whole:
        for inst, pin in pins_after[name]:
            points.append((components[inst]['x'], components[inst]['y']))
    for branch in branches:
        points.append(branch['point'])
        points.append((components[branch['inst']]['x'], components[branch['inst']]['y']))
    region = (min(p[0] for p in points) - MARGIN, min(p[1] for p in points) - MARGIN,
              max(p[0] for p in points) + MARGIN, max(p[1] for p in points) + MARGIN)

    # Cut DEF: the start DEF with the pins moved, the stubs removed and the new nets declared
    lines = design['lines']
    out = lines[:design['nets_start']]
    names = list(design['order']) + sorted(name for name in changed if name not in nets)
    out.append('NETS %d ;' % len(names))
    for name in names:
        if name not in changed:
            net = nets[name]
            out.extend(net['header'])
            out.extend(net['routing'])
            continue
        raw = nets[name]['raw_name'] if name in nets else name
        use = 'SIGNAL'
        extra = ''
        if name in nets:
            header = ' '.join(nets[name]['header'])
            match = re.search(r'\+ USE (\w+)', header)
            use = match.group(1) if match else 'SIGNAL'
        pins_text = ' '.join('( %s %s )' % (('PIN' if inst == 'PIN' else escape(inst)), pin)
                             for inst, pin in pins_after[name])
        routing = routing_lines(kept_wiring[name])
        out.append('    - %s %s + USE %s%s' % (raw, pins_text, use, extra) + ('' if routing else ' ;'))
        out.extend(routing)
    out.extend(lines[design['nets_end']:])
    with open(args.out_def, 'w') as handle:
        handle.write('\n'.join(out))

    # Scratch DEF of the region
    scratch = []
    skipping = False
    for line in lines[:design['nets_start']]:
        if line.startswith('COMPONENTS'):
            break
        if line.startswith('REGIONS'):
            skipping = True
        if skipping:
            skipping = not line.startswith('END REGIONS')
            continue
        if line.startswith('DIEAREA'):
            scratch.append('DIEAREA ( %d %d ) ( %d %d ) ;' % region)
        elif not line.startswith('ROW ') and not line.startswith('GCELLGRID'):
            scratch.append(line)
    inside = []
    border = []
    for name, entry in components.items():
        macro = macros[entry['cell']]
        width, height = macro['size']
        if entry['orient'] in ('N', 'FS', 'S', 'FN'):
            box = (entry['x'], entry['y'], entry['x'] + round(width * 1000), entry['y'] + round(height * 1000))
        else:
            box = (entry['x'], entry['y'], entry['x'] + round(height * 1000), entry['y'] + round(width * 1000))
        if box[0] >= region[0] and box[1] >= region[1] and box[2] <= region[2] and box[3] <= region[3]:
            inside.append(name)
        elif overlaps_region(box, region):
            for layer, rect in [(layer, rect) for rects in macro['pins'].values() for layer, rect in rects] + macro['obs']:
                if layer not in METALS:
                    continue
                placed = design_io.place_rect(rect, entry['x'], entry['y'], entry['orient'], width, height)
                if overlaps_region(placed, region):
                    border.append(special_statement(layer, clip(placed, region)))
    scratch.append('COMPONENTS %d ;' % len(inside))
    for name in inside:
        entry = components[name]
        scratch.append('    - %s %s + FIXED ( %d %d ) %s ;' % (escape(name), entry['cell'], entry['x'], entry['y'],
                                                               entry['orient']))
    scratch.append('END COMPONENTS')
    scratch.append('PINS %d ;' % len(branches))
    for branch in branches:
        x, y = branch['point']
        if branch['vertical']:
            box = (-100, -TAP_HALF, 100, TAP_HALF)
        else:
            box = (-TAP_HALF, -100, TAP_HALF, 100)
        scratch.append('    - %s + NET %s + DIRECTION INPUT + USE SIGNAL' % (branch['scratch'], branch['scratch']))
        scratch.append('      + PORT + LAYER %s ( %d %d ) ( %d %d ) + FIXED ( %d %d ) N ;' % (
            branch['layer'], box[0], box[1], box[2], box[3], x, y))
    scratch.append('END PINS')

    # Special wiring: the supplies as they are, and every other net's shapes in the region
    special = []
    in_special = False
    for line in lines[:design['nets_start']]:
        if line.startswith('SPECIALNETS'):
            in_special = True
            continue
        if line.startswith('END SPECIALNETS'):
            in_special = False
            continue
        if in_special:
            special.append(line)
    supply = supply_wiring(special, region, vias)
    held = []
    for name in design['order'] + sorted(name for name in changed if name not in nets):
        if name in whole or (name in changed and not kept_wiring.get(name)):
            continue
        elements = kept_wiring[name] if name in changed else None
        if elements is None:
            net = nets[name]
            if not net['routing']:
                continue
            elements = parse_routing(net['routing'], vias)
        gaps = [branch for branch in branches if branch['net'] == name]
        statements = []
        for index, element in enumerate(elements):
            if element['kind'] == 'via':
                if any(overlaps_region(rect, region) for _, rect in element['rects']):
                    x, y = element['points'][0]
                    statements.append('%s 0 ( %d %d ) %s' % (element['layer'], x, y, element['via']))
                continue
            for layer, rect in element['rects']:
                if not overlaps_region(rect, region):
                    continue
                pieces = [rect]
                for branch in gaps:
                    if branch['element'] == index and layer == branch['layer']:
                        x, y = branch['point']
                        pieces = []
                        if branch['vertical']:
                            pieces = [(rect[0], rect[1], rect[2], y - TAP_GAP), (rect[0], y + TAP_GAP, rect[2], rect[3])]
                        else:
                            pieces = [(rect[0], rect[1], x - TAP_GAP, rect[3]), (x + TAP_GAP, rect[1], rect[2], rect[3])]
                        pieces = [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]
                for piece in pieces:
                    statements.append(special_statement(layer, clip(piece, region)))
        if statements:
            held.append((nets[name]['raw_name'] if name in nets else name, statements))
    if border:
        held.append(('eco2_outside', border))
    scratch.append('SPECIALNETS %d ;' % (len(supply) + len(held)))
    for name, statements in supply + held:
        scratch.append('    - %s' % name)
        for number, statement in enumerate(statements):
            scratch.append(('      + ROUTED ' if number == 0 else '      NEW ') + statement)
        scratch.append('      + USE %s ;' % ('POWER' if name == 'VDD' else 'GROUND' if name == 'VSS' else 'SIGNAL'))
    scratch.append('END SPECIALNETS')
    routed = whole + [branch['scratch'] for branch in branches]
    scratch.append('NETS %d ;' % len(routed))
    for name in whole:
        pins_text = ' '.join('( %s %s )' % (escape(inst), pin) for inst, pin in pins_after[name])
        scratch.append('    - %s %s + USE SIGNAL ;' % (nets[name]['raw_name'] if name in nets else name, pins_text))
    for branch in branches:
        scratch.append('    - %s ( PIN %s ) ( %s %s ) + USE SIGNAL ;' % (
            branch['scratch'], branch['scratch'], escape(branch['inst']), branch['pin']))
    scratch.append('END NETS')
    scratch.append('END DESIGN')
    with open(args.scratch_def, 'w') as handle:
        handle.write('\n'.join(scratch) + '\n')

    info = dict(region=region, whole=whole, branches=branches,
                removed=dict((name, [element['text'] for element in removed_wiring[name]]) for name in changed),
                kept=dict((name, len(kept_wiring[name])) for name in changed))
    with open(args.info, 'w') as handle:
        json.dump(info, handle, indent=1)
    print('%d changed nets: %d routed whole, %d branches on kept wiring, %d stub elements removed; region %s' % (
        len(changed), len(whole), len(branches), sum(len(value) for value in removed_wiring.values()),
        ' '.join('%.1f' % (value / 1000.0) for value in region)))
    for branch in branches:
        print('  branch %-14s %s/%s on %s at (%.2f, %.2f), %.1f um from the pin' % (
            branch['net'], branch['inst'], branch['pin'], branch['layer'], branch['point'][0] / 1000.0,
            branch['point'][1] / 1000.0, branch['distance'] / 1000.0))


ESCAPED = {}


def escape(name):
    return ESCAPED.get(name, name)


def supply_wiring(lines, region, vias):
    """The supply nets' wiring that reaches the region, as special wiring statements."""
    nets = []
    current = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith('- '):
            current = [stripped[2:].split()[0], []]
            nets.append(current)
            continue
        match = re.match(r'(?:\+ ROUTED|NEW)\s+(\S+)\s+(\d+)(.*)$', stripped.rstrip(' ;'))
        if not match or current is None:
            continue
        layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
        rest = re.sub(r'\+\s*SHAPE\s+\S+', '', rest)
        points = re.findall(r'\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)', rest)
        via = re.findall(r'\)\s*([A-Za-z]\S*)\s*$', rest)
        coordinates = []
        for x, y in points:
            x = coordinates[-1][0] if x == '*' else int(x)
            y = coordinates[-1][1] if y == '*' else int(y)
            coordinates.append((x, y))
        if via and len(coordinates) == 1:
            x, y = coordinates[0]
            name = via[0]
            if name in vias:
                rects = [(via_layer, (x + round(a * 1000), y + round(b * 1000), x + round(c * 1000), y + round(d * 1000)))
                         for via_layer, (a, b, c, d) in vias[name]]
                if any(overlaps_region(rect, region) for _, rect in rects):
                    current[1].append('%s 0 ( %d %d ) %s' % (layer, x, y, name))
            else:
                if region[0] <= x <= region[2] and region[1] <= y <= region[3]:
                    current[1].append('%s 0 ( %d %d ) %s' % (layer, x, y, name))
            continue
        if len(coordinates) != 2:
            continue
        (x1, y1), (x2, y2) = coordinates
        half = width // 2
        rect = (min(x1, x2) - (half if y1 == y2 else 0), min(y1, y2) - (half if x1 == x2 else 0),
                max(x1, x2) + (half if y1 == y2 else 0), max(y1, y2) + (half if x1 == x2 else 0))
        if x1 == x2:
            rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        if overlaps_region(rect, region):
            current[1].append(special_statement(layer, clip(rect, region)))
    return [(name, statements) for name, statements in nets if statements]


def splice(args):
    info = json.load(open(args.info))
    vias, macros = design_io.read_lef_geometry(args.lef)
    routed = design_io.read_def(args.routed)
    region = info['region']
    added = defaultdict(list)
    problems = []
    for branch in info['branches']:
        net = routed['nets'].get(branch['scratch'])
        if net is None or not net['routing']:
            problems.append('branch %s of %s was not routed' % (branch['scratch'], branch['net']))
            continue
        added[branch['net']].extend(parse_routing(net['routing'], vias))
    for name in info['whole']:
        net = routed['nets'].get(design_io.unescape(name)) or routed['nets'].get(name)
        if net is None or not net['routing']:
            problems.append('net %s was not routed' % name)
            continue
        added[name].extend(parse_routing(net['routing'], vias))
    lengths = defaultdict(lambda: defaultdict(int))
    for name, elements in added.items():
        for element in elements:
            for layer, rect in element['rects']:
                if layer not in ALLOWED:
                    problems.append('net %s gains a shape on %s' % (name, layer))
                if not (region[0] <= rect[0] and rect[2] <= region[2] and region[1] <= rect[1] and rect[3] <= region[3]):
                    problems.append('net %s gains a shape outside the region' % name)
            if element['kind'] == 'wire':
                (x1, y1), (x2, y2) = element['points']
                lengths[name][element['layer']] += abs(x2 - x1) + abs(y2 - y1)
            elif element['kind'] == 'via':
                lengths[name][element['via'].split('_')[0]] += 1
    if problems:
        for problem in problems:
            print('ERROR: ' + problem)
        sys.exit(1)

    base = design_io.read_def(args.cut_def)
    lines = base['lines']

    # Branch wiring that lies inside the tapped wire itself is left out: the net has it already
    redundant = 0
    for name in list(added):
        if name not in base['nets'] or not base['nets'][name]['routing']:
            continue
        existing_elements = parse_routing(base['nets'][name]['routing'], vias)
        existing = [rect for element in existing_elements
                    if element['kind'] in ('wire', 'patch') for rect in element['rects']]
        kept = []
        for element in added[name]:
            # a branch wire that runs on along a kept wire of its net keeps only the part beyond it
            if element['kind'] == 'wire':
                (x1, y1), (x2, y2) = element['points']
                for own in existing_elements:
                    if own['kind'] != 'wire' or own['layer'] != element['layer']:
                        continue
                    (a1, b1), (a2, b2) = own['points']
                    if x1 == x2 == a1 == a2:
                        low, high = sorted((b1, b2))
                        if low <= y1 <= high and not low <= y2 <= high:
                            y1 = high if y2 > high else low
                        elif low <= y2 <= high and not low <= y1 <= high:
                            y2 = high if y1 > high else low
                    elif y1 == y2 == b1 == b2:
                        low, high = sorted((a1, a2))
                        if low <= x1 <= high and not low <= x2 <= high:
                            x1 = high if x2 > high else low
                        elif low <= x2 <= high and not low <= x1 <= high:
                            x2 = high if x1 > high else low
                if ((x1, y1), (x2, y2)) != tuple(element['points']):
                    text = '%s ( %d %d ) ( %d %d )' % (element['layer'], x1, y1, x2, y2)
                    element = parse_routing(['+ ROUTED ' + text], vias)[0]
            if element['kind'] in ('wire', 'patch') and all(
                    any(layer == own_layer and own[0] <= rect[0] and own[1] <= rect[1] and rect[2] <= own[2]
                        and rect[3] <= own[3] for own_layer, own in existing) for layer, rect in element['rects']):
                redundant += 1
                continue
            kept.append(element)
        added[name] = kept
    out = lines[:base['nets_start'] + 1]
    for name in base['order']:
        net = base['nets'][name]
        if name not in added:
            out.extend(net['header'])
            out.extend(net['routing'])
            continue
        header = list(net['header'])
        if header[-1].rstrip().endswith(';') and not net['routing']:
            header[-1] = header[-1].rstrip()[:-1].rstrip()
        existing = parse_routing(net['routing'], vias) if net['routing'] else []
        out.extend(header)
        out.extend(routing_lines(existing + added[name]))
    out.extend(lines[base['nets_end']:])
    with open(args.out_def, 'w') as handle:
        handle.write('\n'.join(out))
    with open(args.shapes, 'w') as handle:
        handle.write('net\tlayer\tx1\ty1\tx2\ty2\n')
        for name in sorted(added):
            for element in added[name]:
                for layer, rect in element['rects']:
                    handle.write('%s\t%s\t%d\t%d\t%d\t%d\n' % ((name, layer) + tuple(rect)))
    with open(args.report, 'w') as handle:
        handle.write('net,layer,length_um_or_vias\n')
        for name in sorted(lengths):
            for layer in sorted(lengths[name]):
                value = lengths[name][layer]
                shown = '%.2f' % (value / 1000.0) if layer.startswith('Metal') else '%d' % value
                handle.write('%s,%s,%s\n' % (name, layer, shown))
    print('%d nets gain wiring; %d branches and %d whole nets spliced; %d branch shapes inside the tapped wires left out'
          % (len(added), len(info['branches']), len(info['whole']), redundant))


def check_route(args):
    """The router's violations in the scratch region that touch a routed net.

    Shapes held as special wiring were cut at the region's edge and at each tap, so the router's final
    check reports many violations among them; those are not new. A violation between a branch and its
    own tapped net inside the tap's gap is not one either, since the tapped wire runs on through the gap.
    """
    info = json.load(open(args.info))
    routed = set(design_io.unescape(name) for name in info['whole'])
    branches = dict((branch['scratch'], branch) for branch in info['branches'])
    routed |= set(branches)
    text = open(args.report).read()
    found = re.findall(r'violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - '
                       r'\(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)', text)
    if text.count('violation type:') != len(found):
        fail('%d of the %d violations in %s were not read' % (
            text.count('violation type:') - len(found), text.count('violation type:'), args.report))
    new = []
    for kind, sources, x1, y1, x2, y2, layer in found:
        nets = [design_io.unescape(item.split(':', 1)[1]) for item in sources.split() if item.startswith('net:')]
        if not any(net in routed for net in nets):
            continue
        own = [net for net in nets if net in branches]
        if own and len(nets) == 2:
            branch = branches[own[0]]
            other = [net for net in nets if net != own[0]][0]
            x, y = branch['point']
            middle = ((float(x1) + float(x2)) * 500, (float(y1) + float(y2)) * 500)
            if other == branch['net'] and abs(middle[0] - x) <= TAP_GAP + 200 and abs(middle[1] - y) <= TAP_GAP + 200:
                continue
        new.append('%s %s (%s %s) (%s %s) %s' % (kind, sources, x1, y1, x2, y2, layer))
    print('%d violations in the region, %d on routed nets outside the taps\' gaps' % (len(found), len(new)))
    for line in new:
        print('  ' + line)
    if new:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest='command', required=True)
    first = sub.add_parser('cut')
    first.add_argument('--def', dest='def_path', required=True)
    first.add_argument('--connections', required=True)
    first.add_argument('--lef', nargs='+', required=True)
    first.add_argument('--out-def', required=True)
    first.add_argument('--scratch-def', required=True)
    first.add_argument('--info', required=True)
    second = sub.add_parser('splice')
    second.add_argument('--cut-def', required=True)
    second.add_argument('--routed', required=True)
    second.add_argument('--info', required=True)
    second.add_argument('--lef', nargs='+', required=True)
    second.add_argument('--out-def', required=True)
    second.add_argument('--report', required=True)
    second.add_argument('--shapes', required=True, help='the added shapes, for the picture')
    third = sub.add_parser('check-route')
    third.add_argument('--info', required=True)
    third.add_argument('--report', required=True)
    args = parser.parse_args()
    if args.command == 'cut':
        cut(args)
    elif args.command == 'check-route':
        check_route(args)
    else:
        splice(args)


if __name__ == '__main__':
    main()
