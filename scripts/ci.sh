#!/bin/sh
# Landing checks
set -eu
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
config=signoff/attr_decoder.toml
placed_def=build/flow/results/asap7/attr_decoder/base/3_3_place_gp.def
legal_def=build/flow/results/asap7/attr_decoder/base/3_5_place_dp.def
logs=build/ci
mkdir -p $logs

# Start a job in the background, its output to its own log
start_job() {
  name=$1
  shift
  echo "== started: $name"
  rm -f $logs/$name.status $logs/$name.status.new
  ( set +e; "$@" > $logs/$name.log 2>&1; echo $? > $logs/$name.status.new; mv $logs/$name.status.new $logs/$name.status ) &
}

# Wait for one job and tell whether it passed
wait_for() {
  while [ ! -f $logs/$1.status ]; do
    sleep 5
  done
  [ "$(cat $logs/$1.status)" = 0 ]
}

# Wait for the jobs, print each log, and fail if any job failed
finish_jobs() {
  wait
  failed=0
  for name in "$@"; do
    echo "== $name"
    cat $logs/$name.log
    status=$(cat $logs/$name.status 2>/dev/null || echo missing)
    if [ "$status" != 0 ]; then
      echo "== $name: FAIL (status $status)"
      failed=1
    fi
  done
  [ $failed -eq 0 ] || exit 1
}

# Check the reference model against hand-derived values
echo "== reference model"
make --no-print-directory model-test

# Show that the register file takes no request pulse shorter than a core cycle,
# and that the bench fails on a copy without the filter
echo "== request pulse filter"
make --no-print-directory req_pulse
make --no-print-directory req_pulse_test

# Make the macro Liberty copies that the configuration names
make --no-print-directory macro_libs

# Show that the view read-back comparison fails on bad tables
echo "== view read-back comparison"
make --no-print-directory views_readback_test

# Run the bench on the RTL, with coverage and mutants, beside the flow through
# global placement and the checks of the placed design
function_check() {
  signoff run $config -j $((threads / 2)) --out build/signoff/ci_function --only lock,design,bench,coverage,mutants
}

placed_checks() {
  echo "== flow through global placement, held to the floorplan" &&
  make --no-print-directory FLOW_THREADS=$threads flow_check &&
  make --no-print-directory FLOW_THREADS=$threads flow_check_test &&
  echo "== spare cells, on the legalized placement" &&
  make --no-print-directory FLOW_THREADS=$threads place &&
  make --no-print-directory spares SPARE_DEF=$legal_def &&
  make --no-print-directory spares_test SPARE_DEF=$legal_def &&
  echo "== scan chains" &&
  make --no-print-directory FLOW_THREADS=$threads scan_check &&
  make --no-print-directory FLOW_THREADS=$threads scan_check_test
}

start_job function function_check
start_job placed placed_checks

# Start the early sign-off of both speed grades on the placed design as soon as
# it passes its checks, beside the bench
if wait_for placed; then
  start_job early_8000 signoff run $config -j $((threads / 2)) --out build/signoff/ci_early --early $placed_def
  start_job early_8533 signoff run signoff/attr_decoder_8533.toml -j $((threads / 2)) --out build/signoff/ci_early_8533 \
    --early $placed_def
fi

# Prove the placed netlist equal to the RTL once the bench has finished
wait_for function || true
if [ -f $logs/placed.status ] && [ "$(cat $logs/placed.status)" = 0 ]; then
  start_job equiv make --no-print-directory equiv
  finish_jobs function placed early_8000 early_8533 equiv
else
  finish_jobs function placed
fi

echo "CI PASS"
