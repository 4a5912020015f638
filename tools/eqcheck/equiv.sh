#!/usr/bin/env bash
# usage: equiv.sh TOP WORK NETLIST STAGES "LIBS" "PARAMS" RTL...
set -euo pipefail

top=$1
work=$2
netlist=$(realpath "$3")
stages=$(realpath "$4")
libs=$5
params=$6
shift 6
rtl=$(realpath "$@")

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
cd "$(realpath "$work")"
rm -rf in job.yaml report.json eqcheck.log
mkdir in

lib_options=()
for lib in $libs; do
  lib_options+=(--lib "$lib")
done
param_options=()
for param in $params; do
  param_options+=(-G "$param")
done

# reference without the scan outputs, which the netlist lacks too
gatesyn ref --top "$top" "${lib_options[@]}" "${param_options[@]}" \
  --remove-port scan_out --findings in/findings.txt -o in/ref.v $rtl
cp "$netlist" in/net.v
cp -r "$stages" in/stages

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: ${TOOL_THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL_S:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

eqcheck --config job.yaml
