#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of a layout netlist against the RTL
# ============================================================================
set -euo pipefail

level=$1
build=$2
netlist=$3
shift 3
sources=("$@")

libdir="$PLATFORM_DIR/lib/NLDM"
libs=()
for vt in RVT LVT SLVT; do
    libs+=("$libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    for group in AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120; do
        libs+=("$libdir/asap7sc7p5t_${group%_*}_${vt}_SS_nldm_${group#*_}.lib.gz")
    done
done
libs+=("$libdir/fakeram7_128x64.lib" "$libdir/fakeram_256x128.lib")

# eqcheck refuses links and inputs in its own folder: work in the real
# folder, with the inputs one folder below.
work=$(readlink -f "$build")/equiv
rm -rf "$work"
mkdir -p "$work/in"

# Reference without the scan outputs, which the RTL ties low
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$level" "${lib_args[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/ref_findings.txt" "${sources[@]}" \
    > "$work/ref.log" 2>&1

# Netlist copy without the scan outputs and the tap cells
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*scan_out,", "", text, count=1)
text = re.sub(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", text)
text = re.sub(r"\n\s*assign scan_out\[\d+\] = [^;]*;", "", text)
text = re.sub(r"\n\s*TAPCELL_ASAP7_75t_\w+ [^;]*;", "", text)
open(sys.argv[2], "w").write(text)
PYTHON

cp -r "$build/synth/stages" "$work/in/stages"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]}" | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk_dsp']"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: ${NUM_THREADS:-4}"
    echo "budget_wall_s: 1200"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

cd "$work"
if eqcheck --config job.yaml > eqcheck.log 2>&1; then
    echo "equivalence: $netlist equals the RTL of $level"
else
    status=$?
    tail -20 eqcheck.log
    echo "equivalence: $netlist against the RTL of $level ended with $status (only 0 passes)"
    exit 1
fi
