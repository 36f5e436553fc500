#!/usr/bin/env python3
"""Write release 1.2's RTL from its commit, with every module renamed release12_NAME."""

import argparse
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--commit", required=True)
parser.add_argument("--output", required=True, type=pathlib.Path)
arguments = parser.parse_args()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True)


if git("cat-file", "-e", arguments.commit + "^{commit}").returncode != 0:
    sys.exit(f"FAIL  release 1.2 RTL: commit {arguments.commit} is not in this clone "
             "(a shallow clone needs git fetch --unshallow)")

# The release's RTL is the commit's rtl/ with its functional ECO patch applied
listing = git("ls-tree", "--name-only", arguments.commit, "rtl/")
names = [line for line in listing.stdout.split() if line.endswith(".sv")]
sources = {name: git("show", f"{arguments.commit}:{name}").stdout for name in names}
patch = git("show", f"{arguments.commit}:eco/overflow_irq_rtl.patch")
if listing.returncode != 0 or not names or patch.returncode != 0:
    sys.exit(f"FAIL  release 1.2 RTL: rtl/ or the ECO patch missing at {arguments.commit}")

arguments.output.mkdir(parents=True, exist_ok=True)
for name, text in sources.items():
    (arguments.output / pathlib.Path(name).name).write_text(text)
applied = subprocess.run(["patch", "-p1", "-d", str(arguments.output.parent), "--quiet"],
                         input=patch.stdout.replace("a/rtl/", f"a/{arguments.output.name}/")
                         .replace("b/rtl/", f"b/{arguments.output.name}/"),
                         capture_output=True, text=True)
if applied.returncode != 0:
    sys.exit(f"FAIL  release 1.2 RTL: the ECO patch did not apply: {applied.stdout}{applied.stderr}")

# Rename every module and its instances
modules = set()
for path in arguments.output.glob("*.sv"):
    modules.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b(?=\s*(#|\(|\w))")
for path in arguments.output.glob("*.sv"):
    text = path.read_text()
    text = re.sub(r"^(\s*module\s+)(\w+)", r"\1release12_\2", text, flags=re.M)
    text = pattern.sub(r"release12_\1", text)
    path.write_text(text)
print(f"release 1.2 RTL: {len(names)} files of {arguments.commit}, {len(modules)} modules renamed")
