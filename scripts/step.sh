# ----------------------------------------------------------------------------
# step.sh : one named step with its time, counted as passed or failed
# ----------------------------------------------------------------------------
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "=== FAIL $name ($((SECONDS - start)) s)"
    fi
}
