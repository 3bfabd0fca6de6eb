#!/usr/bin/env bash
# =============================================================================
# prove.sh
# Sequential equivalence of the MBIST wait counter mutant
# =============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

patch_file=$here/wait_bit_1_inverted.patch
if [ "${1:-}" = "--bad" ]; then
    patch_file=$here/wait_bit_0_inverted.patch
elif [ $# -gt 0 ]; then
    echo "usage: $0 [--bad]" >&2
    exit 2
fi

# -----------------------------------------------------------------------------
# Mutated copy
# -----------------------------------------------------------------------------

work=$(mktemp -d "${TMPDIR:-/tmp}/mutant_equivalence.XXXXXX")
trap 'rm -rf "$work"' EXIT

cp "$root/rtl/salvia_pcl_mbist.sv" "$work/gold.sv"
if ! patch --silent --fuzz=0 --no-backup-if-mismatch --reject-file="$work/rejects" \
        --output="$work/gate.sv" "$work/gold.sv" "$patch_file"; then
    echo "FAIL  $(basename "$patch_file") does not apply to rtl/salvia_pcl_mbist.sv"
    exit 2
fi
if cmp -s "$work/gold.sv" "$work/gate.sv"; then
    echo "FAIL  $(basename "$patch_file") leaves rtl/salvia_pcl_mbist.sv unchanged"
    exit 2
fi

# -----------------------------------------------------------------------------
# Miter
# -----------------------------------------------------------------------------

cat > "$work/miter.ys" <<EOF
read_slang -j 1 --top salvia_pcl_mbist $work/gold.sv
rename salvia_pcl_mbist gold
read_slang -j 1 --top salvia_pcl_mbist $work/gate.sv
rename salvia_pcl_mbist gate
proc
opt_clean
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
EOF

# -----------------------------------------------------------------------------
# Temporal induction
# -----------------------------------------------------------------------------

# The property adds the four registers that are not outputs, state, element,
# address and phase. With the outputs alone, induction does not close within
# 40 steps, because two copies in the run state with different unused element
# codes stay silent until the address counter wraps.
property="-prove trigger 0"
for register in state_q element_q address_q phase_q; do
    property="$property -prove gold.$register gate.$register"
done

# From reset, each copy starts in any state and core_reset is held for two
# cycles, which are not compared. The element and address counters clear only
# on the edge after the state register, so one cycle would leave the two
# copies apart even without a mutation. From zero is the start that the
# sign-off proofs use. The induction steps are free of both, since -set-at and
# -set-init bind only the base case.
starts=(
    "from_reset|-seq 2 -set-at 1 in_core_reset 1 -set-at 2 in_core_reset 1"
    "from_zero|-set-init-zero"
)

max_steps=40
status=0
for start in "${starts[@]}"; do
    name=${start%%|*}
    options=${start#*|}
    log=$work/$name.log

    begin=$(date +%s)
    timeout 900 yosys -q -l "$log" -p "script $work/miter.ys; sat -verify -tempinduct -show-outputs $property $options -maxsteps $max_steps -timeout 300 miter" \
        > "$work/$name.out" 2>&1
    took=$(( $(date +%s) - begin ))

    grep -E '^\[base case [0-9]+\] Solving|^\[induction step [0-9]+\] Solving' "$log" | tail -2 | sed 's/^/      /'
    grep -E 'model found for base case|Induction step proven|Reached maximum number|TIMEOUT' "$log" | sed 's/^/      /'

    if grep -q 'Induction step proven: SUCCESS!' "$log"; then
        length=$(grep -E '^\*\* Trying induction with length' "$log" | tail -1 | grep -oE '[0-9]+')
        echo "PASS  $name: outputs equal in every cycle, induction closed at length $length ($took s)"
    elif grep -q 'model found for base case: FAIL!' "$log"; then
        sed -n '/model found for base case: FAIL!/,$p' "$log" > "$work/$name.model"
        step=$(awk '$1 ~ /^[0-9]+$/ && $1 + 0 > last { last = $1 + 0 } END { print last }' "$work/$name.model")
        echo "FAIL  $name: the copies differ in cycle $step of the run ($took s)"
        awk -v step="$step" '
            $1 == step && $2 ~ /^\\gold_/ { port = substr($2, 7); gold[port] = $3 }
            $1 == step && $2 ~ /^\\gate_/ { port = substr($2, 7); gate[port] = $3 }
            END { for (port in gold) if (gold[port] != gate[port])
                      printf "      %-16s original %s, mutant %s\n", port, gold[port], gate[port] }
        ' "$work/$name.model"
        status=1
    elif grep -q 'Reached maximum number of time steps' "$log"; then
        echo "FAIL  $name: undecided, induction did not close within $max_steps steps ($took s)"
        [ $status -eq 0 ] && status=2
    else
        echo "FAIL  $name: undecided, Yosys stopped without a verdict ($took s)"
        tail -3 "$work/$name.out" | sed 's/^/      /'
        [ $status -eq 0 ] && status=2
    fi
done

if [ $status -eq 0 ]; then
    echo "PASS  $(basename "$patch_file" .patch) is equivalent to rtl/salvia_pcl_mbist.sv"
else
    echo "FAIL  $(basename "$patch_file" .patch) is not shown equivalent to rtl/salvia_pcl_mbist.sv"
fi
exit $status
