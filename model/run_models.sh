#!/bin/sh
# Check the Murphi models with rumur at the sizes listed below
set -u

out=${1:-build/models}
limit=${MODEL_TIME_LIMIT:-300}
here=$(cd "$(dirname "$0")" && pwd)
status=0

if ! command -v rumur >/dev/null 2>&1; then
    echo "rumur not found (Debian package rumur)" >&2
    exit 1
fi
mkdir -p "$out"

# run NAME MODEL DEADLOCK [CONSTANT=VALUE ...]
run() {
    name=$1
    file=$2
    model=$here/murphi/$file
    deadlock=$3
    shift 3

    # sizes other than the file's own are set by rewriting its constants
    cp "$model" "$out/$name.m"
    for setting in "$@"; do
        constant=${setting%%=*}
        value=${setting#*=}
        if ! grep -q "^  $constant : " "$out/$name.m"; then
            echo "$name: no constant $constant in $file" >&2
            status=1
            return
        fi
        sed -i "s/^  $constant : .*;/  $constant : $value;/" "$out/$name.m"
    done

    if ! rumur --threads 4 --deadlock-detection "$deadlock" --pack-state off --set-capacity 536870912 \
            --output "$out/$name.c" "$out/$name.m" >"$out/$name.rumur.log" 2>&1 \
        || ! cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
            >"$out/$name.cc.log" 2>&1; then
        echo "$name: FAIL (build, see $out/$name.rumur.log and $out/$name.cc.log)"
        status=1
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    summary=$(grep -oE "[0-9]+ states, [0-9]+ rules fired" "$out/$name.log" | tail -1)
    if [ "$code" -eq 124 ]; then
        echo "$name: FAIL (time-out after $limit s)"
        status=1
    elif [ "$code" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
        reason=$(grep -A2 "error trace for the error" "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
        echo "$name: FAIL (${reason:-exit code $code}, trace in $out/$name.log)"
        status=1
    else
        echo "$name: pass, $summary, ${seconds} s"
    fi
}

# message model
run messages sf_messages.m stuck

# pipeline model: four request kinds with two response slots, all six kinds
# with four slots for deeper forwarding, and unbounded traffic of one line
# with four slots to fill the replay queue and the write queue
run pipeline sf_pipeline.m off
run pipeline_forwarding sf_pipeline.m off SLOTS=4 BUDGET=4 LAST_INPUT=6
run pipeline_capacity sf_pipeline.m off BUDGET=0 LAST_INPUT=1 SLOTS=4

exit $status
