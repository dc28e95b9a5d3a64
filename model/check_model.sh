#!/usr/bin/env bash
# Usage: check_model.sh MODEL.m LIMIT [EXPECTED_ERROR]
# RUMUR, MODEL_THREADS, MODEL_CC and MODEL_CFLAGS come from the environment.
set -u -o pipefail

model=$1
limit=$2
expected=${3:-}
name=$(basename "$model" .m)
dir=$(dirname "$model")
checker=$dir/$name.bin
log=$dir/$name.log

# BUILD
# The checker is generated again only when the model text or the tool settings change.
settings="$RUMUR --threads $MODEL_THREADS --pack-state off; $MODEL_CC $MODEL_CFLAGS"
sum=$({ cat "$model"; echo "$settings"; } | sha256sum | cut -d ' ' -f 1)
if [ ! -x "$checker" ] || [ "$(cat "$checker.sum" 2>/dev/null)" != "$sum" ]; then
    rm -f "$checker" "$checker.sum"
    if ! $RUMUR --threads "$MODEL_THREADS" --pack-state off --output "$dir/$name.c" "$model"; then
        echo "model $name: FAIL, no checker generated"
        exit 1
    fi
    if ! $MODEL_CC $MODEL_CFLAGS -o "$checker" "$dir/$name.c" -lpthread; then
        echo "model $name: FAIL, checker not compiled"
        exit 1
    fi
    echo "$sum" > "$checker.sum"
fi

# RUN
echo "model $name: running, limit $limit s"
start=$(date +%s)
timeout "$limit" "$checker" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^[[:space:]]*[0-9]+ states' "$log" | tail -n 1
grep -E '^[[:space:]]*cover ' "$log"

if [ $status -eq 124 ]; then
    echo "model $name: FAIL, not finished in $limit s"
    exit 1
fi

# VERDICT
if [ -z "$expected" ]; then
    if [ $status -ne 0 ] || ! grep -q 'No error found' "$log"; then
        grep -A 2 'error trace for' "$log"
        echo "model $name: FAIL (exit $status, $seconds s), see $log"
        exit 1
    fi
    echo "model $name: PASS in $seconds s"
    exit 0
fi

found=$(grep -A 2 'error trace for the error' "$log" | sed -n '3s/^[[:space:]]*//p')
if grep -q 'No error found' "$log" || [ -z "$found" ]; then
    echo "model $name: FAIL, no error found (exit $status, $seconds s), expected: $expected"
    exit 1
fi
if [[ "$found" != *"$expected"* ]]; then
    echo "model $name: FAIL, another error: $found"
    exit 1
fi
if ! grep -q 'End of the error trace' "$log"; then
    echo "model $name: FAIL, the error trace is cut short, see $log"
    exit 1
fi
grep -E '^(Startstate|Rule) ' "$log" | sed 's/^/  /'
echo "model $name: PASS, the expected error was found in $seconds s: $found"
