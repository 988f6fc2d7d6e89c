#!/usr/bin/env python3
"""Capacitance between VPWR and VGND of the kit's decoupling cells, and of the
n-well junction under every row, from an AC analysis on the kit's device models."""

import argparse
import os
import re
import shutil
import subprocess
import sys

CELLS = ["sky130_fd_sc_hd__decap_3", "sky130_fd_sc_hd__decap_4", "sky130_fd_sc_hd__decap_6",
         "sky130_fd_sc_hd__decap_8", "sky130_fd_sc_hd__decap_12"]
SITE_UM = 0.46
FREQUENCY_HZ = 100e6
EPSILON_OX = 3.9 * 8.854e-12

# corners of the cell libraries that the design is signed off with
CORNERS = {"tt": (1.80, 25), "ss": (1.60, 100), "ff": (1.95, -40)}

# two n-well to substrate diodes of one edge length and different areas give the
# area and edge terms apart
WELL_DIODES = [("well_small", 10000.0, 400.0), ("well_large", 20000.0, 400.0)]


def fail(message):
    sys.exit("cell_caps: " + message)


def read_subckts(cdl_path):
    text = open(cdl_path).read().replace("\n+", " ")
    subckts = {}
    for cell in CELLS:
        found = re.search(r"^\.SUBCKT %s ([^\n]*)\n(.*?)^\.ENDS" % re.escape(cell), text, re.M | re.S)
        if not found:
            fail("%s: no subcircuit %s" % (cdl_path, cell))
        devices = []
        for line in found.group(2).splitlines():
            if not line.strip() or line.startswith("*"):
                continue
            fields = line.split()
            if not fields[0].upper().startswith("M") or len(fields) < 6:
                fail("%s: %s: unparsed line: %s" % (cdl_path, cell, line))
            params = dict(field.split("=", 1) for field in fields[6:] if "=" in field)
            for key in ("w", "l"):
                if key not in params:
                    fail("%s: %s: device %s has no %s" % (cdl_path, cell, fields[0], key))
            devices.append({"name": fields[0], "nodes": fields[1:5], "model": fields[5], "params": params})
        subckts[cell] = {"pins": found.group(1).split(), "devices": devices}
    return subckts


def read_sizes(lef_path):
    text = open(lef_path).read()
    sizes = {}
    for cell in CELLS:
        found = re.search(r"^MACRO %s\n.*?SIZE ([\d.]+) BY ([\d.]+) ;" % re.escape(cell), text, re.M | re.S)
        if not found:
            fail("%s: no size of %s" % (lef_path, cell))
        sizes[cell] = (float(found.group(1)), float(found.group(2)))
    return sizes


def oxide_thickness(models_path, model):
    text = open(models_path).read()
    found = re.search(r"^\.subckt\s+%s\s.*?toxe\s*=\s*([\d.eE+-]+)" % re.escape(model), text, re.M | re.S)
    if not found:
        fail("%s: no oxide thickness of %s" % (models_path, model))
    return float(found.group(1))


def deck(subckts, library, corner, voltage, temperature):
    lines = ["* decoupling cells and n-well junction, %s corner, %.2f V, %d C" % (corner, voltage, temperature),
             ".lib %s %s" % (library, corner), ".temp %d" % temperature]
    for cell, subckt in subckts.items():
        lines.append(".subckt %s %s" % (cell, " ".join(subckt["pins"])))
        for device in subckt["devices"]:
            params = device["params"]
            multiplier = float(params.get("m", 1)) * float(params.get("mult", 1))
            # the drain and source areas are left out: each junction sits between
            # two nodes of one supply, so it carries no signal
            values = " ".join("%s=%s" % (key, params[key]) for key in ("w", "l", "sa", "sb", "sd") if key in params)
            lines.append("X%s %s sky130_fd_pr__%s %s mult=%g" % (device["name"], " ".join(device["nodes"]),
                                                                 device["model"], values, multiplier))
        lines.append(".ends %s" % cell)
    for index, cell in enumerate(CELLS):
        pins = {"VPWR": "vpwr%d" % index, "VPB": "vpwr%d" % index, "VGND": "0", "VNB": "0"}
        lines.append("Xcell%d %s %s" % (index, " ".join(pins[pin] for pin in subckts[cell]["pins"]), cell))
        lines.append("Vcell%d vpwr%d 0 dc %.3f ac 1" % (index, index, voltage))
    for name, area, edge in WELL_DIODES:
        lines.append("X%s 0 %s sky130_fd_pr__model__parasitic__diode_pd2nw area=%g perim=%g" % (name, name, area, edge))
        lines.append("V%s %s 0 dc %.3f ac 1" % (name, name, voltage))
    lines += [".ac lin 1 %g %g" % (FREQUENCY_HZ, FREQUENCY_HZ), ".control", "run"]
    sources = ["cell%d" % index for index in range(len(CELLS))] + [name for name, _, _ in WELL_DIODES]
    for source in sources:
        lines.append("print -imag(i(v%s))/(2*pi*%g)" % (source, FREQUENCY_HZ))
    lines += [".endc", ".end", ""]
    return "\n".join(lines), sources


def simulate(text, sources, folder, corner):
    path = os.path.join(folder, "%s.sp" % corner)
    open(path, "w").write(text)
    try:
        run = subprocess.run(["ngspice", "-b", os.path.basename(path)], cwd=folder, capture_output=True,
                             text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail("ngspice on %s: %s" % (path, error))
    open(os.path.join(folder, "%s.log" % corner), "w").write(run.stdout + run.stderr)
    if run.returncode != 0:
        fail("ngspice on %s exited %d (%s.log)" % (path, run.returncode, corner))
    values = {}
    for source in sources:
        found = re.search(r"^-imag\(i\(v%s\)\)/\(2\*pi\*\S+\) = ([-\d.eE+]+)\s*$" % source, run.stdout, re.M)
        if not found:
            fail("%s.log: no capacitance of %s" % (corner, source))
        values[source] = float(found.group(1))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--work", required=True, help="folder for the decks and logs")
    parser.add_argument("--cells", required=True, help="table of the cells")
    parser.add_argument("--well", required=True, help="table of the n-well junction")
    args = parser.parse_args()

    if not args.pdk_root:
        fail("PDK_ROOT is not set")
    if shutil.which("ngspice") is None:
        fail("ngspice not found")
    kit = os.path.join(args.pdk_root, "sky130A")
    cdl = os.path.join(kit, "libs.ref/sky130_fd_sc_hd/cdl/sky130_fd_sc_hd.cdl")
    lef = os.path.join(kit, "libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")
    library = os.path.join(kit, "libs.tech/combined/sky130.lib.spice")
    models = os.path.join(kit, "libs.tech/combined/continuous/models_fet.spice")
    for path in (cdl, lef, library, models):
        if not os.path.isfile(path):
            fail("missing %s" % path)

    subckts = read_subckts(cdl)
    sizes = read_sizes(lef)
    oxide = {}
    for subckt in subckts.values():
        for device in subckt["devices"]:
            model = "sky130_fd_pr__" + device["model"]
            if model not in oxide:
                oxide[model] = oxide_thickness(models, model)

    os.makedirs(args.work, exist_ok=True)
    # the kit's models need the simulator's compatibility mode for their geometry
    open(os.path.join(args.work, ".spiceinit"), "w").write("set ngbehavior=hsa\nset ng_nomodcheck\n")

    generated = "# generated by flow/decap/cell_caps.py from the kit's cell netlist, LEF and device models"
    cell_rows = [generated, "cell,corner,voltage_v,temperature_c,sites,width_um,area_um2,c_ff,ff_per_um2,oxide_ff"]
    well_rows = [generated, "corner,voltage_v,temperature_c,area_ff_per_um2,edge_ff_per_um"]
    for corner, (voltage, temperature) in CORNERS.items():
        text, sources = deck(subckts, library, corner, voltage, temperature)
        values = simulate(text, sources, args.work, corner)
        for index, cell in enumerate(CELLS):
            width, height = sizes[cell]
            sites = round(width / SITE_UM)
            area = width * height
            capacitance = values["cell%d" % index] * 1e15
            if capacitance <= 0:
                fail("%s at %s: capacitance %g fF" % (cell, corner, capacitance))
            plates = sum(float(d["params"]["w"]) * float(d["params"]["l"]) * EPSILON_OX
                         / oxide["sky130_fd_pr__" + d["model"]] for d in subckts[cell]["devices"]) * 1e3
            cell_rows.append("%s,%s,%.2f,%d,%d,%.2f,%.4f,%.2f,%.3f,%.2f" % (
                cell, corner, voltage, temperature, sites, width, area, capacitance, capacitance / area, plates))
        (_, small_area, edge), (_, large_area, _) = WELL_DIODES
        small, large = values["well_small"] * 1e15, values["well_large"] * 1e15
        per_area = (large - small) / (large_area - small_area)
        per_edge = (small - per_area * small_area) / edge
        well_rows.append("%s,%.2f,%d,%.5f,%.5f" % (corner, voltage, temperature, per_area, per_edge))

    open(args.cells, "w").write("\n".join(cell_rows) + "\n")
    open(args.well, "w").write("\n".join(well_rows) + "\n")
    print("\n".join(cell_rows[1:] + [""] + well_rows[1:]))


if __name__ == "__main__":
    main()
