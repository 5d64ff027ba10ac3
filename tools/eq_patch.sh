#!/usr/bin/env bash
# ============================================================================
# eq_patch.sh
# eqcheck of a patched lane against the lane RTL
# ============================================================================

set -euo pipefail

if [[ $# -lt 3 || $# -gt 4 ]]; then
    echo "usage: eq_patch.sh PATCH FILE_LIST OUT_DIR [HOLD_CYCLES]" >&2
    exit 2
fi
patch_file=$(readlink -f "$1")
file_list=$2
out=$3
hold=${4:-}

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real build folder with every input one folder below.
mkdir -p "$out"
work=$(readlink -f "$out")
rm -rf "$work/rtl" "$work/in" "$work/eq.json" "$work/eq.log" "$work/eqcheck.out"
mkdir -p "$work/in"

mapfile -t libs < <(python3 - build/tech/tech.json <<'EOF'
import json, os, sys
tech = json.load(open(sys.argv[1]))
for flavor in ("R", "L", "SL"):
    for lib in tech[f"libs,SS,{flavor}"]:
        print(os.path.realpath(lib))
for lib in tech["macro_libs"]:
    print(os.path.realpath(lib))
EOF
)
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

mapfile -t sources < "$file_list"
cp -r rtl "$work/rtl"
patch -s -d "$work" -p1 < "$patch_file" || { echo "eq_patch: $patch_file does not apply" >&2; exit 5; }
patched=()
for source in "${sources[@]}"; do
    patched+=("$work/$source")
done

# With HOLD_CYCLES the lane sits behind a wrapper that stretches every reset
# to that length, because rst_n is otherwise free after the first reset and
# a one-cycle pulse is shorter than any reset the specification allows.
top=cmp_lane
reset_port=rst_n
reset_cycles=${EQ_RESET_CYCLES:?}
top_words=()
if [[ -n $hold ]]; then
    top=cmp_lane_reset_hold
    reset_port=reset_request_n
    if (( hold > reset_cycles )); then
        reset_cycles=$hold
    fi
    top_words=(-G "HOLD_CYCLES=$hold")
    sources+=(tests/cases/cmp_lane_reset_hold.sv)
    patched+=(tests/cases/cmp_lane_reset_hold.sv)
fi

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------

gatesyn ref --top "$top" "${top_words[@]}" "${lib_words[@]}" \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" "${sources[@]}" \
    > "$work/ref.log" 2>&1 || { echo "eq_patch: reference failed, see $work/ref.log" >&2; exit 5; }

gatesyn --top "$top" "${top_words[@]}" "${lib_words[@]}" --same-polarity \
    --threads "${EQ_THREADS:?}" --stages "$work/in/stages" -o "$work/in/net.v" "${patched[@]}" \
    > "$work/synth.log" 2>&1 || { echo "eq_patch: synthesis failed, see $work/synth.log" >&2; exit 5; }

# Unknown values in the RTL leave the netlist free there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
    golden_x=dont_care
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "reset: {$reset_port: 0}"
    echo "reset_cycles: $reset_cycles"
    echo "hints: ['in/stages']"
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
grep -E 'Verdict|Found difference' eqcheck.out | cut -c 1-400
if [[ $status -ne 0 ]]; then
    echo "eq_patch: eqcheck ended with $status, see $work/eqcheck.out" >&2
fi
exit $status
