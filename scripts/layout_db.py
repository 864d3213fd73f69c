# ==============================================================================
# layout_db.py : LEF, DEF and flow settings readers for the checks
# ==============================================================================

import re
import sys

TOKEN = re.compile(r'"[^"]*"|\S+')


class ReadError(Exception):
    pass


def tokenize(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    text = re.sub(r'(^|\s)#[^\n]*', r'\1', text)
    return TOKEN.findall(text)


# ==============================================================================
# LEF
# ==============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ''
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def pin_direction(self, pin):
        return self.pins[pin].direction if pin in self.pins else ''

    def signal_pins(self, direction):
        return [pin.name for pin in self.pins.values()
                if pin.direction == direction and pin.use not in ('POWER', 'GROUND')]


class MasterPin:
    def __init__(self, name):
        self.name = name
        self.direction = ''
        self.use = 'SIGNAL'
        self.shapes = []


class Library:
    def __init__(self):
        self.masters = {}
        self.layers = []
        self.vias = {}

    def layer_index(self, name):
        if name not in self.layers:
            raise ReadError(f"layer {name} is not a routing layer of the technology LEF")
        return self.layers.index(name)


def skip_statement(tokens, index):
    while tokens[index] != ';':
        index += 1
    return index + 1


def skip_block(tokens, index, name):
    while not (tokens[index] == 'END' and tokens[index + 1] == name):
        index += 1
    return index + 2


def read_lef(path, library):
    tokens = tokenize(path)
    tokens.append('END')
    tokens.append('LIBRARY')
    index = 0
    try:
        while True:
            word = tokens[index].upper()
            if word == 'END' and tokens[index + 1] == 'LIBRARY':
                break
            if word == 'MACRO':
                index = read_macro(tokens, index + 1, library)
            elif word == 'LAYER':
                index = read_layer(tokens, index + 1, library)
            elif word == 'VIA':
                index = read_via(tokens, index + 1, library)
            elif word in ('VIARULE', 'SITE', 'NONDEFAULTRULE'):
                index = skip_block(tokens, index + 2, tokens[index + 1])
            elif word in ('UNITS', 'PROPERTYDEFINITIONS', 'SPACING'):
                index = skip_block(tokens, index + 1, word)
            else:
                index = skip_statement(tokens, index)
    except IndexError:
        raise ReadError(f"{path}: ends inside a statement or block")


def read_layer(tokens, index, library):
    name = tokens[index]
    index += 1
    while not (tokens[index] == 'END' and tokens[index + 1] == name):
        if tokens[index] == 'TYPE' and tokens[index + 1] == 'ROUTING':
            library.layers.append(name)
        index = skip_statement(tokens, index)
    return index + 2


def read_via(tokens, index, library):
    name = tokens[index]
    layers = []
    index += 1
    while not (tokens[index] == 'END' and tokens[index + 1] == name):
        if tokens[index] == 'LAYER':
            layers.append(tokens[index + 1])
        elif tokens[index] == 'LAYERS':
            layers.extend(tokens[index + 1:index + 4])
        index = skip_statement(tokens, index) if tokens[index] != 'DEFAULT' else index + 1
    library.vias[name] = layers
    return index + 2


def read_macro(tokens, index, library):
    master = Master(tokens[index])
    index += 1
    while not (tokens[index] == 'END' and tokens[index + 1] == master.name):
        word = tokens[index]
        if word == 'CLASS':
            end = skip_statement(tokens, index)
            master.kind = ' '.join(tokens[index + 1:end - 1])
            index = end
        elif word == 'SIZE':
            master.width = float(tokens[index + 1])
            master.height = float(tokens[index + 3])
            index = skip_statement(tokens, index)
        elif word == 'PIN':
            index = read_pin(tokens, index + 1, master)
        elif word == 'OBS':
            index = skip_block_end(tokens, index + 1)
        else:
            index = skip_statement(tokens, index)
    library.masters[master.name] = master
    return index + 2


def skip_block_end(tokens, index):
    while tokens[index] != 'END':
        index += 1
    return index + 1


def read_pin(tokens, index, master):
    pin = MasterPin(tokens[index])
    index += 1
    while not (tokens[index] == 'END' and tokens[index + 1] == pin.name):
        word = tokens[index]
        if word == 'DIRECTION':
            pin.direction = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif word == 'USE':
            pin.use = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif word == 'PORT':
            index = read_port(tokens, index + 1, pin)
        else:
            index = skip_statement(tokens, index)
    master.pins[pin.name] = pin
    return index + 2


def read_port(tokens, index, pin):
    layer = ''
    while tokens[index] != 'END':
        word = tokens[index]
        if word == 'LAYER':
            layer = tokens[index + 1]
        elif word == 'RECT':
            values = tokens[index + 1:skip_statement(tokens, index) - 1]
            if values[0] == 'MASK':
                values = values[2:]
            x0, y0, x1, y1 = (float(value) for value in values)
            pin.shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        index = skip_statement(tokens, index)
    return index + 1


# ==============================================================================
# DEF
# ==============================================================================

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = 'UNPLACED'
        self.x = 0
        self.y = 0
        self.orient = 'N'
        self.halo = None


class Port:
    def __init__(self, name):
        self.name = name
        self.net = ''
        self.direction = ''
        self.use = 'SIGNAL'
        self.special = False
        self.ports = []


class Layout:
    def __init__(self):
        self.design = ''
        self.dbu = 0
        self.die = None
        self.rows = []
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_wires = []
        self.special_vias = []
        self.nets = {}
        self.sections = set()


ORIENTS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')
SKIPPED_SECTIONS = ('PROPERTYDEFINITIONS', 'NONDEFAULTRULES', 'REGIONS', 'GROUPS',
                    'FILLS', 'SCANCHAINS', 'STYLES', 'PINPROPERTIES', 'SLOTS')


def read_def(path):
    tokens = tokenize(path)
    layout = Layout()
    index = 0
    count = len(tokens)
    try:
        while index < count:
            word = tokens[index]
            if word == 'END' and tokens[index + 1] == 'DESIGN':
                layout.sections.add('END DESIGN')
                break
            if word == 'DESIGN':
                layout.design = tokens[index + 1]
                index = skip_statement(tokens, index)
            elif word == 'UNITS':
                layout.dbu = int(tokens[index + 3])
                index = skip_statement(tokens, index)
            elif word == 'DIEAREA':
                end = skip_statement(tokens, index)
                points = read_points(tokens[index + 1:end - 1])
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
                index = end
            elif word == 'ROW':
                end = skip_statement(tokens, index)
                layout.rows.append(read_row(tokens[index + 1:end - 1]))
                index = end
            elif word in ('VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'TRACKS', 'GCELLGRID', 'TECHNOLOGY',
                          'HISTORY', 'NAMESCASESENSITIVE'):
                index = skip_statement(tokens, index)
            elif word in ('VIAS', 'COMPONENTS', 'PINS', 'BLOCKAGES', 'SPECIALNETS', 'NETS'):
                end = section_end(tokens, index, word)
                statements = split_statements(tokens, index + 3, end)
                reader = SECTION_READERS[word]
                for statement in statements:
                    reader(layout, statement)
                layout.sections.add(word)
                index = end + 2
            elif word in SKIPPED_SECTIONS:
                index = section_end(tokens, index, word) + 2
            else:
                raise ReadError(f"{path}: unexpected statement '{word}' (token {index})")
    except (IndexError, ValueError) as error:
        raise ReadError(f"{path}: cannot read statement near token {index} ({error})")
    if 'END DESIGN' not in layout.sections:
        raise ReadError(f"{path}: no END DESIGN, the file is cut short")
    if layout.dbu == 0 or layout.die is None:
        raise ReadError(f"{path}: no UNITS or DIEAREA")
    return layout


def section_end(tokens, index, word):
    while not (tokens[index] == 'END' and tokens[index + 1] == word):
        index += 1
    return index


def split_statements(tokens, start, end):
    statements = []
    current = []
    for index in range(start, end):
        token = tokens[index]
        if token == ';':
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise ReadError(f"statement without ';': {' '.join(current[:8])}")
    return statements


def read_points(tokens):
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] != '(':
            raise ReadError(f"point expected, found '{tokens[index]}'")
        points.append((int(tokens[index + 1]), int(tokens[index + 2])))
        index += 4
    return points


def read_row(tokens):
    row = {'name': tokens[0], 'site': tokens[1], 'x': int(tokens[2]), 'y': int(tokens[3]),
           'orient': tokens[4], 'nx': 1, 'ny': 1, 'step_x': 0, 'step_y': 0}
    if row['orient'] not in ORIENTS:
        raise ReadError(f"row {row['name']}: orientation '{row['orient']}'")
    if len(tokens) > 5:
        if tokens[5] != 'DO' or tokens[7] != 'BY':
            raise ReadError(f"row {row['name']}: cannot read '{' '.join(tokens)}'")
        row['nx'] = int(tokens[6])
        row['ny'] = int(tokens[8])
        if len(tokens) > 9 and tokens[9] == 'STEP':
            row['step_x'] = int(tokens[10])
            row['step_y'] = int(tokens[11])
    return row


def read_via_section(layout, tokens):
    name = tokens[1]
    layers = []
    index = 2
    while index < len(tokens):
        if tokens[index] == '+' and tokens[index + 1] == 'LAYERS':
            layers.extend(tokens[index + 2:index + 5])
        elif tokens[index] == '+' and tokens[index + 1] in ('RECT', 'POLYGON'):
            layers.append(tokens[index + 2])
        index += 1
    layout.vias[name] = layers


def read_component(layout, tokens):
    if tokens[0] != '-':
        raise ReadError(f"component statement starts with '{tokens[0]}'")
    component = Component(tokens[1], tokens[2])
    index = 3
    while index < len(tokens):
        if tokens[index] != '+':
            raise ReadError(f"component {component.name}: unexpected '{tokens[index]}'")
        option = tokens[index + 1]
        if option in ('PLACED', 'FIXED', 'COVER'):
            component.status = option
            component.x = int(tokens[index + 3])
            component.y = int(tokens[index + 4])
            component.orient = tokens[index + 6]
            if component.orient not in ORIENTS:
                raise ReadError(f"component {component.name}: orientation '{component.orient}'")
            index += 7
        elif option == 'UNPLACED':
            index += 2
        elif option in ('SOURCE', 'WEIGHT', 'REGION', 'EEQMASTER', 'MASKSHIFT'):
            index += 3
        elif option == 'HALO':
            index += 2
            if tokens[index] == 'SOFT':
                index += 1
            component.halo = tuple(int(value) for value in tokens[index:index + 4])
            index += 4
        elif option == 'ROUTEHALO':
            index += 5
        elif option == 'PROPERTY':
            index += 4
        else:
            raise ReadError(f"component {component.name}: option '{option}'")
    layout.components[component.name] = component


def read_pin_section(layout, tokens):
    if tokens[0] != '-':
        raise ReadError(f"pin statement starts with '{tokens[0]}'")
    port = Port(tokens[1])
    current = None
    index = 2
    while index < len(tokens):
        if tokens[index] != '+':
            raise ReadError(f"pin {port.name}: unexpected '{tokens[index]}'")
        option = tokens[index + 1]
        if option == 'NET':
            port.net = tokens[index + 2]
            index += 3
        elif option == 'SPECIAL':
            port.special = True
            index += 2
        elif option == 'DIRECTION':
            port.direction = tokens[index + 2]
            index += 3
        elif option == 'USE':
            port.use = tokens[index + 2]
            index += 3
        elif option in ('NETEXPR', 'SUPPLYSENSITIVITY', 'GROUNDSENSITIVITY'):
            index += 3
        elif option.startswith('ANTENNA'):
            index += 2
            while index < len(tokens) and tokens[index] != '+':
                index += 1
        elif option == 'PORT':
            current = {'shapes': [], 'place': None}
            port.ports.append(current)
            index += 2
        elif option in ('LAYER', 'POLYGON', 'VIA'):
            if current is None:
                current = {'shapes': [], 'place': None}
                port.ports.append(current)
            index += 2
            if option == 'VIA':
                index += 5
                continue
            layer = tokens[index]
            index += 1
            while tokens[index] in ('MASK', 'SPACING', 'DESIGNRULEWIDTH'):
                index += 2
            points = []
            while index < len(tokens) and tokens[index] == '(':
                points.append((int(tokens[index + 1]), int(tokens[index + 2])))
                index += 4
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            current['shapes'].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif option in ('PLACED', 'FIXED', 'COVER'):
            if current is None:
                current = {'shapes': [], 'place': None}
                port.ports.append(current)
            current['place'] = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
            index += 7
        else:
            raise ReadError(f"pin {port.name}: option '{option}'")
    layout.pins[port.name] = port


def read_blockage(layout, tokens):
    if tokens[0] != '-':
        raise ReadError(f"blockage statement starts with '{tokens[0]}'")
    blockage = {'kind': tokens[1], 'layer': '', 'component': '', 'soft': False, 'rects': []}
    index = 2
    if blockage['kind'] == 'LAYER':
        blockage['layer'] = tokens[2]
        index = 3
    elif blockage['kind'] != 'PLACEMENT':
        raise ReadError(f"blockage of kind '{blockage['kind']}'")
    while index < len(tokens):
        word = tokens[index]
        if word == '+':
            option = tokens[index + 1]
            if option == 'COMPONENT':
                blockage['component'] = tokens[index + 2]
                index += 3
            elif option == 'SOFT':
                blockage['soft'] = True
                index += 2
            elif option in ('PARTIAL', 'SPACING', 'DESIGNRULEWIDTH', 'MASK'):
                index += 3
            elif option in ('PUSHDOWN', 'SLOTS', 'FILLS', 'EXCEPTPGNET'):
                index += 2
            else:
                raise ReadError(f"blockage option '{option}'")
        elif word == 'RECT':
            x0, y0 = int(tokens[index + 2]), int(tokens[index + 3])
            x1, y1 = int(tokens[index + 6]), int(tokens[index + 7])
            blockage['rects'].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index += 9
        elif word == 'POLYGON':
            index += 1
            points = []
            while index < len(tokens) and tokens[index] == '(':
                points.append((int(tokens[index + 1]), int(tokens[index + 2])))
                index += 4
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            blockage['rects'].append((min(xs), min(ys), max(xs), max(ys)))
        else:
            raise ReadError(f"blockage: unexpected '{word}'")
    layout.blockages.append(blockage)


def read_connections(tokens, name):
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == '(':
        connections.append((tokens[index + 1], tokens[index + 2]))
        index += 3
        while tokens[index] != ')':
            index += 1
        index += 1
    if index < len(tokens) and tokens[index] != '+':
        raise ReadError(f"net {name}: unexpected '{tokens[index]}'")
    return connections, index


WIRE_STARTS = ('ROUTED', 'FIXED', 'COVER', 'SHIELD', 'NOSHIELD')


def read_special_net(layout, tokens):
    if tokens[0] != '-':
        raise ReadError(f"special net statement starts with '{tokens[0]}'")
    name = tokens[1]
    connections, index = read_connections(tokens, name)
    layout.nets.setdefault(name, [])
    count = len(tokens)
    while index < count:
        if tokens[index] != '+':
            raise ReadError(f"special net {name}: unexpected '{tokens[index]}'")
        option = tokens[index + 1]
        if option in WIRE_STARTS:
            index += 2
            if option == 'SHIELD':
                index += 1
            index = read_special_wiring(layout, tokens, index, name)
        elif option in ('RECT', 'POLYGON'):
            layer = tokens[index + 2]
            index += 3
            if tokens[index] == '+' and tokens[index + 1] == 'MASK':
                index += 3
            points = []
            while index < count and tokens[index] == '(':
                points.append((int(tokens[index + 1]), int(tokens[index + 2])))
                index += 4
            layout.special_wires.append({'net': name, 'layer': layer, 'width': 0,
                                         'shape': option, 'points': points})
        elif option in ('USE', 'SOURCE', 'PATTERN', 'ESTCAP', 'WEIGHT', 'VOLTAGE',
                        'ORIGINAL'):
            index += 3
        elif option == 'FIXEDBUMP':
            index += 2
        elif option == 'PROPERTY':
            index += 4
        else:
            raise ReadError(f"special net {name}: option '{option}'")


def read_special_wiring(layout, tokens, index, name):
    count = len(tokens)
    while True:
        layer = tokens[index]
        width = int(tokens[index + 1])
        index += 2
        shape = ''
        points = []
        last = None
        while index < count:
            word = tokens[index]
            if word == '+' and tokens[index + 1] in ('SHAPE', 'STYLE', 'MASK'):
                if tokens[index + 1] == 'SHAPE':
                    shape = tokens[index + 2]
                index += 3
            elif word == '(':
                x = last[0] if tokens[index + 1] == '*' else int(tokens[index + 1])
                y = last[1] if tokens[index + 2] == '*' else int(tokens[index + 2])
                last = (x, y)
                points.append(last)
                index += 4 if tokens[index + 3] == ')' else 5
            elif word in ('NEW', '+', ';'):
                break
            elif word == 'DO':
                index += 7
            else:
                layout.special_vias.append({'net': name, 'via': word, 'point': last})
                index += 1
        if points:
            layout.special_wires.append({'net': name, 'layer': layer, 'width': width,
                                         'shape': shape, 'points': points})
        if index < count and tokens[index] == 'NEW':
            index += 1
            continue
        return index


def read_net(layout, tokens):
    if tokens[0] != '-':
        raise ReadError(f"net statement starts with '{tokens[0]}'")
    name = tokens[1]
    if name == 'MUSTJOIN':
        return
    connections, _ = read_connections(tokens, name)
    layout.nets[name] = connections


SECTION_READERS = {
    'VIAS': read_via_section,
    'COMPONENTS': read_component,
    'PINS': read_pin_section,
    'BLOCKAGES': read_blockage,
    'SPECIALNETS': read_special_net,
    'NETS': read_net,
}


# ==============================================================================
# Geometry
# ==============================================================================

def place_point(px, py, width, height, orient):
    return {
        'N': (px, py),
        'S': (width - px, height - py),
        'FN': (width - px, py),
        'FS': (px, height - py),
        'W': (height - py, px),
        'E': (py, width - px),
        'FW': (py, px),
        'FE': (height - py, width - px),
    }[orient]


def placed_size(width, height, orient):
    return (height, width) if orient in ('E', 'W', 'FE', 'FW') else (width, height)


def instance_box(layout, component, master):
    width = round(master.width * layout.dbu)
    height = round(master.height * layout.dbu)
    size_x, size_y = placed_size(width, height, component.orient)
    return (component.x, component.y, component.x + size_x, component.y + size_y)


def instance_rect(layout, component, master, rect):
    width = round(master.width * layout.dbu)
    height = round(master.height * layout.dbu)
    x0, y0 = place_point(round(rect[0] * layout.dbu), round(rect[1] * layout.dbu),
                         width, height, component.orient)
    x1, y1 = place_point(round(rect[2] * layout.dbu), round(rect[3] * layout.dbu),
                         width, height, component.orient)
    return (component.x + min(x0, x1), component.y + min(y0, y1),
            component.x + max(x0, x1), component.y + max(y0, y1))


def pin_offset(dx, dy, orient):
    return {
        'N': (dx, dy), 'S': (-dx, -dy), 'FN': (-dx, dy), 'FS': (dx, -dy),
        'W': (-dy, dx), 'E': (dy, -dx), 'FW': (dy, dx), 'FE': (-dy, -dx),
    }[orient]


def port_shapes(port):
    shapes = []
    for item in port.ports:
        if item['place'] is None:
            continue
        x, y, orient = item['place']
        for layer, x0, y0, x1, y1 in item['shapes']:
            ax, ay = pin_offset(x0, y0, orient)
            bx, by = pin_offset(x1, y1, orient)
            shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return shapes


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


# ==============================================================================
# Flow settings
# ==============================================================================

def read_settings(path):
    settings = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith('#'):
            continue
        match = re.fullmatch(r'([A-Z_][A-Z0-9_]*): ?(.*)', line)
        if not match:
            raise ReadError(f"{path}:{number}: cannot read '{line}'")
        settings[match.group(1)] = match.group(2).strip()
    return settings


def require(settings, name, path='settings'):
    if name not in settings or settings[name] == '':
        raise ReadError(f"{path}: {name} is not set")
    return settings[name]


def fail_exit(message):
    print(f"ERROR {message}")
    sys.exit(2)

# ==============================================================================
# Open items
# ==============================================================================

# Keys of the project's own checks in the open items: rows whose key holds
# no colon
def read_pending(path):
    keys = set()
    if not path:
        return keys
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith('#') and ':' not in words[0]:
                    keys.add(words[0])
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    return keys
