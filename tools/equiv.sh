#!/bin/bash
# Proves a netlist equal to the RTL: equiv.sh WORK_DIR NETLIST [HINTS_DIR]
set -euo pipefail

# The checker refuses paths through links and inputs in its own folder.
work=$(realpath -m "$1")
netlist=$2
hints=${3:-}
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $EQ_LIBS; do
    libs+=(--lib "$lib")
done
params=()
for param in $EQ_PARAMS; do
    params+=(-G "$param")
done
removed=()
for port in $EQ_REMOVE_PORTS; do
    removed+=(--remove-port "$port")
done

# Reference from the RTL, with array bits named as synthesis names them (read_rtl -arrays bits)
gatesyn ref --top "$EQ_TOP" --names slang "${libs[@]}" "${params[@]}" "${removed[@]}" --threads "$THREADS" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQ_RTL > "$work/ref.log" 2>&1

# Netlist without the ports that the reference lacks; they become plain wires.
python3 - "$netlist" "$work/in/net.v" "$EQ_TOP" $EQ_REMOVE_PORTS <<'EOF'
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()
head_end = text.index(');', text.index('module ' + top))
head, body = text[:head_end], text[head_end:]
for port in ports:
    head = re.sub(r'\s*\b%s\b\s*,' % port, '', head)
    head = re.sub(r',\s*\b%s\b(?=\s*$)' % port, '', head)
    body = re.sub(r'\boutput\s+(\[[^\]]*\]\s*)?%s\s*;' % port,
                  lambda match: 'wire ' + (match.group(1) or '') + port + ';', body)
open(target, 'w').write(head + body)
EOF

if [ -n "$hints" ] && [ -d "$hints" ]; then
    cp -r "$hints" "$work/in/hints"
fi

# An x that the RTL leaves open may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

quoted() {
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}

constants=$(echo "$EQ_CONSTANTS" | sed -e 's/=/: /g' -e 's/ \+\([a-z_]*:\)/, \1/g')

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$EQ_TOP'"
    echo "verilog_design2_top: '$EQ_TOP'"
    echo "liberty_files: $(quoted $EQ_LIBS)"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $(quoted $EQ_CLOCKS)"
    echo "control_rule: off"
    echo "constants: {$constants}"
    if [ -d "$work/in/hints" ]; then
        echo "hints: ['in/hints']"
    fi
    echo "threads: $THREADS"
    echo "budget_wall_s: ${EQ_BUDGET_S:-1800}"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict' run.log | tail -1
exit "${status:-0}"
