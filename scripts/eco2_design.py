"""Readers shared by the ECO 2 scripts: DEF components and nets, Liberty pins, LEF geometry."""

import re
from collections import defaultdict


def unescape(name):
    return name.replace('\\', '')


# DEF

def read_def(path):
    """Components, nets with their pins and routing text, and the sections around them."""
    components = {}
    nets = {}
    order = []
    head = []
    with open(path) as handle:
        lines = handle.read().split('\n')
    index = 0
    while not lines[index].startswith('COMPONENTS'):
        head.append(lines[index])
        index += 1
    index += 1
    while not lines[index].startswith('END COMPONENTS'):
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)',
                         lines[index])
        if match:
            components[unescape(match.group(1))] = dict(
                raw=match.group(1), cell=match.group(2), status=match.group(3), x=int(match.group(4)), y=int(match.group(5)),
                orient=match.group(6))
        index += 1
    while not lines[index].startswith('NETS'):
        index += 1
    nets_start = index
    index += 1
    current = None
    while not lines[index].startswith('END NETS'):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith('- '):
            name = stripped[2:].split()[0]
            current = dict(name=unescape(name), raw_name=name, header=[line], routing=[], pins=[])
            nets[current['name']] = current
            order.append(current['name'])
            in_header = True
            pin_text = stripped[2 + len(name):]
        elif in_header and not stripped.startswith('+ ROUTED') and not stripped.startswith('NEW'):
            current['header'].append(line)
            pin_text = stripped
        else:
            in_header = False
            current['routing'].append(line)
            pin_text = ''
        if pin_text:
            for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', pin_text.split('+')[0]):
                current['pins'].append((unescape(inst), pin))
        index += 1
    return dict(lines=lines, components=components, nets=nets, order=order, nets_start=nets_start,
                nets_end=index)


def net_loads(design):
    """Pin to net map."""
    pin_net = {}
    for net in design['nets'].values():
        for inst, pin in net['pins']:
            pin_net[(inst, pin)] = net['name']
    return pin_net


# Liberty

def read_liberty(path):
    """Cells with their pins: direction, capacitance, function, max_capacitance."""
    cells = {}
    text = open(path).read()
    defaults = {}
    for key in ('default_max_fanout', 'default_max_capacitance'):
        match = re.search(key + r'\s*:\s*([0-9.]+)', text)
        defaults[key] = float(match.group(1)) if match else None
    for match in re.finditer(r'\n  cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            character = text[position]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
            position += 1
        body = text[start:position]
        pins = {}
        for pin_match in re.finditer(r'\n    pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_start = pin_match.end()
            depth = 1
            cursor = pin_start
            while depth:
                character = body[cursor]
                if character == '{':
                    depth += 1
                elif character == '}':
                    depth -= 1
                cursor += 1
            pin_body = body[pin_start:cursor]
            entry = {}
            for key in ('direction', 'function'):
                found = re.search(r'\n      ' + key + r'\s*:\s*"?([^";]+)"?\s*;', pin_body)
                if found:
                    entry[key] = found.group(1).strip()
            for key in ('capacitance', 'max_capacitance', 'max_fanout'):
                found = re.search(r'\n      ' + key + r'\s*:\s*([0-9.eE+-]+)\s*;', pin_body)
                if found:
                    entry[key] = float(found.group(1))
            pins[pin_match.group(1)] = entry
        cells[name] = pins
    return cells, defaults


def liberty_function(expression):
    """A Liberty function (!, *, ^, +) as a Python expression over the pin names, on 0 and 1."""
    tokens = re.findall(r'\w+|[!*+^()]', expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == '!':
            return '(1 - %s)' % factor()
        if token == '(':
            inner = disjunction()
            take()
            return '(%s)' % inner
        return token

    def product():
        text = factor()
        while peek() == '*':
            take()
            text = '(%s & %s)' % (text, factor())
        return text

    def exclusive():
        text = product()
        while peek() == '^':
            take()
            text = '(%s ^ %s)' % (text, product())
        return text

    def disjunction():
        text = exclusive()
        while peek() == '+':
            take()
            text = '(%s | %s)' % (text, exclusive())
        return text

    return compile(disjunction(), expression, 'eval')


# LEF

def read_lef_geometry(paths):
    """Vias (layer rectangles) and macros (size, pin rectangles by layer) from LEF files, in microns."""
    vias = {}
    macros = {}
    for path in paths:
        lines = open(path).read().split('\n')
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) >= 2 and words[0].upper() == 'VIA' and not lines[index].startswith(' '):
                name = words[1]
                rects = []
                layer = None
                index += 1
                while not re.match(r'\s*END\s+' + re.escape(name) + r'\s*$', lines[index]):
                    item = lines[index].split()
                    if item and item[0] == 'LAYER':
                        layer = item[1]
                    elif item and item[0] == 'RECT':
                        numbers = [float(value) for value in item[1:5]]
                        rects.append((layer, numbers))
                    index += 1
                vias[name] = rects
            elif len(words) >= 2 and lines[index].startswith('MACRO'):
                name = words[1]
                macro = dict(size=(0.0, 0.0), pins=defaultdict(list), obs=[])
                index += 1
                pin = None
                layer = None
                in_obs = False
                while not re.match(r'\s*END\s+' + re.escape(name) + r'\s*$', lines[index]):
                    item = lines[index].split()
                    if item and item[0] == 'SIZE':
                        macro['size'] = (float(item[1]), float(item[3]))
                    elif item and item[0] == 'PIN':
                        pin = item[1]
                        in_obs = False
                    elif item and item[0] == 'OBS':
                        in_obs = True
                        pin = None
                    elif item and item[0] == 'LAYER':
                        layer = item[1]
                    elif item and item[0] == 'RECT':
                        numbers = [float(value) for value in item[1:5]]
                        if pin is not None:
                            macro['pins'][pin].append((layer, numbers))
                        elif in_obs:
                            macro['obs'].append((layer, numbers))
                    elif item and item[0] == 'END' and len(item) > 1 and item[1] == pin:
                        pin = None
                    index += 1
                macros[name] = macro
            index += 1
    return vias, macros


def place_rect(rect, x, y, orient, width, height):
    """A macro rectangle (microns, cell frame) placed at x, y (DBU) with a DEF orientation, in DBU."""
    x1, y1, x2, y2 = rect
    if orient == 'N':
        points = [(x1, y1), (x2, y2)]
    elif orient == 'FS':
        points = [(x1, height - y1), (x2, height - y2)]
    elif orient == 'S':
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == 'FN':
        points = [(width - x1, y1), (width - x2, y2)]
    else:
        raise ValueError('orientation %s is not handled' % orient)
    xs = [round(point[0] * 1000) + x for point in points]
    ys = [round(point[1] * 1000) + y for point in points]
    return (min(xs), min(ys), max(xs), max(ys))
