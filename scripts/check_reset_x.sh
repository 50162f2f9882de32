#!/usr/bin/env bash

set -u

sim=""
out=build/checks/reset_x
x_input=""
mutant=""
expect_fail=0
rtl=""
rxmer=0
while [ $# -gt 0 ]; do
  case "$1" in
    --sim) sim=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --x-input) x_input=$2; shift 2 ;;
    --unreset-pready) mutant=unreset_pready; shift ;;
    --expect-fail) expect_fail=1; shift ;;
    --rtl) rtl=$2; shift 2 ;;
    --read-rxmer) rxmer=1; shift ;;
    *) echo "usage: $0 --sim COMMAND [--out DIR] [--rtl 'FILES'] [--read-rxmer] [--x-input PORT | --unreset-pready] [--expect-fail]"; exit 2 ;;
  esac
done

if [ -z "$sim" ]; then
  echo "RESET X FAIL: no simulator command (--sim)"
  exit 2
fi
if [ "$expect_fail" = 1 ] && [ -z "$x_input$mutant" ]; then
  echo "RESET X FAIL: --expect-fail needs a fault"
  exit 2
fi
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
mkdir -p "$out" || exit 2

# FILE LIST
# Bench and kit models from the test folder, the RTL from the design description unless --rtl gives it
name=${x_input:-${mutant:-clean}}
list=$out/$name.f
cp tests/reset_x/files.f "$list" || exit 2
if [ -n "$rtl" ]; then
  printf '%s\n' $rtl >> "$list"
elif ! python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' >> "$list"; then
  echo "RESET X FAIL: no file list in design.json"
  exit 2
fi
# The unreset mutant is a copy of the APB slave whose pready keeps its value in reset
if [ "$mutant" = unreset_pready ]; then
  mkdir -p "$out/$mutant" || exit 2
  apb=$(grep -m1 -E '(^|/)rtl/top/pgt_apb\.v$' "$list")
  if [ -z "$apb" ]; then
    echo "RESET X FAIL: pgt_apb.v not in the file list"
    exit 2
  fi
  if ! python3 - "$apb" "$out/$mutant/pgt_apb.v" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
line = "      pready <= 1'b0;\n"
if line not in text:
    sys.exit(1)
open(sys.argv[2], "w").write(text.replace(line, "      pready <= pready;\n", 1))
PYTHON
  then
    echo "RESET X FAIL: the reset of pready is not found in $apb"
    exit 2
  fi
  sed -i "s|^$apb\$|$out/$mutant/pgt_apb.v|" "$list"
  grep -q "^$out/$mutant/pgt_apb.v\$" "$list" || { echo "RESET X FAIL: pgt_apb.v not in the file list"; exit 2; }
fi

while read -r line; do
  case "$line" in
    +*|"") continue ;;
  esac
  path=${line#-v }
  path=${path//\$\{PDK_ROOT\}/$PDK_ROOT}
  if [ ! -f "$path" ]; then
    echo "RESET X FAIL: missing $path"
    exit 2
  fi
done < "$list"

# RUN
log=$out/$name.log
args=""
[ -n "$x_input" ] && args="+x_input=$x_input"
[ "$rxmer" = 1 ] && args="$args +rxmer"
command=${sim//\{files\}/$list}
command=${command//\{top\}/reset_x_tb}
command=${command//\{args\}/$args}
echo "$command" > "$out/$name.command"

start=$(date +%s%N)
timeout 120 bash -c "$command" > "$log" 2>&1
status=$?
milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
printf -v seconds '%d.%d' $((milliseconds / 1000)) $((milliseconds % 1000 / 100))

summary=$(grep -m1 '^checked ' "$log")
if [ "$expect_fail" = 1 ]; then
  # a bad input must end in a failed run that shows the fault
  if [ -n "$x_input" ]; then
    fault="$x_input unknown"
    sign="^fault: $x_input left unknown"
  else
    fault="pready not reset"
    sign="apb_pready is unknown"
  fi
  if [ "$status" != 0 ] && [ "$status" != 124 ] && grep -q "$sign" "$log" && grep -q '^RESET X FAIL' "$log"; then
    echo "reset check failed as expected with $fault (exit $status, $seconds s):"
    grep -E 'unknown|no apb_pready|reads|shifts out' "$log" | grep -v '^fault:' | head -5 | sed 's/^/  /'
    exit 0
  fi
  echo "RESET X FAIL: the check did not fail with $fault (exit $status), see $log"
  exit 1
fi

if [ "$status" = 0 ] && grep -q '^RESET X PASS' "$log" && ! grep -q 'RESET X FAIL' "$log"; then
  echo "RESET X PASS: $summary ($seconds s)"
  exit 0
fi
if [ "$status" = 124 ]; then
  echo "RESET X FAIL: simulation timed out, see $log"
else
  echo "RESET X FAIL: exit $status, see $log"
  grep -v 'no time unit' "$log" | tail -15 | sed 's/^/  /'
fi
exit 1
