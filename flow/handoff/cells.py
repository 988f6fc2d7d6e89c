"""Masters of the kit's and the design's LEF files and the components of a DEF,
sorted into the kinds of cell that the hand-off counts and proves."""

import re

KINDS = ("logic", "antenna_diode", "tap", "decap", "fill", "block")


def read_lef(paths):
    """{master: (class, {pin: use})} of every MACRO in the files."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                masters[master] = ["", {}]
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[master][0] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                masters[master][1][pin] = "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                masters[master][1][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = pin = None
    return {name: (kind, pins) for name, (kind, pins) in masters.items()}


def supply_pins(pins):
    """{pin: 'POWER' or 'GROUND'} of a master's supply pins."""
    return {pin: use for pin, use in pins.items() if use in ("POWER", "GROUND")}


def kind_of(name, masters):
    """The kind of a master: physical cells have supply pins alone. LEF classes are
    not enough, since the kit files decap_12 of one library as a block and fill_12
    of another as a plain core cell."""
    if name not in masters:
        raise KeyError(name)
    lef_class, pins = masters[name]
    # the kit's ef decap leaves its body pins without a use
    if all(use in ("POWER", "GROUND") or pin in ("VPB", "VNB") for pin, use in pins.items()):
        if "WELLTAP" in lef_class or "__tap" in name:
            return "tap"
        if "decap" in name:
            return "decap"
        if "SPACER" in lef_class or "__fill" in name:
            return "fill"
        raise ValueError("%s has supply pins alone but is neither a tap, a decap nor a fill cell" % name)
    if lef_class.startswith("BLOCK"):
        return "block"
    if "ANTENNACELL" in lef_class:
        return "antenna_diode"
    return "logic"


def unescape_def(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """[(instance, master)] of the COMPONENTS section."""
    components = []
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError("%s: no COMPONENTS section" % path)
    declared = int(text[start:].split(None, 2)[1])
    for statement in text[text.index(";", start) + 1:end].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError("%s: component not read: %s" % (path, statement.strip()[:80]))
        components.append((unescape_def(words[1]), words[2]))
    if len(components) != declared:
        raise ValueError("%s: %d components read of %d declared" % (path, len(components), declared))
    return components
