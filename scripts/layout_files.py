"""LEF, DEF and flow settings readers"""

import re
from collections import defaultdict
from pathlib import Path

LEF_DIR = Path("/opt/orfs/flow/platforms/asap7/lef")
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEFS = ["fakeram_256x128.lef", "fakeram7_64x256.lef", "fakeregfile_64x64.lef"]
KIT_LEFS = [LEF_DIR / name for name in CELL_LEFS + MACRO_LEFS]
UNPARSED_LISTED = 20

DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
                  "ROW", "TRACKS", "GCELLGRID"}
DEF_SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES", "BLOCKAGES",
               "SLOTS", "FILLS", "SCANCHAINS", "GROUPS"}
DEF_READ = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
NET_PROPERTIES = {"USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET"}
ROUTING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
LAYER = re.compile(r"\b(M\d+)\b")


class Faults:
    """Faults found while reading, with unparsed lines counted by file"""

    def __init__(self):
        self.items = []
        self.unparsed = defaultdict(int)

    def add(self, text):
        self.items.append(text)

    def unparsed_line(self, path, number, line):
        self.unparsed[path] += 1
        if self.unparsed[path] <= UNPARSED_LISTED:
            self.add(f"unparsed line {path}:{number}: {line.strip()[:120]}")

    def close(self):
        for path, count in self.unparsed.items():
            if count > UNPARSED_LISTED:
                self.add(f"{count - UNPARSED_LISTED} more unparsed lines in {path}")


def read_lef(paths):
    """Size, class, pin directions and clock pins of each master"""
    masters = {}
    for path in paths:
        name = None
        pin = None
        properties = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "clock_pins": set()}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "USE" and words[1].startswith("CLOCK"):
                masters[name]["clock_pins"].add(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] in (pin, name):
                if words[1] == pin:
                    pin = None
                else:
                    name = None
    return masters


def read_settings(path):
    """Plain 'set name value' lines of the flow's settings"""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set (\w+) (.+)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def parse_component(statement):
    words = statement.rstrip(";").split()
    if len(words) < 3 or words[0] != "-":
        return None
    component = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            return None
        key = words[index + 1]
        if key in ("SOURCE", "WEIGHT") and index + 2 < len(words):
            index += 3
        elif key in ("PLACED", "FIXED", "COVER") and index + 6 < len(words) and words[index + 2] == "(" \
                and words[index + 5] == ")":
            try:
                component["x"], component["y"] = int(words[index + 3]), int(words[index + 4])
            except ValueError:
                return None
            component["status"], component["orient"] = key, words[index + 6]
            index += 7
        elif key == "UNPLACED":
            index += 2
        else:
            return None
    return unescape(words[1]), component


def parse_pin(statement):
    words = statement.rstrip(";").split()
    if len(words) < 5 or words[0] != "-" or words[2:4] != ["+", "NET"]:
        return None
    pin = {"net": unescape(words[4]), "special": "SPECIAL" in words[5:], "x": None, "y": None}
    place = PLACEMENT.search(statement)
    if place:
        pin["x"], pin["y"] = int(place.group(2)), int(place.group(3))
    return unescape(words[1]), pin


def parse_net(header):
    words = header.rstrip(";").split()
    if not words:
        return None
    net = {"pins": [], "use": "SIGNAL"}
    index = 1
    while index < len(words):
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            net["pins"].append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        elif words[index] == "+" and index + 2 < len(words) and words[index + 1] in NET_PROPERTIES:
            if words[index + 1] == "USE":
                net["use"] = words[index + 2]
            index += 3
        else:
            return None
    return unescape(words[0]), net


def read_def(path, faults):
    """Units, die, components, pins and net connections of a DEF, in database units

    Routing is passed over, and of the special nets only their layers are kept. Every line that is not understood, a
    missing section and a count that differs from the section's head go to the faults.
    """
    layout = {"units": None, "die": None, "design": None, "components": {}, "pins": {}, "nets": {},
              "special_layers": set()}
    declared = {}
    section = None
    statement = ""
    start = 0
    routing = False
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()

            # Top level statements and section heads
            if section is None:
                if statement:
                    statement += " " + text
                    if text.endswith(";"):
                        statement = ""
                    continue
                if words[0] in DEF_STATEMENTS:
                    if words[0] == "UNITS" and len(words) == 5:
                        layout["units"] = int(words[3])
                    elif words[0] == "DESIGN":
                        layout["design"] = words[1]
                    elif words[0] == "DIEAREA" and len(words) >= 9:
                        layout["die"] = [int(words[index]) for index in (2, 3, 6, 7)]
                    if not text.endswith(";"):
                        statement = text
                elif words[0] in DEF_SKIPPED or words[0] in DEF_READ:
                    section = words[0]
                    if len(words) > 1 and words[1].isdigit():
                        declared[section] = int(words[1])
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                else:
                    faults.unparsed_line(path, number, line)
                continue

            if words[0] == "END" and len(words) == 2 and words[1] == section and not statement:
                section = None
                continue

            # Components and pins, one statement each
            if section in ("COMPONENTS", "PINS"):
                if not statement:
                    start = number
                statement = f"{statement} {text}" if statement else text
                if not text.endswith(";"):
                    continue
                parsed = parse_component(statement) if section == "COMPONENTS" else parse_pin(statement)
                if parsed is None:
                    faults.unparsed_line(path, start, statement)
                else:
                    layout[section.lower()][parsed[0]] = parsed[1]
                statement = ""

            # Layers of the supply wiring
            elif section == "SPECIALNETS":
                layout["special_layers"].update(LAYER.findall(text))

            # Net connections, with their routing passed over
            elif section == "NETS":
                if text.startswith("- "):
                    if statement:
                        faults.unparsed_line(path, start, statement)
                    statement, start, routing = text, number, False
                elif not statement:
                    faults.unparsed_line(path, number, line)
                    continue
                elif text.startswith(ROUTING):
                    routing = True
                elif not routing and text.startswith(("(", "+ ")):
                    statement += " " + text
                else:
                    faults.unparsed_line(path, number, line)
                    continue
                if text.endswith(";"):
                    parsed = parse_net(statement[2:])
                    if parsed is None:
                        faults.unparsed_line(path, start, statement)
                    else:
                        layout["nets"][parsed[0]] = parsed[1]
                    statement = ""

    if section is not None or not ended:
        faults.add(f"{path} ends before END DESIGN")
    for name in ("COMPONENTS", "PINS", "NETS"):
        key = name.lower()
        if name not in declared:
            faults.add(f"{path} has no {name} section")
        elif declared[name] != len(layout[key]):
            faults.add(f"{path} declares {declared[name]} {key} and holds {len(layout[key])}")
    if layout["units"] is None or layout["die"] is None:
        faults.add(f"{path} has no UNITS or DIEAREA")
    return layout
