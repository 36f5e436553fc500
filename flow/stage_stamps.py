#!/usr/bin/env python3
"""Stage restarts of the layout flow by the content of each stage's inputs."""
import argparse
import hashlib
import os
import re
import sys
import time

# Each step of the flow: its name, its results (files under the results folder, or
# the netlist of synthesis), the settings that it reads and the helper scripts that
# its hooks source. A setting whose value names existing files counts by their content.
STEPS = [
    ("synth", ["@SYNTH_NETLIST_FILES"], ["SYNTH_INPUTS"], []),
    ("1_synth", ["1_2_yosys.v", "1_2_yosys.sdc", "1_synth.odb", "1_synth.sdc"],
     ["PLATFORM", "ASAP7_USE_VT", "ADDITIONAL_LEFS", "ADDITIONAL_LIBS", "DONT_USE_CELLS",
      "LAYER_PARASITICS_FILE", "CORNERS"], []),
    ("2_1_floorplan", ["2_1_floorplan.odb", "2_1_floorplan.sdc"],
     ["CORE_AREA", "DIE_AREA", "POST_FLOORPLAN_TCL"], ["scan_swap.tcl"]),
    ("2_2_floorplan_macro", ["2_2_floorplan_macro.odb"], ["MACRO_PLACEMENT_TCL"], []),
    ("2_3_floorplan_tapcell", ["2_3_floorplan_tapcell.odb"],
     ["TAPCELL_TCL", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"], []),
    ("2_4_floorplan_pdn", ["2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"],
     ["PDN_TCL"], []),
    ("3_1_place_gp_skip_io", ["3_1_place_gp_skip_io.odb"],
     ["PLACE_DENSITY", "POST_GLOBAL_PLACE_SKIP_IO_TCL"], []),
    ("3_2_place_iop", ["3_2_place_iop.odb"],
     ["IO_PLACER_H", "IO_PLACER_V", "PIN_MAP", "PRE_IO_PLACEMENT_TCL"], []),
    ("3_3_place_gp", ["3_3_place_gp.odb"], ["PLACE_DENSITY", "GLOBAL_PLACEMENT_ARGS"], []),
    ("3_4_place_resized", ["3_4_place_resized.odb"], ["POST_RESIZE_TCL"], []),
    ("3_5_place_dp", ["3_5_place_dp.odb", "3_place.odb", "3_place.sdc"], [], []),
    ("4_1_cts", ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
     ["PRE_CTS_TCL", "POST_CTS_TCL", "PROJECT_SDC", "SKIP_CTS_REPAIR_TIMING", "CTS_BUF_LIST",
      "CTS_ARGS", "SETUP_SLACK_MARGIN", "HOLD_SLACK_MARGIN", "TNS_END_PERCENT"], ["port_clock.tcl", "input_delay.tcl", "scan_restitch.tcl"]),
    ("5_1_grt", ["5_1_grt.odb", "5_1_grt.sdc"],
     ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL",
      "GLOBAL_ROUTE_ARGS", "ROUTING_LAYER_ADJUSTMENT", "SKIP_INCREMENTAL_REPAIR",
      "SETUP_SLACK_MARGIN", "HOLD_SLACK_MARGIN"], []),
    ("5_2_route", ["5_2_route.odb", "5_2_route.sdc"],
     ["PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL", "DETAILED_ROUTE_ARGS",
      "DETAILED_ROUTE_END_ITERATION"], []),
    ("5_3_fillcell", ["5_3_fillcell.odb", "5_route.odb", "5_route.sdc"], ["FILL_CELLS"], []),
    ("6_1_fill", ["6_1_fill.odb", "6_1_fill.sdc"], ["USE_FILL"], []),
    ("6_report", ["@LOG_DIR/6_report.log", "6_final.odb", "6_final.def", "6_final.v",
                  "6_final.sdc", "6_final.spef"], ["PRE_FINAL_REPORT_TCL"], []),
    ("6_gds", ["6_1_merged.gds", "6_final.gds"], ["GDS_ALLOW_EMPTY"], []),
]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"([A-Z0-9_]+): ?(.*)$", line.rstrip("\n"))
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def step_digest(previous, name, settings, names, helpers, flow_dir):
    digest = hashlib.sha256(previous.encode())
    digest.update(name.encode())
    for key in names:
        value = settings.get(key, "")
        digest.update(f"\n{key}={value}".encode())
        for word in value.split():
            if os.path.isfile(word):
                digest.update(f"\n{word}:{file_digest(word)}".encode())
    for helper in helpers:
        path = os.path.join(flow_dir, helper)
        digest.update(f"\n{helper}:{file_digest(path)}".encode())
    return digest.hexdigest()


def result_path(entry, settings, results, logs):
    if entry.startswith("@LOG_DIR/"):
        return os.path.join(logs, entry[len("@LOG_DIR/"):])
    if entry.startswith("@"):
        return settings[entry[1:]]
    return os.path.join(results, entry)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="NAME: VALUE lines of the flow's settings")
    parser.add_argument("--results", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--dry-run", action="store_true", help="only print what would restart")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    if "SYNTH_NETLIST_FILES" not in settings:
        sys.exit(f"{args.settings}: SYNTH_NETLIST_FILES is not set")
    flow_dir = os.path.dirname(os.path.abspath(__file__))
    os.makedirs(args.stamps, exist_ok=True)

    # Kept results get ascending dates in flow order, newer than every input, so
    # make's own date rules agree with the stamps.
    newest = time.time() - 60
    for key, value in settings.items():
        for word in value.split():
            if os.path.isfile(word) and not word.startswith(os.path.realpath(args.results)):
                newest = max(newest, os.path.getmtime(word))
    moment = newest + 0.01

    previous = ""
    restart = None
    for name, results, names, helpers in STEPS:
        digest = step_digest(previous, name, settings, names, helpers, flow_dir)
        previous = digest
        stamp = os.path.join(args.stamps, name)
        paths = [result_path(entry, settings, args.results, args.logs) for entry in results]
        recorded = open(stamp).read().strip() if os.path.exists(stamp) else ""
        if restart is None and recorded != digest:
            restart = name
        if restart is not None:
            for path in paths:
                if os.path.exists(path) and not args.dry_run:
                    os.remove(path)
        else:
            for path in paths:
                if os.path.exists(path):
                    os.utime(path, (moment, moment))
                    moment += 0.01
        if not args.dry_run:
            with open(stamp, "w") as handle:
                handle.write(digest + "\n")
    print(f"stage_stamps: {'restart at ' + restart if restart else 'all stages current'}")


if __name__ == "__main__":
    main()
