#!/bin/sh
# Landing checks
set -eu
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
config=signoff/attr_decoder.toml
placed_def=build/flow/results/asap7/attr_decoder/base/3_3_place_gp.def

# Check the reference model against hand-derived values
echo "== reference model"
make --no-print-directory model-test

# Make the macro Liberty copies that the configuration names
make --no-print-directory macro_libs

# Show that the view read-back comparison fails on bad tables
echo "== view read-back comparison"
make --no-print-directory views_readback_test

# Run the bench on the RTL, with coverage and mutants
echo "== sign-off: lock, design, bench, coverage, mutants"
signoff run $config -j $threads --out build/signoff/ci_function --only lock,design,bench,coverage,mutants

# Run the flow through global placement and hold it to the floorplan
echo "== flow through global placement"
make --no-print-directory FLOW_THREADS=$threads flow_check
make --no-print-directory FLOW_THREADS=$threads flow_check_test

# Hold the spare and revision cells to their plan
echo "== spare cells"
make --no-print-directory spares SPARE_DEF=$placed_def
make --no-print-directory spares_test SPARE_DEF=$placed_def

# Hold the stitched chains to the scan targets
echo "== scan chains"
make --no-print-directory FLOW_THREADS=$threads scan_check
make --no-print-directory FLOW_THREADS=$threads scan_check_test

# Prove the placed netlist equal to the RTL
echo "== equivalence"
make --no-print-directory equiv
make --no-print-directory equiv_fault_test

# Judge constraints and taps on the placed design
echo "== sign-off early, both speed grades"
signoff run $config -j $threads --out build/signoff/ci_early --early $placed_def
signoff run signoff/attr_decoder_8533.toml -j $threads --out build/signoff/ci_early_8533 --early $placed_def

# Metal revision 1: the patched RTL and bench, and the early checks on its
# resynthesized netlist. Its layout starts from the routed base, which CI does not build.
echo "== metal revision 1: patched sources and resynthesis"
make --no-print-directory FLOW_THREADS=$threads eco_synth
make --no-print-directory eco_model_test
echo "== sign-off of metal revision 1: lock, design, bench"
signoff run signoff/attr_decoder_eco1.toml -j $threads --out build/signoff/ci_eco1_function --only lock,design,bench
echo "== sign-off early of metal revision 1, both speed grades"
signoff run signoff/attr_decoder_eco1.toml -j $threads --out build/signoff/ci_eco1_early --early build/eco/synth/attr_decoder.v
signoff run signoff/attr_decoder_eco1_8533.toml -j $threads --out build/signoff/ci_eco1_early_8533 --early build/eco/synth/attr_decoder.v

echo "CI PASS"
