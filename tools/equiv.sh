#!/usr/bin/env bash
# ============================================================================
# equiv.sh  eqcheck of a layout netlist against the RTL
# ============================================================================
set -euo pipefail

netlist=$1
hints=$2
work=$3
threads=${THREADS:-8}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses inputs in its working folder and paths through links, so
# the job runs in the real folder with its inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

libs=()
for vt in L R SL; do
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram_256x64.lib")

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------

# The scan outputs exist only in the netlist's sense, so both designs lose
# them: the reference by option, the netlist copy by turning the port into
# a wire.
lib_options=()
for lib in "${libs[@]}"; do lib_options+=(--lib "$lib"); done
gatesyn ref --top spr "${lib_options[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" $SPR_RTL

python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(');', 1)
head = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', head)
body, count = re.subn(r'output\s*(\[[^\]]*\])?\s*scan_out\s*;',
                      lambda m: 'wire ' + (m.group(1) or '') + ' scan_out;', body, count=1)
if count != 1:
    sys.exit('equiv: no scan_out port in ' + sys.argv[1])
open(sys.argv[2], 'w').write(head + ');' + body)
EOF

cp -r "$hints" "$work/in/hints"

# Where the RTL leaves values open (x, an undriven net, a full or parallel
# case), the netlist may take any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "equiv: the RTL leaves values open, so its x may take any value:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | head -5
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: spr"
    echo "verilog_design2_top: spr"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]::${#libs[@]}-1}"
    printf "'%s']\n" "${libs[-1]}"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [clk, axi_clk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "reset: {rst_n: 0, axi_rst_n: 0}"
    echo "reset_cycles: 4"
    echo "hints: ['in/hints']"
    echo "budget_wall_s: 1800"
    echo "threads: $threads"
    echo "report_json: out/report.json"
    echo "log_file: out/eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > out/verdict.txt 2>&1 || {
    status=$?
    tail -5 out/verdict.txt
    exit $status
}
grep -o 'Verdict: .*' out/verdict.txt | cut -c1-160
