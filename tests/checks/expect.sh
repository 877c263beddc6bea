# expect_failure NAME REASON COMMAND...
# Runs COMMAND with its output in $out/NAME.log. The case holds when the command fails and a line of the log
# matches the extended regular expression REASON; otherwise it prints WRONG and sets wrong=1.
expect_failure() {
  local name=$1
  local reason=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  grep -E "^(FIGURE|FAIL|PASS)|: " "$out/$name.log" | tail -4 | sed "s/^/  $name: /"
  if [ "$status" -eq 0 ]; then
    echo "WRONG $name: the check passed a bad input"
    wrong=1
  elif ! grep -qE "$reason" "$out/$name.log"; then
    echo "WRONG $name: exit $status, but no line matches '$reason'"
    wrong=1
  else
    echo "ok $name: failed with exit $status"
  fi
}
