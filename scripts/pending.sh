# verdict of a project's own check, with the open items of signoff/pending:
# verdict CHECK ITEM PASSED TEXT prints the line and returns 1 on a failure
verdict() {
  local check=$1 item=$2 passed=$3 text=$4
  local pending
  pending=${PENDING_FILE:-$(dirname "${BASH_SOURCE[0]}")/../signoff/pending}
  local reason=""
  if [ -f "$pending" ]; then
    reason=$(awk -v key="$check/$item" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$pending")
  fi
  if [ "$passed" = 1 ] && [ -n "$reason" ]; then
    echo "FAIL $item: $text; it passes, so its row in signoff/pending must go"
    echo "$check: 0 passed, 1 failed"
    return 1
  elif [ "$passed" = 1 ]; then
    echo "PASS $item: $text"
    echo "$check: 1 passed, 0 failed"
  elif [ -n "$reason" ]; then
    echo "OPEN $item: $text (listed: $reason)"
    echo "$check: 0 passed, 0 failed, 1 open"
  else
    echo "FAIL $item: $text"
    echo "$check: 0 passed, 1 failed"
    return 1
  fi
}
