"""Power of the workload run, as the sign-off report gives it, split by group and by kind."""

import argparse
import json
import sys

GROUPS = [
    ("clock network", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("SRAMs", "macro_power_mw"),
    ("pads", "pad_power_mw"),
]
KINDS = [
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
]
OTHERS = ["power_mw", "workload_ns", "workload_energy_nj"]


def stop(message):
    print(f"Error: power breakdown: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        stop(f"cannot read {arguments.report}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        stop(f"{arguments.report} has no figures")
    keys = [key for _, key in GROUPS + KINDS] + OTHERS
    missing = [key for key in keys if not isinstance(figures.get(key), (int, float))]
    if missing:
        stop(f"{arguments.report} lacks {', '.join(missing)}")
    total = figures["power_mw"]
    if total <= 0:
        stop(f"power_mw is {total}")

    # The groups must add up to the total. The kinds cover what Liberty gives, and
    # the sign-off adds the SRAMs' stated power on top of it.
    grouped = sum(figures[key] for _, key in GROUPS)
    if abs(grouped - total) > 0.001 * total:
        stop(f"the groups add up to {grouped:.3f} mW, not power_mw {total:.3f}")
    from_liberty = sum(figures[key] for _, key in KINDS)
    stated = total - from_liberty

    print(f"Power of the workload run in {arguments.report}")
    print(f"{'':32} {'mW':>8} {'share':>7}")
    for label, key in GROUPS:
        print(f"{label:32} {figures[key]:8.2f} {100 * figures[key] / total:6.1f}%")
    print(f"{'total':32} {total:8.2f}")
    print()
    for label, key in KINDS:
        print(f"{label:32} {figures[key]:8.2f} {100 * figures[key] / total:6.1f}%")
    print(f"{'not split by kind':32} {stated:8.2f} {100 * stated / total:6.1f}%")
    print()
    cells = total - figures["macro_power_mw"] - figures["pad_power_mw"]
    print(f"{'standard cells':32} {cells:8.2f} {100 * cells / total:6.1f}%")
    print(f"{'workload':32} {figures['workload_ns']:8.0f} ns, {figures['workload_energy_nj']:.1f} nJ")


if __name__ == "__main__":
    main()
