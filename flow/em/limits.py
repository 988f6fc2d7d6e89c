"""Current density limits of the technology LEF, with one derating factor."""

from layout import InputError

# junction temperature of the technology LEF's DCCURRENTDENSITY and ACCURRENTDENSITY
LEF_TEMPERATURE = 90.0


class Limits:
    def __init__(self, tech, derate, temperature):
        if not derate > 0:
            raise InputError("derating factor %s must be positive" % derate)
        # a factor is given with the temperature it derates to, so that no table shows
        # derated limits as the LEF's own or the LEF's limits as those of a hotter junction
        if temperature < LEF_TEMPERATURE or derate > 1.0 or (temperature == LEF_TEMPERATURE) != (derate == 1.0):
            raise InputError("derating factor %.4g does not fit a junction temperature of %g C against the LEF's %g C"
                             % (derate, temperature, LEF_TEMPERATURE))
        self.tech = tech
        self.derate = derate
        self.temperature = temperature
        found = [name for name, layer in tech.layers.items() if layer["dc"] is not None]
        if not found:
            raise InputError("the technology LEF gives no DCCURRENTDENSITY")

    def average(self, layer, width=None, cuts=None):
        """Average current limit in mA of a wire of the given width or a via of the given cuts."""
        data = self.tech.layers.get(layer)
        if data is None or data["dc"] is None:
            return None
        if data["type"] == "CUT":
            return data["dc"] * cuts * self.derate
        return data["dc"] * width * self.derate

    def rms(self, layer, width):
        data = self.tech.layers.get(layer)
        if data is None or data["ac"] is None:
            return None
        return data["ac"] * width * self.derate

    def table(self):
        rows = []
        for name in self.tech.order:
            data = self.tech.layers[name]
            if data["type"] not in ("ROUTING", "CUT"):
                continue
            unit = "mA per cut" if data["type"] == "CUT" else "mA/um"
            rows.append((name, unit, data["dc"], data["ac"]))
        return rows


def limit_lines(limits):
    lines = ["limits at %g C: the technology LEF's at %g C times %.3f"
             % (limits.temperature, LEF_TEMPERATURE, limits.derate),
             "%-6s %-10s %10s %10s" % ("layer", "unit", "average", "rms")]
    for name, unit, average, rms in limits.table():
        lines.append("%-6s %-10s %10s %10s" % (name, unit, "-" if average is None else "%.4g" % (average * limits.derate),
                                               "-" if rms is None else "%.4g" % (rms * limits.derate)))
    return lines
