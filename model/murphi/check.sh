#!/bin/sh
# Murphi model run

set -u

name=$1
source=$2
expect=$3
shift 3

# find the tools
for tool in rumur cc; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "model $name: FAILED, $tool not found (apt-get install -y rumur)"
    exit 1
  fi
done

build=build/murphi
mkdir -p $build

# apply the settings of this run
if [ $# -gt 0 ]; then
  sed "$@" $source > $build/$name.m
  if cmp -s $source $build/$name.m; then
    echo "model $name: FAILED, setting not found in $source"
    exit 1
  fi
else
  cp $source $build/$name.m
fi

# generate and compile the verifier
echo "model $name: generating verifier"
if ! rumur --threads 4 --pack-state off --set-capacity 1073741824 \
    --output $build/$name.c $build/$name.m > $build/$name.rumur.log 2>&1; then
  cat $build/$name.rumur.log
  echo "model $name: FAILED, rumur could not generate the verifier"
  exit 1
fi
if ! cc -O2 -mcx16 -o $build/$name $build/$name.c -lpthread > $build/$name.cc.log 2>&1; then
  tail -20 $build/$name.cc.log
  echo "model $name: FAILED, the verifier does not compile"
  exit 1
fi

# run it, with a limit well above the expected time to catch a hang
echo "model $name: checking"
begin=$(date +%s)
timeout 900 $build/$name > $build/$name.log 2>&1
status=$?
seconds=$(( $(date +%s) - begin ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $build/$name.log)
found=$(grep -m 1 -E 'Assertion failed|Invariant|liveness|deadlock' $build/$name.log)

if [ $status -eq 124 ]; then
  echo "model $name: FAILED, no result after $seconds s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' $build/$name.log; then
    echo "model $name: pass, $states states in $seconds s"
    exit 0
  fi
  grep -v '^[[:space:]]*thread' $build/$name.log | head -60
  echo "model $name: FAILED, see $build/$name.log"
  exit 1
fi

if [ $status -ne 0 ] && grep -q "$expect" $build/$name.log; then
  echo "model $name: fails as it must ($expect) after $states states, trace in $build/$name.log"
  exit 0
fi
echo "model $name: FAILED, expected the check '$expect' to fail, got: ${found:-no error}"
exit 1
