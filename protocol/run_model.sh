#!/bin/sh
set -eu

build=$1
name=$2
source=$3
settings=$4
expected=${5:-}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}

mkdir -p "$build"
model=$build/$name.m
cp "$source" "$model"
for setting in $settings; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $key: " "$model"; then
    echo "$name: $source has no constant $key" >&2
    exit 1
  fi
  sed -i "s/^  $key: .*;/  $key: $value;/" "$model"
done

# the states fit in memory unpacked, which is about a tenth faster
rumur --quiet --threads "$threads" --deadlock-detection stuck --pack-state off \
  --output "$build/$name.c" "$model"
${CC:-gcc} -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
set +e
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))

states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
error=$(sed -n '/error trace for the error/{n;n;p;}' "$build/$name.log" | sed 's/^[[:space:]]*//')
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result after $limit s"
  exit 1
fi

# a fault run passes only when the checker stops on the expected error
if [ -n "$expected" ]; then
  case $error in
    *"$expected"*)
      echo "$name: caught ($error), $states states, $seconds s"
      exit 0 ;;
  esac
  echo "$name: FAIL, expected \"$expected\", got \"${error:-no error}\" (exit $status)"
  exit 1
fi

if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
  echo "$name: FAIL, ${error:-exit $status}, see $build/$name.log"
  exit 1
fi
echo "$name: pass, $states states, $seconds s"
