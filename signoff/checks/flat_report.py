#!/usr/bin/env python3
"""Flat timing of both levels: slack in every mode and corner, and the worst paths
across the partitions' edges. Fails on negative slack and on nets without parasitics."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_data  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the flat timing sessions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--paths", type=int, default=3, help="worst boundary paths shown per check")
    args = parser.parse_args()

    sources = flat_data.read_sources(args.folder)
    lines = ["Flat timing of calo_core with ecal_part in each of its placements", ""]
    lines += ["sources   %s" % sources["described"], "clocks    %s" % sources["clocks"]]
    for key in sorted(k for k in sources if k.endswith(("_netlist", "_spef_ss", "_spef_ff"))):
        lines.append("%-22s %s" % (key, sources[key]))
    lines.append("")

    faults = []
    summaries = {session: flat_data.summary(args.folder, session) for session in sources["sessions"]}
    parts = sorted(key[len("setup_wns_"):] for key in next(iter(summaries.values())) if key.startswith("setup_wns_"))
    lines.append("%-6s %-6s %10s %10s %10s %10s   (ns)" % ("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS"))
    for session, figures in summaries.items():
        mode, corner = flat_data.split_session(session)
        lines.append("%-6s %-6s %+10.3f %10.3f %+10.3f %10.3f" % (
            mode, corner, float(figures["setup_wns"]), float(figures["setup_tns"]),
            float(figures["hold_wns"]), float(figures["hold_tns"])))
        for check in ("setup", "hold"):
            if float(figures[check + "_wns"]) < 0:
                faults.append("%s slack %.3f ns in %s at %s" % (check, float(figures[check + "_wns"]), mode, corner))
        if int(figures["bare_nets"]):
            faults.append("%s loaded nets without parasitics in %s at %s (see its log)" % (figures["bare_nets"], mode, corner))

    lines += ["", "Worst slack of the paths through each placement's pins (ns, setup / hold)"]
    lines.append("%-6s %-6s " % ("mode", "corner") + " ".join("%17s" % part for part in parts))
    for session, figures in summaries.items():
        cells = []
        for part in parts:
            setup, hold = (flat_data.number(figures["%s_wns_%s" % (check, part)]) for check in ("setup", "hold"))
            cells.append("%17s" % ("%s / %s" % tuple("-" if v is None else "%+.3f" % v for v in (setup, hold))))
        lines.append("%-6s %-6s " % flat_data.split_session(session) + " ".join(cells))

    lines += ["", "Worst paths across the partitions' edges"]
    for session in sources["sessions"]:
        paths = flat_data.table(args.folder, session, "paths.tsv")
        for check in ("setup", "hold"):
            worst = sorted((p for p in paths if p["check"] == check), key=lambda p: float(p["slack"]))[:args.paths]
            for path in worst:
                lines.append("%-6s %-6s %-5s %+8.3f  %s -> %s" % (*flat_data.split_session(session), check,
                                                               float(path["slack"]), path["start"], path["end"]))
        lines.append("%-6s %-6s full paths in %s" % (*flat_data.split_session(session),
                                                    os.path.join(args.folder, session, "boundary_*.rpt")))

    lines.append("")
    lines += ["FAIL %s" % fault for fault in faults] or ["PASS no negative slack in any mode or corner"]
    text = "\n".join(lines) + "\n"
    open(args.out, "w").write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
