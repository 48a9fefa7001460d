#!/usr/bin/env bash
# ===========================================================================
# equiv.sh : eqcheck of a scan-stitched netlist against the RTL
# ===========================================================================
# tools/equiv.sh NETLIST WORK_DIR RTL...
set -euo pipefail

netlist=$1
work=$2
shift 2
rtl=("$@")

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for flavour in LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        libs+=("$(ls $kit/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib* | head -1)")
    done
done
macros=("$kit/fakeram_256x64.lib" "$kit/fakeram7_256x32.lib")
if [ -n "${EQUIV_MACROS:-}" ]; then
    macros+=($EQUIV_MACROS)
fi
defines=()
for definition in ${EQUIV_DEFINES:-}; do
    defines+=(-D "$definition")
done

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with the inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

# ---------------------------------------------------------------------------
# Reference without the scan outputs
# ---------------------------------------------------------------------------
lib_args=()
for lib in "${libs[@]}" "${macros[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top ccc "${lib_args[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" ${defines[@]+"${defines[@]}"} "${rtl[@]}" > "$work/ref.log" 2>&1

# ---------------------------------------------------------------------------
# Netlist copy with scan_out made an inner wire
# ---------------------------------------------------------------------------
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*scan_out,", "\n", text, count=1)
text = re.sub(r",(\s*)scan_out(\s*)\)", r"\1\2)", text, count=1)
text = re.sub(r"output\s+\[11:0\]\s+scan_out;", "wire [11:0] scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
EOF

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }

# The synthesis stages of the netlist guide the search for register
# relations; without them the search found none on the release 1.7 RTL.
hints_line=""
if [ -n "${EQUIV_HINTS:-}" ]; then
    if [ ! -d "$EQUIV_HINTS" ]; then
        echo "equivalence: FAIL (no synthesis stages in $EQUIV_HINTS)"
        exit 1
    fi
    cp -r "$EQUIV_HINTS" "$work/in/stages"
    hints_line="hints: ['in/stages']"
fi

# An x in the reference (a read past the end of an array, say) may stand
# for any value, as synthesis took it.
golden_x=free
if grep -Eq "^(x|undriven|full_case|parallel_case) " "$work/in/ref.findings"; then
    golden_x=dont_care
fi
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: ccc
verilog_design2_top: ccc
liberty_files: [$(quoted "${libs[@]}" "${macros[@]}")]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, pclk]
constants: {scan_en: 0}
control_rule: off
report_json: report.json
log_file: equiv.log
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-1800}
$hints_line
EOF

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
if [ "$status" -ne 0 ]; then
    echo "equivalence: FAIL (eqcheck exit $status, 0 is the only pass)"
    exit 1
fi
echo "equivalence: PASS"
