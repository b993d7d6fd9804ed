#!/usr/bin/env bash
# usage: flow/eco_rounds.sh OPENROAD_COMMAND
set -euo pipefail

openroad=$1
build=${FLOW:-build/flow}
logs=$build/logs
mkdir -p "$logs"

extract() {
    EXTRACT_STAGE=$1 $openroad flow/extract.tcl > "$logs/$1_extract.log" 2>&1 \
        || { tail -20 "$logs/$1_extract.log"; exit 1; }
}

round() {
    ECO_SOURCE=$1 ECO_TARGET=$2 ECO_MODE=$3 $openroad flow/eco.tcl > "$logs/$2.log" 2>&1 \
        || { tail -20 "$logs/$2.log"; exit 1; }
    grep -E "^eco: " "$logs/$2.log" || true
}

check() {
    CHECK_STAGE=$1 CHECK_MODE=$2 $openroad flow/eco_check.tcl > "$logs/$1_check_$2.log" 2>&1
    local status=$?
    grep -E "^eco_check: " "$logs/$1_check_$2.log" || true
    return $status
}

# clock balance on the extracted tree
extract 08_detail_route
round 08_detail_route 08_eco_c clock
extract 08_eco_c
round 08_eco_c 08_eco_s skew
extract 08_eco_s
round 08_eco_s 08_eco_0 skew

# functional rounds until the extracted timing meets setup and hold
last=08_eco_0
extract $last
for count in 1 2 3 4; do
    round $last 08_eco_$count func
    last=08_eco_$count
    extract $last
    if [ $count -ge 2 ] && check $last func; then
        break
    fi
done

# hold in shift mode, then both modes on the result's own extraction
round $last 08_eco shift
extract 08_eco
for mode in func shift; do
    if ! check 08_eco $mode; then
        rm -f "$build/08_eco.odb"
        exit 1
    fi
done
