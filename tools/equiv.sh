#!/usr/bin/env bash
# eqcheck of a netlist of tiler against its RTL
# Usage: equiv.sh FOLDER NETLIST STAGES SOURCES...
# eqcheck refuses inputs in its working folder and paths through a symbolic link,
# so it runs in the real path of FOLDER with its inputs in FOLDER/in.
set -euo pipefail

folder=$1
netlist=$2
stages=$3
shift 3
sources=("$@")

mkdir -p "$folder/in"
folder=$(realpath "$folder")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
cell_libs=$(ls "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_SS_nldm_2*.lib*)
macro_libs="$lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_256x32.lib"

# Reference from the RTL, without the scan outputs that only layout drives
lib_words=()
for lib in $cell_libs $macro_libs; do
  lib_words+=(--lib "$lib")
done
gatesyn ref --top tiler "${lib_words[@]}" --remove-port scan_out \
  --findings "$folder/in/ref.found" -o "$folder/in/ref.v" "${sources[@]}" > "$folder/ref.log" 2>&1

# Netlist without the scan outputs, which become plain wires
sed -e 's/^\(\s*\)output \(\[15:0\] \)\?scan_out;/\1wire \2scan_out;/' \
    -e '/^module tiler/,/);/s/\bscan_out\b,\?//' \
    "$netlist" > "$folder/in/net.v"
if grep -q "output.*scan_out" "$folder/in/net.v"; then
  echo "equiv.sh: scan_out is still an output of the netlist" >&2
  exit 1
fi
rm -rf "$folder/in/stages"
cp -r "$(realpath "$stages")" "$folder/in/stages"

# Job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'tiler'"
  echo "verilog_design2_top: 'tiler'"
  echo "liberty_files: [$(printf "'%s', " $cell_libs $macro_libs | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'axil_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 1800"
  echo "threads: ${TOOL_THREADS:-4}"
  echo "report_json: 'report.json'"
} > "$folder/job.yaml"

cd "$folder"
status=0
eqcheck --config job.yaml > check.log 2>&1 || status=$?
tail -5 check.log
exit $status
