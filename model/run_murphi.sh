#!/bin/bash
# Check one Murphi model with rumur.
# usage: run_murphi.sh NAME MODEL BUILD_DIR EXPECT DEADLOCK_MODE [CONSTANT=VALUE ...]
# EXPECT is "pass", or the error text that a run with a broken rule must stop on.
set -u

name=$1
model=$2
build=$3
expect=$4
deadlock=$5
shift 5

if ! command -v rumur > /dev/null; then
    echo "rumur is not installed; installing the Debian package"
    apt-get update -qq && apt-get install -y -qq rumur > /dev/null
fi
if ! command -v rumur > /dev/null; then
    echo "FAIL $name: rumur is not available"
    exit 1
fi

mkdir -p "$build"
cp "$model" "$build/$name.m"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: " "$build/$name.m"; then
        echo "FAIL $name: no constant $constant in $model"
        exit 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build/$name.m"
done

rumur --quiet --threads 4 --deadlock-detection "$deadlock" -o "$build/$name.c" "$build/$name.m" || exit 1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
"$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)

# the first line of the error trace names the failed property
error=$(sed -n '/error trace for the error/{n;n;p;q}' "$build/$name.log" | sed 's/^[[:space:]]*//')
if [ -z "$error" ]; then
    error=$(grep -m1 -E 'liveness property .* violated|cover .* not hit' "$build/$name.log" | sed 's/^[[:space:]]*//')
fi

if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo "PASS $name: $explored, ${seconds} s"
        exit 0
    fi
    echo "FAIL $name: $error ($explored, ${seconds} s, log $build/$name.log)"
    exit 1
fi

if [ $status -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
    echo "PASS $name fails as it must: $expect ($explored, ${seconds} s)"
    exit 0
fi
echo "FAIL $name: expected \"$expect\", got \"${error:-no error}\" (log $build/$name.log)"
exit 1
