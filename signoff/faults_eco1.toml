# Planted faults for the project's own checks on the metal revision 1 layout
# Each build damages a built file of the copy, or patches a source that its
# check rebuilds, and each needs list names the built files that the check reads.

# chain check
[[fault]]
name = "chain_unbalanced"
build = "python3 tests/faults/damage_chains.py build/eco/scan_chains.json unbalanced"
command = "make eco_scan_check_routed"
says = "differ by more than 5%"
needs = [
  "build/eco/scan_chains.json",
  "build/flow/results/asap7/attr_decoder/eco1/6_final.odb",
  "build/eco/final.def",
]

[[fault]]
name = "chain_ends_on_synchronizer"
build = "python3 tests/faults/damage_chains.py build/eco/scan_chains.json synchronizer_end"
command = "make eco_scan_check_routed"
says = "ends on the synchronizer stage"
needs = [
  "build/eco/scan_chains.json",
  "build/flow/results/asap7/attr_decoder/eco1/6_final.odb",
  "build/eco/final.def",
]

# shift simulation
[[fault]]
name = "groups_share_enable"
build = "python3 tests/faults/shared_enable.py build/eco/scan/routed.v --group 3 --enable-of 2"
command = "make eco_scan_sim_routed"
says = "group 3 clock is 1, group 2 expected alone"
release = true
needs = [
  "build/eco/scan_chains.json",
  "build/flow/results/asap7/attr_decoder/eco1/6_final.odb",
  "build/eco/scan/routed.v",
]

# targets script
[[fault]]
name = "regular_cells_on_slvt"
build = "python3 tests/faults/vt_swap.py build/eco/final.def --old R --new SL"
command = "make eco_targets"
says = "FAIL  SLVT cells"
needs = [
  "build/eco/final.def",
  "build/eco/targets/final.spef",
]

# four-state reset run
[[fault]]
name = "skid_open_without_reset"
patch = "tests/faults/skid_open_no_reset.patch"
command = "make eco_reset_xsim"
says = "geom_ready x res_ready x"

# equivalence run
# The layout's netlist is proved equal to the resynthesized patched RTL by
# sign-off's equiv check, and that netlist equal to the patched RTL by the
# project's run, which must fail on one changed gate. The copies leave out
# built files over 1 MB unless named, and the proof needs every stage.
[[fault]]
name = "changed_gate"
build = "make eco_synth_fault"
command = "make eco_equiv_synth EQUIV_THREADS=4"
says = "FAIL: equiv, no proof"
needs = [
  "build/eco/synth/attr_decoder.v",
  "build/eco/synth/stages/adders.v",
  "build/eco/synth/stages/cells.v",
  "build/eco/synth/stages/clean.v",
  "build/eco/synth/stages/filled.v",
  "build/eco/synth/stages/gathered.v",
  "build/eco/synth/stages/hints.lec",
  "build/eco/synth/stages/joined.v",
  "build/eco/synth/stages/ladder.txt",
  "build/eco/synth/stages/mapped.v",
  "build/eco/synth/stages/merged.v",
  "build/eco/synth/stages/picked.v",
  "build/eco/synth/stages/read.v",
  "build/eco/synth/stages/sized.v",
  "build/eco/synth/stages/spread.v",
  "build/eco/synth/stages/sums.v",
  "build/eco/synth/stages/swept.v",
  "build/eco/synth/stages/tidied.v",
  "build/eco/synth/stages/w1.v",
  "build/eco/synth/stages/w2.v",
  "build/eco/synth/stages/w3.v",
  "build/eco/synth/stages/w4.v",
  "build/eco/synth/stages/w5.v",
  "build/eco/synth/stages/w6.v",
  "build/eco/synth/stages/w7.v",
  "build/eco/synth/stages/wa.v",
  "build/eco/synth/stages/words.v",
  "build/eco/stamps/synth.hash",
]
