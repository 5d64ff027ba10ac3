#!/usr/bin/env bash
# ============================================================================
# eq_top.sh
# eqcheck of a routed top netlist against its RTL
# ============================================================================

set -euo pipefail

if [[ $# -ne 4 ]]; then
    echo "usage: eq_top.sh NETLIST STAGES_DIR FILE_LIST OUT_DIR" >&2
    exit 2
fi
netlist=$1
stages=$2
file_list=$3
out=$4

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real build folder with every input one folder below.
mkdir -p "$out"
work=$(readlink -f "$out")
rm -rf "$work/in" "$work/eq.json" "$work/eq.log" "$work/eqcheck.out"
mkdir -p "$work/in"

mapfile -t libs < <(python3 - build/tech/tech.json <<'PYTHON'
import json, os, sys
tech = json.load(open(sys.argv[1]))
for flavor in ("R", "L", "SL"):
    for lib in tech[f"libs,SS,{flavor}"]:
        print(os.path.realpath(lib))
for lib in tech["macro_libs"]:
    print(os.path.realpath(lib))
PYTHON
)
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------

# The lanes are boxes on both sides, so their inputs are compared. Scan
# outputs are tied low in the RTL and driven by the chains in the netlist,
# so both sides lose them and scan_en is held at 0.
mapfile -t sources < "$file_list"
gatesyn ref --top kotare_cmp --blackbox cmp_lane "${lib_words[@]}" --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" "${sources[@]}" \
    > "$work/ref.log" 2>&1 || { echo "eq_top: reference failed, see $work/ref.log" >&2; exit 5; }

python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("module kotare_cmp")
head, body = text[start:].split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
if count != 1:
    sys.exit("eq_top: no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(text[:start] + head + ");" + body)
PYTHON

cp -r "$stages" "$work/in/stages"

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
    golden_x=dont_care
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Two clocks, so the guard against pulses is off and crossings are not
# judged here. Sign-off's crossings check covers them.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'kotare_cmp'"
    echo "verilog_design2_top: 'kotare_cmp'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'hclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "reset: {rst_n: 0, hresetn: 0}"
    echo "reset_cycles: ${EQ_RESET_CYCLES:?}"
    echo "hints: ['in/stages']"
    echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"
    echo "budget_wall_s: ${EQ_BUDGET_S:?}"
    echo "threads: ${EQ_THREADS:?}"
    echo "report_json: eq.json"
    echo "log_file: eq.log"
} > "$work/job.yaml"

# The script ends as eqcheck does. Only 0 is a proof, 1 is a difference
# found, and a real difference can also end as 2 (no answer).
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict|Found difference' eqcheck.out | cut -c 1-400 || true
if [[ $status -ne 0 ]]; then
    echo "eq_top: eqcheck ended with $status, see $work/eqcheck.out" >&2
fi
exit $status
