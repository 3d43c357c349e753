#!/usr/bin/env bash
# Galago-IVTC proofs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-${TMPDIR:-/tmp}/galago-formal}
seconds=${PROVE_SECONDS:-1200}
mkdir -p "$out"
ln -sfn "$root/rtl" "$out/rtl"
ln -sfn "$root/formal" "$out/formal"
cp "$root/formal/line_zero.sby" "$out/"

# Derive mutant 109 from the frozen RTL
sed -e 's/^module mcd_search\b/module mcd_search_mutant/' \
    -e 's/step_valid \&\& in_line \&\& !line_zero \&\& /step_valid \&\& in_line \&\& /' \
    "$root/rtl/mcd_search.sv" > "$out/mcd_search_mutant.sv"
changed=$(diff "$root/rtl/mcd_search.sv" "$out/mcd_search_mutant.sv" | grep -c '^>')
if [ "$changed" -ne 2 ]; then
  echo "formal: mutant 109 not derived, $changed lines changed instead of 2"
  exit 1
fi
echo "formal: mutant 109 derived into $out/mcd_search_mutant.sv"

# Prove the miter, showing the engine's progress
echo "formal: line_zero prove with abc pdr, at most $seconds s"
rm -rf "$out/line_zero"
(cd "$out" && timeout "$seconds" sby -f line_zero.sby 2>&1) |
  python3 -u -c '
import re, sys
shown = None
for line in sys.stdin:
    frame = re.search(r"engine_0: (\d+) : ", line)
    if re.search(r"summary:|DONE|ERROR", line):
        print("formal:   " + line.rstrip())
    elif frame and int(frame[1]) % 20 == 0 and frame[1] != shown:
        shown = frame[1]
        print("formal:   pdr frame %s at %s" % (shown, line.split()[1]))
'
result=$(head -1 "$out/line_zero/status" 2>/dev/null)
echo "formal: line_zero: ${result:-UNDECIDED, no result within $seconds s}"
case "$result" in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac
