#!/usr/bin/env python3
"""Stage restarts of the layout flow by the content of each stage's inputs."""
import argparse
import hashlib
import os
import re
import sys

# Each step of the flow: its name, its results (files under the results folder, the
# netlist of synthesis, or files under a folder that a setting names), the settings
# that it reads, the helper scripts that its hooks source, and the step whose results
# it takes. A setting whose value names existing files counts by their content. A
# step without a parent follows the last such step above it, and a step with one
# is a side branch that no later step takes results from.
STEPS = [
    ("synth", ["@SYNTH_NETLIST_FILES"], ["SYNTH_INPUTS"], [], None),
    ("1_synth", ["1_2_yosys.v", "1_2_yosys.sdc", "1_synth.odb", "1_synth.sdc"],
     ["LAYOUT_TOOL", "PLATFORM", "ASAP7_USE_VT", "ADDITIONAL_LEFS", "ADDITIONAL_LIBS",
      "DONT_USE_CELLS", "LAYER_PARASITICS_FILE", "CORNERS"], [], None),
    ("2_1_floorplan", ["2_1_floorplan.odb", "2_1_floorplan.sdc"],
     ["CORE_AREA", "DIE_AREA", "POST_FLOORPLAN_TCL"], ["scan_swap.tcl"], None),
    ("2_2_floorplan_macro", ["2_2_floorplan_macro.odb"], ["MACRO_PLACEMENT_TCL"], [], None),
    ("2_3_floorplan_tapcell", ["2_3_floorplan_tapcell.odb"],
     ["TAPCELL_TCL", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"], [], None),
    ("2_4_floorplan_pdn", ["2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"],
     ["PDN_TCL"], [], None),
    ("3_1_place_gp_skip_io", ["3_1_place_gp_skip_io.odb"],
     ["PLACE_DENSITY", "POST_GLOBAL_PLACE_SKIP_IO_TCL"], [], None),
    ("3_2_place_iop", ["3_2_place_iop.odb"],
     ["IO_PLACER_H", "IO_PLACER_V", "PIN_MAP", "PRE_IO_PLACEMENT_TCL"], [], None),
    ("3_3_place_gp", ["3_3_place_gp.odb"],
     ["PLACE_DENSITY", "GLOBAL_PLACEMENT_ARGS", "POST_GLOBAL_PLACE_TCL", "SPARE_SITES"], ["spares.tcl"], None),
    ("3_4_place_resized", ["3_4_place_resized.odb"], ["POST_RESIZE_TCL"], [], None),
    ("3_5_place_dp", ["3_5_place_dp.odb", "3_place.odb", "3_place.sdc"], [], [], None),
    ("place_report", ["@PLACE_DIR/tiler.def", "@PLACE_DIR/tiler.png"], ["PLACE_REPORT_INPUTS"], [],
     "3_5_place_dp"),
    ("4_1_cts", ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
     ["PRE_CTS_TCL", "POST_CTS_TCL", "PROJECT_SDC", "SKIP_CTS_REPAIR_TIMING", "CTS_BUF_LIST",
      "CTS_ARGS", "SETUP_SLACK_MARGIN", "HOLD_SLACK_MARGIN", "TNS_END_PERCENT"],
     ["port_clock.tcl", "input_delay.tcl", "scan_restitch.tcl"], None),
    ("5_1_grt", ["5_1_grt.odb", "5_1_grt.sdc"],
     ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL",
      "GLOBAL_ROUTE_ARGS", "ROUTING_LAYER_ADJUSTMENT", "SKIP_INCREMENTAL_REPAIR",
      "SETUP_SLACK_MARGIN", "HOLD_SLACK_MARGIN"], [], None),
    ("5_2_route", ["5_2_route.odb", "5_2_route.sdc"],
     ["PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL", "DETAILED_ROUTE_ARGS",
      "DETAILED_ROUTE_END_ITERATION"], [], None),
    ("5_3_fillcell", ["5_3_fillcell.odb", "5_route.odb", "5_route.sdc"], ["FILL_CELLS"], [], None),
    ("6_1_fill", ["6_1_fill.odb", "6_1_fill.sdc"], ["USE_FILL"], [], None),
    ("6_report", ["@LOG_DIR/6_report.log", "6_final.odb", "6_final.def", "6_final.v",
                  "6_final.sdc", "6_final.spef"], ["PRE_FINAL_REPORT_TCL"], [], None),
    ("6_gds", ["6_1_merged.gds", "6_final.gds"], ["GDS_ALLOW_EMPTY"], [], None),
    ("eco", ["@ECO_RESULTS/6_final.gds"], ["ECO_INPUTS"], [], None),
    ("vt_recovery", ["@VT_RESULTS/6_final.gds"], ["VT_INPUTS"], [], None),
    ("branch_trim", ["@TRIM_RESULTS/6_final.gds"], ["TRIM_INPUTS"], [], None),
    ("final_views", ["@FINAL_DIR/tiler.png"], ["FINAL_INPUTS"], [], None),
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


# The checkout's own folder is left out of every name, so that a build copied into
# another checkout of the same sources keeps its stages.
def step_digest(parent, name, settings, names, helpers, flow_dir, project_dir):
    def portable(word):
        return word.replace(project_dir + "/", "./")

    digest = hashlib.sha256(parent.encode())
    digest.update(name.encode())
    for key in names:
        words = []
        for word in settings.get(key, "").split():
            if os.path.isfile(word):
                words.append(f"{portable(word)}:{file_digest(word)}")
            else:
                words.append(portable(word))
        digest.update(f"\n{key}={' '.join(words)}".encode())
    for helper in helpers:
        digest.update(f"\n{helper}:{file_digest(os.path.join(flow_dir, helper))}".encode())
    return digest.hexdigest()


def step_inputs(settings, names, helpers, flow_dir):
    files = [word for key in names for word in settings.get(key, "").split() if os.path.isfile(word)]
    return files + [os.path.join(flow_dir, helper) for helper in helpers]


def result_path(entry, settings, results, logs):
    if entry.startswith("@LOG_DIR/"):
        return os.path.join(logs, entry[len("@LOG_DIR/"):])
    if entry.startswith("@"):
        key, _, rest = entry[1:].partition("/")
        return os.path.join(settings[key], rest) if rest else settings[key]
    return os.path.join(results, entry)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="NAME: VALUE lines of the flow's settings")
    parser.add_argument("--results", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--project", required=True, help="the checkout's own folder")
    parser.add_argument("--dry-run", action="store_true", help="only print what would restart")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    for key in ("SYNTH_NETLIST_FILES", "PLACE_DIR", "ECO_RESULTS", "VT_RESULTS", "TRIM_RESULTS", "FINAL_DIR"):
        if not settings.get(key):
            sys.exit(f"{args.settings}: {key} is not set")
    flow_dir = os.path.dirname(os.path.abspath(__file__))
    project_dir = os.path.abspath(args.project)
    os.makedirs(args.stamps, exist_ok=True)

    digests = {}
    restarted = []
    redated = 0
    # Dates only move forward, and only where a kept result is older than an input of
    # its step or a result before it, so make's own date rules agree with the stamps.
    # A touched input thus reruns nothing, and an untouched tree keeps its dates.
    floor = 0.0
    previous = ""
    for name, results, names, helpers, parent in STEPS:
        parent_digest = digests[parent] if parent else previous
        digest = step_digest(parent_digest, name, settings, names, helpers, flow_dir, project_dir)
        digests[name] = digest
        if parent is None:
            previous = digest
        stamp = os.path.join(args.stamps, name)
        recorded = open(stamp).read().strip() if os.path.exists(stamp) else ""
        paths = [result_path(entry, settings, args.results, args.logs) for entry in results]
        if recorded != digest:
            restarted.append(name)
            for path in paths:
                if os.path.exists(path) and not args.dry_run:
                    os.remove(path)
        else:
            for path in step_inputs(settings, names, helpers, flow_dir):
                floor = max(floor, os.path.getmtime(path))
            for path in paths:
                if not os.path.exists(path):
                    continue
                moment = os.path.getmtime(path)
                if moment < floor:
                    moment = floor + 0.01
                    if not args.dry_run:
                        os.utime(path, (moment, moment))
                    redated += 1
                floor = moment
        if not args.dry_run:
            with open(stamp, "w") as handle:
                handle.write(digest + "\n")
    if restarted:
        print(f"stage_stamps: restart at {', '.join(restarted)}")
    else:
        print("stage_stamps: all stages current")
    if redated:
        print(f"stage_stamps: {redated} kept results dated after their inputs")


if __name__ == "__main__":
    main()
