#!/usr/bin/env bash
# Four-state check of the RTL in Icarus, run from the project's root
set -u

usage() {
  echo "usage: tests/xcheck/run_xcheck.sh [--work DIR] [--replace RTL_FILE=COPY]" >&2
  exit 2
}

work=build/xcheck/run
replace=""
while [ $# -gt 0 ]; do
  case "$1" in
    --work) work="$2"; shift 2 ;;
    --replace) replace="$2"; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "xcheck: $1"
  echo "xcheck: FAIL"
  exit 1
}

for tool in iverilog vvp jq; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f design.json ] || fail "no design.json here; run from the project's root"

# RTL of design.json, with one file swapped for a test case on request
mapfile -t files < <(jq -r '.files[]' design.json)
[ "${#files[@]}" -gt 0 ] || fail "design.json lists no RTL file"
if [ -n "$replace" ]; then
  original="${replace%%=*}"
  copy="${replace#*=}"
  [ -f "$copy" ] || fail "no file $copy"
  found=0
  for i in "${!files[@]}"; do
    if [ "${files[$i]}" = "$original" ]; then
      files[$i]="$copy"
      found=1
    fi
  done
  [ "$found" -eq 1 ] || fail "$original is not in design.json"
  echo "xcheck: $original replaced by $copy"
fi
for file in "${files[@]}" tb/fakeregfile_32x46.sv tests/xcheck/xcheck_tb.sv; do
  [ -f "$file" ] || fail "no file $file"
done

# Icarus parses the RTL's concurrent assertions but does not evaluate them
assertions=$(grep -h -c "assert property" "${files[@]}" | awk '{ total += $1 } END { print total }')
echo "xcheck: Icarus does not evaluate the RTL's $assertions concurrent assertions (-gsupported-assertions)"

mkdir -p "$work"
start=$(date +%s)
if ! iverilog -g2012 -gsupported-assertions -o "$work/xcheck.vvp" -s xcheck_tb \
    tests/xcheck/xcheck_tb.sv tb/fakeregfile_32x46.sv "${files[@]}" > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  fail "Icarus could not build the bench"
fi
# Icarus warns that always_comb blocks with constant part-selects are sensitive to the whole
# vector, which changes no result. Any other message is shown.
grep -v "constant selects in always_\* processes are not fully supported" "$work/compile.log" || true

vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -v '^xcheck: PASS$\|^xcheck: FAIL$\|\$finish called' "$work/run.log"
echo "xcheck: build and run took $seconds s"
[ $status -eq 0 ] || fail "vvp exited with status $status"
verdict=$(grep '^xcheck: ' "$work/run.log" | tail -n 1)
[ "$verdict" = "xcheck: PASS" ] || fail "the bench did not pass"
echo "xcheck: PASS"
exit 0
