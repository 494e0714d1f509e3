# fawn-attr: point cloud attribute decoder

`attr_decoder` reconstructs the colors of MPEG G-PCC point cloud slices with
the predicting transform, for an XR headset processor, between its geometry
and entropy decoders. It builds the levels of detail from a slice's geometry
(up to 2,048 points), finds each point's three nearest earlier neighbors with
eight distance lanes, predicts its color by inverse squared distance or by
the coded predictor index, adds the residual and sends the 10-bit color out.
It is one flat block in ASAP7 with eleven SRAM macros, about 40,000
synthesized cells (48,000 placed) and staggered-clock scan in four groups of
four chains. One layout serves both speed grades of the processor's LPDDR5X
memory, whose CK is the core clock: 1.0 GHz (LPDDR5X-8000) and 1066.7 MHz
(LPDDR5X-8533).

**Release 3.0** (base revision 3) mends the register port crossing at
resets. The core no longer performs an access that power-up or scan left in
the register port when both resets end, or performs a read again across a
short core reset while the port samples it, and `scan_en` is timed in
shift and capture. `REVISION` reads 0x0000_0300. The layout is rebuilt on
the unchanged outline, pins and pin order. Both speed grades are signed
off (SIGNOFF PASS under `--release`, run 11). Release 2.0 (commit
`1f714ba`) and release 1.3 (commit `0817b5e`) stay buildable from their
own commits.

![Routed layout, run 11](doc/images/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and
protocols are in [doc/interface.rst](doc/interface.rst), the design review
is in [doc/design_review.rst](doc/design_review.rst), the verification in
[doc/verification.rst](doc/verification.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst). The tools that each step needs are listed in
[tools/README.rst](tools/README.rst).

## Status

Run 11 (`runs/run11_base_revision_3.rst`) is the release run of release
3.0. A clean clone with an empty build folder built the layout at commit
`5e9ccc9` (the bytes of `runs/base_layers.sha256`) and ran `make signoff
GRADE=8533 SIGNOFF_ARGS=--release` at commit `e1fc4de` and `GRADE=8000`
at `e558260`, which differ only in the 8000 grade's row of
`runs/signoff.csv`. Both gave SIGNOFF PASS (31 checks passed, none
pending), and the shift variant's power and IR and every own check passed
for both grades. `make views`, `make reports` for both grades and `make
views_readback` passed in the same clone at `e558260`. Later commits
change documents alone. The figures below come from those runs.

| Target | Requirement | LPDDR5X-8533 (0.9375 ns) | LPDDR5X-8000 (1.0 ns) | Source |
|---|---|---|---|---|
| Core clock | setup met at SS | +14.2 ps | +76.7 ps | sign-off `slack` |
| Test clock | 200 MHz, shift and capture | +1.47 ns (`scan_en`, now timed) | +1.47 ns | sign-off `slack` |
| Hold | met at FF in every mode | +9.9 ps func, +6.6 ps shift and capture | the same | sign-off `slack`, `make hold_margin` |
| Start-error interrupt registers | setup and hold in every mode | +260.6 ps, +17.6 ps | +323.1 ps, +17.6 ps | `make register_paths` |
| Register port at resets | no access that no master made, none performed twice, whole read data | `reset_order` 140 of 140 and `reset_read` 642 of 642 placements; no request pulse shorter than a core cycle starts an access | the same | sign-off `bench`, `gatesim`; `make req_pulse` |
| Revision | `REVISION` | 0x0000_0300 on the RTL and the netlist, in Verilator and in four states | the same | sign-off `bench`, `gatesim`; `make bench-4state`, `make bench_4state_netlist` |
| Prediction rate | 4 cycles a point at 8 lanes | 4.000; a whole slice 11,328 cycles | the same | sign-off `bench` |
| Outline | fixed at RTL freeze, 53% utilization | die 35,912 um2; 54.525% final (54.853% allowed: 54.5% and the spare and revision cells' 0.353%) | one layout | sign-off `goals`, `make targets` |
| DRC, LVS | clean | `drc` and `lvs` pass | pass | sign-off |
| Static IR drop, dense func | 2.4% per rail at the workload (3% at 1.25x) | 1.04% (6.54 mV) | 0.98% (6.14 mV) | sign-off `ir` |
| Static IR drop, random-data shift | the same | 0.10% (0.64 mV) | 0.10% (0.64 mV) | sign-off `ir`, shift variant |
| Power, dense func and shift | estimate | 41.5 mW and 3.62 mW | 38.9 mW and 3.62 mW | sign-off `power` |
| SLVT share | at most 28% of cells | 7.42% (3,505) | one layout | `make targets` |
| Clock skew | 80 ps, core and each shift group | 41.3 ps core; groups 32.2, 19.2, 36.7, 18.7 ps (SS) | one layout | `make targets` |
| Hold buffers | under 8% of cell area | 2.13% (2,416 buffers, 155.6 um2) | one layout | `make targets` |
| Scan | 16 chains in 4 groups within 5%, one group an edge | 542 to 548 flops; shift simulation passes from all 4 counter states | one layout | `make scan_check_routed`, `make scan_sim_routed` |
| Function | bench, coverage, mutants | 12 runs pass, also in four states; lines and branches 100%; 26/30 and 18/20 mutants | the same | sign-off |

Power and IR figures rest on the requirements' SRAM power estimates
(scaled by the clock ratio in the 8533 grade) and on the macros'
typical-only view, and the SRAM paths' timing on that view too, so they
are estimates.

Release 2.0 is built and signed off from its own commit: `git checkout
1f714ba`, then `make signoff GRADE=8533 SIGNOFF_ARGS=--release` and
`GRADE=8000`, and `make views`. Its figures are in that commit's README and
`runs/run10_base_revision_2.rst`. Release 1.3 is built from commit
`0817b5e` as its README gives.

CI (`.ci/run` with an empty home folder) passed on a clean clone of
`e558260` in 17 min 39 s with four threads, while the release runs used
the rest of the machine. It was not timed alone at this commit.

Still open:

* Sign-off's `rtl` check leaves some registers' next states to random runs,
  and two of the six mutant survivors (color store, LoD builder) are
  argued, not proved ([doc/verification.rst](doc/verification.rst)).
* The views cannot match flat timing at every port. The causes are listed
  with their bounds in `flow/readback_known.txt`.
* The RTL bench has no delays, so the request gate's pulse at a
  two-cycle `cfg_rst_n` and metastable sampling are not simulated at the
  block's ports. The register file's filter is tested alone against such
  pulses (`make req_pulse`). `make new_line_mutants` was not run again on
  base revision 3.

## Use

You need the machine's `signoff` command, Verilator, Python 3, make, and
the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, the view read-back comparison's bad-table test, then the request pulse bench, sign-off's lock, design, bench (twelve runs), coverage and mutants beside the flow through placement with its checks (spare check on the legalized placement, chain check and their bad-input tests); `signoff run --early` for both grades starts once the placed checks pass, and equivalence once the bench has finished |
| `make bench` | Every bench run in Verilator; `make bench-4state` in the four-state simulator; `make bench_4state_netlist` runs `revision`, `start_error` and `start_error_reset` on the layout's final netlist in four states |
| `make new_line_mutants` | Eleven mutants of the start-error interrupt lines, each of which must fail a bench run (about 50 minutes); `make new_line_mutants_fault_test` shows that a comment-only change survives and fails the check |
| `make mutant-proofs` | Proofs that four mutant survivors change no port, with lemmas, each with a control that must be refuted (about 28 minutes with three threads) |
| `make cases` | Writes the bench's cases from the reference model |
| `make layout` | Synthesis to the routed, ECO-checked GDS in `build/flow/final.gds` |
| `make views` | Hand-off views: GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode, scan chains |
| `make reports GRADE=...` | Per-mode timing, IR and power reports of the grade from the final database and its sign-off runs |
| `make views_readback` | After `make views`: the abstract and the functional Liberty of both speed grades at SS and FF in a one-instance wrapper, each port's setup and hold slack against flat timing of the routed block (2 ps allowed, or a listed cause within its bound in `flow/readback_known.txt`), in `build/views/readback`; `make views_readback_test` shows that the comparison fails on bad tables |
| `make signoff GRADE=8000` or `GRADE=8533` | The layout, the grade's whole sign-off in the dense variant, the shift variant's power and IR, and the project's own checks for the grade (targets, spares, hold margin, paths through the interrupt registers, chains and shift simulation with their bad-input tests, four-state runs on the RTL and the netlists, equivalence and its fault test); `SIGNOFF_ARGS=--release` for a release, or `SIGNOFF_ARGS=--record` in a run of its own to renew `runs/signoff.csv`. The default grade is 8000 |

Build results go to `build/`, which you can make a link to a scratch
folder.
