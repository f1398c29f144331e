passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" >"$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name: FAIL ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -n 40 "$LOGS/$name.log"
    fi
}

finish() {
    echo "failed steps:${failures:- none}"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
