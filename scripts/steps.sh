# Shared by the landing and sign-off scripts: run one named step, log it
# under $out, count it and print its verdict.
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -25 "$out/$name.log" | sed 's/^/    /'
  fi
}
