#!/usr/bin/env python3
"""Copy the testbench and its cases, apply the project's changes, and keep file dates where content is equal."""

import argparse
import filecmp
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = Path(".").resolve()
    out = Path(args.out)
    patch = (root / args.patch).resolve()

    with tempfile.TemporaryDirectory() as scratch:
        work = Path(scratch)
        shutil.copytree(root / "tb", work / "tb", ignore=shutil.ignore_patterns("__pycache__", "changes.patch", "apply_changes.py"))
        shutil.copytree(root / "tests" / "cases", work / "tests" / "cases")

        # Exact context only, so a change written for another copy of the bench fails here
        command = ["patch", "-p1", "-F0", "-N", "-s", "--no-backup-if-mismatch", "-i", str(patch)]
        result = subprocess.run(command, cwd=work, capture_output=True, text=True)
        if result.returncode != 0 or list(work.rglob("*.rej")):
            print(f"bench changes: FAIL {args.patch} does not apply\n{result.stdout}{result.stderr}", file=sys.stderr)
            sys.exit(1)

        wanted = {path.relative_to(work) for path in work.rglob("*") if path.is_file()}
        changed = 0
        for relative in sorted(wanted):
            target = out / relative
            if target.is_file() and filecmp.cmp(work / relative, target, shallow=False):
                continue
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(work / relative, target)
            changed += 1
        if out.exists():
            for path in sorted(out.rglob("*"), reverse=True):
                if path.is_file() and path.relative_to(out) not in wanted:
                    path.unlink()
        print(f"bench changes: {len(wanted)} files in {out}, {changed} written")


if __name__ == "__main__":
    main()
