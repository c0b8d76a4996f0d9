#!/bin/bash
# Equivalence of a layout netlist against the RTL
#
# usage: tools/equiv.sh TOP FILE_LIST NETLIST STAGES_DIR WORK_DIR [BLACKBOX...]
set -euo pipefail

top=$1
file_list=$2
netlist=$3
stages=$4
work=$5
shift 5
blackboxes=("$@")

# Run in the real folder with the inputs one folder below, since the checker refuses links
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
lib_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/lib/NLDM

# Collect the slow libraries, SRAM views last
libs=()
for flavour in LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
    for group in INVBUF_${flavour}_SS_nldm_220122 SIMPLE_${flavour}_SS_nldm_211120 AO_${flavour}_SS_nldm_211120 OA_${flavour}_SS_nldm_211120; do
        libs+=("$lib_dir/asap7sc7p5t_$group.lib.gz")
    done
done
libs+=("$lib_dir/fakeram7_64x256.lib" "$lib_dir/fakeregfile_32x46.lib")
for extra in ${EQUIV_EXTRA_LIBS:-}; do libs+=("$(realpath "$extra")"); done

# Write the reference without the scan outputs
echo "equivalence: reference of $top"
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
box_args=()
for box in "${blackboxes[@]}"; do box_args+=(--blackbox "$box"); done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/findings.txt" $(grep -v '^#' "$file_list") > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist with the scan outputs made internal
echo "equivalence: netlist $netlist"
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r'\n\s*scan_out,', '\n', text, count=1)
text, declarations = re.subn(r'output \[(\d+):0\] scan_out;', r'wire [\1:0] scan_out;', text, count=1)
if ports != 1 or declarations != 1:
    sys.exit("equivalence: scan_out port not found in the netlist")
open(sys.argv[2], 'w').write(text)
PYTHON
cp -r "$stages" "$work/in/stages"

# Write the job
# An unknown bit of the reference, such as an unreset register, may take any value that serves.
# Read as free inputs, such bits left the proof open once the line unit's output register went
# in, with the first difference at the line memory's address resting on one of them.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]}" | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: ${EQUIV_WALL_S:-1200}"
    echo "threads: ${THREADS:-8}"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > "$work/job.yaml"

# Prove; only exit 0 is a pass
echo "equivalence: proving $top"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 'Verdict' run.log || true
if [ $status -ne 0 ]; then
    echo "equivalence: FAIL (exit $status), see $work/run.log"
    exit 1
fi
echo "equivalence: pass"
