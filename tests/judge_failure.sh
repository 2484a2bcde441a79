# Judge one failure case of a script that ends with "PREFIX: FAIL reason".
# Sourced by the failure tests. Arguments: the script's prefix, the case's
# name, its exit status, its log, the pattern that its failure line must
# match, and the output file that it must not have written. Sets failed=1
# when the case did not fail as it should.
judge_failure() {
    local prefix=$1 name=$2 status=$3 log=$4 pattern=$5 output=$6
    grep "^$prefix: FAIL" "$log"
    if [ "$status" -ne 1 ] || ! grep -Eq "^$prefix: FAIL $pattern" "$log"; then
        echo "test: FAIL, $prefix did not fail as it should on $name (exit $status, see its log)"
        tail -n 3 "$log"
        failed=1
    elif [ -e "$output" ]; then
        echo "test: FAIL, $prefix wrote its output for $name"
        failed=1
    else
        echo "test: $name failed as it should"
    fi
}
