# expect_output NAME STATUS MESSAGE COMMAND...: runs the command and counts a failure in
# $failures unless it exits with STATUS and prints MESSAGE. Its output is kept in $work.
expect_output() {
    name=$1; wanted=$2; message=$3; shift 3
    "$@" > "$work/$name.out" 2>&1
    status=$?
    if [ "$status" -ne "$wanted" ] || ! grep -qF -- "$message" "$work/$name.out"; then
        echo "FAIL $name: exit $status, wanted $wanted with '$message'"
        sed 's/^/    /' "$work/$name.out"
        failures=$((failures + 1))
    else
        echo "pass $name"
    fi
}
