# Planted faults for the project's own checks
# Each build damages a built file of the copy, or patches a source that its
# check rebuilds, and each needs list names the built files that the check reads.

# chain check
[[fault]]
name = "chain_unbalanced"
build = "python3 tests/faults/damage_chains.py build/flow/results/asap7/attr_decoder/base/scan_chains_cts.json unbalanced"
command = "make scan_check_routed"
says = "differ by more than 5%"
needs = [
  "build/flow/results/asap7/attr_decoder/base/scan_chains_cts.json",
  "build/flow/results/asap7/attr_decoder/eco/6_final.odb",
  "build/flow/final.def",
]

[[fault]]
name = "chain_ends_on_synchronizer"
build = "python3 tests/faults/damage_chains.py build/flow/results/asap7/attr_decoder/base/scan_chains_cts.json synchronizer_end"
command = "make scan_check_routed"
says = "ends on the synchronizer stage"
needs = [
  "build/flow/results/asap7/attr_decoder/base/scan_chains_cts.json",
  "build/flow/results/asap7/attr_decoder/eco/6_final.odb",
  "build/flow/final.def",
]

# shift simulation
[[fault]]
name = "groups_share_enable"
build = "python3 tests/faults/shared_enable.py build/scan/routed.v --group 3 --enable-of 2"
command = "make scan_sim_routed"
says = "group 3 clock is 1, group 2 expected alone"
release = true
needs = [
  "build/flow/results/asap7/attr_decoder/base/scan_chains_cts.json",
  "build/flow/results/asap7/attr_decoder/eco/6_final.odb",
  "build/scan/routed.v",
]

# targets script
[[fault]]
name = "regular_cells_on_slvt"
build = "python3 tests/faults/vt_swap.py build/flow/final.def --old R --new SL"
command = "make targets"
says = "FAIL  SLVT cells"
needs = [
  "build/flow/final.def",
  "build/targets/final.spef",
]

# four-state reset run
[[fault]]
name = "skid_open_without_reset"
patch = "tests/faults/skid_open_no_reset.patch"
command = "make reset_xsim"
says = "geom_ready x res_ready x"

# equivalence run
# The copy lies at another path, and the flow's stamps hold absolute paths, so
# make would redo synthesis and placement. The two -o options keep the built
# netlist and the placed database as they are. A project over 3 GB (once the
# metal revision 1 layout is built beside the base) is copied without built
# files over 1 MB unless named, and the proof needs every stage.
[[fault]]
name = "changed_gate"
build = "make -f tests/faults/faults.mk changed_gate"
command = 'make equiv EQUIV_THREADS=4 -o "$(pwd)/build/synth/attr_decoder.v" -o "$(pwd)/build/flow/results/asap7/attr_decoder/base/3_3_place_gp.odb"'
says = "FAIL: equiv, no proof"
needs = [
  "build/flow/results/asap7/attr_decoder/base/3_3_place_gp.odb",
  "build/synth/attr_decoder.v",
  "build/synth/stages/adders.v",
  "build/synth/stages/cells.v",
  "build/synth/stages/clean.v",
  "build/synth/stages/filled.v",
  "build/synth/stages/gathered.v",
  "build/synth/stages/hints.lec",
  "build/synth/stages/joined.v",
  "build/synth/stages/ladder.txt",
  "build/synth/stages/mapped.v",
  "build/synth/stages/merged.v",
  "build/synth/stages/picked.v",
  "build/synth/stages/read.v",
  "build/synth/stages/sized.v",
  "build/synth/stages/spread.v",
  "build/synth/stages/sums.v",
  "build/synth/stages/swept.v",
  "build/synth/stages/tidied.v",
  "build/synth/stages/w1.v",
  "build/synth/stages/w2.v",
  "build/synth/stages/w3.v",
  "build/synth/stages/w4.v",
  "build/synth/stages/w5.v",
  "build/synth/stages/w6.v",
  "build/synth/stages/w7.v",
  "build/synth/stages/wa.v",
  "build/synth/stages/words.v",
]
