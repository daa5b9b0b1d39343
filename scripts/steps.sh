# Counted steps for scripts/ci.sh and scripts/signoff.sh; a step that cannot run counts as failed.
# The caller sets steps_out to the folder for the logs.
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "$steps_out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($steps_out/$name.log)"
        tail -20 "$steps_out/$name.log"
    fi
}

steps_summary() {
    echo "failed:${failures:- none}"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
