import bisect
import os
import re
import sys

if not os.environ.get("PDK_ROOT"):
    sys.exit("PDK_ROOT is not set")
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
STDCELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_{corner}.lib")
STDCELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
TECH_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_LIB = os.path.join(KIT, "sg13g2_sram", "lib", SRAM + "_{corner}.lib")
SRAM_LEF = os.path.join(KIT, "sg13g2_sram", "lef", SRAM + ".lef")

# the SRAM is characterized at -55 C where the cells are at -40 C
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typical": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\[]+(?:\[[^\]]*\])?')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind, name=None):
        return [g for g in self.groups
                if g.kind == kind and (name is None or (g.args and g.args[0] == name))]

    def first(self, kind, name=None):
        found = self.find(kind, name)
        if not found:
            raise KeyError(f"{self.kind} {self.args}: no {kind} {name or ''}")
        return found[0]


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:-1] if token.startswith('"') else token


def parse(path):
    tokens = list(_tokens(open(path).read()))
    root = Group("root", [])
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
            continue
        if token == ";":
            i += 1
            continue
        name = token
        if tokens[i + 1] == ":":
            stack[-1].attrs[name] = tokens[i + 2]
            i += 3
            continue
        if tokens[i + 1] != "(":
            raise ValueError(f"{path}: unexpected {tokens[i + 1]!r} after {name}")
        j = i + 2
        args = []
        while tokens[j] != ")":
            if tokens[j] != ",":
                args.append(tokens[j])
            j += 1
        j += 1
        if j < len(tokens) and tokens[j] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            j += 1
        else:
            stack[-1].attrs.setdefault(name, args)
        i = j
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root.groups[0]


_cache = {}


def library(kind, corner):
    stdcell_corner, sram_corner = CORNERS[corner]
    path = STDCELL_LIB.format(corner=stdcell_corner) if kind == "stdcell" \
        else SRAM_LIB.format(corner=sram_corner)
    if path not in _cache:
        _cache[path] = parse(path)
    return _cache[path]


def cell(kind, corner, name):
    return library(kind, corner).first("cell", name)


def pin(cell_group, name):
    """The pin group, with the timing of an enclosing bus added."""
    for found in cell_group.find("pin", name):
        return found
    for bus in cell_group.find("bus"):
        for found in bus.find("pin"):
            if found.args[0] == name or found.args[0].startswith(name + "["):
                merged = Group("pin", found.args)
                merged.attrs = {**bus.attrs, **found.attrs}
                merged.groups = found.groups + [g for g in bus.groups if g.kind == "timing"]
                return merged
    raise KeyError(f"{cell_group.args[0]}: no pin {name}")


def arcs(pin_group, related, timing_type, when=None):
    found = []
    for timing in pin_group.find("timing"):
        if timing.attrs.get("related_pin") != related:
            continue
        if timing.attrs.get("timing_type", "combinational") != timing_type:
            continue
        if when is not None and timing.attrs.get("when") != when:
            continue
        found.append(timing)
    if not found:
        raise KeyError(f"{pin_group.args[0]}: no {timing_type} arc from {related}")
    return found


def _floats(values):
    return [float(v) for v in re.split(r"[,\s]+", values.strip()) if v]


def _interpolate(axis, x):
    if len(axis) == 1:
        return 0, 0, 0.0
    k = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    return k, k + 1, (x - axis[k]) / (axis[k + 1] - axis[k])


def lookup(table, template_vars, **point):
    """Bilinear lookup, extrapolated at the edges as a timer does."""
    values_args = table.attrs["values"]
    rows = [_floats(v) for v in values_args]
    index_1 = _floats(table.attrs["index_1"][0]) if "index_1" in table.attrs else [0.0]
    index_2 = _floats(table.attrs["index_2"][0]) if "index_2" in table.attrs else None
    variables = template_vars[table.args[0]] if table.args and table.args[0] in template_vars else []
    x = point[variables[0]] if variables else 0.0
    if index_2 is None:
        row = rows[0] if len(rows) == 1 else [r[0] for r in rows]
        a, b, f = _interpolate(index_1, x)
        return row[a] + f * (row[b] - row[a])
    y = point[variables[1]]
    a, b, f = _interpolate(index_1, x)
    c, d, g = _interpolate(index_2, y)
    low = rows[a][c] + g * (rows[a][d] - rows[a][c])
    high = rows[b][c] + g * (rows[b][d] - rows[b][c])
    return low + f * (high - low)


def templates(lib):
    found = {}
    for kind in ("lu_table_template", "power_lut_template"):
        for template in lib.find(kind):
            found[template.args[0]] = [template.attrs[v] for v in ("variable_1", "variable_2")
                                       if v in template.attrs]
    return found


def arc_value(kind, corner, arc, table_kinds, **point):
    """Worst (largest) value over the named tables of one arc."""
    variables = templates(library(kind, corner))
    values = [lookup(t, variables, **point) for t in arc.groups if t.kind in table_kinds]
    if not values:
        raise KeyError(f"arc has none of {table_kinds}")
    return max(values)


def lef_macro_size(path, macro=None):
    text = open(path).read()
    if macro:
        text = text[text.index(f"MACRO {macro}\n"):]
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    return float(match.group(1)), float(match.group(2))


def lef_pin_rects(path, name):
    text = open(path).read()
    start = text.index(f"PIN {name}\n")
    end = text.index(f"END {name}\n", start)
    return [tuple(float(v) for v in m.groups()) + (layer,)
            for layer, block in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", text[start:end], re.S)
            for m in re.finditer(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", block)]


def lef_layer(path, layer):
    text = open(path).read()
    start = text.index(f"LAYER {layer}\n")
    end = text.index(f"END {layer}", start)
    body = text[start:end]
    out = {}
    for key, pattern in (("rpersq", r"RESISTANCE RPERSQ ([\d.]+)"),
                         ("resistance", r"RESISTANCE ([\d.]+) ;"),
                         ("width", r"\n\s*WIDTH\s+([\d.]+) ;"),
                         ("direction", r"DIRECTION\s+(\w+)")):
        match = re.search(pattern, body)
        if match:
            out[key] = match.group(1) if key == "direction" else float(match.group(1))
    return out
