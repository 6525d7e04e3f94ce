passed=0
failed=0
failures=()
mkdir -p "$LOG_DIR"

step() {
  local name=$1
  shift
  local log=$LOG_DIR/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# A step in the background: its verdict is counted when collect_steps waits for it.
background=()

background_step() {
  local name=$1
  shift
  (
    start=$SECONDS
    if "$@" > "$LOG_DIR/$name.log" 2>&1; then
      echo "pass $((SECONDS - start))" > "$LOG_DIR/$name.status"
    else
      echo "fail $((SECONDS - start))" > "$LOG_DIR/$name.status"
    fi
  ) &
  background+=("$name")
}

collect_steps() {
  wait
  local name verdict seconds
  for name in "${background[@]}"; do
    read -r verdict seconds < "$LOG_DIR/$name.status" || verdict=missing
    if [ "$verdict" = pass ]; then
      passed=$((passed + 1))
      echo "PASS  $name ($seconds s, in the background)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "FAIL  $name (in the background), last lines of $LOG_DIR/$name.log:"
      tail -15 "$LOG_DIR/$name.log" | sed 's/^/      /'
    fi
  done
  background=()
}

# Ends a run with the failed steps and the counts.
finish_steps() {
  echo "failed steps: ${failures[*]:-none}"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
