#!/usr/bin/env bash
# Galago-IVTC proofs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-${TMPDIR:-/tmp}/galago-formal}
seconds=${PROVE_SECONDS:-1800}
only=${PROVE_TASKS:-}
mkdir -p "$out"
ln -sfn "$root/rtl" "$out/rtl"
ln -sfn "$root/formal" "$out/formal"

# Choose the mutant. Mutant 109 must reach no port, so every task must
# pass. The observable mutant drops the segments of line 1 instead of line 0,
# so the search words of the first region row are never written afresh and
# their read-out no longer follows line 1. Its tasks must fail with a
# counterexample, and the top-level bench must see it at the block's ports
# (task bench, formal/observable_bench.py).
mutant=${PROVE_MUTANT:-109}
case "$mutant" in
  109)
    edit='s/step_valid \&\& in_line \&\& !line_zero \&\& /step_valid \&\& in_line \&\& /'
    expect=PASS
    bench_expect=FAIL
    label="mutant 109"
    ;;
  observable)
    edit='s/step_valid \&\& in_line \&\& !line_zero \&\& /step_valid \&\& in_line \&\& !line_one \&\& /'
    expect=FAIL
    bench_expect=PASS
    label="observable mutant"
    only=${PROVE_TASKS:-clean bench}
    ;;
  *)
    echo "formal: PROVE_MUTANT must be 109 or observable, not $mutant"
    exit 1
    ;;
esac

# Derive the mutant from the frozen RTL
sed -e 's/^module mcd_search\b/module mcd_search_mutant/' -e "$edit" \
    "$root/rtl/mcd_search.sv" > "$out/mcd_search_mutant.sv"
changed=$(diff "$root/rtl/mcd_search.sv" "$out/mcd_search_mutant.sv" | grep -c '^>')
if [ "$changed" -ne 2 ]; then
  echo "formal: $label not derived, $changed lines changed instead of 2"
  exit 1
fi
echo "formal: $label derived into $out/mcd_search_mutant.sv, every proof task must end in $expect, the bench step in $bench_expect"

# Run one task in its own folder, showing the engine's progress
prove() {
  local miter=$1 task=$2 folder="$out/$1_$2"
  if [ -n "$only" ] && [[ " $only " != *" $2 "* ]]; then
    return 0
  fi
  rm -rf "$folder"
  mkdir -p "$folder"
  ln -sfn "$root/rtl" "$folder/rtl"
  ln -sfn "$root/formal" "$folder/formal"
  cp "$out/mcd_search_mutant.sv" "$root/formal/$miter.sby" "$folder/"
  echo "formal: $miter $task, at most $seconds s"
  local start=$SECONDS
  (cd "$folder" && timeout "$seconds" sby -f "$miter.sby" "$task" 2>&1) |
    python3 -u -c '
import re, sys
shown = None
for line in sys.stdin:
    frame = re.search(r"engine_0: (\d+) : ", line)
    step = re.search(r"(Skipping|Checking cover reachability in) step (\d+)", line)
    if re.search(r"summary: (engine|successful|failed|  failed|  reached|  unreached)|DONE|ERROR", line):
        print("formal:   " + line.rstrip())
    elif step and int(step[2]) % 200 == 0:
        print("formal:   solver step %s at %s" % (step[2], line.split()[1]))
    elif frame and int(frame[1]) % 20 == 0 and frame[1] != shown:
        shown = frame[1]
        print("formal:   pdr frame %s at %s" % (shown, line.split()[1]))
'
  local result
  result=$(awk 'NR == 1 { print $1 }' "$folder/${miter}_$task/status" 2>/dev/null)
  result=${result:-UNDECIDED, no result within $seconds s}

  # Accept a failure only with its counterexample
  if [ "$result" = FAIL ] && ! ls "$folder/${miter}_$task"/engine_*/trace*.vcd > /dev/null 2>&1; then
    result="FAIL without a counterexample"
  fi
  echo "formal: $miter $task: $result after $((SECONDS - start)) s"
  if [ "$result" = "$expect" ]; then
    results+=("$miter $task: $result, as expected")
  else
    results+=("$miter $task: $result, $expect expected")
    failed=1
  fi
}

# Search units first, whose results the statistics miter takes as given
results=()
failed=0
for task in lemma clean tags data rule0 rule1 rule2 rule3 rule4 rule5 rule6 rule7 rule8 rule9 rule10 rule11 rule12 rule13 cover; do
  prove line_zero_search "$task"
done

# Run the field cover only when named, since no run has reached it yet
if [[ " $only " == *" cover_field "* ]]; then
  prove line_zero_search cover_field
fi

# Replay a simulated field on the field cover's model instead
if [ -z "$only" ] || [[ " $only " == *" witness "* ]]; then
  echo "formal: line_zero_search witness"
  start=$SECONDS
  if python3 -u "$root/formal/field_witness.py" "$root" "$out/mcd_search_mutant.sv" "$out/line_zero_search_witness" |
      sed 's/^/formal:   /'; then
    result=PASS
  else
    result=FAIL
  fi
  echo "formal: line_zero_search witness: $result after $((SECONDS - start)) s"
  if [ "$result" = "$expect" ]; then
    results+=("line_zero_search witness: $result, as expected")
  else
    results+=("line_zero_search witness: $result, $expect expected")
    failed=1
  fi
fi
# Run the top-level bench on the mutant only when named: it passes when a
# bench run fails on the mutant, which is expected of the observable mutant
# alone
if [[ " $only " == *" bench "* ]]; then
  echo "formal: observable bench"
  start=$SECONDS
  if python3 -u "$root/formal/observable_bench.py" "$root" "$out/mcd_search_mutant.sv" "$out/observable_bench" |
      sed 's/^/formal:   /'; then
    result=PASS
  else
    result=FAIL
  fi
  echo "formal: observable bench: $result after $((SECONDS - start)) s"
  if [ "$result" = "$bench_expect" ]; then
    results+=("observable bench: $result, as expected")
  else
    results+=("observable bench: $result, $bench_expect expected")
    failed=1
  fi
fi
for task in units control search comb cover_search cover_comb; do
  prove line_zero_stats "$task"
done

echo "formal: summary, $label"
for line in "${results[@]}"; do
  echo "formal:   $line"
done
if [ "${#results[@]}" -eq 0 ]; then
  echo "formal: no task matched $only"
  exit 1
fi
exit $failed
