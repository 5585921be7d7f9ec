#!/usr/bin/env bash
# Holds a placed database to the floorplan checks, then shows that each
# broken case in tests/cases/floorplan_*.tcl is caught by its own check.
# Until the chains are stitched, CHECK_UNSTITCHED defaults to 1.
cd "$(dirname "$0")/../.."
database=${1:-build/flow/place.odb}
passed=0
failed=0

check() {
    CHECK_DB=$database CHECK_UNSTITCHED=${CHECK_UNSTITCHED:-1} CHECK_CASE=$1 \
        openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1
}

if [ ! -f "$database" ]; then
    echo "no database $database"
    echo "0 passed, 1 failed"
    exit 1
fi

if output=$(check ""); then
    passed=$((passed + 1))
else
    echo "$output" | grep -E '^(FAIL|note)'
    echo "miss: $database fails the floorplan checks"
    failed=$((failed + 1))
fi

for case in rotated_macro:orientation pad_side:pad_side no_halo:halo rows_under_macro:rows; do
    name=${case%%:*}
    rule=${case##*:}
    output=$(check tests/cases/floorplan_$name.tcl)
    if [ $? -ne 0 ] && echo "$output" | grep -q "^FAIL $rule "; then
        passed=$((passed + 1))
    else
        echo "miss: floorplan_$name.tcl is not caught by $rule"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
