# fawn-attr: point cloud attribute decoder

**Release 1.3** is metal revision 1 on the base layers of release 1.2: a
start-error interrupt made in metal alone with twelve of the spare cells,
`REVISION` reading 0x0000_0101. Run 09's release run, from a clean checkout
with an empty build folder, gave SIGNOFF PASS under `--release` at all four
levels: `attr_decoder_eco1_8533` at commit `ca7c88d`, `attr_decoder_eco1`
begun at `ca7c88d` and finished at `d1b374a`, and the base levels
`attr_decoder` and `attr_decoder_8533` at `d1b374a`. What remains open is
listed under Status.

`attr_decoder` reconstructs the colors of MPEG G-PCC point cloud slices with
the predicting transform, for an XR headset processor, between its geometry
and entropy decoders. It builds the levels of detail from a slice's geometry
(up to 2,048 points), finds each point's three nearest earlier neighbors with
eight distance lanes, predicts its color by inverse squared distance or by
the coded predictor index, adds the residual and sends the 10-bit color out.
It is one flat block in ASAP7 with eleven SRAM macros, about 40,000
synthesized cells (47,000 placed) and staggered-clock scan in four groups of
four chains. One layout serves both speed grades of the processor's LPDDR5X
memory, whose CK is the core clock: 1.0 GHz (LPDDR5X-8000) and 1066.7 MHz
(LPDDR5X-8533).

![Routed layout, run 08](doc/images/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and
protocols are in [doc/interface.rst](doc/interface.rst), the design review
is in [doc/design_review.rst](doc/design_review.rst), the verification in
[doc/verification.rst](doc/verification.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/README.rst). The tools that each step needs are listed in
[tools/README.rst](tools/README.rst).

## Status

Release 1.3 is run 09 (`runs/run09_release_1_3.rst`). The layout of the
base is release 1.2's, rebuilt byte for byte (`make base_check` against
`runs/base_layers.sha256`). The change is the RTL, model and bench patches
in `eco/`, applied to a copy, and a layout stage (`make eco_layout`) that
wires twelve spares of clusters c063 and c064 into the register file, moves
revision bit 0 to its tie-high cell and routes the 28 touched nets with
every other net held. That layout rebuilds byte for byte too (`make
eco_check` against `runs/eco1_layers.sha256`). In the release run, `make
signoff LAYOUT=... GRADE=... SIGNOFF_ARGS=--release` gave **SIGNOFF PASS**
with nothing pending at each of the four levels, the shift variant's power
and IR passed, and every own check passed, those of the eco levels with
the used-spare list. `make views reports LAYOUT=eco1` and `make
views_readback LAYOUT=eco1` ran in the same clone. The sign-off
configurations are those of commit `ca7c88d` (eco levels) and `d1b374a`
(base levels, whose planted equivalence fault was mended there). CI passed
on a clean clone of commit `d1b374a`. Every figure below comes from run 09.

| Target | Requirement | LPDDR5X-8000 (1.0 ns) | LPDDR5X-8533 (0.9375 ns) | Source |
|---|---|---|---|---|
| Core clock | setup met at SS | +75.7 ps | +13.2 ps | sign-off `slack` |
| Test clock | 200 MHz, shift and capture | +2.30 ns | +2.30 ns | sign-off `slack` |
| Hold | met at FF in every mode | +9.9 ps (func, shift, capture) | +9.9 ps (func, shift, capture) | sign-off `slack`, `make hold_margin` |
| New paths of the change | setup at SS, hold at FF | +290.1 ps, +31.4 ps | +227.6 ps, +31.4 ps | `make eco_paths` |
| Frozen base | metal alone | 0 cells added, removed, moved or resized; 28 nets rerouted (goal 28); base layers, pins, pin order, outline and clock tree kept | the same | sign-off `frozen`, `goals` |
| Revision | `REVISION` | 0x0000_0101 (base 1, metal 1), after both resets, during and after a slice, on the RTL and the netlist | the same | sign-off `bench`, `gatesim`; `make eco_bench_4state_netlist` |
| Prediction rate | 4 cycles a point at 8 lanes | 4.000; a whole slice 11,328 cycles | the same | sign-off `bench` |
| Outline | fixed at RTL freeze, 53% utilization | die 35,912 um2; 54.514% final (54.837% allowed: 54.5% and the spare and revision cells' 0.337%) | the same layout | sign-off `goals`, `make targets` |
| DRC, LVS | clean | `drc` and `lvs` pass | `drc` and `lvs` pass | sign-off |
| Static IR drop, dense func | 2.4% per rail at the workload (3% at 1.25x) | 0.95% (5.96 mV) | 1.01% (6.35 mV) | sign-off `ir` |
| Static IR drop, random-data shift | the same | 0.10% (0.65 mV) | 0.10% (0.65 mV) | sign-off `ir`, shift variant |
| Power, dense func and shift | estimate | 38.9 mW and 3.66 mW | 41.5 mW and 3.66 mW | sign-off `power` |
| SLVT share | at most 28% of cells | 7.39% (3,468) | the same layout | `make targets` |
| Clock skew | 80 ps, core and each shift group | 34.5 ps core; groups 31.9, 23.9, 27.7, 25.2 ps (SS) | the same layout | `make targets` |
| Hold buffers | under 8% of cell area | 1.68% (1,923 buffers, 122.5 um2) | the same layout | `make targets` |
| Scan | 16 chains in 4 groups within 5%, one group an edge | 542 to 548 flops, the spare flop in chain 0; shift simulation passes from all 4 counter states | the same layout | `make eco_scan_check_routed`, `make eco_scan_sim_routed` |
| Function | bench, coverage, mutants | 12 runs pass, also in four states; 924/924 lines, 519/519 branches; 26/30 and 18/20 mutants | the same | sign-off; `make eco_bench_4state` |
| Equivalence | netlist equal to the RTL | `make eco_equiv` proves the layout's netlist equal to the patched RTL; sign-off `equiv` (against the resynthesized patched RTL) and `rtl` pass | the same | `make eco_equiv`, sign-off |

Power and IR figures rest on the requirements' SRAM power estimates (scaled
by the clock ratio in the 8533 grade) and on the macros' typical-only view,
and the SRAM paths' timing on that view too, so they are estimates. A
picture of the change, the used spares (red) and the wires of the touched
nets (green), is `doc/images/eco1_change.png`.

The hand-off views of release 1.3 are those of the metal revision 1 layout,
whose chain definition holds the spare flop (`make views LAYOUT=eco1`, in
`build/eco/views`). Release 1.2's views and chain definition do not fit
metal revision 1 parts.

Still open:

* The views cannot match flat timing at every port. `make views_readback
  LAYOUT=eco1` passes in all four cases on the views of metal revision 1,
  with the differences of known cause listed in `flow/readback_known.txt`:
  the scan input with the longest net (`scan_in[4]`, 7.6 ps at SS) and the
  hold of the outputs on `clk` (up to 2.1 ps), whose causes run 09 found,
  beside the `cfg_clk` ports and `rst_n` as before.
* Sign-off's `rtl` check proves 8,082 of 8,710 registers' next states and
  leaves 628 to random runs. Three of the six mutant survivors are argued,
  not proved, as in release 1.2 ([doc/verification.rst](doc/verification.rst)).
* A release 1.2 driver that wrote ones to the reserved bits of `IRQ_ENABLE`
  gets the start-error interrupt on metal revision 1 (design review item
  47); the integration notes give the rule.
* The final utilization (54.514%) is 0.32 points under its allowance
  (54.837%).

## Use

You need the machine's `signoff` command, Verilator, Python 3, make, and
the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, the view read-back comparison's bad-table test, sign-off's lock, design, bench, coverage and mutants, the flow through global placement with its checks, the spare check and its bad-layout test, the chain check, equivalence and its fault test, and `signoff run --early` for both grades; for metal revision 1, the patched sources and their resynthesis, the patched model's tests, sign-off's lock, design and bench of `attr_decoder_eco1`, and `signoff run --early` of both eco levels on the resynthesized netlist. CI builds no routed layout, so the eco layout and everything judged on it are left to `make signoff LAYOUT=eco1` |
| `make bench` | Every bench run in Verilator; `make bench-4state` in the four-state simulator |
| `make mutant-proofs` | Proofs that three mutant survivors change no port, each with a control that must be refuted (about six minutes) |
| `make cases` | Writes the bench's cases from the reference model |
| `make layout` | Synthesis to the routed, ECO-checked GDS in `build/flow/final.gds` |
| `make views` | Hand-off views: GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode, scan chains |
| `make reports GRADE=...` | Per-mode timing, IR and power reports of the grade from the final database and its sign-off runs |
| `make views_readback` | After `make views`: the abstract and the functional Liberty of both speed grades at SS and FF in a one-instance wrapper, each port's setup and hold slack against flat timing of the routed block (2 ps allowed, or a listed cause within its bound in `flow/readback_known.txt`), in `build/views/readback`; `make views_readback_test` shows that the comparison fails on bad tables |
| `make eco_layout` | Metal revision 1 on the base: the pin edits of `eco/connections.tsv`, the touched nets routed with every other net held, the final DEF, netlist and GDS in `build/eco`, and the picture of the change; `make eco_check` compares them with `runs/eco1_layers.sha256` |
| `make eco_bench`, `make eco_bench_4state` | The patched bench (twelve runs) on the patched RTL in Verilator and in four states; `make eco_bench_4state_netlist` runs `revision`, `start_error` and `start_error_reset` on the metal revision 1 netlist in four states |
| `make eco_equiv` | Proves the metal revision 1 layout's netlist equal to the patched RTL (about 30 s); `make eco_equiv_fault_test` shows that a changed gate before `error_enable_q` is refuted |
| `make eco_paths GRADE=...` | Setup at SS and hold at FF through every cell of the change, in every mode, on the eco level's sign-off parasitics |
| `make signoff LAYOUT=eco1 GRADE=...` | The base layout, the metal revision 1 layout from it, and the eco level's whole sign-off, shift IR and own checks (with the used-spare list); `make views LAYOUT=eco1` and `make reports LAYOUT=eco1 GRADE=...` write the views and reports of the layout that ships, in `build/eco` |
| `make signoff GRADE=8000` or `GRADE=8533` | The layout, the grade's whole sign-off in the dense variant, the shift variant's power and IR, and the project's own checks for the grade (targets, hold margin, chains, shift simulation, four-state runs, equivalence); `SIGNOFF_ARGS=--release` for a release, or `SIGNOFF_ARGS=--record` in a run of its own to renew `runs/signoff.csv`. The default grade is 8000 |

Build results go to `build/`, which you can make a link to a scratch
folder.
