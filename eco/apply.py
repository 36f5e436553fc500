#!/usr/bin/env python3
"""Apply an ECO's patches to a copy of the frozen sources under build/.

The frozen sources (rtl/, tb/, model/, tests/ and both grades' design files) are
copied to a scratch folder, every patch is applied there with exact context, and
the design files are rewritten to name the patched copy, seen from the project's
root. Only files whose content changed are copied to the output folder, so make
redoes only what they feed.
"""

import argparse
import filecmp
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

COPIED = ["rtl", "tb", "model", "tests", "design.json", "design_1200.json"]
DESIGN_FILES = ["design.json", "design_1200.json"]


def fail(message):
    print(f"eco-apply: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    out = Path(args.out)

    with tempfile.TemporaryDirectory() as scratch:
        work = Path(scratch) / "src"
        work.mkdir()
        for name in COPIED:
            source = root / name
            if not source.exists():
                fail(f"{name}: not in the frozen sources")
            if source.is_dir():
                shutil.copytree(source, work / name, ignore=shutil.ignore_patterns("__pycache__"))
            else:
                shutil.copy2(source, work / name)

        # Exact context only: a patch written for other sources must not apply
        for patch in args.patches:
            patch_path = (root / patch).resolve()
            if not patch_path.is_file():
                fail(f"{patch}: no such patch")
            for dry_run in (True, False):
                command = ["patch", "-p1", "-F0", "-N", "-s", "--no-backup-if-mismatch", "-i", str(patch_path)]
                if dry_run:
                    command.append("--dry-run")
                result = subprocess.run(command, cwd=work, capture_output=True, text=True)
                if result.returncode != 0:
                    fail(f"{patch} does not apply to the frozen sources:\n{result.stdout}{result.stderr}")
            print(f"eco-apply: {patch} applied")

        # Paths in the design files name the patched copy, seen from the project root
        prefix = out.as_posix().rstrip("/")
        for name in DESIGN_FILES:
            design_file = work / name
            design = json.loads(design_file.read_text())
            design["files"] = [f"{prefix}/{path}" for path in design["files"]]
            design["model"] = f"{prefix}/{design['model']}"
            bench = design["bench"]
            for key in ("files", "inc", "data"):
                bench[key] = [f"{prefix}/{path}" for path in bench.get(key, [])]
            design_file.write_text(json.dumps(design, indent=2) + "\n")

        # Only files whose content changed get new dates, so make redoes what they feed
        changed = 0
        for path in sorted(work.rglob("*")):
            if path.is_dir():
                continue
            target = out / path.relative_to(work)
            if target.exists() and filecmp.cmp(path, target, shallow=False):
                continue
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(path, target)
            changed += 1
        for target in sorted(out.rglob("*")):
            if target.is_file() and not (work / target.relative_to(out)).exists():
                target.unlink()
                changed += 1
        print(f"eco-apply: {changed} files updated in {prefix}")


if __name__ == "__main__":
    main()
