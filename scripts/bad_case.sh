#!/usr/bin/env bash
set -uo pipefail

case ${1:-} in
  -h|--help|"")
    cat <<EOF
scripts/bad_case.sh NAME LOG REASON COMMAND [ARG...]

Runs one bad case: a check on an input that it must refuse. COMMAND's output goes to LOG only.
The bad case holds when COMMAND exits with a code other than 0 and LOG has a line that matches
REASON, an extended regular expression for the refusal that the case was made for; a check that
stops for another reason, such as a missing file or a crash, has not refused the case. The
script then prints one line, "bad case NAME: refused as required", with the first matching line
as the check worded it, less its verdict word, so that the refusal does not read as a failure
of the run. Otherwise it prints the end of LOG and a FAIL line, and exits 1.
EOF
    [ -n "${1:-}" ]; exit ;;
esac

if [ $# -lt 4 ]; then
  echo "FAIL bad case: NAME, LOG, REASON and a command are needed, see --help"
  exit 2
fi
name=$1 log=$2 reason=$3
shift 3
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
  tail -20 "$log"
  echo "FAIL bad case $name: the check passed it, see $log"
  exit 1
fi
if ! line=$(grep -E -m1 -- "$reason" "$log"); then
  tail -20 "$log"
  echo "FAIL bad case $name: the check stopped with $status, but not for /$reason/, see $log"
  exit 1
fi
line=$(printf '%s\n' "$line" | sed -E 's/^[[:space:]]+//; s/^FAIL:? +//; s/ +FAIL$/, fails/; s/\bFAIL\b/fails/g; s/ +/ /g')
echo "bad case $name: refused as required: $line ($log)"
