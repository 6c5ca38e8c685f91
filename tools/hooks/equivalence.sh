#!/bin/bash
# Equivalence of a netlist with the RTL: equivalence.sh TOP FILE_LIST NETLIST WORK_DIR, guided by the
# synthesis stages in SYNTH_DIR (default build/TOP)
# The netlist must already lack the scan outputs, which the RTL ties to 0.
set -euo pipefail
top=$1
file_list=$2
netlist=$3
work=$4

# The checker refuses paths through links and inputs in its working folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work/stages"
mkdir -p "$work/ref" "$work/net"
cp "$netlist" "$work/net/net.v"
cp -r "${SYNTH_DIR:-build/$top}/synth/stages" "$work/stages"

libs=()
for lib in $LIBS_SS $MACRO_LIBS; do
  libs+=(--lib "$lib")
done
mapfile -t sources < <(tr -s ' \n' '\n' < "$file_list" | sed '/^$/d')
gatesyn ref --top "$top" "${libs[@]}" --remove-port scan_out --ignore-assertions \
  --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "${sources[@]}"

quoted=$(for lib in $LIBS_SS $MACRO_LIBS; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['stages']
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: equivalence.log
JOB

cd "$work"
eqcheck --config job.yaml
